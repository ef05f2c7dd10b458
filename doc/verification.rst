Verification
============

We verify ``piave_pec`` against a bit-exact reference model written from the
interface note. The model (``model/pec_model.py``) maps a sequence of input
beats, with reset and memory BIST as events, to the sequence of output beats.
Because the output order and content do not depend on timing, one expected
stream serves every backpressure pattern. ``model/gen_vectors.py`` writes the
vectors into ``tb/vectors`` from fixed seeds, and the testbench
``tb/piave_pec_tb.sv`` replays them at the ports and compares every output
beat.

Vectors
-------

The vectors are shared pattern libraries and one pair of files per run.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rows.hex``
     - 64 rows of 256 pixel beats: blank, full, random, sparse, blocks,
       lines, sine ramps, half planes, cell levels, fine edges, and two
       rows for the saturation cases (one full cell, one full pixel)
   * - ``stripes.hex``
     - stripe images, 32 row numbers each
   * - ``tables.hex``
     - dose table sets, 1,024 entries each (lane ``n`` at ``256n``)
   * - ``NAME_in.hex``
     - the run's records: literal beats, runs of stripe pixels or table
       writes, reset, BIST, scan shift, blanker and source settings, end
   * - ``NAME_out.hex``
     - the expected output beats, ``{tlast, tuser, tdata}``

An input record says whether its beat produces an output beat, so the bench
knows how many output beats the accepted input owes at any time.

Testbench
---------

The bench drives inputs and samples outputs at the falling edge of
``clk_pix``. Before the first reset the clock runs for four periods with
``rst_n`` high, so that the synchronized reset is a known 1 and its fall
reaches every register, including those behind a clock gate that stays
closed in reset. Without this, a simulation from a random start that
happens to begin with the synchronized reset at 0 never resets those
registers. All outputs come from registers, so the values seen there are
the ones that the next rising edge uses, and each transfer is booked when it
is decided. Every output transfer is compared with the next expected beat.
A beat that the blanker does not take must stay on the port unchanged.
After a reset, the output beats still owed by the earlier segment are
dropped: those received before the reset must be an exact prefix of the
expected stream. A memory BIST run drops nothing, because the block drains
every accepted beat before it tests the macros.

Checks made in every run:

- ``s_axis_tready``, ``m_axis_tvalid``, ``mbist_done`` and ``mbist_fail``
  low a quarter period after ``rst_n`` falls (before the next edge, since
  the assertion is asynchronous), while ``rst_n`` is low and for the first
  two edges after its release, and ``s_axis_tready`` high within four edges
  of the release
- ``mbist_done`` and ``mbist_fail`` low outside memory BIST
- no output beat beyond what the accepted input owes, and none for 64 cycles
  after the last expected one
- a watchdog: no transfer for 4,000 cycles, or more than 200,000 cycles in
  all, fails the run

The first record of every segment reads GEOMETRY, so a block built for
another column count fails at once with a message that names both counts.
A run passes when its last line is ``BENCH PASS``, and prints ``BENCH FAIL``
with the first failing beat (expected against received, with the dose beat's
row and position) otherwise.

Runs
----

The block is built with ``GRID_COLUMNS`` = 16, so a cell is 64 pixels wide
and holds 2,048 pixels, and the output buffer has 16 entries. The cycle
counts and times are for the RTL with the kit's SRAM models at 8.695 ns,
Verilator 5.046, one thread.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - findings
     - cycles
     - seconds
   * - ``+test=workload``
     - five stripes of varied pattern at full rate, four leaving as doses,
       with the recursion and the residual carried down the stripes; prints
       ``FIGURE stripe_cycles``, ``turnaround_cycles`` and ``grid_columns``
     - DR-2, DR-5
     - 42,195
     - 0.6
   * - ``+test=peak``
     - full coverage everywhere, tables from 0x1000 up and DOSE_SHIFT 0,
       so every lane clamps and the residual saturates; the functional peak
       power workload, whose window (``FIGURE power_from_ns``,
       ``power_to_ns``) runs from the second stripe's first beat to the
       last dose of the third, the stripes that leave as doses
     - 
     - 25,756
     - 0.45
   * - ``+test=backpressure +seed=1``, ``+seed=2``
     - random ``m_axis_tready`` drops from 5% to 70% (many of one cycle),
       stalls of 60 and 200 cycles, random ``s_axis_tvalid`` gaps, and reads
       between pixel beats
     - DR-1, DR-4
     - 24,429 and 24,262
     - 0.4 each
   * - ``+test=config``
     - every register after reset, register widths, writes to read-only and
       unmapped addresses, STATUS write, table readback; weights copied at
       beat 0 (writes just before and just after it); table and DOSE_SHIFT
       writes between dose beats on the entries that the next beat reads;
       excess above 65,535 (one full pixel) and a residual above
       ``2^24 - 1`` (one full cell for nine rows, 576 clamped pixels) with
       DOSE_SHIFT 0; reads while the output buffer is full (blanker stalled
       for 300 and 250 cycles)
     - DR-4
     - 20,357
     - 0.3
   * - ``+test=frames``
     - the first stripe after reset with the blanker stalled throughout,
       pixel beats dropped while waiting, configuration beats carrying
       ``tuser[1]`` and ``tlast`` (ignored), a misplaced frame start, an early
       and a missing ``tlast`` (SYNC_ERROR, sticky, cleared by a write), a
       new frame at beat 0 (residual and recursion restart,
       ``m_axis_tuser[1]``), a second stripe of the new frame that takes
       the first one's residual, and the flush with a zero-coverage stripe;
       ALPHA 224 and BETA 100 drive ``x`` and ``grid`` into saturation in
       two stripes whose doses are not clamped
     - DR-8
     - 42,505
     - 0.6
   * - ``+test=reset``
     - reset in mid-stripe with doses in flight and the blanker dropping
       (four cycles, the minimum), with reads in flight, and just after a
       stripe's last beat (during the grid build); a read, a table write and
       a read in the first cycle after the three resets; STATUS shows no
       valid stripe and the next stripe owes no dose beats
     - DR-8
     - 31,115
     - 0.5
   * - ``+test=bist``
     - memory BIST entered one cycle after the last accepted beat, with dose
       beats in flight and the blanker stalled; every accepted beat still
       leaves; ``mbist_done`` no earlier than 11,264 cycles and no later than
       1,024 after that; ``mbist_fail`` low; BIST_FAIL and BIST_ADDRESS read
       0; weights kept; beats dropped while waiting, then tables reloaded and
       traffic from a frame start; a second run entered in mid-stripe with
       the blanker dropping, which must pass again and leave BIST_FAIL and
       BIST_ADDRESS at 0
     - DR-7, DR-8
     - 42,633
     - 0.6
   * - ``+test=shift``
     - ``test_mode`` and ``scan_en`` high, ``scan_clk`` at 10 ns, random
       ``scan_in`` and stream inputs for 2,624 periods (656 shifts of each
       group); the four quiet outputs low, ``scan_phase`` low in reset and
       toggling in one period of four; the shift power workload, whose
       window holds the last 256 shifts of each group, after 400 have
       filled every chain with random data;
       then capture at 25 MHz: a reset release in test mode, ``s_axis_tready``
       high within four ``scan_clk`` edges, a GEOMETRY read whose response
       is held on the port, and ``rst_n`` taken low between two edges, which
       must drop ``s_axis_tready`` and ``m_axis_tvalid`` before the next
       edge; leaving test mode in the order of the interface note, then
       configuration and traffic
     - DR-9
     - 11,153
     - 0.26
   * - ``+test=concurrency``
     - the meeting points of the interface note's section on concurrent
       requests: a weight read next to its write, a table or DOSE_SHIFT
       write next to the lane that reads it, a STATUS write next to a sync
       fault, beats dropped while waiting for a frame start, a blanker stall
       at a stripe boundary, BIST entry during a transfer, registers across
       BIST, reset during BIST and during configuration reads, a second BIST
       request right after a run (``mbist_en`` low for two edges, then for
       one) with a frame start held on the input and with nothing offered,
       and the run's length with the pipeline empty; ALPHA at 0, each dose
       worked out from the input order
     - DR-1, DR-7, DR-8
     - 118,824
     - 4.5

All ten runs together simulate 383,000 cycles in 16.1 seconds on the RTL
(the sign-off's bench at b1a6efa, ``--only lock,design,bench,coverage,mutants``,
with a layout run taking 8 of the machine's 15 cores). They reach
99.6% of the RTL's lines and 99.7% of its branches. The lines not reached
are the fail branch of ``pec_mbist_check``, which needs a faulty macro. The
workload gives a stripe period of 8,220 cycles against 8,228 allowed and a
turnaround of 29 cycles against 36.

We also ran the nine runs on the synthesized netlist before scan insertion
(Verilator, cell models from the kit's Liberty), from three random starts.
They pass, at 0.5 to 2 seconds a run. Sign-off's gate-level check on its
own netlists has not been run yet.

The vectors are regenerated with
``python3 model/gen_vectors.py --variants`` and are the same on every run.
The bench builds with ``verilator --binary --timing`` and
``+define+FUNCTIONAL`` together with the kit's SRAM models, and runs from
the project root, for example
``obj/sim +test=backpressure +seed=2 +period_ns=8.695``.

Model variants
--------------

``gen_vectors.py --variants`` runs every test on thirteen altered models,
each a plausible design fault, and fails unless some test gives a different
output stream for each. The faults are: excess not clamped at 65,535,
residual wrapping at ``2^24``, residual or recursion carried across a frame
start, residual taken only in odd frames (a frame tag stuck at one value),
weights taken at the end of the stripe, grid wrapping at 4,096 instead of
saturating, truncating interpolation, table and DOSE_SHIFT writes applied
one beat late, ``tlast`` ignored, configuration sideband obeyed, frame
marker lost, and the valid flag kept through reset and BIST.

Mutants
-------

The sign-off groups lock, design, bench, coverage, mutants and goals
pass. The bench catches 28 of 30 mutants drawn over all modules and 18 of
20 in control logic (one more proved equivalent, four set aside as changes
of idle macro pins or scan mode). Survivors of earlier draws were answered
with tests, never with design changes:

- ``rst_n`` stuck at 1 in the test-mode reset bypass (``pec_reset_sync``)
  is caught by the capture part of ``shift``.
- A frame tag stuck at 1 (``pec_axis_in``) is caught by the second stripe
  of the new frame in ``frames``.
- A BIST sequencer that keeps counting operations between runs
  (``pec_mbist``) is caught by the second run in ``bist``. It starts that
  run out of step in one case of five, so the hold of the first run is
  set to 25 cycles, where it does.
- The reset synchronizer's second stage left unreset (``pec_sync``) is
  caught by the check a quarter period after ``rst_n`` falls in ``reset``.

The survivors, and why no port-level test reaches them:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - stripe-buffer read register bit never reset (``pec_sram_512x64``)
     - every user of the register (pair register, BIST checker) samples it
       only one edge after a read has loaded it, and the RTL has no scan
       chain to show the reset value
   * - ``~clear`` stuck at 1 in ``write_stage_valid`` (``pec_grid_builder``)
     - at BIST entry it lets one column state write through; the block then
       waits for a frame start, whose first stripe uses ``v'`` = 0 and
       rewrites every column state and grid entry before they are read
   * - second compare stage of the dose-table BIST sequencer stuck at 0
       (``pec_mbist``)
     - with fault-free macros the compare never fails, so skipping it
       changes no port; it needs a faulty dose-table macro
   * - dose table accessed in every idle cycle (``table_access`` stuck at 1
       in ``p8_access``, ``pec_dose_lane``)
     - the extra reads repeat the last address, and the multiplier and the
       read-response insertion sample the read register only one edge
       after their own read; what the fault breaks is DR-7 (an access next
       to a change of A_BIST_EN), which ``make test-bist-guard`` checks
       outside sign-off (below)

Not covered
-----------

- The DR-7 condition (no macro access on the edge before or after a change
  of A_BIST_EN) is outside the bench, which may not reach inside ``dut``.
  ``make test-bist-guard`` (``tests/bist_guard/run.sh``) checks it instead:
  it adds the check to a run-time copy of the kit's SRAM core model, runs
  the ``bist`` and ``reset`` runs of this bench on the RTL, and fails unless
  every one of the 12 macros saw A_BIST_EN change with both enables low on
  the edges on either side (4 changes a macro in the ``bist`` run). It
  fails on ``tests/cases/bist_guard_no_exit_guard.patch``, which drops the
  guard edge at BIST exit, while the bench itself still passes. It runs
  from a zero start only, and no run resets the block during BIST.
- The bench checks the output stream, and the cycles on which
  ``s_axis_tready`` is high only around memory BIST (at entry during a
  transfer, and at a second request right after a run) and through the
  stripe period and turnaround figures. A block that stalls the input more
  often than the interface note allows still passes, provided it meets
  those figures.
- Macro faults: the SRAM models are fault free, so only the all-pass result
  of BIST is checked here, and the failing branch of the BIST checker is
  never reached. The netlist BIST simulation (``tests/mbist_netlist``)
  plants a stuck bit in stripe-buffer macro 5 and in dose-table macro 10,
  and checks the flag and first failing address of each. It passes on the
  final netlist of run r16b (``runs/route_c16_mbist.txt``), as does the
  scan flush of all 16 chains (``runs/route_c16_scan_flush.txt``). On the
  synthesized netlist, which keeps its hierarchy, its fault paths must be
  given by hand.
- Scan chain contents, in shift and in capture (the RTL has no chains).
  Capture is checked for its reset and for one register read only.
- GRID_COLUMNS other than 16, since the bench may not override parameters.
  The model supports 32 and 64.
- ``mbist_en`` still high when a reset ends, and which beats the input
  buffer takes at a stripe boundary before the grid is ready.

Own checks
----------

Besides sign-off, the project runs checks of its own on the netlists and the
layout. Each fails when it cannot run, and each fails on a bad input of its
own in ``tests/cases``; ``tests/bad_inputs.sh`` runs them all on those inputs
and fails unless every one of them fails (``make test-bad-inputs-placed`` in
CI, ``make test-bad-inputs-final`` after the GDS).

.. list-table::
   :header-rows: 1

   * - check
     - judges
     - bad input
   * - ``scripts/floorplan_check.tcl``
     - utilization, outline, channels, table gap, layers
     - ``floorplan_bad.def``
   * - ``scripts/scan_groups.tcl``
     - flops per group within 1.5% at synthesis, groups per region placed
     - ``scan_groups_unbalanced.v``
   * - ``scripts/scan_chains.tcl``
     - 16 chains, each on one group's clock, lengths within 2% and within one
       flop in a group, every SCE from ``scan_en``
     - ``scan_chains_mixed.v``
   * - ``scripts/scan_select.tcl``
     - with SCE at 1 each scan flop's next state is SCD (the proof behind the
       shift mode's false path to D pins)
     - ``scan_flop_takes_d.lib``
   * - ``scripts/gate_enables.tcl``
     - with SCE at 1 each functional clock gate's output is its clock, and
       every SCE is driven from ``scan_en`` through buffers (the proof behind
       the shift mode's false path to the gates' enables)
     - ``gate_ignores_test.lib``, ``gate_enable_logic.tcl`` (an AND gate on
       one entry gate's SCE)
   * - ``scripts/clock_report.tcl``
     - skew per clock, mode and corner within 0.6 ns over registers and macro
       clock pins
     - ``clock_late_macro.tcl`` (four delay cells before one SRAM's clock)
   * - ``scripts/ir_map.py``
     - reads every line of sign-off's drop files into the maps
     - ``ir_voltage_bad.csv``
   * - ``tests/scan_flush``
     - a pattern through every chain on the final netlist
     - ``scan_flush_bypass.tcl`` (chain 9 one flop short)
   * - ``tests/mbist_netlist``
     - BIST flag and first failing address with a planted fault
     - ``mbist_wrong_macro.txt``
   * - ``tests/bist_guard``
     - DR-7 on every macro in the RTL runs
     - ``bist_guard_no_exit_guard.patch`` (run by hand)
   * - ``tests/interface_cases.sh``
     - each check of the bench's concurrency run fails on an RTL copy that
       breaks its outcome (``make test-interface-cases``, about 20 minutes)
     - ``interface_*.patch``, 12 cases
   * - ``tests/xprop``
     - no control output unknown after reset in func, capture and shift,
       four-state (Icarus), on the RTL and on the final netlist
     - ``xprop_skid_count_no_reset.patch``, ``xprop_reset_open.py``
   * - ``scripts/check_lef.tcl``
     - the abstract's pins by edge, obstructions, supply taps, and a
       placement in a generated top
     - ``views_lef_pin_off_edge.tcl``
   * - ``scripts/compare_model.tcl``
     - each corner's timing model against the block's own timing at the
       ports, within 10 ps
     - ``views_model_arc.tcl``

The shift mode's false path to the enables (GATE) of the functional clock
gates rests on ``scripts/gate_enables.tcl``, as the false path to the D pins
rests on ``scripts/scan_select.tcl`` and ``scripts/scan_chains.tcl``. The
script reads the gate cell's statetable and output function from the Liberty
file, finds the states that the latch can hold once its clock has been low
with SCE at 1, and checks in each of them that GCLK equals CLK for both values
of GATE. It then follows each gate's SCE back through cells that the Liberty
file describes as buffers or inverters. It fails if an SCE does not reach the
``scan_en`` port that way with an even number of inverters, and if the
exception's query (cells ``sg13g2_slgcp*``, pin GATE) does not pick exactly
the gates that it proves. It runs on the placed database in ``make checks``
and on the final one in ``make check-scan-chains``. On run r21's final
database it proves 247 gates, each driven through 8 to 23 buffers and no
inverter. The 16 gates without a test pin (the four group gates and the twelve
SRAM clock gates) stay timed. Like the mode's static timing, the proof does
not cover the cycle in which ``scan_en`` changes. Capture mode keeps the
enable paths timed. With the exception, sign-off's shift setup on run r21 went
from -2.37 ns (3 endpoints, all entry gate enables) to +3.85 ns at the slow
corner, now limited by a ring register to a group gate's enable.

The clock report judges skew at nominal delays (derates at 1) and over each
clock on its own; it shows, but does not fail, a macro clocked after its
read registers. The IR map judges nothing: sign-off's ``ir`` check does.
