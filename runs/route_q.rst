Run q1: diodes at the macros
============================

On release 1.3's GDS (run p2, 64ac448) three macro input nets break the
technology's antenna rule Ant.b (cumulative metal area over gate area,
limit 200) when a driver or diode counts only from the layer on which its
own metal joins the net: u_stripe_buffer/u_sram4 A_BIST_ADDR[7] 252 on
Metal4, u_lane3/u_table A_BIST_ADDR[7] 242 on Metal3, u_stripe_buffer/u_sram4
A_ADDR[0] 228 on Metal3. Sign-off's antenna check (check_antennas) sees a
macro only through its LEF figures, and the kit's antenna deck counts a
driver that joins only on a higher layer, so both passed p2. This record
holds the change, the project's check of the rule on the GDS, and run q1,
which lays the head's RTL out with the change. p2's GDS was not on this
machine, so the three nets above were not measured here again.

The change
----------

- flow/macro_diodes.tcl (2d831b2), called once at the global-route stage
  (flow/global_route.tcl) after the repairs and before the antenna repair:
  an sg13g2_antennanp beside each signal input pin of each of the 12
  macros and beside each cell input that a macro output drives, then
  legalization and an incremental global route. A pin counts as having
  its diode when a diode of its net stands within 20 um (along x plus
  along y) of the pin; after the legalization the stage writes the pins
  without one to reports/macro_diodes_grt.txt (FLW-0904).
- flow/eco_diodes.tcl (5034d94), called in each ECO round before the
  legalization: the same diode for the pins on the nets of the cells that
  the round's repairs put in (a buffer after a macro output, a macro
  input net split by a buffer). 2d831b2 considered every pin in every
  round; q1's first ECO round under it put a second diode on the 111 pins
  whose diode lay 20 to 50 um away, routed those nets again and still
  left 93 without one within 20 um, so it was stopped (23:04 UTC) and the
  ECO started again under 5034d94 on the same routed database.
- The project's check of the rule on the GDS, ``make check-antenna-gds``
  (scripts/antenna_gds.py, a step of ``make signoff``): the kit's
  antenna.drc, rewritten at run time in the work folder so that no net is
  marked as protected as a whole, a layer's ratio counts only where no
  diffusion of more than 0.16 um2 joins the gate through that layer and
  those below, and the deck's helper files are read from the kit. The
  limits are the deck's (Ant.b 200). It fails on any marker, and when the
  deck cannot be written, klayout fails, or the report is missing or
  unread. Its bad inputs (tests/bad_inputs.sh placed, so also in make ci),
  written by tests/cases/antenna_gds_cases.py: a gate of 0.13 um2 on a
  120 um2 Metal2 wire with no driver (caught, ratio 924.3 from Metal2
  up), the same with a driver that joins only through Metal3 (caught,
  ratio 924.3; the kit's deck as it stands passes this layout, 0 markers),
  and with a driver on the Metal2 wire itself (passes, 0 markers).

Run q1
------

A clean clone of 2d831b2 with an empty build folder (a link to a new
folder under /var/cache). ``make cts FLOW_CORES=8`` (19:27 to 19:40 UTC),
then ``make final FLOW_CORES=12`` from the global-route stage on (from
19:41 UTC): the thread count changes at the global-route stage, so q1
repeats only with 8 threads up to the tree and 12 after it. Figures from
the flow's logs:

- Synthesis to the tree: the flow's inputs up to the tree stage are p1's;
  after the tree stage, setup +0.625 ns and hold +0.041 ns on the
  placement estimate, as on p1.
- Global route: no overflow on any layer at the first global route
  (GRT-0096: 0 / 0 / 0 on Metal2 to Metal5, 19.81% usage), no GRT-0115.
  The repairs at global route; then FLW-0903 "global route: 2953 diodes
  put in beside macro inputs and the cell inputs that macros drive (3208
  pins)" (2,632 macro inputs and 576 cell inputs on macro outputs; 255
  pins share a diode of their net within 20 um); the legalization moved
  cells by 0.3 um on average and 40.7 um at most, and FLW-0904 lists 111
  pins whose diode stands 20 to 50 um away (u_lane3 31, u_lane2 24,
  u_sram0 20, u_sram1 and u_sram5 10 each, u_sram3 6, u_lane1 3, u_sram4
  2, u_lane0 and u_sram7 1 each). Distances from each of the 3,208 pins to
  its nearest diode on 5_1_grt.odb: 2,433 within 10 um, 661 from 10 to 20
  um, 96 from 20 to 30, 14 from 30 to 40, 4 from 40 to 50. The stock
  antenna repair then found 163 nets, put in 154, 15 and 1 diodes (with
  jumpers), and ended at 0. The stage's report: setup -0.118 ns, TNS
  -0.366 ns, hold +0.041 ns (p1: -0.713 ns at one endpoint, hold +0.041 ns).
- Detailed routing: 0 violations in 91 minutes (5,475 s); the flow's
  antenna rounds found 37 nets (76 diodes, routed again to 0 violations
  in 61 minutes), then 4 (4 diodes, 0 violations), then none, at 22:44.
- The routed database on its own extraction (ECO round 1's input):
  setup -0.830 ns, TNS -5.636 ns, hold -0.030 ns, 5 slew and 3
  capacitance pins (p1: -0.969, -6.393, -0.135, 18, 2).

The rule on the routed GDS
--------------------------

The routed database (5_route.odb) written as DEF and streamed out by the
flow's GDS step in a folder of its own (openroad write_def, then ORFS
do-gds), then scripts/antenna_gds.py on it at 2 threads (22:45 to 23:00
UTC, 79,349,402 polygons, 3,934,603.8 um2):

::

    SUMMARY antenna_gds PASS markers 0

Without the diodes
------------------

The same routed database with the 2,953 diodes of the global-route stage
deleted (odb::dbInst_destroy; their wires left in place), streamed out
and checked the same way (23:05 to 23:19 UTC): three macro input gates
break Ant.b, each as two gate shapes, from Metal3 up (30 markers):

::

    Ant.b_Metal3: 6 markers
      gate at (1236.72, 1433.34) um: ratio 340.7
      gate at (1134.64, 1088.35) um: ratio 233.9
      gate at (1042.72, 559.97) um: ratio 324.1
    Ant.b_Metal4: 6 markers
      gate at (1236.72, 1433.34) um: ratio 438.6
      gate at (1134.64, 1088.35) um: ratio 234.3
      gate at (1042.72, 559.97) um: ratio 324.1
    (each gate's second shape 1.81 um away with the same ratio; Metal5 to
    TopMetal2 as Metal4)
    SUMMARY antenna_gds FAIL markers 30

The gates lie inside u_stripe_buffer/u_sram3, u_sram4 and u_sram6; by place
the nearest input pins are u_sram3 A_DIN[36] (6.8 um), u_sram4 A_ADDR[6]
(44.8 um) and u_sram6 A_DIN[25] (6.8 um), which names the nets only as
likely. So on q1's own routes the diodes at the macros are what keeps
these nets within the rule; the check marks a real layout of this block
and not only its bad inputs.

Pictures of the routed database (openroad's GUI, offscreen, on
5_route.odb; the diodes of the global-route stage, instances
macro_diode_*, highlighted; colours reduced): runs/route_q1_diodes.png,
the whole block without wires, and runs/route_q1_diodes_sram4.png, the
west half of the channel under u_stripe_buffer/u_sram4 (x 758 to 1100 um,
y 1000 to 1100 um), where the diodes stand in the first rows under the
macro's pins.

The ECO
-------

The ECO started at 22:44 UTC under 2d831b2, whose first round put a
second diode on 111 macro pins (section The change); it was stopped at
23:04 and started again under 5034d94 on the same routed database
(23:04 UTC), whose first round routed to 0 violations, put in 21 diodes
for 5 antenna nets and was stopped at 00:32 UTC while routing them, at
the end of that session's time for runs; it wrote no database.

In the next session, in a clean clone of 7c599b3 (the ECO's default of
two rounds) whose build folder was q1's, ``make final FLOW_CORES=12``
found every stage input up to detailed routing unchanged and ran the ECO
and the final stage alone (01:09 to 03:24 UTC). The ECO's inputs are
those of 5034d94. Figures from the flow's logs and its reports
eco_rounds.txt and eco_choice.txt:

- Round 1 (01:09 to 02:44 UTC, log 5_5_eco1.log), on the routed
  database's extraction: setup -0.830 ns, TNS -5.636 ns, hold -0.030 ns,
  5 slew and 3 capacitance pins (FLW-0934). early: 8 delay buffers ahead
  of macro clock gates (FLW-0991); late: 2 ahead of u_sram7's read
  register gates, whose lead goes from -0.114 to +0.057 ns (FLW-0943); 6
  drivers resized (FLW-0976); the size repair resized 11 cells and the
  hold repair put in 49 hold buffers. FLW-0907: no new cell on a macro's
  net, so no diode put in; FLW-0904: 114 of 3,208 pins without a diode
  within 20 um after the round's legalization. FLW-0930: 383 new, resized
  or moved cells, 434 nets on them. Its detailed routing went from 4,895
  violations after the first pass to 0 after 14 passes (67 minutes; the
  late passes used about one thread); the antenna check found 5 nets, the
  repair put in 21 diodes, and the routing after it went from 281
  violations to 0 in 6 passes; then 0 antenna nets (FLW-0935: 0 router
  and 0 antenna violations left).
- Round 2 (02:44 to 03:17 UTC), on round 1's extraction: setup +0.056
  ns, TNS 0, hold +0.034 ns, 1 slew and 1 capacitance pin. late: 4 delay
  buffers ahead of u_sram3's read register gates (lead -0.029 to +0.101
  ns); 2 drivers resized; 9 hold buffers; 28 cells, 64 nets; routed to 0
  violations in 7 passes, no antenna net.
- Round 2's output, on its own extraction (5_5_eco_last.log): setup
  +0.053 ns, TNS 0, hold -0.076 ns, 1 slew pin.
- The choice (flow/eco_select.tcl): round 1, with 2 failing figures (as
  round 2, whose hold is failing) and the better setup of the two:

::

    round 0: setup -0.830 ns, TNS -5.636 ns, hold -0.030 ns, slew 5, capacitance 3, router 0, antenna 0, failing figures 4
    round 1: setup 0.056 ns, TNS 0.000 ns, hold 0.034 ns, slew 1, capacitance 1, router 0, antenna 0, failing figures 2
    round 2: setup 0.053 ns, TNS 0.000 ns, hold -0.076 ns, slew 1, capacitance 0, router 0, antenna 0, failing figures 2
    chosen: round 1

The final report on the chosen database (5_7_eco_report.log, flow's
extraction, slow and fast corners): setup +0.056 ns, hold +0.034 ns, TNS
0; one slew pin, u_stripe_buffer/u_sram4/u_macro/A_DIN[31] at 0.40 ns
against its limit of 0.38 ns (fast corner), and one capacitance pin,
u_stripe_buffer/place11454/X at 0.60 pF against 0.60 (slack -0.00). The
final stage wrote the GDS at 03:23 UTC.

Sign-off of the ECO's choice
----------------------------

On that final database (flow at 7c599b3), the steps of ``make signoff``,
each the target's own command, run in four parallel streams (a script
outside the repository; each make step with its own copy of the stamp
folder, since make rewrites the stamps at every start), from 03:28 UTC:

- ``signoff run signoff/piave_pec.toml --record``: "SIGNOFF FAIL
  piave_pec-peak (not signed off): 28 passed; failed: electrical". The
  failures, in every mode: slew at u_stripe_buffer/u_sram4/u_macro/A_DIN[31],
  0.6034 ns against 0.5952 at the slow corner, 0.4838 against 0.476 typical,
  0.3979 against 0.38 fast; capacitance at u_stripe_buffer/place11454/X,
  604.5 fF against 600 at the slow corner. Its figures: setup +0.056 ns,
  hold +0.034 ns, 37.18 mW. DRC, LVS, antenna (check_antennas), IR drop and
  the rest passed.
- ``make check-antenna-gds`` (4 threads, 03:28 to 03:48 UTC) on that final
  GDS: "SUMMARY antenna_gds PASS markers 0".
- ``make clock-report``: passes, clk_pix skew 0.599 ns at the slow corner
  (0.402 typical, 0.292 fast). The macro order is missed: u_sram3 is
  clocked 0.028 ns after 48 of its read registers at the slow corner
  (0.034 ns at the fast corner, where u_sram7, u_sram6 and u_sram5 also
  follow 9, 16 and 10 of theirs by 0.003, 0.014 and 0.004 ns).
- The other own steps that ran on it passed (views, integration tables,
  the BIST guard, the scan flush at zero delay and with both SDFs, memory
  BIST on the netlist, the four-state runs, the chains, the groups per
  region, the reset's assertion bound), and ``make test-interface-cases``,
  on the RTL alone, passed (12 cases caught; 03:47 to 04:36 UTC). The
  shift workload's run and the bad inputs on the final database were not
  run on it (stopped once the electrical failure was known).

Why the slew pin stayed: the net runs from u_stripe_buffer/wire16246 (a
buf_8 at x 849, y 1469 um) to the macro pin at x 1111, y 1043 um, with 276
fF of wire. Round 2 had resized that driver to buf_16; the legalization
moved the larger cell, the net was routed again, and came back at 576 fF
with 1.089 ns of slew at the pin (round 2's output, read at the slow
corner). Round 2 was not chosen, since its hold failed.

The last round on the chosen database
-------------------------------------

8d6f2dd puts one more round on the ECO's chosen database (now kept as
5_5_eco.odb), with the drive repair alone, in a reports folder of its own
(eco_fix), and keeps its output only where the same choice takes it. In
q1's build folder the chosen database was copied to 5_5_eco.odb by hand
(equal to 5_4_eco1.odb, the file that the ECO's recipe copies there), so
that make ran the new stage alone. That round (04:04 to 04:33 UTC)
resized the two drivers again, both moved in the legalization, and its
output read setup +0.057 ns, hold +0.036 ns, 1 slew pin, 0 capacitance
pins (eco_fix/eco_rounds.txt); it was chosen, but the slew pin remained,
so the run was stopped before the final stage.

fc9a7b1 gives the last round its own script, flow/eco_fix.tcl: the round
of flow/route_eco.tcl with no driver resized, so that each pin over its
limit gets a buffer of its own (a buffer at a load pin that drives it
alone, a buffer beside a driver that takes its loads). It ran in a clean
clone of fc9a7b1 whose build folder was a copy of q1's (without the
stopped round's files), with ``make final FLOW_CORES=12`` from 04:36 to
05:17 UTC (an earlier start of the same stage in that clone, at 04:22, was
stopped by mistake and started again).

- The round's input, the ECO's choice, on its extraction: setup +0.056
  ns, TNS 0, hold +0.034 ns, 1 slew and 1 capacitance pin (FLW-0934).
- FLW-0984: u_stripe_buffer/place11454/X (sg13g2_buf_2) over its limit:
  eco_drive_buffer_0 beside it takes its 3 loads;
  u_stripe_buffer/u_sram4/u_macro/A_DIN[31], driven by
  u_stripe_buffer/wire16246 (sg13g2_buf_8): eco_drive_buffer_1 at the pin
  drives it alone. FLW-0907: one diode beside that macro input on the new
  net. The legalization moved 6 cells, by 21.8 um at most.
- FLW-0930: 7 new, resized or moved cells and 301 nets on them. The round
  marks every net of a cell whose pin nets changed, and a macro is such a
  cell once one of its pins joins a new net, so all of u_sram4's signal
  nets were routed again (a weakness of the round's bookkeeping, listed
  in the README's Open items; the result below holds with it).
- Detailed routing: 1,377 violations after the first pass, 0 after 7
  passes (29 minutes); no antenna net (FLW-0935: 0 and 0).
- Its output on its own extraction (eco_fix/eco_rounds.txt, row last):
  setup +0.056 ns, TNS 0, hold +0.035 ns, 0 slew and 0 capacitance pins;
  the choice took it:

::

    round 0: setup 0.056 ns, TNS 0.000 ns, hold 0.034 ns, slew 1, capacitance 1, router 0, antenna 0, failing figures 2
    round 1: setup 0.056 ns, TNS 0.000 ns, hold 0.035 ns, slew 0, capacitance 0, router 0, antenna 0, failing figures 0
    chosen: round 1

- The final report on it (5_7_eco_report.log): setup +0.056 ns, hold
  +0.035 ns, TNS 0, no slew or capacitance pin over its limit. The final
  stage wrote the GDS at 05:17 UTC.

Pictures of the final database (the final stage's, resized):
runs/route_q1_layout.png and runs/route_q1_congestion.png.

Sign-off of q1
--------------

In that clone at fc9a7b1, the steps of ``make signoff``, each the
target's own command, in four parallel streams as before (each make step
with its own copy of the stamp folder), from 05:17 UTC. ``make
test-interface-cases``, ``test-bist-guard`` and ``test-xprop-rtl``, which
read the RTL alone, were not run again: they passed on the same RTL and
bench in the first pass above.

- ``signoff run signoff/piave_pec.toml --record`` (05:17 to 06:14 UTC):
  "SIGNOFF PASS piave_pec-peak: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record"; runs/signoff.csv is its record. Setup
  +0.056 ns in func and mbist at the slow corner
  (``u_stripe_buffer/g_column_group[0].column_odd`` to its column bit 8),
  hold +0.035 ns at the fast corner (a write-group register to u_sram3's
  A_DIN[4]); port skew 0.106 ns at the slow corner; clock slew 112.26 ps;
  no slew or capacitance pin over its limit (closest u_sram0's A_BIST_WEN,
  0.585 ns against 0.595); IR drop VDD 0.639%, VSS 0.720% (7.77 mV) at
  37.17 mW; 29,474 cells; ``mbist_en``'s register: setup +2.629 ns at the
  slow corner, hold +0.165 ns at the fast corner.
- The shift workload (``--only power,ir --record``): 30.03 mW, VDD 0.431%, VSS 0.493% (5.32 mV);
  passes.
- ``signoff run signoff/piave_pec.toml --release --out
  build/signoff_release``: started at 06:20 UTC, after the record was
  written; it had not finished when this record was written (about 50
  minutes), so it has no result.
- ``make check-antenna-gds`` (4 threads, 05:17 to 05:39 UTC): "SUMMARY
  antenna_gds PASS markers 0".
- ``make clock-report``: **fails** at the slow corner in func and mbist:
  clk_pix skew 0.601 ns against 0.600 (3.585 ns at u_lane1/u_table's
  macro clock pin to 4.186 ns); 0.404 ns typical, 0.293 ns fast; shift
  clocks within 0.526 ns, capture 0.572 ns. Before the last round it read
  0.599 ns (3.588 to 4.187 ns). The macro order: u_sram3 is clocked 0.025
  ns after 46 of its read registers at the slow corner, 0.028 ns after 38
  typical, 0.033 ns after 48 fast; at the fast corner u_sram6, u_sram5 and
  u_sram7 follow 16, 5 and 7 of theirs by 0.013, 0.003 and 0.002 ns, and
  u_sram6 4 of its by 0.001 ns typical. Every other macro leads.
- ``make check-reset-assertion``: 3.672 ns at the slow corner to the latest
  of 5,479 reset pins (u_stripe_buffer/p1_access[0]), func and mbist,
  against 4.6 ns.
- Passed: the placement checks, the scan groups per region placed and
  final (the fullest, region 2,0 of 110 flops, 33.6% in group 0; groups
  1,356 to 1,363 flops, spread 0.52%), the chains (339 to 341 flops,
  spread 0.59%) and clock gate test pins, the scan flush at zero delay and
  with the slow and fast SDF (16 of 16 chains), memory BIST on the netlist
  (11,274 cycles; planted faults found in macro 5 at address 300 and macro
  10 at address 77), the four-state run on the netlist, the bad inputs on
  the final database (10 caught), the views (524 access points, no pin
  without one; each corner's models within 10 ps of the block's STA) and
  the integration tables (written in the clone as run "q1"; the tables in
  doc/generated stay p2's, the views of release 1.3, since q1 has no
  release); the IR maps (worst drop 7.772 mV, 0.720%, VSS,
  peak workload; runs/ir_q1_*.png, resized).

Excerpts: runs/route_q1_paths.txt (scripts/path_excerpt.py on the
recorded sign-off run), runs/route_q1_clock.txt, runs/route_q1_scan.txt,
runs/route_q1_reset.txt, runs/ir_q1_*.png.

State
-----

q1 is the head's layout. Its sign-off run passes (recorded in
runs/signoff.csv), and the antenna rule counted by layer holds on its
final GDS, inside the macros (0 markers), where the same routed database
without the diodes at the macros breaks it on three macro input gates.
Open: the own clock report fails by 1 ps (clk_pix 0.601 ns at the slow
corner, 0.599 ns before the last round) and the macro clock order is
missed (u_sram3 at every corner); the release run has no result, so no
release carries q1's layout; 114 of the 3,208 pins have their diode 20 to
50 um away, against the flow's aim of 20 um; the last round routes again
every net of a macro one of whose pins it reconnects; and a single ``make
signoff`` from an empty build folder at the head was not run (q1's stages
were built at three commits and two thread counts).
