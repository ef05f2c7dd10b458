Integration notes
=================

These notes are for the chip team that places Piave-PEC between the
rasterizer and the beam-blanker interface. The behaviour at the ports is in
the interface note, and the structure in the specification.

Views
-----

``make views`` writes the hand-off views from the final database into
build/views; none is committed:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``piave_pec.gds``
     - the layout, as the flow writes it
   * - ``piave_pec.lef``
     - abstract: outline, pins and obstructions per layer (OpenROAD
       ``write_abstract_lef``)
   * - ``piave_pec_slow.lib``, ``piave_pec_typ.lib``, ``piave_pec_fast.lib``
     - timing models of the functional mode (OpenSTA
       ``write_timing_model``), each written in a session with only its own
       corner loaded
   * - ``piave_pec.v``
     - the final netlist
   * - ``piave_pec.spef``
     - the routed wires' parasitics: one nominal extraction, which the
       models of every corner use
   * - ``piave_pec_func.sdc``, ``_mbist``, ``_shift``, ``_capture``
     - each mode's constraints as the sign-off reads them, written back
       with every value resolved (the port budgets as input and output
       delays from a reference register's clock pin)

The views come from the best routed database, which does not yet pass
sign-off (see the README): the timing models carry its violations.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - clock at the pins
     - static pins
   * - func
     - ``clk_pix`` 115 MHz
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
   * - mbist
     - ``clk_pix`` 115 MHz
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 1 until ``mbist_done``
   * - shift
     - ``scan_clk`` 100 MHz
     - ``test_mode`` 1, ``scan_en`` 1
   * - capture
     - ``scan_clk`` 25 MHz
     - ``test_mode`` 1, ``scan_en`` 0

``clk_pix`` and ``scan_clk`` must never run together. The block divides
``scan_clk`` itself in shift, and shows the phase of the division on
``scan_phase``.

Port timing
-----------

Input and output delays are counted from the mean clock arrival at the
block's registers. The pixel stream takes 3.2 ns outside the block on each
side and the dose stream 4.0 ns, since the blanker interface is across the
die. ``m_axis_tready`` goes straight to the load enable of the output
register, with about 4.4 ns left inside the block after its 4.0 ns budget.
All scan pins take 16 ns outside the block.

Supply
------

Each rail (VDD, VSS) has six TopMetal1 pins, three on the north edge and
three on the south edge, each on the rail's TopMetal1 strap nearest one
sixth, one half and five sixths of the core width. The pins are 3.2 um wide:

.. list-table::
   :header-rows: 1

   * - rail
     - pin centres, x (um)
     - pin depth from the edge (um)
   * - VDD
     - 278.04, 779.64, 1281.24
     - 5.58
   * - VSS
     - 303.12, 804.72, 1306.32
     - 23.58

The chip's TopMetal2 grid must drop a via stack onto each of them.
The block uses nothing on TopMetal2, so the chip may route over it on that
layer. The static drop inside the block is held to 1.6% of the supply at the
workload power, which is 2% at 1.25 times that power. The chip's own share of
the drop, from its pads to these pins, comes on top of that.

Reset and test
--------------

The reset is asynchronous low, at least four ``clk_pix`` periods long. To
leave test mode, the order in the interface note must be kept, because the
scanned state of the memory control is cleared only by that reset.
