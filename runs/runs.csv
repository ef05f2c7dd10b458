run,source,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
p32a,"9f1a5ce RTL, flow before a0a9f99",placement,-0.525,-17.731,-0.511,,,2148744,placement.rst
p32b,"9f1a5ce RTL, flow before a0a9f99",placement,0.579,0.000,-0.470,,,2148942,placement.rst
p32c,"9f1a5ce RTL, flow before a0a9f99",global route,0.105,0.000,-0.470,225,,2148942,placement.rst
p16a,"a0a9f99 flow, RTL at 16 columns before its commit",global route,0.556,0.000,-0.490,88,,1917512,grid_columns.rst
p16b,9e1d4ea,placement,0.214,0.000,-0.427,,,,route.rst
c16b,9e1d4ea,clock tree,0.005,0.000,0.049,,,,route.rst
g16b,9e1d4ea,global route,-0.188,-0.420,0.000,0,,,route.rst
r16b,9e1d4ea,GDS,-2.015,-13.2,-0.027,0,0,2058425,route.rst
r17,"1912ba4 RTL, scan_out port buffers",global route,,,,48,,,route_r19.rst
r18,"1912ba4 RTL, dose-table north halo",global route,,,,67,,,route_r19.rst
c19,"1912ba4 RTL, SRAM clock gates up the tree",clock tree,0.001,0.000,0.046,,,,route_r19.rst
r19,"1912ba4 RTL, flow of e0ae85c, before the ECO",detailed route,-4.417,-77.118,-0.376,0,0,,route_r19.rst
r19,"1912ba4 RTL, flow of e0ae85c, after the ECO",GDS,-3.682,-28.651,-0.504,0,0,,route_r19.rst
r20,"1912ba4 RTL, flow of 14805ed",placement,0.017,0.000,,,,,route_r20.rst
r20,"1912ba4 RTL, flow of 14805ed",clock tree,0.033,0.000,0.038,,,,route_r20.rst
r20,"1912ba4 RTL, flow of 14805ed",global route,-4.952,-216.719,-0.325,72,,,route_r20.rst
r20,"1912ba4 RTL, flow of 14805ed",detailed route,-3.503,-82.933,-0.203,72,0,,route_r20.rst
r20b,"r20 routed database, no ECO",GDS,-4.469,-157.3,-0.178,72,0,743450,route_r20.rst
r21,"1912ba4 RTL, flow of 02fdb42",global route,-4.952,,-0.325,72,,,route_r24.rst
r21,"1912ba4 RTL, flow of 02fdb42, no ECO",GDS,-4.469,,-0.178,72,0,743447,route_r24.rst
r22,"r21 tree, repair at global route",global route,-0.072,,-0.026,43,,,route_r24.rst
r23,"1912ba4 RTL, flow of 7da7769",clock tree,0.047,0.000,0.020,,,,route_r24.rst
r23,"1912ba4 RTL, flow of 7da7769",global route,-0.093,-0.210,0.016,51,,,route_r24.rst
r24,"r23 with buffers moved to their loads' channel",global route,-0.200,,-0.023,65,,,route_r24.rst
r25,"1912ba4 RTL, flow of ea91393",placement,0.017,0.000,,,,,route_r27.rst
r25,"1912ba4 RTL, flow of ea91393",clock tree,0.030,0.000,-0.157,,,,route_r27.rst
r25,"1912ba4 RTL, flow of ea91393",global route,-0.404,-0.493,-0.231,39,,,route_r27.rst
r26,"1912ba4 RTL, flow of bdfc0ae with the buffers 20 um into the channel",clock tree,-0.106,-0.276,0.037,,,,route_r27.rst
r27,"1912ba4 RTL, flow of bdfc0ae",clock tree,-0.115,-0.166,-0.162,,,,route_r27.rst
r28,"1912ba4 RTL, flow of 44b3cb3",clock tree,0.030,0.000,-0.157,,,,route_r28.rst
r28,"1912ba4 RTL, flow of 44b3cb3",global route,-0.404,-0.493,-0.231,39,,,route_r28.rst
r28,"1912ba4 RTL, flow of 44b3cb3, stopped at the 43rd iteration",detailed route,,,,39,4,,route_r28.rst
r29,"r28 with no cells in the first 24 um of each channel",clock tree,0.021,0.000,0.043,,,,route_r28.rst
r29,"r28 with no cells in the first 24 um of each channel, gcells over at the 20th congestion iteration, stopped",global route,,,,265,,,route_r28.rst
r30,"r29 with channels of 26 rows",clock tree,-0.168,-0.747,-0.008,,,,route_r28.rst
r30,"r29 with channels of 26 rows, gcells over at the 20th congestion iteration, stopped",global route,,,,943,,,route_r28.rst
r31,"r28 with channels of 26 rows",clock tree,0.020,0.000,-0.142,,,,route_r28.rst
r31,"r28 with channels of 26 rows, gcells over at the 25th congestion iteration, stopped",global route,,,,85,,,route_r28.rst
r32,"r28 with no keep-out at the channel mouths",clock tree,0.033,0.000,0.045,,,,route_r28.rst
r32,"r28 with no keep-out at the channel mouths",global route,-0.099,-0.347,-0.178,26,,,route_r28.rst
r33,"r32's placement, macro gates trimmed with buffers rounded down",global route,-0.061,-0.260,-0.395,22,,,route_r28.rst
r34,"r32's placement, macro gates trimmed with buffers rounded to the nearest",global route,-0.528,-0.648,-0.309,22,,,route_r28.rst
r35,"r32's placement, macro gates trimmed one buffer at a time, stopped after the balance",clock tree,,,,,,,route_r28.rst
r36,"r32's placement, split clock leaves balanced beyond the reach",clock tree,0.033,0.000,0.045,,,,route_r28.rst
r36,"r32's placement, split clock leaves balanced beyond the reach",global route,-0.556,-4.437,-0.053,24,,,route_r28.rst
r32,"r28 with no keep-out at the channel mouths, first pass of the router, before the antenna rounds",detailed route,,,,26,0,,route_r28.rst
r37,"r36's global route (flow of 6e9ddfe), detailed routing at 8 threads, the fallback for r39",detailed route,,,,24,,,route_r37.rst
r38,"r36's tree, every layer adjustment moved into regions; Metal3 capacities wrapped round at the macros (14.8 million tracks against 0.8 million), stopped",global route,-0.183,-0.554,-0.010,,,,route_r37.rst
r39,"r36's tree, channels, mouths and east margin keep every Metal3 track, east margin every Metal2 track, regions clear of the macros",global route,-0.074,-0.254,-0.030,0,,,route_r37.rst
r37,"r36's global route (flow of 6e9ddfe), 27 passes, three violations left in the u_sram2/u_sram3 mouth from the 19th, stopped",detailed route,,,,24,3,,route_r37.rst
r39,"r39's global route, six passes, 1,821 violations (r37: 853), 11 minutes a pass, stopped",detailed route,,,,0,1821,,route_r37.rst
r40,"r32's global route (flow of 44afd31), detailed routing at 7 threads, antenna rounds; stopped at 395 violations after nine passes of the routing after 374 diodes",detailed route,,,,26,395,,route_r37.rst
r41,"r32's global route (flow of 44afd31), detailed routing at 7 threads without antenna rounds, no ECO; whole sign-off",sign-off,-3.583,-40.54,0.011,26,0,750291,route_r37.rst
r41e,"ECO round on r41 with the 600 um wire-length rule: 1,857 cells changed, routing stopped at 21,074 violations after four passes",ECO,-2.602,-12.676,0.005,,21074,,route_r37.rst
r41f,"ECO round on r41 without the wire-length rule: 214 cells changed, routing to 2 violations in 20 passes, then 335 diodes and DRT-0352 (congested guides), no database",ECO,-2.602,-12.676,0.005,,2,,route_r37.rst
r42,"r41's routed database, ECO with the antenna step's -allow_congestion; 335 diodes, routing 7,776 to 3 in 20 passes, second step's 21 diodes at 95 after nine passes, stopped",ECO,-2.602,-12.676,0.005,,95,,route_r37.rst
c1,"make signoff from an empty build folder at f106286, 8 threads: r32's global route, ECO round 1 to 3 violations and no antenna; round 2's input shown, stopped",ECO,-2.728,-27.070,0.042,26,3,,route_r37.rst
r43,"flow of 33d6947 and 5bd9a5d (BIST cells out of the channel mouths), global route",global route,-0.057,-0.160,-0.045,3,,,route_r37.rst
r43,"flow of 33d6947 and 5bd9a5d, detailed routing to 0 in 31 minutes; figures on its extracted wires; stopped in its first ECO round",detailed route,-0.669,-4.651,-0.045,3,0,,route_r37.rst
c2,"make signoff from an empty build folder at 351be5a, 8 threads: r43's global route and routing (0 in 32 min), ECO round 1 to 2 router violations and 2 antenna nets; round 2's input shown; round 2 stopped with EST-0104, no final database",ECO,-1.783,-7.806,0.031,3,2,,route_r37.rst
c2b,"c2's clone and build folder at d8556b3 (ECO with guides over pin boxes): round 1's routing at 5,178 violations after seven passes, stopped",ECO,,,,,5178,,route_r37.rst
r44,"flow of 7305c22 (antennas repaired on the global routes; 226 diodes, 4 jumpers), placement and tree as c2, global route",global route,-0.060,-0.235,-0.024,3,,,route_r37.rst
r44,"routing to 0 in 31 minutes, 37 antenna nets; figures on its extracted wires; its ECO round with box guides at 6,298 violations after nine passes, stopped",detailed route,-0.853,-4.887,-0.022,3,0,,route_r37.rst
c3,"make signoff from an empty build folder at 7305c22 (pending list of 1101c50), 8 threads: routing to 0 in 28 minutes, 37 antenna nets, ECO off; SIGNOFF OPEN, recorded",sign-off,-1.595,-18.98,-0.028,3,0,750848,route_r37.rst
d1,"make signoff from an empty build folder at f91b795 (corner-scaled estimates, antenna rounds after routing, setup margin 0.5 ns), 8 threads: 0 gcells over; routing to 0 in 35 min; 34 antenna nets, 0 after three rounds; SIGNOFF FAIL (stale pending rows for antennas and capture hold), not recorded",sign-off,-1.361,-8.878,-0.017,0,0,,route_d.rst
d2,"as d1 at c759ad6 (setup margin 1.0 ns): global route setup +0.236, hold +0.037, 0 gcells over; routing to 0 in 39 min; stopped in its first antenna round",global route,0.236,0.000,0.037,0,,,route_d.rst
d1-eco,"one hold-only ECO round (route_eco.tcl of 7443852) on d1's routed database, analysis: 7 hold buffers, routed to 0 with no antenna; figures on its per-corner extraction",ECO,-1.425,-9.108,-0.006,,0,,route_d.rst
e1,"make signoff from an empty build folder at 57bb604 (d1 plus select copies per column group, 30% slew and capacitance margins), 8 threads: GR setup -0.213, hold -0.004; routing to 0 in 40 min; 29 antenna nets, 0 after three rounds; figures on the flow's per-corner extraction",detailed route,-0.841,-1.902,-0.019,,0,,route_d.rst
e2,"as e1 at 9c878a5 (setup margin 1.0 ns): GR setup -0.042, hold -0.036, 0 gcells over; routing to 0 in 55 min; stopped in its first antenna round",global route,-0.042,-0.042,-0.036,0,,,route_d.rst
f1,"as e1 plus column selects per pair (RTL 544a087), clock leaves at their sinks, 40% slew and capacitance margins, setup margin 0.5 ns; 8 threads: first global route did not converge (extra iterations, non-default rule dropped on 5 channel clock nets); stopped",global route,,,,,,,route_f.rst
f2,"as f1 with setup margin 1.0 ns: first global route 114 gcells over, 4,383,619 um; stopped in the repair at global route",global route,,,,114,,,route_f.rst
xr,"experiment, 4 threads: e1 plus column selects per pair only; first global route not converged after 25 minutes; stopped",global route,,,,,,,route_f.rst
xl,"experiment, 4 threads: e1 plus clock leaves at their sinks only; first global route 0 over; after the repair at global route, no congestion",global route,-0.148,-0.312,0.024,0,,,route_f.rst
xm,"experiment, 4 threads: e1 plus 40% slew and capacitance margins only; incremental global routes with congestion (GRT-0115)",global route,-0.141,-0.206,-0.042,0,,,route_f.rst
f4,"make signoff from an empty build folder at 6fdb537 (clock leaves at their sinks, setup margin 1.0 ns), 8 threads: GR setup -0.019, hold -0.042, 0 gcells over; routing to 0; no antenna net after the rounds; SIGNOFF OPEN, recorded",sign-off,-0.766,-4.911,-0.002,0,0,756764,route_f.rst
f3,"make signoff from an empty build folder at 140aa68 (clock leaves at their sinks, setup margin 0.5 ns), 8 threads: GR setup -0.148, hold +0.024, 0 gcells over; routing to 0; 1 antenna net left; SIGNOFF FAIL (antenna, stale pending rows for func/mbist hold and clock slew), not recorded; capture hold -0.0074 ns",sign-off,-1.453,-7.083,-0.007,0,0,,route_f.rst
gx,"experiment, 4 threads: make cts at 97e1b38 (macro clock lead): seven macros got one delay buffer ahead of their gate; latency of registers and macros 4.591 to 5.256 ns on the estimate (f4: 4.438 to 5.256); 451 hold buffers (f4: 412)",clock tree,0.494,0.000,0.028,,,,route_g.rst
ecox,"ECO experiment, 4 threads, on f4's routed database: round 1 size and hold (76 cells changed, routed to 0, 2 antenna nets left); round 2 design, size and hold (312 cells); figures on round 2's extraction",ECO,-9.597,-339.686,0.041,,0,,route_g.rst
ecog,"ECO experiment, 4 threads, on g2's routed database: checks of the clock-leaf split and driver resizing (EST-0104 twice, fixed in 86b5133 and 8d49ee2); round 1 routed to 0, then stopped in its antenna rounds",ECO,,,,,,,route_g.rst
g2,"make signoff from an empty build folder at 97e1b38 (macro clock lead, ECO off), 8 threads: GR setup -0.022, hold +0.036, incremental routes with congestion (GRT-0115); routing to 0, no antenna net; SIGNOFF FAIL (stale hold rows), not recorded; own clock report passes (clk_pix 0.524 ns)",sign-off,-0.735,-2.284,,0,0,,route_g.rst
g1,"make signoff from an empty build folder at f25b73f (ECO on with the design repair); stopped in detailed routing after ecox showed the design repair's damage",detailed route,,,,,,,route_g.rst
g3,"make signoff from an empty build folder at 86b5133, ECO script of 8d49ee2 (drive, size, hold); as g2 to the routed database; ECO round 1 changed 104 cells, its routing stayed at 95 violations after 9 passes (35 minutes) and the run was stopped to free the cores for g4",ECO,,,,,,,route_g.rst
g4,"make signoff from an empty build folder at 80d9396, ECO script of 2b2fed0 (clock, drive, size, hold): as g2 to the routed database; ECO round 1 routed to 0 with two antenna rounds, then FLW-0931 (the split leaves unrouted); stopped by the error",ECO,,,,,0,,route_g.rst
g4b,"make signoff in g4's clone and build folder at db02b75 (clock-leaf split after the incremental route starts): stages before the ECO up to date; round 1 routed to 0, no antenna net; on its extraction setup -4.539, hold -0.372, 13 slew, 2 cap; round 2 stopped on a taken buffer name (fixed in d7ea2a6)",ECO,-4.539,-5.085,-0.372,,0,,route_g.rst
diag,"experiment, 8 threads: g3's first ECO round again on a copy of g3's build folder, router passes limited to 9: repeated g3 exactly; passes 7 to 9 took 7, 7 and 15 minutes, and the ninth left 1 violation (a Metal2 short to VSS): g3 had not stalled",ECO,,,,,1,,route_h.rst
t1,"experiment, 4 threads: the clock tree stage at c22b8b0 (leaves over 500 um split, 32 leaves) on g2's placement, then global route; figures at global route (tree stage: setup +0.521, hold +0.048)",global route,-0.022,-0.022,0.036,,,,route_h.rst
mtest,"experiment, 4 threads, on g2's routed database and extraction, no routing: macro leads read by the flow (u_lane1 -0.023, u_sram7 +0.227 ns; own clock report -0.022, +0.216); driver resizing and a pin buffer took slew and capacitance from 11 and 2 to 0 and 0",ECO,-0.735,-2.284,0.001,,,,route_h.rst
e2,"experiment, 4 threads, ECO at e111449 (macro, drive, size, hold) on g2's routed database: round 1 changed 114 cells, routing left 1 short to VSS after 20 passes; on round 1's extraction setup -0.390, hold -0.255 ns, slew 0, cap 2, and the first macro repair (buffers in) had made u_lane1 and u_sram1 later (-0.154, -0.565 ns); stopped",ECO,-0.390,-0.390,-0.255,,1,,route_h.rst
h1,"make signoff in a clean clone: stages to detailed routing from an empty build folder at c22b8b0 (leaves over 500 um split), 8 threads; ECO tried at 5d7e260 and a370f28 (round 1 setup -0.837 to -7.803 ns on its extraction, stopped); sign-off at ecba8b6 with the ECO off: SIGNOFF FAIL in the target (antenna, stale hold rows), then OPEN with the pending list of h1 (recorded); own clock report passes skew (0.523 ns), u_sram1 0.031 ns late",sign-off,-0.837,-2.594,0.003,0,0,,route_h.rst
e3,"experiment, 4 threads, on h1's ECO input: the ECO of a370f28 with cells resized in place keeping their wires (4 of the resized cells); round 1 routed to 0 and no antenna net; on its extraction setup -0.466, TNS -1.019, hold -0.161 ns, slew 0, cap 1; u_sram1 later after its delay buffer was taken out (-0.032 to -0.175 ns)",ECO,-0.466,-1.019,-0.161,,0,,route_h.rst
e3b,"experiment, 4 threads: e3's round 2 (50 cells, 80 nets), routed to 0 and no antenna net; on its extraction setup -0.460, TNS -0.618, hold +0.050 ns, slew 5, cap 1; u_sram1 still late, no delay buffer left to take out",ECO,-0.460,-0.618,0.050,,0,,route_h.rst
ecot,"experiment, 4 threads: the ECO of 5db7481 for one round on a copy of h1's routed database; 92 cells changed, 224 nets routed again to 0 router violations and 0 antenna nets; chosen over the routed database",ECO,-0.354,-0.736,0.044,,0,,route_j.rst
xa,"experiment, 4 threads, from h1's placement: every clock leaf centered (293), diodes at 292 macro address and control pins, repair_design -max_wire_length 600 at global route (1,229 buffers); with wire capacitance times 1.3: -1.023 ns (h1 -1.140)",global route,-0.185,-0.402,0.019,0,,,route_j.rst
xb,"experiment, 4 threads, from h1's placement: xa without the length limit; hold repair stopped on a write-group scan path behind a clock net at 0.376 pF (h1 0.196)",global route,-0.122,-0.256,-0.416,0,,,route_j.rst
xd,"experiment, 4 threads, from h1's placement: clock leaves centered where their sinks lie in one region and their middle is off the macros (248), no diodes, no length limit; the flow of 5db7481",global route,-0.020,-0.020,-0.065,0,,,route_j.rst
ecot2,"experiment, 4 threads: as ecot with unchanged cells locked before the channel rule and cells with swapped pins keeping their wires; 90 cells, 209 nets; 1 router violation left after the antenna round (VSS short at the east margin, as in h1's first ECO round); chosen over the routed database",ECO,-0.305,-0.486,0.040,,1,,route_j.rst
j1,"make signoff in a clean clone: stages to detailed routing from an empty build folder at 5db7481 (every clock leaf centered, ECO on with a choice among rounds), ECO and later stages at def8f59, 8 threads; ECO round 1 chosen (routed -0.482 ns to +0.074 ns, slew 6 to 0, cap 3 to 0); sign-off FAIL in the target (stale pending rows), then OPEN with the pending list of j1 (recorded): clock slew 166.93 ps on one pin; own clock report skew 0.605 ns",sign-off,0.074,0.000,0.037,0,0,,route_j.rst
xe,"experiment, 4 threads, from j1's placement: clock tree stage with a buffer for registers over 250 um from their leaf buffer (171 buffers); mbist_fail clock slew 0.336 to 0.028 ns at the slow corner on the estimate; hold after the tree -0.190 ns",clock tree,0.573,0.000,-0.190,,,,route_j.rst
xf,"experiment, from j1's placement: clock tree stage at fe957d3 (8 buffers for far sinks of clock nets over 0.22 ns slew at the slow corner; macro delay buffers rounded down), 8 threads; global route at 4 threads: 0 overflow, hold +0.021 ns; worst clock pin slew 0.214 ns at the slow corner on the estimate after the tree",global route,-0.106,-0.169,0.021,0,,,route_k.rst
k1,"make signoff in a clean clone of fe957d3 from an empty build folder, 8 threads (slow clock nets buffered at the tree stage, macro delay count rounded down); stopped in its sign-off run; figures of its ECO choice (round 2 of two): setup -0.177 ns after the routed database read -1.141 ns; own clock report on the routed database: clk_pix skew 0.719 ns at the slow corner, every macro ahead of its reads; worst typical clock slew 137.2 ps by own reading",ECO,-0.177,-0.177,0.051,0,0,,route_k.rst
k2,"k1's routed database through the ECO at ed5f5f1 (early repair, two rounds), 8 threads: round 1 -0.447 ns with 1 antenna net, round 2 output -0.257 ns with 2 router shorts at the east margin; the choice fell back to the routed database (-1.141 ns); stopped",ECO,-1.141,-3.719,-0.112,0,0,,route_k.rst
k3,"k1's routed database (stages to detailed routing from an empty build folder at fe957d3) through the ECO and every later step of make signoff in a clean clone at 4e0a166, 8 threads; ECO 4 rounds (-1.141, -0.447, -0.257, +0.083 ns), round 4 chosen; sign-off in the target FAIL on the stale clock slew row alone, then PASS with the row removed (recorded) and PASS with --release; own clock report clk_pix 0.477 ns, every macro ahead",sign-off,0.083,0.000,0.051,0,0,,route_k.rst
m1,"make signoff from an empty build folder in a clean clone at 897f588, 8 threads, 3 h 39 min: placement, tree and guides equal k1's, ECO rounds and choice equal k3's (-1.141, -0.447, -0.257, +0.083 ns; round 4), final netlist equal k3's; SIGNOFF PASS in the target (recorded), shift power and IR pass, every own step passed",sign-off,0.083,0.000,0.051,0,0,,route_k.rst
n1,"make final in a clean clone at 6c95488 from an empty build folder, then make signoff at cc577f0 (flow stages unchanged, none rebuilt), 8 threads: ECO rounds equal m1 (-1.141, -1.141, -0.447, -0.257, +0.083 ns; round 4); SIGNOFF PASS in the target (recorded) and with the release bars; power over each workload's window: peak 36.78 mW (VSS 0.719%), shift 29.73 mW (VSS 0.489%); mbist_en timed (hold +0.074 ns fast); reset assertion 3.767 ns (own check); every own step passed",sign-off,0.083,0.000,0.051,0,0,,route_n.rst
p1,"make final FLOW_CORES=8 in a clean clone at fc1165f (memory BIST mend) from an empty build folder; not signed off: the ECO chose round 2 (rounds 3 and 4 gained nothing); final database: signoff --only slack,clocks,electrical,corners,parasitics pass, setup +0.063 ns, hold +0.049 ns; routed database -0.969 ns, hold -0.135 ns; own clock report fails at the slow corner: skew 0.615 ns, u_sram7 0.111 ns after 16 read registers",final (partial sign-off),0.063,0.000,0.049,0,0,,route_p.rst
p2,"make final FLOW_CORES=8 in a clean clone at c1af693 (ECO repairs late and early at a 0.02 ns lead) with a copy of p1's build folder: stages to detailed routing p1's (inputs unchanged), ECO and final stage rebuilt; then make signoff FLOW_CORES=8 at 379bf87 (no flow stage rebuilt): SIGNOFF PASS in the target (recorded) and with the release bars; ECO rounds -0.969, -0.226, +0.061, +0.061 ns (round 2 chosen); own clock report clk_pix 0.577 ns at the slow corner (p1 0.615); macro order missed at the fast corner by up to 0.008 ns (u_sram7, u_sram6, u_sram5); shift 30.01 mW (VSS 0.492%); every own step passed",sign-off,0.061,0.000,0.050,0,0,,route_p.rst
q1,"make cts FLOW_CORES=8 then make final FLOW_CORES=12 in a clean clone at 2d831b2 (diodes at the macros) from an empty build folder; ECO (two rounds, 7c599b3) and its last round (flow/eco_fix.tcl, fc9a7b1) with make final FLOW_CORES=12 on that build folder; then make signoff's steps at fc9a7b1 in four parallel streams: SIGNOFF PASS (recorded; release run started, no result); ECO rounds -0.830, +0.056, +0.053 ns (round 1 chosen; round 2 hold -0.076), last round setup +0.056, hold +0.035, slew and capacitance pins 1 and 1 to 0 and 0; GDS antenna check (drivers counted by layer) on the final GDS: 0 markers, and 30 markers on 3 macro input gates on the routed GDS with the macro diodes deleted; own clock report FAILS: clk_pix skew 0.601 ns at the slow corner; macro order missed (u_sram3 +0.025 ns at slow); every other own step passed",sign-off,0.056,0.000,0.035,0,0,,route_q.rst
