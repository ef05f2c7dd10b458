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

![Routed layout](runs/route_h1_layout.png)

The picture is the routed run h1: the eight stripe-buffer macros in four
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

The figures below come from run h1 (runs/route_h.rst): `make signoff` in
a clean clone, the flow at 8 threads. Its stages up to detailed routing
ran from an empty build folder at c22b8b0; their inputs have not changed
since. The ECO after routing was tried in that folder (at 5d7e260 and
a370f28) and stopped, and `make signoff` then ran again in the same folder
at ecba8b6 with the ECO off, the default since that commit, so the routed
database went to the final stage as it was. The commits after ecba8b6
change only the ECO's script and default repairs, which the default flow
does not run, and the records. The sign-off run inside that target read the pending list of
ecba8b6 (f4's rows) and gave SIGNOFF FAIL (a new antenna net, and the hold
rows had nothing under them). The pending list was then brought to h1's
figures, and `signoff run signoff/piave_pec.toml --record` ran again in
the same clone on the same database, giving the verdict recorded in
runs/signoff.csv:

    SIGNOFF OPEN piave_pec-peak (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The clock slew row's reason was then extended with the leaf that causes
it, a change of text only. The shift workload's power and IR passed
(21.86 mW). Of the target's own
steps, every one passed: the IR maps, the placement checks, the scan
groups per region on the placed and final databases, the chains, the own
clock report, the BIST guard, the scan flush at zero delay and with the
slow and fast SDF, memory BIST on the netlist, the four-state runs on the
RTL and the netlist, the interface cases, the 9 bad inputs, and the views
with their checks.

Since f4 the flow has changed in these ways (runs/route_g.rst,
runs/route_h.rst):

- **Macro clock lead** (97e1b38): buffers ahead of a macro's clock gate
  take its lead over its earliest read register back to 0.10 ns on the
  placement estimate, to the nearest buffer delay. On h1 the own clock
  report passes skew in every mode (clk_pix 0.523 ns at the slow corner;
  f4 0.787), and 11 of 12 macros are clocked before their earliest read
  register; u_stripe_buffer/u_sram1 is clocked 0.031 ns after 30 of its
  64 read registers at the slow corner (0.019 and 0.044 ns before them at
  the typical and fast corners).
- **Long clock leaves split** (c22b8b0): at the clock tree stage, a leaf
  whose sinks spread over more than 500 um gets a second buffer, fed from
  the same net, ahead of the latency balance (32 leaves on h1). g2's clock
  slew of 178.28 ps on a 743 um write-group leaf is gone; h1 has 158.87 ps
  on 4 other clock pins (u_axis_out/skid_valid the worst), on a leaf west
  of the column whose buffer stands up to 350 um from its sinks.
- **Global route**: h1 had no gcell over capacity and, unlike g2, no
  congestion on the incremental routes after the repair (no GRT-0115).
- **The ECO after routing was off by default** from ecba8b6 to the commit
  that turned it on again with a choice among its rounds. Its repairs
  (drivers for slew and capacitance, setup by resizing, hold) each work on
  the routed database's extraction. On h1, round 1 sent a 490 um net,
  whose load had been upsized, round the standing wires (160 to 565 fF,
  slew 7.6 ns), and setup went from -0.837 to -7.803 ns on its
  extraction. An experiment (e3) that kept the wires of cells resized in
  place routed to no violation in both rounds and read, after two rounds,
  setup -0.460 ns, hold +0.050 ns, 5 slew and 1 capacitance pins and no
  antenna net on its extraction (h1 as it went to sign-off: -0.837,
  +0.003, 8, 3 and 1); its first round alone read hold -0.161 ns. The
  rule of e3 is in the ECO's script (4736172), and the ECO now ends by
  choosing the best of the routed database and each round's output on
  their own extractions (router and antenna violations first, then
  failing figures, then setup slack; flow/eco_select.tcl), so that it
  never leaves a database worse than the routed one on those figures.
  The macro clock repair is left out of its default repairs (in e3 it
  made u_sram1 later, lead -0.032 to -0.175 ns).
- **Clock leaves centered on their sinks** everywhere, not only in the
  channels: on h1's final database 227 leaf buffers stood more than 60 um
  from the middle of their sinks, one of them 311 um from five registers
  whose clock slew was 158.87 ps. A leaf whose sinks lie in two regions,
  or whose middle lies over a macro, keeps its buffer (runs/route_j.rst).
  The figures below are h1's, made before these two changes.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | clk_pix 8.695 ns, setup slack 0 | -0.837 ns func/mbist at the slow corner, 9 endpoints (stripe-buffer column registers), TNS -2.594 ns; shift and capture pass | h1, ecba8b6 |
| hold | 0 at every corner | passes in every mode at every corner (worst +0.003 ns) | h1, ecba8b6 |
| skew | 0.6 ns per clock | sign-off's port skew passes (clk_pix 0.114 ns at the slow corner, at most 0.5); the own clock report over all registers and macro clock pins passes: clk_pix 0.523 ns at the slow corner, 0.360 typical, 0.278 fast; shift clocks within 0.383 ns (make clock-report) | h1, ecba8b6 |
| macro clocks | no later than their read registers | 11 of 12 macros clocked 0.024 to 0.235 ns before their earliest read register at the slow corner; u_sram1 0.031 ns after 30 of its 64 read registers at the slow corner: open (make clock-report) | h1, ecba8b6 |
| slew, capacitance | Liberty limits | 8 slew pins at the slow corner (none at typical and fast); 3 capacitance pins at the slow corner, 1 at typical | h1, ecba8b6 |
| clock slew | 150 ps at the typical corner | 158.87 ps on 4 clock pins (u_axis_out) | h1, ecba8b6 |
| antennas | none | 1 net (u_stripe_buffer/net16236 at u_sram6's A_ADDR[1], ratio 387 against 200), which the flow's antenna rounds also found and left | h1, ecba8b6 |
| DRC, LVS | clean | both pass (the kit's decks; the SRAMs are black boxes) | h1, ecba8b6 |
| IR drop, peak workload | 1.6% per rail | VDD 0.480%, VSS 0.648% (7.0 mV), at 28.89 mW | h1, ecba8b6 |
| IR drop, shift workload | 1.6% per rail | VDD 0.365%, VSS 0.503%, at 21.86 mW | h1, ecba8b6 |
| outline | 3,880,000 to 3,960,000 um2 | 3,934,604 um2 (1,583.52 x 2,484.72 um) | h1, ecba8b6 |
| stripe period | at most 8,228 cycles (8,192 + 20 + C) | 8,220 | bench workload, ecba8b6 |
| turnaround | at most 36 cycles (C + 20) | 29 | bench workload, ecba8b6 |
| size | about 30,000 cells (ceiling 60,000) | 29,467 cells as sign-off counts them (buffers and ties aside) | h1, ecba8b6 |
| global-route overflow | none | none at the first global route and none on the incremental routes after the repairs | h1, ecba8b6 |
| router DRC | none | 0 markers | h1, ecba8b6 |
| scan chains | 16, lengths within 2% | 338 to 341 flops, spread 0.89% (make check-scan-chains) | h1, ecba8b6 |
| scan groups per region | 15% to 35% of every region of 100 flops | pass; the fullest, region 2,0 of 117 flops, has 34.2% in group 0; groups 1,355 to 1,363 flops, spread 0.59% (make check-scan-regions-final) | h1, ecba8b6 |
| scan flush | every chain returns its pattern, tester's common pin timing | 16 of 16 chains return their 512-bit patterns at zero delay and with the routed delays (SDF) of the slow and fast corners (make test-scan-flush, test-scan-flush-sdf) | h1, ecba8b6 |
| memory BIST | pass, and the right macro and address on a fault | pass with no fault; a fault planted in macro 5 is flagged at address 300 and one in macro 10 at address 77, each alone (make test-mbist-netlist) | h1, ecba8b6 |
| unknowns after reset | no control output unknown | no control output unknown after reset in func, capture and shift, on the RTL and on the final netlist (make test-xprop-rtl, test-xprop-netlist) | h1, ecba8b6 |
| timing models | the block's own port timing | the abstract loads in a fresh session and places in a dummy top (524 access points, no pin without one); each corner's models within 1.9 ps of the block's own STA, against 10 ps (make views) | h1, ecba8b6 |
| gate-level bench, equivalence, RTL match | pass | pass (sign-off gatesim, equiv, rtl) | h1, ecba8b6 |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | lines 99.57%, branches 99.66%; mutants 28 of 30, control 18 of 20 (sign-off coverage, mutants) | h1, ecba8b6 |

All figures are sign-off's, recorded in runs/signoff.csv, except those
marked make (the project's own checks). Worst paths per mode and corner
are in runs/route_h1_paths.txt, the clock report in
runs/route_h1_clock.txt, the chains and groups per region in
runs/route_h1_scan.txt, the layout in runs/route_h1_layout.png, the
picture of the final database's routing congestion in
runs/route_h1_congestion.png, the drop maps in runs/ir_h1_*.png. Run f4's
records (runs/route_f4_*, runs/ir_f4_*) stay for comparison.

## What is closed and what is open

Closed: the specification, model, bench (with the interface note's
concurrent requests), coverage and mutants; the RTL, with the one change
after the freeze named above; global-route overflow (none on h1, first
route and the incremental routes after the repairs); the scan groups per
region, the 16 chains and their flush; memory BIST on the netlist; no
unknown after reset; hold in every mode at every corner; detailed routing
with no router marker; structure, crossings, equivalence, RTL match and
gate-level runs; power and IR drop for both workloads; DRC and LVS; the
outline; clock skew within 0.6 ns in every mode by the own clock report,
and sign-off's port skew; the shift mode's false paths to the scan flops' D pins
and to the functional clock gates' enables, each proved; the hand-off
views and their checks; the integration notes.

Open, each in signoff/pending with its figure and cause: setup in func and
mbist (-0.837 ns, the stripe buffer's column registers: long routed wires
from the pair registers with drivers sized for the global route's
estimate, under a clock root of 27 delay buffers that the tree builder
put in), slew (8 pins) and capacitance (3 pins) on long stripe-buffer
nets, clock slew at the typical corner on 4 pins (158.87 ps), and one
antenna net at an SRAM address pin; and, outside sign-off, u_sram1
clocked 0.031 ns after its earliest read registers at the slow corner.
The ECO after routing, which mends slew and capacitance on the routed
wires in the experiments but made u_sram1's clock later, not earlier, is
off by default until its rounds stop rerouting long nets round the
standing wires (above). The
earlier buffering rounds (r41e, c1 and c2, c2b and r44, a hold-only round
on d1) are in runs/route_r37.rst and runs/route_d.rst.

The project's own checks are no substitute for sign-off and are not
counted as such; no item stands in for a sign-off check (there is no
'tool:' row).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` function checks on the RTL, synthesis through placement, the goals on the placed database, the DR-7 guard test, the four-state run of the RTL, the own checks and their bad inputs, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages into build/flow, each restarted when the content of its inputs changes; by default (`PEC_ECO=1`) `eco` runs `PEC_ECO_ROUNDS` (2) rounds of repair on the routed wires (`PEC_ECO_REPAIRS`, default `drive size hold`) and keeps the best of the routed database and the rounds' outputs (eco_choice.txt in the reports folder), and with `PEC_ECO=0` it takes the routed database as it is |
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
