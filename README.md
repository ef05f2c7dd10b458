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

![Routed layout](runs/route_e1_layout.png)

The picture is the routed run e1: the eight stripe-buffer macros in four
facing pairs on the east edge, the four dose tables beside their lanes on
the west edge, the streams' pins on the west edge and the test pins on the
south edge.

## Status

The block is **not signed off**, and release 1.0 is not made. The RTL was
frozen at 1912ba4 and changed once after the freeze, at 808d5fc, for the
reason named in that commit (the sign-off's setup misses of runs c3 and d1
on the stripe buffer's column registers).

The figures below come from run e1: `make signoff` from an empty build
folder in a clean clone of 57bb604, the flow at 8 threads. The sign-off
run inside that target read the pending list of 57bb604, which still
listed the antennas and the capture-mode hold that e1 no longer misses, so
its verdict was SIGNOFF FAIL on those two stale rows alone. The pending
list was then brought to e1's figures (the change of 57bb604's successor on main, a
change of that list alone), and `signoff run signoff/piave_pec.toml
--record` was run once more in the same clone on the same files; that run
is the one recorded in runs/signoff.csv:

    SIGNOFF OPEN piave_pec-peak (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The shift workload's power and IR passed in the target's run of them. Of the target's own steps only `clock-report` failed (the clk_pix skew above); every other step passed.
Every project check, simulation and view of the hand-off ran in the same
target on e1's files; their results are in the table and under "What is
closed and what is open".

The flow and RTL at the head differ from run c3's (7305c22) in these
changes (runs/route_d.rst, runs d1, d2, e1, e2):

- The flow's parasitic estimates use the sign-off's corner scales
  (86eae16): the sign-off times the slow corner with the extracted
  capacitance times 1.12 and the fast corner times 0.88, the flow had used
  the nominal value at both; on c3's database the flow's own timing read
  -0.853 ns where the sign-off read -1.595. flow/layer_rc.tcl now scales
  every estimate per corner, with the kit's cut resistances, and the
  flow's extraction writes a copy per corner with the same scale
  (7443852), which the clock report, the views, the routed-delay flush and
  the ECO read. On c3's database the flow's timing on those copies equals
  the sign-off's (setup -1.595, TNS -18.980, hold -0.028 ns).
- Antennas are repaired after detailed routing too, in up to three stock
  rounds (7c43a4c): d1 went from 34 antenna nets to none.
- Slew and capacitance are repaired with 30% to spare, and setup with
  0.5 ns, at placement, the tree and global route (8951489,
  57bb604), since long nets route 1.13 to 1.30 times longer than
  their estimates.
- RTL after the freeze (808d5fc): the stripe buffer's column selects
  (`stage_odd[4]`, `stage_macro[4]`) are copied per column group, since
  the single registers reached their 32 multiplexer bits through five
  placement buffers in series (3.6 ns) and missed setup by 1.6 ns (c3) and
  1.4 ns (d1).


| target | specification | measured | run, commit |
|---|---|---|---|
| clock | clk_pix 8.695 ns, setup slack 0 | -0.841 ns func/mbist at the slow corner, 5 endpoints (stripe-buffer column registers and one read_pending), TNS -1.902 ns; shift and capture pass | e1, 57bb604 |
| hold | 0 at every corner | -0.019 ns func/mbist at the slow corner (one write-data input of u_sram0); fast and typical corners pass; shift and capture pass | e1, 57bb604 |
| skew | 0.6 ns per clock | sign-off clocks check passes (clock skew figure 0.514 ns); the own clock report fails: clk_pix 0.759 ns at the slow corner in func and mbist (0.524 typical, 0.389 fast), shift clocks within 0.470 ns (make clock-report) | e1, 57bb604 |
| macro clocks | no later than their read registers | not read from e1's clock report (make clock-report) | e1, 57bb604 |
| slew, capacitance | Liberty limits | 2 slew pins at the slow corner (none at typical and fast); 6 capacitance pins at the slow corner, 3 at typical | e1, 57bb604 |
| clock slew | 150 ps at the typical corner | 371.05 ps on 16 clock pins | e1, 57bb604 |
| antennas | none | none (three rounds after routing: 29 nets, then 2, 1, 0) | e1, 57bb604 |
| DRC, LVS | clean | both pass (the kit's decks; the SRAMs are black boxes) | e1, 57bb604 |
| IR drop, peak workload | 1.6% per rail | VDD 0.474%, VSS 0.648% (7 mV), at 28.5 mW | e1, 57bb604 |
| IR drop, shift workload | 1.6% per rail | VDD 0.360%, VSS 0.505%, at 21.6 mW | e1, 57bb604 |
| outline | 3,880,000 to 3,960,000 um2 | 3,934,604 um2 (1,583.52 x 2,484.72 um) | e1, 57bb604 |
| stripe period | at most 8,228 cycles (8,192 + 20 + C) | 8,220 | bench workload, 808d5fc |
| turnaround | at most 36 cycles (C + 20) | 29 | bench workload, 808d5fc |
| size | about 30,000 cells (ceiling 60,000) | 29,467 cells as sign-off counts them | e1, 57bb604 |
| global-route overflow | none | none at the first global route; the incremental routes after the repairs ended with congestion (GRT-0115), whose gcells the flow does not report (runs d1, d2 and e2 had none after the repairs) | e1, 57bb604 |
| router DRC | none | 0 markers | e1, 57bb604 |
| scan chains | 16, lengths within 2% | ran in the target and passed; figures not read into this table (make check-scan-chains) | e1, 57bb604 |
| scan groups per region | 15% to 35% of every region of 100 flops | ran in the target and passed; figures not read into this table (make check-scan-regions-final) | e1, 57bb604 |
| scan flush | every chain returns its pattern, tester's common pin timing | ran in the target and passed (make test-scan-flush, test-scan-flush-sdf) | e1, 57bb604 |
| memory BIST | pass, and the right macro and address on a fault | ran in the target and passed (make test-mbist-netlist) | e1, 57bb604 |
| unknowns after reset | no control output unknown | ran in the target and passed (make test-xprop-rtl, test-xprop-netlist) | e1, 57bb604 |
| timing models | the block's own port timing | built and checked in the target (passed) (make views) | e1, 57bb604 |
| gate-level bench, equivalence, RTL match | pass | pass (sign-off gatesim, equiv, rtl) | e1, 57bb604 |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | coverage passes; mutants pass, with survivors 8, 18, 90 and 111 listed by sign-off (sign-off coverage, mutants) | e1, 808d5fc |

All figures are sign-off's, recorded in runs/signoff.csv, except those
marked make (the project's own checks). Worst paths per mode and corner
are in runs/route_e1_paths.txt, the clock report in
runs/route_e1_clock.txt, the chains and groups per region in
runs/route_e1_scan.txt, the layout in runs/route_e1_layout.png, the
picture of the final database's routing congestion in
runs/route_e1_congestion.png, the drop maps in runs/ir_e1_*.png.

## What is closed and what is open

Closed: the specification, model, bench (with the interface note's
concurrent requests), coverage and mutants; the RTL, with the one change
after the freeze named above; antennas (none on e1); the
scan groups per region, the 16 chains and their flush at zero delay and
with the routed delays of both corners; memory BIST on the netlist; no
unknown after reset; detailed routing with no router marker; structure,
crossings, equivalence, RTL match and gate-level runs; power and IR drop
for both workloads; DRC and LVS; the outline; the shift mode's false
paths to the scan flops' D pins and to the functional clock gates'
enables, each proved; the hand-off views and their checks; the
integration notes.

Open, each in signoff/pending with its figure and cause: setup in func and
mbist (-0.841 ns, the stripe buffer's column registers: long wires across
the column from the pair registers and the select copies), hold at the
slow corner on one SRAM write-data input (-0.019 ns), slew (2 pins) and
capacitance (6 pins) on long stripe-buffer nets, clock slew at the
typical corner on 16 pins; the own clock report's clk_pix skew of 0.759 ns
at the slow corner (make clock-report on the per-corner extraction fails,
while the sign-off's clocks check of skew passes; the difference was not
read); and the congestion left by the incremental
global routes of e1, against the specification's none (not counted). The
ECO after routing, which the closure asks to be on by default, does not
hold its gains: four attempts (r41e, c1 and c2, c2b and r44, and a
hold-only round on d1) are in runs/route_r37.rst and runs/route_d.rst,
and it stays off (`PEC_ECO=0`).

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
