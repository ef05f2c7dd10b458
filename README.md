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

![Routed layout](runs/route_q1_layout.png)

The picture is the final database of run q1: the eight stripe-buffer macros in four
facing pairs on the east edge, the four dose tables beside their lanes on
the west edge, the streams' pins on the west edge and the test pins on the
south edge.

## Status

The head's layout is run q1 (runs/route_q.rst): the head's RTL laid out
with a diode beside every macro input and every cell input that a macro
output drives (flow/macro_diodes.tcl at global route, flow/eco_diodes.tcl
in the ECO). The steps of `make signoff` at fc9a7b1 on its database gave

    SIGNOFF PASS piave_pec-peak: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

in the sign-off run that `make signoff` records in runs/signoff.csv; the
shift workload's power and IR pass (30.03 mW, VSS 0.493%); and the
antenna rule on the final GDS, inside the macros, with each driver and
diode counted only from the layer on which it joins the net (`make
check-antenna-gds`, scripts/antenna_gds.py, a step of `make signoff`):

    SUMMARY antenna_gds PASS markers 0

One own step fails: the clock report, by 1 ps. clk_pix's skew over all
registers and macro clock pins at the slow corner is 0.601 ns against the
specification's 0.6 ns (3.585 ns at u_lane1/u_table's macro clock pin to
4.186 ns), in func and mbist; it was 0.599 ns before the ECO's last round
(see Open). Every other own step passed.

Release 1.3 (run p2's database, the same RTL without those diodes) breaks
the antenna rule counted by layer on three macro input nets:
u_stripe_buffer/u_sram4 A_BIST_ADDR[7] 252 on Metal4, u_lane3/u_table
A_BIST_ADDR[7] 242 on Metal3, u_stripe_buffer/u_sram4 A_ADDR[0] 228 on
Metal3, against Ant.b's limit of 200 (figures as reported against
64ac448; p2's GDS was not on this machine to measure them again).
Sign-off's antenna check sees a macro only through its LEF figures, and
the kit's deck counts a driver that joins only on a higher layer, so
neither shows them. On q1's routed database with the 2,953 diodes of the
global-route stage deleted, the own check marks three macro input gates
(ratios up to 438.6). No release carries the diodes yet: `signoff run
signoff/piave_pec.toml --release` on q1's database was started at 06:20
UTC and had not finished when this was written (it takes about 50
minutes), so it has no result and no release was made from q1.

How q1 was made (runs/route_q.rst): a clean clone of 2d831b2 with an empty
build folder, `make cts FLOW_CORES=8`, then `make final FLOW_CORES=12`
through detailed routing (27 December, 19:27 to 22:44 UTC); its ECO was
stopped at the end of that session's time. In the next session, in a
clean clone of 7c599b3 (two ECO rounds by default) on q1's build folder,
`make final FLOW_CORES=12` found every input up to detailed routing
unchanged and ran the ECO and the final stage alone. The ECO's choice
(round 1) failed sign-off's electrical check on one macro input over its
slew limit (0.6034 against 0.5952 ns) and one buffer output over its
capacitance limit (604.5 against 600 fF); the other 28 checks passed, as
did the own check of the antenna rule on that GDS. The flow then got a
last ECO round on the chosen database that gives each such pin a buffer
of its own (8d6f2dd, fc9a7b1, flow/eco_fix.tcl), which ran alone with
`make final FLOW_CORES=12` in a clean clone of fc9a7b1 on a copy of q1's
build folder (04:36 to 05:17 UTC); the steps of `make signoff` then ran in
that clone, each the target's own command, in four parallel streams.
`make test-interface-cases`, `test-bist-guard` and `test-xprop-rtl`, which
read the RTL alone, passed in the first of those runs, on the same RTL,
and were not run again. So q1's stages were built at three commits and
two thread counts, and a single `make signoff` from an empty build folder
at the head was not run.

Targets of the table below that are missed: the skew of clk_pix by the own
clock report (0.601 ns, above) and the macro clock order (u_sram3 clocked
0.025 ns after 46 of its read registers at the slow corner; see Open),
which the clock report prints and does not judge.

The RTL was frozen at 1912ba4 and changed twice after the freeze: at
808d5fc, for the reason named in that commit (the sign-off's setup misses
of runs c3 and d1 on the stripe buffer's column registers), and at
fc1165f, so that memory BIST carries out a beat that it takes at a second
request right after a run before the test starts (interface note, Memory
BIST; the fault, the mend and its tests are in runs/route_p.rst). A change
after the freeze (column selects per pair, 544a087) was tried in runs f1,
f2 and xr, congested the first global route, and is not on main (branch
`rtl-pairs`, runs/route_f.rst).

Run p2 (release 1.3) is recorded in runs/route_p.rst.

Since p2 the flow has changed in this way (runs/route_q.rst):

- **Diodes at the macros** (2d831b2, 5034d94): at global route, after the
  repairs, an sg13g2_antennanp beside each signal input of the 12 macros
  and beside each cell input that a macro output drives (3,208 pins, 2,953
  diodes on q1), and in each ECO round for the pins on the nets of the
  cells that it puts in.
- **Two ECO rounds by default** (7c599b3), and **a last round on the
  chosen database** (flow/eco_fix.tcl, fc9a7b1) that gives each pin over
  its slew or capacitance limit a buffer of its own, kept only where the
  ECO's choice takes it.

Since n1 the flow has changed in this way (c1af693, runs/route_p.rst):

- **The ECO clocks early read registers later, and early macros down to a
  lead of 0.02 ns** (repairs `late` and `early`): a macro that leads its
  earliest read register by less than 0.02 ns gets a delay buffer ahead
  of the gate of each of its read groups clocked too early, where that
  gate clocks only its read registers; the `early` repair now keeps a lead
  of 0.02 ns (was 0.10) and falls back to a faster buffer. On p1's routed
  database u_sram7 led by -0.119 ns (flow's extraction) and the lane
  tables and four stripe-buffer macros sat at the early end of clk_pix; in
  p2's first ECO round `early` put 7 buffers ahead of macro gates and
  `late` 2 ahead of u_sram7's read gates, and the own clock report's skew
  at the slow corner went from 0.615 ns (p1) to 0.577 ns.

Between j1 and k1 the flow changed in these ways (runs/route_k.rst):

- **Slow clock nets get buffers for their far sinks** at the clock tree
  stage (fe957d3): a buffer-driven clock net whose register or clock gate
  pins read over 0.22 ns of slew at the slow corner on the placement
  estimate gives its far sinks a buffer of the driver's cell, fed from the
  driver's input, once after the latency balance and again on the legal
  placement. On k1's tree 7 nets got 8 buffers, and the worst clock pin
  went from 0.336 to 0.214 ns at the slow corner; j1's clock slew leaf
  (u_mbist/mbist_fail) is among them. On k1's routed database the worst
  register clock pin reads 137.2 ps at the typical corner (the same
  reading gives j1's 166.93 ps).
- **Macro delay buffers keep the full lead** (fe957d3): the delay buffers
  ahead of a macro's clock gate are counted rounded down, so that each
  macro leads its earliest read register by 0.10 ns or more on the
  estimate. On k1's routed database every macro leads (0.021 to 0.389 ns).
- **The ECO puts delay buffers ahead of macros clocked too early**
  (ed5f5f1, repair `early`): on k1's routed wires u_sram6 and u_sram7 led
  by 0.389 and 0.296 ns and set clk_pix's skew of 0.719 ns; the repair
  took their leads to 0.146 and 0.018 ns.
- **The ECO runs four rounds** (726246e), routes the nets that the
  router's report names once more (f145ba7), and its choice survives a
  round that fails after writing its row (4e0a166).
- On k3 the ECO took setup from -1.141 ns on the routed database (a
  stripe-buffer column path whose capture register is clocked 0.50 ns
  before its launch register) through -0.447 and -0.257 ns to +0.083 ns
  in its third round; round 4 had nothing to change and was chosen
  (eco_rounds.txt and eco_choice.txt are copied in runs/route_k.rst).

Between h1 and j1 the flow changed in these ways (runs/route_j.rst):

- **Clock leaves centered on their sinks** everywhere, not only in the
  channels (5db7481): 248 leaf buffers moved at the clock tree stage. A
  leaf whose sinks lie in two regions, or whose middle lies over a macro,
  keeps its buffer. h1's clock slew of 158.87 ps is gone; j1 has 166.93
  ps on one other pin (below).
- **The ECO after routing is on by default** and ends by choosing the best
  of the routed database and each round's output on their own extractions
  (router and antenna violations first, then failing figures, then setup
  slack; flow/eco_select.tcl). Cells resized in place or with swapped
  pins keep their nets' wires, and cells that the repair left alone are
  locked before the channel rule (def8f59). On j1 the routed database
  read setup -0.482 ns, TNS -1.937 ns, hold +0.012 ns, 6 slew and 3
  capacitance pins on its extraction; round 1 (106 cells changed, 284
  nets routed again, to no router violation and no antenna net) read
  +0.074 ns, 0, +0.037 ns, 0 and 0, and round 2 +0.073 ns; round 1 was
  chosen (reports/eco_rounds.txt and eco_choice.txt in the flow's build
  folder, copied in runs/route_j.rst).
- Tried and not taken (runs/route_j.rst): diodes beside the macros'
  address and control pins before global routing (a clock net in their
  channel came out of global routing at twice its capacitance, and hold
  at global route read -0.416 ns), and a wire length limit of 600 um in
  the repair at global route (1,229 buffers; setup -0.185 ns at global
  route, and little gain with the wires' capacitance times 1.3).

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | clk_pix 8.695 ns, setup slack 0 | +0.056 ns, func/mbist at the slow corner; shift and capture pass | q1, fc9a7b1 |
| hold | 0 at every corner | passes in every mode at every corner (worst +0.035 ns) | q1, fc9a7b1 |
| mbist_en | 4.0 ns input budget, setup and hold | timed in func: setup +2.629 ns (slow), hold +0.165 ns (fast) | q1, fc9a7b1 |
| rst_n assertion | 4.6 ns from the pin to every register | 3.672 ns at the slow corner to the latest of 5,479 reset pins, func and mbist (make check-reset-assertion; sign-off cannot time it, see Open) | q1, fc9a7b1 |
| skew | 0.6 ns per clock | sign-off's port skew passes (0.106 ns at the slow corner, against 0.5); **missed by the own clock report** over all registers and macro clock pins: clk_pix 0.601 ns at the slow corner (see Open), 0.404 typical, 0.293 fast; shift clocks within 0.526 ns, capture 0.572 ns (make clock-report) | q1, fc9a7b1 |
| macro clocks | no later than their read registers | **missed**: u_sram3 is clocked 0.025 ns after 46 of its read registers at the slow corner, 0.028 ns after 38 typical and 0.033 ns after 48 fast; at the fast corner u_sram6, u_sram5 and u_sram7 also follow 16, 5 and 7 of theirs by 0.013, 0.003 and 0.002 ns, and u_sram6 4 of its by 0.001 ns typical (see Open); every other macro leads (make clock-report) | q1, fc9a7b1 |
| slew, capacitance | Liberty limits | pass at every corner (closest: u_sram0's A_BIST_WEN at 0.585 ns against 0.595 at the slow corner) | q1, fc9a7b1 |
| clock slew | 150 ps at the typical corner | 112.26 ps at worst (a u_lane0 table read register), 0 of 5,479 clock pins over | q1, fc9a7b1 |
| antennas | none | sign-off's check (check_antennas): none. With each driver and diode counted only from its own layer, on the final GDS, inside the macros: 0 markers (make check-antenna-gds). Release 1.3 (p2) misses that rule on three macro input nets at 252, 242 and 228 against 200 (see Status); q1's routed database with its macro diodes deleted has 3 gates over, up to 438.6 | q1, fc9a7b1 |
| DRC, LVS | clean | both pass (the kit's decks; the SRAMs are black boxes) | q1, fc9a7b1 |
| IR drop, peak workload | 1.6% per rail | VDD 0.639%, VSS 0.720% (7.77 mV), at 37.17 mW over the second and third stripes | q1, fc9a7b1 |
| IR drop, shift workload | 1.6% per rail | VDD 0.431%, VSS 0.493% (5.32 mV), at 30.03 mW over 256 shifts of each group, every chain full of random data | q1, fc9a7b1 |
| outline | 3,880,000 to 3,960,000 um2 | 3,934,604 um2 (1,583.52 x 2,484.72 um) | q1, fc9a7b1 |
| stripe period | at most 8,228 cycles (8,192 + 20 + C) | 8,220 | bench workload, 4e0a166 |
| turnaround | at most 36 cycles (C + 20) | 29 | bench workload, 4e0a166 |
| size | about 30,000 cells (ceiling 60,000) | 29,474 cells as sign-off counts them (buffers, ties and diodes aside) | q1, fc9a7b1 |
| global-route overflow | none | none at the end of the first global route (GRT-0096, 0 on every layer); the incremental global routes of ECO round 2 and of the last round reported GRT-0115 (congestion is allowed there; no congestion report was written), and each routed to 0 violations | q1, fc9a7b1 |
| router DRC | none | 0 markers after detailed routing, after each of the ECO's two rounds and after its last round; sign-off's DRC and LVS pass | q1, fc9a7b1 |
| scan chains | 16, lengths within 2% | 339 to 341 flops, spread 0.59% (make check-scan-chains) | q1, fc9a7b1 |
| scan groups per region | 15% to 35% of every region of 100 flops | pass; the fullest, region 2,0 of 110 flops, has 33.6% in group 0; groups 1,356 to 1,363 flops, spread 0.52% (make check-scan-regions-final) | q1, fc9a7b1 |
| scan flush | every chain returns its pattern, tester's common pin timing | 16 of 16 chains return their 512-bit patterns at zero delay and with the routed delays (SDF) of the slow and fast corners (make test-scan-flush, test-scan-flush-sdf) | q1, fc9a7b1 |
| memory BIST | pass, and the right macro and address on a fault | pass with no fault; a fault planted in macro 5 is flagged at address 300 and one in macro 10 at address 77, each alone (make test-mbist-netlist) | q1, fc9a7b1 |
| unknowns after reset | no control output unknown | no control output unknown after reset in func, capture and shift, on the RTL and on the final netlist (make test-xprop-rtl, test-xprop-netlist) | q1, fc9a7b1 |
| timing models | the block's own port timing | the abstract loads in a fresh session and places in a dummy top (524 access points, no pin without one); each corner's models within the 10 ps tolerance of the block's own STA, `mbist_en` included (make views) | q1, fc9a7b1 |
| gate-level bench, equivalence, RTL match | pass | pass (sign-off gatesim, equiv, rtl) | q1, fc9a7b1 |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | pass (sign-off coverage, mutants) | q1, fc9a7b1 |

All figures are sign-off's, recorded in runs/signoff.csv, except those
marked make (the project's own checks), and those of rows that name the
macro diodes' deletion or release 1.3. q1's excerpts: the worst paths per
mode and corner (runs/route_q1_paths.txt, written by
scripts/path_excerpt.py from the recorded sign-off run), the clock
report (runs/route_q1_clock.txt), the chains and groups per region
(runs/route_q1_scan.txt), the reset's assertion path
(runs/route_q1_reset.txt), the drop maps (runs/ir_q1_*.png), the layout
(runs/route_q1_layout.png), the final database's routing congestion
(runs/route_q1_congestion.png) and the diodes at the macros
(runs/route_q1_diodes.png, runs/route_q1_diodes_sram4.png); the pending
list (signoff/pending) is empty. The records of runs p2, p1, n1, m1, k3,
j1 and h1 (runs/route_p2_*, runs/ir_p2_*, runs/route_p1_*,
runs/route_n1_*, runs/ir_n1_*, runs/route_m1_*, runs/ir_m1_*,
runs/route_k3_*, runs/ir_k3_*, runs/route_j1_*, runs/ir_j1_*,
runs/route_h1_*, runs/ir_h1_*) stay for comparison.

## What is closed and what is open

Closed: the specification, model, bench (with the interface note's
concurrent requests and a second BIST request right after a run),
coverage and mutants on the RTL at this head; the RTL, with the two
changes after the freeze named above. On run q1's database, the head's
layout, of the RTL at this head: the whole sign-off run (SIGNOFF PASS,
recorded; the release run has no result): setup and hold in every mode at
every corner; slew and capacitance; clock slew; port skew; antennas as
sign-off checks them (check_antennas); DRC and LVS; power and IR drop for
both workloads, each over its own window; `mbist_en` timed in the functional mode;
the outline; the shift mode's false paths to the scan flops' D pins and to
the functional clock gates' enables, each proved. Of the project's own
checks on q1: the antenna rule counted by layer on the GDS, inside the
macros (make check-antenna-gds), the reset's assertion bound (make
check-reset-assertion), global-route overflow, the scan groups per region,
the 16 chains and their flush, memory BIST on the netlist, no unknown
after reset, the hand-off views and their checks. On run p2's database
(release 1.3, without the diodes at the macros) the whole sign-off passed
with the release bars, and every own step, the clock report included,
passed; the integration notes describe p2's views. The ECO after routing
is a converging stage, on by default.

Open:

- The antenna rule on the GDS, with each driver and diode counted only
  from the layer on which it joins the net: passes on q1's final GDS (0
  markers, make check-antenna-gds); missed on release 1.3 (p2's GDS, three
  macro input nets at 252, 242 and 228 against 200; see Status). tool:
  sign-off's antenna check (check_antennas) sees a macro only through its
  LEF figures and passes such nets; the project's own check stands in. No
  pending row can hold the item while no sign-off check fails under it.
  Weakness: on q1 114 of the 3,208 pins that get a diode have it 20 to 50
  um away (the legalization found no free site nearer;
  reports/macro_diodes_eco1.txt in the eco_fix reports folder), against
  the 20 um that the flow aims at; the check on the GDS passes them.
- The clock skew and the macro clock order on q1 (make clock-report): the
  skew of clk_pix at the slow corner is 0.601 ns against the
  specification's 0.6 ns, from u_lane1/u_table's macro clock pin (3.585
  ns) to u_accumulator's column 13 registers (4.186 ns); before the ECO's
  last round it was 0.599 ns (3.588 to 4.187 ns), and that round routed
  all of u_sram4's nets again (below). u_stripe_buffer/u_sram3 is clocked
  0.025 ns after 46 of its read registers at the slow corner, 0.028 ns
  after 38 typical and 0.033 ns after 48 fast, where u_sram6, u_sram5
  and u_sram7 also follow some of theirs by up to 0.013 ns (the clock
  report prints the order and judges the skew alone). A delay buffer
  ahead of u_lane1's clock gate (the ECO's `early` repair) would take the
  early end later, but the last round runs the drive repair alone; not
  tried. The ECO's second round put delay
  buffers ahead of u_sram3's read register gates (lead -0.029 to +0.101
  ns on its estimate), but its output failed hold (-0.076 ns) and the
  choice kept round 1. The plan asks for the macro clock no later than
  the read register's as part of the stripe-buffer read's setup budget at
  the slow corner; setup and hold of those paths pass in sign-off at every
  corner. The ECO's macro repairs measure the leads at the slow corner
  only.
- The ECO's last round (flow/eco_fix.tcl) routes again every net of a
  cell whose pin nets changed, and a macro is such a cell once one of its
  pins joins a buffer's new net: on q1 all 301 nets of u_sram4 and the
  new cells were routed again for two buffers (0 router violations after
  29 minutes). Routing only the nets that changed is the next change.
- The ECO's record: a round with nothing to change does not run the
  router and writes zero router and antenna violations instead of
  measuring them. On q1 both rounds and the last round had changes and
  ran the router (0 violations and no antenna net left in each). On k3, m1 and n1 the
  choice took such a round, round 4, whose
  input, round 3's output, came with one Metal3 short marker in the
  router's report between u_stripe_buffer/g_write_group[2].g_bit[10].high_bit
  and VSS at the east margin (x 1553.66 to 1553.86 um, y 1931.5 um).
  Read on the written layout (scripts/net_wires.py, scripts/layout_shapes.py;
  runs/route_k.rst), that net has no shape there: the marker is the place
  of round 2's Metal3 jog across the rail's via stack, which round 3's
  reroutes removed; the final GDS holds only the via stack in that box,
  and sign-off's DRC and LVS pass. Why the router's report kept the marker
  was not found. Counting the input's violations (1c8ea28) would have made
  the choice fall back to the routed database (setup -1.141 ns), so it was
  reverted (f212bed); a round that measures its database's violations is
  the next change.
- Margins on q1: clk_pix's skew at the slow corner is over its limit by
  1 ps (own clock report, 0.601 ns; above); u_lane2/u_table leads its
  earliest read register by 0.015 ns at the slow corner; setup and hold
  as in the table.
- The reset's assertion bound (4.6 ns from `rst_n` to every register,
  integration notes, Port timing) is not timed by sign-off. tool: the
  sign-off's timer, OpenSTA, ends a path at a pin with Liberty checks only
  at one of its checks, and a reset pin's recovery and removal time its
  rise, so the fall that asserts the reset ends at no reset pin, even with
  clear arcs enabled and the bound set with -fall_to those pins (tried on
  n1, runs/route_n.rst). Sign-off bounds the fall only up to the
  synchronizer. The project's own check, make check-reset-assertion
  (scripts/reset_assertion.tcl), stands in: 3.672 ns at the slow corner on
  q1 (3.694 ns on p2). No pending row can hold the item, since no sign-off check fails
  under it.

The project's own checks are no substitute for sign-off and are not
counted as such; two items, the reset's assertion bound and the antenna
rule counted by layer inside the macros, have only an own check (above).

## Releases

Release 1.3 is tag v1.3, with run p2's database, of the RTL at this head:
the hand-off views (make views) are p2's, and doc/integration.rst
describes them. Its GDS breaks the antenna rule counted by layer on three
macro input nets (Status); no release carries the diodes at the macros
yet (the release run on q1's database has no result). `signoff run signoff/piave_pec.toml --release` on p2's
database gave SIGNOFF PASS piave_pec-peak (30 passed). Against release
1.2, memory BIST carries out every beat taken at a second request right
after a run (interface note, Memory BIST).

Release 1.2 was tag v1.2, with run n1's database, of the RTL before
fc1165f, whose memory BIST let a beat taken at a second request right
after a run (`mbist_en` low for one or two edges) meet the run; its timing
models add the setup and hold arcs of `mbist_en`. `signoff run
signoff/piave_pec.toml --release` on n1's database gave SIGNOFF PASS
piave_pec-peak (30 passed).

Release 1.1 was commit 26e16b1 (tag v1.1), with run k3's database (SIGNOFF
PASS with the release bars, 30 passed), the layout of m1 and n1; its
timing models have no arc on `mbist_en`, whose case analysis the
functional constraints then held.

Release 1.0 was commit d8ce62d (tag v1.0), with run j1's database, not
signed off (SIGNOFF OPEN with the clock slew row, and the own clock report
failed by 5 ps of skew).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` function checks on the RTL, synthesis through placement, the goals on the placed database, the DR-7 guard test, the four-state run of the RTL, the own checks and their bad inputs, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages into build/flow, each restarted when the content of its inputs changes; by default (`PEC_ECO=1`) `eco` runs `PEC_ECO_ROUNDS` (2) rounds of repair on the routed wires (`PEC_ECO_REPAIRS`, default `early late drive size hold`) and keeps the best of the routed database and the rounds' outputs (eco_choice.txt in the reports folder), then one last round on it that gives each pin over its slew or capacitance limit a buffer of its own (flow/eco_fix.tcl, kept only where the same choice takes it; reports in eco_fix), and with `PEC_ECO=0` it takes the routed database as it is |
| `make checks`, `make check-scan-regions`, `make check-scan-regions-final`, `make check-scan-chains` | the own floorplan, scan-group, chain and shift-proof checks, the groups per region placed and final, and the chains and clock-gate test pins of the final database |
| `make clock-report`, `make ir-maps`, `make check-reset-assertion` | latency and skew per clock, mode and corner; drop maps from the sign-off runs; the latest fall of every register's reset pin after `rst_n`, against 4.6 ns |
| `make check-antenna-gds` | the antenna rule on the final GDS, inside the macros, with each driver and diode counted only from the layer on which it joins the net (the kit's deck, rewritten at run time; about 15 minutes) |
| `make test-bist-guard`, `make test-interface-cases`, `make test-xprop-rtl` | the DR-7 guard test, the interface cases and the four-state run, on the RTL |
| `make test-scan-flush`, `make test-scan-flush-sdf CORNER=slow\|fast`, `make test-mbist-netlist`, `make test-xprop-netlist` | the scan flush with the tester's pin timing (zero delay, and with the routed delays in Icarus), memory BIST and the four-state run, on the final netlist |
| `make test-bad-inputs-placed`, `make test-bad-inputs-final` | every own check on its bad input in tests/cases, each of which must fail |
| `make vectors` | regenerates tb/vectors from the reference model |
| `make signoff` | the flow to GDS, the whole sign-off run, the shift workload's power and IR, and every own check, report and simulation; each step runs, and the target names the steps that failed |
| `make views` | the hand-off views into build/views (GDS, LEF, early and late timing models per corner, netlist, SPEF, each mode's SDC) and their checks |
| `make integration-tables` | the integration notes' tables of pins, the models' port timing and the scan chains, written from the views and the chain table into doc/generated (`INTEGRATION_RUN` names the run) |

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
| scripts/ | the project's own checks, and readings of a database or GDS (net_wires.py, layout_shapes.py) |
| tests/ | netlist simulations (scan flush, memory BIST) and bad inputs in tests/cases |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, verification, design review |
| runs/ | the run table, run records and pictures |
