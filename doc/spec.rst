Piave-PEC specification
=======================

Piave-PEC is the proximity-effect dose modulator of a raster mask writer's
data-path chip. It sits between the rasterizer and the beam-blanker
interface, takes four 8-bit coverage pixels per clock, and returns four
12-bit doses per clock, each corrected for the backscatter of the pattern
around its pixel. The block is built in IHP SG13G2 and runs at 115 MHz
(``clk_pix``, the 460 Mpixel/s beam rate divided by four).

What the ports and registers show is given in the interface note
(``interface.rst``). This document gives the structure that implements it:
units, pipeline, memories, clocks, test and floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``pec_axis_in``
     - input register and skid buffer, beat classification, stripe position
       and frame tracking, credits, hold-off between stripes and for BIST
   * - ``pec_config``
     - grid weights, status and read mux, the configuration slot that
       travels beside the lanes, DOSE_SHIFT
   * - ``pec_stripe_buffer``
     - eight ``pec_sram_512x64`` wrappers, read and write sequencing, the
       channel and column-side read registers
   * - ``pec_accumulator``
     - density and residual of each grid column
   * - ``pec_grid_builder``
     - recursion down the stripes, forward and backward passes, double
       grid, grid select for the lanes
   * - ``pec_dose_lane`` (x4)
     - interpolation, dose table (``pec_sram_256x16``), multiply, clamp and
       residual of one pixel of the beat
   * - ``pec_axis_out``
     - output buffer, merge of read responses, output and skid registers,
       credit return
   * - ``pec_mbist``
     - two March SS sequencers and twelve ``pec_mbist_check``
   * - ``pec_clock_ctrl``
     - root clock mux, shift ring, four group gates, ``scan_phase``
   * - ``pec_reset_sync``
     - reset synchronizer with test-mode bypass

``pec_sram_512x64``, ``pec_sram_256x16``, ``pec_clock_gate``,
``pec_clock_mux`` and ``pec_sync`` are the only places where kit macros,
clock cells and synchronizer flops are instantiated.

Pipeline
--------

A beat that leaves the skid buffer is issued into stage P0 and then moves one
stage a clock, with no stall, until it enters the output buffer. Input beats
that will produce an output beat (pixel beats of a stripe whose predecessor
is valid, and configuration reads) take a credit before they issue. The
credits count the free places of the output buffer less the beats in flight,
so the datapath never waits for the blanker.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - S
     - ``pec_axis_in``
     - input register, skid buffer, credit check
   * - P0
     - ``pec_axis_in``, ``pec_config``
     - issue register; register writes and reads other than DOSE_SHIFT and
       the tables; grid weight copy at beat 0
   * - P1
     - ``pec_stripe_buffer``, ``pec_accumulator``
     - macro address and write data registers (read on even beats, write on
       odd beats); density add
   * - P2
     - macro
     - read access
   * - P3
     - ``pec_sram_512x64``
     - read register beside the macro pins
   * - P4
     - ``pec_stripe_buffer``
     - pair mux register in the channel
   * - P5
     - ``pec_stripe_buffer``
     - column-side register; selects the half word of the beat
   * - P6
     - ``pec_grid_builder``, lanes
     - grid select (two neighbouring grid values and the weight), coverage
   * - P7
     - lanes
     - interpolation multiply
   * - P8
     - lanes
     - table address; table write or read of a configuration slot
   * - P9
     - macro
     - table read
   * - P10
     - ``pec_sram_256x16``
     - table read register
   * - P11
     - lanes
     - factor times coverage
   * - P12
     - lanes, ``pec_config``
     - shift, clamp, excess; DOSE_SHIFT write and read
   * - P13
     - ``pec_axis_out``, ``pec_accumulator``
     - output buffer write; residual add; column-final event
   * - O
     - ``pec_axis_out``
     - output register and skid register

A configuration beat takes one slot. Its write or read of a table happens in
P8, the cycle that a pixel's table read would use, so a pixel beat one slot
later already reads the new entry. DOSE_SHIFT is written and read in P12, the
stage that uses it. The other registers are written and read in P0. All of
them therefore act in stream order.

The stripe buffer reads word ``w`` of the leaving stripe in the slot of even
beat ``2w`` and writes the two new beats ``2w`` and ``2w+1`` in the slot of
beat ``2w+1``, so one access a cycle serves four pixels a clock. The pair mux
register loads only for read slots, and holds the word until the odd slot has
taken its upper half in P5.

Grid builder schedule
---------------------

The accumulators add the density of the entering stripe in P1 and the excess
of the leaving stripe in P13, where it waits one edge in a pending register
before it reaches its column. A column is final when the last beat of that
column in row 31 has reached its column register, whether or not a dose left
for it. From
that event the grid builder takes the column's density and residual (which
clears them) as their means over the cell, the sums shifted right by
``log2(32 * W)`` with ``W = 1024 / C``, so that the take registers hold only the bits that ``x``
uses. It then computes ``x``, ``v`` and ``u`` with one shared multiply-add
pipeline, and runs one step of the forward pass. Columns 0 to ``C - 2``
therefore finish during the last row. After column ``C - 1`` the backward
pass runs one column a clock, and writes ``grid[c]`` into the inactive half
of the double grid as ``b[c]`` is formed. The halves swap at the end of the
pass.

The forward and backward steps are each one 12-bit by 8-bit multiply, an add
and a saturation, closed in one clock. They cannot be pipelined, because each
step needs the result of the one before it in the next clock.

``pec_axis_in`` holds the input from the last beat of a stripe until the grid
builder signals that the swap will happen before the next stripe's first beat
can reach P6. With the latencies above the gap between the last dose of a
stripe and the first of the next is ``C + 20`` cycles at most: up to 6 for the
last residual and the last column, ``C`` for the backward pass, 2 for the
swap and 12 from P6 to the output register. As built, P6 to the output
register takes 9 cycles and the bench measures ``C + 13``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
   * - stripe buffer
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - 784.48 x 191.34
   * - dose tables
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 4
     - 236.8 x 118.78

Macro ``k`` of the stripe buffer holds rows ``4k`` to ``4k + 3``, 128 words a
row, eight pixels a word; beat ``2w`` of a row goes to bits 31:0 of its word.
Each wrapper ties A_DLY to 1, registers A_DOUT beside the macro, selects the
BIST port, and gates the macro clock with an enable that includes
``~test_mode``. In test mode the read register loads the write data, so the
path into the macro is observed in capture. Only the macro being accessed has
its clock gate open in the functional mode. The read path of the stripe
buffer leaves ``8.695 - 6.48 x 1.05 - 0.261 = 1.6 ns`` after the macro, so its
read register stands within 50 um of the pins and its clock arrives no
earlier than the macro's.

Memory BIST
-----------

``pec_mbist`` waits for the pipeline to drain, then raises A_BIST_EN of all
twelve macros with A_MEN and A_BIST_MEN low on the edge before and the edge
after the change. One March SS sequencer serves the 512-word macros and one
the 256-word macros, both starting together; the checkers compare each
macro's read register with the expected word and keep a fail flag and the
first failing address. At exit A_BIST_EN falls with the same guard edges,
and the stripe buffer is marked invalid.

Clocks
------

``pec_clock_mux`` selects ``scan_clk`` when ``test_mode`` is 1, else
``clk_pix``, giving the root clock. ``test_mode`` is static in every mode, so
a plain mux cell serves. A one-hot ring of four flops on the root clock
rotates while ``test_mode`` and ``scan_en`` are both 1. Four group gates
(latch-based, with no test enable) give the group clocks; gate ``k`` is
enabled by ``~(test_mode & scan_en) | ring[k]``. In shift, group ``k`` is
therefore clocked by ``shift_clk(k)``, every fourth ``scan_clk`` pulse, and
the groups rise on successive ``scan_clk`` periods. In every other mode all
four group clocks carry the root clock. ``scan_phase`` is a flop on group
clock 0 that toggles while shifting, so it changes on every ``shift_clk0``
edge and is timed against that clock like the scan pins.

Each register belongs to one group, fixed in the RTL by the group clock it
uses. Groups are spread over the die by bit and by column so that each
``scan_clk`` edge moves a quarter of the flops of every region:

.. list-table::
   :header-rows: 1

   * - registers
     - group
   * - accumulator and grid columns
     - column ``c``: ``c mod 4``
   * - stripe-buffer read registers (P3, P4, P5)
     - bit ``b``: ``b mod 4``
   * - lane ``n``, stage ``P(j)``
     - ``(n + j) mod 4``
   * - output buffer entry ``e``
     - ``e mod 4``
   * - BIST checker of macro ``m``
     - ``m mod 4``
   * - other control
     - chosen per unit to balance the groups

A script counts the scan flops of each group after synthesis; the largest
group may hold at most 1.5% more than the smallest.

After placement, each group must hold 15% to 35% of the flops of every region
of 100 flops or more (``make check-scan-regions``). The bound comes from the
local current that the supply grid carries in shift. Every ``scan_clk`` edge
clocks one group, so the current that a region draws at an edge follows that
group's share of the region's flops, and the straps over the region carry it
to the taps. A region where one group holds a share ``s`` draws ``s / 0.25``
times the current of an even share at that group's edges, and its own part of
the drop grows by the same factor. The shift workload, measured over 256
shifts of each group with every chain full of random data, dropped at most
0.492% of the supply (VSS, run p2, with every region within the bound)
against the budget of 1.6% per rail. Taking that figure as the even share,
which overstates it, the budget allows ``s`` up to 0.25 x 1.6 / 0.492 =
0.81. We hold ``s`` to 0.35, 1.4 times the even share, which keeps the worst
edge at 0.492 x 1.4 = 0.69% and leaves over half the budget for the group's clock buffers,
which switch with it, and for the difference between the average that the
analysis takes and a single edge. A group under 15% leaves 85% to the other
three, 28% each on average, so the lower bound keeps them clear of the upper
one.

Functional clock gates
(``pec_clock_gate`` on sg13g2_slgcp_1, test enable ``scan_en``) sit on the
group clocks at each bank of registers with a common enable.

Reset
-----

``rst_n`` clears every register asynchronously. Its release passes
``pec_reset_sync``, two flops on the root clock. In test mode the synchronizer
is bypassed and ``rst_n`` acts directly. The ring and the synchronizer are
not scanned.

Scan
----

Sixteen chains, chains ``4k`` to ``4k + 3`` on ``shift_clk(k)``, stitched by
placement within each group, with lengths within 2% of each other and within
one flop inside a group. The clock-control flops and the reset synchronizer
are not scanned, so no chain ends on a synchronizer's first stage. Scan flops
replace the plain ones after synthesis and before the power grid, and
``flow/scan_stitch.tcl`` builds the chains after global placement.

Each ``scan_in`` pin and each ``scan_out`` pin passes a plain boundary flop
on ``shift_clk0``, placed at the pin, so the tester drives and strobes all
scan pins against one clock although the chains shift on four. A chain of
group 0 therefore needs its length plus two ``shift_clk0`` periods to flush,
and a chain of groups 1 to 3 its length plus one, because its input flop
hands over to the chain within the same period. After reset the ring selects
group 0 first, so the first ``scan_clk`` edge in shift is a ``shift_clk0``
edge.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - func
     - ``clk_pix`` 8.695 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
   * - mbist
     - ``clk_pix`` 8.695 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 1
   * - shift
     - ``scan_clk`` 10 ns, ``shift_clk0`` to ``shift_clk3`` 40 ns, rising at
       0, 10, 20 and 30 ns
     - ``test_mode`` 1, ``scan_en`` 1, ``mbist_en`` 0
   * - capture
     - ``scan_clk`` 40 ns
     - ``test_mode`` 1, ``scan_en`` 0, ``mbist_en`` 0

Floorplan
---------

The core is about 1.6 times as high as it is wide, with the long edges west
and east, at 52% utilization (cells and macros over the core) at the
floorplan. Both streams enter on the west edge, north to south:
``s_axis_tdata[0..31]``, ``m_axis_tdata[0..47]``, then the sideband
(``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``,
``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``).
Clock, reset, BIST and scan pins are on the south edge.

The eight stripe-buffer macros stand in the east column, flush with the east
core edge, in four facing pairs: the upper macro of a pair faces its pins
south and the lower one north, across a channel of about 90 um that holds the
read registers, the pair mux and the checkers. The column-side registers run
along the column's west side. The four dose tables stand beside their lanes,
opposite the dose pins, each with its pins facing its lane. The accumulators
and grid builder fill the space between the lanes and the macro column. The
clock mux, ring and group gates are at the centre of the die.

Signals use Metal1 to Metal5. The supply grid has Metal1 followpins, Metal5
straps across the macros (joining their Metal4 supply pins) and at a wider
pitch over the logic, and TopMetal1 straps over the whole core. Each rail has
six TopMetal1 taps, three on the north edge and three on the south, at one
sixth, one half and five sixths of the width.
