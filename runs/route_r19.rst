Second routed database and the ECO stage
========================================

Run r19 took the RTL of 1912ba4 (take registers with the column means, the
output buffer's control on group 2) through the flow of e0ae85c. Its
floorplan and placement are those of r18 (8 threads), its tree was built at
6 threads, and routing and the ECO ran at 8. Runs r17 and r18 were stopped
on the way; what each showed went into r19.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - what it showed
   * - r17
     - new RTL, ``scan_out`` port buffers
     - global route left 48 gcells over capacity, and the incremental route
       after the repair at global route ran for more than 20 minutes; stopped
   * - r18
     - dose tables' north halo a row wider (rule NW.b1)
     - 67 gcells over, the same stall; stopped after the tree, whose hold
       repair added 635 buffers
   * - r19
     - SRAM clock gates two tree levels up; no repair at global route;
       Metal3 at 0.15 and Metal5 at 0 over the column
     - 506 hold buffers after the tree, no overflow, detailed route with no
       marker, then the ECO stage

Global route
------------

The overflow of r17 to r19 (48 to 69 gcells, one or two tracks each) lay at
the west mouths of the channels of pairs 1 and 2, all horizontal, and at the
east margin beside the supply gaps. Three settings were tried on r19's tree,
four threads each: Metal3 and Metal5 free at the mouths alone (still over
after the 30 iterations), the same plus the gaps at the east margin (still
over), and Metal3 at 0.15 and Metal5 at 0 over the whole column (no
overflow). The last went into ``flow/global_route.tcl``.

ECO after routing
-----------------

The flow's repair before detailed routing works on estimates. On r16b the
stripe-buffer read mux, whose gates sit at the four pair channels, routed
with detours of up to 700 um around the macro column, and a ``nand3_1``
drove 0.24 pF. The ECO stage (``make eco``) extracts the routed wires, reads
them for both corners over a placement estimate, and repairs on them:

.. list-table::
   :header-rows: 1

   * - step
     - r19
   * - setup WNS before, nominal extraction
     - -4.417 ns (the read mux, as on r16b)
   * - clock leaves over 160 ps of slew
     - 6 buffers
   * - repair_design, wires over 600 um
     - 379 buffers on 537 nets, 55 cells resized
   * - repair_timing, setup (margin 0.2 ns)
     - +0.209 ns
   * - repair_timing, hold (margin 0.05 ns)
     - 37 buffers
   * - cells changed, nets routed again
     - 1,835, 5,377

After the ECO's routing the picture is worse than before it. On the
ECO's own extraction setup reads -3.68 ns and hold -0.50 ns
(``5_7_eco_report.log``); sign-off reads -4.90 ns at the slow corner, and
finds 450 pins over their slew limit, 41 over capacitance and 58 nets over
the antenna ratio (r16b, with no ECO: -2.96 ns, 215, 20 and none). The
worst path (``route_r19_paths.txt``) is the read mux again, with a
``nand3_1`` driving 406 fF and a ``nand2_2`` 730 fF. Three causes are
visible:

- The stage routes again every net on a port or a macro pin (about 1,400),
  because the router cannot read back its own off-grid access to them
  (DRT-1010). In the crowded column they come back with detours: the SRAM
  data and BIST enable inputs reach 2.5 ns of slew at the typical corner.
- The repair judged the new nets on placement estimates, which miss those
  detours, as they did before the first routing.
- The buffers on the six long clock leaves were legalized up to 200 um from
  their sinks. The registers behind them are the latest of the tree, which
  puts ``clk_pix`` skew at 1.66 ns (``route_r19_clock.txt``), and
  ``u_sram3`` read_pending, clocked with 841 ps of slew, is the hold miss.

The next ECO should route only the changed nets (so the router's own wires
on ports and macro pins stay), repair on the extraction of a first ECO
route in a second round, and place clock buffers at a legal site next to
the sinks' centroid before inserting them.

Scan, clocks and IR drop
------------------------

The 16 chains hold 338 to 341 flops, 0.89% apart, each on its own group's
shift clock (``route_r19_scan_chains.txt``), and the placed groups are
0.66% apart with every region of 100 or more flops inside 15% to 35% for
each group (``make check-scan-regions``). The scan flush of all 16 chains
and the three memory BIST cases pass on ``6_final.v``.

With the SRAM clock gates two levels up the tree, 11 of the 12 macros are
clocked 0.01 to 0.41 ns before the earliest of their read registers; the
lane 0 table is 0.012 ns after. ``make clock-report`` fails on skew in
func, mbist, capture and on three of the four shift clocks.

Static drop, at the six TopMetal1 taps of each rail, at the slow corner:

.. list-table::
   :header-rows: 1

   * - workload
     - power
     - VDD drop
     - VSS drop
     - maps
   * - peak (func)
     - 29.4 mW
     - 5.68 mV, 0.53%
     - 8.54 mV, 0.79%
     - ``ir_r19_peak_VDD.png``, ``ir_r19_peak_VSS.png``
   * - shift
     - 22.4 mW
     - 4.73 mV, 0.44%
     - 8.22 mV, 0.76%
     - ``ir_r19_shift_VDD.png``, ``ir_r19_shift_VSS.png``

The limit is 1.6% per rail. The maps are drawn by ``scripts/ir_map.py``
from sign-off's voltage files (``make ir-maps``).

What did not work: without the placement estimate underneath, the nets
that the repair makes carry no parasitics and setup stopped at -1.1 ns; with
wires cut at 400 um the repair added 1,157 buffers for the same slack. A
second antenna repair after detailed routing stopped the router on congested
guides (DRT-0352), so antennas are repaired on the global routes.

Pictures and excerpts
---------------------

``route_r19_layout.png``, ``route_r19_clock.png`` and
``route_r19_congestion.png`` are the flow's final report pictures
(``final_all``, ``final_clocks``, ``final_congestion``), scaled to 350
pixels wide with ImageMagick (``convert -resize 350x -colors 128``). The
worst paths come from the sign-off run's timing reports, the chain table
from ``scripts/scan_chains.tcl``, the clock table from ``make
clock-report``, and the flush and BIST lines from the two netlist tests.

The clock report's bad input (``tests/cases/clock_late_macro.tcl``) fails
as it must on r19 (2.48 ns), but so does r19 itself, so on this layout that
case shows nothing; it was seen to fail against a passing r16b.
