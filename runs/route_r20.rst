Third routed database: cells out of the macro channels
=====================================================

Run r20 took the RTL of 1912ba4 from the floorplan of r19 (the same
synthesis and floorplan databases) through the flow of 14805ed, at 8
threads in every stage, and its ECO through the flow of 13163bc.

What r19 showed
---------------

On r19's routed database, before its ECO, the worst setup paths were the
stripe buffer's column read mux (-4.42 ns at the slow corner). Reading
the routed wires (``5_route.odb`` written out as DEF) gave the cause: the
placer had left the mux's gates inside the four macro channels, chained
from one channel to the next at the same x, 400 um east of the column's
west edge. A wire between two channels cannot cross the macros (they block
Metal1 to Metal4, and Metal5 runs across them), so a two-pin net with a
bounding box of 510 um was routed as 1,870 um around the column, and a
``nand3_1`` drove 0.4 pF. Of the 19,585 routed signal nets, 106 were
routed more than 500 um longer than their bounding box; 75 of them were in
the stripe buffer (read mux, write-data registers and their buffers,
placed in one channel while wired to another), the rest BIST checkers and
scan links between channels. No estimate before routing saw these
detours, so no repair before routing could buffer them.

The change
----------

``flow/column_channels.tcl`` finds the channels from the macros' places and
moves every cell that sits in one channel and shares a net with another,
together with the cluster of gates joined to it by small nets in the same
channel, to the channel's west mouth, when that leaves fewer nets that
enter two channels, or as many and no more wire as the router must lay it.
Clusters that touch a macro pin stay, so the read registers and the write
multiplexers stay under their pins. It runs after global placement, after
design repair and the setup repair at placement, after the tree and after
the tree's repair.

.. list-table::
   :header-rows: 1

   * - stage
     - cells moved (channels north to south)
   * - global placement
     - 134, 123, 154, 103
   * - design repair
     - 5, 7, 0, 1
   * - setup repair at placement
     - 0
   * - clock tree
     - 23, 21, 28, 16
   * - hold and setup repair after the tree
     - 15, 0, 0, 0

Placed setup was +0.017 ns and, after the tree, +0.033 ns with hold
+0.038 ns and 236 hold buffers (r19: 506), on placement estimates.

Global and detailed routing
---------------------------

Global routing ended with 72 gcells over capacity by one or two tracks,
all in the east margin beside the supply gaps, where wires between
channels pass the macros' east ends (r19: none). The stock flow stops on
any overflow at its later incremental routes, and the antenna repair on
global routes then drops the routes (EST-0005); ``flow/global_route.tcl``
now passes ``-allow_congestion`` to those routes and leaves antenna repair
to the detailed routes. The new report on global-route parasitics
(``5_1_grt_timing.txt``) read -4.95 ns setup, -0.33 ns hold and 399 slew
or capacitance violations: the output buffer's entry clock-gate enables
(a ``nor3_1`` driving a 600 um net to a gate placed with its 51
registers), the lanes' excess paths from ``u_config/dose_shift``, and
macro inputs.

Detailed routing took 99 minutes at 8 threads (r19: 19), most of it in
the last iterations around the over-full gcells, then three antenna rounds
added 222 diodes and left no antenna violation and no marker.

On the extracted routed database (``5_4_eco1.spef``), before the ECO:

.. list-table::
   :header-rows: 1

   * - check
     - r19
     - r20
   * - setup WNS, slow corner (nominal extraction)
     - -4.417 ns
     - -3.503 ns
   * - setup TNS
     - -77.1 ns
     - -82.9 ns
   * - failing endpoints
     - 79
     - 109
   * - worst column read-mux path
     - -4.417 ns
     - -1.104 ns
   * - hold WNS
     - -0.376 ns
     - -0.203 ns

The read mux is no longer the worst path. What leads now is the output
buffer's clock-gate enables (-3.50 ns), the lanes' excess registers from
``dose_shift`` (-2.50 ns), the BIST checkers and the rest of the read
mux; all are long nets on small drivers, which the ECO repairs.

ECO after routing
-----------------

The ECO stage (``PEC_ECO=1``) now removes every signal wire and routes the
block again from the global routes, since rerouting only the changed nets
and every port or macro net (r19) detoured the macro nets. On r20 it read
the extraction above and repaired, on those parasitics with the placement
estimate for new nets:

.. list-table::
   :header-rows: 1

   * - step
     - r20
   * - clock leaves over 160 ps of slew
     - 6 buffers, each beside the sink nearest its sinks' middle
   * - repair_design, wires over 600 um
     - 468 buffers on 571 nets, 22 cells resized
   * - repair_timing, setup (margin 0.2 ns)
     - -3.503 to +0.207 ns: 19 buffers, 28 cells resized
   * - repair_timing, hold (margin 0.05 ns)
     - -0.203 to +0.050 ns: 90 buffers
   * - cells changed
     - 2,237

Its detailed routing then started from 24,683 violations (the first
routing: 19,880), stood at about 600 from the tenth iteration on, and was
stopped at the 27th, after 70 minutes at 8 threads, with 612. So the ECO is
not in the landed database, and the flow runs it only with ``PEC_ECO=1``.
The ECO's repair is sound on its parasitics; what fails is routing the
whole block again in the crowded east margin and channel mouths, where the
first routing already spent most of its 99 minutes. The next step is to
give those gcells room (the overflow of 72 gcells has to go first) or to
route only the changed nets there.

The landed database, r20b
-------------------------

Run r20b is r20's routed database taken on as it is: ``6_1_fill.odb`` is a
copy of ``5_route.odb``, then the stock final steps (``6_final.sdc``,
reports, GDS) at 4 threads, which is what the committed flow does with
``PEC_ECO`` unset.
