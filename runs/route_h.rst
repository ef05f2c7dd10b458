Run h1 and its experiments: long clock leaves, macro clock lead and slew on the routed wires, the ECO through a whole sign-off
=============================================================================================================================

Run g2 (runs/route_g.rst) left, on its routed wires: setup -0.735 ns on six
stripe-buffer column registers, 11 slew and 2 capacitance pins at the slow
corner, a clock slew of 178.28 ps at the typical corner on one 743 um clock
leaf, and u_lane1's table clocked 0.022 ns after three of its read
registers. Run g3 (the same flow with the ECO on) was stopped in its first
ECO round's routing at 95 violations. This record takes each cause in
turn, then the whole run h1.

Experiments
-----------

Each ran on a copy of a run's build folder, with the flow's own scripts
run by hand; figures are the flow's timing on the per-corner extraction
unless named otherwise.

diag, g3's first ECO round again, 8 threads (g3's thread count), on a copy
of g3's build folder, with the router's passes limited to 9 to obtain its
report. It repeated g3 exactly (104 cells changed, 285 nets, the same
violation counts pass by pass). Passes 7 and 8 (the router's "guides
tiles" passes) took 7 minutes each at 95 violations, and pass 9
("stubborn tiles") took 15 minutes and left 1: a Metal2 short between VSS
and u_stripe_buffer/_0410_ at (754.5, 1500.5) um. g3 was stopped in that
ninth pass; its routing had not stalled, it was in its slowest passes.
One short with VSS was left, which the router's passes do not remove.

t1, the clock tree stage with long leaves split (flow/clock_leaf_span.tcl),
4 threads, on g2's placement. The tree builder clusters a clock gate's
registers by count, and a gate's write-data registers lie under macro pins
along a whole channel. The new step gives each leaf whose sinks spread over
more than 500 um (half perimeter) a second buffer of the same cell, fed
from the leaf buffer's input, and moves each buffer to the middle of its
half, ahead of the latency balance. It split 32 leaves. After the tree
stage setup +0.521 ns and hold +0.048 ns on the estimate; after global
route setup -0.022 ns and hold +0.036 ns, g2's figures. Taken (c22b8b0).

mtest, on g2's routed database and extraction (4 threads, no routing):

- The macro leads read by the flow's timing: u_lane1 -0.023 ns, u_sram7
  +0.227 ns, where the own clock report on sign-off's parasitics read
  -0.022 and +0.216 ns. The ECO can judge the macro clocks.
- Driver resizing took slew and capacitance from 11 and 2 to 1 and 0; the
  one left was u_sram4's data input A_DIN[24] (limit 0.595 ns) on the
  buf_16 repeater u_stripe_buffer/wire14320, which has no larger size. A
  buffer at that pin, driving it alone, took it to 0 and 0 (e111449).
  The hold repair ran after these edits without EST-0104.

e2, on a copy of g3's build folder (g2's routed database), 4 threads, the
ECO with macro, drive, size and hold repairs of de859f3/e111449:

- Round 1: the first form of the macro repair put a buffer ahead of the
  gates of u_lane1 (lead -0.023 ns) and u_sram1 (+0.007 ns); 4 drivers
  resized and one pin buffer (slew and capacitance); the size repair took
  setup from -0.735 to +0.100 ns on its estimate by resizing 6 cells; 45
  hold buffers. 114 cells changed, 591 nets routed again. Routing went
  from 3,832 violations to 1 in 8 passes and kept that one through pass
  20: a Metal3 short between VSS and u_stripe_buffer/net11656 at
  (1553.18, 1243.52) um. Two antenna rounds put in 33 and 2 diodes.
- Round 2 read, on round 1's extraction: setup -0.390 ns, TNS -0.390 ns,
  hold -0.255 ns, slew 0, capacitance 2; u_lane1's lead -0.154 ns and
  u_sram1's -0.565 ns. A buffer ahead of a late macro's gate clocks it
  later still: the repair had the wrong sign. Stopped.

The macro repair now takes out delay buffers that the clock tree stage
put ahead of a late macro's gate (a370f28). On g2's database it took out
one ahead of u_lane1 (lead -0.023 to +0.112 ns on the placement estimate
of the changed net) and one ahead of u_sram1. The single short that both
diag and e2 kept was to be mended by routing its signal nets again from new
guides, at most twice (5d7e260); on h1 it made the count grow, and it
was taken back out (below).

Run h1
------

``make signoff`` from an empty build folder in a clean clone of c22b8b0,
the flow at 8 threads. The stages up to detailed routing ran once; their
inputs did not change after c22b8b0, and the ECO and sign-off stages were
started again in the same folder at later commits, as named below.

- Clock tree stage: 32 leaves split, 17 clock nets that joined two
  channels got 18 buffers; register latency 4.548 to 5.364 ns before the
  balance and 4.591 to 5.256 ns (registers and macros) after it, on the
  estimate; setup +0.521 ns, hold +0.048 ns.
- Global route: no overflow, and no GRT-0115 in any of the stage's
  incremental routes (g2 and t1 had them); setup -0.003 ns, hold +0.017
  ns.
- Detailed routing: 0 violations after 17 passes, then antenna rounds to
  no antenna violation.

ECO, started at 5d7e260 with the first macro repair, stopped and started
again at a370f28 (macro, drive, size and hold repairs). Round 1 read, on
the routed wires: setup -0.837 ns, TNS -2.594 ns, hold +0.003 ns, 8 slew
and 3 capacitance pins. It took out one delay buffer ahead of u_sram1's
gate (lead -0.032 ns), resized 5 drivers and put a buffer beside one
nand3_1 that had no larger size, resized 7 cells for setup (+0.033 ns on
its estimate) and put in 36 hold buffers: 92 cells changed, 236 nets
routed again. The round's global route ended with congestion (GRT-0115).
Routing went from 2,679 violations to 1 in 8 passes and kept it to pass
20: a Metal3 short between VSS and u_stripe_buffer/net11411 at (1551.7,
1243.5) um, where a TopMetal1 VSS strap's via stack comes down to the
Metal1 rail. net11411 is a 900 um placement-buffer net
(u_stripe_buffer/place11412 to place11409, place11410, place11411) that
the round changed. The reroute step of 5d7e260 removed its wires and
routed it again twice after each route: each time the count grew by one
short at the same place (1 to 3, and after the antenna round's 7 diodes
4 to 6). That step is taken back out (d0e9bdd).

Round 2 read, on round 1's extraction: setup -7.803 ns, TNS -8.588 ns,
hold -0.092 ns, 10 slew and 5 capacitance pins. The worst path, from
g_column_group[3].column_macro[0] to g_bit[31].column_bit, passes
u_stripe_buffer/_1407_ (nand3_1), whose output net _0406_ runs 490 um to
_1412_: the size repair had upsized _1412_ (nand2_1 to nand2_2), the
legalizer moved it by 20 um, and the round removed the net's wires and
routed it again. It came back at 565 fF (160 fF on the routed database)
with a slew of 7.6 ns, and the path's arrival went to 19.1 ns. The run was
stopped there.

Cause: a round routes again every net on a changed cell, however long,
and its global route, which counts the standing detailed wires, sends
such a net round them. Resizing is no safer than buffering on a long net.
The ECO is therefore off by default (ecba8b6), and h1's routed database
went to sign-off as it is.

Sign-off of h1, ECO off (``make signoff`` again in the same folder at
ecba8b6; the routed database taken as it is). The sign-off run in the
target read the pending list of ecba8b6 and gave SIGNOFF FAIL: antenna
(one new net) and the two hold rows, under which nothing failed. By class:

- Setup: -0.837 ns in func and mbist at the slow corner, 9 endpoints, TNS
  -2.594 ns, from g_column_group[2].column_odd to g_bit[30].column_bit;
  the same column registers as g2 (-0.735) and f4 (-0.766). The launch
  clock's path starts with 27 delay buffers (sg13g2_buf_16, about 0.1 ns
  each) that the tree builder put at the root of clk_pix, 2.7 ns of the
  3.7 ns insertion delay that the 5% derate charges on every path.
- Hold: passes in every mode at every corner (+0.003 ns worst).
- Slew 8 pins and capacitance 3 pins at the slow corner (1 at typical):
  the nand3_1 u_stripe_buffer/_1575_ (no larger size) and write-group
  registers on long write-data nets.
- Clock slew: 158.87 ps at the typical corner on 4 pins, the worst
  u_axis_out/skid_valid; the write-group leaf of g2 (178.28 ps) is split.
  The four pins' leaf buffer stands up to 350 um from its sinks (next
  steps, 5).
- Antenna: u_stripe_buffer/net16236 at u_sram6/A_ADDR[1], ratio 387.28
  on Metal3 against 200. The flow's antenna rounds after detailed routing
  (reports/drt_antennas.log) found the same net and ratio, put a diode in
  for it in each round, and left it; the flow's stage does not stop on
  that.
- Routing, DRC, LVS, IR drop (VSS 0.648%, VDD 0.480% at 28.89 mW; shift
  0.503% and 0.365% at 21.86 mW), power, equivalence, gate-level runs:
  pass.
- Own clock report (make clock-report): passes skew in every mode, clk_pix
  0.523 ns at the slow corner; u_stripe_buffer/u_sram1 clocked 0.031 ns
  after 30 of its 64 read registers at the slow corner (before them at the
  typical and fast corners). The ECO's macro repair had found the same
  macro late on the flow's extraction (-0.032 ns).
- Scan chains 338 to 341 flops (0.89%), scan groups per region pass, scan
  flush 16 of 16 at zero delay and with slow and fast SDF, memory BIST on
  the netlist (no fault, macro 5 at 300, macro 10 at 77), no unknown
  control output after reset on the RTL and the netlist, the interface
  cases, and 9 bad inputs caught: pass.

e3, after h1's sign-off, 4 threads, on a copy of h1's ECO input: the same
ECO (macro, drive, size, hold) with one change, that a cell resized in
place (same place, orientation and nets) keeps its nets' wires. Only 4 of
the resized cells stayed in place; the legalizer moved the rest, so their
nets were routed again as before. Round 1 changed 92 cells and 226 nets,
routed to no violation, and after two antenna rounds left no antenna net.
On its extraction: setup -0.466 ns (TNS -1.019 ns), hold -0.161 ns on
u_sram1's data inputs, slew 0, capacitance 1. u_sram1, whose delay buffer
the round had taken out, was clocked later, not earlier: its lead went
from -0.032 to -0.175 ns. Its gate now hangs on the buffer's input net,
which the round routed again. Round 2 of e3 (no delay buffer left
to take out ahead of u_sram1, which stayed late; one pin buffer; 19 hold
buffers; 50 cells changed, 80 nets routed again) routed to no violation
and no antenna net. On its extraction: setup -0.460 ns (TNS -0.618 ns,
three column registers, worst g_column_group[3].g_bit[11], which the
round's size repair had read as +0.102 ns on its estimate), hold +0.050
ns, 5 slew and 1 capacitance pins. Against h1's routed database as it
went to sign-off (flow timing -0.837 ns, +0.003 ns, 8 and 3), the two
rounds gained on every class, but setup and slew did not converge and
u_sram1 stayed late; e3 did not go through a sign-off.

Next steps, by cause:

1. ECO: a round must not route long nets again. e3's rule (a cell
   resized in place keeps its wires) is the first step; next, hold the
   resized cells in place (resize only where the larger cell fits in the
   free sites beside it), leave the macro repair out until it retaps on
   timing, and judge each round on its extraction.
2. Setup on the column registers: the 27 root delay buffers of clk_pix
   (the tree builder's balance of the macro and register trees) cost
   every path 5% of 2.7 ns under the derate; a shallower root is the
   next structural change.
3. Antenna at SRAM pins: a diode beside the macro's address pin, placed
   before detailed routing, or the address net driven from inside the
   channel.
4. u_sram1's clock: the macro repair needs a retap on the routed tree
   that is timed on the extraction, not a buffer taken out.
5. Clock slew: the four pins of 158.87 ps hang on the leaf
   clknet_5_4_0_clk_group[2]_regs, whose buf_16 stands at (126, 677) um
   while its five sinks lie at y 325 to 499 um, up to 350 um away (read
   on h1's final database). The leaf-centering step moves only leaves
   whose sinks lie in one channel of the column; this leaf is west of the
   column. Centering every leaf buffer on its sinks is the next step.

A finding on the way: a global route of an incremental session run
without -congestion_report_file (the reroute step of 5d7e260) wrote its
congestion report into the working folder under a file name of unreadable
bytes. The step is gone; the round's own global route names its report.
