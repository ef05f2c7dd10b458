Runs f1 to f4 and experiments xr, xl, xm: column selects per pair, clock leaves at their sinks, larger margins
===========================================================================================================

Three changes were made against run e1's misses (runs/route_d.rst), first
together (f1, f2), then one at a time (xr, xl, xm) when the pair together
congested the first global route:

- **Column selects per pair and group** (an RTL change after the freeze,
  544a087, on branch ``rtl-pairs``, not on main). On e1 the worst setup
  path, -0.841 ns at the slow corner, ran from the select copy
  ``g_column_group[3].column_odd`` through four placement buffers in series
  (each driving 8 to 17 loads, 4.1 ns in all) to the multiplexers of all
  four pairs, then over a long wire to the column register. The change
  decodes the selects into 32 one-hot registers, one per pair and column
  group, each driving the eight AND-OR terms of its pair next to that
  pair's registers, and ORs the four terms at the column register.
- **Clock leaf buffers at their sinks** (``pec_center_clock_leaves`` in
  ``flow/column_channels.tcl``, called by ``flow/clock_tree_done.tcl``).
  On e1 the leaf buffers of the write-data registers' gated clocks stood at
  the channels' west mouths, up to 500 um from their registers under the
  macros' pins (read from e1's final database: leaf buffer at x 753 um,
  its four registers at x 733 to 1,267 um in the channel at y 1,947 to
  1,969 um). Those leaf wires gave the clock slew of 371 ps at the typical
  corner (limit 150) and the latest clock pins of clk_pix (3.874 ns at the
  slow corner; the own clock report's skew of 0.759 ns). A leaf buffer
  whose sinks all lie in one channel, more than 60 um away, now moves to
  the middle of its sinks before the latency balance.
- **Slew and capacitance margins of 40%** instead of 30% (e1's 2 slew and
  6 capacitance pins over were on nets between channels, routed up to 1.7
  times their estimate).

Runs
----

All at 8 threads from an empty build folder (``make signoff``) unless
marked; the experiments x* ran ``make route`` at 4 threads and were
stopped after global route. Figures are the flow's own, at the slow
corner on global-route parasitics.

=====  =============================  ====================================================================
run    changes against e1             result
=====  =============================  ====================================================================
f1     all three, setup margin 0.5    the first global route did not converge: more than 45 of the extra
                                      iterations, the non-default rule dropped on 5 clock nets of the
                                      stripe buffer's channels (GRT-0273); stopped after 27 minutes in
                                      global route
f2     all three, setup margin 1.0    first global route ended with 114 gcell overflows (Metal2 29,
                                      Metal3 21, Metal4 24, Metal5 40) and 4,383,619 um of wire (e1:
                                      none over, 3,897,576 um); the over-full gcells lie at the west
                                      mouth of the u_sram2/u_sram3 channel (x 700 to 800 um, y 1,400 to
                                      1,600 um) and in the column's east margin (x 1,500 um, y 1,200 to
                                      1,500 um); stopped in the repair at global route
xr     column selects per pair only   first global route, like f1's, in extra iterations after 25 minutes,
       (4 threads)                    the non-default rule dropped on clock nets of the pair registers
                                      of pairs 1 and 2 (GRT-0273); stopped
xl     leaf buffers only (4 threads)  81 leaf buffers moved, 13,515 um in all; tree latency on placement
                                      estimates unchanged (4.438 to 5.256 ns over registers and macros
                                      after balancing, as e1: the estimates do not see the detours);
                                      first global route none over, 3,872,095 um; no congestion on the
                                      incremental routes after the repair (e1 had GRT-0115); setup after
                                      the repair at global route -0.148 ns, TNS -0.312, hold +0.024 ns
                                      (e1: -0.213, -0.563, -0.004)
xm     40% margins only (4 threads)   first global route none over; the incremental routes after the
                                      repair ended with congestion (GRT-0115, three times); setup -0.141
                                      ns, hold -0.042 ns (RSZ-0064): worse hold than e1, and congestion
f3     leaf buffers (140aa68),        as xl to global route (the same figures at 8 threads as at 4);
       setup margin 0.5               detailed routing 81 minutes to 0 violations, then antenna rounds
                                      (69 diodes in the first); sign-off in its target SIGNOFF FAIL, not
                                      recorded: setup -1.453 ns (14 endpoints, TNS -7.083; worst from
                                      column_odd of group 3), func/mbist hold passes at every corner
                                      (+0.018 ns worst, fast), capture hold -0.0074 ns at fast
                                      (m_axis_tready to m_axis_tvalid), clock slew passes (136.1 ps), 8
                                      slew and 4 capacitance pins at slow, 1 antenna net left
                                      (u_stripe_buffer/net11356, ratio 244 against 200), and the pending
                                      rows for func/mbist hold and clock slew stale
f4     leaf buffers, setup margin     first global route none over; after the repair at global route setup
       1.0 ns (6fdb537)               -0.019 ns, TNS -0.019, hold -0.042 ns (RSZ-0062, RSZ-0064), no
                                      congestion on the incremental routes; detailed routing and two
                                      antenna rounds (62 diodes, then 4 nets and 7 diodes) in 66 minutes
                                      to 0 violations and no antenna net; sign-off below
=====  =============================  ====================================================================

Reading
-------

- The column selects per pair take logic into the channels: 128 AND-OR
  terms and 32 select registers sit beside the pair registers, where the
  clock nets of the pair and read registers already run with the
  non-default (wider) rule. The global router drops that rule on those
  clock nets and still cannot clear the channel mouths. The change is not
  taken; it stays on branch ``rtl-pairs``. Its effect on the column paths
  was not measured, since no run reached a repair on a converged route.
- The 40% margins made more buffers (262 slew violations found at global
  route against 209 at 30%) and left hold and congestion worse; not taken.
- The leaf buffers at their sinks left the first global route without
  overflow and the incremental routes without congestion, and are taken
  (f3, f4). Their effect on clock slew and skew shows only on routed wires.
- On xl's global-route database, routed again in an analysis session with
  the flow's settings (slow corner), the worst setup endpoints were the
  grid builder's ``v_value[9..11]`` (-0.218 ns: 45 logic levels, launched
  at 4.020 ns and captured at 3.640 ns) and the column registers had
  +0.099 ns (``g_column_group[3].g_bit[7].column_bit``). On e1 the grid
  builder's paths passed after routing and the column paths lost about
  0.9 ns; f4's setup margin of 1.0 ns is the attempt at that loss.

Known weakness: the leaf step's log line reuses message number FLW-0968,
which the BIST mouth step also uses.

f3 and f4 differ only in the setup margin (0.5 and 1.0 ns): f4 has the
better setup (-0.766 against -1.453 ns) and f3 the better hold and clock
slew, both of which pass on f3 in func and mbist. f4 is the recorded run.

Run f4: the recorded sign-off
-----------------------------

``make signoff`` from an empty build folder at 6fdb537, 8 threads; the
sign-off run in the target gave SIGNOFF OPEN (26 passed; open: slack,
clocks, electrical), recorded in runs/signoff.csv. By class, against e1:

=====================================  ===============================  ===============================
class                                  e1 (57bb604)                     f4 (6fdb537)
=====================================  ===============================  ===============================
setup, func/mbist, slow                -0.841 ns, 5 endpoints,          -0.766 ns, 11 endpoints,
                                       TNS -1.902                       TNS -4.911
hold, func/mbist                       -0.019 ns at slow                -0.0016 ns at fast, -0.0006 at
                                                                        typical; slow +0.005
slew / capacitance pins, slow          2 / 6                            13 / 7
clock slew, typical (limit 150 ps)     371.05 ps on 16 pins             150.59 ps on 2 pins
sign-off clock skew figure             0.514 ns                         0.487 ns
own clock report, clk_pix slow         0.759 ns                         0.787 ns
global route after the repairs         congestion (GRT-0115)            none
IR drop peak VSS / shift VSS           0.648% / 0.505%                  0.648% / 0.505%
=====================================  ===============================  ===============================

What the worst setup path shows (sign-off report of f4, and the flow's
timing of the same database on its per-corner extraction, which gives the
same -0.766 ns): from ``g_column_group[1].column_macro[0]`` to
``g_column_group[1].g_bit[29].column_bit``, the select register drives
250 fF (slew 1.29 ns), a placement buffer ``buf_1`` drives 295 fF (1.55 ns)
and a ``nand3_1`` 149 fF (2.47 ns), and the launch clock arrives at 3.799
ns against the capture clock's 3.282 ns. On f4's global-route database,
routed again in an analysis session with the flow's settings, the same
nets read 197, 254 and 109 fF: the estimate was not far below the routed
wires, yet the repair at global route left these small drivers, because
on its estimate the endpoint's worst path came from ``column_odd`` with
+0.968 ns (the launch clock at 4.138, capture at 3.570 ns). So the 1.0 ns
margin was met on the estimate, and the routed wires moved the critical
path to a side of the multiplexer that the repair had not seen as
critical. The 0.5 ns of clock skew against the path comes from the select
copies on the ungated ``clk_group[2]`` leaves and the column registers
under their own clock gate; the latency balance evens out groups' means
at placement, not the skew of critical paths.

The own clock report's skew (0.787 ns) is set by the macro clocks: the
latency balance moves each macro's gate to the first tree level that
clocks the macro at least 0.10 ns before its earliest read register, and
the levels are coarse, so u_sram7 is clocked 0.39 ns before its reads
(3.023 ns against the latest register's 3.811 ns). The sign-off's skew
figure for the same clock, 0.487 ns, is within the limit.

Next, by cause: slow down the early macros by a delay buffer ahead of
their gates down to the 0.10 ns lead (costs hold margin at the write-data
inputs, which f4 holds by 5 ps at slow); put the column selects and the
column registers on one clock level; size the column multiplexer's
drivers for the routed wires on both sides of the multiplexer (for
example by repairing at global route with the column nets' wire scaled as
measured).
