# Piave-PEC

Piave-PEC is the proximity-effect dose modulator of a raster mask writer's
data-path chip, in IHP SG13G2 at 115 MHz. It takes four 8-bit coverage
pixels per clock from the rasterizer on a 32-bit AXI4-Stream, holds each
32-row stripe in eight 512x64 SRAMs, builds a backscatter grid of 16 columns
from the pattern density and the clamped-off dose of the stripe before, and
sends four 12-bit doses per clock to the beam blanker on a 48-bit
AXI4-Stream. Each of the four dose lanes reads its factor from its own
256x16 SRAM table. All 12 macros have March SS memory BIST, and the block has
16 scan chains shifted by four staggered clocks.

![Routed layout](runs/route_r20b_layout.png)

The picture is the routed run r20b (run r21 repeated its layout): the eight stripe-buffer macros in four
facing pairs on the east edge, the four dose tables beside their lanes on
the west edge, the streams' pins on the west edge and the test pins on the
south edge.

## Status

The block is **not signed off**. The RTL is frozen at **1912ba4**: later
RTL changes need a reason from a report, a review or a failing test, named
in the commit. No RTL changed since.

The figures below come from run r21: the RTL of 1912ba4 through the flow
of 02fdb42 from an empty build folder, at 8 threads, with its routed
database taken to GDS without the ECO stage, and from a whole `signoff run
signoff/piave_pec.toml --record` on that GDS and the shift workload's power
and IR run of the same configuration. r21 repeated run r20 (flow 14805ed)
at every stage that can be compared, and its sign-off repeated that of r20b
(runs/route_r20.rst). The verdict is SIGNOFF OPEN: 26 checks passed, and
slack, clocks and electrical fail only on the items listed in
signoff/pending.

**The flow at the head of the repository is newer than these figures**
(runs/route_r24.rst): since 7da7769 the stock repair on the global routes'
parasitics runs, with the channel rule before each legalization, and
flow/clock_balance.tcl balances the clock tree's groups and sets each SRAM's
clock by timing. Its run r23 read, at global route, -0.093 ns setup (r21:
-4.952), no hold endpoint (r21: -0.325 ns), 49 slew or capacitance
violations (r21: 399) and 39 over-full gcells (r21: 72), and a register
clock window of 0.34 ns on placement estimates (r21: 0.59). r23 finished
detailed routing with no violation; its antenna rounds were still running
when this was written, and it has not reached GDS or sign-off. `make
signoff` at the head therefore rebuilds r23's flow, not the figures below.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | clk_pix 8.695 ns, setup slack 0 | -4.47 ns func/mbist at the slow corner, 177 endpoints; -2.37 ns shift, 3 endpoints | r21, 02fdb42 |
| hold | 0 at every corner | -0.18 ns (fast) to -0.13 ns (slow) in func and mbist; -0.11 ns shift | r21, 02fdb42 |
| skew | 0.6 ns per clock | 0.735 ns clk_pix at the slow corner, 0.574 typical, 0.491 fast (make clock-report) | r21, 02fdb42 |
| macro clocks | no later than their read registers | 7 of 12 later, by up to 0.211 ns (make clock-report) | r21, 02fdb42 |
| slew, capacitance | Liberty limits | 521 and 34 pins over at the slow corner | r21, 02fdb42 |
| clock slew | 150 ps at the typical corner | 401 ps on 18 clock pins | r21, 02fdb42 |
| antennas | none | none | r21, 02fdb42 |
| DRC, LVS | clean | both pass (the kit's decks; the SRAMs are black boxes) | r21, 02fdb42 |
| IR drop, peak workload | 1.6% per rail | VDD 0.52%, VSS 0.61%, at 29.8 mW | r21, 02fdb42 |
| IR drop, shift workload | 1.6% per rail | VDD 0.39%, VSS 0.54%, at 22.5 mW | r21, 02fdb42 |
| stripe period | at most 8,228 cycles (8,192 + 20 + C) | 8,220 | bench workload, 1912ba4 |
| turnaround | at most 36 cycles (C + 20) | 29 | bench workload, 1912ba4 |
| size | about 30,000 cells (ceiling 60,000) | 29,454 cells as sign-off counts them | r21, 1912ba4 |
| global-route overflow | none | 72 gcells by one or two tracks, settled by detailed routing | r21, 02fdb42 |
| router DRC | none | 0 markers | r21, 02fdb42 |
| scan chains | 16, lengths within 2% | 338 to 341 flops, 0.89% (make check-scan-chains) | r21, 02fdb42 |
| scan flush | every chain returns its pattern | 16 of 16 on the final netlist (make test-scan-flush) | r21, 02fdb42 |
| memory BIST | pass, and the right macro and address on a fault | passes on the final netlist (make test-mbist-netlist) | r21, 02fdb42 |
| gate-level bench, equivalence, RTL match | pass | pass (sign-off gatesim, equiv, rtl) | r21, 02fdb42 |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | pass (sign-off coverage, mutants) | r21, 1912ba4 |

All figures are sign-off's, recorded in runs/signoff.csv, except those
marked make (the project's own checks). Worst paths are in
runs/route_r21_paths.txt, the clock report in runs/route_r21_clock.txt, the
drop maps in runs/ir_r21_*.png. The hand-off views (`make views`) were
written from r21's final database.

## What is closed and what is open

Closed: the RTL (frozen), the specification, model, bench, coverage and
mutants; the scan groups, the 16 chains and their flush; memory BIST on
the netlist; global and detailed routing with no router marker and no
antenna violation; structure, crossings, equivalence, RTL match and
gate-level runs; power and IR drop for both workloads; DRC and LVS; port
buffers on every switching port; the shift mode's false path to the scan
flops' D pins, proved.

Open, each in signoff/pending with its figure and cause: setup in func,
mbist and shift, hold, slew and capacitance, and clock slew at the typical
corner, all from long nets that the repair before routing does not see and
that the ECO, not converging, does not yet repair; clk_pix skew 0.735 ns at
the slow corner (limit 0.6) and seven macros clocked after some of their
read registers (make clock-report); 72 gcells over capacity at global
route, which detailed routing settles (72 minutes on r21); the head's flow (r23) answers the first three at global route but is not yet taken to GDS.
The hand-off views are built from the best routed database (r21), which carries these misses.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` function checks on the RTL, the DR-7 guard test, synthesis through placement, the own checks and their bad inputs, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages into build/flow, each restarted when the content of its inputs changes; with `PEC_ECO=1`, `eco` repairs on extracted parasitics and routes the block again (off by default, see Status) |
| `make checks`, `make check-scan-regions`, `make check-scan-chains` | the own floorplan, scan-group, chain and shift-proof checks, the groups per region, and the chains of the final database |
| `make clock-report`, `make ir-maps` | latency and skew per clock, mode and corner; drop maps from the sign-off runs |
| `make test-bist-guard`, `make test-scan-flush`, `make test-mbist-netlist` | the DR-7 guard test on the RTL, and the scan flush and memory BIST simulations of the final netlist |
| `make test-bad-inputs-placed`, `make test-bad-inputs-final` | every own check on its bad input in tests/cases, each of which must fail |
| `make vectors` | regenerates tb/vectors from the reference model |
| `make signoff` | the flow to GDS, the whole sign-off run, the shift workload's power and IR, and the own checks, reports and simulations |
| `make views` | the hand-off views into build/views: GDS, LEF, a timing model per corner, netlist, SPEF and each mode's SDC |

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys (read_slang
built in), Verilator 5, Python 3, KLayout, and the IHP SG13G2 kit at
`$PDK_ROOT`. `.ci/run` installs the Debian packages it uses and runs
`make ci`.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `piave_pec` |
| tb/ | the top-level bench and its vectors (generated by model/gen_vectors.py) |
| model/ | the bit-exact reference model and the vector generator |
| constraints/ | one SDC per mode (func, mbist, shift, capture) and the flow's SDC |
| flow/ | ORFS settings and the project's Tcl hooks: floorplan, macros, pins, grid, scan, clock tree |
| scripts/ | the project's own checks |
| tests/ | netlist simulations (scan flush, memory BIST) and bad inputs in tests/cases |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, verification, design review |
| runs/ | the run table, run records and pictures |
