Runs d1 and d2: the flow's estimates at the sign-off's corners, a setup margin, antenna rounds after routing
==========================================================================================================

Both start from an empty build folder in a clean clone, flow at 8 threads,
``make signoff``. They share two changes (86eae16, 7c43a4c) and differ in the
setup margin of the repairs: 0.5 ns (d1) and 1.0 ns (d2).

Why c3's setup fell by 1.5 ns after global routing (c3's databases, read)
--------------------------------------------------------------------------

On run c3 the worst setup path, ``u_stripe_buffer/stage_odd[4]`` to
``g_column_group[0].g_bit[28].column_bit``, read three figures on the same
netlist (analysis sessions, not flow stages; slow corner, flow constraints):

=====================================================  ==========  ============
parasitics                                             slack (ns)  arrival (ns)
=====================================================  ==========  ============
global-route estimate (c3's 5_1_grt database, routed
again with the flow's settings)                        +0.100      11.584
the flow's extraction of the routed wires (nominal)    -0.853      12.296
the sign-off's extraction at the slow corner           -1.595      13.137
=====================================================  ==========  ============

Two causes, each measured:

1. **Corner scaling.** The sign-off writes the same extraction three times,
   with ``*C_UNIT`` 1.12 PF at the slow corner, 0.88 PF at the fast one and
   1 PF at typical (its parasitics folder of c3). The flow's estimates and
   its own extraction used the nominal capacitance at both corners. The
   path's NAND gate ``_1071_`` drove 325 fF in the flow's timing of the
   extracted wires and 363 fF in the sign-off's. This is 0.74 ns of the
   path. For hold the same scale runs the other way: the fast corner has
   12% less wire capacitance in the sign-off than in the flow's repair.
2. **Global route against detailed route.** Over all 39,977 nets the
   global-route estimate had 568.5 pF of wire capacitance and the extraction
   507.6 pF (short nets are overestimated at gcell size), but on long nets
   the routed wires are longer: nets of 100 to 200 fF on the estimate came
   out at 1.13 times it, and the stripe buffer's 924 nets over 30 fF at 1.30
   times it (the other 3,515 such nets at 0.94). On the worst path
   ``column_next[28]`` went from 42 to 98 fF and ``_1071_``'s net from 257
   to 325 fF.

The per-micron values themselves agree with the extraction: c3's routed
lengths per layer (Metal2 754,682 um, Metal3 1,057,822, Metal4 809,728,
Metal5 379,704) at the platform's values give 488 pF against 507.6 pF
extracted.

Changes
-------

- 86eae16: ``flow/layer_rc.tcl`` replaces the platform's ``setRC.tcl`` in
  every stage (``LAYER_PARASITICS_FILE``): the platform's per-micron
  values, capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
  one, and the kit's 20 ohm cut resistance (the platform has 2 ohm). A
  session on c3's placement showed the scales applied (stage_odd[4]'s wire:
  108.3 fF slow, 85.1 fF fast).
- 7c43a4c: antenna repair after detailed routing, up to three of the stock
  rounds, at the 20% ratio margin of the global-route repair
  (``flow/detail_route.tcl``). Tried first on c3's routed database in an
  analysis session: round 1 put in 72 diodes and routed to no violation in
  7 minutes, leaving 5 antenna nets; round 2 put in 7 diodes.
- d1 (f91b795) and d2 (c759ad6): ``SETUP_SLACK_MARGIN`` of 0.5 and 1.0 ns
  for the repairs after the tree and at global route, against cause 2.

Clock slew of the output buffer's entry registers (c3, read)
-------------------------------------------------------------

The worst pin, ``u_axis_out/g_entry[12].entry_beat[11]``, is one of six
registers on ``clknet_3_6_1_u_axis_out/g_entry[12].entry_clock`` (a
buf_16); it lies 333 um north of the buffer, the other five within 130 um.
Its extracted net has 232 fF and 1.4 kohm: the global route sent it east
over Metal5 to x = 590 um and back west at y = 1,584 um, about 1,300 um of
wire, round the congestion at the west edge where the block's pins are.
A buffer for far registers at the tree stage was tried in an analysis
session: by distance alone (over 200 or 300 um) it would have split 257 or
99 nets of c3's tree, and by distance with the placement estimate's slew
over 150 ps it found 3 nets, none of them the failing ones, since the
estimate does not see the detour. It was not taken into the flow.

Run d1 (setup margin 0.5 ns) and d2 (1.0 ns)
--------------------------------------------

Both from an empty build folder at f91b795 (d1) and c759ad6 (d2), 8 threads
each, side by side. Global route of both: no gcell over capacity at the
first route nor after the repairs (c3: 3 gcells of one track at the
mouths).

=================================  ==========  ==========  ==========
figure                             c3          d1          d2
=================================  ==========  ==========  ==========
setup at GR (ns, flow estimate)    -0.060      +0.051      +0.236
hold at GR (ns)                    -0.024      -0.207      +0.037
GR wire length (m)                 3.82        3.82        3.84
detailed route to 0 (min)          28          35          39
antenna nets after routing         37          34          39
antenna rounds after routing       (off)       3, 0 left   stopped
setup, sign-off slow (ns)          -1.595      -1.361
TNS, sign-off slow (ns)            -18.98      -8.878
hold, sign-off fast (ns)           -0.028      -0.017
slew / capacitance pins, slow      57 / 19     25 / 13
clock slew at typical (ps)         212.0       332.3
=================================  ==========  ==========  ==========

The d1 figures are its sign-off run's, inside ``make signoff`` (not
recorded: its verdict was FAIL, since the pending rows for antennas and
capture-mode hold had nothing left under them). The hold at global route
of d1 did not converge (RSZ-0064; the stripe buffer's write-group
registers), and still ended at -0.017 ns after routing, on one
write-data input of ``u_sram3``. The antenna rounds after routing took
d1 from 34 nets to 1 and then 0 (73, then 7 and 1 diodes). d2 was
stopped in its first antenna round (29 router violations for several
passes), to make room for runs e1 and e2.

d1's worst path is the same as c3's, 0.23 ns better: ``stage_odd[4]``
drives its 32 multiplexer bits through a buf_4 and four sg13g2_buf_1 in
series (0.83 to 0.97 ns each), the chain that the placement's repair
built for the fanout limit of 8 and that no later repair resized, since
each stage's estimate met the path. The flow's estimates cannot see the
1.3 times longer routed wires in the column, and a larger setup margin
raised the slack at global route only to +0.24 ns (d2: the repair stopped
with RSZ-0062, 573 endpoints left within the margin).

Runs e1 and e2: the selects copied per column group
----------------------------------------------------

The cause is structural, so the fix is in the RTL after the freeze
(808d5fc): each column group gets its own copy of the three select bits,
loaded on the same clock and reset from ``stage_odd[3]`` and
``stage_macro[3]``, so each copy drives the eight bits of one group.
Yosys keeps the copies only with ``keep`` on the process (a check on a
small module: without it the equal registers merge into one). The bench,
test-xprop-rtl and test-interface-cases pass on it. With it, 8951489
repairs slew and capacitance with 30% to spare (d1 left 25 and 13 pins on
long nets). e1 (57bb604) and e2 (9c878a5) add the setup margins of d1 and
d2, from an empty build folder each, side by side.

A hold-only ECO round on d1's routed database (analysis, not a flow stage)
---------------------------------------------------------------------------

flow/route_eco.tcl of 7443852 with ``PEC_ECO_REPAIRS=hold``, one round, 4
threads, on d1's ``6_1_fill.odb`` and its per-corner extraction, run by
hand while e1 and e2 routed. The round found 39 endpoints within the hold
margin, inserted 7 hold buffers, and routed to no violation and no antenna
violation in 44 minutes (loaded machine). On its extracted wires, at the
sign-off's scales:

===========================  ==========  ================
figure                       d1          d1 + hold round
===========================  ==========  ================
setup, slow (ns)             -1.361      -1.425
TNS (ns)                     -8.878      -9.108
hold, fast (ns)              -0.017      -0.006
slew / capacitance pins      25 / 14     26 / 14
===========================  ==========  ================

Hold improved but did not close, and the rerouted nets cost 64 ps of setup
on the worst path, as in the earlier rounds (c1, c2). This is a fourth
attempt at a repair after routing that does not hold; the ECO stays off.

e1 and e2
---------

Both from an empty build folder, 8 threads each, side by side (with d1's
sign-off, a hold-ECO analysis and a CI run on the same machine, so their
times are long). The synthesized netlist keeps the 12 copies.

=================================  ==========  ==========  ==========
figure                             d1          e1          e2
=================================  ==========  ==========  ==========
setup margin (ns)                  0.5         0.5         1.0
setup at GR (ns, flow estimate)    +0.051      -0.213      -0.042
hold at GR (ns)                    -0.207      -0.004      -0.036
GR wire length (m)                 3.82        3.90        3.90
gcells over after the repairs      0           (GRT-0115)  0
detailed route to 0 (min)          35          40          55
antenna nets after routing         34          29          27
antenna rounds                     3, 0 left   3, 0 left   stopped
=================================  ==========  ==========  ==========

The worst setup at global route moved from the stripe buffer to
``u_grid_builder/v_value``. e1's incremental routes after the repairs
ended with congestion (GRT-0115 on three routes; the flow writes no
report of those routes, so the count of gcells was not read), where the
first route had none over. e2 was stopped in its first antenna round,
with 33 router violations left, to leave the machine to e1's sign-off.

e1 on the flow's per-corner extraction (analysis session after routing,
the sign-off's scales):

- setup -0.841 ns on 5 endpoints, TNS -1.902 ns (d1: -1.361 ns on 16,
  -8.878): ``g_column_group[3].g_bit[7]`` -0.841, ``g_column_group[2]``
  bits 30 and 26, ``u_sram4/read_pending`` -0.144, ``g_column_group[3]
  .g_bit[31]`` -0.006. The selects no longer bind; what is left is the
  data wire from the pair registers across the column;
- hold -0.019 ns at the fast corner, ``u_sram0/u_macro/A_DIN[49]``;
- 2 slew and 6 capacitance pins at the slow corner (d1: 25 and 14);
- no antenna net after the three rounds;
- clock slew at the typical corner on the nominal extraction: 16 register
  clock pins over 150 ps, worst 371 ps at
  ``u_stripe_buffer/g_write_group[1].g_bit[1].high_bit``.

e1's sign-off
-------------

The sign-off run inside e1's ``make signoff`` read the pending list of
57bb604 and ended SIGNOFF FAIL on two stale rows alone (antennas and
capture-mode hold, which e1 no longer misses). The list was brought to
e1's figures and ``signoff run signoff/piave_pec.toml --record`` was run
again in the same clone on the same files: SIGNOFF OPEN, 26 passed; open:
slack (setup -0.841 ns, hold -0.019 ns at the slow corner), clocks (clock
slew 371.05 ps on 16 pins), electrical (2 slew, 6 and 3 capacitance
pins). IR: peak VDD 0.474%, VSS 0.648% at 28.5 mW; shift VDD 0.360%, VSS
0.505% at 21.6 mW. Of the target's own steps, ``clock-report`` failed:
``clk_pix`` skew 0.759 ns at the slow corner in func and mbist
(runs/route_e1_clock.txt), against the sign-off's passing clocks check;
this was not read further.
