Runs r37 to r39: r36 to GDS, and the channels' Metal3 at global route
=====================================================================

All three start from run r36's clock tree (the flow of d34f873: r32's
placement, split clock leaves balanced beyond the reach), copied into a
build folder of their own with the input stamps of the flow that each
run names, so that only the stages after the tree run again.

Run r36's BIST checker paths, read
----------------------------------

``report_checks -to`` on r36's global-route database (estimates on the
global routes, slow corner) ends where ``-through`` did not. The worst
path, -0.556 ns, runs from ``u_mbist/g_sequencer[0].expected_second`` to
``u_mbist/g_large_check[3].u_check/fail_address[2]``:

- its launch clock arrives at 4.368 ns (root mux, group gate 2, a balance
  buffer ``clock_balance_48``, the BIST bank gate 2), its capture clock at
  3.861 ns (group gate 3, the checker's own gate): 0.507 ns against the
  path, within the 0.551 ns window that r36 was adopted for;
- the data path takes 8.24 ns, 3.9 ns of it in a chain of placement
  buffers (``place11893`` buf_4, then ``place11886``, ``place11885``,
  ``place11884``, each a buf_1 driving six loads of 0.10 to 0.17 pF at
  0.8 to 1.1 ns each), and 0.90 ns in a nand2_2 of the checker driving
  0.281 pF.

The repair at global route had met this path on its own estimates (WNS
0.000 at the end of repair_timing); the incremental route after it gave
the buffers longer wires. The cause is the weak buffer chain on a net that
fans out to every checker, and the clock difference between the bank and
the checker groups; the ECO after routing, which sizes on extracted wires,
is where it is to be won back.

Run r37: r36 to GDS, stopped in detailed routing
-------------------------------------------------

r36's global route (24 gcells over at the first route) was taken into
detailed routing at 8 threads, with the flow of 6e9ddfe. It settled more
slowly than run r32 (the same placement and flow before the clock change),
and stopped settling at three violations, all in the west mouth of the
u_sram2 and u_sram3 channel, from its 19th pass to its 27th:

.. list-table:: router violations after each pass
   :header-rows: 1

   * - pass
     - r32
     - r37
   * - 0 to 4
     - 19,099, 5,654, 4,818, 894, 560
     - 19,647, 5,760, 4,961, 1,417, 942
   * - 10
     - 28
     - 245
   * - 13
     - 1
     - 95 (this pass alone took 20 minutes on one thread)
   * - 17
     - 0
     - 28
   * - 19 to 27
     -
     - 3

The three that stayed::

  Short          u_mbist/g_large_check[2].u_check/_072_, large_read_data[155]   (777.0, 1500.6) Metal2
  Short          u_stripe_buffer/_0519_, u_stripe_buffer/g_pair[1].pair_load    (767.6, 1438.4) Metal5
  Metal Spacing  VDD, u_mbist/net11882                                          (781.2, 1496.7) Metal4

It was stopped after 2 h 36 min, like r28 (four shorts in the same mouth).
The mouth holds the BIST checker of u_sram2 and the read-data nets that
it compares, besides the channel's wires, so r36's clock change, which
puts clock buffers for the registers behind the channel split at a higher
level, made the mouth denser. The clock change (d34f873) is therefore taken
back out of the flow: its window of 0.551 ns came at a routing that does not
finish, and the flow returns to r32's clock balance.

Cells in each channel's mouth on r32's global-route database (x 718.7 to
800 um, the channel's rows; fill and tap cells left out), counted with a
short openroad query:

.. list-table::
   :header-rows: 1

   * - channel
     - cells
     - of them
   * - u_sram0, u_sram1
     - 222
     - u_stripe_buffer 178, u_accumulator 33, clock 11
   * - u_sram2, u_sram3
     - 411
     - u_stripe_buffer 292, u_mbist 100, clock 10, top level 9
   * - u_sram4, u_sram5
     - 314
     - u_stripe_buffer 263, u_mbist 32, clock 19
   * - u_sram6, u_sram7
     - 319
     - u_stripe_buffer 175, u_grid_builder 122, clock 9, top level 13

The mouth that fails holds the most cells, a hundred of them the BIST
checker logic that compares the two macros' read data. Moving the
checkers out of the mouth, by a region for u_mbist west of it, is the
next attempt on this class; it was not run.

Run r38: the channels' Metal3 at global route, with wrapped capacities
---------------------------------------------------------------------

The over-full gcells of r36's first route lay at the mouths of the two
middle channels (21 gcells, horizontal, one or two tracks each) and in the
column's east margin (19 gcells, vertical). Horizontal tracks at a mouth
are Metal3 and Metal5; Metal5 kept all its tracks already, while Metal3
kept 85% (the layer adjustment of 0.15) over the whole column, a reserve
for pin access that the channels, with few cells, do not need: about 2.5
tracks a gcell, more than the one or two that were short. The east
margin holds no cell at all, and Metal2 kept 80% there.

Region adjustments can only take tracks away from what the layer
adjustment left, and overlapping regions scale twice. r38 therefore set
every layer adjustment to zero and cut the block into regions that do not
overlap, each with the reserve that it had before (the logic west of the
column: Metal2 0.64, Metal3 0.405, Metal4 0.15, the same tracks as 0.2 then
0.55, 0.15 then 0.3, and 0.15; the die margins beside it: Metal2 0.2,
Metal3 0.15; the column: Metal2 0.2; the column and east margin outside the
channels' rows: Metal3 0.15).

Its first route reported one gcell over, but the router's resource table
showed Metal3 with 14,847,661 tracks against the 835,900 that the layer
has (a reduction of -1676%). Read in the router: a region's first and
last gcell rows and columns are cut by the share of the gcell that the
region covers, and where such a gcell's edge has no track (Metal3 on a
macro), the cut makes its capacity negative, which wraps round to tens of
thousands. Testing each region alone in a session of its own (global
route of r36's tree, one thread) showed it for the two macro rows whose
edge rows ran across macros, 7.97 million tracks each, and for the
strips west of the column when they ended at the macros' west edge; the
other regions gave 818,573 to 832,891. r38 was stopped at the start of
its detailed routing: its routes counted on tracks that do not exist.

The flow now checks the table after every global route
(``scripts/route_resources.py``, in the route stage; it fails on
``tests/cases/route_resources_wrapped.log``, r38's table). It catches a
layer whose total exceeds its tracks, which a few wrapped gcells alone
would not reach: a weakness of the check, listed here.

Run r39: every Metal3 region clear of the macros
------------------------------------------------

As r38, but each Metal3 region stops 10 um, more than a gcell, short of
the macros: the column south and north of the macros, and the strips from
40 to 10 um west of the macros outside the channels' rows. The rest of
the column, the channels and their mouths, and the east margin keep every
Metal3 track, and the east margin every Metal2 track.

.. list-table:: global route of r36's tree (after repair at global route, slow corner)
   :header-rows: 1

   * - figure
     - r36 (6e9ddfe)
     - r39
   * - Metal3 tracks after the adjustments
     - 547,599
     - 571,840
   * - first route: gcells over capacity
     - 24 (Metal2 2, Metal3 6, Metal4 11, Metal5 5 tracks)
     - 0, after 15 of the 30 congestion iterations
   * - incremental routes after repair
     - congested (four GRT-0115 warnings)
     - no congestion
   * - setup WNS, TNS
     - -0.556, -4.437 ns
     - -0.074, -0.254 ns
   * - hold WNS
     - -0.053 ns
     - -0.030 ns
   * - lines in 5_1_grt_electrical.txt
     - 30
     - 19
   * - global route with repair, threads
     - 12 min 35 s, 8
     - 7 min 24 s, 7

The worst setup endpoints are now the grid builder's ``v_value`` bits and
two of lane 0's excess bits (runs/route_r39_grt.txt); the BIST checker
paths of r36 are not among them (why was not read). r39 is the first run
of the full-size block since r19 with no overflow at global route.

Its detailed routing (7 threads) was much slower to settle than r37's (8
threads), on the same tree:

.. list-table:: router violations after each pass, and minutes per pass
   :header-rows: 1

   * - pass
     - r37
     - r39
   * - 0
     - 19,647
     - 22,010 (8.6 min)
   * - 1, 2, 3
     - 5,760, 4,961, 1,417
     - 7,349, 6,733, 2,616 (8 to 13 min each)
   * - 4, 5, 6
     - 942, 870, 853
     - 2,027, 1,865, 1,821 (11 min each)

The report after the fifth pass places r39's violations where r37's are,
in the west mouth of the channel between u_sram2 and u_sram3 and the 50 um
west of it (1,746 of 1,865 between x 700 and 800 um and y 1,400 and
1,550 um, 1,422 of them shorts), with 115 at the mouth of the u_sram4 and
u_sram5 channel; r37 had 863 of 870 in the same place (668 shorts). Global routing saw
enough Metal3 there once the reserve was gone, but the cells packed into
the mouth need those tracks for their pins, so the detailed router met
the demand as shorts. r39 was stopped after its sixth pass: at 11 minutes
a pass it could not reach GDS in the time left. Zero overflow at global
route is reached, but the cause of the mouth's congestion, cells and
wires of the whole channel meeting in its first 50 um, is not removed; a
placement that keeps the mouth's cells apart is the next attempt. The
channels' Metal3 change (889edc0) is taken back out of the flow with the
clock change, and the route stage keeps its resource check.

Runs r40 and r41: r32 to GDS
----------------------------

With the flow back at r32's (that of 44afd31), r32's global route (26
gcells over) is taken on from its saved database, at 7 threads:

- r40, the whole flow: detailed routing, the antenna rounds and the ECO's
  two rounds. Its first passes repeat r32's exactly (19,099, 5,654, 4,818,
  894, 560, 329).
- r41, the same detailed routing without the antenna rounds
  (``SKIP_ANTENNA_REPAIR_POST_DRT=1``) and without the ECO (``PEC_ECO=0``),
  so that a routed database reaches GDS and a whole sign-off within the
  time of this landing. r32's antenna round inserted 374 diodes and its
  detailed routing then started again from 8,140 violations, at five to
  seven minutes a pass; with up to five such rounds and the ECO's two,
  r40 takes hours longer.

r40 repeated r32 through its first detailed routing (0 violations after 17
passes, 66 minutes), found 201 nets over the antenna rule, inserted 374
diodes (as r32) and routed again from 8,140 violations: 1,404, 1,103, 636,
532, 501, then 410 and 395 after the ninth pass, five to seven minutes a
pass. It was stopped there to free the cores for r41's sign-off and the
ECO test below.

r41's sign-off
--------------

r41 reached GDS 66 minutes after its detailed routing started (0 router
violations after 17 passes, as r32). The whole sign-off on it
(``signoff run signoff/piave_pec.toml --record``, 25 minutes at ``-j 5``)
against r21's, both without an ECO:

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - r21 (02fdb42)
     - r41 (44afd31)
   * - setup, func and mbist
     - -4.47 ns, 177 endpoints
     - -3.58 ns, 50 endpoints
   * - hold, worst of all modes and corners
     - -0.18 ns
     - +0.011 ns
   * - slew, capacitance pins over
     - 521, 34
     - 123, 33
   * - clock slew at the typical corner
     - 401 ps on 18 pins
     - 202.5 ps on 3 pins
   * - clk_pix skew (make clock-report)
     - 0.735 ns
     - 0.731 ns
   * - macros clocked after a read register
     - 7 of 12
     - 3 of 12
   * - antenna nets
     - 0
     - 201 (no antenna rounds)
   * - scan flush with the fast corner's routed delays
     - 11 of 16 chains
     - 16 of 16
   * - peak power, IR drop VDD and VSS
     - 29.8 mW, 0.52%, 0.61%
     - 28.5 mW, 0.49%, 0.56%

The worst setup path (runs/route_r41_paths.txt)::

  u_stripe_buffer/stage_macro[10]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)     4.147
  u_stripe_buffer/fanout13575/X (sg13g2_buf_1)    262.8 fF            5.214
  u_stripe_buffer/_1006_/Y (sg13g2_inv_8)          505.6 fF            6.016
  u_stripe_buffer/place10829, place10828, place10827 (sg13g2_buf_1)    8.745
  u_stripe_buffer/_1598_/Y (sg13g2_nand3_1)       403.2 fF, 5.42 ns  13.037
  u_stripe_buffer/wire14931/X (sg13g2_buf_8)                         14.305
  ... column_bit D                                                   15.550   slack -3.583

The read mux's select fans out through a chain of buf_1 placement
buffers, and a nand3_1 drives the long wire to the repeater that the
repair at global route added (``wire14931``) without sizing the nand up.
On global-route parasitics the same database read -0.099 ns; the routed
wire is longer and its slew 5.4 ns. Sizing these cells is what the ECO on
the extracted wires does.

ECO round on r41 (r41e)
-----------------------

One round of ``flow/route_eco.tcl`` on r41's routed database at 7 threads.
On the extracted wires it read setup -2.602 ns, TNS -12.676 ns, hold
+0.005 ns, 73 slew and 26 capacitance violations. Its repair_design found
534 wires longer than 600 um and inserted 606 buffers; repair_timing then
had five setup endpoints left, and hold repair added 71 buffers. In all
1,857 cells changed, and 5,051 nets lost their wires. Detailed routing of
them started at 63,195 violations, then 25,380 and 24,750, the same
course as the ECO on r21 (60,097 after its first pass). 606 of the 1,857
changed cells are long-wire repeaters. It was stopped after four passes
(21,074 violations).

r41f: the ECO without the long-wire rule
----------------------------------------

The same round with ``repair_design`` limited to slew and capacitance
(``flow/route_eco.tcl`` no longer gives ``-max_wire_length``). From the
same figures it inserted 11 buffers and resized 15 cells for slew and
capacitance, found 32 setup endpoints and met them on its estimate
(+0.247 ns) with 13 resized cells and 3 buffers, and added 65 hold
buffers: 214 changed cells and 1,665 nets routed again. Detailed routing
started at 6,599 violations, then 1,837 and 1,635, and ended its 20 passes
at 2 (207, 163, 89 and 75 on the way). The round's antenna step then found
208 nets over the rule, inserted 335 diodes, and its detailed routing
stopped at once::

  [INFO GRT-0015] Inserted 335 diodes.
  [ERROR DRT-0352] Input route guides are congested.

so the round wrote no database. repair_antennas routes the diodes' nets
globally again, and the guides that it leaves carry the congestion flag of
the round's incremental route, which ran with ``-allow_congestion``; the
router refuses such guides. The antenna step of the ECO has to route the
diodes' nets without that flag, or place the diodes before the round's
detailed routing. It is open, and no sign-off has read r41f.

Pictures and excerpts
---------------------

``route_r41_layout.png`` and ``route_r41_clock.png`` are the flow's final
report pictures (``final_all``, ``final_clocks``) scaled to 350 pixels wide
with ImageMagick (``convert -resize 350x -colors 128``); the final report's
congestion picture was empty and is not kept. The drop maps
``ir_r41_*.png`` come from ``make ir-maps`` on the two sign-off runs,
scaled to 400 pixels. The worst paths are the first of each sign-off
timing report, the clock table is ``make clock-report``, and the chains and
regions are ``make check-scan-chains`` and ``make check-scan-regions-final``.

r42: r41f's round with the antenna fix
--------------------------------------

r41's routed database, the ECO with ``repair_antennas -allow_congestion``
(f106286), 7 threads. The round repeated r41f up to its antenna step (214
changed cells, routing to 2 violations), then found 208 antenna nets,
inserted 335 diodes, and its routing ran: 7,776 violations at the first
pass, 201 after eight, 3 after all 20. The second antenna step found 12
nets and inserted 21 diodes; their routing started at 942 violations and
stood at 95 after nine passes. The diodes' legalization had moved
neighbouring cells off their routed pins. r42 was stopped there, since
run c1 repeated the same round.

c1: ``make signoff`` from an empty build folder at f106286
---------------------------------------------------------

A clean clone at f106286, flow at 8 threads. Synthesis to global route in
about 30 minutes; the global route equals r32's (-0.099 ns, TNS -0.347,
hold -0.178, the same 26 gcells over). Detailed routing reached 0
violations in 54 minutes. The first ECO round repeated r42's and ended::

  [INFO FLW-0935] ECO round 1: 3 router violations and 0 antenna violations left.

The second round's input, extracted from the first round's wires, read::

  [INFO FLW-0934] ECO round 2, on the extracted wires: setup WNS, TNS, hold WNS (ns), slew and capacitance violations: -2.728 -27.070 0.042 76 12.

so the first round's setup repair, met on its own estimate (+0.247 ns),
did not hold on the routed wires (the input of round 1 read -2.602 ns,
TNS -12.676). c1 was stopped in its second round, to land; no sign-off
read it.

r43: BIST cells out of the channel mouths
-----------------------------------------

Cause: on r32 the channel move (``pec_clear_channels``) had taken 108
cells of the u_sram2 checker (``u_mbist/g_large_check[2]``) to the
u_sram2/u_sram3 mouth, since its address and expected-data nets reach the
other channels' checkers; that mouth held 411 cells. Fix (33d6947): the
move leaves u_mbist cells alone, and ``pec_clear_bist_mouths`` puts each
BIST cell within 45 um of the column's west edge, at a channel's height,
5 um beyond that mouth. Run r43: synthesis and floorplan as r41 (same
stamps), placement onward at 7 threads. The move logged 36 and 30 cells
at global placement, 8 and 6 at the tree.

=====================  ===========  ==========
figure                 r41 (r32)    r43
=====================  ===========  ==========
overflow, first route  26           0
gcells over at end     26           3
setup at GR (ns)       -0.099       -0.057
TNS at GR (ns)         -0.347       -0.160
hold at GR (ns)        -0.178       -0.045
mouth cells            411          320
routing to 0           66 min       31 min
setup, extracted       -2.602       -0.669
TNS, extracted         -12.676      -4.651
hold, extracted        +0.005       -0.045
slew / cap pins        73 / 26      29 / 15
=====================  ===========  ==========

The extracted figures are the ECO's first line (FLW-0934) on each routed
database. r43's ECO round 1 (with 5bd9a5d's diode lock) changed 133
cells and 699 nets; its routing reached 0 violations, its first antenna
step inserted 383 diodes (r42: 335) and their routing ended at 2; the
second step found 14 nets and inserted 24 diodes (1,200 violations at the
first pass, 2 after the 20th), and the check after it found 2 nets. So
moving the BIST cells did not reduce the antenna nets, and the locked
diode placement did not keep their routing short either: the violations
come from the diodes' own nets. r43 was stopped there by the end of the
session; it is the candidate for the next whole sign-off.

Why the ECO's setup repair did not hold (c1's and r43's databases, read)
------------------------------------------------------------------------

The worst setup paths before and after c1's first round end at the stripe
buffer's column registers (``u_stripe_buffer/g_column_group[*].g_bit[*].column_bit``),
from the read multiplexer's select registers (``stage_odd``,
``stage_macro``) through chains of placement buffers (sg13g2_buf_1, fanout
seven or eight, 0.6 to 1.0 ns each) and NAND gates that drive long wires.
On r43's routed database (``5_4_eco0``) the worst path reads +0.852 ns on
the placement estimate and -0.669 ns on the extracted wires; its
``_1071_`` (nand2_2) drives 0.145 pF on the estimate and 0.307 pF extracted.

``scripts/spef_nets.py`` on c1's extractions before and after round 1
(``5_4_eco0.spef``, ``5_4_eco1.spef``): 1,533 nets grew by more than
1 fF, by 11.7 pF in all; the largest were the stripe buffer's select and
reset trees, e.g. ``u_stripe_buffer/net12454`` from 57 to 516 fF. That
net's nine pins lie in a box of 177 by 26 um; its guides covered
734 to 922 by 1,490 to 1,519 um before the round and 655 to 1,584 by
1,231 to 1,534 um after it (the block's east edge). The round had resized
three gates on it and moved one (``_1421_``) by 125 um, so its wire was
removed and routed again.

The round's own steps, replayed on r43's ``5_4_eco0`` up to its global
route (an analysis session, not a flow stage): the route rerouted 110
nets, with 7,488 units of demand in all, reported 18 overflowing gcells
(GRT-0115), and stretched the guides of nets whose pins lie close
together: ``u_stripe_buffer/stage_macro[10]``, pins within a box of 79 um
half perimeter, got guides over 1,094 um. The round's global route counts
the detailed wires as blockages, finds the stripe buffer's region full,
and sends the changed nets round it; the repair, which had met setup on
its estimate of those nets, then finds them longer. A replay of the
repair and global route alone (without the channel moves, the placement
lock and the wire removal) rerouted 182 nets with no overflow and at most
370 um of stretch over a pin box; which of the round's other steps makes
the difference was not isolated.

c2: ``make signoff`` from an empty build folder at 351be5a
----------------------------------------------------------

A clean clone at 351be5a, flow at 8 threads. Synthesis, placement, tree and
global route equal r43's (same figures: no overflow at the first route,
setup -0.057 ns at global route); detailed routing reached 0 violations in
32 minutes. The ECO's first round read r43's figures (-0.669 ns, TNS
-4.651, hold -0.045, 29 slew and 15 capacitance pins), changed 133 cells
and 699 nets, routed to 0, and its two antenna steps inserted 383 and 24
diodes and left 2 router violations and 2 antenna nets::

  [INFO FLW-0935] ECO round 1: 2 router violations and 2 antenna violations left.
  [INFO FLW-0934] ECO round 2, on the extracted wires: setup WNS, TNS, hold WNS (ns), slew and capacitance violations: -1.783 -7.806 0.031 19 7.

Setup lost 1.1 ns in the round: ``scripts/spef_nets.py`` on its two
extractions lists the stripe buffer's reset and select trees first
(``u_stripe_buffer/net10816`` from 82 to 401 fF, ``net12472`` from 137 to
404 fF). The second round then stopped at its first repair::

  [ERROR EST-0104] inconsistent parasitics state
  Error: route_eco.tcl, 68 EST-0104

so ``make signoff`` at 351be5a ended in the ECO stage with no final
database. A replay of that round's first steps on its input, in the
script's order, stopped the same way; with the fill removal and the start
of the incremental route moved ahead of the estimate and the SPEF, it
repaired. Both fixes went in at d8556b3 (the ECO's box guides, and the
new order), and the same clone and build folder went on at that head as
run c2b (below).

c2b and r44: guides over each net's pin box in the ECO (d8556b3), stopped
--------------------------------------------------------------------------

Cause as read above: the round's global route stretches the changed nets'
guides. Fix tried: each net without wires gets, in place of its global
route, one guide over the box of its pins and two gcells (7.2 um each)
round it, on Metal1 to Metal5 and between each pair of them (FLW-0936).

- c2b: c2's clone and build folder at d8556b3; ``make signoff`` redid the
  ECO stage from c2's routed database. Round 1 changed the same 133 cells;
  705 nets got box guides (half perimeters 126,818 um of global-route
  guide boxes, 139,894 um of pin boxes with the margin).
- r44 (below) took the same ECO on its own routed database: 305 cells
  changed, 1,159 nets with box guides (182,568 um before, 209,265 um).

The router's violations after each pass::

  c2b  18645  8496  8190  6207  5750  5438  5178
  r44  23690 10476 10136  7942  7285  6974  6609  6444  6298

against c2's round with the global route's guides (3,667 after the first
pass, 1,270 after the second, 0 after the twentieth). Falling by about
3% a pass, neither would have reached zero in the round's 20 passes; both
were stopped. The likely reading, not checked on the violation map: the
nets now take the short way through the full region and collide there,
where the global route had sent them round it. This is the
third attempt at an ECO that holds setup on the routed wires (r41f/r42 on
antennas, c1/c2 on the stretched guides, c2b/r44 on box guides); the ECO
is off by default from 7305c22, and the routed database is taken as it is.

r44: antennas repaired on the global routes
-------------------------------------------

Cause: without antenna repair before detailed routing, the routed database
held 189 antenna nets (c2), all long nets of the stripe buffer's read
multiplexer, and each ECO antenna step put 335 to 383 diodes on them and
routed those nets again (two steps of 20 passes, 2 nets left on r43).
Fix (flow/global_route.tcl, at 7305c22): ``repair_antennas`` on the global
routes, 5 iterations, ``-allow_congestion``, with a margin of 20% under
each ratio. r44: c2's placement and tree (same stamps), route onward at 7
threads::

  [INFO GRT-0012] Found 109 antenna violations.
  [INFO GRT-0015] Inserted 222 diodes.
  [INFO GRT-0302] Inserted 4 jumpers for 4 nets.
  [INFO GRT-0015] Inserted 4 diodes.
  [INFO GRT-0012] Found 0 antenna violations.

=====================  ===========  ==========
figure                 c2 (r43)     r44
=====================  ===========  ==========
setup at GR (ns)       -0.057       -0.060
TNS at GR (ns)         -0.160       -0.235
hold at GR (ns)        -0.045       -0.024
gcells over at end     3            3
routing to 0           32 min       31 min
antenna nets, routed   189          37
setup, extracted       -0.669       -0.853
TNS, extracted         -4.651       -4.887
hold, extracted        -0.045       -0.022
slew / cap pins        29 / 15      25 / 14
=====================  ===========  ==========

The extracted figures are the ECO's first line (FLW-0934) on each routed
database. The diodes cost 0.18 ns of setup on the worst path and cut the
antenna nets to a fifth. r44's routed database, taken as it is, went to
GDS and a sign-off preview at 7305c22 (below).

r44's sign-off preview at 7305c22
---------------------------------

r44's routed database, taken as it is (ECO off), to GDS in 3 minutes, then
``signoff run signoff/piave_pec.toml -j 7`` into a folder of its own (not
recorded)::

  SIGNOFF FAIL piave_pec-peak (not signed off): 25 passed; failed: slack, record; open: antenna, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

``record`` failed only because the figures differ from the recorded r41
(setup -1.595 against -3.583 ns, wire length 3.00 against 3.13 m).
``slack`` failed on rows that the pending list did not yet have:

- setup -1.595 ns at the slow corner in func and mbist on 32 endpoints
  (r41: -3.58 on 50), ``u_stripe_buffer/stage_odd[4]`` to
  ``g_column_group[0].g_bit[28].column_bit``; the nominal extraction in
  the flow read -0.853 ns on the same database;
- hold -0.028 ns at the fast corner (-0.005 at typical) in func and mbist,
  ``u_mbist/small_address[6]`` to ``u_lane3/u_table/u_macro/A_BIST_ADDR[6]``,
  2 endpoints; -0.026 ns at the fast corner in capture,
  ``s_axis_tdata[2]`` to its input register (r41: +0.011 everywhere). The
  repair at global route ended at -0.024 ns on its own estimate.

Open as listed: 57 slew and 19 capacitance pins at the slow corner (r41:
123, 33), clock slew 212 ps on 7 pins at typical (r41: 202.5 on 3), 37
antenna nets (r41: 201). Passed: DRC, LVS, IR (VDD 0.48%, VSS 0.54% at
28.1 mW), gatesim, equivalence, RTL match, mutants (28 of 30, 18 of 20),
coverage. ``make clock-report`` on r44 passes in every mode at every
corner: clk_pix 0.577 ns at the slow corner (r41: 0.731), shift_clk0
0.470, capture scan_clk 0.472, and every macro clocked before its read
registers (r41: 3 of 12 late). The pending list was brought to these
figures (1101c50) for run c3.

c3: ``make signoff`` from an empty build folder at 7305c22
----------------------------------------------------------

A clean clone at 7305c22, build folder empty, flow at 8 threads, started
at 17:34. While it routed, the pending list alone changed (1101c50) and was
pulled into the clone before its sign-off run; no stage input changed.
Synthesis to the end of global route took 16 minutes; the global route equals
r44's (setup -0.060 ns, hold -0.024, 3 gcells of one track at the mouths,
runs/route_c3_grt.txt); detailed routing reached 0 violations in 28
minutes with 37 antenna nets; the final netlist is identical to r44's
(same checksum). The sign-off run inside the target, recorded in
runs/signoff.csv::

  SIGNOFF OPEN piave_pec-peak (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

with the figures of r44's preview: setup -1.595 ns (32 endpoints), hold
-0.028 ns, 57 slew and 19 capacitance pins at the slow corner, clock slew
212.0 ps on 7 pins, 37 antenna nets; DRC, LVS, IR (VDD 0.48%, VSS 0.54% at
28.1 mW), gatesim, equivalence, RTL match, coverage and mutants pass. The
shift workload's power and IR passed (21.3 mW, VDD 0.37%, VSS 0.41%); the
target ran that run without ``--record`` (it had not yet been added to it),
so it was run once more in the clone with ``--record`` for its row. Worst
paths: runs/route_c3_paths.txt; clock report: runs/route_c3_clock.txt;
chains and groups per region: runs/route_c3_scan.txt; drop maps:
runs/ir_c3_*.png; the picture of the final database's routing congestion:
runs/route_c3_congestion.png.
