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

![Routed layout](runs/route_j1_layout.png)

The picture is the routed run j1: the eight stripe-buffer macros in four
facing pairs on the east edge, the four dose tables beside their lanes on
the west edge, the streams' pins on the west edge and the test pins on the
south edge.

## Status

The block is **not signed off**. Release 1.0 is made from run j1's database
with its open items listed below (section Release 1.0); it is not a
signed-off release. The RTL was frozen at 1912ba4 and changed once after
the freeze, at 808d5fc, for the reason named in that commit (the
sign-off's setup misses of runs c3 and d1 on the stripe buffer's column
registers). A second change after the freeze (column selects per pair,
544a087) was tried in runs f1, f2 and xr, congested the first global
route, and is not on main (branch `rtl-pairs`, runs/route_f.rst).

The figures below come from run j1 (runs/route_j.rst): `make signoff` in a
clean clone, the flow at 8 threads. Its stages up to detailed routing ran
from an empty build folder at 5db7481. The clone was brought to def8f59
before its ECO stage began, so the ECO and every later stage ran at
def8f59; between the two commits only the ECO's script, the Makefile's
views and integration tables, the docs and the records changed. The
sign-off run inside that target read the pending list of h1 and gave
SIGNOFF FAIL: setup, slew, capacitance and antennas all passed on j1, so
their rows had nothing under them. The pending list was then brought to
j1 (49d6a2c), and `signoff run signoff/piave_pec.toml --record` ran again
in the same clone on the same database, giving the verdict recorded in
runs/signoff.csv:

    SIGNOFF OPEN piave_pec-peak (not signed off): 28 passed; open: clocks; not applicable: frozen, rebuilt, levels, faults, record

The shift workload's power and IR passed (22.09 mW). Of the target's own
steps every one passed except the own clock report: the IR maps, the
placement checks, the scan groups per region on the placed and final
databases, the chains, the BIST guard, the scan flush at zero delay and
with the slow and fast SDF, memory BIST on the netlist, the four-state runs
on the RTL and the netlist, the interface cases, the 9 bad inputs, and the
views with their checks. The own clock report fails: clk_pix's skew over
all registers and macro clock pins is 0.605 ns at the slow corner in func
and mbist, 5 ps over 0.6 ns.

**The head's flow is not j1's.** Since j1 the clock tree stage and the
ECO have changed (below, and runs/route_k.rst), and no whole `make
signoff` of the head's flow has finished yet: run k1 (fe957d3) was taken
to its routed database and ECO, runs k2 and k3 took that routed database
through the newer ECO, and k3 stopped unfinished when this session ended.
What those runs measured is in runs/route_k.rst; none of it is a sign-off
figure, and the table below stays run j1's.

Since j1 the flow has changed in these ways (runs/route_k.rst):

- **Slow clock nets get buffers for their far sinks** at the clock tree
  stage (fe957d3): a buffer-driven clock net whose register or clock gate
  pins read over 0.22 ns of slew at the slow corner on the placement
  estimate gives its far sinks a buffer of the driver's cell, fed from the
  driver's input, once after the latency balance and again on the legal
  placement. On k1's tree 7 nets got 8 buffers, and the worst clock pin
  went from 0.336 to 0.214 ns at the slow corner; j1's clock slew leaf
  (u_mbist/mbist_fail) is among them. On k1's routed database the worst
  register clock pin reads 137.2 ps at the typical corner (the same
  reading gives j1's 166.93 ps).
- **Macro delay buffers keep the full lead** (fe957d3): the delay buffers
  ahead of a macro's clock gate are counted rounded down, so that each
  macro leads its earliest read register by 0.10 ns or more on the
  estimate. On k1's routed database every macro leads (0.021 to 0.389 ns).
- **The ECO puts delay buffers ahead of macros clocked too early**
  (ed5f5f1, repair `early`): on k1's routed wires u_sram6 and u_sram7 led
  by 0.389 and 0.296 ns and set clk_pix's skew of 0.719 ns; the repair
  took their leads to 0.146 and 0.018 ns.
- **The ECO runs four rounds** (726246e), routes the nets that the
  router's report names once more (f145ba7), and its choice survives a
  round that fails after writing its row (4e0a166).
- Open on these runs: k1's routed setup is -1.141 ns (j1: -0.482 ns), and
  the ECO rounds reached -0.257 ns; from the second round on, a
  write-data net round u_sram1's east end shorts to VSS on a Metal3 track
  of the east margin, which routing again on the same guides did not
  mend (runs/route_k.rst).

Between h1 and j1 the flow changed in these ways (runs/route_j.rst):

- **Clock leaves centered on their sinks** everywhere, not only in the
  channels (5db7481): 248 leaf buffers moved at the clock tree stage. A
  leaf whose sinks lie in two regions, or whose middle lies over a macro,
  keeps its buffer. h1's clock slew of 158.87 ps is gone; j1 has 166.93
  ps on one other pin (below).
- **The ECO after routing is on by default** and ends by choosing the best
  of the routed database and each round's output on their own extractions
  (router and antenna violations first, then failing figures, then setup
  slack; flow/eco_select.tcl). Cells resized in place or with swapped
  pins keep their nets' wires, and cells that the repair left alone are
  locked before the channel rule (def8f59). On j1 the routed database
  read setup -0.482 ns, TNS -1.937 ns, hold +0.012 ns, 6 slew and 3
  capacitance pins on its extraction; round 1 (106 cells changed, 284
  nets routed again, to no router violation and no antenna net) read
  +0.074 ns, 0, +0.037 ns, 0 and 0, and round 2 +0.073 ns; round 1 was
  chosen (reports/eco_rounds.txt and eco_choice.txt in the flow's build
  folder, copied in runs/route_j.rst).
- Tried and not taken (runs/route_j.rst): diodes beside the macros'
  address and control pins before global routing (a clock net in their
  channel came out of global routing at twice its capacitance, and hold
  at global route read -0.416 ns), and a wire length limit of 600 um in
  the repair at global route (1,229 buffers; setup -0.185 ns at global
  route, and little gain with the wires' capacitance times 1.3).

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | clk_pix 8.695 ns, setup slack 0 | +0.074 ns func/mbist at the slow corner; shift and capture pass | j1, def8f59 |
| hold | 0 at every corner | passes in every mode at every corner (worst +0.037 ns, func/mbist at the fast corner) | j1, def8f59 |
| skew | 0.6 ns per clock | sign-off's port skew passes (0.121 ns); the own clock report over all registers and macro clock pins: clk_pix 0.605 ns at the slow corner (fails by 5 ps), 0.443 typical, 0.338 fast; shift clocks within 0.394 ns, capture 0.457 ns (make clock-report) | j1, def8f59 |
| macro clocks | no later than their read registers | 10 of 12 macros clocked 0.019 to 0.247 ns before their earliest read register at the slow corner; u_sram5 0.005 ns after 11 and u_sram2 0.023 ns after 13 of their 64 read registers (0.036 and 0.018 ns at the fast corner): open (make clock-report) | j1, def8f59 |
| slew, capacitance | Liberty limits | pass at every corner | j1, def8f59 |
| clock slew | 150 ps at the typical corner | 166.93 ps on 1 of 5,478 clock pins (u_mbist/mbist_fail), in every mode: open | j1, def8f59 |
| antennas | none | none | j1, def8f59 |
| DRC, LVS | clean | both pass (the kit's decks; the SRAMs are black boxes) | j1, def8f59 |
| IR drop, peak workload | 1.6% per rail | VDD 0.484%, VSS 0.643% (6.9 mV), at 29.10 mW | j1, def8f59 |
| IR drop, shift workload | 1.6% per rail | VDD 0.371%, VSS 0.500%, at 22.09 mW | j1, def8f59 |
| outline | 3,880,000 to 3,960,000 um2 | 3,934,604 um2 (1,583.52 x 2,484.72 um) | j1, def8f59 |
| stripe period | at most 8,228 cycles (8,192 + 20 + C) | 8,220 | bench workload, def8f59 |
| turnaround | at most 36 cycles (C + 20) | 29 | bench workload, def8f59 |
| size | about 30,000 cells (ceiling 60,000) | 29,467 cells as sign-off counts them (buffers and ties aside) | j1, def8f59 |
| global-route overflow | none | none at the first global route; the incremental routes after the repairs at global route ended with congestion (GRT-0115), which the router does not count | j1, 5db7481 |
| router DRC | none | 0 markers | j1, def8f59 |
| scan chains | 16, lengths within 2% | 338 to 341 flops, spread 0.89% (make check-scan-chains) | j1, def8f59 |
| scan groups per region | 15% to 35% of every region of 100 flops | pass; the fullest, region 2,0 of 117 flops, has 34.2% in group 0; groups 1,355 to 1,363 flops, spread 0.59% (make check-scan-regions-final) | j1, def8f59 |
| scan flush | every chain returns its pattern, tester's common pin timing | 16 of 16 chains return their 512-bit patterns at zero delay and with the routed delays (SDF) of the slow and fast corners (make test-scan-flush, test-scan-flush-sdf) | j1, def8f59 |
| memory BIST | pass, and the right macro and address on a fault | pass with no fault; a fault planted in macro 5 is flagged at address 300 and one in macro 10 at address 77, each alone (make test-mbist-netlist) | j1, def8f59 |
| unknowns after reset | no control output unknown | no control output unknown after reset in func, capture and shift, on the RTL and on the final netlist (make test-xprop-rtl, test-xprop-netlist) | j1, def8f59 |
| timing models | the block's own port timing | the abstract loads in a fresh session and places in a dummy top (524 access points, no pin without one); each corner's models within 3.8 ps of the block's own STA, against 10 ps (make views) | j1, def8f59 |
| gate-level bench, equivalence, RTL match | pass | pass (sign-off gatesim, equiv, rtl) | j1, def8f59 |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | lines 99.57%, branches 99.66%; mutants 28 of 30, control 18 of 20 (sign-off coverage, mutants) | j1, def8f59 |

All figures are sign-off's, recorded in runs/signoff.csv, except those
marked make (the project's own checks). Worst paths per mode and corner
are in runs/route_j1_paths.txt, the clock report in
runs/route_j1_clock.txt, the chains and groups per region in
runs/route_j1_scan.txt, the layout in runs/route_j1_layout.png, the
picture of the final database's routing congestion in
runs/route_j1_congestion.png, the drop maps in runs/ir_j1_*.png. Run h1's
records (runs/route_h1_*, runs/ir_h1_*) stay for comparison.

## What is closed and what is open

Closed: the specification, model, bench (with the interface note's
concurrent requests), coverage and mutants; the RTL, with the one change
after the freeze named above; setup and hold in every mode at every
corner; slew and capacitance; antennas; global-route overflow at the first
global route; detailed routing with no router marker; the ECO after
routing as a converging stage, on by default; the scan groups per region,
the 16 chains and their flush; memory BIST on the netlist; no unknown
after reset; structure, crossings, equivalence, RTL match and gate-level
runs; power and IR drop for both workloads; DRC and LVS; the outline;
sign-off's port skew; the shift mode's false paths to the scan flops' D
pins and to the functional clock gates' enables, each proved; the
hand-off views and their checks; the integration notes.

Open:

- Clock slew (signoff/pending): 166.93 ps at the typical corner on
  u_mbist/mbist_fail's clock pin, against 150. Its leaf buffer drives four
  BIST registers 190 to 460 um from it and a channel buffer 430 um east,
  which the split of leaves across channels gave it; the leaf centering
  and the long-leaf split act only on leaves whose sinks are all
  registers. Attempts: the long-leaf split (c22b8b0, mended g2's 178.28
  ps), the leaf centering (5db7481, mended h1's 158.87 ps), and buffers
  for the far sinks of slow clock nets (fe957d3), which mends this leaf on
  k1's routed database (137.2 ps worst) but has not yet been through a
  whole run and a sign-off.
- Clock skew by the own clock report (outside sign-off): clk_pix 0.605 ns
  at the slow corner in func and mbist, 5 ps over 0.6 ns, between
  u_sram7's clock pin (3.145 ns, clocked early on purpose ahead of its read
  registers) and u_sram0's read registers (3.749 ns). Attempt: the ECO's
  early repair (ed5f5f1), not yet through a whole run.
- Macro clock order (outside sign-off): u_sram5 and u_sram2 clocked 0.005
  and 0.023 ns after some of their read registers at the slow corner.
  Attempts: buffers ahead of a macro's gate at the tree stage (97e1b38),
  one more buffer ahead of a late macro's gate in the ECO (e2: made u_lane1
  later), a delay buffer taken out in the ECO (e3: made u_sram1 later);
  each moved which macro is late. The delay count rounded down at the
  tree stage (fe957d3) left every macro ahead on k1's routed database,
  not yet through a whole run.
- The incremental global routes after the repair at global route end
  with congestion (GRT-0115), which the router does not count; detailed
  routing clears it.

The project's own checks are no substitute for sign-off and are not
counted as such; no item stands in for a sign-off check (there is no
'tool:' row).

## Release 1.0

Release 1.0 is commit d8ce62d (tag v1.0), with run j1's database (make
signoff in a clean clone, above). It is **not signed off**:
the sign-off verdict is SIGNOFF OPEN with the clock slew row, and the own
clock report fails by 5 ps of skew; `signoff run --release` was not run,
since it requires that nothing is open. The hand-off views (make views)
are those of j1, and doc/integration.rst lists the open items.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` function checks on the RTL, synthesis through placement, the goals on the placed database, the DR-7 guard test, the four-state run of the RTL, the own checks and their bad inputs, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages into build/flow, each restarted when the content of its inputs changes; by default (`PEC_ECO=1`) `eco` runs `PEC_ECO_ROUNDS` (4) rounds of repair on the routed wires (`PEC_ECO_REPAIRS`, default `early drive size hold`) and keeps the best of the routed database and the rounds' outputs (eco_choice.txt in the reports folder), and with `PEC_ECO=0` it takes the routed database as it is |
| `make checks`, `make check-scan-regions`, `make check-scan-regions-final`, `make check-scan-chains` | the own floorplan, scan-group, chain and shift-proof checks, the groups per region placed and final, and the chains and clock-gate test pins of the final database |
| `make clock-report`, `make ir-maps` | latency and skew per clock, mode and corner; drop maps from the sign-off runs |
| `make test-bist-guard`, `make test-interface-cases`, `make test-xprop-rtl` | the DR-7 guard test, the interface cases and the four-state run, on the RTL |
| `make test-scan-flush`, `make test-scan-flush-sdf CORNER=slow\|fast`, `make test-mbist-netlist`, `make test-xprop-netlist` | the scan flush with the tester's pin timing (zero delay, and with the routed delays in Icarus), memory BIST and the four-state run, on the final netlist |
| `make test-bad-inputs-placed`, `make test-bad-inputs-final` | every own check on its bad input in tests/cases, each of which must fail |
| `make vectors` | regenerates tb/vectors from the reference model |
| `make signoff` | the flow to GDS, the whole sign-off run, the shift workload's power and IR, and every own check, report and simulation; each step runs, and the target names the steps that failed |
| `make views` | the hand-off views into build/views (GDS, LEF, early and late timing models per corner, netlist, SPEF, each mode's SDC) and their checks |
| `make integration-tables` | the integration notes' tables of pins, the models' port timing and the scan chains, written from the views and the chain table into doc/generated (`INTEGRATION_RUN` names the run) |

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
