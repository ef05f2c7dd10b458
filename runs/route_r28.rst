Runs r28 to r32: the head's flow from an empty build folder, and the channel mouths
===================================================================================

Run r28 took the RTL of 1912ba4 through the flow of 44b3cb3 (the flow of
ea91393 with the configuration of a9ecd25) from an empty build folder, at 8
threads, on a replaced machine of the same kind, with ``make final``. It was
meant to reach GDS and sign-off with the ECO after routing. It did not: its
detailed routing stopped converging at four shorts in one channel mouth, and
it was stopped at the 43rd iteration.

Stages and time
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to the clock tree
     - under 5 minutes
     - as r25: hold -0.157 ns after the tree's legalization (+0.050 ns
       before it), register clock latency 4.330 to 4.860 ns after balancing
   * - global route with repair
     - 821 s
     - as r25: 39 gcells over capacity at the first route (largest 3
       horizontal, 4 vertical tracks), setup -0.404 ns and hold -0.231 ns
       after repair
   * - detailed route
     - 2 h 40 min to the 42nd iteration
     - 4 violations from the 35th to the 42nd iteration; stopped

The global-route figures equal r25's to the last digit (``5_1_grt.log``:
``worst slack max -0.404``, ``worst slack min -0.231``, ``tns max -0.493``,
and the same endpoints in ``5_1_grt_timing.txt``): at a pinned thread count
the flow repeats on this machine as on the one before.

Detailed routing
----------------

Violations after each iteration (``5_2_route.log``), with the iteration's
time at 8 threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time
   * - 0
     - 22,363
     - 6 min 56 s
   * - 1, 2, 3
     - 6,262; 5,983; 1,765
     - 20 min
   * - 4 to 9
     - 974 to 258
     - 24 min
   * - 10 to 17
     - 175 to 39
     - 55 min
   * - 18 to 34
     - 27 to 8
     - 34 min
   * - 35 to 42
     - 4
     - 16 min

From the 35th iteration the router's report (``5_route_drc.rpt-35.rpt``)
held four shorts, all in the west mouth of the channel between u_sram2 and
u_sram3 (macro edge at x 758.7 um, channel y 1440.7 to 1531.4 um):

- three on Metal2 among ``u_stripe_buffer/_0299_``, ``_0319_`` and
  ``_0342_``, at x 767.0 to 768.0 um, y 1476.2 to 1478.5 um;
- one on Metal3 between ``u_stripe_buffer/net10880`` and ``_0277_``, at
  (762.7, 1480.0) um.

Those are 4 to 10 um inside the mouth, where global routing had its
overflow (``congestion.rpt``: the channels of u_sram2 and u_sram3 and of
u_sram4 and u_sram5 at x 770 to 806 um, 30 horizontal tracks a gcell with
up to 34 wanted). Every iteration after the 34th repeated them, and the
flow's antenna rounds would each have started the router again on them, so
r28 was stopped.

The cause
---------

The first 30 um of each channel carry a soft blockage (flow/macros.tcl),
which keeps the global placer from filling the mouth but not the repairs
and legalizations after it. On r28's tree (``4_cts.odb``), counting cells by
their centre:

.. list-table::
   :header-rows: 1

   * - first 30 um of the channel of
     - cells
     - cell area
   * - u_sram0 and u_sram1
     - 133
     - 1,375 of 2,730 um2
   * - u_sram2 and u_sram3
     - 157
     - 1,784 of 2,721 um2
   * - u_sram4 and u_sram5
     - 161
     - 1,960 of 2,721 um2
   * - u_sram6 and u_sram7
     - 95
     - 904 of 2,721 um2

In the two middle mouths, which hold the overflow and the shorts, 55 and 57
of the cells are placement repair buffers (``place*``, ``buf_1`` to
``buf_4``) and most of the rest the channel's nand2 and nor2 gates; 58 um
west of the column (x 700 to 758 um) the band is at 78%. The mouth is where
the channel's wires and the ~190 nets that leave it share the fewest
horizontal tracks, and cells there take Metal2 and Metal3 for their pins.

Runs r29 and r30: no cells in the mouth
---------------------------------------

r29 gave the first 24 um of each channel a hard blockage and the next 16 um
a soft one; r30 did the same with channels of 26 rows (98.3 um) instead of
24 (90.7 um), within the plan's "about 90 um". Both ran from an empty build
folder (r29 at 8 threads, r30 at 4) and were judged at global route, by the
over-full gcells in the congestion reports after every fifth congestion
iteration (gcells, then the overflow in tracks; "mouths" are x 700 to
850 um, "east" x 1500 um and more):

.. list-table::
   :header-rows: 1

   * - iteration
     - r28
     - r29 (hard mouth)
     - r30 (hard mouth, 26 rows)
   * - 5
     - 63 gcells, 133 tracks (mouths 43, east 90)
     - 983, 1,415 (881, 99)
     - 2,839, 4,270 (2,159, 184)
   * - 10
     - 47, 98 (19, 79)
     - 319, 734 (511, 223)
     - 995, 2,271 (1,839, 394)
   * - 20
     - 29, 36 (20, 16)
     - 265, 708 (420, 288)
     - 943, 3,651 (3,162, 457)
   * - 25
     - 32, 34 (16, 18)
     - 4,199, 36,487
     - 7,848, 49,394

Both were far worse and were stopped in their congestion iterations. After
the tree, r29 held 35 and 25 cells in the first 30 um of the two middle
channels (r28: 157 and 161), but the band 58 um west of the column at the
mouth of u_sram2 and u_sram3 rose from 170 cells over 78% of its area to
241 over 97%: the cells that served the channel's west end were pushed just
outside it, and their wires into the channel then crossed the mouth too. The
overflow of r29 lies there (x 700 to 800 um, y 1400 to 1600 um: 375 of 708
tracks at the 20th iteration). So the mouth is short of tracks because the
cells that serve it crowd both its sides, not because cells inside it take
the tracks; a cell removed from the channel's west end adds a wire across
the mouth.

Runs r31 and r32: a wider channel, and no keep-out at the mouth
---------------------------------------------------------------

Each changes one thing of r28, from an empty build folder: r31 (8 threads)
has channels of 26 rows with the soft mouth as before; r32 (4 threads) has
channels of 24 rows and no keep-out at the mouth at all.

.. list-table::
   :header-rows: 1

   * - figure
     - r28
     - r31 (26 rows)
     - r32 (no keep-out)
   * - after the tree: setup, hold
     - +0.030, -0.157 ns
     - +0.020, -0.142 ns
     - +0.033, +0.045 ns
   * - congestion iteration 10: gcells, tracks (mouths, east)
     - 47, 98 (19, 79)
     - 102, 209 (85, 114)
     - 42, 89 (13, 76)
   * - iteration 20
     - 29, 36 (20, 16)
     - 93, 127 (49, 60)
     - 25, 31 (17, 14)
   * - iteration 25
     - 32, 34 (16, 18)
     - 85, 109 (58, 51)
     - 21, 26 (12, 14)
   * - first route: gcells over, wire demand
     - 39, 463,481
     - stopped at iteration 27
     - 26, 431,278
   * - after repair at global route: setup WNS, TNS
     - -0.404, -0.493 ns
     -
     - -0.099, -0.347 ns
   * - hold WNS
     - -0.231 ns
     -
     - -0.178 ns
   * - slew and capacitance lines in 5_1_grt_electrical.txt
     - 52
     -
     - 42

The wider channel made the mouths and the east margin worse, for reasons
not read further (the column grows by 30 um, which the rows north and south
of it give up). No keep-out at the mouth was
better on every figure: 7% less wire, a third fewer over-full gcells, setup
at global route from -0.404 to -0.099 ns (the worst endpoints now in
u_grid_builder, -0.050 to -0.099 ns), and hold after the tree met. Its
hold misses at global route are scan links into the channel of u_sram3
(``read_bit`` and ``pair_bit`` SCD pins, -0.178 ns) and three macro inputs
(-0.028 ns), where the repair there stopped with RSZ-0064; they are left to
the ECO after routing.

r32's change is taken into the flow (flow/macros.tcl; the floorplan check
now fails on a blockage at a mouth). It still leaves 26 gcells over
capacity, not the zero of the specification: 12 tracks at the mouths and 14
in the east margin at the 25th congestion iteration. Its detailed routing
was started again after the global route (8 threads, from r32's
``5_1_grt.odb``, ORFS's ``do-5_2_route``) and reached no violation at its
17th iteration, after 57 min 51 s (violations 19,099, 5,654, 4,818, 894,
560, then 110 at the 9th, 15 at the 11th, 1 from the 13th to the 16th;
r28: 22,363, 6,262, 5,983, 1,765, and 4 left from the 35th on). The shorts
of r28's mouth are gone. The flow's antenna repair then put in 374 diodes,
and the router's pass after it stood at 501 violations at its fifth
iteration when it was stopped, to free the cores for the landing checks;
r32 has no routed database.

Runs r33 to r35: the macros' clock after their gate moves up
------------------------------------------------------------

On r32's tree the registers' clock latency spans 4.279 to 4.755 ns at the
slow corner on placement estimates (0.476 ns), but with the macros 4.036 to
4.755 ns (0.719 ns), against the plan's 0.6 ns over registers and macro
clock pins. ``pec_balance_clocks`` moves each macro's clock gate up the tree
until the macro is clocked 0.10 ns before its earliest read register; a
level up gains the delay of every buffer it skips, so u_sram2's gate gained
0.477 ns where it needed 0.258. Three ways of taking a macro back towards
its target with buffers ahead of its gate were tried on r32's placement
(the clock tree and global route again, at 4 threads; flow/clock_balance.tcl
in each run's own copy):

.. list-table::
   :header-rows: 1

   * - run
     - buffers after a move up
     - window, registers and macros
     - macro order on estimates
     - global route: gcells over, setup, hold after repair
   * - r32
     - none
     - 4.036 to 4.755 ns (0.719)
     - kept
     - 26, -0.099 ns, -0.178 ns
   * - r33
     - as many as the early time over 0.10 ns, rounded down
     - 4.126 to 4.755 ns (0.629)
     - kept
     - 22, -0.061 ns, -0.395 ns
   * - r34
     - the same, rounded to the nearest
     - 4.170 to 4.755 ns (0.585)
     - u_sram2 at 4.320 ns, 0.005 ns after its earliest read
     - 22, -0.528 ns, -0.309 ns
   * - r35
     - one at a time, each kept only while the macro stays at its target
     - 4.113 to 4.755 ns (0.642)
     - kept
     - not run

A ``buf_4`` ahead of a gate adds about 0.13 ns at the slow corner, against
the 0.10 ns that the balance assumes; that step is too coarse for the 0.12
ns left between the registers' window and the plan's bound. r34, the only
one within 0.6 ns, breaks the order that the plan asks for, and r33 and r35
miss the bound, so none is taken into the flow. The hold and setup figures
at global route moved by up to 0.35 ns between r32, r33 and r34 on paths
that the change does not touch (u_accumulator scan links, the stripe
buffer's column registers), after the stock script's last legalization and
incremental route: at this size the figures after repair at global route
are a weak judge of a clock change, and the routed database's extracted
wires are the one to use. What the next attempt needs is a finer step: a
smaller delay cell ahead of the gate, or the late end of the registers'
window (4.755 ns) pulled in by 0.04 ns or more.

Run r36: the registers behind the channel split's clock buffers
---------------------------------------------------------------

Read on r32's tree (placement estimates, slow corner): the latest registers
are the two behind ``u_stripe_buffer/clock_split_114571`` at 4.755 ns and
the two behind ``clock_split_314573`` at 4.616 ns, against a median of
4.371 ns; the next groups end at 4.58 ns. A clock leaf that the channel
split (``pec_split_clock_leaves``) gave a buffer in a channel stands away
from every other pin of the net above it by design, so the balance found no
level within its reach of 120 um and left those registers a buffer's delay
late. r36 lets such a group take a higher level whatever the reach, since
its wire from there is no longer than the one it has. On r32's placement
(the tree and global route again, 4 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - r32
     - r36
   * - registers' clock latency after balancing
     - 4.279 to 4.755 ns
     - 4.279 to 4.587 ns
   * - with the macros
     - 4.036 to 4.755 ns (0.719)
     - 4.036 to 4.587 ns (0.551)
   * - after the tree: setup, hold
     - +0.033, +0.045 ns
     - +0.033, +0.045 ns
   * - first route: gcells over
     - 26
     - 24
   * - after repair at global route: setup WNS, TNS
     - -0.099, -0.347 ns
     - -0.556, -4.437 ns
   * - hold WNS
     - -0.178 ns
     - -0.053 ns
   * - slew and capacitance lines in 5_1_grt_electrical.txt
     - 42
     - 30
   * - over-full gcells in the last congestion report (after repair)
     - 26
     - 36 (40 tracks: 21 at the mouths, 19 in the column's east margin)

r36 is the first run whose clock window over registers and macros is
within the plan's 0.6 ns at the clock tree, with the macros' order kept; it
is taken into the flow (flow/clock_balance.tcl). Its setup at global route
is worse on ten endpoints, all ``fail_address`` and ``fail`` registers of
``u_mbist/g_large_check[3].u_check`` (-0.556 to -0.032 ns); the rest are
within -0.013 ns. The change moves only groups behind split clock
buffers, which r36 clocks up to 0.17 ns earlier; whether these checker
registers are among them was not read, nor were their paths
(``report_checks -through`` on them did not end in two minutes and was
stopped). The ECO after routing, or a repair of those paths before it, has
to win that back; it is open.
