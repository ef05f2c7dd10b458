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

![Routed layout](runs/route_r19_layout.png)

The picture is the routed run r19: the eight stripe-buffer macros in four
facing pairs on the east edge, the four dose tables beside their lanes on
the west edge, the streams' pins on the west edge and the test pins on the
south edge.

## Status

The block is **not signed off**. The RTL is frozen at **1912ba4**: later
RTL changes need a reason from a report, a review or a failing test, named
in the commit.

The figures below come from run r19 (RTL 1912ba4, flow e0ae85c), taken to
GDS and through a whole `signoff run signoff/piave_pec.toml`, and from the
shift workload's power and IR run of the same configuration. The verdict is
SIGNOFF FAIL: 25 checks passed, and antenna, electrical, slack and clocks
failed. That run read the pending list of r16b, which had no antenna row
and a port-buffer row that no longer fails. With the list as committed,
every failing item stands in signoff/pending with its figure and cause, and
`--only antenna,electrical,slack,clocks` on the same layout reads OPEN for
all four; the own checks' misses are rows of their own. The ECO stage
after routing, new in this run, repaired setup to +0.21 ns on its estimates
but its second routing left the layout worse than before it
(runs/route_r19.rst).

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | clk_pix 8.695 ns, setup slack 0 | -4.90 ns func/mbist at the slow corner, 41 endpoints; -0.025 ns shift | r19, e0ae85c |
| hold | 0 at every corner | -0.55 ns (slow) to -0.38 ns (fast), 2 to 4 endpoints per mode | r19, e0ae85c |
| skew | 0.6 ns per clock | 1.661 ns clk_pix at the slow corner (make clock-report) | r19, e0ae85c |
| macro clocks | no later than their read registers | 11 of 12 earlier by 0.01 to 0.41 ns, one 0.012 ns later | r19, e0ae85c |
| slew, capacitance | Liberty limits | 450 and 41 pins over at the slow corner | r19, e0ae85c |
| antennas | none | 58 nets over the ratio | r19, e0ae85c |
| DRC, LVS | clean | both pass (the kit's decks; the SRAMs are black boxes) | r19, e0ae85c |
| IR drop, peak workload | 1.6% per rail | VDD 0.53%, VSS 0.79% | r19, e0ae85c |
| IR drop, shift workload | 1.6% per rail | VDD 0.44%, VSS 0.76%, at 22.4 mW | r19, e0ae85c |
| stripe period | at most 8,228 cycles (8,192 + 20 + C) | 8,220 | bench workload, 1912ba4 |
| turnaround | at most 36 cycles (C + 20) | 29 | bench workload, 1912ba4 |
| size | about 30,000 cells (ceiling 60,000) | 29,454 cells as sign-off counts them, 31,828 in the synthesized netlist | r19, 1912ba4 |
| global-route overflow | none | 0 | r19, e0ae85c |
| router DRC | none | 0 markers before and after the ECO | r19, e0ae85c |
| scan groups | within 1.5% | 0.66% at synthesis and placed; every region within 15% to 35% | r19, 1912ba4 |
| scan chains | 16, lengths within 2% | 338 to 341 flops, 0.89% | r19, e0ae85c |
| scan flush | every chain returns its pattern | 16 of 16 on the final netlist | r19, e0ae85c |
| memory BIST | pass, and the right macro and address on a fault | passes; macro 5 at 300 and macro 10 at 77 flagged | r19, e0ae85c |
| gate-level bench | every run on both netlists | 18 of 18 (sign-off gatesim) | r19, e0ae85c |
| equivalence, RTL match | proved | pass (sign-off equiv, rtl) | r19, e0ae85c |
| coverage | 90% lines and branches | 99.6% lines, 99.7% branches | sign-off, 1912ba4 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off, 1912ba4 |
| constraints | sdc, constrained, exceptions clean in four modes | clean | r19, e0ae85c |

All figures are sign-off's, recorded in runs/signoff.csv, except those
marked make (the project's own checks). Worst paths are in
runs/route_r19_paths.txt, the clock report in runs/route_r19_clock.txt, the
drop maps in runs/ir_r19_*.png.

## What is closed and what is open

Closed: the RTL (frozen), the specification, model, bench, coverage and
mutants; the scan groups, the 16 chains and their flush; the SRAM clocks
ahead of their read registers but one; global and detailed routing with no
overflow or marker; structure, crossings, equivalence, RTL match and
gate-level runs; power and IR drop for both workloads; LVS; the shift
mode's timing but one path, with its false path to the scan flops' D pins
proved; port buffers on every switching port.

Open, each in signoff/pending: setup, hold, slew, capacitance, clock slew,
antennas and skew, all from the ECO stage's second routing
(runs/route_r19.rst says why and what the next ECO changes), and the lane 0
table clocked 12 ps after its first read register. Not built:
the hand-off views.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` function checks on the RTL, the DR-7 guard test, synthesis through placement, the own checks and their bad inputs, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages into build/flow, each restarted when the content of its inputs changes; `eco` repairs and routes again on extracted parasitics |
| `make checks`, `make check-scan-regions`, `make check-scan-chains` | the own floorplan, scan-group, chain and shift-proof checks, the groups per region, and the chains of the final database |
| `make clock-report`, `make ir-maps` | latency and skew per clock, mode and corner; drop maps from the sign-off runs |
| `make test-bist-guard`, `make test-scan-flush`, `make test-mbist-netlist` | the DR-7 guard test on the RTL, and the scan flush and memory BIST simulations of the final netlist |
| `make test-bad-inputs-placed`, `make test-bad-inputs-final` | every own check on its bad input in tests/cases, each of which must fail |
| `make vectors` | regenerates tb/vectors from the reference model |
| `make signoff` | the flow to GDS, the whole sign-off run, the shift workload's power and IR, and the own checks, reports and simulations |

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
