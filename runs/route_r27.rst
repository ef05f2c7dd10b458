Channel buffers, clock leaves per channel, and routing-resource tests
=====================================================================

These runs took the RTL of 1912ba4 through placement, the clock tree and
global routing, each in a build folder of its own, to judge one idea each at
global route. r23 (the flow of 7da7769, runs/route_r24.rst) was taken on
through detailed routing beside them.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - from
     - threads
   * - A, B, C
     - global route alone on r23's clock tree database, with the layer
       adjustments of A (as r23), B (more over the logic), C (A after the
       channel buffers and clock leaf buffers)
     - r23's tree
     - 2
   * - r25
     - ea91393: a buffer per channel for nets into macros in several
       channels, at the middle of their loads, and a buffer per channel for
       clock leaves
     - r23's floorplan
     - 8
   * - r26
     - bdfc0ae with the buffers 20 um into the channel, for every net that
       reaches several channels
     - r25's floorplan
     - 4
   * - r27
     - bdfc0ae: as r26, with the buffers 150 um into the channel
     - r25's floorplan
     - 4

The cause, read on r23
----------------------

r23's first global route left 51 gcells over capacity. They lie in two
places: the west mouth of the channel between u_sram2 and u_sram3 (x 756,
y 1440 to 1526, one track over in each), and the column's east margin at the
ends of the channels (x 1533 to 1562, capacity 0 to 11). The margin carries
nets from one channel to the next, since going round the macro's east end is
shorter than leaving by one mouth and entering by the other. Of the nets in
the margin's gcells, most fed macro inputs in two channels from one buffer:
41 such nets remained on r23's database after repair at global route, and
their wires were also the slew misses at the SRAM inputs (runs/route_r24.rst).

Layer adjustments (tests A and B)
---------------------------------

A stricter cut over the logic (Metal2 0.65, Metal3 0.5, Metal5 0.15 west of
the column, against 0.55, 0.3 and 0) is known to halve detailed routing on a
flat block. On r23's tree, with 30 congestion iterations and no timing, A
left 100 gcells over and B 140, B's new ones west of the column on Metal2 and
Metal4. B was not taken further.

One buffer per channel (test C, r25)
------------------------------------

``pec_split_channel_nets`` in ``flow/column_channels.tcl`` gives each
channel that a net into macro inputs enters a ``buf_8`` of its own, and
moves a buffer that drove such a net from inside a channel to the column's
west side. ``pec_split_clock_leaves`` does the same for a clock net whose
sinks lie in two channels, or in a channel and on the west side away from its
mouth, with a buffer of the driver's kind. On r23's tree (test C), 169 nets
got 338 buffers and 14 clock nets 14, and global route left 54 gcells over
(A: 100).

In the flow (r25) the split ran after global placement (171 nets, 343
buffers, 151 drivers moved) and after the tree (16 clock nets). At the
first global route r25 had 39 gcells over (r23: 51), with a largest
overflow of 3 and 4 tracks (r23: 9 and 13). What remained, read from the
congestion report: the mouths of the channels between u_sram2 and u_sram3
and between u_sram4 and u_sram5, and the east margin, now carrying nets that
join two channel buffers of one net (``u_stripe_buffer/net10723``, a
``buf_2`` at (751, 1922) driving the buffers of u_sram1 at (1347, 1971) and
u_sram2 at (1343, 1491): from the first buffer round the macro's east end is
shorter than back through the mouths) and a buffer in one channel driving a
buffer in another (``net10598``).

r25's timing at global route after repair was worse than r23's:

.. list-table::
   :header-rows: 1

   * - at global route, after repair
     - r23
     - r25
   * - gcells over capacity, first route
     - 51
     - 39
   * - setup WNS, TNS
     - -0.093 ns, -0.210 ns
     - -0.404 ns, -0.493 ns
   * - hold WNS
     - +0.016 ns
     - -0.231 ns (u_sram2 A_DIN[8], write-group registers)
   * - slew and capacitance violations
     - 49
     - 37
   * - register clock latency after the tree (derated)
     - 4.480 to 4.838 ns
     - 4.330 to 4.860 ns

The hold misses sit on the write-group registers, whose clock leaves got a
buffer of their own, and on their macro inputs; the hold repair there
stopped with RSZ-0064 after 3 buffers. r25 was stopped at the start of
detailed routing, to leave the cores to r23.

Buffers at the mouth (r26) and 150 um in (r27)
----------------------------------------------

r26 put every channel buffer 20 um into its channel and covered every net
that reaches several channels, macro inputs or not (259 nets and 451 buffers
after global placement, 42 and 79 after the tree). Its global route did not
converge: after more than 160 congestion iterations the reports still held
92 to 105 over-full gcells, 46 of them at the mouths of the two middle
channels, which the buffers and their wires now crowded. It was stopped.

r27 places the buffers 150 um into the channel. There the two channel rules
work against each other: a channel buffer whose input net joins other
channels' buffers, and whose cluster touches no macro pin, is moved to the
column's west side by ``pec_clear_channels``, and the next call splits its
net again. r27 split 259 nets after global placement, 181 again after the
design repair and again after the setup repair, 194 after the tree and 187
after the hold repair, some 1,900 buffers in all; hold after the tree read
-0.162 ns, and its global route reported 951 to 12,955 over-full gcells in
its congestion rounds. It was stopped. In r25 no such churn happened, since
every split net there ends on macro pins, which keep their buffers in place.

ECO on the routed database
--------------------------

``flow/route_eco.tcl`` now routes only the nets on cells that a round
changed, with the other wires kept, and ``make eco`` runs two rounds by
default. On r21's routed database (setup -3.503 ns on its extracted wires,
hold -0.203 ns, 364 slew and 22 capacitance violations) the first round's
repair read +0.057 ns setup and +0.050 ns hold on its estimates, with 2,930
changed cells (most of them the channel buffers that r21's flow did not
have) and 5,830 wires removed. Its detailed routing stood at 60,097
violations after the first iteration (13 minutes at 4 threads, mostly
shorts on Metal3 and Metal4 among the rerouted nets) and was stopped: a
change of that size does not route incrementally. A round on a database
that was repaired at global route changes far fewer cells.

What was not done
-----------------

None of r25 to r27 was routed in detail, and r26 and r27 have no final
congestion figure, since their global routes were stopped. The split with buffers at the
middle of their loads (r25) stands in the flow at ea91393, and it still
leaves 39 gcells over capacity, not the zero that the specification asks.
