# Piave-PEC

Piave-PEC is the proximity-effect dose modulator of a raster mask writer's
data-path chip, in IHP SG13G2 at 115 MHz. It takes four 8-bit coverage
pixels per clock from the rasterizer on a 32-bit AXI4-Stream, holds each
32-row stripe in eight 512x64 SRAMs, builds a backscatter grid of 16 columns
from the pattern density and the clamped-off dose of the stripe before, and
sends four 12-bit doses per clock to the beam blanker on a 48-bit
AXI4-Stream. Each of the four dose lanes reads its factor from its own
256x16 SRAM table. All 12 macros have March SS memory BIST, and the block has
16 scan chains shifted by four staggered clocks.

![Routed layout](runs/route_f4_layout.png)

The picture is the routed run f4: the eight stripe-buffer macros in four
facing pairs on the east edge, the four dose tables beside their lanes on
the west edge, the streams' pins on the west edge and the test pins on the
south edge.

## Status

The block is **not signed off**, and release 1.0 is not made. The RTL was
frozen at 1912ba4 and changed once after the freeze, at 808d5fc, for the
reason named in that commit (the sign-off's setup misses of runs c3 and d1
on the stripe buffer's column registers). A second change after the freeze
(column selects per pair, 544a087) was tried in runs f1, f2 and xr,
congested the first global route, and is not on main (branch
`rtl-pairs`, runs/route_f.rst).

The figures below come from run f4: `make signoff` from an empty build
folder in a clean clone of 6fdb537, the flow at 8 threads. The sign-off run
inside that target read the pending list of 6fdb537 (e1's rows), each of
which had a failing item under it, and gave the verdict recorded in
runs/signoff.csv:

    SIGNOFF OPEN piave_pec-peak (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The pending list was then brought to f4's figures (54cf104, a
change of the rows' reasons only). The shift workload's power and IR
passed in the target (21.57 mW). Of the target's own steps `clock-report`
failed (the clk_pix skew below), and so did
`test-bad-inputs-final`: its generator of a netlist with one chain
bypassed (tests/cases/scan_flush_bypass.tcl) followed the first buffer on
a flop's output, which on f4's database was a hold buffer on a functional
branch, and stopped without writing the netlist. The generator now
searches every buffer branch (f6d26ce, a test input only),
and the step, run again in the same clone with that file, caught all nine
bad inputs. Every other step passed.

Since f4 the flow has changed in two ways (runs/route_g.rst); neither has
yet reached a recorded sign-off:

- **Macro clock lead** (97e1b38): buffers ahead of a macro's clock gate
  take its lead over its earliest read register back to 0.10 ns. Run g2
  (`make signoff` from an empty build folder at 97e1b38, ECO off) passes
  the own clock report: clk_pix 0.524 ns at the slow corner (f4: 0.787).
  Its sign-off, not recorded (SIGNOFF FAIL: the pending rows for func and
  mbist hold had nothing under them), gave setup -0.735 ns (6 endpoints),
  hold passing in every mode, 11 slew and 2 capacitance pins at the slow
  corner, and clock slew 178.28 ps at the typical corner on 2 pins. It
  also clocks u_lane1's table 0.022 ns after 3 of its 16 read registers
  at the slow corner, which the plan does not allow: that macro's gate got
  a buffer by rounding to the nearest buffer delay.
- **The ECO after routing is on by default** (`PEC_ECO=1`, repairs
  `drive size hold`, 8d49ee2): setup by resizing and pin swaps alone,
  slew and capacitance by resizing each violating net's driver
  (flow/eco_drive.tcl), hold by the stock repair, two rounds, each
  routing only the changed nets. On f4's routed database, one round of
  size and hold repair (experiment ecox) took setup from -0.766 to
  +0.308 ns and hold from -0.002 to +0.048 ns on its own extraction (the
  flow's timing, which gave f4's sign-off slack to the picosecond), and
  routed to no violation. The stock design repair, tried as a second
  round, put buf_1 fanout buffers on 466 to 551 fF of routed wire and
  took setup to -9.597 ns; it is left out. No `make signoff` has yet
  finished with the ECO on: run g3 (drive, size, hold) stalled in its
  first round's detailed routing at 95 violations and was stopped. Run
  g4 added a second buffer on clock leaves longer than 600 um (branch
  `g4-clock`, not on main): after its first round, routed to no
  violation and no antenna net, setup read -4.539 ns and hold -0.372 ns on
  the extracted wires (the split moves registers to new buffers without
  any balance), and its second round stopped on a buffer name that the
  first had taken.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | clk_pix 8.695 ns, setup slack 0 | -0.766 ns func/mbist at the slow corner, 11 endpoints (stripe-buffer column registers of groups 1 to 3), TNS -4.911 ns; typical +2.367, fast +3.102; shift and capture pass | f4, 6fdb537 |
| hold | 0 at every corner | -0.0016 ns func/mbist at the fast corner and -0.0006 ns at typical (one write-data input of u_sram1); slow passes (+0.005 ns); shift and capture pass (+0.027 ns worst, fast) | f4, 6fdb537 |
| skew | 0.6 ns per clock | sign-off clocks check passes (clock skew figure 0.487 ns); the own clock report fails: clk_pix 0.787 ns at the slow corner in func and mbist (0.559 typical, 0.421 fast), the earliest pins being macro clocks; shift clocks within 0.487 ns (make clock-report) | f4, 6fdb537 |
| skew, with the macro clock lead | 0.6 ns per clock | own clock report passes: clk_pix 0.524 ns at the slow corner, 0.350 typical, 0.260 fast (make clock-report; sign-off not recorded) | g2, 97e1b38 |
| macro clocks | no later than their read registers | all 12 macros clocked before their earliest read register, by 0.034 to 0.390 ns at the slow corner (make clock-report) | f4, 6fdb537 |
| macro clocks, with the macro clock lead | no later than their read registers | 11 macros before their earliest read register by 0.006 to 0.216 ns; u_lane1's table 0.022 ns after 3 of its 16 read registers at the slow corner (0.017 fast): open (make clock-report) | g2, 97e1b38 |
| slew, capacitance | Liberty limits | 13 slew pins at the slow corner (none at typical and fast); 7 capacitance pins at the slow corner, 3 at typical, 2 at fast | f4, 6fdb537 |
| clock slew | 150 ps at the typical corner | 150.59 ps on 2 clock pins (u_mbist) | f4, 6fdb537 |
| antennas | none | none (rounds after routing: 62 diodes, then 7) | f4, 6fdb537 |
| DRC, LVS | clean | both pass (the kit's decks; the SRAMs are black boxes) | f4, 6fdb537 |
| IR drop, peak workload | 1.6% per rail | VDD 0.476%, VSS 0.648% (7 mV), at 28.48 mW | f4, 6fdb537 |
| IR drop, shift workload | 1.6% per rail | VDD 0.361%, VSS 0.505%, at 21.57 mW | f4, 6fdb537 |
| outline | 3,880,000 to 3,960,000 um2 | 3,934,604 um2 (1,583.52 x 2,484.72 um) | f4, 6fdb537 |
| stripe period | at most 8,228 cycles (8,192 + 20 + C) | 8,220 | bench workload, 6fdb537 |
| turnaround | at most 36 cycles (C + 20) | 29 | bench workload, 6fdb537 |
| size | about 30,000 cells (ceiling 60,000) | 29,467 cells as sign-off counts them | f4, 6fdb537 |
| global-route overflow | none | none at the first global route and none after the repairs (no GRT-0115 on f4) | f4, 6fdb537 |
| router DRC | none | 0 markers | f4, 6fdb537 |
| scan chains | 16, lengths within 2% | 338 to 341 flops, spread 0.89% (make check-scan-chains) | f4, 6fdb537 |
| scan groups per region | 15% to 35% of every region of 100 flops | pass; the fullest, region 2,0 of 117 flops, has 34.2% in group 0; groups 1,355 to 1,363 flops, spread 0.59% (make check-scan-regions-final) | f4, 6fdb537 |
| scan flush | every chain returns its pattern, tester's common pin timing | 16 of 16 chains return their 512-bit patterns at zero delay and with the routed delays (SDF) of the slow and fast corners (make test-scan-flush, test-scan-flush-sdf) | f4, 6fdb537 |
| memory BIST | pass, and the right macro and address on a fault | pass with no fault; a fault planted in macro 5 is flagged at address 300 and one in macro 10 at address 77, each alone (make test-mbist-netlist) | f4, 6fdb537 |
| unknowns after reset | no control output unknown | no control output unknown after reset in func, capture and shift, on the RTL and on the final netlist (make test-xprop-rtl, test-xprop-netlist) | f4, 6fdb537 |
| timing models | the block's own port timing | the abstract loads in a fresh session and places in a dummy top (524 access points, no pin without one); each corner's models within 1.8 ps of the block's own STA, against 10 ps (make views) | f4, 6fdb537 |
| gate-level bench, equivalence, RTL match | pass | pass (sign-off gatesim, equiv, rtl) | f4, 6fdb537 |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | lines 99.57%, branches 99.66%; mutants 28 of 30, control 18 of 20 (sign-off coverage, mutants) | f4, 6fdb537 |

All figures are sign-off's, recorded in runs/signoff.csv, except those
marked make (the project's own checks). Worst paths per mode and corner
are in runs/route_f4_paths.txt, the clock report in
runs/route_f4_clock.txt, the chains and groups per region in
runs/route_f4_scan.txt, the layout in runs/route_f4_layout.png, the
picture of the final database's routing congestion in
runs/route_f4_congestion.png, the drop maps in runs/ir_f4_*.png.

## What is closed and what is open

Closed: the specification, model, bench (with the interface note's
concurrent requests), coverage and mutants; the RTL, with the one change
after the freeze named above; antennas (none on f4); global-route overflow
(none on f4, first route and after the repairs); the scan groups per
region, the 16 chains and their flush; memory BIST on the netlist; no
unknown after reset; detailed routing with no router marker; structure,
crossings, equivalence, RTL match and gate-level runs; power and IR drop
for both workloads; DRC and LVS; the outline; the macro clocks ahead of
their read registers; the shift mode's false paths to the scan flops' D
pins and to the functional clock gates' enables, each proved; the hand-off
views and their checks; the integration notes.

Open, each in signoff/pending with its figure and cause: setup in func and
mbist (-0.766 ns, the stripe buffer's column registers: long routed wires
from the pair registers with drivers sized for the global route's
estimate, and a launch clock 0.52 ns later than the capture clock on the
worst path), hold at the fast and typical corners on one SRAM write-data
input (-0.0016 ns), slew (13 pins) and capacitance (7 pins) on long
stripe-buffer nets, clock slew at the typical corner on 2 pins (150.59 ps);
and, outside sign-off, the own clock report's clk_pix skew of 0.787 ns at
the slow corner (the macro clocks, which the latency balance taps up to
0.39 ns before their earliest read register where it asks 0.10 ns; g2
passes it at 0.524 ns with the macro clock lead, but clocks u_lane1's
table 0.022 ns after three of its read registers). The ECO after routing
is on by default since 8d49ee2 with resizing repairs in place of
buffering, and has not yet finished a `make signoff` (runs g3 and g4,
above): whether it converges on a whole run is open. The earlier
buffering rounds (r41e, c1 and c2, c2b and r44, a hold-only round on d1)
are in runs/route_r37.rst and runs/route_d.rst.

The project's own checks are no substitute for sign-off and are not
counted as such; no item stands in for a sign-off check (there is no
'tool:' row).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` function checks on the RTL, synthesis through placement, the goals on the placed database, the DR-7 guard test, the four-state run of the RTL, the own checks and their bad inputs, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages into build/flow, each restarted when the content of its inputs changes; by default (`PEC_ECO=1`) `eco` runs `PEC_ECO_ROUNDS` (2) rounds of repair on the routed wires (`PEC_ECO_REPAIRS`, default `drive size hold`), and with `PEC_ECO=0` it takes the routed database as it is |
| `make checks`, `make check-scan-regions`, `make check-scan-regions-final`, `make check-scan-chains` | the own floorplan, scan-group, chain and shift-proof checks, the groups per region placed and final, and the chains and clock-gate test pins of the final database |
| `make clock-report`, `make ir-maps` | latency and skew per clock, mode and corner; drop maps from the sign-off runs |
| `make test-bist-guard`, `make test-interface-cases`, `make test-xprop-rtl` | the DR-7 guard test, the interface cases and the four-state run, on the RTL |
| `make test-scan-flush`, `make test-scan-flush-sdf CORNER=slow\|fast`, `make test-mbist-netlist`, `make test-xprop-netlist` | the scan flush with the tester's pin timing (zero delay, and with the routed delays in Icarus), memory BIST and the four-state run, on the final netlist |
| `make test-bad-inputs-placed`, `make test-bad-inputs-final` | every own check on its bad input in tests/cases, each of which must fail |
| `make vectors` | regenerates tb/vectors from the reference model |
| `make signoff` | the flow to GDS, the whole sign-off run, the shift workload's power and IR, and every own check, report and simulation; each step runs, and the target names the steps that failed |
| `make views` | the hand-off views into build/views (GDS, LEF, early and late timing models per corner, netlist, SPEF, each mode's SDC) and their checks |

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys (read_slang
built in), Verilator 5, Icarus Verilog (the Debian package for the
four-state run, the installed one for the routed-delay flush), Python 3,
KLayout, and the IHP SG13G2 kit at `$PDK_ROOT`. `.ci/run` installs the
Debian packages it uses and runs `make ci`.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `piave_pec` |
| tb/ | the top-level bench and its vectors (generated by model/gen_vectors.py) |
| model/ | the bit-exact reference model and the vector generator |
| constraints/ | one SDC per mode (func, mbist, shift, capture) and the flow's SDC |
| flow/ | ORFS settings and the project's Tcl hooks: floorplan, macros, pins, grid, scan, clock tree |
| scripts/ | the project's own checks |
| tests/ | netlist simulations (scan flush, memory BIST) and bad inputs in tests/cases |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, verification, design review |
| runs/ | the run table, run records and pictures |
