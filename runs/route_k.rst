Run k1 and experiment xf: slow clock nets get buffers for their far sinks
========================================================================

Run j1 (runs/route_j.rst) left one sign-off miss, a clock slew of 166.93
ps at the typical corner on u_mbist/mbist_fail, and two misses of the own
clock report: clk_pix skew 0.605 ns at the slow corner, and u_sram5 and
u_sram2 clocked 0.005 and 0.023 ns after some of their read registers.
Experiment xe showed that a buffer for far registers mends the slew, but
applied to every leaf it put in 171 buffers and cost hold.

Experiment xf
-------------

On a copy of j1's build folder from its placement, the clock tree stage
at fe957d3's rules, run three times while the rules were written, at 8
threads; then global route at 4 threads.

Rule 1, slow clock nets (flow/clock_leaf_span.tcl, pec_buffer_slow_clock_nets).
The slew is measured at every clock pin of a register or clock gate at
the slow corner on the placement estimate. A buffer-driven clock net with
a pin over 0.22 ns gets a buffer of its driver's cell for its far sinks
(beyond 250 um from the driver, or beyond half the distance to the
farthest sink), fed from the driver's input net. The step runs after the
latency balance, and again on the legal placement after the timing
repair. On the tree stage of j1 the tool's log and a later reading of the
saved database agreed (mbist_fail 0.336 ns both), which sets the target:
0.22 ns at the slow corner stands for about 110 ps at the typical corner
by j1's ratio (0.336 to 0.167 ns).

- After the balance: 6 nets over 0.22 ns, 7 buffers; among them j1's
  clknet_4_5_0_clk_group[3]_regs (0.336 ns, one of four BIST registers
  beyond 243 um) and clknet_leaf_10_clk_group[1] (0.336 ns, the read
  gates of the stripe buffer).
- On the legal placement: the first form read the slews without a full
  timing update and found no net, while the saved database read 0.288 ns
  at u_sram6's macro clock gate; with a full update first (the step now
  calls report_worst_slack), the legal placement found that net
  (clknet_leaf_10_clk_group[3], the gate 811 um from the leaf buffer that
  the macro balance had moved it to) and gave it a buffer. That form is
  committed.
- Worst clock pin after the stage: 0.214 ns at the slow corner
  (u_sram7's macro clock gate); j1's tree stage had 7 pins over 0.25 ns.

Rule 2, the macro lead (flow/clock_balance.tcl). The delay buffers ahead
of a macro's clock gate were counted to the nearest buffer delay, which
left u_sram2 and u_sram5 with leads of 0.056 and 0.090 ns on j1's
estimate; they were late by 0.023 and 0.005 ns on j1's routed wires. The
count is now rounded down, so the lead on the estimate stays at least
0.10 ns: u_lane1, u_sram2, u_sram6 and u_sram7 got no delay buffer
(j1: one each) and u_sram5 one (j1: two). On j1's routed wires the leads
moved by -0.095 to +0.155 ns against the estimate (u_sram7 +0.155 ns),
so the earliest macro may set the skew; run k1 shows it.

Figures after the tree stage (flow log, placement estimate, slow corner
for setup, both corners for hold): setup +0.663 ns, hold +0.033 ns (j1
+0.621 and +0.048 ns; the form without the full update read hold -0.109
ns on scan paths into u_sram7/read_pending and u_sram6/read_pending).
Global route: no gcell over capacity, no GRT-0115 in the log (j1: three),
setup -0.106 ns, TNS -0.169 ns on three grid builder registers, hold
+0.021 ns (j1 at global route: -0.020, -0.020 and -0.065 ns); the slew
misses at global route are macro address pins, as on j1, which the ECO's
drive repair mends. Detailed routing was not run on xf; run k1 takes the
rules through the whole flow.
