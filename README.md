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

![Routed layout](runs/route_r41_layout.png)

The picture is the routed run r41: the eight stripe-buffer macros in four
facing pairs on the east edge, the four dose tables beside their lanes on
the west edge, the streams' pins on the west edge and the test pins on the
south edge.

## Status

The block is **not signed off**, and release 1.0 is not made. The RTL is
frozen at **1912ba4**: later RTL changes need a reason from a report, a
review or a failing test, named in the commit. No RTL changed since.

The figures below come from run r41: the RTL of 1912ba4 through the flow
at the head of this repository (its floorplan, placement, clock tree and
routing scripts are those of 44afd31), at 8 threads up to global routing
(run r32) and 7 threads in detailed routing, with two steps left out to
reach sign-off in the time available: the antenna rounds after detailed
routing (`SKIP_ANTENNA_REPAIR_POST_DRT=1`) and the ECO on the routed wires
(`PEC_ECO=0`). `make signoff` at the head runs both. The whole sign-off
was run on r41's GDS with `signoff run signoff/piave_pec.toml --record`
and recorded in runs/signoff.csv, with the shift workload's power and IR
run and recorded too. Its verdict was SIGNOFF FAIL: 25 checks passed,
slack failed on setup in func and mbist and on a pending hold row that no
longer had a miss, antenna failed on 201 nets, and clocks and electrical
were open on listed items. The pending list was then brought to r41's
figures, and `--only slack,antenna` on the same GDS reads both as open.
Every project check, simulation and view of the hand-off ran on r41's
files and passed, apart from `make clock-report`, which fails on skew.

Runs r37 to r41 are recorded in runs/route_r37.rst. Two changes that
were tried after r32 were taken back out of the flow, since the detailed
routing of each stopped short in the west mouth of the u_sram2/u_sram3
channel: a clock balance that brought the clock window over registers
and macros to 0.551 ns at the clock tree (r36, r37: three shorts left
from the 19th to the 27th pass), and the channels' and mouths' Metal3
kept whole at global route, which gave no gcell over capacity (r39) but
twice r37's router violations in that mouth. The mouth holds 411 cells,
a hundred of them BIST checker logic. Run r40, the full flow on r32's
routing, was stopped in its antenna rounds. One ECO round on r41's routed
database with the 600 um wire-length rule (r41e) changed 1,857 cells and
was stopped at 21,074 router violations; since 7778ce0 the ECO repairs
slew, capacitance, setup and hold without that rule, and its round on
r41 (r41f) changed 214 cells, met setup on its own estimate (+0.247 ns on
the nominal extraction) and routed the changed nets down to 2 violations
in its 20 passes, then inserted 335 diodes for 208 antenna nets, and the
detailed routing after them stopped with DRT-0352 (input route guides are
congested), so the round wrote no database. No sign-off has read r41f.

The flow at the head differs from r41's in three changes, none of them
yet through a whole sign-off (runs/route_r37.rst, runs r42, c1 and r43):

- The ECO's antenna step gives repair_antennas the round's
  `-allow_congestion` (f106286); with the ECO on, the stock antenna rounds
  after detailed routing are left out. Run c1 (`make signoff` from an
  empty build folder at f106286, 8 threads) repeated r32's global route
  exactly, routed to 0 violations in 54 minutes, and its first ECO round
  ended with 3 router violations and no antenna violation. The round's
  setup repair did not hold on the routed wires: its second round read
  -2.728 ns (TNS -27.07) on the extraction, against -2.602 before the
  first. c1 was stopped in its second ECO round, so no sign-off read it.
- Memory BIST cells stay out of the four channel mouths (33d6947). Run
  r43 (synthesis and floorplan as r41, placement onward at 7 threads):
  global route with no overflow at its first route and 3 gcells of one
  track each after repair (r41: 26), setup -0.057 ns, TNS -0.160, hold
  -0.045 at global route (r41: -0.099, -0.347, -0.178); detailed routing
  to 0 violations in 31 minutes (r41: 66); on its extracted wires before
  the ECO, setup -0.669 ns, TNS -4.651, hold -0.045, 29 slew and 15
  capacitance pins (r41: -2.602, -12.676, +0.005, 73, 26). Its first
  ECO round routed to 0, then inserted 383 diodes (r42: 335), routed them
  to 2 violations, inserted 24 more for 14 nets, routed to 2, and still
  found 2 antenna nets; r43 was stopped there by the end of the session,
  and no sign-off has read it.
- The ECO locks the placed cells while repair_antennas legalizes its
  diodes (5bd9a5d): on r41's database the 374 diodes then moved no other
  cell; unlocked (r42, c1), 335 diodes left 7,776 router violations and
  took all 20 passes to reach 3. With the lock, r43's diodes still took
  all 20 passes to reach 2, so the lock alone does not shorten that
  routing.

The table's figures therefore remain r41's; the block is not signed off.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | clk_pix 8.695 ns, setup slack 0 | -3.58 ns func/mbist at the slow corner, 50 endpoints (stripe-buffer read mux); +1.81 typical, +2.64 fast; shift +4.02 ns, capture +18.65 ns | r41, 44afd31 flow |
| hold | 0 at every corner | +0.011 ns worst (func and mbist, fast corner); shift and capture +0.013 ns | r41, 44afd31 flow |
| skew | 0.6 ns per clock | clk_pix 0.731 ns slow, 0.615 typical, 0.529 fast; shift_clk0 0.611, capture scan_clk 0.627 at the slow corner (make clock-report) | r41, 44afd31 flow |
| macro clocks | no later than their read registers | 3 of 12 later (u_sram3, u_sram4, u_sram5), by up to 0.118 ns slow and 0.136 ns fast (make clock-report) | r41, 44afd31 flow |
| slew, capacitance | Liberty limits | 123 and 33 pins over at the slow corner | r41, 44afd31 flow |
| clock slew | 150 ps at the typical corner | 202.5 ps on 3 clock pins | r41, 44afd31 flow |
| antennas | none | 201 nets (no antenna rounds in r41) | r41, 44afd31 flow |
| DRC, LVS | clean | both pass (the kit's decks; the SRAMs are black boxes) | r41, 44afd31 flow |
| IR drop, peak workload | 1.6% per rail | VDD 0.49%, VSS 0.56%, at 28.5 mW | r41, 44afd31 flow |
| IR drop, shift workload | 1.6% per rail | VDD 0.38%, VSS 0.44%, at 21.6 mW | r41, 44afd31 flow |
| outline | 3,880,000 to 3,960,000 um2 | 3,934,604 um2 (1,583.52 x 2,484.72 um) | r41, 44afd31 flow |
| stripe period | at most 8,228 cycles (8,192 + 20 + C) | 8,220 | bench workload, 1912ba4 |
| turnaround | at most 36 cycles (C + 20) | 29 | bench workload, 1912ba4 |
| size | about 30,000 cells (ceiling 60,000) | 29,454 cells as sign-off counts them | r41, 1912ba4 |
| global-route overflow | none | 26 gcells by one or two tracks (r32, whose global route r41 took on); none on r39, whose detailed routing did not finish | r32, 44afd31; r39, 889edc0 |
| router DRC | none | 0 markers | r41, 44afd31 flow |
| scan chains | 16, lengths within 2% | 338 to 341 flops, 0.89% (make check-scan-chains) | r41, 44afd31 flow |
| scan groups per region | 15% to 35% of every region of 100 flops | pass on the final database (make check-scan-regions-final) | r41, 44afd31 flow |
| scan flush | every chain returns its pattern, tester's common pin timing | 16 of 16 at zero delay and with the slow and the fast corner's routed delays (make test-scan-flush, test-scan-flush-sdf) | r41, 44afd31 flow |
| memory BIST | pass, and the right macro and address on a fault | passes on the final netlist (make test-mbist-netlist) | r41, 44afd31 flow |
| unknowns after reset | no control output unknown | none on the RTL and the final netlist (make test-xprop-rtl, test-xprop-netlist) | r41, 44afd31 flow |
| timing models | the block's own port timing | within 4.4 ps at each corner (make views) | r41, 44afd31 flow |
| gate-level bench, equivalence, RTL match | pass | pass (sign-off gatesim, equiv, rtl) | r41, 44afd31 flow |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.6% lines; 28 of 30, 18 of 20 (sign-off coverage, mutants) | r41, 1912ba4 |

All figures are sign-off's, recorded in runs/signoff.csv, except those
marked make (the project's own checks). Worst paths per mode and corner
are in runs/route_r41_paths.txt, the clock report in
runs/route_r41_clock.txt, the chains and groups per region in
runs/route_r41_scan.txt, the drop maps in runs/ir_r41_*.png.

## What is closed and what is open

Closed: the RTL (frozen), the specification, model, bench (with the
interface note's concurrent requests), coverage and mutants; hold at every
corner in every mode; the scan groups per region, the 16 chains and their
flush at zero delay and with the routed delays of both corners; memory
BIST on the netlist; no unknown after reset; detailed routing with no
router marker; structure, crossings, equivalence, RTL match and gate-level
runs; power and IR drop for both workloads; DRC and LVS; the outline; the
shift mode's false paths to the scan flops' D pins and to the functional
clock gates' enables, each proved; the hand-off views and their checks;
the integration notes.

Open, each in signoff/pending with its figure and cause: setup in func and
mbist (the read mux's weak drivers on long wires, which the ECO is to size),
slew and capacitance, clock slew at the typical corner on three pins, the
antennas of r41 (its routing skipped the antenna rounds), clk_pix skew of
0.731 ns at the slow corner and three macros clocked after some of their
read registers (make clock-report); gcells over capacity at global route
(26 on r32), against the specification's none. The ECO after routing has
not yet reached GDS on any database (r21 and r41e did not settle, r41f
stopped in its antenna step with DRT-0352); it is the step that closes setup, slew and
capacitance, and with its antenna rounds the antennas, so it has to
finish on one database, and that database be signed off, before release
1.0.

The project's own checks are no substitute for sign-off and are not
counted as such; no item stands in for a sign-off check (there is no
'tool:' row).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` function checks on the RTL, synthesis through placement, the goals on the placed database, the DR-7 guard test, the four-state run of the RTL, the own checks and their bad inputs, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages into build/flow, each restarted when the content of its inputs changes; `eco` runs `PEC_ECO_ROUNDS` (2) rounds of repair on the routed wires, and `PEC_ECO=0` leaves it out |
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
