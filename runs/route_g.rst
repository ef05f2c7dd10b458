Runs g1 to g4 and ECO experiments ecox and ecog: macro clock lead, a resizing ECO on by default
===============================================================================================

Run f4 (runs/route_f.rst) left, by class: setup -0.766 ns in func and mbist
on the stripe buffer's column registers, drivers sized for the global
route's estimate; hold -0.0016 ns on one SRAM write-data input; 13 slew and
7 capacitance pins on long stripe-buffer nets; clock slew 150.59 ps on 2
pins; and the own clock report's clk_pix skew of 0.787 ns, set by macros
clocked up to 0.39 ns before their earliest read register. Two causes
were taken up:

- **Macro clock lead** (97e1b38, flow/clock_balance.tcl). After each
  macro's clock gate has moved up the tree, buffers ahead of the gate
  take the macro's lead over its earliest read register back to 0.10 ns,
  to the nearest buffer delay (0.10 ns a buffer on the estimate), at most
  three.
- **A resizing ECO on the routed wires, on by default** (f25b73f, then
  7bf15f1, 86b5133 and 8d49ee2; flow/route_eco.tcl, flow/eco_drive.tcl).
  The earlier ECO rounds buffered for setup and lost more than they
  mended (runs/route_r37.rst, runs/route_d.rst). The new rounds mend
  setup by resizing and pin swaps alone (repair_timing with buffering,
  gate cloning and buffer removal skipped), slew and capacitance by
  resizing each violating net's driver to the next larger size of its
  family, and hold with the stock repair.

ECO experiments on routed databases
-----------------------------------

Analysis runs at 4 threads, each on a copy of a run's build folder, with
the ECO's make recipe run by hand (extraction, round, extraction).
Figures are the flow's timing on the per-corner extraction (the flow's
constraints, slow and fast corners), which on f4 gave the sign-off's worst
setup slack to the picosecond.

ecox, on f4's routed database (6fdb537):

=====  ======================  =======  =======  =======  ====  ====  =======  =====  ======  ========
round  repairs                 WNS in   TNS in   hold in  slew  cap   cells    nets   router  antenna
                                                                      changed         left    nets left
=====  ======================  =======  =======  =======  ====  ====  =======  =====  ======  ========
1      size, hold              -0.766   -4.911   -0.002   13    7     76       163    0       2
2      design, size, hold      +0.308   0.000    +0.048   9     8     312      651    0       0
after  (extraction of round 2) -9.597   -339.7   +0.041   89    15
=====  ======================  =======  =======  =======  ====  ====  =======  =====  ======  ========

Round 1 resized 10 cells and swapped the pins of 4 for setup (the column
multiplexer's placement buffers and NAND gates of the smallest size on
150 to 300 fF of routed wire) and put in 20 hold buffers; its detailed
routing reached no violation in its eighth pass, and two antenna rounds
left 2 nets. On its extracted wires setup was +0.308 ns and hold +0.048
ns. Round 2 added the stock design repair (repair_design): it found 22
fanout and 7 slew violations, put in 44 buffers on 36 nets, and its
routing again reached no violation with no antenna net; but on round 2's
extracted wires setup fell to -9.597 ns: a fanout buffer sg13g2_buf_1
(fanout16970) drove 551 fF of routed wire on the reset tree (slew 3.47
ns, recovery -2.555 ns) and another (fanout16983) 466 fF on a column
select (-9.597 ns). The estimate had placed those buffers' loads near
them. The design repair is therefore left out of the ECO; slew and
capacitance are mended by resizing drivers (flow/eco_drive.tcl). On round
1's database that step resized 7 drivers and left 0 slew and 1
capacitance violation (a sg13g2_sdfrbpq_2 write-group register driving
660 fF, which has no larger size), on the placement estimate of the
resized cells.

ecog, on g2's routed database (97e1b38), checks of the round's repair
stage:

- A second leaf buffer on clock leaves that spread over more than 600 um
  (the leaf of g_write_group[3].high_clock carried 4 registers over 743
  um and gave g2's clock slew of 178.28 ps at the typical corner) split
  13 leaves. Done after the incremental route had started and the
  parasitics had been read, the edit stopped the next repair with
  EST-0104 (inconsistent parasitics state); it now runs before the
  incremental route. On the placement estimate of the split leaves the
  hold slack went from +0.001 to -0.274 ns, since the sinks moved to the
  new buffers are clocked earlier, and the hold repair put in 49 buffers.
- The driver resizing (replace_cell) likewise left nets marked invalid
  and stopped the size repair with EST-0104; the estimate and the
  extracted wires are now read again after it. A buffer put in by
  insert_buffer for a driver without a larger size did the same, and is
  not used: such a driver is named in the log and left.

Runs
----

All ``make signoff`` from an empty build folder, 8 threads.

=====  ===============================  ==================================================================
run    source                           result
=====  ===============================  ==================================================================
g2     97e1b38 (macro clock lead,       first global route without overflow; the incremental routes after
       ECO off)                         the repair ended with congestion (GRT-0115); setup -0.022 ns, hold
                                        +0.036 ns at global route; routing and antenna rounds to 0; sign-off
                                        in the target SIGNOFF FAIL, not recorded: setup -0.735 ns (6
                                        endpoints, TNS -2.284), hold passes in every mode (the pending rows
                                        for func and mbist hold had nothing under them), 11 slew and 2
                                        capacitance pins at the slow corner, clock slew 178.28 ps at the
                                        typical corner on 2 pins (the leaf of g_write_group[3].high_clock);
                                        own clock report passes: clk_pix 0.524 ns at the slow corner (f4:
                                        0.787), shift clocks within 0.6 ns; 130 minutes in all
g1     f25b73f (ECO on: design, size,   stopped in detailed routing, once ecox's second round showed the
       hold)                            design repair's damage
g3     8d49ee2 (ECO on: drive, size,    started at 86b5133; the one later change, to flow/route_eco.tcl,
       hold)                            was in its clone before the run reached the ECO stage; as g2 to the
                                        routed database; ECO round 1 resized 6 cells for setup and 4
                                        drivers, put in 10 hold buffers (104 cells changed, 285 nets), and
                                        its detailed routing stayed at 95 to 150 violations from its fifth
                                        to its ninth pass (35 minutes); stopped, to give g4 the cores
g4     2b2fed0 (as g3, with the clock   started at 80d9396, the change to flow/route_eco.tcl in its clone
       leaf split; branch g4-clock)     before the ECO stage; as g2 to the routed database; ECO round 1
                                        split 13 clock leaves, resized 4 drivers and 6 cells, put in 49 hold
                                        buffers (177 cells changed, 457 nets), routed to 0 in 16 passes and
                                        went through two antenna rounds (11, then 1 net), then stopped with
                                        FLW-0931: the split leaves' new nets, made before the incremental
                                        route had started, got no guides and were never routed
g4b    db02b75 (the split after the     ``make signoff`` in g4's clone and build folder at db02b75: every
       incremental route starts)        stage before the ECO up to date by its inputs' content; ECO round 1
                                        as g4's, routed to 0 in 7 passes, two antenna rounds (8, then 2
                                        nets) to 0 router violations and no antenna net; on its extraction
                                        (the flow's timing, read in an analysis session) setup -4.539 ns
                                        (TNS -5.085; g_column_group[3].g_bit[31].column_bit), hold -0.372 ns
                                        (write-group registers under the split leaf of
                                        g_write_group[1].high_clock), 13 slew and 2 capacitance
                                        violations; the second round then stopped at once: the split's
                                        buffer name of round 1 was taken (fixed in d7ea2a6)
=====  ===============================  ==================================================================

Macro clocks on g2 (make clock-report, slow corner): the latency balance
put one delay buffer ahead of seven macros' gates (u_lane1's table,
u_sram1, u_sram2, u_sram3, u_sram5, u_sram6, u_sram7) and none ahead of
the others. The earliest macro, u_sram7, is now clocked at 3.244 ns
(f4: 3.023), 0.216 ns before its earliest read. u_lane1's table is clocked
0.022 ns after three of its 16 read registers (0.017 ns at the fast
corner): its lead on the estimate was 0.155 ns, 0.055 ns over the 0.10
asked, and rounding to the nearest buffer delay gave it one buffer. The
plan asks each macro to be clocked no later than its read registers, so
this is a new miss of the rule; rounding down instead would have left
that macro's buffer out.

Next, by cause
--------------

- The clock-leaf split as written moves half a leaf's registers to a new
  buffer without any balance against the other half or the launching
  registers: on g4b it gave hold -0.372 ns and setup -4.539 ns after one
  round (the setup path not read). It is not taken on main; it stays on
  branch g4-clock. A split at the tree stage, ahead of the latency
  balance, is the place for it.
- Finish a ``make signoff`` with main's ECO (drive, size, hold) and read
  each round's record in eco_rounds.txt; g3's stall was not read.
- Keep every macro ahead of its read registers (u_lane1's table on g2)
  without giving back the skew: rounding the delay buffers down would
  have put none in on g2's tree (the estimated spares were 0.055 to
  0.092 ns against a buffer of 0.10 ns), so a smaller delay step is
  needed, such as a weaker buffer.
- The one driver that the resizing cannot mend (u_stripe_buffer/wire14320,
  already sg13g2_buf_16) needs its load split before routing.
