Design review
=============

The plan was reviewed before any RTL by reviewers who had only the
requirements and the plan, in two rounds. Each finding below has a failing
case that was worked through by hand, the fix that went into the
specification, and the test or run that covers it. Bench runs are named by
their ``+test=`` argument. The state column says what has been run on the
current design.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - DR-1
     - A registered ``m_axis_tready`` either loses or repeats the beat on
       the port when the blanker drops ready for one cycle.
     - high
     - ``m_axis_tready`` drives the load enable of the output register and
       its skid register directly.
     - ``backpressure`` (two seeds)
     - passes on the RTL

   * - DR-2
     - Updating x, v and u for all columns after the last dose makes the
       gap 2C + 20 cycles (84 at 32 columns) against C + 20.
     - high
     - x, v, u and the forward pass are computed column by column during
       the last row. Only the last column and the backward pass remain.
     - ``workload``: FIGURE turnaround_cycles 29 (limit 36), stripe_cycles 8,220 (limit 8,228)
     - passes on the RTL

   * - DR-3
     - A 70 um macro channel overflows at its west end with two 64-bit read
       buses, the write bus and control.
     - medium
     - Pair mux inside the channel (one 64-bit bus leaves a pair), channels
       of about 90 um.
     - global route of the placement, congestion map in runs/
     - passes on m1, the recorded run (make signoff from an empty build folder at 897f588; runs/route_k.rst), as on k3 (k1's stages to detailed routing at fe957d3, the ECO at 4e0a166), whose database m1 repeats: no gcell over capacity at the first global route and no congestion at the incremental routes after the repair (no GRT-0115), detailed routing to 0 violations and no antenna net after the flow's antenna rounds; the ECO's third round's router report kept one short marker to VSS at the east margin, which the choice did not count and which the written wire and GDS do not have (read by scripts/net_wires.py and scripts/layout_shapes.py), and sign-off's DRC and LVS pass on the final database. It passed on j1 (5db7481, runs/route_j.rst): no gcell over capacity at the first global route, detailed routing to 0 violations, and no antenna net after the flow's antenna rounds and the ECO; its incremental routes after the repair at global route ended with congestion (GRT-0115, three times), which the router did not count. It passed on h1 (c22b8b0, runs/route_h.rst) with no congestion on those incremental routes either, and one antenna net at an SRAM address pin, outside this finding. It passed on f4 (6fdb537) too, with no antenna net (runs/route_f.rst); e1 had congestion on those incremental routes, not counted by the flow, and runs f1 and f2, with logic added in the channels, did not clear it (114 gcells on f2). History: 72 gcells over at global route on r21, 51 on r23, 39 on r25 and r28 (channel buffers), 26 on r32, r40 and r41, 24 on r36, at the mouths of the two middle channels and in the column's east margin (runs/route_r27.rst, runs/route_r28.rst, runs/route_r37.rst); r43, r44 and c3 had none at the first global route and 3 gcells of one track after the repair Runs g2, g3 and g4 (97e1b38 and later, the same database up to routing; runs/route_g.rst) had no gcell over at the first global route either, but their incremental routes after the repair at global route ended with congestion (GRT-0115, three times); g2 routed to 0 violations with no antenna net.

   * - DR-4
     - A configuration read issued while the output buffer is full finds no
       room for its response and a beat is lost.
     - high
     - Configuration reads take a credit like pixel beats.
     - ``config``
     - passes on the RTL

   * - DR-5
     - At 60 columns a beat's pixels straddle two cells.
     - medium
     - GRID_COLUMNS is 16, 32 or 64, checked at elaboration.
     - elaboration at 16, 32 and 64; 48 is rejected; bench and model at 16
     - passes

   * - DR-6
     - Groups balanced to 0.5% still allow chains 4% apart.
     - medium
     - Groups within 1.5% of each other, chains in a group within one flop.
     - ``make checks`` (groups after synthesis), ``scripts/scan_chains.tcl`` after stitching
     - passes: groups 0.66% apart at synthesis and placed, chains 338 to 341 flops (0.89%), within one flop in each group (run r19)

   * - DR-7
     - A macro access on the edge next to a change of A_BIST_EN at BIST
       entry or exit.
     - high
     - Drain, then clocks open with both enables low for an edge before and
       after each change of A_BIST_EN.
     - ``bist``; ``make test-bist-guard`` checks the rule on every macro
     - passes on the RTL

   * - DR-8
     - The first stripe after reset, BIST or a frame start is sent from stale
       buffer contents, or takes residual from another frame.
     - high
     - Valid flag for the buffered stripe, cleared by reset and BIST. v and
       the residual restart on a frame's first stripe.
     - ``frames``, ``reset``, ``bist``
     - passes on the RTL

   * - DR-9
     - Leaving test mode without a reset opens macro clock gates on scanned
       state.
     - high
     - A fixed order: reset low in test mode, then test mode low, then reset
       high after the minimum length, then configuration again.
     - ``shift``, on the RTL and both netlists
     - passes on the RTL and on both netlists (sign-off gatesim, run r19)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - DR-10
     - A BETA write right after a column's last pixel beat in the last row
       applies to some columns and not others, depending on source pauses.
       With the plan's wrapping 12-bit passes the backward pass of the
       second case gives 103 where 4,199 was meant.
     - high
     - Grid weights are copied when a stripe's beat 0 enters and the build
       uses only the copies. The passes saturate at 4,095.
     - ``config`` and ``frames`` write weights inside stripes; the model variant that takes weights at the stripe's end is caught
     - passes on the RTL

   * - DR-11
     - Tables written for a new frame are applied to the previous frame's
       last stripe, which leaves while the new frame enters. A model written
       from the same text makes the same error.
     - high
     - The specification states that doses leave with the tables in force
       when they leave, and that tables for a new frame are written only
       after a zero-coverage stripe has pushed the old frame out.
     - ``frames`` changes tables between frames after a zero-coverage stripe
     - passes on the RTL

   * - DR-12
     - After BIST in mid-stripe, the rest of the stripe is written and
       marked valid, and half a stripe of zero coverage is sent.
     - high
     - After BIST and after reset the block drops pixel beats until a frame
       start.
     - ``bist`` enters BIST in mid-stripe and resumes mid-frame
     - passes on the RTL

   * - DR-13
     - BIST leaves the dose tables at zero, and a reset may corrupt a table
       during an access, while only the stripe buffer is declared invalid.
     - medium
     - The tables are undefined after every reset and BIST run and must be
       written before the second stripe of the next frame begins.
     - ``reset``, ``bist`` (tables reloaded); gate-level runs start from random memory contents
     - passes on the RTL and on both netlists from random and all-ones memory (sign-off gatesim, run r19)

   * - DR-14
     - All scan inputs change together up to 16 ns after ``shift_clk0``,
       inside the window of ``shift_clk1``, and the ring's phase is not
       visible at any port.
     - medium
     - ``scan_phase`` output added. Boundary registers on ``shift_clk0`` for
       the scan inputs and outputs, so that all scan pins are timed against
       one clock, go in with the chains.
     - ``shift`` (``scan_phase``); shift-mode timing after stitching
     - passes: boundary flops and port buffers at every scan pin, all timed to shift_clk0; the functional D paths and the functional clock gates' enables are false in shift by proof, and shift setup is +4.02 ns and shift hold +0.013 ns on r41 (r21: +3.849 ns, with a hold miss); the flush with the tester's common pin timing, finding shift_clk0 from ``scan_phase``, passes on r41 at zero delay and with the routed delays of the slow and the fast corner (on r21 five chains lost a bit at the fast corner)

   * - DR-15
     - Grouping by slice puts a whole lane and a whole macro channel in one
       group, so the staggered shift does not lower the local peak current.
     - medium
     - Groups by column, by bit of the read registers and by lane stage, so
       every region holds all four groups.
     - ``make checks`` (groups after synthesis); group count per region after placement
     - passes: every region of 100 or more flops holds each group at 15% to 35% (``make check-scan-regions`` on r25's placement and ``make check-scan-regions-final`` on the final databases of r21 and r41); the specification derives the bound from the shift workload's local current
