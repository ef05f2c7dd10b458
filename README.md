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

![Routed layout](runs/route_c3_layout.png)

The picture is the routed run c3: the eight stripe-buffer macros in four
facing pairs on the east edge, the four dose tables beside their lanes on
the west edge, the streams' pins on the west edge and the test pins on the
south edge.

## Status

The block is **not signed off**, and release 1.0 is not made. The RTL is
frozen at **1912ba4**: later RTL changes need a reason from a report, a
review or a failing test, named in the commit. No RTL changed since.

The figures below come from run c3: `make signoff` from an empty build
folder in a clean clone of 7305c22, the flow at 8 threads, with the
pending list of 1101c50 (a change of that list alone, made while c3 was
routing). The sign-off run inside it was recorded in runs/signoff.csv.
Its verdict was SIGNOFF OPEN: 25 checks passed, and what failed is
on the pending list (setup and hold slack, slew and capacitance, clock slew,
antennas). The shift workload's power and IR passed; the target's run of them did
not yet pass `--record`, so they were run once more with it in the same
clone for their row.
Every project check, simulation and view of the hand-off ran in the same
target on c3's files; their results are in the table and under "What is
closed and what is open".

The flow at 7305c22 differs from run r41's (the sign-off recorded before c3)
in four changes (runs/route_r37.rst, runs r42 to r44, c1, c2, c2b):

- Memory BIST cells stay out of the four channel mouths (33d6947): no
  overflow at the first global route and 3 gcells of one track after the
  repair (r41: 26), detailed routing to 0 violations in 28 to 32 minutes
  (r41: 66).
- Antennas are repaired on the global routes (7305c22): 226 diodes and 4
  jumpers; 37 antenna nets after detailed routing, against 189 without.
  The stock antenna rounds after detailed routing stay off (on r40 they
  did not converge).
- The ECO on the routed wires is off by default (`PEC_ECO=0`), because no
  round of it has yet improved setup on the routed wires: the round's
  global route counts the detailed wires as blockages and sends the nets
  that the repair changed round the stripe buffer's full region, so they
  come out longer than the repair estimated them (c1: -2.602 to -2.728 ns;
  c2: -0.669 to -1.783 ns). Guides over each net's pin box instead (c2b,
  r44) left the router at 5,178 and 6,298 violations after seven and nine
  passes, and both were stopped. With the ECO with a wire-length rule
  (r41e, 21,074 router violations, stopped), these are three attempts
  at a repair after routing; setup, hold, slew and capacitance stay open
  with their causes. `make eco PEC_ECO=1` still runs the rounds.
- The ECO reads the parasitics after removing the fill cells and starting
  the incremental route (d8556b3): in the old order c2's second round
  stopped with EST-0104, so `make signoff` at 351be5a (run c2) ended in the
  ECO stage with no final database.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | clk_pix 8.695 ns, setup slack 0 | -1.595 ns func/mbist at the slow corner, 32 endpoints (stripe-buffer read multiplexer), TNS -18.98 ns; +1.84 typical, +2.76 fast; shift +3.88 ns, capture +18.48 ns | c3, 7305c22 |
| hold | 0 at every corner | -0.028 ns func/mbist at the fast corner (u_lane3 table BIST address, 2 endpoints), -0.005 typical; capture -0.026 ns at fast (s_axis_tdata[2]); shift +0.017 ns | c3, 7305c22 |
| skew | 0.6 ns per clock | clk_pix 0.577 ns slow, 0.479 typical, 0.411 fast; shift_clk0 0.470, capture scan_clk 0.472 at the slow corner (make clock-report) | c3, 7305c22 |
| macro clocks | no later than their read registers | all 12 ahead of their earliest read register, by 0.049 to 0.167 ns at the slow corner and 0.012 to 0.084 ns at fast (make clock-report) | c3, 7305c22 |
| slew, capacitance | Liberty limits | 57 and 19 pins over at the slow corner | c3, 7305c22 |
| clock slew | 150 ps at the typical corner | 212.0 ps on 7 clock pins | c3, 7305c22 |
| antennas | none | 37 nets (repair on the global routes only) | c3, 7305c22 |
| DRC, LVS | clean | both pass (the kit's decks; the SRAMs are black boxes) | c3, 7305c22 |
| IR drop, peak workload | 1.6% per rail | VDD 0.48%, VSS 0.54%, at 28.1 mW | c3, 7305c22 |
| IR drop, shift workload | 1.6% per rail | VDD 0.37%, VSS 0.41%, at 21.3 mW | c3, 7305c22 |
| outline | 3,880,000 to 3,960,000 um2 | 3,934,604 um2 (1,583.52 x 2,484.72 um) | c3, 7305c22 |
| stripe period | at most 8,228 cycles (8,192 + 20 + C) | 8,220 | bench workload, 1912ba4 |
| turnaround | at most 36 cycles (C + 20) | 29 | bench workload, 1912ba4 |
| size | about 30,000 cells (ceiling 60,000) | 29,454 cells as sign-off counts them | c3, 1912ba4 |
| global-route overflow | none | 3 gcells by one track at the channel mouths (runs/route_c3_grt.txt) | c3, 7305c22 |
| router DRC | none | 0 markers | c3, 7305c22 |
| scan chains | 16, lengths within 2% | 338 to 341 flops, 0.89% (make check-scan-chains) | c3, 7305c22 |
| scan groups per region | 15% to 35% of every region of 100 flops | pass on the final database: shares 17.8% to 33.0% in the regions of 100 flops or more (make check-scan-regions-final) | c3, 7305c22 |
| scan flush | every chain returns its pattern, tester's common pin timing | 16 of 16 at zero delay and with the slow and the fast corner's routed delays (make test-scan-flush, test-scan-flush-sdf) | c3, 7305c22 |
| memory BIST | pass, and the right macro and address on a fault | passes, and flags macro 5 at address 300 and macro 10 at address 77 alone (make test-mbist-netlist) | c3, 7305c22 |
| unknowns after reset | no control output unknown | none on the RTL and the final netlist in func, capture and shift (make test-xprop-rtl, test-xprop-netlist) | c3, 7305c22 |
| timing models | the block's own port timing | within 2.3 ps at each corner, tolerance 10 ps (make views) | c3, 7305c22 |
| gate-level bench, equivalence, RTL match | pass | pass (sign-off gatesim, equiv, rtl) | c3, 7305c22 |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.6% lines; 28 of 30, 18 of 20 (sign-off coverage, mutants) | c3, 1912ba4 |

All figures are sign-off's, recorded in runs/signoff.csv, except those
marked make (the project's own checks). Worst paths per mode and corner
are in runs/route_c3_paths.txt, the clock report in
runs/route_c3_clock.txt, the chains and groups per region in
runs/route_c3_scan.txt, the congestion map at global route in
runs/groute_c3_congestion.png, the drop maps in runs/ir_c3_*.png.

## What is closed and what is open

Closed: the RTL (frozen), the specification, model, bench (with the
interface note's concurrent requests), coverage and mutants; clock skew in
every mode at every corner and the macros' clock order (make
clock-report); the scan groups per region, the 16 chains and their flush
at zero delay and with the routed delays of both corners; memory BIST on
the netlist; no unknown after reset; detailed routing with no router
marker; structure, crossings, equivalence, RTL match and gate-level runs;
power and IR drop for both workloads; DRC and LVS; the outline; the shift
mode's false paths to the scan flops' D pins and to the functional clock
gates' enables, each proved; the hand-off views and their checks; the
integration notes.

Open, each in signoff/pending with its figure and cause: setup in func and
mbist (the stripe buffer's read multiplexer: weak placement buffers and
NAND gates on long wires), hold at the fast corner on two BIST address
inputs of one dose table and on one stream input, slew and capacitance,
clock slew at the typical corner on seven pins, 37 antenna nets; and 3
gcells over capacity at global route, against the specification's none.
All but the last need a repair on the routed wires that holds, which the
ECO does not yet give (three attempts, above); the last needs the mouths
of the stripe-buffer channels relieved further.

The project's own checks are no substitute for sign-off and are not
counted as such; no item stands in for a sign-off check (there is no
'tool:' row).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` function checks on the RTL, synthesis through placement, the goals on the placed database, the DR-7 guard test, the four-state run of the RTL, the own checks and their bad inputs, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages into build/flow, each restarted when the content of its inputs changes; with `PEC_ECO=1`, `eco` runs `PEC_ECO_ROUNDS` (2) rounds of repair on the routed wires, and by default (`PEC_ECO=0`) it takes the routed database as it is |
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
