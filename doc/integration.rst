Integration notes
=================

These notes are for the chip team that places Piave-PEC between the
rasterizer and the beam-blanker interface. The behaviour at the ports is in
the interface note, and the structure in the specification.

Views
-----

``make views`` writes the hand-off views from the final database into
build/views, one openroad session for each view and corner, and then checks
them. None is committed.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``piave_pec.gds``
     - the layout, as the flow writes it
   * - ``piave_pec.lef``
     - abstract, written from the database by scripts/views.tcl: outline,
       signal pins, the six TopMetal1 taps of each rail as pins VDD
       (``USE POWER``) and VSS (``USE GROUND``), and obstructions
   * - ``piave_pec_slow.lib``, ``piave_pec_typ.lib``, ``piave_pec_fast.lib``
     - late timing models of the functional mode (OpenSTA
       ``write_timing_model``), each written in a session with only its own
       corner loaded
   * - ``piave_pec_slow_early.lib``, ``_typ_early``, ``_fast_early``
     - early timing models: the same arcs, with each clock to output arc
       moved to the earliest path at its port
   * - ``piave_pec.v``
     - the final netlist
   * - ``piave_pec.spef``
     - the routed wires' parasitics: one nominal extraction. The models of
       each corner are timed on it with the sign-off's capacitance scale of
       that corner (``*C_UNIT`` 1.12 PF at slow, 1 at typical, 0.88 at
       fast); a chip that reads this file at a corner sets the same scale
   * - ``piave_pec_func.sdc``, ``_mbist``, ``_shift``, ``_capture``
     - each mode's constraints as the sign-off reads them, written back at
       the slow corner with every value resolved (the port budgets as input
       and output delays from a reference register's clock pin)

The abstract is read with the kit's technology LEF. Every layer from Metal1
to TopMetal1 is obstructed over the whole outline, except a notch of one
track pitch around each pin on its own layer. A signal pin can therefore be
reached only along its layer from outside the edge (Metal3 on the west edge,
Metal2 on the south edge), and the chip's TopMetal2 grid drops its via stacks
onto the taps. TopMetal2 is free over the block. The stock
``write_abstract_lef`` was not kept, because its obstructions follow the
drawn shapes and leave 20% to 43% of Metal2 to Metal5 open inside the outline,
and they cover every pin on its own layer. The abstract carries no antenna
areas.

The models are timed from the ``clk_pix`` pin and hold the block's clock
latency. They are written from the functional constraints without the
drivers and loads (in a run-time copy), since the chip supplies both.
``write_timing_model`` would otherwise count the clock port's driving cell
into every arc (0.20 ns of latency at the slow corner in run r21) and add the
output load of the SDC once more along the load axis of each clock to output
arc (0.09 ns on ``m_axis_tdata``). It also gives each clock to output arc
its latest path only. A chip reads the pair for each corner:

.. code-block:: tcl

   read_liberty -corner fast -max piave_pec_fast.lib
   read_liberty -corner fast -min piave_pec_fast_early.lib

The models carry no on-chip variation. The chip's cell derates apply to the
clock to output arcs as to any cell, but the setup and hold arcs are checks,
so the chip must add the block's own 5% derates to them as margin (the last
column of the table below).

Checks
~~~~~~

After the views are written, the recipe runs three checks, and fails if any
of them fails. Each is seen to fail on its bad input in tests/cases by
``tests/bad_inputs.sh final``.

.. list-table::
   :header-rows: 1

   * - check
     - holds
     - bad input
   * - scripts/check_lef.tcl
     - stream pins on the west edge in the order of the specification
       (section Floorplan), the other signal pins on the south edge,
       ``clk_pix`` and ``scan_clk`` near its middle, three taps per rail on each of the north and south edges
       on TopMetal1 near one sixth, one half and five sixths of the width,
       Metal1 to TopMetal1 obstructed over at least 99% of the outline, no
       pin under an obstruction, TopMetal2 free. The block is then placed in
       a generated top with a 100 um margin, its supply pins are joined to
       VDD and VSS, and the router's pin access must find an access point
       for every pin.
     - a dose pin 20 um inside the west edge
   * - scripts/compare_model.tcl
     - the models' setup and hold at every stream input and their latest
       and earliest clock to output at every stream output, timed in a top
       that holds only the model, within 10 ps of the block's own timing at
       that corner (same database, the corner's scaled SPEF and the functional constraints, with
       every input 0 ns after the clock and every output due 0 ns after it,
       no drivers and no derates)
     - one setup arc 50 ps longer
   * - ``make check-views-sdc``
     - no path of this machine (``/var/``, ``/work/``, ``/opt/``,
       ``/home/``, ``/tmp/``, ``/usr/``, ``/root/``) in the written
       constraints
     - a constraint file that sources a file under /opt

The table below is written by ``make integration-tables`` (scripts/
integration_tables.py) from the views that ``make views`` built and
compared, and names its run in its first line. The router's access check of
the abstract and the model comparison ran in the same ``make signoff``. The
worst port of each group:

.. include:: generated/port_models.rst

The setup and hold figures include the 0.261 ns and 0.050 ns clock
uncertainty of the functional constraints, on both sides. The test pins,
``mbist_*`` and ``rst_n`` are in the models but not compared. The views come
from the best routed database, which does not yet pass sign-off (see the
README): the timing models carry its violations.

Pins
----

Both streams stand on the long west edge and every other signal pin on the
south edge. West pins are Metal3 rectangles of 0.80 x 0.30 um and south pins
Metal2 rectangles of 0.30 x 0.80 um, each on the die edge. The west edge holds
the pins in the neighbours' order, north to south: the pixel input, then the
doses pixel by pixel (dose 0 in bits 11:0 of ``m_axis_tdata`` first, dose 3
last), then the sideband. On the south edge the two clocks stand on either
side of the core's middle, below the clock mux at the centre of the die, and
the other pins run outward from them. The positions below are read from the
abstract LEF of the run that the table names (``make integration-tables``):

.. include:: generated/pins.rst

Clocks and modes
----------------

``clk_pix`` comes from the chip's beam clock, 460 Mpixel/s divided by four.
``scan_clk`` comes from the tester. The block selects between them with a
plain mux cell on ``test_mode``, so ``clk_pix`` and ``scan_clk`` must never
run together, and ``test_mode`` may change only while both are stopped. In
shift the block divides ``scan_clk`` by four itself into ``shift_clk0`` to
``shift_clk3``, which rise on successive ``scan_clk`` periods, and shows the
phase of the division on ``scan_phase``.

.. list-table::
   :header-rows: 1

   * - mode
     - clock at the pins
     - static pins
   * - func
     - ``clk_pix`` 115 MHz (8.695 ns)
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` timed (0, or rising to
       start a run)
   * - mbist
     - ``clk_pix`` 115 MHz
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 1 until ``mbist_done``
   * - shift
     - ``scan_clk`` 100 MHz (10 ns)
     - ``test_mode`` 1, ``scan_en`` 1, ``mbist_en`` 0
   * - capture
     - ``scan_clk`` 25 MHz (40 ns)
     - ``test_mode`` 1, ``scan_en`` 0, ``mbist_en`` 0

Every mode's constraints hold ``test_mode`` and ``scan_en`` by case analysis,
so no mode times a change of them. ``scan_en`` is therefore changed between
shift and capture with ``scan_clk`` stopped. The BIST, shift and capture modes
hold ``mbist_en`` too. The functional mode times it: ``mbist_en`` is sampled
by one register on ``clk_pix`` and not by a synchronizer, so the chip drives
it from a ``clk_pix`` register, and the sign-off times that register's setup
and hold against the 4.0 ns budget at every corner. The timing models carry
its setup and hold arcs, compared with the block's timing under Views.

Port timing
-----------

Input and output delays are counted from the mean clock arrival at the
block's registers, and the written constraints of each mode (see Views) give
them resolved against a reference register's clock pin. Minimum delays are 0
on every pin. The table gives the outside delay (maximum) and its clock.

.. list-table::
   :header-rows: 1

   * - pins
     - func, mbist
     - shift
     - capture
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid`` (in)
     - 3.2 ns, ``clk_pix``
     - 16 ns, ``scan_clk``, false path
     - 16 ns, ``scan_clk``
   * - ``s_axis_tready`` (out)
     - 3.2 ns, ``clk_pix``
     - 16 ns, ``scan_clk``
     - 16 ns, ``scan_clk``
   * - ``m_axis_tready`` (in)
     - 4.0 ns, ``clk_pix``
     - 16 ns, ``scan_clk``, false path
     - 16 ns, ``scan_clk``
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast`` (out)
     - 4.0 ns, ``clk_pix``
     - 16 ns, ``scan_clk``, false path
     - 16 ns, ``scan_clk``
   * - ``m_axis_tvalid`` (out)
     - 4.0 ns, ``clk_pix``
     - 16 ns, ``scan_clk``
     - 16 ns, ``scan_clk``
   * - ``mbist_done``, ``mbist_fail`` (out)
     - 4.0 ns, ``clk_pix``
     - 16 ns, ``scan_clk``
     - 16 ns, ``scan_clk``
   * - ``scan_in`` (in)
     - 4.0 ns, ``clk_pix``
     - 16 ns, ``shift_clk0``
     - 16 ns, ``scan_clk``
   * - ``scan_out``, ``scan_phase`` (out)
     - 4.0 ns, ``clk_pix``
     - 16 ns, ``shift_clk0``
     - 16 ns, ``scan_clk``
   * - ``rst_n`` (in)
     - 4.6 ns from the pin to every register's reset pin, no hold check
       (see below)
     - 24 ns, no hold check
     - 24 ns, no hold check

Setup uncertainty is 0.261 ns on ``clk_pix``, 0.3 ns on ``scan_clk`` in
shift, and 1.2 ns on ``scan_clk`` in capture and on the shift clocks. Hold
uncertainty is 0.050 ns on every clock. Every mode derates cells and nets by
5% early and late, drives every input with sg13g2_buf_4, and loads every
output with 10 fF and the ``m_axis_*`` outputs with 20 fF.
``m_axis_tready`` goes straight to the load enable of the output register,
with about 4.4 ns left inside the block after its 4.0 ns budget.

The bound on ``rst_n`` in the functional and BIST modes is for its fall,
which runs through the clear-to-output arc of the reset synchronizer's second
flop, the reset mux and the reset tree to every register's reset pin. The
sign-off's timer bounds only the part up to the synchronizer (its two flops'
reset pins and the second flop's D pin): OpenSTA ends a path at a pin with
Liberty checks only at one of its checks, and a reset pin's checks (recovery,
removal) time its rise. The whole fall is measured by the project's own check
``make check-reset-assertion`` (scripts/reset_assertion.tcl), at the slow
corner with the extracted wires, in both modes. The release is timed by the
sign-off as recovery and removal from the synchronizer's clock.

The functional, BIST and capture modes have no exception apart from the
reset. The shift mode has four, each with its reason in the constraints:

- No path to the D pin of a scan flop (sg13g2_sdfrbpq) is timed. With
  ``scan_en`` at 1 such a flop takes its scan input and never samples D.
  scripts/scan_select.tcl proves this from the cells' Liberty functions, and
  scripts/scan_chains.tcl proves that every scan enable follows ``scan_en``
  through buffers alone.
- No path to the GATE pin of a functional clock gate (sg13g2_slgcp) is timed.
  With the gate's test enable at 1 its output equals its clock whatever GATE
  is. scripts/gate_enables.tcl proves this from the cell's Liberty and on the
  netlist, and fails unless the constraint's query picks exactly the gates
  that it proves. Capture keeps these paths timed.
- No path from the functional inputs is timed, and none to ``m_axis_tdata``,
  ``m_axis_tuser`` and ``m_axis_tlast``, since no register takes these
  inputs and the tester strobes none of these outputs while shifting. Their
  16 ns budgets stay.

Supply
------

Each rail (VDD, VSS) has six TopMetal1 pins, three on the north edge and
three on the south edge, each on the rail's TopMetal1 strap nearest one
sixth, one half and five sixths of the core width. The pins are 3.2 um wide
and reach into the die from its edge:

.. list-table::
   :header-rows: 1

   * - rail
     - pin centres, x (um)
     - depth, south edge (um)
     - depth, north edge (um)
   * - VDD
     - 278.04, 779.64, 1281.24
     - 5.58
     - 6.84
   * - VSS
     - 303.12, 804.72, 1306.32
     - 23.58
     - 24.84

The chip's TopMetal2 grid must drop a via stack onto each of the twelve
pins. The block uses nothing on TopMetal2, so the chip may route over it on
that layer. The drop analysis feeds each rail at these six pins only, so all
six must be connected.

The block takes 2% of the supply as static drop at 1.25 times the power of
each workload, which is 1.6% per rail at the workload power, at the slow
corner. The chip's own share, from its pads to these pins, comes on top of
that. Each workload's power is averaged over a window of its bench run: for
the peak, the second and third stripes of full coverage up to the last
dose, the stripes that leave as doses; for shift, 256 shifts of each group
at 100 MHz ``scan_clk`` with every chain full of random data. Run p2
measured:

.. list-table::
   :header-rows: 1

   * - workload
     - power (mW)
     - VDD drop
     - VSS drop
   * - functional peak (full coverage, every lane clamping)
     - 37.16
     - 0.638%
     - 0.719%
   * - shift, at the scan simulation's activity
     - 30.01
     - 0.431%
     - 0.492%

The drop maps of run p2 are runs/ir_p2_peak_VDD.png, ir_p2_peak_VSS.png,
ir_p2_shift_VDD.png and ir_p2_shift_VSS.png; the worst drop is 7.76 mV on
VSS at (280.3, 956.3) um under the peak workload (make ir-maps).

Reset and test
--------------

``rst_n`` is asynchronous and active low. It clears every register at once,
and its release passes a two-flop synchronizer on ``clk_pix``, so the block
leaves reset at the second ``clk_pix`` edge after ``rst_n`` rises. The pulse
must be at least four ``clk_pix`` periods long with ``clk_pix`` running.
``m_axis_tvalid`` falls with ``rst_n``, and ``s_axis_tready`` rises at most
four edges after the release. Every beat in flight is lost. ``mbist_en`` must
be low when the reset ends, or a BIST run starts.

In test mode the synchronizer is bypassed and ``rst_n`` drives every
register's reset directly, within the 24 ns that the test constraints allow.
Its release is not timed against ``scan_clk``, so the tester changes
``rst_n`` at least 24 ns before the next ``scan_clk`` edge, or with
``scan_clk`` stopped.

We enter test mode in this order:

1. Take ``rst_n`` low and stop ``clk_pix``.
2. Take ``test_mode`` high, then start ``scan_clk``.
3. Release ``rst_n`` as above.

We leave test mode in this order:

1. Take ``rst_n`` low with ``test_mode`` still high.
2. Stop ``scan_clk``, take ``test_mode`` low with ``rst_n`` still low, and
   start ``clk_pix``.
3. Take ``rst_n`` high after at least four ``clk_pix`` periods.
4. Write the configuration and the dose tables again.

The order matters because the registers hold scanned values after shift,
among them the macro enables, addresses and the BIST enable. With
``test_mode`` still high the reset clears them while the macros are not
clocked. If ``test_mode`` fell first, the first ``clk_pix`` edge could write a
table entry at a random address or change A_BIST_EN beside a macro access.
Holding ``rst_n`` low across the change of ``test_mode`` keeps the core reset
asserted while its source moves from the pin to the synchronizer.

Scan shift
----------

The block has 16 chains. Chains ``4k`` to ``4k+3`` shift on ``shift_clk(k)``,
but every ``scan_in`` and ``scan_out`` pin passes a boundary flop on
``shift_clk0``. The tester therefore drives and strobes every scan pin
against ``shift_clk0`` alone:

- Every ``scan_in`` changes at one time, between 0 and 16 ns after each
  ``shift_clk0`` edge.
- Every ``scan_out`` and ``scan_phase`` is strobed at one time, between 24
  and 40 ns after each ``shift_clk0`` edge.

These times are counted from ``shift_clk0`` at the registers. Its mean
latency from the ``scan_clk`` pin was 4.457 ns at the slow corner, 2.761 ns
at the typical corner and 1.808 ns at the fast corner (``make clock-report``
on run p2).

The ring that divides ``scan_clk`` starts at group 0 after reset, so the
first ``scan_clk`` edge in shift is a ``shift_clk0`` edge, and so is every
fourth edge after it. The ring holds its place in capture, so a shift of a
whole number of shift cycles (four ``scan_clk`` periods each) starts the next
shift with ``shift_clk0`` again. ``scan_phase`` is low in reset and toggles on
every ``shift_clk0`` edge. The tester finds ``shift_clk0`` from it by
strobing ``scan_phase`` late in each ``scan_clk`` period after reset: the
period in which it changes begins with a ``shift_clk0`` edge. This search
assumes that ``scan_phase`` settles within one ``scan_clk`` period of its
edge, which the constraints do not time (they give it the 16 ns budget of the
40 ns shift cycle). At every common strobe ``scan_phase`` must show the
opposite value from the last one.

A bit driven on ``scan_in`` in shift cycle ``c`` appears on ``scan_out`` in
cycle ``c + L``. ``L`` is the chain's length plus two for chains of group 0
and plus one for groups 1 to 3, whose input boundary flop hands over to the
chain within the same cycle (Piave-PEC specification, section Scan). The chain
lengths change with every stitch, so the tester takes them from the chain
table written with the final database (``make check-scan-chains``). The
table below is written from it by ``make integration-tables``:

.. include:: generated/chains.rst

In capture all registers see every
``scan_clk`` pulse, and every pin is timed against ``scan_clk`` with the
16 ns budget. While ``test_mode`` and ``scan_en`` are high,
``s_axis_tready``, ``m_axis_tvalid``, ``mbist_done`` and ``mbist_fail`` are
held low. The memories are not clocked in either test mode.

Memory BIST
-----------

The BIST runs the March SS memory test (22 operations a word) on all 12
macros at once, at ``clk_pix``:

1. Raise ``mbist_en``. The input stream can still transfer at the first three
   ``clk_pix`` edges with ``mbist_en`` high, and ``s_axis_tready`` is low from
   the fourth. Every beat taken is carried out and drains to the blanker
   before the test starts.
2. Hold ``mbist_en`` high until ``mbist_done`` rises, with the pipeline
   empty at the 11,274th ``clk_pix`` edge after ``mbist_en`` rises (98 us at
   115 MHz; interface note, section Memory BIST).
3. Read ``mbist_fail`` while ``mbist_done`` is high. It is 1 when any macro
   failed.
4. Take ``mbist_en`` low. ``mbist_done`` falls at the second ``clk_pix``
   edge after it, and the block returns to the functional mode, waiting for
   a frame start with no valid stripe. ``mbist_en`` must stay low until
   ``mbist_done`` has fallen. A new run can then be requested at once: the
   beats taken at that request are carried out before its test, as in
   step 1, and with the pipeline empty it ends at the 11,274th edge, as in
   step 2.
5. Read the results with configuration reads on the input stream. Each
   response arrives on the dose stream with ``m_axis_tuser = 01``, the
   address in ``m_axis_tdata[27:16]`` and the data in ``m_axis_tdata[15:0]``.
6. Write the dose tables again.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - content
   * - 0x809
     - BIST_FAIL
     - bit ``m`` set when macro ``m`` failed
   * - 0x810 + ``m``
     - BIST_ADDRESS
     - first failing word address of macro ``m``, 9 bits (8 bits for the
       tables)

Macros 0 to 7 are the stripe-buffer memories (rows ``4k`` to ``4k+3`` of a
stripe in macro ``k``) and macros 8 to 11 the dose tables of lanes 0 to 3.
The results stay readable until the next run or reset. A reset during a run
ends it with both pins low and the results at 0. A stripe that was entering
or leaving when ``mbist_en`` rose is lost, so the blanker resynchronizes on
``m_axis_tuser[1]``. There is no repair.

Dose tables
-----------

Each lane's table holds 256 factors of 16 bits, written in band by
configuration beats (``s_axis_tuser[0] = 1``) with bit 31 at 1, address
``0x000`` to ``0x3FF`` in bits 27:16 (lane in bits 9:8, entry in bits 7:0)
and the factor in bits 15:0. A write takes one input beat and produces no
output, so the four tables load in 1,024 beats.

The tables are undefined after every reset, every BIST run and every exit
from test mode, and must be written before the second stripe of the next
frame begins (its first stripe sends no dose beats). During
traffic a table or DOSE_SHIFT write applies to every dose beat that leaves
after it in the output order, and to none before. Because the doses leaving
belong to the previous stripe, the tables and DOSE_SHIFT for a new frame are
written only after the old frame has been pushed out by a stripe of zero
coverage. The grid weights (ALPHA, BETA, DENSITY_GAIN, RESIDUAL_GAIN) are
copied at each stripe's first beat and may be written at any time before the
first beat of the stripe that should use them.

Open items
----------

The views come from run p2, ``make signoff`` at 379bf87 on a database whose
stages up to detailed routing were built from an empty build folder (run
p1, at fc1165f) and whose ECO and final stage were built at c1af693; it is
signed off (SIGNOFF PASS, also with the release bars; see the README). No
sign-off item is open. The bound on the assertion of ``rst_n`` is measured
by the project's own check, not by the sign-off (Port timing): on p2 the
latest reset pin falls 3.694 ns after ``rst_n`` at the slow corner,
against 4.6 ns.
On p2 setup and hold pass in every mode at every corner (worst setup
+0.061 ns in func and mbist at the slow corner, worst hold +0.050 ns), as
do slew, capacitance, clock slew (118.77 ps at worst against 150) and the
antenna rule as the sign-off checks it (check_antennas, which sees a macro
only through its LEF figures). p2's GDS breaks the antenna rule when each
driver counts only from the layer on which its metal joins the net: three
macro input nets inside the block are over Ant.b's limit of 200
(u_stripe_buffer/u_sram4 A_BIST_ADDR[7] 252 on Metal4, u_lane3/u_table
A_BIST_ADDR[7] 242 on Metal3, u_stripe_buffer/u_sram4 A_ADDR[0] 228 on
Metal3). These nets lie wholly inside the block; a check of the chip's
merged GDS that counts each driver by layer marks them. The head's
layout, run q1 (README), has a diode beside every macro input and every
cell input that a macro drives; its final GDS passes the rule counted by
layer (0 markers) and its sign-off run passes, but it has had no release
run, so it is not a release, and its own clock report misses clk_pix's
skew by 1 ps (0.601 ns against 0.6 at the slow corner). Its views are not
the ones that these notes and their tables describe.
The sign-off's port skew passes in every mode (0.107 ns at
the slow corner, against 0.5). The project's own clock report passes on
skew: clk_pix 0.577 ns at the slow corner over all registers and macro
clock pins. At the slow and typical corners every macro is clocked before
its earliest read register, the closest, u_lane3, by only 0.011 ns at the
slow corner; at the fast corner u_stripe_buffer/u_sram7, u_sram6 and
u_sram5 are clocked 0.008, 0.006 and 0.003 ns after some of their read
registers, which the plan's order does not allow and which stays open
(setup and hold of those paths pass at every corner).
