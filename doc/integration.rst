Integration notes
=================

Edelweiss-MFD is delivered as one flat hard macro of 2,331.84 x 1,466.64 um in IHP SG13G2, at 140 MHz (releases
1.0 to 1.2) or at 150 MHz (release 2.0, the speed grade, and release 2.1, the same grade at lower power). It has
one clock, one supply pair and 295 signal pins on its west, south and east edges, and it leaves TopMetal2 to the
chip. Release 3.0 has a smaller outline of its own, and release 4.0, with single-port banks and 188 signal pins,
another (sections below). This guide tells you how to place, supply, clock and time it in a chip. The behaviour at the ports is given in the interface specification.

Release 1.1 adds the score-clamped flag in bit 29 of the result word (interface specification, Result word and
Score) and spare cells, by a functional ECO on release 1.0's layout that keeps its outline, pins and every placed
cell. Figures marked run 16 were taken from release 1.0's layout, run 16 at commit a6e54a1, and from its reports.
Release 1.1's sign-off, run 20, gave the same slack, clock latency and skew, and power within 0.02 mW; its IR
drop is given beside run 16's. The port slack table and the clock arrival tables were not taken again on release
1.1, whose clock tree and placed cells are release 1.0's. The pin tables are generated from the routed layout and name the files that they were taken from.

Release 1.2 sets bit 30 of the error word when the tile error was a configuration beat in a tile, so that the error
word reads 0x50000000 after that error and 0x10000000 after the other four (interface specification, Tile errors).
That beat is taken as the first beat of a new configuration packet, which the 144 beats after it complete,
including any that the block accepted before the error word. So after 0x50000000 your DMA completes that packet,
and after 0x10000000 it sends a whole packet, before it sends the tile again. Bit 30 is 0 on every result word.
Release 1.2 is a metal-only ECO on release 1.1's layout (Spare cells): no cell, filler or layer below Metal1 or
above Metal5 differs from release 1.1, so the abstract, pins and supply are unchanged. Its timing views are rebuilt
from its layout.

150 MHz grade
-------------

Release 2.0 is a speed grade of release 1.2 that runs at 150 MHz (6.666 ns). Its function, ports, latency and
per-pass cycle counts are release 1.2's, and it drops into release 1.2's place: the die, the pins, their layers,
positions and order, the supply pins and the power grid are the same, so you can swap one LEF for the other. The
pin tables below hold for both, and ``make check-pin-table RELEASE=2.0`` compares the grade's routed DEF and LEF
with them. Sign-off's ``frozen`` check holds its ports, pins, pin order and outline to release 1.2's, and the own
check ``power-grid`` finds every supply shape and via of release 1.2 in the grade (run 32). What differs for you:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.2, 140 MHz
     - Release 2.0, 150 MHz
   * - ``clk`` period in ``func``
     - 7.14 ns
     - 6.666 ns; ``shift`` stays at 40 ns
   * - Port budgets
     - input 3.2 ns, output 3.6 ns from the mean clock arrival at the registers
     - the same delays outside the macro, so your side of each port is unchanged
   * - Clock arrival at the registers, slow corner on max RC (earliest, mean, latest)
     - 1.908, 2.065, 2.180 ns (run 16)
     - 1.962, 2.078, 2.211 ns (run 32)
   * - Clock arrival, fast corner on min RC
     - 0.827, 0.898, 0.961 ns
     - 0.828, 0.909, 0.959 ns
   * - Timing arcs
     - release 1.2's Liberty views
     - the grade's own Liberty views, built by ``make views RELEASE=2.0``; balance your tree against them
   * - Antenna data of the pins
     - release 1.2's LEF
     - the grade's LEF, since each pin meets other gates in the grade's netlist
   * - Power at the workload, typical corner
     - 75.6 mW (run 25)
     - 78.0 mW (run 32), about 65 mA on each rail
   * - Static IR drop inside the macro, worst rail
     - 5.0 mV (0.42%)
     - 4.97 mV (0.414%)
   * - Workload tile, 534,212 cycles
     - 3.81 ms
     - 3.56 ms
   * - Spare cells
     - 98 clusters added by release 1.1's ECO (doc/spares.rst)
     - 98 clusters of the same cells, placed with the grade's own cells, at other places

The power of the grade rises with its clock and falls a little with its placement: its switching and internal
power are 21.5 and 56.6 mW. Its static drop leaves 2.586% of the 3% allowed, 31 mV on each rail, to your grid,
package and TopMetal2 connection, as release 1.2's does within 0.01%, because the grade's grid is release 1.2's,
shape for shape.

Release 2.1, power recovered
----------------------------

Release 2.1 is release 2.0 with register-level clock gating. It runs at 150 MHz with release 2.0's function,
latency, ports, pins, pin order, die, supply pins and power grid, so it drops into release 2.0's place, and into
release 1.2's, with the same LEF footprint. ``make check-pin-table RELEASE=2.1`` compares its routed DEF and LEF
with doc/pins.rst, sign-off's ``frozen`` check holds its ports, pins, pin order and outline to release 2.0's
routed DEF, and the own check ``power-grid`` finds every supply shape and via of release 2.0 in it (run 37). What
differs for you:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 2.0
     - Release 2.1
   * - Power at the workload, typical corner, 150 MHz
     - 78.0 mW (run 32), about 65 mA on each rail
     - 56.4 mW (run 37), about 47 mA on each rail
   * - Static IR drop inside the macro, worst rail
     - 4.97 mV (0.414%)
     - 3.77 mV (0.314%)
   * - Clock arrival at the registers, slow corner on max RC (earliest, mean, latest)
     - 1.962, 2.078, 2.211 ns
     - 1.876, 1.981, 2.122 ns (latest at an SRAM clock pin)
   * - Clock arrival, fast corner on min RC
     - 0.828, 0.909, 0.959 ns
     - 0.822, 0.885, 0.949 ns
   * - Timing arcs
     - release 2.0's Liberty views
     - its own Liberty views, built by ``make views RELEASE=2.1``; the port budgets and the arcs' form are
       release 2.0's, their delays its own
   * - Antenna data of the pins
     - release 2.0's LEF
     - its own LEF, since each pin meets other gates in its netlist
   * - Spare cells
     - 98 clusters placed with the grade's cells
     - 98 clusters of the same cells at other places (doc/spares.rst)

The power falls by 21.6 mW, almost all of it in the clock network and the flip-flops: registers that hold their
value, such as the lanes' centroids, no longer see a clock edge. The supply current falls with it, and the drop
inside the macro leaves 3% - 0.314% = 2.686% of the supply, about 32 mV on each rail, to your grid, package and
TopMetal2 connection, more than release 2.0 left, on the same grid. The clock reaches the registers a little
earlier than in release 2.0, so balance your tree against release 2.1's views.

Release 3.0, smaller outline
----------------------------

Release 3.0 is release 2.1 in a smaller outline, for a floorplan with less room. It runs at 150 MHz with release
2.1's function, latency, ports, port budgets and supply pin layers, and its pins stand on the same edges, in the
same order and on the same layers. It is not a drop-in: the footprint and the LEF change, so your floorplan, your
supply straps to its TopMetal1 pins and your routes to its pins must be made again for the new outline. Sign-off's
``frozen`` check holds its ports and pin order to release 2.1's routed DEF, and the own check ``pin-order``
compares every edge's order and layers with eco/release-3.0/pin_order.txt, which was written from release 2.1's
layout. What differs for you:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 2.1
     - Release 3.0
   * - Die, origin at the southwest corner
     - 2,331.84 x 1,466.64 um (3,419,970 um2)
     - 2,278.08 x 1,425.06 um (3,246,401 um2), 5.1% smaller
   * - Core, margins
     - 2,312.64 x 1,451.52 um, 9.60 um (west, east) and 7.56 um (south, north)
     - 2,258.88 x 1,409.94 um, the same margins
   * - Stream pins, west and east edges (Metal3)
     - y 751.80 to 930.72 (west), 751.80 to 870.24 (east)
     - y 716.10 to 895.02 (west), 716.10 to 834.54 (east), beside the middle lane channel, 35.7 um lower
   * - ``clk``, ``rst_n``, scan pins, south edge (Metal2)
     - x 20.16, 30.24, 60.48 to 259.20
     - the same x
   * - BIST pins, south edge (Metal2)
     - x 830.40 to 1,493.76
     - x 812.16 to 1,469.28, under the narrower centre strip, the same order, pitch scaled by 0.9906
   * - TopMetal1 supply pins
     - 8 VDD and VSS pairs, 302.4 um apart
     - 8 pairs, 302.4 um apart, at other x (the LEF gives them)
   * - Power at the workload, typical corner, 150 MHz
     - 56.4 mW (run 37)
     - 55.6 mW (run 42), about 46 mA on each rail
   * - Static IR drop inside the macro, worst rail
     - 3.77 mV (0.314%)
     - 4.34 mV (0.362%)
   * - Clock arrival at the registers, slow corner on max RC (earliest, mean, latest)
     - 1.876, 1.981, 2.122 ns
     - 2.037, 2.364, 2.491 ns (earliest at an SRAM clock pin)
   * - Clock arrival, fast corner on min RC
     - 0.822, 0.885, 0.949 ns
     - 0.884, 1.032, 1.097 ns
   * - Timing arcs, LEF antenna data, spare cells
     - its own views, 98 spare clusters
     - its own views (``make views RELEASE=3.0``), 98 spare clusters of the same cells at other places
       (doc/spares.rst)

Release 3.0's pin table is doc/pins_3_0.rst (``make pin-table RELEASE=3.0``), in the same form as the tables of
releases 1.0 to 2.1 below; ``make check-pin-table RELEASE=3.0`` compares it with the routed DEF and the LEF. Keep
the same halo of 10 um from the west, south and east edges. The SRAMs are clocked about 0.35 ns ahead of their
lanes' registers, so the earliest clock arrival is at an SRAM clock pin, and the registers see the clock about
0.38 ns later than in release 2.1, since the trees are balanced to the FP32 unit's, the latest. The port budgets
count from the mean arrival at the registers, as before, so balance your tree against release 3.0's views.
The drop inside the macro leaves 3% - 0.362% = 2.638% of the supply, about 32 mV on each rail, to your grid,
package and TopMetal2 connection, much as release 2.1 left.

Release 4.0, single-port banks
------------------------------

Release 4.0 is release 3.0 with a single-port SRAM in each lane's bank, in an outline of its own, for a chip that
needs the detector in less area. It runs at 150 MHz with release 3.0's function at the stream ports, latency,
port budgets and supply pin layers, and its stream, clock, reset and scan pins stand on release 3.0's edges, in
the same order and on the same layers. It is not a drop-in: the footprint, the LEF and the BIST port change
(interface specification of release 4.0), so your floorplan, your supply straps to its TopMetal1 pins, your routes
to its pins and your BIST controller must be made again. Sign-off's ``frozen`` check does not apply, since the
ports differ; the own check ``pin-order`` compares every edge's order and layers with
eco/release-4.0/pin_order.txt, which is release 3.0's order without port b's BIST pins. What differs for you:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 3.0
     - Release 4.0
   * - Die, origin at the southwest corner
     - 2,278.08 x 1,425.06 um (3,246,401 um2)
     - 1,999.20 x 1,251.18 um (2,501,359 um2), 22.9% smaller
   * - Core, margins
     - 2,258.88 x 1,409.94 um, 9.60 um (west, east) and 7.56 um (south, north)
     - 1,980.00 x 1,236.06 um, the same margins
   * - Stream pins, west and east edges (Metal3)
     - y 716.10 to 895.02 (west), 716.10 to 834.54 (east)
     - y 627.48 to 806.40 (west), 627.48 to 745.92 (east), beside the middle lane channel
   * - ``clk``, ``rst_n``, scan pins, south edge (Metal2)
     - x 20.16, 30.24, 60.48 to 259.20
     - the same x
   * - BIST pins, south edge (Metal2)
     - 219 pins, x 812.16 to 1,469.28
     - 112 pins, x 543.36 to 649.92, under the centre strip, release 3.0's order without port b, 0.96 um apart
   * - TopMetal1 supply pins
     - 8 VDD and VSS pairs, 302.4 um apart
     - 7 pairs, 302.4 um apart, x 89.76 to 1,909.36 (the LEF gives them)
   * - Power at the workload, typical corner, 150 MHz
     - 55.6 mW (run 42)
     - 57.4 mW, about 48 mA on each rail
   * - Static IR drop inside the macro, worst rail
     - 4.34 mV (0.362%)
     - 4.68 mV (0.390%)
   * - Clock arrival at the registers, slow corner on max RC (earliest, mean, latest)
     - 2.037, 2.364, 2.491 ns
     - 2.136, 2.370, 2.464 ns (earliest at an SRAM clock pin)
   * - Clock arrival, fast corner on min RC
     - 0.884, 1.032, 1.097 ns
     - 0.940, 1.037, 1.079 ns
   * - Timing arcs, LEF antenna data, spare cells
     - its own views, 98 spare clusters
     - its own views (``make views RELEASE=4.0``), 98 spare clusters of the same cells at other places
       (doc/spares.rst)

Release 4.0's pin table is doc/pins_4_0.rst (``make pin-table RELEASE=4.0``); ``make check-pin-table
RELEASE=4.0`` compares it with the routed DEF and the LEF. Keep the same halo of 10 um from the west, south and east
edges. The SRAMs are clocked about 0.35 ns ahead of their lanes' registers, as in release 3.0. The drop inside the
macro leaves 3% - 0.390% = 2.610% of the supply, about 31 mV on each rail, to your grid, package and TopMetal2
connection.

Your BIST controller drives one port of each bank: ``bist_a_men``, ``bist_a_wen``, ``bist_a_ren``,
``bist_a_addr``, ``bist_a_din``, ``bist_a_bm`` and ``bist_sel`` with the timing of release 3.0's port a, and reads
``bist_a_dout`` four edges after the request. An algorithm that used both ports in one cycle must make the two
accesses in turn, which doubles its cycle count; one that wrote through port a and read through port b on one word
in a cycle can use a write-through (read and write enables both high), which returns the new word. Entry and exit,
with ``bist_en`` and ``bist_ack``, are unchanged.

Input rate
~~~~~~~~~~

The specification allows 600,000 cycles for the workload tile (4,096 pixels, P = 4). With your source never idle
and the sink always ready, release 3.0 takes 534,212 cycles and release 4.0 546,565, which leaves 65,788 and 53,435
cycles for your source's gaps. Each cycle in which your source holds ``s_axis_tvalid`` low while
``s_axis_tready`` is high costs one cycle, except in release 4.0's covariance pass, where the input waits for the
lanes every other cycle and a gap costs nothing until a beat misses its frame position, and then costs 36 cycles.
Your source must therefore keep the idle cycles while ``s_axis_tready`` is high, with 36 for each beat late in
release 4.0's covariance pass, below 65,788 over the tile for release 3.0 and below 53,435 for release 4.0.

With gaps at random, in the source gap bench's runs over 16 seeds (interface specification of release 4.0,
Covariance pass), every seed met 600,000 cycles in release 3.0 with the source idle in up to 14.4% of the cycles in
which it held no beat, 11.0% to 11.1% of all the tile's cycles, and in release 4.0 up to 13.6%, 10.3% to 10.4% of
all its cycles (run 53). At 13.7% one seed took release 4.0 to 600,039 cycles. One idle cycle after every 16 beats
stayed within the limit in both releases (558,803 and 567,059 cycles), and one after every 4 beats did not (628,463
and 628,526). A DMA that pauses for four cycles or more in release 4.0's covariance pass, or in short pauses close
together, loses a frame for each beat that it makes late.

Outline and keep-outs
---------------------

The die is 2,331.84 x 1,466.64 um (3,419,970 um2) with its origin at the southwest corner, and the outline is
frozen. The macro's cells and SRAMs stand in a core of 2,312.64 x 1,451.52 um, 9.60 um in from the west and east
edges and 7.56 um in from the south and north edges. The ring outside the core holds only the wires to the signal
pins and the ends of the supply straps. No device is drawn there, so your rows may end at the outline.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Over the macro
   * - Metal1 to Metal5
     - Obstructed over the whole outline. The signal pins are on Metal2 (south edge) and Metal3 (west and east
       edges).
   * - TopMetal1
     - Obstructed. The supply straps on this layer are the macro's supply pins.
   * - TopMetal2
     - Free, for your supply straps and for chip signals that cross the macro

Keep your standard cells at least 10 um from the west, south and east edges, so that your router can fan out the
pins, which stand 0.96 um apart on Metal2 and 0.84 um apart on Metal3 where they are densest. This is the halo that
the macro leaves around its own SRAMs. It has not been tried at chip level. The north edge has no pins.

Pins
----

The pixel stream enters on the west edge and the results and ``tile_done`` leave on the east edge, each in a span
of 180 um beside the lane channel nearest the middle of the edge. ``clk`` and ``rst_n`` are at the west end of the
south edge, the scan ports follow them, and the SRAM BIST ports take the middle of the south edge. The tables below
are generated by ``make pin-table`` from the routed DEF and the LEF abstract. Every signal pin is a 0.20 x 0.72 um
rectangle that touches the die edge.

.. include:: pins.rst

Supplies
--------

VDD is the core and SRAM supply, 1.2 V nominal, and VSS is ground. The SRAMs' array supply (VDDARRAY) is tied to
VDD inside the macro. The grid has three levels:

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 14 42

   * - Level
     - Layer
     - Width
     - Pitch
     - Placement
   * - Rails
     - Metal1
     - 0.44 um
     - 3.78 um
     - Along every cell row
   * - SRAM straps
     - Metal5
     - 2.00 um
     - 27.0 um
     - Horizontal, over each SRAM, crossing its Metal4 supply pins
   * - Supply pins
     - TopMetal1
     - 2.20 um
     - 302.4 um
     - Vertical VDD and VSS pairs 3.0 um apart, 7 straps of each net over the full height, and eight shorter
       pieces of each net at the west and east ends, beside the SRAMs

Connect the macro from TopMetal2 with horizontal straps that cross every TopMetal1 strap, with TopVia2 at each
crossing. The shorter pieces are 159.2 to 167.6 um long, so a TopMetal2 pitch of 150 um or less crosses each of
them. The drop figures below assume that every one of the 15 shapes of each net is held at the supply.

Power at the workload is 75.6 mW (run 16), about 63 mA on each rail. It was computed by sign-off at the typical
corner (1.20 V, 25 C) in mode ``func`` at 7.14 ns, with switching activity from a simulation of the routed netlist
that runs the testbench's workload: one tile of 4,096 pixels with P = 4, 534,284 cycles (3.81 ms). That simulation
has no cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Split
     - Part
     - Power (run 16)
   * - By kind
     - Internal
     - 55.0 mW
   * -
     - Switching
     - 20.6 mW
   * -
     - Leakage
     - 0.015 mW
   * - By group
     - Clock network
     - 20.8 mW
   * -
     - Registers
     - 38.0 mW
   * -
     - Combinational cells
     - 13.4 mW
   * -
     - SRAMs
     - 3.4 mW

The static IR drop inside the macro at that power is 4.87 mV (0.41%) on VDD and 4.95 mV (0.41%) on VSS (run 16),
and 4.87 mV (0.41%) and 5.0 mV (0.42%) in release 1.1 (run 20), with both nets held ideal at their TopMetal1 pins.
The specification allows a static drop of 3% per rail, 36 mV at 1.2 V, of which the macro takes 0.42%. That leaves
2.58% (31 mV) on each rail to your grid, package and TopMetal2 connection. Dynamic drop was not analysed.

Clock
-----

``clk`` enters on the south edge at x = 20.16 um, 20 um from the southwest corner, and the root buffer of the
macro's tree stands about 55 um from the pin. Place the clock generator, or the last buffer of your tree, off the
southwest corner, so that its wire to the pin is short. The macro was timed with an sg13g2_buf_2 driving ``clk``
directly.

The clock arrivals below are taken at every register and SRAM clock pin (6,933 pins) of the run 16 layout by the
own clock check, on parasitics that OpenROAD's extractor takes from the routed DEF, as sign-off does. They are
late arrivals, with the 5% late derate of the constraints, and the skew is the spread between the earliest and the
latest.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 12 12 12

   * - Corner
     - Parasitics
     - Earliest
     - Mean
     - Latest
     - Skew
   * - Slow, 1.08 V, 125 C
     - Max RC
     - 1.908 ns
     - 2.065 ns
     - 2.180 ns
     - 0.273 ns
   * - Fast, 1.32 V, -40 C
     - Min RC
     - 0.827 ns
     - 0.898 ns
     - 0.961 ns
     - 0.134 ns

Without the derate the arrivals are about 5% lower. The port budgets below count from the clock arrival at one
register near the mean, which the sign-off of run 16 put at 1.967 ns at the slow corner and 0.855 ns at the fast
corner.

The Liberty views carry this latency in their arcs. Balance your tree against them, so that the macro's ``clk`` pin
is reached earlier than your registers that exchange data with the macro by about the mean arrival. The latency
differs by a factor of more than two between the corners, so a balance made at one corner must be checked at the
other.

Port budgets
------------

Every stream, result, scan and BIST port has a buffer at its pin and meets a register inside the macro, except
``s_axis_tdata[15:12]``, which reach no gate. ``rst_n`` and ``test_mode`` go to the reset synchronizer, and the
constraints hold them at fixed values in each mode. ``scan_en`` goes to the clock gates and scan flip-flops. It is
held at 0 in ``func`` and timed in ``shift`` with that mode's budgets (section Scan). The budgets count from the mean clock arrival at the macro's registers, not from the ``clk`` pin. An input
may change no earlier than the clock edge at the registers and must be settled by the input delay after it. An
output is valid at its pin by the period less the output delay, and holds until the next edge at the registers.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Constraint
     - ``func``
     - ``shift``
   * - ``clk`` period
     - 7.14 ns (140 MHz)
     - 40 ns (25 MHz)
   * - Case analysis
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``test_mode`` = 1, ``rst_n`` = 1
   * - Input delay, max / min
     - 3.2 / 0 ns
     - 18.0 / 0 ns (45% of the period)
   * - Output delay, max / min
     - 3.6 / 0 ns
     - 20.2 / 0 ns (50.5% of the period)
   * - Ports with these budgets
     - All stream, result, scan and BIST ports
     - All stream, result, scan and BIST ports
   * - ``rst_n``
     - At most 3.94 ns from the pin to the synchronizer, no hold check
     - Held high
   * - Input driver
     - sg13g2_buf_2 on every input
     - sg13g2_buf_2 on every input
   * - Output load
     - 20 fF on every output
     - 20 fF on every output
   * - Clock uncertainty
     - 0.21 ns setup, 0.05 ns hold
     - 0.21 ns setup, 0.05 ns hold
   * - On-chip variation
     - 5% derate, early and late, on cells and nets
     - 5% derate, early and late, on cells and nets

The worst slacks on these budgets leave this much to spare (run 16; input setup from the model check of
``make views``, the others from the sign-off):

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 46

   * - Check
     - Corner
     - Slack (run 16)
     - Path
   * - Input setup
     - slow
     - +0.673 ns
     - flat macro on max RC, model check of ``make views``
   * - Input hold
     - fast
     - +0.056 ns
     - ``bist_a_din[24]`` to its BIST port register
   * - Output setup
     - slow
     - +1.028 ns
     - Lane 4 register to ``scan_out[6]``
   * - Output hold
     - fast
     - +0.192 ns
     - BIST read register to ``bist_b_dout[26]``

The figures hold in both modes, except setup in ``shift``, which has more than 17 ns to spare.

The Liberty models leave out the bound on ``rst_n``, because it is an exception with -to, which the timing model
writer drops. The ``func`` constraints bound the wire from ``rst_n`` to the two reset pins of the synchronizer with
``set_max_delay -ignore_clock_latency`` of 3.94 ns, the period less the input budget, and remove the hold check of
that path with ``set_false_path -hold``, because the synchronizer takes a release at any time. The models carry
instead the synchronizer's recovery and removal checks, as setup and hold arcs of ``rst_n`` against ``clk``. Time
``rst_n`` in one of two ways:

- With the models, as an asynchronous input: ``set_max_delay -ignore_clock_latency 3.2`` from your reset source to
  the macro's ``rst_n`` pin, which replaces the setup arc and leaves you the input budget, and
  ``set_false_path -hold`` to that pin, which removes the removal check. The macro's own part of the path is held
  by its bound.
- Flat, with the hand-off netlist, the SPEF of the corner and the SDC of ``func``, which keeps the bound.

Reset
-----

``rst_n`` is active low. Its assertion reaches the resets of the macro's registers at once, asynchronously, and its
release reaches them through a two-flop synchronizer in the middle of the core, so you need not align the release
with ``clk``. Hold ``rst_n`` low for at least four rising edges of a running ``clk``. Two of them clear the
synchronizer, and the other two give the SRAMs a cycle with every memory enable low on each side of the change of
their BIST enable, as the SRAM datasheet demands. What the ports do during and after reset is given in the
interface specification, section Reset.

With ``test_mode`` high, ``rst_n`` bypasses the synchronizer and acts on every register directly, so that a tester
controls it. In functional operation hold ``scan_en``, ``test_mode`` and ``scan_in`` at 0.

Scan
----

Every flip-flop is a scan flip-flop in one of eight chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched by
location after placement (run 16):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Chains
     - Length
   * - 0, 2, 5
     - 862 flip-flops
   * - 1, 3, 4, 6, 7
     - 863 flip-flops

To shift, hold ``scan_en``, ``test_mode`` and ``rst_n`` high and run ``clk`` at 25 MHz (40 ns) or slower.
``scan_en`` also opens the clock gates of the lanes and of the FP32 unit. Capture runs with ``scan_en`` low and
``test_mode`` high. Only ``test_mode`` differs from ``func`` then, and it acts only on the reset bypass, so the
capture paths are those that ``func`` times at 7.14 ns. Keep ``rst_n`` high through capture, because no mode times
it as a direct reset.

Every pattern changes ``scan_en`` between shift and capture. ``shift`` times it as an input, with that mode's
budgets, from the pin to the scan enable of every scan flip-flop and the test enable of every clock gate. Counted
from the rising edge of ``clk`` at the pin, ``scan_en`` must be settled at the pin the first time below before an
edge and must keep its value the second time below after it (``make routed-timing``, shift mode, slow corner on max
RC and fast corner on min RC, run 54). At 40 ns the rest of each period is free for the change.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Release
     - Flip-flops and gates
     - Settled before an edge, slow / fast
     - Held after an edge, slow / fast
   * - 1.0
     - 6,910
     - 8.829 / 3.411 ns
     - 1.646 / 0.758 ns
   * - 1.1
     - 6,910
     - 8.842 / 3.415 ns
     - 1.648 / 0.758 ns
   * - 1.2
     - 6,911
     - 8.843 / 3.416 ns
     - 1.648 / 0.759 ns
   * - 2.0
     - 6,927
     - 9.444 / 3.449 ns
     - -0.092 / 0.132 ns
   * - 2.1
     - 7,624
     - 9.735 / 3.323 ns
     - 1.296 / 0.712 ns
   * - 3.0
     - 7,624
     - 7.934 / 2.977 ns
     - 1.129 / 0.619 ns
   * - 4.0
     - 7,500
     - 5.334 / 1.911 ns
     - 0.546 / 0.404 ns

Releases 1.0 to 2.1 take ``scan_en`` through the buffers that repair gave the port, and releases 3.0 and 4.0
through a scan enable tree of eight loads a buffer. A negative figure for the hold means that ``scan_en`` may
change that long before the edge.

SRAM BIST access
----------------

A chip-level BIST controller reaches the eight SRAMs through registered ports on the south edge, clocked by ``clk``
with the budgets of ``func``. Raise ``bist_en`` and keep it high until ``bist_ack`` rises, at most 9 edges after
entry begins. A tile in progress runs to its ``tile_done`` first. While ``bist_ack`` is high, ``bist_sel`` selects
one bank, and the A and B port signals act on its ports A and B. A write is done one edge after its request is
sampled, and a read's word is seen on ``bist_a_dout`` or ``bist_b_dout`` four edges after it. To leave, drop
``bist_en`` and keep it low until ``bist_ack`` has fallen, then send a configuration packet before the next tile.
The interface specification, section SRAM BIST access, gives the exact cycles and the bank map.

Spare cells
-----------

The macro holds 98 clusters of spare cells for metal-only fixes, placed in release 1.1 in free sites of the
rows: six in each lane's channel and 50 in the centre strip, about one for every 150 x 150 um of placeable area.
Each cluster has the cells below, named ``spare_NNN_`` followed by the function. doc/spares.rst lists every
cluster by place and is generated from the routed DEF (``make spare-table``, checked by ``make
check-spare-table``).

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Instance suffix
     - Cell
     - Use
   * - ``nand2``, ``nor2``
     - sg13g2_nand2_1, sg13g2_nor2_1
     - Any two-input gate, with the inverters
   * - ``inv_a``, ``inv_b``
     - sg13g2_inv_1
     - Inversion, or a polarity fix
   * - ``mux2``
     - sg13g2_mux2_1
     - A select, or a held value with its output fed back
   * - ``a21o``
     - sg13g2_a21o_1
     - AND-OR, such as an enable with a set term
   * - ``buf``
     - sg13g2_buf_2
     - A repeater or a hold delay
   * - ``flop``
     - sg13g2_sdfrbpq_1
     - A new register, with scan
   * - ``tielo_a``, ``tielo_b``, ``tielo_c``, ``tiehi``
     - sg13g2_tielo, sg13g2_tiehi
     - The cluster's tie cells, each driving at most seven inputs

Every input of a spare is tied through its cluster's tie cells, the flip-flop's ``RESET_B`` high and all else
low, and every output is open. The flip-flops' clock pins are tied low, so the timer reports them as unclocked
registers and no path starts or ends at them. The tie nets and the open outputs carry no function, and the
equivalence checks see no spare.

A metal-only ECO uses the spares without touching the base layers. Release 1.2 was made this way (implementation
specification, ECO for release 1.2), and the steps below are the ones it took:

1. Synthesize the changed RTL. ``scripts/eco_patch.py --metal`` derives the patch against the released netlist.
   It reads every start net that already computes a needed function, leaves nets with little setup slack alone
   (flow/critical_nets.tcl lists those within 1.0 ns at the slow corner), and adds a register where the start
   layout has none.
2. ``scripts/spare_map.py`` maps the patch onto spares and writes a readable mapping with each spare, its
   function, its pins' nets and its distance to its loads. A function that no cluster holds is built from nand2,
   nor2, inverters, mux2 and a21o, so an o21ai or a nand4 takes four spares. A spare flip-flop takes ``CLK`` from
   the ungated leaf net of the clock tree of its nearest scan neighbour that has room for a load (the library's
   fanout limit of eight binds clock and reset leaves too), ``RESET_B`` from the nearest leaf of the reset tree,
   and ``SCD`` and ``SCE`` from that neighbour, whose scan input then takes the new flip-flop's output. That
   chain grows by one.
3. flow/metal_eco.tcl reads the final database, clears the dont_touch mark of each spare that it takes, cuts its
   tie connections and rewires its pins. It runs no placement step, so that no cell moves and the filler cells
   stay. It starts an incremental global route, removes the wires of every touched net, ends the incremental
   global route, then runs detailed routing on Metal1 to Metal5, the antenna check and the router's DRC check.
   The router also rewires a few neighbouring nets, on the same layers. A gate that only fed the changed register
   stays in place with its output open.
4. Time both modes at both corners on extracted parasitics, and sign off with a ``[frozen]`` table whose start is
   the released DEF, whose keep list holds ``placement`` and ``base_layers``, and whose ``layers`` list holds
   TopVia1 to TopMetal2, so that a change to a cell, a filler or a layer above Metal5 fails. The flip-flop that
   joins the clock tree is named under ``except``.
5. Regenerate the release's spare table (``make spare-table RELEASE=N``, included by doc/spares.rst), which
   marks used spares, and the hand-off views.

Release 1.2 took 11 spares: five inverters, two nand2, one nor2, two a21o and one flip-flop
(eco/release-1.2/spare_map.txt). The mapping of a later change starts from the spares that the release's table in
doc/spares.rst still lists as free.

Metal fill and density
----------------------

The macro draws no metal or active fill, and its design rule check left out the kit's density rules. Its timing,
parasitics and IR drop were signed off without fill. The kit's density rules that your fill must meet over the
chip, with the macro's shapes counted:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Layer
     - Kit rule
     - Rule names
   * - Activ
     - 35 to 55% over the chip, 25 to 65% in any 800 x 800 um window
     - AFil.g, AFil.g1, AFil.g2, AFil.g3
   * - GatPoly
     - at least 15% over the chip
     - GFil.g
   * - Metal1 to Metal5
     - 35 to 60% over the chip
     - M1.j, M1.k to M5.j, M5.k
   * - TopMetal1, TopMetal2
     - 25 to 70% over the chip
     - TM1.c, TM1.d, TM2.c, TM2.d

The macro's own densities were not measured by a committed script and are not given here. Its wires fill well
under a third of each routing layer, so expect it to be below the minimum on the metals and to need fill inside its
outline. Run the fill on the merged GDS, with the macro's own shapes present, not on the LEF abstract, whose
obstructions cover the whole outline. Fill adds capacitance to the macro's wires, so extract the macro with its fill
and time it again before tape-out.

Antenna data
------------

Each signal pin of the LEF abstract carries the antenna data of the cell behind it: ANTENNAGATEAREA on an input,
from the gate of its port buffer, and ANTENNADIFFAREA on an output, from its output buffer. Your router and antenna
check read them for your part of each net. A few inputs also carry the diffusion of an antenna diode inside the
macro. ``s_axis_tdata[15:12]`` reach no gate, because the interface ignores those bits, and carry no gate area. The
second table under Pins lists the values.

Views
-----

Every view is built from a checkout with the targets below, and ``make gds views`` builds them all.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Target
     - File
     - Content
   * - ``make gds``
     - build/route/edelweiss_mfd.gds
     - Layout, with the kit's cell and SRAM layouts merged
   * - ``make views``
     - build/views/edelweiss_mfd.lef
     - LEF abstract, with pins, antenna data and obstructions
   * - ``make views``
     - build/views/edelweiss_mfd.v
     - Gate-level netlist of the routed macro
   * - ``make views``
     - build/views/edelweiss_mfd_max.spef, edelweiss_mfd_min.spef, edelweiss_mfd_typ.spef
     - Parasitics at max, min and typical RC
   * - ``make views``
     - build/views/edelweiss_mfd_slow_1p08V_125C.lib, edelweiss_mfd_fast_1p32V_m40C.lib
     - Liberty timing models at the slow corner (max RC) and the fast corner (min RC)
   * - ``make views``
     - build/views/edelweiss_mfd_func.sdc, edelweiss_mfd_shift.sdc
     - Constraints of each mode
   * - ``make views``
     - build/views/edelweiss_mfd_stages.rpt
     - Per-stage slack report of the routed macro
   * - ``make pin-table``
     - doc/pins.rst
     - The pin tables of this guide, from the routed DEF and the LEF abstract

``make check-pin-table`` fails if doc/pins.rst is not that of the current layout. Set ``VIEWS_DIR`` to build the
views elsewhere.

The Liberty models are written by the timer from the routed macro, one corner in a session of its own: the slow
corner with the slow cells and max-RC parasitics, the fast corner with the fast cells and min-RC parasitics. They
are written from the constraints of ``func`` without the board driver, so the driving cell of ``clk`` is not
counted into every arc. Give the macro's inputs your own drivers. Each model holds the setup and hold arcs of
every input against ``clk``, the clock-to-output arcs of every output with the macro's clock tree inside them,
and the minimum period and pulse width of ``clk``.

``make check-models``, which ``make views`` runs, times each model in a wrapper with the ``func`` budgets and
compares every port's setup and hold slack with the flat macro at the same corner; each port agrees within
10 ps. The flat timing of the outputs is better than the model's by up to 0.1 ns, because there the register that
the budgets count from shares most of its clock path with the launching register, and the timer removes the early
and late difference on the shared part. Your capture register shares no clock path inside the macro, so the model
withholds that credit.

The SDC of each mode is written by the timer after it has read the mode's constraints with both corners loaded.
Each budget is a number, counted with ``-reference_pin`` from the clock pin of one register inside the macro whose
clock arrival is nearest the mean at both corners, so the file holds at every corner and sources no other file.
The driving cells name no library, so the file reads with either corner's cells.

The netlist is written from the routed database without the cells that have no signal pin (the filler cells),
and with each SRAM as an instance of RM_IHPSG13_2P_256x32_c2_bm_bist without a module body. ``make check-netlist``
compares it instance by instance and pin by pin with the netlist that sign-off proves equal to the RTL.

The LEF abstract blocks Metal1 to Metal5 and TopMetal1 over the whole outline, except around each pin shape,
which the obstruction clears by the layer's widest spacing (0.6 um on Metal1 to Metal5, 1.64 um on TopMetal1).
TopMetal2 carries no obstruction.
