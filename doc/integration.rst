Integration notes
=================

Edelweiss-MFD is delivered as one hard macro with a single clock, a single supply pair and no analog pins. This
page tells the chip team how to connect it. The behaviour at the ports is in the interface specification
(doc/interface.rst).

Views
-----

The hand-off set is the GDS, the LEF abstract, Liberty timing views at the slow and fast corners, the
gate-level netlist, the SPEF of the routed macro, the SDC of each mode and the per-stage slack report.
``make gds views`` builds them into build/route and build/views from a checkout. The Liberty views come from
OpenROAD's timing model of the routed macro with the parasitics of the SPEF, which are extracted with typical
RC. They leave out the exceptions that use -to or -through (the bound on ``rst_n``), so time that input with
the SDC of the ``func`` mode.

The outline is frozen: the die is 2,331.84 x 1,466.64 um and the core 2,312.64 x 1,451.52 um. The macro has no
metal fill. The chip's fill must reach the density rules of the kit, which the macro was not checked against.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Net
     - Connection
   * - VDD
     - Core and SRAM supply, 1.2 V nominal. The SRAMs' VDDARRAY pins are tied to VDD inside the macro.
   * - VSS
     - Ground

Both nets are brought out as vertical TopMetal1 straps over the whole macro, which are its supply pins. Connect
them from TopMetal2, which the macro leaves free. The static IR-drop budget of the macro is 3% of the supply on
each rail. If the chip's own grid drops part of that, the macro's share is the remainder.

Pins and clock
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Pins
   * - West, beside the lane channel nearest the middle of the edge
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
   * - East, beside the lane channel nearest the middle of the edge
     - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``, ``tile_done``
   * - South, west end
     - ``clk``, ``rst_n``
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, and every ``bist_*`` pin

Signal pins are on Metal2 and Metal3. The clock generator must sit off the southwest corner, where ``clk``
enters. The macro's clock tree has an insertion delay of at most 2.7 ns from the ``clk`` pin (2.65 ns as
routed at the slow corner).

Timing budgets
--------------

Every port has a buffer at its pin and is registered inside the macro. The chip must deliver the inputs and take
the outputs within these budgets, counted from the mean clock arrival at the macro's registers:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Period
     - Input delay, max
     - Output delay, max
   * - ``func``
     - 7.14 ns
     - 3.2 ns
     - 3.6 ns
   * - ``shift``
     - 40 ns
     - 45% of the period
     - 50.5% of the period

The minimum input and output delays are 0 ns. Inputs are characterized with a sg13g2_buf_2 driver and outputs
with a 20 fF load.

Reset and test
--------------

``rst_n`` is asynchronous. Hold it low for at least four edges of a running clock. With ``test_mode`` high it
acts directly on the registers, for scan. In functional operation hold ``scan_en``, ``test_mode`` and
``scan_in`` at 0.

Scan has eight chains from ``scan_in[i]`` to ``scan_out[i]``, stitched by location. The shift mode runs at
25 MHz on ``clk`` with ``scan_en`` and ``test_mode`` high.

The SRAM BIST pins reach the eight banks through registers. A chip-level BIST controller must request access
with ``bist_en`` and wait for ``bist_ack``, as the interface specification describes.
