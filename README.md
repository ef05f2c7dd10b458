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

The block is **not signed off**, and release 1.0 is not made: it waits for
the closure of the open items below. The RTL is frozen at **1912ba4**:
later RTL changes need a reason from a report, a review or a failing test,
named in the commit. No RTL changed since.

The figures below come from run r21: the RTL of 1912ba4 through the flow of
02fdb42 from an empty build folder, at 8 threads, with its routed database
taken to GDS without an ECO. Its whole sign-off was run again with the
configuration of a9ecd25 (the shift mode's false path to the clock
gates' enables, the bench's concurrency run), with `signoff run
signoff/piave_pec.toml --record`, and recorded in runs/signoff.csv. The
verdict is SIGNOFF OPEN: 26 checks passed, and slack, clocks and electrical fail only on the items listed in signoff/pending. The project's own checks and simulations of the
hand-off issue (views, four-state, scan flush with the tester's timing and
routed delays) were run on r21's files directly.

**The flow at the head of the repository is newer than these figures.**
Since 7da7769 the repair on the global routes' parasitics runs and the clock
tree's groups are balanced (runs/route_r24.rst); since ea91393 each channel
of the stripe-buffer column gets a buffer of its own on every net into
macros in several channels and on every clock leaf that joins two channels,
and the ECO after routing repairs and routes only the changed nets, in two
rounds by default (runs/route_r27.rst); since 44afd31 the channel mouths
take no keep-out (runs/route_r28.rst). Run r28 took the flow of 44b3cb3
from an empty build folder: it repeated r25 at global route (39 gcells over
capacity, setup -0.404 ns, hold -0.231 ns after repair), and its detailed
routing stopped at four shorts in the mouth of the channel between u_sram2
and u_sram3 after 42 iterations, so it has no GDS. Run r32, with the
mouths free of keep-outs, left 26 gcells over capacity at global route, with
setup -0.099 ns and hold -0.178 ns after repair there, and its detailed
routing reached no violation in 17 iterations (58 minutes at 8 threads);
its antenna rounds were stopped before they finished. Since
d34f873 the clock balance also moves the registers behind the channel
split's clock buffers (run r36): the clock window over registers and
macros is 0.551 ns at the clock tree (r32: 0.719), but setup at global
route is -0.556 ns on ten BIST checker registers. No database of the head's
flow has reached GDS or sign-off.
`make signoff` at the head rebuilds the head's flow, not the figures below.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | clk_pix 8.695 ns, setup slack 0 | -4.47 ns func/mbist at the slow corner, 177 endpoints; shift +3.849 ns | r21, 02fdb42 |
| hold | 0 at every corner | -0.18 ns (fast) to -0.13 ns (slow) in func and mbist, 7 to 90 endpoints; -0.11 ns shift | r21, 02fdb42 |
| skew | 0.6 ns per clock | 0.735 ns clk_pix at the slow corner, 0.574 typical, 0.491 fast (make clock-report) | r21, 02fdb42 |
| macro clocks | no later than their read registers | 7 of 12 later, by up to 0.211 ns (make clock-report) | r21, 02fdb42 |
| slew, capacitance | Liberty limits | 521 and 34 pins over at the slow corner | r21, 02fdb42 |
| clock slew | 150 ps at the typical corner | 401 ps on 18 clock pins | r21, 02fdb42 |
| antennas | none | none | r21, 02fdb42 |
| DRC, LVS | clean | both pass (the kit's decks; the SRAMs are black boxes) | r21, 02fdb42 |
| IR drop, peak workload | 1.6% per rail | VDD 0.52%, VSS 0.61%, at 29.8 mW | r21, 02fdb42 |
| IR drop, shift workload | 1.6% per rail | VDD 0.39%, VSS 0.54%, at 22.5 mW | r21, 02fdb42 |
| outline | 3,880,000 to 3,960,000 um2 | 3,934,604 um2 (1,583.52 x 2,484.72 um) | r21, 02fdb42 |
| stripe period | at most 8,228 cycles (8,192 + 20 + C) | 8,220 | bench workload, 1912ba4 |
| turnaround | at most 36 cycles (C + 20) | 29 | bench workload, 1912ba4 |
| size | about 30,000 cells (ceiling 60,000) | 29,454 cells as sign-off counts them | r21, 1912ba4 |
| global-route overflow | none | 72 gcells by one or two tracks (r21); 26 with the head's flow (r32, global route only) | r21, 02fdb42; r32, 44afd31 |
| router DRC | none | 0 markers | r21, 02fdb42 |
| scan chains | 16, lengths within 2% | 338 to 341 flops, 0.89% (make check-scan-chains) | r21, 02fdb42 |
| scan groups per region | 15% to 35% of every region of 100 flops | pass on the final database (make check-scan-regions-final) | r21, 02fdb42 |
| scan flush | every chain returns its pattern, tester's common pin timing | 16 of 16 at zero delay and with the slow corner's routed delays; 11 of 16 at the fast corner (make test-scan-flush-sdf) | r21, 02fdb42 |
| memory BIST | pass, and the right macro and address on a fault | passes on the final netlist (make test-mbist-netlist) | r21, 02fdb42 |
| unknowns after reset | no control output unknown | none on the RTL and the final netlist (make test-xprop-rtl, test-xprop-netlist) | r21, 02fdb42 |
| timing models | the block's own port timing | within 1.9 ps at each corner (make views) | r21, 02fdb42 |
| gate-level bench, equivalence, RTL match | pass | pass (sign-off gatesim, equiv, rtl) | r21, 02fdb42 |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.6% lines; 28 of 30, 18 of 20 (sign-off coverage, mutants) | r21, 1912ba4 |

All figures are sign-off's, recorded in runs/signoff.csv, except those
marked make (the project's own checks). Worst paths are in
runs/route_r21_paths.txt, the clock report in runs/route_r21_clock.txt, the
drop maps in runs/ir_r21_*.png.

## What is closed and what is open

Closed: the RTL (frozen), the specification, model, bench (with the
interface note's concurrent requests), coverage and mutants; the scan
groups per region, the 16 chains and their flush at zero delay; memory BIST
on the netlist; no unknown after reset; detailed routing with no router
marker and no antenna violation; structure, crossings, equivalence, RTL
match and gate-level runs; power and IR drop for both workloads; DRC and
LVS; the outline; the shift mode's false paths to the scan flops' D pins
and to the functional clock gates' enables, each proved; the hand-off views
and their checks; the integration notes.

Open, each in signoff/pending with its figure and cause: setup in func and
mbist, hold (the fast-corner scan flush fails on the same scan links), slew
and capacitance, and clock slew at the typical corner on r21, from long
nets that no repair before routing saw; clk_pix skew 0.735 ns at the slow
corner and seven macros clocked after some of their read registers (make
clock-report); gcells over capacity at global route (72 on r21, 26 with the
head's flow), against the specification's none. Newer flows came closer
at global route: setup -0.099 ns and the overflow down to 26 gcells in r32,
the clock window within 0.6 ns at the clock tree in r36 (the head), which
gave setup -0.556 ns on ten BIST checker registers at global route. None
has reached GDS: r28 stopped at four shorts in a channel mouth, and r32,
whose detailed routing reached no violation, was stopped in its antenna
rounds. The hand-off views are built from r21, which carries these misses.

The project's own checks are no substitute for sign-off and are not
counted as such; no item stands in for a sign-off check (there is no
'tool:' row).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` function checks on the RTL, synthesis through placement, the goals on the placed database, the DR-7 guard test, the four-state run of the RTL, the own checks and their bad inputs, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages into build/flow, each restarted when the content of its inputs changes; `eco` runs `PEC_ECO_ROUNDS` (2) rounds of repair on the routed wires, and `PEC_ECO=0` leaves it out |
| `make checks`, `make check-scan-regions`, `make check-scan-regions-final`, `make check-scan-chains` | the own floorplan, scan-group, chain and shift-proof checks, the groups per region placed and final, and the chains and clock-gate test pins of the final database |
| `make clock-report`, `make ir-maps` | latency and skew per clock, mode and corner; drop maps from the sign-off runs |
| `make test-bist-guard`, `make test-interface-cases`, `make test-xprop-rtl` | the DR-7 guard test, the interface cases and the four-state run, on the RTL |
| `make test-scan-flush`, `make test-scan-flush-sdf CORNER=slow\|fast`, `make test-mbist-netlist`, `make test-xprop-netlist` | the scan flush with the tester's pin timing (zero delay, and with the routed delays in Icarus), memory BIST and the four-state run, on the final netlist |
| `make test-bad-inputs-placed`, `make test-bad-inputs-final` | every own check on its bad input in tests/cases, each of which must fail |
| `make vectors` | regenerates tb/vectors from the reference model |
| `make signoff` | the flow to GDS, the whole sign-off run, the shift workload's power and IR, and every own check, report and simulation; each step runs, and the target names the steps that failed |
| `make views` | the hand-off views into build/views (GDS, LEF, early and late timing models per corner, netlist, SPEF, each mode's SDC) and their checks |

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys (read_slang
built in), Verilator 5, Icarus Verilog (the Debian package for the
four-state run, the installed one for the routed-delay flush), Python 3,
KLayout, and the IHP SG13G2 kit at `$PDK_ROOT`. `.ci/run` installs the
Debian packages it uses and runs `make ci`.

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
