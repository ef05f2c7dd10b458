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
against its limit of 0.38 ns, and one capacitance pin,
u_stripe_buffer/place11454/X at 0.60 pF against 0.60 (slack -0.00). The
final stage wrote the GDS at 03:23 UTC.

Pictures of the final database (the final stage's, resized):
runs/route_q1_layout.png and runs/route_q1_congestion.png.
