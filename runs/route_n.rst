Runs n: the workloads over their own activity, mbist_en timed, the reset's assertion bound
==========================================================================================

Three sign-off items were weaker than the requirements or the documents
claimed: the shift and peak workloads' power and drop were averaged over
whole bench runs, no sign-off mode timed ``mbist_en`` and the timing models
left it out, and the 4.6 ns bound on the assertion of ``rst_n`` was not
timed on the path that carries it. This record holds the runs that decided
each fix, with the tools' lines and the figures before (run m1, README at
6c95488) and after (run n1).

Run n1
------

``make final FLOW_CORES=8`` in a clean clone of 6c95488 with an empty build
folder (a link to a new folder under /var/cache on a new machine), from
14:15 to 17:56 UTC. The flow's inputs at 6c95488 are those of run m1 at
897f588. Then, in the same clone pulled to cc577f0, ``make signoff
FLOW_CORES=8``: every stage's input stamps were unchanged, so it rebuilt
nothing of the flow and ran the sign-off, the shift workload's power and IR
and every own step. The changes of this record touch no input of the
flow's stages (constraints/flow.sdc and constraints/pixel_ports.tcl are
unchanged), so n1's flow ran on m1's inputs. m1's files were not on this
machine, so the two databases were compared by their records, not byte for
byte:

- The ECO rounds (eco_rounds.txt) equal m1's and k3's: setup -1.141,
  -1.141, -0.447, -0.257 and +0.083 ns; round 4 chosen.
- Sign-off: SIGNOFF PASS piave_pec-peak, 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record. ``signoff run signoff/piave_pec.toml
  --release --out build/signoff_release`` on the same database: SIGNOFF
  PASS piave_pec-peak, 30 passed; not applicable: frozen, rebuilt, levels,
  faults. Setup +0.083421 ns and hold +0.050654 ns
  as on m1; synth_cells, areas and wire length as on m1. runs/signoff.csv
  was written by the target; against m1's it adds bench_power_from_ns and
  bench_power_to_ns, has one timed endpoint more (63,979, the D pin of
  ``mbist_en``'s register), one exception less (19, the case analysis on
  ``mbist_en``), and the new power figures below.

The workloads' windows
----------------------

The power check averages the workload run's activity over the whole run
unless [power] gives a window. The peak run spent a third of its time on
the table load and on a first stripe that sends no dose beat, and the shift
run about 96 us of functional traffic against 4 us of shift from reset, in
which random data reached under 30% of each chain. Each run now prints its
window (``FIGURE power_from_ns``, ``power_to_ns``) and the configuration
names those figures. The sign-off's notes on n1:

::

    piave_pec-peak   note: activity is counted from 80333 to 223443 ns of the run's 224009
    piave_pec-shift  note: activity is counted from 25170 to 35410 ns of the run's 124318

The shift window holds shifts 401 to 656 of each group (1,024 ``scan_clk``
periods); the longest chain holds 341 flops (make check-scan-chains), so
every chain is full of random data through the window.

.. list-table::
   :header-rows: 1

   * - workload
     - m1, whole run: power, VDD, VSS
     - n1, window: power, VDD, VSS
   * - peak
     - 29.14 mW, 0.483%, 0.581%
     - 36.78 mW, 0.632%, 0.719% (7.76 mV at delaybuf_181_clk_pix, 365.52, 850.889 um)
   * - shift
     - 22.12 mW, 0.370%, 0.441%
     - 29.73 mW, 0.433%, 0.489% (5.28 mV at ANTENNA_252, 361.68, 1220.94 um)

Both stay within 1.6% per rail. Of the shift power, sequential cells take
11.00 mW (peak 6.05), the clock network 11.66 mW (peak 21.27) and the
macros 1.54 mW (peak 6.50). Before the whole run, the windows were tried
on run n1's routed database (5_route.odb, ``--only power,ir``): power
29.729 mW (shift) and 36.774 mW (peak); the drop could not be read there,
since the routed database's fill and buffers join the supply nets only in
the final stage ("the current of u_lane3/wire16128, ... and 974 more cannot
be counted, since their supply pins are on no supply net").

mbist_en
--------

constraints/func.sdc no longer holds ``mbist_en`` at 0, so the functional
mode times its one register against the 4.0 ns budget. Sign-off's endpoint
slacks of n1 (timing/func/CORNER/sta.tsv, endpoint
``u_mbist/mbist_en_pin$_DFF_PN0_/D``):

::

    slow_1p08V_125C  slack max setup 2.955891   slack min hold 0.459080
    typ_1p20V_25C    slack max setup 3.558254   slack min hold 0.215313
    fast_1p32V_m40C  slack max setup 3.912155   slack min hold 0.074314

The timing models now carry ``mbist_en``'s setup and hold arcs, and
scripts/compare_model.tcl compares them as the group ``bist_request_in``
(doc/generated/port_models.rst). On n1's routed database with the first
extraction of the ECO (5_route.odb, 5_4_eco0_slow.spef), before the whole
run: model and block both -1.940 ns setup and 2.442 ns hold at the slow
corner, difference 0.0 ps.

The reset's assertion bound
---------------------------

The bound is for the fall of ``rst_n``, which runs through the clear arc
of the synchronizer's second flop, the reset mux and the reset tree to
every register's reset pin. Tried in the sign-off's constraints, read in
openroad on n1's placed database with clear arcs enabled
(``set ::sta_preset_clear_arcs_enabled 1``) and every other register's
clear arc disabled:

- ``set_max_delay 4.6 -from rst_n -fall_to [all_registers -async_pins]``:
  the paths from ``rst_n`` still ended at 4 endpoints, all at the
  synchronizer. OpenSTA ends a path at a pin with Liberty checks only at
  one of its checks, and a reset pin's recovery and removal time its rise;
  with ``-unconstrained`` the same search does reach the reset pins
  ("Path Group: unconstrained").
- ``-fall_to`` the outputs of the cells that drive the reset pins:
  ``[WARNING STA-1551] ... 'u_config/place12285/X' is not a valid
  endpoint.`` for each.
- ``set_data_check -fall_from rst_n -fall_to`` each reset pin: no new
  endpoint.

So the sign-off's timer bounds the assertion only up to the synchronizer,
and scripts/reset_assertion.tcl (make check-reset-assertion, a step of make
signoff) measures the whole fall as the latest fall arrival at each reset
pin, with only the synchronizer's clear arcs enabled and its clock arcs cut
in that session. On n1 (6_final.odb, the slow corner's extraction):

::

    SUMMARY func slow pins 5478 latest_ns 3.767 limit_ns 4.6 PASS
    SUMMARY mbist slow pins 5478 latest_ns 3.767 limit_ns 4.6 PASS

The latest pin is a stripe-buffer read register of u_sram1, behind two
buf_1 stages of the reset tree (1.030 and 0.576 ns); runs/route_n1_reset.txt
holds the path. With tests/cases/reset_assertion_slow_clear.tcl (the
synchronizer's second flop derated twentyfold) the check fails: 9.849 ns
on the tree database of n1 without wires, and 11.673 ns on the final
database in the target's bad inputs ("caught: reset_assertion (FAIL: the
latest reset fall arrives at 11.672569 ns, over 4.6 ns)").
