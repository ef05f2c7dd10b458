Run p1: memory BIST at a quick second request
=============================================

A beat that the block took as memory BIST was requested again right after
a run was not carried out before the test started: with ``mbist_en`` low
for one or two edges between the runs, a frame start taken at the request
survived the run, and the run came one or two edges early. This record
holds the mend's checks on the RTL and the new run that lays the mended RTL
out (run p1), with n1's figures (README at 409a85b) beside p1's. p1 had not
reached its final database when this record was written (section State),
so the mended RTL is not signed off.

The fault and the mend
----------------------

After a run, the state goes from DONE to DESELECT at the second edge after
``mbist_en`` falls and from DESELECT to IDLE at the third, whatever
``mbist_en`` holds. With ``mbist_en`` high again by then, IDLE goes to DRAIN
at the fourth edge, and at that same edge the ``s_axis_tready`` register
loads 1, since ``bist_hold`` is low in IDLE. ``pipeline_idle`` is a
register loaded at each edge from the input's idle signal, which counts a
low ``s_axis_tready`` as idle, so at the fourth edge it was loaded from a
cycle in which ``s_axis_tready`` was still low and reads 1: DRAIN left at
the fifth edge, the edge that takes the beat.

fc1165f adds one register to pec_mbist, ``hold_before``, which holds
``bist_hold`` of the previous edge; DRAIN leaves only when
``pipeline_idle`` and ``hold_before`` are both high. In DRAIN,
``hold_before`` is high only when the state was already DRAIN in the
cycle before, so ``s_axis_tready`` was loaded low at the last edge and
``pipeline_idle`` counts the last beat that the input could take. On an
entry from the functional mode with ``s_axis_tready`` high before it,
``pipeline_idle`` reads 0 in the first two DRAIN cycles anyway, and
``hold_before`` is high from the second, so the run length there is
unchanged (11,274 edges with the pipeline empty, first run of each
``check_bist_repeat``).

Checks on the RTL
-----------------

Verilator 5.046, the bench's concurrency run with ``check_bist_repeat``
(b1a6efa), on the mended RTL and on the RTL before the mend:

::

    mended:  second BIST request after 2 low edges: a run of 11274 edges with the pipeline empty
    mended:  second BIST request after 1 low edges: a run of 11275 edges with the pipeline empty
    mended:  16554 input beats, 8306 output beats checked in 118824 cycles
    mended:  BENCH PASS
    before:  expected read response address 0x808 data 0x0002 (tdata 0x000008080002)
    before:  got      read response address 0x808 data 0x0000 (tdata 0x000008080000)
    before:  frame start at a second BIST request after 2 low edges: output beat 8300 is not the one owed in stream order
    before:  BENCH FAIL

Two more runs of the RTL before the mend, on copies of the bench outside
the repository: without the STATUS read right after the run, the STATUS
read after three pixel beats without a frame start fails the same way
(0x0000 for 0x0002); without the frame start part, the run-length check
fails ("mbist_done rose at edge 11272 after mbist_en, not 11274"). On the
mended RTL, a copy of the bench with ``mbist_en`` low for 3, 4, 5 and 6
edges passes, with runs of 11,274 edges each and the frame start carried
out.

make test-interface-cases: the RTL passes and each of the 12 bad inputs
fails at its check, tests/cases/interface_bist_quick_request.patch (DRAIN
on ``pipeline_idle`` alone) among them. make test-bist-guard passes, and
fails on its bad input (tests/cases/bist_guard_no_exit_guard.patch, run by
hand). make test-xprop-rtl passes and catches its bad input. ``signoff run
signoff/piave_pec.toml --only lock,design,bench,coverage,mutants`` on the
mended RTL: all five pass, with the same four surviving mutants as before
(8, 18, 90 and 111; 90's line in pec_mbist.sv moved to 189).

Run p1
------

``make final FLOW_CORES=8`` in a clean clone of fc1165f with an empty
build folder (a link to a new folder under /var/cache), from 19:44 UTC.
Of the flow's inputs only rtl/pec_mbist.sv differs from n1's, so every
stage was built again. Figures from the flow's logs (slow corner for
setup, both corners for hold):

- Synthesis to the tree: the chain table has 16 chains (the register
  ``u_mbist/hold_before`` is scan-stitched like every other flop). After
  the tree stage, setup +0.625 ns and hold +0.041 ns on the placement
  estimate (k1: +0.663 and +0.033 ns).
- Global route (20:06): no overflow on any layer (GRT-0096: 0 / 0 / 0,
  19.81% usage), no GRT-0115 in the log. The repair at global route took
  setup from -0.456 to -0.110 ns and hold to +0.050 ns; after it, the
  channel rule moved 2, 3, 0 and 1 cells that join two channels to the
  column's west side and 9, 0, 4 and 1 BIST cells out of the channel
  mouths, and the stage's report then reads -0.713 ns at one endpoint,
  the enable of ``u_axis_out/g_entry[13].u_entry_gate``, and -0.126 ns at
  the next (``u_grid_builder/v_value[11]``); hold +0.041 ns. On the
  placement estimate the same enable path has +1.815 ns: its last gate, a
  nor2_1, drives 0.107 pF (slew 1.365 ns), which the global route's wires
  make slower. k1 read -0.106 ns at global route.
- Detailed routing (20:08 to 22:44): 0 violations after 19 iterations;
  the antenna rounds found 41, 4 and 1 antenna nets and routed again to
  0 violations each time.
- The routed database on its own extraction (eco_rounds.txt, row 0):

::

    round      wns       tns     hold  slew   cap   cells   nets    drc antenna
    0       -0.969    -6.393   -0.135    18     2       -      -      0      1

  n1's row 0 read -1.141, -3.719, -0.112, 13, 4, 0 and 0.
- The ECO's rounds (eco_rounds.txt; each row holds the figures of the
  round's input on its own extraction, then what the round changed and
  the router and antenna violations that it left):

::

    round      wns       tns     hold  slew   cap   cells   nets    drc antenna
    0       -0.969    -6.393   -0.135    18     2       -      -      0      1
    1       -0.969    -6.393   -0.135    18     2      78   1270      0      0
    2       -0.168    -0.572    0.048     1     0       8     35      0      0
    3        0.063     0.000    0.049     0     0       2     13      0      0
    4        0.062     0.000    0.044     0     0       2     13      0      0
    last     0.063     0.000    0.050     0     0       -      -      -      -

  Round 1's detailed routing reached 0 violations at 23:42, found 4
  antenna nets and routed them again (0 left, 23:57). Round 2 read the
  stripe buffer's column registers of group 3 at -0.168 ns (the same
  class as n1's -1.141 ns) and routed clean at 00:36. Round 3 reads round
  2's output at setup +0.063 ns, TNS 0, hold +0.049 ns, no slew or
  capacitance miss ("FLW-0934 ECO round 3, on the extracted wires: ...
  0.063 0.000 0.049 0 0") and changes 2 cells on 13 nets; rounds 3 and 4
  gain nothing (+0.062 and +0.063 ns). eco_choice.txt: "chosen: round 2"
  (setup +0.063 ns, TNS 0, hold +0.049 ns, no slew, capacitance, router
  or antenna violation, no failing figure), at 01:00 UTC. n1's ECO ended
  at +0.083 ns and +0.051 ns.

A macro clocked after its read registers
----------------------------------------

The ECO's rounds report ``u_stripe_buffer/u_sram7`` clocked after its
earliest read register on the routed wires (FLW-0986, slow corner): lead
-0.119 ns at round 1, -0.117 ns at round 2 and -0.116 ns at round 3
(clock 4.576 ns). n1's u_sram7 led by 0.311 ns on its routed wires before
the ECO's delay buffers. The tree stage's balance (flow/clock_balance.tcl) had left
its gate where it was (FLW-0964: latency 4.787 ns, earliest read 4.891
ns, so the lead of 0.104 ns on the placement estimate met the 0.10 ns
asked, and the gate was moved up by 0.000 ns; n1: moved up by 0.303 ns).
The routed wires made the macro's clock 0.22 ns later against its read
registers than the estimate, more than the shifts of -0.095 to +0.155 ns
seen on j1. The ECO's macro repair (``early``) only puts delay buffers
ahead of a macro clocked too early, so nothing mends this one. If the
final database keeps it, the project's clock report fails its macro order
check on p1; a margin on the estimate that covers this shift, or a repair
that moves a late macro's gate up the tree on the routed database, is the
change that the layout then needs.

The project's clock report (scripts/clock_report.tcl, func mode, slow
corner) on round 2's output, 5_4_eco2.odb with its slow extraction, run
by hand before the ECO had ended:

::

    CLOCK clk_pix (period 8.695 ns)
      pins 5491 (5479 registers, 12 macro clock pins)
      latency min 3.557, mean 3.797, max 4.172 ns, skew 0.615 ns
      earliest:
        3.557  u_stripe_buffer/u_sram7/g_read_group[3].g_bit[11].read_bit$_DFF_PN0_/CLK
      latest:
        4.172  u_accumulator/g_column[13].density_column_value[15]$_DFF_PN0_/CLK
      macro                                latency  reads read min read max macro - read min reads before macro
      u_stripe_buffer/u_sram7/u_macro        3.668     64    3.557    3.823           +0.111 16
    FAIL: clk_pix skew 0.615 ns exceeds 0.600 ns

(the other 11 macros lead their earliest read register by 0.045 to 0.187
ns). One read clock, that of u_sram7's group 3 (16 registers), is the
clock's earliest: it sets both the skew (0.015 ns over the 0.6 ns limit)
and the macro order (u_sram7 0.111 ns after those 16 registers). The
4.172 ns end is an accumulator column. So p1 does not pass the project's
clock report at round 2, while the ECO's timing figures pass; the mend
that this points to is a later clock for that one read group (about 0.12
to 0.15 ns, which keeps the latest pin where it is), to be judged on the
setup of the paths that those registers launch.

The final database
------------------

The ECO ended at 01:00 UTC with round 2's output chosen, and the final
stage wrote 6_final.odb and 6_final.gds at 01:01. Then, in the same clone
(fc1165f; no stage input changed since), two checks by hand:

- ``signoff run signoff/piave_pec.toml --only
  slack,clocks,electrical,corners,parasitics --out build/signoff/p1-partial``:
  all five pass (slack 78 of 78 items, clocks 20 of 20, electrical 37 of
  37); "figures: period_ns=8.695 setup_slack_ns=0.062627
  hold_slack_ns=0.049459". This is not a sign-off: the other checks
  (DRC, LVS, power, IR, equivalence, gate-level bench and the rest) did
  not run.
- ``make clock-report`` fails at the slow corner in func, mbist and
  capture (skew 0.615 ns against 0.6), passes at the typical and fast
  corners and in shift (build/clock_report/summary.txt):

::

    func     slow   clk_pix       5491    3.557    4.172    0.615 FAIL
    func     typ    clk_pix       5491    2.241    2.641    0.399 PASS
    func     fast   clk_pix       5491    1.496    1.793    0.298 PASS
    capture  slow   scan_clk      5479    4.247    4.862    0.615 FAIL
    u_stripe_buffer/u_sram7/u_macro        3.668     64    3.557    3.823           +0.111 16

  The skew's early end is u_sram7's group 3 read clock, as on round 2's
  output above (the final database is that output with fill), and
  u_sram7 is clocked 0.111 ns after those 16 read registers. The report
  prints the macro order without failing on it; the README's table holds
  every macro to "no later than their read registers", which u_sram7
  misses here.

Pictures: runs/route_p1_layout.png and runs/route_p1_congestion.png, the
final stage's report pictures, resized.

The mend: clock the early read group later, and the early macros too
-------------------------------------------------------------------

Readings on p1's final database with the project's clock report
(scripts/clock_report.tcl, func and capture modes, slow corner, the slow
extraction), with delay buffers (sg13g2_buf_4, at the gate, the new nets
on the placement estimate) put in by its CLOCK_EDIT hook:

- One buffer ahead of the gate of u_sram7's group 3 read registers
  (``u_stripe_buffer/u_sram7/g_read_group[3].u_read_gate``): capture
  passes (scan_clk 4.309 to 4.862 ns, skew 0.554 ns), but func still
  fails at 0.608 ns. The clock's early end is then u_lane3's macro clock
  pin (3.564 ns), with u_sram6, u_sram4, u_sram5, u_lane2 and u_lane1 at
  3.568 to 3.594 ns: the macros themselves. Two buffers: the same 0.608
  ns, u_sram7 then leads by 0.044 ns.
- With one buffer ahead of that read gate and one ahead of the macro
  gates of u_lane3, u_sram6, u_sram4 and u_sram5: skew 0.589 ns (early end
  u_lane2, 3.583 ns); adding u_lane2: 0.578 ns (early end u_lane1, 3.594
  ns, then the grid builder's stage registers at 3.618 ns), but u_lane2 is
  then clocked 0.006 ns after 3 of its read registers.
- The setup slack of the paths that those read registers launch is large:
  3.47 ns at u_sram7's group 3, 1.70 ns at u_lane2's, 1.78 ns at u_lane3's
  and 3.14 ns at u_sram6's (func mode's constraints with their derates, slow
  corner).
- The delay of one buffer ahead of a lane table's gate at the slow corner:
  u_lane3 +0.101 ns with sg13g2_buf_4 and +0.068 ns with sg13g2_buf_8;
  u_lane2 +0.121 and +0.089 ns; u_lane1 +0.125 and +0.093 ns.

Why the flow left the macros early: its ``early`` repair stops at a lead
of 0.10 ns (the tree stage's), and on p1's routed wires u_lane3 led by
0.132 ns, u_lane2 by 0.117 ns and u_lane1 by 0.087 ns, so one buffer of
about 0.10 ns would have taken each below it (FLW-0986 in every round of
p1: 0 delay buffers). u_lane1's and u_lane2's read registers are clocked
by the stagger group clocks, ungated, with other registers on the same
leaves, so they cannot be delayed alone.

The change (c1af693), in flow/eco_macro_clock.tcl, flow/route_eco.tcl and
the default ``PEC_ECO_REPAIRS``:

- ``early`` keeps a lead of 0.02 ns (was 0.10; the flow's and the clock
  report's extractions differ by about 0.011 ns) and, where
  sg13g2_buf_4 would take the lead below it, tries sg13g2_buf_8, which
  delays less, before it gives up.
- A new repair, ``late``, after ``early``: a macro that leads its
  earliest read register by less than 0.02 ns gets one delay buffer
  ahead of each gate of its read registers clocked earlier than the
  macro plus that lead, and is measured again, up to three times. Only a
  gate whose every register reads that macro is delayed (the stripe
  buffer's read groups; the lane tables' read registers have none), and a
  buffer that would clock one of its registers later than the latest
  register less 0.05 ns comes out again.

The repair's first half of round 1 on p1's routed database (5_4_eco0.odb
and its extraction, the round script up to the drive repair, run by hand
in a clone with p1's build folder, lead 0.03 ns asked of ``late``):
``early`` put one buffer ahead of u_lane2, u_lane3, u_sram0, u_sram1,
u_sram4, u_sram5 and u_sram6 (flow's clock 4.466 to 4.538 ns before,
leads 0.024 to 0.066 ns after), and ``late`` put two buffers ahead of
u_sram7's read gates, taking its lead from -0.119 to +0.042 ns. u_lane1
(lead 0.087 ns) kept its clock: sg13g2_buf_8 too would take its lead
below 0.02 ns.

Run p2
------

``make final FLOW_CORES=8`` in a clean clone of c1af693 whose build folder
was a copy of p1's (under /var/cache). Between fc1165f and c1af693 only
the bench, documents, records and the ECO's inputs (flow/eco_macro_clock.tcl,
flow/route_eco.tcl; flow/flow.mk's default ``PEC_ECO_REPAIRS``) changed,
so every stage's input stamp up to detailed routing was unchanged and
make rebuilt from the ECO on: p2's stages from synthesis to detailed
routing are p1's, made from an empty build folder. The ECO ran from 02:15
to 03:42 UTC, the final stage to 03:45.

The ECO's rounds (eco_rounds.txt):

::

    round      wns       tns     hold  slew   cap   cells   nets    drc antenna
    0       -0.969    -6.393   -0.135    18     2       -      -      0      1
    1       -0.969    -6.393   -0.135    18     2     127   1349      0      0
    2       -0.226    -0.749    0.041     0     0       9    124      0      0
    3        0.061     0.000    0.050     0     0       0      0      0      0
    4        0.061     0.000    0.050     0     0       0      0      0      0
    last     0.061     0.000    0.050     0     0       -      -      -      -

- Round 1, as in the first half tried by hand above: "FLW-0991 ECO round
  1: 7 delay buffers put in ahead of macro clock gates", "FLW-0944 ECO
  round 1: 2 delay buffers put in ahead of read register clock gates"
  (u_sram7: lead -0.119 to +0.042 ns), then 9 drivers resized and 8
  buffers for slew and capacitance, the size and hold repairs; 127 cells
  and 1,349 nets; detailed routing to 0 violations, no antenna net.
- Round 2 read -0.226 ns (TNS -0.749 ns), hold +0.041 ns, and changed 9
  cells on 124 nets, to 0 router and antenna violations.
- Rounds 3 and 4: "FLW-0933 ECO round 3: nothing to change; the input
  database stands." (their router and antenna columns are not measured,
  as the README's Open says). eco_choice.txt: "chosen: round 2" (setup
  +0.061 ns, TNS 0, hold +0.050 ns, no slew, capacitance, router or
  antenna violation). The copied build folder still held p1's
  eco3_drc.rpt and eco3/eco4 antenna logs, which p2's rounds 3 and 4
  did not write and the choice does not read.
- Macro leads on the chosen database (FLW-0943 of round 3, flow's
  extraction, slow corner): 0.011 (u_lane3) to 0.143 ns (u_sram3);
  u_sram7 0.041 ns. Rounds 2 and 3 warn that u_lane3 (0.011 ns) and
  u_lane2 (0.020 ns) lead by less than 0.02 ns and that their read
  registers share the stagger group gates (FLW-0940, FLW-0942); the
  ``early`` repair had put one buffer ahead of each at round 1, when their
  leads read 0.026 and 0.024 ns on the placement estimate of the new nets.

``make clock-report`` on 6_final.odb (build/clock_report/summary.txt):
every clock passes at every corner.

::

    func     slow   clk_pix       5491    3.594    4.171    0.577 PASS
    func     typ    clk_pix       5491    2.262    2.640    0.377 PASS
    func     fast   clk_pix       5491    1.515    1.794    0.279 PASS
    shift    slow   shift_clk3    1356    4.311    4.834    0.523 PASS
    capture  slow   scan_clk      5479    4.311    4.862    0.551 PASS

The early end at the slow corner is u_lane1's macro clock pin (3.594 ns),
then the grid builder's stage registers (3.619 ns); the late end is still
accumulator column 13 (4.171 ns). p1: 0.615 ns. At the slow and typical
corners every macro is clocked before its earliest read register (slow:
u_lane3 by 0.011 ns, u_lane2 by 0.019 ns, u_sram0 by 0.027 ns, the others
by 0.037 to 0.137 ns). At the fast corner three stripe-buffer macros are
clocked after some of their read registers:

::

    macro                                latency  reads read min read max macro - read min reads before macro
    u_stripe_buffer/u_sram6/u_macro        1.570     64    1.565    1.615           +0.006 13
    u_stripe_buffer/u_sram7/u_macro        1.574     64    1.566    1.661           +0.008 16
    u_stripe_buffer/u_sram4/u_macro        1.586     64    1.586    1.691           -0.000 0
    u_stripe_buffer/u_sram5/u_macro        1.587     64    1.583    1.693           +0.003 7

The ECO measures the leads at the slow corner only, and the leads differ
between corners: u_sram7 leads by 0.039 ns at the slow corner, by 0.008 ns
at the typical one, and trails by 0.008 ns at the fast one; u_sram6 by
0.037, 0.009 and -0.006 ns. Why the fast corner moves these macros against
their read registers was not traced path by path. The report prints
this without failing on it (its verdict is the skew); the plan's rule
"the macro clock arrives no later than that register's clock" is a setup
budget of the stripe-buffer read at the slow corner, where it holds, but
the README's target holds it at every corner, and there p2 misses it by
up to 0.008 ns. Measuring the leads at the fast corner too, in both
macro repairs, is the next change.

Sign-off of p2
--------------

In the same clone pulled to 379bf87 (records only since c1af693), ``make
signoff FLOW_CORES=8`` from 04:09 UTC: every stage's input stamp was
unchanged, so it rebuilt nothing of the flow.

- The target's sign-off run: "SIGNOFF PASS piave_pec-peak: 29 passed; not
  applicable: frozen, rebuilt, levels, faults, record", with "figures:
  ... synth_cells=31843 ... cell_area_um2=7.6564e+05
  wire_length_um=3.1109e+06 power_mw=37.163 period_ns=8.695
  setup_slack_ns=0.061153 hold_slack_ns=0.050184 timed_endpoints=63992
  exceptions=19 excepted_endpoints=27709"; runs/signoff.csv is that run's
  record. Setup +0.061 ns at func and mbist, slow corner
  (``u_stripe_buffer/g_column_group[0].column_odd`` to its column bit 8);
  hold +0.050 ns at the fast corner; port skew 0.107 ns at the slow
  corner; clock slew 118.77 ps (u_mbist/mbist_fail); IR drop VDD 0.638%,
  VSS 0.719% (7.76 mV) at 37.16 mW; 29,474 cells. ``mbist_en``'s register
  (timing/func/CORNER/sta.tsv): setup +2.686 ns at the slow corner, hold
  +0.144 ns at the fast corner.
- The shift workload (``--only power,ir``): 30.01 mW, VDD 0.431%, VSS
  0.492% (5.32 mV).
- ``signoff run signoff/piave_pec.toml --release --out
  build/signoff_release``, started beside the target's run at 04:09,
  failed on its record check alone, since runs/signoff.csv then still
  held n1's figures: "fail excepted_endpoints: 27709, recorded as 27700".
  Run again after the target's run had written p2's record (04:42):
  "SIGNOFF PASS piave_pec-peak: 30 passed; not applicable: frozen, rebuilt,
  levels, faults" (04:42 to 05:04).
- Every own step of the target passed ("every step passed", 05:48 UTC):
  the IR maps (worst drop 7.763 mV, 0.719%, VSS, peak workload, at x
  280.32 um, y 956.34 um), the placement checks, the scan groups per region
  placed and final (the fullest, region 2,0 of 109 flops, 33.9% in group 0),
  the chains (339 to 341 flops, spread 0.59%) and clock gate test pins, the
  clock report (as above), the BIST guard, the scan flush at zero delay and
  with the slow and fast SDF (16 of 16 chains), memory BIST on the netlist
  (11,274 cycles; planted faults found in macro 5 at address 300 and macro
  10 at address 77), the four-state runs on the RTL and the netlist, the
  12 interface cases (each caught), the bad inputs on the final database,
  the reset's assertion bound (3.694 ns at the slow corner to the latest of
  5,479 reset pins, against 4.6 ns), the views (524 access points, no pin
  without one; each corner's models within 10 ps of the block's STA) and
  the integration tables (doc/generated, run "p2").

Excerpts: runs/route_p2_paths.txt (scripts/path_excerpt.py on the target's
sign-off run), runs/route_p2_clock.txt, runs/route_p2_scan.txt,
runs/route_p2_reset.txt, runs/ir_p2_*.png (make ir-maps, resized),
runs/route_p2_layout.png and runs/route_p2_congestion.png (the final
stage's pictures, resized).

State
-----

p2 is signed off and every own step passes. Open: the macro clock order
at the fast corner (u_sram7, u_sram6 and u_sram5 clocked 0.008, 0.006 and
0.003 ns after some of their read registers), which the ECO's repairs do
not measure; and a single ``make signoff`` from an empty build folder at
the head, which p2, built on p1's stages, is not.
