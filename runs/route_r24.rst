Fourth routed database: repair on the global routes, clock balance, buffers at their loads
===========================================================================================

Runs r21 to r24 took the RTL of 1912ba4 through the flow at 8 threads in
every stage, each in a build folder of its own:

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - from
   * - r21
     - 02fdb42, unchanged, from an empty build folder
     - synthesis
   * - r22
     - r21 with repair at global route
     - r21's clock tree database
   * - r23
     - r22 with the clock latency balance after the tree
     - r21's placed database
   * - r24
     - r23 with buffers moved to their loads' channel
     - r21's floorplan database

r21: the committed flow again
-----------------------------

The build folder of r20 was lost with the machine, so r21 ran the committed
flow from an empty folder. It repeated r20 at every stage that can be
compared: placement +0.017 ns setup, after the tree +0.033 ns setup and
+0.038 ns hold, at global route -4.952 ns setup and -0.325 ns hold on its
parasitics with 72 gcells over capacity, and the same cells moved out of
the channels (134, 123, 154, 103 after global placement). Its detailed
routing took 72 minutes (r20: 99, with other runs beside it).

What r20 left, read again
-------------------------

Three classes of miss were open on r20b: setup, slew and capacitance on
long nets with small drivers, which no repair before routing saw; skew of
clk_pix at the slow corner (0.735 ns against 0.6) with seven macros clocked
after some of their read registers; and 72 gcells over capacity, which
made detailed routing slow.

r22: repair on the global routes
--------------------------------

The stock global-route step can repair design rules, setup and hold on the
global routes' parasitics. It had been skipped since run r16b, whose
estimates there missed the column read mux by 1 ns; since r20 the read mux
no longer crosses the channels. ``flow/global_route.tcl`` now lets the
repair run, and wraps the legalization that follows each repair so that
the channel rule (``pec_clear_channels``) moves new buffers that join two
channels first; the incremental global route then lays their wires.

On r22, repair_design found 217 slew and 13 capacitance violations and
inserted 244 buffers in 227 nets; the setup repair took the worst slack
from -4.952 to -0.082 ns (122 buffers, 182 cells resized, 95 pin swaps);
hold repair followed. The report after it (``5_1_grt_timing.txt``) read 7
setup endpoints down to -0.072 ns and one hold endpoint (-0.026 ns, an SRAM
data input), and 36 slew violations, all at SRAM inputs, the worst
3.0 ns against 0.595 ns. r22 was stopped in its second detailed-routing
iteration to free its cores for r23 and r24.

Those SRAM-input nets were read from the global-route database: each was
driven by a buffer that the repair had put at the east end of one channel,
driving the macro pins of another channel, and the router had taken the
wire round the west side of the column for want of room in the east
margin: 2.3 mm for ``u_stripe_buffer/net15171`` (a ``buf_8`` at
(1532.9, 957.0) for ``A_DIN[32]`` of u_sram6 and u_sram7 at y 463 to
554). The channel rule had kept such buffers, since a cluster that touches
a macro pin stays; 84 buffers in r22's database were in one channel with
all their loads in others.

r23: clock latency balance
--------------------------

On r21's tree, read on placement estimates at the slow corner with the
project's clock report, clk_pix spread from 3.395 ns (u_sram3's clock pin,
moved two levels up the tree) to 4.022 ns (u_lane3's p8 registers), skew
0.628 ns; the registers alone spread over 0.59 ns. By clock gate, the
subtrees' mean latencies differed by up to 0.5 ns: the tree builder's
delay buffers balance them only roughly.

``flow/clock_balance.tcl`` now moves whole groups on the tree: a group is
the subtree of one clock gate, or the registers of one leaf buffer below
the clock controller's group gates. A group late by more than 0.06 ns on
the median takes its clock from up to three tree levels higher, where that
level's net has a pin within 120 um; an early group gets one to three
``buf_4`` ahead of its input. Each SRAM's clock gate then taps the lowest
level that clocks the SRAM 0.1 ns before its earliest read register, in
place of the fixed two levels of r19 to r21. On r23 (latencies with the
flow's 5% late derate):

.. list-table::
   :header-rows: 1

   * - step
     - groups moved up
     - groups delayed
     - register latency
   * - before
     -
     -
     - 4.278 to 4.905 ns
   * - pass 1
     - 68
     - 50
     - 4.480 to 4.839 ns
   * - pass 2
     - 6
     - 21
     - 4.480 to 4.839 ns
   * - pass 3
     - 0
     - 29
     - 4.480 to 4.838 ns

With the SRAMs, the window was 4.333 to 4.838 ns, 0.48 ns without the
derate. The SRAM gates moved up by 0 to 0.53 ns (u_lane2's table the
most). Hold repair after the tree then inserted 537 buffers (r21: 236),
and left setup +0.047 ns and hold +0.020 ns on placement estimates.

At global route, r23 started with 51 gcells over capacity, and after the
repair read -0.093 ns setup (6 endpoints, the grid builder's recursion),
no hold endpoint, and 49 slew or capacitance violations at SRAM inputs.

r24: buffers at their loads
---------------------------

``pec_follow_loads`` in ``flow/column_channels.tcl`` moves a buffer or
inverter in one channel whose loads all lie in other channels to the
middle of its loads when they lie in one channel, or to the column's west
side when they lie in several. It runs in every call of the channel rule.
On r24 it moved 77 buffers after global placement, 16 after the tree, and
16 and 33 at the two repairs on the global routes.

.. list-table::
   :header-rows: 1

   * - at global route, after repair
     - r21 (none)
     - r22
     - r23
     - r24
   * - gcells over capacity, first route
     - 72
     - 72
     - 51
     - 65
   * - overflow after the repair's reroutes
     - 72
     - 43
     - 39
     - 30
   * - setup WNS
     - -4.952 ns
     - -0.072 ns
     - -0.093 ns
     - -0.200 ns
   * - hold WNS
     - -0.325 ns
     - -0.026 ns
     - none
     - -0.023 ns
   * - slew and capacitance violations
     - 399
     - 36
     - 49
     - 28

The slew violations that remain on r24 are SRAM inputs on nets that feed
macros in two channels from one buffer (``A_BIST_ADDR[2]`` of u_sram0 to
u_sram2, 1.98 ns) and a few long wires from the west side into a channel;
splitting such nets per channel is not done yet.

Detailed routing
----------------

r21's detailed routing reached no violation after 22 iterations (72
minutes), then its antenna rounds added diodes (207 in the first) and left
no antenna violation. r23's reached no violation after 9,377 s, with r21
and r24 beside it; 145 nets then needed antenna repair, and its antenna
rounds were still running (2 violations left) when this record was
written, so r23 has no GDS or sign-off yet. r24's stood at 325 violations
at its tenth iteration (r21: 13, r23: 206) and was stopped to free its
cores; ``pec_follow_loads`` is not in the flow.

Sign-off of r21
---------------

``signoff run signoff/piave_pec.toml -j 5 --record`` on r21's GDS gave
SIGNOFF OPEN: 26 checks passed, and slack, clocks and electrical failed only
on the items of signoff/pending, with the figures of r20b (setup -4.4687 ns
at the slow corner, 177 endpoints; hold -0.178 ns at the fast corner;
521 slew pins; 401 ps clock slew on 18 pins). Power was 29.8 mW for the
peak workload and 22.5 mW for the shift workload; IR drop VDD 0.52%, VSS
0.61% (peak) and VDD 0.39%, VSS 0.54% (shift). make clock-report read
clk_pix skew 0.735 ns at the slow corner (runs/route_r21_clock.txt).
