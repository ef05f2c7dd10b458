Run j1 and its experiments: clock leaves centered everywhere, the ECO on with a choice among its rounds
=======================================================================================================

Run h1 (runs/route_h.rst) left, on its routed wires: setup -0.837 ns on
nine stripe-buffer column registers, 8 slew and 3 capacitance pins at the
slow corner, a clock slew of 158.87 ps at the typical corner on the leaf
clknet_5_4_0_clk_group[2]_regs, and one antenna net at u_sram6/A_ADDR[1].
This record takes those causes in turn, then the whole run j1.

Experiments
-----------

Each ran on a copy of h1's build folder from its placement (3_place.odb),
with the flow's stages run by hand at 4 threads; figures are the flow's
timing at global route unless named otherwise. h1 at global route: setup
-0.003 ns, hold +0.017 ns, no gcell over capacity.

Clock leaves. On h1's final database 227 leaf buffers of the clock tree
stood more than 60 um from the middle of their sinks, up to 575 um; the
leaf whose four registers had the 158.87 ps clock slew had its buf_16 311 um
from the middle of its five sinks, west of the column, where the
centering step did not act (it moved only leaves whose sinks lay in one
channel). The step now centers every leaf buffer.

xa and xb, the clock stage with every leaf centered (293 leaves moved, 41
mm in all), and sg13g2_antennanp diodes beside the 292 address and
control pins of the macros before global routing (an attempt at h1's
antenna net); xa also with repair_design -max_wire_length 600 at global
route:

- xb (no length limit): setup -0.122 ns, hold -0.416 ns. The hold repair
  stopped at u_stripe_buffer/g_write_group[1].g_bit[13].high_bit/SCD: the
  net of clkbuf_0_u_stripe_buffer/g_write_group[1].high_clock carried
  0.376 pF on the global routes (h1: 0.196 pF, with its buffers in the
  same places in both), and the leaf buffer after it took 0.759 ns at the
  fast corner (h1: 0.160). The channel where that net runs held the new
  diodes, one row from the macros' pin edge. The diodes were taken out:
  the ECO's antenna step mended h1's antenna net in experiment e3.
- xa (length limit 600 um): repair_design put 1,229 buffers on 816 nets
  (+1.3% area; RSZ-0065 warns below 1,388 um) and took 570 s; setup
  -0.185 ns, hold +0.019 ns. To judge whether the limit makes setup
  robust against the extraction's heavier long wires, h1's and xa's
  global routes were timed again with every wire's capacitance times
  1.3: h1 -1.140 ns (TNS -56.2, 36 slew pins), xa -1.023 ns (TNS -49.8,
  24 slew pins). The gain is small for the buffers and the setup it
  costs at global route; the limit was not taken.

xc and xd, the clock stage with the rule of flow/column_channels.tcl as
committed: a leaf whose sinks lie in two regions (a channel and the west
side at its mouth) keeps its buffer, and so does a leaf whose middle lies
over a macro (within 5 um); no diodes. 248 leaves moved (34 mm); after
the tree setup +0.621 ns and hold +0.048 ns (h1 +0.521 and +0.048). The
leaf of h1's clock slew was moved; 62 leaves stay more than 60 um from
their middle, most of them tree-builder delay buffers ahead of a gate, or
leaves whose middle lies over a lane's table. xc (with the length limit)
was stopped. xd at global route: setup -0.020 ns, hold -0.065 ns (macro
address inputs of u_sram2 and u_sram3), 15 slew and 2 capacitance pins
on the global routes (h1: 6 and 0), no gcell over capacity. The hold and
electrical misses at global route are the kind that the ECO mends on the
extracted wires (e3); xd's flow was taken.

The ECO's choice. Its rounds are not monotone (e3: round 1 took hold from
+0.003 to -0.161 ns, round 2 back to +0.050 ns with 5 slew pins from 0).
Each round now records its input's figures, round 1 also the routed
database's router and antenna violations (row 0), and the last round's
output is measured on its own extraction (row 'last'); flow/eco_select.tcl
then chooses the database with the fewest router and antenna violations,
then the fewest failing figures, then the best setup slack. The ECO is on
by default again.

ecot, the ECO of 5db7481 (drive, size and hold repairs, the choice among
rounds) for one round on a copy of h1's routed database, 4 threads: round 1
changed 92 cells (4 resized in place kept their wires) and routed 224
nets again, to no router violation and no antenna net; its extraction read
setup -0.354 ns, TNS -0.736 ns, hold +0.044 ns, no slew pin and 1
capacitance pin (h1's routed database: -0.837, -2.594, +0.003, 8 and 3,
1 antenna net). The choice took round 1 (2 failing figures against 3).
The channel rule of that round also moved 5 BIST cells out of a mouth and
1 cell that joins two channels (FLW-0968, FLW-0952); cells that the repair
had left alone are now locked before that rule runs.

ecot2, as ecot with the cells that the repair left alone locked before
the channel rule, and cells whose pins were swapped in their place kept
with their nets' wires, as resized ones are: round 1 moved no BIST cell
and 2 cells that join two channels, changed 90 cells (7 kept their wires)
and routed 209 nets again; the router reached 0 violations, the antenna
check then found nets, and after the diodes' routing 1 violation was left:
a Metal3 short between VSS and u_stripe_buffer/net11411 at (1551.74,
1243.52) um, the same place as in h1's first ECO round (runs/route_h.rst)
and near e2's (1553.18, 1243.52), where the rail via stacks of the east
margin stand. Its extraction read setup -0.305 ns, TNS -0.486 ns, hold
+0.040 ns, no slew pin, 1 capacitance pin and no antenna net; the choice
took round 1 (one router violation against the routed database's one
antenna net, and 2 failing figures against 3). Taken into the ECO of run
j1 before its ECO stage began.

Run j1
------

``make signoff`` in a clean clone of 5db7481, the flow at 8 threads, from
an empty build folder. Before its ECO stage began, the clone was brought
to def8f59 (the ECO rules of ecot2); the stages up to detailed routing
ran at 5db7481, whose route-stage inputs equal def8f59's.

- Clock tree: 248 leaf buffers centered (34 mm), the same as xd; after the
  tree setup +0.621 ns and hold +0.048 ns on the estimate.
- Global route: no gcell over capacity at the first route; the incremental
  routes after the repairs ended with congestion (GRT-0115, three times,
  not counted by the router). Setup -0.020 ns and hold -0.065 ns on the
  global routes, as in xd.
- Detailed routing: 0 violations after 52 minutes; the flow's antenna
  rounds then put in 53, 2 and 2 diodes and routed them, and left no
  antenna net.
- ECO: round 1 resized 5 drivers for slew and capacitance and 10 cells for
  setup, swapped the pins of one, and put in 29 hold buffers; 6 cells kept
  their wires. Round 2 changed 8 cells. Round 1 was chosen. The flow's
  eco_rounds.txt and eco_choice.txt:

  ::

      # ECO rounds: figures on the extracted wires of each round's input (setup WNS and TNS, hold WNS in ns; slew and capacitance violations), cells changed, nets routed again, router violations and antenna violations left. The row '0' holds the routed database's figures and violations, the row 'last' the figures of the last round's output. Written by flow/route_eco.tcl.
      round      wns       tns     hold  slew   cap   cells   nets    drc antenna
      0       -0.482    -1.937    0.012     6     3       -      -      0      0
      1       -0.482    -1.937    0.012     6     3     106    284      0      0
      2        0.074     0.000    0.037     0     0       8     30      0      0
      last     0.073     0.000    0.036     0     0       -      -      -      -
      round 0: setup -0.482 ns, TNS -1.937 ns, hold 0.012 ns, slew 6, capacitance 3, router 0, antenna 0, failing figures 3
      round 1: setup 0.074 ns, TNS 0.000 ns, hold 0.037 ns, slew 0, capacitance 0, router 0, antenna 0, failing figures 0
      round 2: setup 0.073 ns, TNS 0.000 ns, hold 0.036 ns, slew 0, capacitance 0, router 0, antenna 0, failing figures 0
      chosen: round 1
      1
- Sign-off inside the target: SIGNOFF FAIL, since setup, slew,
  capacitance and antennas passed and their pending rows had nothing under
  them; clock slew open. With the pending list brought to j1 (49d6a2c),
  the sign-off was recorded again in the same clone on the same database
  (runs/signoff.csv). Figures: setup +0.074 ns (func and mbist, slow
  corner), hold +0.037 ns (fast corner), port skew 0.121 ns, clock slew
  166.93 ps on u_mbist/mbist_fail at the typical corner, DRC and LVS pass,
  IR drop 0.484% on VDD and 0.643% on VSS at 29.10 mW; the shift workload
  22.09 mW, 0.371% and 0.500%.
- Own steps: all passed except the own clock report (clk_pix skew 0.605
  ns at the slow corner in func and mbist; u_sram5 and u_sram2 clocked
  0.005 and 0.023 ns after some of their read registers). Views: 524
  access points, the models within 3.8 ps of the block's STA.

Causes of what is left:

- Clock slew on u_mbist/mbist_fail: its leaf clknet_4_5_0_clk_group[3]_regs
  (buf_16 at 697, 885 um) drives four BIST registers 190 to 460 um away and
  the channel buffer u_stripe_buffer/clock_split_015465 430 um east, which
  the channel split gave it. Because one of its sinks is a buffer, neither
  the leaf centering nor the long-leaf split treats it as a leaf.
- clk_pix skew 0.605 ns: between u_sram7's clock pin at 3.145 ns (the
  macro clock lead clocks the macros ahead of their read registers on
  purpose) and u_sram0's read registers of group 1 at 3.749 ns; h1 read
  0.523 ns with leaves centered only in the channels.
- Macro order: u_sram5 and u_sram2 are later than their earliest read
  registers by 5 and 23 ps at the slow corner, after the leaf centering
  moved those registers' leaves; the lead that the tree stage gives each
  macro is measured on the placement estimate.

Next step, experiment xe
------------------------

xe, on j1's placement (4 threads), the clock tree stage with one more
step after the centering: every register more than 250 um from its leaf
buffer, on any clock net driven by a buffer, moves to a new buffer of the
leaf's cell at the middle of the far registers near it, fed from the leaf
buffer's input net (a draft in the experiment's copy, not committed). It
put in 171 buffers. On the placement estimate at the slow corner,
u_mbist/mbist_fail's clock slew went from 0.336 ns (j1's tree; 7 clock
pins over 0.25 ns) to 0.028 ns, and the worst clock pin to 0.234 ns (none
over 0.25 ns); the latency range became 4.703 to 5.283 ns (j1: 4.591 to
5.255), setup after the tree +0.573 ns, and hold after the tree's repair
-0.190 ns (j1: +0.048). The rule mends the leaf of j1's clock slew, but
as drafted it reaches too many leaves and costs hold at the tree stage; a
narrower rule (the leaves that the centering and the long-leaf split
leave, or a longer reach) is the next attempt, judged at global route
and then through a whole run.
