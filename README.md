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

![Routed layout](runs/route_p2_layout.png)

The picture is the final database of run p2: the eight stripe-buffer macros in four
facing pairs on the east edge, the four dose tables beside their lanes on
the west edge, the streams' pins on the west edge and the test pins on the
south edge.

## Status

The flow at this head is not signed off. Release 1.3 (run p2's database)
breaks the technology's antenna rule in its GDS: counted with each driver
only from the layer on which its metal joins the net, three macro input
nets are over Ant.b's limit of 200 (u_stripe_buffer/u_sram4 A_BIST_ADDR[7]
252 on Metal4, u_lane3/u_table A_BIST_ADDR[7] 242 on Metal3,
u_stripe_buffer/u_sram4 A_ADDR[0] 228 on Metal3; figures as reported
against 64ac448; p2's GDS was not on this machine to measure them again).
Sign-off's antenna check sees a macro only through its LEF figures, and
the kit's deck counts a driver that joins only on a higher layer, so
neither shows them. Since 2d831b2 and 5034d94 the flow puts a diode
beside every macro input and every cell input that a macro output drives
(flow/macro_diodes.tcl at global route, flow/eco_diodes.tcl in the ECO),
and `make check-antenna-gds` (scripts/antenna_gds.py, a step of `make
signoff`) checks the rule on the GDS, inside the macros, with each driver
and diode counted only from its own layer.

Run q1 (runs/route_q.rst) lays the head out and did not finish in this
session: a clean clone of 2d831b2 with an empty build folder, `make cts
FLOW_CORES=8`, then `make final FLOW_CORES=12` (the ECO again from the
routed database under 5034d94). Global route: no overflow, 2,953 diodes
at the macros for 3,208 pins; detailed routing to 0 violations after the
flow's antenna rounds (37 nets, then 4, then none); the routed database
reads setup -0.830 ns, hold -0.030 ns on its own extraction (p1: -0.969,
-0.135), the ECO's input. On the routed GDS, scripts/antenna_gds.py finds
no marker; with the 2,953 diodes deleted from the same routed database it
marks three macro input gates (ratios 340.7, 324.1 and 233.9 on Metal3,
up to 438.6 from Metal4). The ECO's first round (10 clock delay
buffers, 17 resized cells, 49 hold buffers; no new cell on a macro's
net, so no diode added) routed to 0 violations, put in 21 diodes for 5
antenna nets, and was routing those again when the run was stopped
(00:32 UTC) at the end of the session's time for runs. The ECO's result, the final database, sign-off
and every own step of make signoff were not reached; the head is not
signed off.

Everything below in this section, and the table but for its antenna row,
is run p2's, of the same RTL without the diodes at the macros.

The RTL at this head was signed off on run p2's database (runs/route_p.rst):
`make signoff FLOW_CORES=8` at 379bf87 gave

    SIGNOFF PASS piave_pec-peak: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS piave_pec-peak: 30 passed; not applicable: frozen, rebuilt, levels, faults

in the sign-off run that `make signoff` records in runs/signoff.csv (the
first line) and in `signoff run signoff/piave_pec.toml --release` on the
same database, in its own output folder, after the record was written (the
second), and the shift workload's power and IR pass (30.01 mW, VSS
0.492%). Release 1.3 is made from p2's database (section Releases).
The RTL was frozen at 1912ba4 and changed twice after the freeze: at
808d5fc, for the reason named in that commit (the sign-off's setup misses
of runs c3 and d1 on the stripe buffer's column registers), and at
fc1165f, so that memory BIST carries out a beat that it takes at a second
request right after a run before the test starts (interface note, Memory
BIST; the fault, the mend and its tests are in runs/route_p.rst). A change
after the freeze (column selects per pair, 544a087) was tried in runs f1,
f2 and xr, congested the first global route, and is not on main (branch
`rtl-pairs`, runs/route_f.rst).

How p2 was made: run p1 is `make final FLOW_CORES=8` in a clean clone of
fc1165f with an empty build folder (synthesis to the final database,
19:44 to 01:01 UTC); its final database failed the project's clock report
(skew 0.615 ns at the slow corner, u_sram7 clocked 0.111 ns after 16 of
its read registers). The ECO then got a repair for read registers clocked
before their macro and a smaller lead limit for macros clocked too early
(c1af693). Run p2 is `make final FLOW_CORES=8` in a clean clone of c1af693
whose build folder was a copy of p1's: every stage input up to detailed
routing was unchanged, so make rebuilt the ECO and the final stage alone
(02:15 to 03:45 UTC) on p1's routed database; then, in the same clone
pulled to 379bf87 (records only), `make signoff FLOW_CORES=8`, which found
every flow stage's inputs unchanged and ran the sign-off, the shift
workload and every own step. So p2's stages from synthesis to detailed
routing are p1's; a single `make signoff` from an empty build folder at
the head was not run (the flow repeats exactly at a fixed thread count,
which is not shown here for p2). The head adds records and documents after
379bf87.

Of the target's own steps every one passed: the IR maps, the placement checks, the
scan groups per region on the placed and final databases, the chains, the
clock report, the reset's assertion bound, the BIST guard, the scan flush at zero delay and with the
slow and fast SDF, memory BIST on the netlist, the four-state runs on the
RTL and the netlist, the interface cases, the bad inputs (each caught),
and the views with their checks (make signoff ended with 'every step
passed'). One target of the table below is missed, the macro clock order
at the fast corner (by up to 0.008 ns; see Open), which the clock report
prints and does not judge.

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
| clock | clk_pix 8.695 ns, setup slack 0 | +0.061 ns, func/mbist at the slow corner; shift and capture pass | p2, 379bf87 |
| hold | 0 at every corner | passes in every mode at every corner (worst +0.050 ns) | p2, 379bf87 |
| mbist_en | 4.0 ns input budget, setup and hold | timed in func: setup +2.686 ns (slow), hold +0.144 ns (fast) | p2, 379bf87 |
| rst_n assertion | 4.6 ns from the pin to every register | 3.694 ns at the slow corner to the latest of 5,479 reset pins, func and mbist (make check-reset-assertion; sign-off cannot time it, see Open) | p2, 379bf87 |
| skew | 0.6 ns per clock | sign-off's port skew passes (0.107 ns at the slow corner, against 0.5); the own clock report over all registers and macro clock pins: clk_pix 0.577 ns at the slow corner, 0.377 typical, 0.279 fast; shift clocks within 0.523 ns, capture 0.551 ns (make clock-report) | p2, 379bf87 |
| macro clocks | no later than their read registers | **missed at the fast corner**: u_sram7, u_sram6 and u_sram5 are clocked 0.008, 0.006 and 0.003 ns after 16, 13 and 7 of their read registers there (see Open); at the slow and typical corners all 12 macros are clocked before their earliest read register, the closest, u_lane3, by 0.011 ns at the slow corner (make clock-report) | p2, 379bf87 |
| slew, capacitance | Liberty limits | pass at every corner | p2, 379bf87 |
| clock slew | 150 ps at the typical corner | 118.77 ps at worst (u_mbist/mbist_fail), 0 of 5,479 clock pins over | p2, 379bf87 |
| antennas | none | sign-off's check (check_antennas): none on p2. **Missed on p2's GDS**: with each driver counted only from its own layer, three macro input nets at 252, 242 and 228 against 200 (see Status). On q1's routed GDS, with the diodes at the macros: 0 markers (scripts/antenna_gds.py); the same database with those diodes deleted: 3 gates over, up to 438.6 | p2, 379bf87; q1 routed, 5034d94 |
| DRC, LVS | clean | both pass (the kit's decks; the SRAMs are black boxes) | p2, 379bf87 |
| IR drop, peak workload | 1.6% per rail | VDD 0.638%, VSS 0.719% (7.76 mV), at 37.16 mW over the second and third stripes | p2, 379bf87 |
| IR drop, shift workload | 1.6% per rail | VDD 0.431%, VSS 0.492% (5.32 mV), at 30.01 mW over 256 shifts of each group, every chain full of random data | p2, 379bf87 |
| outline | 3,880,000 to 3,960,000 um2 | 3,934,604 um2 (1,583.52 x 2,484.72 um) | p2, 379bf87 |
| stripe period | at most 8,228 cycles (8,192 + 20 + C) | 8,220 | bench workload, 4e0a166 |
| turnaround | at most 36 cycles (C + 20) | 29 | bench workload, 4e0a166 |
| size | about 30,000 cells (ceiling 60,000) | 29,474 cells as sign-off counts them (buffers and ties aside) | p2, 379bf87 |
| global-route overflow | none | none at the end of the first global route (p1's, which p2 shares), and no congestion at the incremental routes after the repair or in the ECO (no GRT-0115 in the logs) | p2, 379bf87 |
| router DRC | none | 0 markers after detailed routing and after each of the ECO's routed rounds (1 and 2; rounds 3 and 4 had nothing to change); sign-off's DRC and LVS pass | p2, 379bf87 |
| scan chains | 16, lengths within 2% | 339 to 341 flops, spread 0.59% (make check-scan-chains) | p2, 379bf87 |
| scan groups per region | 15% to 35% of every region of 100 flops | pass; the fullest, region 2,0 of 109 flops, has 33.9% in group 0; groups 1,356 to 1,363 flops, spread 0.52% (make check-scan-regions-final) | p2, 379bf87 |
| scan flush | every chain returns its pattern, tester's common pin timing | 16 of 16 chains return their 512-bit patterns at zero delay and with the routed delays (SDF) of the slow and fast corners (make test-scan-flush, test-scan-flush-sdf) | p2, 379bf87 |
| memory BIST | pass, and the right macro and address on a fault | pass with no fault; a fault planted in macro 5 is flagged at address 300 and one in macro 10 at address 77, each alone (make test-mbist-netlist) | p2, 379bf87 |
| unknowns after reset | no control output unknown | no control output unknown after reset in func, capture and shift, on the RTL and on the final netlist (make test-xprop-rtl, test-xprop-netlist) | p2, 379bf87 |
| timing models | the block's own port timing | the abstract loads in a fresh session and places in a dummy top (524 access points, no pin without one); each corner's models within the 10 ps tolerance of the block's own STA, `mbist_en` included (make views) | p2, 379bf87 |
| gate-level bench, equivalence, RTL match | pass | pass (sign-off gatesim, equiv, rtl) | p2, 379bf87 |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | pass (sign-off coverage, mutants) | p2, 379bf87 |

All figures are sign-off's, recorded in runs/signoff.csv, except those
marked make (the project's own checks). p2's excerpts: the worst paths per
mode and corner (runs/route_p2_paths.txt, written by
scripts/path_excerpt.py from the sign-off run in the target), the clock
report (runs/route_p2_clock.txt), the chains and groups per region
(runs/route_p2_scan.txt), the reset's assertion path
(runs/route_p2_reset.txt), the drop maps (runs/ir_p2_*.png), the layout
(runs/route_p2_layout.png) and the final database's routing congestion
(runs/route_p2_congestion.png); the pending list (signoff/pending) is
empty. The records of runs p1, n1, m1, k3, j1 and h1 (runs/route_p1_*,
runs/route_n1_*, runs/ir_n1_*, runs/route_m1_*, runs/ir_m1_*,
runs/route_k3_*, runs/ir_k3_*, runs/route_j1_*, runs/ir_j1_*,
runs/route_h1_*, runs/ir_h1_*) stay for comparison.

## What is closed and what is open

Closed: the specification, model, bench (with the interface note's
concurrent requests and a second BIST request right after a run),
coverage and mutants on the RTL at this head; the RTL, with the two
changes after the freeze named above. On run p2's database, of the RTL at
this head: the whole sign-off (SIGNOFF PASS, also with the release bars):
setup and hold in every mode at every corner; slew and capacitance; clock
slew; port skew; antennas as sign-off checks them (check_antennas); DRC and LVS; power and IR drop for both
workloads, each over its own window; `mbist_en` timed in the functional
mode; the outline; the shift mode's false paths to the scan flops' D pins
and to the functional clock gates' enables, each proved. Of the project's
own checks: the clock skew over all registers and macro clock pins (make
clock-report), the reset's assertion bound (make check-reset-assertion),
global-route overflow, the scan groups per region, the 16 chains and
their flush, memory BIST on the netlist, no unknown after reset, the
hand-off views and their checks, the integration notes; the ECO after
routing as a converging stage, on by default.

Open:

- The antenna rule on the GDS, with each driver and diode counted only
  from the layer on which it joins the net: missed on release 1.3 (p2's
  GDS, three macro input nets at 252, 242 and 228 against 200; see
  Status). The head's flow puts diodes at the macros; q1's routed GDS has
  0 markers; q1's final GDS was not reached. tool: sign-off's antenna check
  (check_antennas) sees a macro only through its LEF figures and
  passes such nets; the project's own check, make check-antenna-gds,
  stands in. No pending row can hold the item while no sign-off check
  fails under it. Weakness: on q1 111 of the 3,208 pins that get a diode
  have it 20 to 50 um away (the legalization found no free site nearer;
  reports/macro_diodes_grt.txt in the flow's build folder), against the
  20 um that the flow aims at; the check on the GDS passes them.
- The head's layout is not signed off: q1's ECO, final database, sign-off
  run and own steps were not reached in the session that made its routed
  database (runs/route_q.rst); a make signoff at the head is the next
  step, with its ECO from the routed database.
- The macro clock order at the fast corner: on p2 u_sram7, u_sram6 and
  u_sram5 are clocked 0.008, 0.006 and 0.003 ns after 16, 13 and 7 of
  their read registers at the fast corner (make clock-report, which
  prints the order and judges the skew alone). At the slow and typical
  corners every macro leads. The plan asks for the macro clock no later
  than the read register's as part of the stripe-buffer read's setup
  budget at the slow corner, where it holds; setup and hold of those
  paths pass in sign-off at every corner. The ECO's macro repairs measure
  the leads at the slow corner only; measuring them at the fast corner
  too is the next change.
- The ECO's record: a round with nothing to change does not run the
  router and writes zero router and antenna violations instead of
  measuring them. p2's choice, round 2, ran the router (0 violations, no
  antenna net); rounds 3 and 4 had nothing to change. On k3, m1 and n1 the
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
- Margins: u_lane3 is clocked 0.011 ns before its earliest read register
  at the slow corner; setup +0.061 ns and hold +0.050 ns.
- The reset's assertion bound (4.6 ns from `rst_n` to every register,
  integration notes, Port timing) is not timed by sign-off. tool: the
  sign-off's timer, OpenSTA, ends a path at a pin with Liberty checks only
  at one of its checks, and a reset pin's recovery and removal time its
  rise, so the fall that asserts the reset ends at no reset pin, even with
  clear arcs enabled and the bound set with -fall_to those pins (tried on
  n1, runs/route_n.rst). Sign-off bounds the fall only up to the
  synchronizer. The project's own check, make check-reset-assertion
  (scripts/reset_assertion.tcl), stands in: 3.694 ns at the slow corner on
  p2. No pending row can hold the item, since no sign-off check fails
  under it.

The project's own checks are no substitute for sign-off and are not
counted as such; two items, the reset's assertion bound and the antenna
rule counted by layer inside the macros, have only an own check (above).

## Releases

Release 1.3 is tag v1.3, with run p2's database, of the RTL at this head:
the hand-off views (make views) are p2's, and doc/integration.rst
describes them. Its GDS breaks the antenna rule counted by layer on three
macro input nets (Status); no release carries the diodes at the macros yet. `signoff run signoff/piave_pec.toml --release` on p2's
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages into build/flow, each restarted when the content of its inputs changes; by default (`PEC_ECO=1`) `eco` runs `PEC_ECO_ROUNDS` (2) rounds of repair on the routed wires (`PEC_ECO_REPAIRS`, default `early late drive size hold`) and keeps the best of the routed database and the rounds' outputs (eco_choice.txt in the reports folder), and with `PEC_ECO=0` it takes the routed database as it is |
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
