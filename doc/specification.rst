Edelweiss-MFD implementation specification
==========================================

Edelweiss-MFD is the cluster-based matched-filter detector of the hyperspectral payload processor. It is
one flat hard macro in IHP SG13G2 that runs at 140 MHz in releases 1.0 to 1.2, and at 150 MHz in the speed grade
of release 2.0, which drops into the same place in the chip (150 MHz grade), in release 2.1 with register clock
gating, in release 3.0 in a smaller outline of its own, and in release 4.0 with single-port banks in an outline of
its own. The pixel stream and the result stream are
specified in the interface specification (doc/interface.rst). This document gives the implementation: the
units, the pipeline, the memories, the clocking and the floorplan, with the sizes and margins derived from
the specification's limits.

The top module and the sign-off level are both ``edelweiss_mfd``; the 150 MHz grade is signed off as level
``edelweiss_mfd_150``, release 2.1 as ``edelweiss_mfd_150_lp``, release 3.0 as ``edelweiss_mfd_150_compact`` and
release 4.0 as ``edelweiss_mfd_150_sp``, with the same top module. There is no hardened partition.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Clock
     - ``clk``, 7.14 ns (140 MHz) in mode ``func``, 40 ns in mode ``shift`` on the same pin
   * - Uncertainty
     - 0.21 ns setup, 0.05 ns hold
   * - On-chip variation
     - 5% derate, early and late, on cells and nets
   * - Setup corner
     - slow, 1.08 V, 125 C
   * - Hold corners
     - slow and fast (1.32 V, -40 C; the SRAM's fast view is characterized at -55 C and stands in for it)
   * - Input delay
     - 3.2 ns
   * - Output delay
     - 3.6 ns on results and ``tile_done``
   * - Clock tree
     - insertion delay at most 2.7 ns, skew at most 0.6 ns over every register and SRAM clock pin
   * - Latency
     - at most 22 cycles from a pixel's last component to its result
   * - Tile time
     - at most 600,000 cycles for 4,096 pixels and P = 4
   * - Outline
     - rectangle of about 1.6:1 at 54% utilization, fixed at RTL freeze: die 2,331.84 x 1,466.64 um
       (3,419,970 um2), core 2,312.64 x 1,451.52 um; release 3.0 has an outline of its own, die 2,278.08 x
       1,425.06 um (3,246,401 um2), core 2,258.88 x 1,409.94 um, at 53.5% to 54.5% (Release 3.0 below), and
       release 4.0 one of its own, die 1,999.20 x 1,251.18 um (2,501,359 um2), core 1,980.00 x 1,236.06 um, at
       53.5% to 54.5% with a die of at most 2.65 mm2 (Release 4.0 below)
   * - Layers
     - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the chip
   * - IR drop
     - at most 3% per rail

RTL freeze
----------

The RTL is frozen as of commit 25b1039, the last change to rtl/. After freeze an RTL change needs a reason from
a report, a review or a failing test, and is recorded in runs/ with that reason. The outline is frozen with it.
It was derived at 54% from the synthesized area with allowances for scan, the clock tree, repair and hold
cells, and the signed-off layout fills it to 53.0% (1,009,600 um2 of cells and 770,133 um2 of SRAM, runs/16).
54% of that measured area at 1.6:1 would give a core of about 2,296 x 1,435 um, within 1.2% of the frozen core in
each direction. The locked limits hold the outline as a goal of at most 3,420,000 um2 of die.

Release 1.0 is commit fe929e8, the layout of commit a6e54a1, signed off by run 16 and released by
``signoff run --release`` from a clean checkout of fe929e8 (runs/17). Its hand-off views are built by ``make views`` (doc/integration.rst, Views).

One RTL change was made after freeze, for release 1.1. The result word gains the score-clamped flag in bit 29
(interface specification, Result word and Score), because the downstream packetizer must tell a saturated
detection from a true full-scale one, and the 24-bit score alone cannot. The flag is decided in ``score``
with the clamp, from the same sum register, class mask and invalid bit, and is written into bit 29 of the
result register, which travels through the existing output slots. The registers of bit 29 were already in
release 1.0, held at 0, so the change adds logic in front of one register and no register. Latency and tile
time do not change. The change is made on the released layout by a functional ECO (ECO for release 1.1),
and the outline, pins and every placed cell of release 1.0 are kept. Release 1.1 is commit 082f89e, signed off by
run 20 and released by ``signoff run --release`` from a clean checkout of that commit (runs/21).

A second RTL change was made after freeze, for release 1.2, and on the metal layers alone. The error word gains
the cause of the tile error in bit 30 (interface specification, Result word and Tile errors), because a
configuration beat in a tile is taken as the first beat of a new packet, and the DMA must then continue that
packet rather than start a new one. The sequencer keeps the cause in one register, written with the error
condition in every cycle of the idle and run states and held through the error states, and the score unit
writes it into bit 30 of the error word. The registers of bit 30 were already in release 1.0, held at 0, so the
change adds one register, taken from a spare flip-flop. Latency, tile time and the order of the words do not
change. Release 1.2 is built on release 1.1's routed layout by a metal-only ECO (ECO for release 1.2). It is
commit cb2f5c5, signed off by run 25 and released by ``signoff run --release`` from a clean checkout of that
commit (runs/26).

A third RTL change was made for the 150 MHz grade alone, whose function at the ports is release 1.2's. At
placement of release 1.2's RTL at 6.666 ns the bank read capture was the tightest class with the accumulate and
multiply stages, at +0.116 ns (``lane_bank[2].u_bank.u_sram/A_DOUT[1]`` to ``lr_a_data[1]``), and the SRAM output
passed an enable gate and two inverters before its flop (runs/29). Each bank port's capture register is now
clocked through a clock gate that opens in the cycle after a read of that port, and loads the SRAM output with no
gate in between (150 MHz grade, Read capture). No other RTL changes, so the FP32 sequence, the latency and the
tile time are release 1.2's. Release 2.0 is commit ba93834, signed off by run 32 and released by
``signoff run --release`` from a clean checkout of that commit (runs/33).

A fourth RTL change makes release 2.1, release 2.0 with its power recovered. Release 2.0's power table (runs/34)
showed 60 of its 78.0 mW in the clock network and flip-flops, most of it in groups that load once per pixel, pass or
iteration. Each row of that table with a low load share got register clock gates, with no hold multiplexer behind
them (Release 2.1: register clock gating): the centroids (13.2 mW), the lanes' write data, mask and addresses
(5.6 mW), partial sums and distances (4.7 mW), centered differences (1.7 mW), the input stream's pixel buffers
(4.0 mW), the result slots behind the output slot, the divider and the small score, sequencer and argmin groups.
The lane's unit gate moved into the lane, and each lane stages the central centroid write for a cycle, because the
band gates' enables were too late otherwise. The function at the ports, the latency and the tile time are
release 2.0's; the locked bench passes unchanged.

ECO for release 1.1
-------------------

Release 1.1 is made on release 1.0's routed layout, the way a change is made on a macro that a chip already holds.
The tree holds release 1.0's sources, and its own build is release 1.0's layout, whose DEF and GDS are checked
against the hashes that the release recorded (eco/release-1.0/layout.sha256). Release 1.1 is built in a copy of the
tree with the patches of eco/release-1.1 applied, and its DEF and GDS are checked against
eco/release-1.1/layout.sha256 (``make release-1.1``).

The patch is derived, not drawn. scripts/eco_patch.py compares the RTL of release 1.0 with the current RTL signal
by signal, which finds the registers whose next value changed. A comparison of the two netlists would not do,
because synthesis uses register invariants, so that unchanged registers can differ as combinational functions.
For each changed register it copies the fan-in cone of the new synthesis up to registers and ports, and removes
the old cone where nothing else reads it. The patch is written to eco/release-1.1/clamp_flag.eco
(``make eco-patch RELEASE=1.1``, checked by ``make check-eco-patch RELEASE=1.1``). For the flag it adds 99 cells
in front of ``u_score.push_data[29]``, and a buffer that takes the cone's four loads on ``u_score.sum[31]``, whose
fanout would otherwise pass the library's limit of eight. It removes the one gate that held that register at 0. No
flip-flop is added, so the scan chains keep their lengths.

The layout stage flow/functional_eco.tcl applies the patch to release 1.0's final database. New cells are placed
at the centre of the cells they connect to and legalized into free sites with every start cell locked. Spare cells
are added in the same stage, while the base layers are open (integration notes, Spare cells). The filler cells
are taken out and placed again, the touched nets are routed again by incremental global and detailed routing, and
the stage stops if a start cell has moved. Its log gives the cells added, resized and removed, the nets rerouted,
and setup and hold slack before and after at the slow corner on max RC and the fast corner on min RC. Sign-off's
``frozen`` check compares the result with release 1.0's DEF for ports, pins, pin order, outline, placement and
clock tree, and its ``equiv`` and ``rtl`` checks compare it with the new synthesis and the new RTL.

ECO for release 1.2
-------------------

Release 1.2 keeps every cell, filler and tie cell of release 1.1 where it stands, and changes only wires and vias
on Metal1 to Metal5. It is built in a copy of the tree with the patches of eco/release-1.1 and eco/release-1.2
applied, on release 1.1's layout as the same make rebuilds it (``make release-1.2``).

The patch is derived by ``scripts/eco_patch.py --metal`` from the synthesis of release 1.2's RTL against release
1.1's routed netlist (eco/release-1.2/cause_bit.eco, ``make eco-patch RELEASE=1.2``, checked by ``make
check-eco-patch RELEASE=1.2``). The RTL comparison finds ``u_score.push_data[30]`` changed, and its fan-in cone
in the new synthesis reads one register that release 1.1 lacks, ``u_sequencer.error_cause``, whose cone is taken
too. Every net of the cones is evaluated as a truth table over the registers and ports that they read, and so is
every net of the start layout that depends on those alone. Where a start net computes a cone's net, or its
inverse, the patch reads that net and stops there. Nets whose driver has less than 1.0 ns of setup slack in the
start layout are not loaded (flow/critical_nets.tcl), because a spare is seldom near the driver and its wire
would slow that path. The patch for bit 30 is four gates and one register. The one gate that held the register at
0 stays in place with its output open.

``scripts/spare_map.py`` maps the patch onto spares (eco/release-1.2/spare_map.txt, ``make spare-map
RELEASE=1.2``, checked by ``make check-spare-map RELEASE=1.2``). A gate whose function no cluster holds is built
from the clusters' functions by ABC with a Liberty file cut down to them, and each gate then takes the free spare
of its function nearest the centre of the cells it connects to. The register takes a spare flip-flop. Its clock
pin joins the ungated leaf net of the clock tree of the nearest scan flip-flop that has room for a load, its reset
pin the nearest leaf of the reset tree, and it is stitched into that flip-flop's scan chain ahead of it.

The layout stage flow/metal_eco.tcl applies the mapping to release 1.1's final database. It cuts the tie
connections of each spare that it takes, rewires the pins, and routes the touched nets by incremental global and
detailed routing on Metal1 to Metal5, with no placement step. It stops if a cell was added, removed, moved,
resized or turned. Its log gives the spares used by function, the nets touched, and setup and hold slack before
and after at the slow corner on max RC and the fast corner on min RC. ``make route-diff RELEASE=1.2`` compares the
routed DEF with release 1.1's and lists the nets rerouted and the layers whose shapes changed. Sign-off's
``frozen`` check compares the result with release 1.1's DEF for ports, pins, pin order, outline, placement, base
layers, clock tree and the layers above Metal5.

150 MHz grade
-------------

Release 2.0 is a speed grade of release 1.2: the same function, ports and latency, closed at 150 MHz in release
1.2's outline, pins, pin order and power grid, so that a chip can take one LEF for the other. It is laid out anew
from its own synthesis, in a copy of the tree with release 1.2's patches and those of eco/release-2.0 applied
(``make release-2.0``). ``RELEASE=2.0`` selects it for every make target, and ``make`` without it still acts on
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - 150 MHz grade
   * - Clock
     - ``clk``, 6.666 ns in mode ``func`` (constraints/grade_150/func.sdc), 40 ns in mode ``shift``
       (constraints/shift.sdc, as for 140 MHz)
   * - Uncertainty, derate, corners, port budgets
     - as for 140 MHz: 0.21 ns setup and 0.05 ns hold uncertainty, 5% OCV, input delay 3.2 ns, output delay
       3.6 ns
   * - Layout settings
     - flow/grade_150.tcl, read after flow/settings.tcl by the same layout scripts
   * - Sign-off
     - signoff/edelweiss_mfd_150.toml, level ``edelweiss_mfd_150``, with the locked limits of that name
   * - Latency, cycles per pixel, tile time
     - 17 cycles; 16, 33 and 18 cycles in the iteration, covariance and scoring passes; 534,212 cycles for the
       workload tile, as release 1.2

An input has 6.666 - 3.2 - 0.21 = 3.256 ns from the pin to its register, and an output 6.666 - 3.6 - 0.21 =
2.856 ns from the clock at its register to the pin, both less 5% derate. The budgets are fixed times rather than
shares of the period, because the chip's side of each port does not get faster with the macro.

Read capture
~~~~~~~~~~~~

The SRAM's clock-to-output is 5.25 to 5.39 ns at the slow corner, and with 5% derate and the capture flop's setup
of about 0.32 ns (a scan flip-flop) about 0.7 ns of the 6.666 ns cycle is left for the wire from DOUT and for clock
skew. The capture is designed for that:

- Each port's 32 capture flops load DOUT with nothing in front of them. The hold between reads, which release 1.2
  made with an enable gate on every bit, is made by a clock gate per port that opens in the cycle after a read and
  in reset, with ``scan_en`` as its test enable. The macro's datasheet does not promise its output after a cycle
  without a read, so the register must not load in such a cycle.
- After global placement each capture flop is moved to the row just outside its bank's halo, under its DOUT pin,
  and each capture clock gate to the middle of its flops (flow/capture_at_pins.tcl). The flops keep two gcells
  clear of the bank corners.
- The SRAM clock pins hang on the ungated register tree beside the banks, as in release 1.2, and the capture flops
  on short gated branches next to them. On the routed layout each bank's capture flops see the clock between
  0.018 ns before and 0.093 ns after their SRAM, at the slow corner on max RC, so the skew takes nothing from the
  capture in six banks and at most 18 ps in the other two.

At placement the capture went from +0.116 to +0.576 ns (runs/30), and it is no longer among the tightest stages.
The 16 capture gates join the nine of the lanes and the FP32 unit, which is more than one trunk node a band can
feed at a fanout of eight, so the grade has two trunk nodes at each band's level.

Stages
~~~~~~

The stages are release 1.2's. At placement of release 1.2's RTL at 6.666 ns the accumulate stage (+0.114 ns),
the second multiply stage and the read capture (+0.116 ns) and the first FP32 multiply stage (+0.122 ns) were the
tightest; the control copies met with 0.338 ns and the clock gate enables with 1.285 ns (runs/29). After the read
capture change and with the pins of release 1.2, the accumulate stage is the tightest at placement and the lane
operand stage on the routed layout. The control registers that every lane reads
(band index, pass state, lane enable) were judged again from the placed timing: their per-lane copies meet with
0.833 ns, so no copy was added. No FP32 stage needed another cycle, so the FP32 sequence keeps its cycles and the
tile time its 534,212 cycles.

.. list-table:: Setup slack of each stage, lowest to highest lane, slow corner (layout of commit 3cb1f4d)
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - Placement, estimated wires, ideal clock
     - Routed, max RC
   * - ``lb_``
     - 0.447 to 0.643 ns
     - 0.280 to 0.789 ns
   * - ``lm1_``
     - 0.977 to 1.268 ns
     - 1.112 to 1.321 ns
   * - ``lm2_``
     - 0.397 to 0.685 ns
     - 0.863 to 1.009 ns
   * - ``la_``
     - 0.291 to 0.547 ns
     - 0.438 to 0.760 ns
   * - ``lr_``
     - 0.571 to 0.579 ns
     - 0.417 to 0.518 ns
   * - ``fm1_``, ``fm2_``
     - 0.341, 1.024 ns
     - 0.743, 1.011 ns
   * - ``fa1_``, ``fa2_``
     - 0.402, 0.529 ns
     - 0.690, 0.789 ns
   * - ``fd_``
     - 0.403 ns
     - 0.620 ns

Every stage lies within 1.5 ns of the tightest, at placement and routed.

Floorplan and layout
~~~~~~~~~~~~~~~~~~~~

The outline, the banks, the passages, the rows and the power grid are release 1.2's, set by the same floorplan
and grid scripts, and every signal pin is placed as in release 1.2's routed DEF (flow/pins.tcl with
``PIN_REFERENCE_DEF``). Sign-off's ``frozen`` check holds ports, pins, pin order and outline to release 1.2's, and
the own check ``power-grid`` compares every supply shape and via with release 1.2's (scripts/compare_grid.py).

Four layout settings differ from release 1.2's, each for a reason that a run gave:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Setting
     - Value
     - Reason
   * - ``capture_at_pins``
     - 1
     - the read capture (Read capture above, runs/30)
   * - ``trunk_nodes_per_band``
     - 2
     - 25 clock gates, more than one node a band can feed (runs/30)
   * - ``place_density``
     - 0.40
     - at 0.45 one to four gcell edges were over capacity at the inner bank corners and 4.8% of the die above the
       router's capacity; at 0.40 none and 3.2% (runs/31)
   * - ``place_spares``
     - 1
     - the spare clusters of release 1.1, placed with the design from placement on, for later metal fixes

The grade carries 98 spare clusters of twelve cells, 1,176 cells, placed by the same script as release 1.1's in
the free sites that legal placement leaves.

Release 2.1: register clock gating
----------------------------------

Release 2.1 is release 2.0 with its power at the workload brought down from 78.0 mW to at most 62.0 mW by
register-level clock gating. Its function at the ports, cycle for cycle, its latency, tile time, ports, pins, pin
order, outline and power grid are release 2.0's, and it closes at the same 6.666 ns with the same targets. It is
laid out anew in a copy of the tree with release 2.0's patches and those of eco/release-2.1 applied
(``make release-2.1``), with flow/grade_150_lp.tcl read after the grade's settings, and is signed off by
signoff/edelweiss_mfd_150_lp.toml (level ``edelweiss_mfd_150_lp``). ``RELEASE=2.1`` selects it.

Where the power went
~~~~~~~~~~~~~~~~~~~~

Release 2.0's routed netlist, with the workload's activity, spends 21.8 mW in the clock network, 38.3 mW in
flip-flops, 14.3 mW in other logic and 3.6 mW in the SRAMs (runs/34, from ``scripts/power_table.py``). About 6,900
flip-flops see a clock edge in almost every cycle, and a flip-flop that holds its value still costs about 5.7 uW
of its own and 2.9 uW of the tree. The groups below load far less often than that, so each got a clock gate of its
own. The load share is the share of cycles with a clock edge at the group's flip-flops in release 2.1, which is
its gate's enable.

.. list-table:: Gated register groups, power at the workload before and after (their flip-flops and their share of the clock network, mW; runs 33 and 37)
   :header-rows: 1
   :widths: 30 8 28 10 12 12

   * - Group
     - Flops
     - Loads on
     - Load share
     - Release 2.0
     - Release 2.1
   * - Centroids, one gate per lane and band
     - 1,536
     - the staged centroid write of its class and band
     - 0.000
     - 13.17
     - 2.27
   * - Centroid write staging (new, on the lane's gate)
     - 136
     - every cycle that the lane is clocked
     - 0.903
     - none
     - 1.34
   * - Lane write data and mask
     - 512
     - a band sum, a covariance write or a central write
     - 0.193
     - 4.47
     - 1.85
   * - Score partial sums
     - 240
     - a score product at the last multiply stage
     - 0.015
     - 2.12
     - 1.01
   * - Distances
     - 224
     - a distance product at the last multiply stage
     - 0.736
     - 2.55
     - 2.59
   * - Centered differences
     - 208
     - the covariance pass's centre step
     - 0.008
     - 1.69
     - 0.54
   * - Lane read and write addresses
     - 128
     - a classified pixel, a covariance step or a central request
     - 0.181, 0.239
     - 1.07
     - 0.50
   * - Input stream, pixel buffers and copy
     - 384
     - the band of the pixel being taken in
     - 0.046 to 0.164
     - 3.97
     - 1.32
   * - Result slots (slot 0, at the port, ungated)
     - 132
     - a push that fills the slot, or a pop
     - 0.254
     - 1.27
     - 0.52
   * - Divider
     - 214
     - a count, the start of a division or a divide step
     - 0.001 to 0.007
     - 1.98
     - 0.38
   * - Score, sequencer and argmin registers
     - 186
     - a classified pixel, the score sum or push, a copy or the first pass
     - 0.000 to 0.123
     - 1.79
     - 0.39

The groups went from 34.0 to 12.7 mW. The whole macro went from 78.0 to 56.4 mW: the clock network from 21.8 to
16.9 mW, the flip-flops from 38.3 to 21.9 mW, other logic from 14.3 to 13.9 mW and the SRAMs stayed at 3.6 mW
(runs/37). A gated group's share of the clock network now includes its gate copies, which see every clock edge:
the centroids' 256 copies and their buffers take 2.20 of the centroids' 2.27 mW. The distances load in every
cycle of the iteration pass, so their gate saves nothing; it stays, since the locked bench catches its faults and
it costs 0.04 mW.

Each gated register loads its new value on every edge of its gated clock, with no hold multiplexer, so a gate
left open changes what the register holds. In release 2.1 that shows at the ports for every gate whose register
is read after it has held its value for some cycles; for eleven groups that are always reloaded before they are
read (the divider's working registers, score's sum and push word, the sequencer's copy word and tag, argmin's
class index, the third result slot, the input's last pixel copy) an open gate does not show, and the gate check
below covers them. The BIST port's registers, the result stream's output slot and the stream's valid flags stay on
the free clock, so that no port register moves its clock (review finding P5). Every gate whose registers have an
asynchronous clear opens in reset, so that they clear when a run starts with the reset low (P3).

Gates and enables
~~~~~~~~~~~~~~~~~

The RTL has 240 clock gates: each lane's unit gate for its ungated rest (now inside the lane, enabled as before by
``lanes_on`` or a central request to it in this cycle or the one before, or reset), 22 register gates in each
lane, 39 in the other units, the FP32 unit's gate and the 16 capture gates. A register gate takes the free clock
and folds its unit's enable into its own, so no clock passes two gates (review finding P2). Every gate's test
enable is ``scan_en``, so scan shift clocks every flip-flop.

A gate's enable must settle before the gate's clock edge, which comes before its registers' edges. The central
centroid write passes through the input stream and the sequencer and reached the lanes about 5.8 ns into the
cycle, so each lane stages it for a cycle (``centroid_load``, band and value) and each band's gate decodes those
registers. The write then lands a cycle later, and the prefetched centroid is stale for two cycles instead of
one, which the lane's assertions hold against the beats: the sequencer leaves at least the 16-cycle clear, or the
reset and BIST states, between the last write and the next beat. At placement the enables are the least tight
class, at +1.054 ns (runs/35).

Clock tree with the gates
~~~~~~~~~~~~~~~~~~~~~~~~~

The unit gates hang on the trunk nodes as in release 2.0. A register gate is a sink of its region's tap, and the
clock trunk splits it into copies of at most eight registers each, grouped by place, with a buffer (``buf_4``)
beside each copy that drives the eight registers. A copy stands where a leaf buffer would, so the gated branches
are one cell deeper than the ungated ones, and the tree builder balances them as sinks with an insertion delay of
their own. The gate's drive of one is enough for one buffer input but not for eight clock pins spread over a
placed group, whose slew reached 355 ps at the typical corner without the buffer (runs/36).

The budget follows from release 2.0's. Its trunk, taps and two to three tree levels gave 2.211 ns of insertion on
the routed layout. A gate copy (0.30 ns at the slow corner into eight clock pins in run 35, less into one
buffer input) and its buffer (about 0.12 ns into eight flip-flops) take the place of a leaf buffer (about 0.14 ns),
so a gated register should see the clock at most about 0.28 ns later than in release 2.0 if nothing else moved,
2.5 ns against the limit of 2.7 ns. The routed layout measures 2.122 ns of insertion and 0.246 ns of skew at the
slow corner on max RC (runs/37), so the tree builder balanced the gated branches inside the taps' trees rather
than adding their delay on top. With the gates left whole,
the wide groups got trees of their own below the gate and the latest register came 0.52 ns later than in release
2.0, with 1.28 ns of skew (runs/35).

Layout settings
~~~~~~~~~~~~~~~

Three settings of flow/grade_150_lp.tcl differ from the 150 MHz grade's:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Setting
     - Value
     - Reason
   * - ``trunk_gate_patterns``
     - the lane, FP32 and capture gates
     - the 215 register gates are too many for the trunk nodes, and stand at the leaves instead (runs/35)
   * - ``gate_leaf_size``, ``gate_leaf_buffer``
     - 8, ``sg13g2_buf_4``
     - one gate level at the leaves and the clock slew limit (runs/35, runs/36)
   * - ``route_adjustments``
     - Metal2 0.15
     - one vertical gcell edge in an inner passage at a bank corner came one track over capacity; the passage
       holds no cells, so the Metal2 tracks kept for pin access there are free (runs/36)

The stages are release 2.0's, every one within 1.5 ns of the tightest at placement and routed (runs/35, runs/37).
The power at the workload is 56.4 mW at the typical corner and 150 MHz (runs/37).

Release 3.0: area recovery in a smaller outline
-----------------------------------------------

Release 3.0 is release 2.1 in a smaller outline of its own, for a chip whose floorplan has less room. Its function
at the ports, cycle for cycle, its latency, tile time, ports, clock, targets and power limit are release 2.1's, and
its pins keep release 2.1's edges, order and layers, while the footprint and the LEF change. Its standard-cell
area was recovered so that the die comes down from 3,419,970 um2 to 3,246,401 um2, under the goal of 3.25 mm2. It
is laid out anew in a copy of the tree with the patches of releases 1.1 to 2.1 (``make release-3.0``), with
flow/grade_150_compact.tcl read after the grade's settings, and is signed off by
signoff/edelweiss_mfd_150_compact.toml (level ``edelweiss_mfd_150_compact``). ``RELEASE=3.0`` selects it. Its flow
needs no earlier release's layout.

No RTL change was made. The area table (runs/39) calls for none: the registers are set by the function, scan and
the per-lane copies of the control registers, and the recovery lies in the cells that synthesis, repair, hold
padding and the clock tree add.

Area by class
~~~~~~~~~~~~~

Standard-cell area of the routed layouts by class, without fill (``scripts/area_table.py``, ``make area-table``).
Release 2.1's figures come from its routed DEF (runs/39), release 3.0's from the layout that run 42 signed off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Release 2.1 (um2)
     - Release 3.0 (um2)
     - Change (um2)
   * - Flip-flops
     - 447,507
     - 447,152
     - -355
   * - Clock gates and their copies
     - 18,075
     - 18,075
     - 0
   * - Clock tree, with the gate copies' buffers
     - 32,966
     - 31,436
     - -1,530
   * - Hold padding
     - 23,894
     - 15,150
     - -8,744
   * - Repair buffers and rebuilt logic, with the scan enable tree
     - 119,188
     - 99,400
     - -19,788
   * - Port buffers
     - 2,225
     - 2,642
     - +417
   * - Spare cells
     - 12,625
     - 12,625
     - 0
   * - Tie cells
     - 6,750
     - 8,310
     - +1,560
   * - Logic
     - 332,150
     - 327,428
     - -4,722
   * - Standard cells
     - 995,378
     - 962,218
     - -33,160 (-3.3%)

The tie class of release 2.1 leaves out the 1,048 buffers (7,033 um2) of its tie tree, which are counted as
repair. The recovery came from these changes, each judged at placement, clock tree or global route in the
planned core (runs/40):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - What it gives back and why
   * - No repair kept from the timing-driven placement
     - The placement's own repair passes sized and buffered at overflows of 0.3 and 0.18, on a half-spread
       placement that missed the clock by 1.7 to 4.3 ns, and added 75,795 um2 in release 2.1. Repair now works on
       the legal placement's wires: rebuffers fell from 77,230 to 27,056 um2, while slew and fanout buffers
       rose from 16,734 to 32,507 um2.
   * - Shared tie cells
     - The 6,014 tied pins, mostly the reset pins of the 5,535 flops without a reset, share a tie cell eight at a
       time along rows of 30 um: 753 tie cells, against a tree of 1,048 buffers and 536 ties.
   * - Scan enable tree
     - Eight pins a buffer along rows of 30 um, and eight buffers a buffer above: 1,041 buffers at placement,
       against 1,804 that repair built.
   * - Hold padded once, behind the tree, and an earlier SRAM clock
     - Placement no longer pads with the ideal clock and its margin of 0.10 ns. Each SRAM's clock is taken from
       the net of the ungated tree whose arrival lies 0.35 ns ahead of its lane's registers at the slow corner
       (a buffer stage taken as 0.10 ns). The SRAM's own hold time, up to 0.99 ns on the bit mask at the slow
       corner, keeps most of the rest.
   * - Synthesis at high effort
     - 7,684 um2 less synthesized area at the same constraints.
   * - Balancing buffers of ``buf_4``
     - A balancing buffer drives one tree root beside it; about 160 of them.
   * - ECO with a setup margin of 0.1 ns, downsizing, and a second round
     - The ECO's margin of 0.3 ns on the slow corner's RC bought slack that sign-off did not need (release 2.1's
       ECO read +0.300 ns and sign-off +0.305 ns, run 37), with 1,155 buffers in trial 9. Before the repair,
       every cell with 0.15 ns of setup slack at its output is tried one step smaller (a smaller drive, or a
       shorter delay cell down to the smallest buffer), in up to three passes, and kept only where every input on
       its nets meets setup with 0.1 ns and hold with the hold margin, no slew or load limit breaks, and every
       SRAM input keeps an edge of at most 0.357 ns (``flow/downsize.tcl``). The repair keeps 5% of every load
       limit in hand, since sign-off read one net 2 fF over its limit of 300 fF that the ECO's stand-in
       extraction read under it (run 41). A second round repairs what the routes of the first leave under 0.05 ns
       of setup, short of hold or over a slew or load limit: in the release's layout one net that the first
       round's routes took to 310 fF.

Outline
~~~~~~~

The outline is derived from the recovered netlist's routed area. With 962,218 um2 of standard cells and 770,133
um2 of SRAM, 54.0% needs a core of 3,208,000 um2, whose die at 1.6:1 would be about 3.27 mm2, over the goal. The
largest core whose die keeps to the goal at about 1.6:1 is 373 rows of 3.78 um: a row more makes the die
3,255,012 um2. The planned core of 4,706 sites of 0.48 um by 373 rows, 2,258.88 x 1,409.94 um, holds the
recovered netlist at 54.39%, inside the band of 53.5% to 54.5% that the own check ``utilization`` holds on the
routed DEF, and was fixed as that:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Core
     - 2,312.64 x 1,451.52 um
     - 2,258.88 x 1,409.94 um (4,706 sites, 373 rows)
   * - Die, with margins of 9.60 and 7.56 um
     - 2,331.84 x 1,466.64 um, 3,419,970 um2
     - 2,278.08 x 1,425.06 um, 3,246,401 um2
   * - Die aspect
     - 1.590:1
     - 1.599:1
   * - Utilization, standard cells and SRAMs over the core
     - 52.59%
     - 54.39%

The die is 5.1% smaller. The utilization lies above the band's middle: 54.0% is not reached, because the flip-flops,
clock gates, spares and the SRAM inputs' hold padding, about half the cells, do not shrink, and the BIST port's
164 nets to all eight banks keep about 20,000 um2 of buffers for the SRAM inputs' edges.

Floorplan, grid and clock tree in the new outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan keeps its topology, found by query from the outline by the same scripts. The columns, halos and
passages keep their widths, so the whole cut falls on placeable area:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - Release 2.1
     - Release 3.0
   * - Columns (x of the banks' west edges)
     - 54.24 and 1,574.88 um
     - 54.24 and 1,524.48 um
   * - Centre strip between the inner passages
     - 727.81 um
     - 677.41 um (the floorplan's minimum set to 670 um)
   * - Bands, lane channels inside the halos
     - 362.88 um, 205.91 um before the banks are aligned to the routing grid
     - 352.49 um, 195.52 um before, 168.11 to 217.25 um after the alignment
   * - Spare clusters
     - 98, one a square of 150 um
     - 98, shared out over the unit areas by their placeable area
   * - TopMetal1 supply pairs
     - 8, 302.4 um apart
     - 8, 302.4 um apart, placed again from the passages

The pins are mapped from release 2.1's order (Pins in the integration notes): the stream pins stay centred on the
lane channel nearest the middle of each side edge, clk, rst_n and the scan pins keep their x at the southwest,
and the 219 BIST pins, which spanned 663 um, are packed under the narrower centre strip with their offsets scaled
by 0.9906. The clock trunk, its taps and the lane regions are found from the new outline as before; the tree
builder's trees are balanced with ``buf_4`` and the SRAMs are clocked 0.35 ns ahead of their lanes. Global
routing of every trial in the planned core left one or two vertical edges over capacity in the inner passage below
the bottom banks, where the lanes' and the BIST port's wires turn up past the bank corners, until the Metal2 cut
came down to 0.10 and the Metal4 cut to 0; the passage holds no cells, so the Metal2 tracks kept for pin access are
free there.

Layout settings of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

flow/grade_150_compact.tcl reads release 2.1's settings and changes these:

.. list-table::
   :header-rows: 1
   :widths: 32 26 42

   * - Setting
     - Value
     - Reason
   * - ``core_width``, ``core_height``, ``centre_strip``
     - 2,258.88, 1,409.94, 670 um
     - the outline above
   * - ``spare_clusters``
     - 98
     - the spares keep their number and kinds
   * - ``place_keep_repair``
     - 0
     - no repair kept from the placement's own passes
   * - ``tie_group_size``
     - 8
     - shared tie cells
   * - ``scan_enable_tree``
     - 1
     - the scan enable tree
   * - ``place_hold_repair``
     - 0
     - hold padded once, behind the tree
   * - ``balance_buffer``
     - ``sg13g2_buf_4``
     - balancing buffers
   * - ``sram_clock_advance``
     - 0.35 ns
     - earlier SRAM clock
   * - ``route_adjustments``
     - Metal2 0.10, Metal4 0
     - the inner passage below the bottom banks
   * - ``grt_setup_repair``
     - 0
     - setup is repaired on the extracted wires; the global routes read a miss of 0.05 ns that the tree's
       estimate had not shown, and their repair added 1,124 buffers
   * - ``eco_setup_margin``, ``eco_cap_margin``, ``downsize_slack``, ``downsize_margin``, ``downsize_passes``,
       ``eco_rounds``
     - 0.1 ns, 5%, 0.15 ns, 0.1 ns, 3, 2
     - the ECO above
   * - ``lane_channel``
     - 165 um
     - the floorplan's minimum channel: lowering the banks' pin edges to the routing grid leaves 168.11 um below
       banks 1 and 5

Synthesis runs at high effort for this release (tools/README.rst).

Release 4.0: single-port banks
------------------------------

Release 4.0 is release 3.0 with one single-port SRAM, RM_IHPSG13_1P_256x32_c2_bm_bist (416.64 x 118.78 um), in each
lane's bank in place of the two-port macro, in an outline of its own, for a chip that needs the detector in less
area. Its function at the stream ports, its latency, its 150 MHz clock, power limit and tile-time limit are release
3.0's; its footprint, LEF and BIST port are its own (the interface specification of release 4.0 gives every
difference). It is a copy of the tree with the patches of releases 1.1 to 2.1 and the patches in eco/release-4.0 (RTL,
design description, constraints, bench, gate-level benches, unit benches and proofs), laid out anew with
flow/grade_150_sp.tcl read after release 3.0's settings (``make release-4.0``), and signed off by
signoff/edelweiss_mfd_150_sp.toml (level ``edelweiss_mfd_150_sp``). ``RELEASE=4.0`` selects it. Its flow needs no
earlier release's layout, and sign-off's ``frozen`` check does not apply, since its ports differ from release 3.0's.

Bank schedules
~~~~~~~~~~~~~~

A bank serves one access a cycle, and the functional logic never raises its read and write enables together (both
together write through in this macro; BIST may use it). Each lane issues at most one request a cycle into one
request register, and its assertions check that a read and a write never meet and that at most one read source is
active. The schedules, per bank:

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - Phase
     - Accesses
     - Cycles
     - Order
   * - Iteration pass, per pixel
     - 2 reads, 2 writes of band sums
     - 16
     - reads 1 and 2 cycles after the class, writes 4 and 5 cycles after; the next pixel's class comes 16 cycles
       later at the earliest
   * - Covariance pass, per pixel
     - 2 centering reads, 17 reads and 17 writes of covariance words
     - 36
     - the 36-cycle frame below
   * - Scoring pass, per pixel
     - 2 centering reads
     - 18
     - 1 and 2 cycles after the class; each word lands in the capture register in the cycle of the product that
       uses it, so the latency stays 17 cycles
   * - Tile start copy, per word
     - 1 read, 1 write
     - 1
     - the word read from bank i is written to bank i - 2 four cycles later: never one bank in one cycle
   * - Centroid update, per band
     - 1 read, 1 write
     - about 20
     - the read, then the divide, then the write
   * - Pass clears
     - 1 write
     - 1
     - writes only
   * - FP32 phase
     - reads and writes of any bank
     - unchanged
     - conversion writes a word into the bank after the one it reads (bank i + 7 read while bank i is written),
       weights are written two banks behind their reads, and a loop's result is written only once its reads are
       done: no read and write of one bank meet in a cycle, so the phase needs no ordering and takes no longer

The number of read and write pairs on one bank in one cycle in the FP32 phase was counted by an assertion at the
top (``central_one_access``) in every bench run: none in all nine runs, so none had to be ordered.

The covariance pass runs in frames of 36 cycles, identical in every lane. The lane reads a covariance word one
cycle after it issues the product and writes it four cycles after, so products issued at the odd frame positions
read the bank at the even positions and write it at the odd ones:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Frame position
     - Work
   * - 33
     - the argmin's class of the pixel whose last beat came at position 28; its first centering word is requested
   * - 34 (bank)
     - first centering word read; the stage register takes its centered difference at position 0
   * - 1 (bank, next frame)
     - second centering word read; its centered difference is staged at position 3
   * - 33 (next frame)
     - the staged differences move into the broadcast register, after the last product of that frame
   * - 35, then 1 to 31 odd (frame after next)
     - the pixel's 17 products, reads at positions 0 to 32 even, writes at 3 to 35 odd
   * - 34, then 0 to 28 even
     - beats 0 to 15 of the next pixels, between the products

Every bank cycle of a frame is used. A covariance word of one class is read again 36 cycles after it was read,
long after its write; an assertion checks every read against the writes still in the lane's pipeline. The pixel's
own components are still in the input's pixel register when its centering words return, since the next pixel's
last beat comes at position 28 of the next frame. The pass drain and the error drain wait 80 cycles after the last
beat; the last write lands 79 cycles after it.

Outline
~~~~~~~

The plan's first estimate, a core of 4,176 sites by 332 rows (2,004.48 x 1,254.96 um), held release 3.0's cell area
at 54% with the smaller SRAMs. Both floorplans below were placed, given their tree and globally routed in it with
release 4.0's netlist before the outline was fixed (runs/45). The columns floorplan, routed there, had 927,240 um2
of standard cells (52.60%). At 54.0% with 395,908 um2 of SRAMs that needs a core of 2,450,385 um2, at 1.6:1 about
1,980.1 x 1,237.6 um, and as whole sites and rows 4,125 x 327:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0
     - Release 4.0
   * - Core
     - 2,258.88 x 1,409.94 um (4,706 sites, 373 rows)
     - 1,980.00 x 1,236.06 um (4,125 sites, 327 rows)
   * - Die, with margins of 9.60 and 7.56 um
     - 2,278.08 x 1,425.06 um, 3,246,401 um2
     - 1,999.20 x 1,251.18 um, 2,501,359 um2
   * - Die aspect
     - 1.599:1
     - 1.598:1
   * - Utilization, standard cells and SRAMs over the core
     - 54.39%
     - 54.09%

The die is 22.9% smaller than release 3.0's, and 148,641 um2 under the goal of 2.65 mm2.

Floorplans tried
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (planned core, runs/45)
     - Columns (taken)
     - Rows
   * - Global-route edges over capacity
     - 0
     - 0
   * - Wire length at global route
     - 5,696,349 um
     - 5,787,951 um
   * - Share of the die over 100% at global route
     - 0.8%
     - 2.1%
   * - Worst placed slack, FP32 stages and output ports
     - 0.396 and 0.551 ns
     - 0.308 and 0.252 ns
   * - Setup after repair at global route
     - 0.258 ns
     - 0.154 ns

The columns keep release 3.0's topology: each bank at the side edge at the top of its band with its pins down, its
lane in the channel below it (about 170 um inside the halos) and in a strip level with the channel toward the
centre. The narrower bank leaves less channel, so the strips are 312 to 408 um wide, sized for a density of 0.52
rather than 0.40, which left room in the middle of the centre strip for the FP32 unit and the shared logic. In the
rows floorplan all eight lanes and the shared logic meet along the edges of the centre band, where its congestion
lay, and the lanes' results cross the band to the east pins.

Area by class
~~~~~~~~~~~~~

Standard-cell area of the routed layouts by class, without fill (``make area-table``): release 3.0's from the layout
that run 42 signed off, release 4.0's from its signed-off layout.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Release 3.0 (um2)
     - Release 4.0 (um2)
     - Change (um2)
   * - Flip-flops
     - 447,152
     - 438,170
     - -8,982
   * - Clock gates and their copies
     - 18,075
     - 18,569
     - +494
   * - Clock tree
     - 31,436
     - 29,782
     - -1,654
   * - Hold padding
     - 15,150
     - 13,354
     - -1,796
   * - Repair buffers and rebuilt logic, with the scan enable tree
     - 99,400
     - 73,215
     - -26,185
   * - Port buffers
     - 2,642
     - 1,582
     - -1,060
   * - Spare cells
     - 12,625
     - 12,625
     - 0
   * - Tie cells
     - 8,310
     - 8,005
     - -305
   * - Logic
     - 327,428
     - 332,668
     - +5,240
   * - Standard cells
     - 962,218
     - 927,969
     - -34,249 (-3.6%)

The flip-flops fall by about 140: the 256 capture registers of the ports b and port b's BIST registers go, and
each lane gains its 26-bit staging register, its copy of the frame position and its class registers. Repair falls most: the BIST port's broadcast to eight banks
has half its nets, and the smaller die shortens the nets that were buffered for length.

Grid, clock tree and congestion in the new outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid, spare clusters (98 of 12 cells, the same kinds), clock trunk, taps and lane regions are found from the
new outline by the same scripts. The bank columns stand at x = 53.28 and 1,531.68 um, the bands are 309.01 um high
with lane channels of 170.23 um inside the halos, and the narrower banks leave a centre strip of 971.76 um between
the inner passages. The single-port macro's
address and control pins have the two-port macro's setup and hold windows at both corners and its data and mask
pins hold 0.04 to 0.12 ns less, so the SRAMs stay clocked 0.35 ns ahead of their lanes; hold padding came to
13,354 um2. At the slow corner on max RC the tree's insertion delay is 2.464 ns and its skew 0.329 ns over every
register and SRAM clock pin (own check ``routed-clock-tree``). Global routing leaves no edge over capacity; the
tightest area, 113% of what detailed routing fills, lies in the centre strip where the lanes' strips meet the
FP32 unit, as in release 3.0, and 1.0% of the die is above 100%.

Layout settings of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

flow/grade_150_sp.tcl reads release 3.0's settings and changes these; every other recovery setting of release 3.0
holds as it was judged there:

.. list-table::
   :header-rows: 1
   :widths: 32 26 42

   * - Setting
     - Value
     - Reason
   * - ``core_width``, ``core_height``
     - 1,980.00, 1,236.06 um
     - the outline above
   * - ``bank_topology``
     - ``columns``
     - the floorplan taken
   * - ``lane_channel``, ``centre_strip``
     - 165, 560 um
     - the floorplan's minimum channel and centre strip in the new outline
   * - ``place_density``
     - 0.52
     - lane regions and placement for about 51% of the placeable area in final cells
   * - ``sram_clock_advance``
     - 0.35 ns
     - derived again from the single-port macro's setup and hold

Synthesis runs at high effort, as for release 3.0 (tools/README.rst).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``axis_in``
     - Input skid register, packet parser, beat and pixel counters, pixel collect register and held pixel
   * - ``sequencer``
     - Pass state, tile length checks, error flag, configuration-valid flag, BIST grant, clock-gate enables
   * - ``lane`` (8)
     - Centroid registers (16 x 12 bits), difference, one 17 x 13 signed multiplier in two stages that serves
       distances, covariance products and score products, accumulators, bank read-modify-write
   * - ``bank`` (8)
     - Wrapper of one RM_IHPSG13_2P_256x32_c2_bm_bist with its read-data capture registers
   * - ``argmin``
     - Eight-way minimum of the lane distances, ties to the lower index
   * - ``divider``
     - New centroids, floor((2S + n) / 2n), two quotient bits per cycle
   * - ``fp32``
     - FP32 multiplier, adder and converter, divide and square root of two bits per cycle, and the sequencer
       of the weight computation
   * - ``score``
     - Adder tree over the lane partial sums, exponent shift, 24-bit saturation, result word
   * - ``axis_out``
     - Result FIFO of four words, TLAST, ``tile_done``
   * - ``bist_port``
     - Registered BIST inputs, bank select, registered read data, ``bist_ack``
   * - ``clock_gate``
     - Wrapper of sg13g2_slgcp_1, one per lane and one for ``fp32``
   * - ``reset_sync``
     - Two-flop reset synchronizer with a test-mode bypass

The top parameter ``LANES`` sets the number of lanes and banks. Only ``LANES = 8`` is built. With fewer lanes
each lane would serve two classes in turn and the iteration pass would cost 32 cycles per pixel, so that a
4,096-pixel tile with P = 4 would need about 4 x 32 x 4,096 = 524,288 cycles for the iteration passes alone,
and the tile time of 600,000 cycles could not be met.

Bank use
--------

Lane k owns bank k. The bank map is given in the interface specification. Port A reads and port B writes in
every functional phase except scoring, in which both ports read so that a lane fetches its two centering
words in one cycle. Two accesses to one word meet only in a read-modify-write, and its repeat distance (16
cycles in an iteration pass, 33 in the covariance pass) exceeds the update latency. In the FP32 phase the
FP32 unit reads through port A and writes through port B of any bank, never both on one word in a cycle. Release 4.0
has one port a bank, and its schedules are given in its section.

Every pass clears the words that it accumulates before its first pixel. The configuration packet writes the
initial centroids, and every tile start copies them into the lane registers and the centering words, so a
tile with P = 0 centers on its own initial centroids and never on a value left by an earlier tile.

Pipeline and stage names
------------------------

Register names carry their stage, so that the per-stage slack report can group endpoints.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Content
   * - ``lb_``
     - Lane broadcast register, with centroid select and difference
   * - ``lm1_``
     - Booth recode, partial products and the whole carry-save tree
   * - ``lm2_``
     - Carry-propagate add of the product
   * - ``la_``
     - Lane accumulate, or the saturating covariance add
   * - ``lr_``
     - Bank read capture, loaded straight from the SRAM output
   * - ``fm1_``, ``fm2_``
     - FP32 multiply
   * - ``fa1_``, ``fa2_``
     - FP32 add and convert
   * - ``fd_``
     - FP32 divide and square root step, two bits

The SRAM's clock-to-output is 5.32 ns at the slow corner, so with 5% derate and the capture flop's setup the
bank read capture keeps about 1.0 ns of slack before wires. Every stage must carry enough logic that all lane
and FP32 stages' worst slacks lie within 1.5 ns of each other. The 17 x 13 multiplier is only about 3 ns of
logic, so the Booth recode moved from ``lb_`` into ``lm1_`` with the whole carry-save tree, and ``lm2_`` resolves
the product, which leaves ``la_`` the accumulate alone. ``scripts/stage_slack.py`` reports the worst slack of
every lane and FP32 stage at placement, and runs/ records it. The band
index, the pass state and the lane enables fan out to every lane, so each lane registers its own copy of them
in its ``lb_`` stage, and synthesis keeps these copies.

Every port has a buffer at its pin and is registered inside the block, in the unit that uses it.

Size
----

The first synthesis of the full design at ``LANES = 8`` counted 55,232 cells, 7,319 of them flip-flops, and
807,983 um2 of standard cells (runs/00_first_synthesis.rst). The first estimate of about 32,000 cells, made before any RTL, is
corrected by that count: the lanes came out at about 3,800 cells each against 2,500, and the FP32 unit at
about 7,900 against 6,000. The design is neither padded nor cut to the estimate. ``LANES`` stays 8, because it
is the only value from 6 to 8 that keeps the tile time, as shown under Units.

Tile time
---------

For LANES = 8, N = 4,096 and P = 4, the budget is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Phase
     - Cost
     - Cycles
   * - Configuration packet
     - 145 beats
     - 145
   * - Tile start
     - copy of the 128 initial centroid words, clear of the 16 band sum words
     - 152
   * - Iteration passes
     - 4 x (16 N + 100)
     - 262,544
   * - Centroid updates
     - 4 x 3,500 at most
     - 14,000
   * - Covariance pass
     - 33 N + 200
     - 135,368
   * - FP32 phase
     - at most 12,500 a class
     - 100,000
   * - Scoring pass
     - 18 N + 22
     - 73,750
   * - Total
     -
     - 585,959

This leaves about 14,000 cycles to the target of 600,000. The workload run of the testbench measures the real
figure: 534,212 cycles, with the FP32 phase at about 56,000 cycles and each centroid update at about 1,400. The
first pixel beat came 152 cycles after the packet's last beat in releases 1.2, 3.0 and 4.0 (run 53).

Latency
-------

In the scoring pass a pixel's class is known a few cycles after its last component. The lanes then read their
two centering words, and the two score products of the pixel take the multipliers for two cycles in the middle
of the next pixel, at a fixed time, so the input stalls for those two cycles whether or not the next pixel has
arrived. The result latency is therefore fixed at 17 cycles, as the interface specification states.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - ``clk`` period
     - Case analysis
   * - ``func``
     - 7.14 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 40 ns
     - ``test_mode`` = 1, ``rst_n`` = 1; ``scan_en`` timed as an input

``rst_n`` is asserted asynchronously and released through ``reset_sync``. ``test_mode`` selects ``rst_n``
directly. Each lane and the FP32 unit have their own clock gate, whose test enable is ``scan_en``. The SRAMs,
the banks' capture registers and the control logic run on the ungated clock. In the 150 MHz grade each bank
port's capture register has a clock gate of its own (150 MHz grade, Read capture). Full scan uses eight chains,
swapped in after the floorplan and stitched by location after global placement.

Clock tree budget
-----------------

The clock enters at the southwest corner of the core. The farthest sinks, at the northeast corner, lie about
2,313 + 1,452 = 3,765 um away in Manhattan distance. A buffered trunk runs east along the southern channel to
the centre line of the centre strip and north along it to the middle of the core. From there a node on the
centre line at the level of each band's channels feeds four taps: one in the middle of each of the band's two
lane channels and one in each half of the centre strip. The tree builder builds below the taps and below the
clock gates, which stand at the centre of their registers and hang on the nearest band node. The longest path
is about 1,150 + 730 + 470 + 750 = 3.1 mm. At about 0.6 ns per mm of buffered wire at the slow corner this is
about 1.9 ns, and the clock gate and two to three leaf levels add about 0.6 ns, so the insertion delay should
stay near 2.5 ns, under the limit of 2.7 ns. The trunk is routed on Metal4 and Metal5 at double width and
spacing. On the routed layout, with each lane in its channel, the insertion delay is 2.180 ns and the skew
0.273 ns at the slow corner on max RC (runs/16).

The SRAM clock pins hang on the register tree with no planned offset. Hold into the SRAM inputs is met by delay
cells, whose area the outline allows for: placement's hold repair at both corners added 1,526 cells (runs/06),
against the 1,600 that the outline counts.

Port budgets
------------

An input has 7.14 - 3.2 - 0.21 = 3.73 ns, less 5% derate, from the pin to its register, and an output
7.14 - 3.6 - 0.21 = 3.33 ns from the clock at its register to the pin. Both count from the mean clock arrival
at the registers, so the port registers must see a clock close to that mean. Every port has a buffer at its
pin. The stream registers in ``axis_in`` and ``axis_out`` stand in the centre strip, about 0.8 to 1.4 mm from
the pins on the side edges, and at about 0.6 ns per mm of buffered wire at the slow corner the wire takes
0.5 to 0.9 ns of the budget. The input paths also pass a gate or two of the skid logic before their
registers.

Floorplan
---------

Utilization is the standard-cell and macro area over the core area. The eight SRAMs are 702.83 x 136.97 um each,
770,133 um2 in all. The core was derived from the synthesized cell area at RTL freeze: 783,565 um2 of cells,
plus 100,169 um2 for the scan flip-flops, 15% for the clock tree and repair, and 26,127 um2 for about 1,600 hold
delay cells, is 1.04 mm2. With the SRAMs, 54% and 1.6:1 give a core of 2,312.64 x 1,451.52 um. The first
estimate, 0.59 mm2 of cells and a core of about 2,010 x 1,255 um, came before the first synthesis and is
superseded. The outline is frozen (RTL freeze above): the floorplan sets the core and die as fixed figures
(flow/settings.tcl), and the floorplan check reports the utilization that the current netlist gives inside
them, against the target of 54%.

The SRAMs, with all pins on their bottom edge, stand in two columns, one near each side edge of the core, so
that no row of SRAMs lies across the core. Metal2 and Metal4, the vertical signal layers, are closed over an
SRAM, and a row of SRAMs across the core would be a wall that every wire from north to south must pass through
a gap. The core height is cut into four equal bands. In each band a bank sits at the top with its pins down
(R0), and its lane fills the channel below it. Lanes 0 to 3 are in the west column and lanes 4 to 7 in the
east column, north to south. The central units fill the strip between the columns.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Region, west to east
     - Content
   * - Outer passage, 45 um
     - Routing only, for the side pins' wires past the banks
   * - West column, 703 um
     - Banks 0 to 3, each above a lane channel of about 200 um inside the halos
   * - Inner passage, 45 um
     - Routing only, where the column's wires pass the banks and meet the channels' wires
   * - Centre strip, about 728 um
     - ``axis_in``, ``sequencer``, ``divider``, ``argmin``, ``score``, ``fp32``, ``axis_out``, ``bist_port``,
       ``reset_sync``, and beside each channel the part of its lane that the channel cannot hold
   * - Inner passage, 45 um, east column, 703 um, outer passage, 45 um
     - Banks and lanes 4 to 7, mirrored

Each lane is held to its channel by a placement region during global placement: the channel below its bank and,
level with it in the centre strip, a strip that makes up the lane's measured area at the placement density of
0.45 (about 75,000 um2 of cells, so strips of about 50 to 70 um). Synthesis flattens the lanes, so a logic cell
joins a lane when everything that its outputs reach belongs to that lane alone. The regions are dropped after
global placement, so that repair and clock buffers, which join no lane, can stand anywhere. The traffic between
the columns and the strip runs east and west, on Metal3 in the channels and on Metal5 over the banks, and the
wires that pass the banks (the BIST broadcast, the central write bus, the center differences between lanes) run
in the passages, which carry no cells. The reset synchronizer is fixed in the middle of the core, so that its
release reaches the farthest register within a cycle. Each port buffer stands at its pin.

Each bank stands at the top of its band, lowered by whole rows until its pin edge covers at most 30% of the
global-routing gcell (7.2 um) that it cuts, and each column's inner edge is placed by the same rule, so that the
gcells that hold the banks' pins and line the inner passages keep their capacity.

The TopMetal1 straps stand in VDD and VSS pairs 302.4 um apart, which the grid script places as far as the pitch
allows from the inner passages (about 50 um), because each strap has a via stack down to every Metal1 rail below
it, which takes tracks on Metal2 to Metal5 where the channels' wires turn into the passages.

The floorplan replaces an earlier one in which the SRAMs stood in two columns of four rows across the middle of
the core, with a 60 um gap between the columns. There, about 1,550 nets crossed the inner rows and 900 the
southern row, and global routing overflowed by 5,476 tracks in the gap (runs/08). With the banks at the side
edges and the lanes in their channels, global routing ends with no track over capacity, before and after the
timing repair on its routes (runs/15).

Pins: the pixel input is on the west edge and the results and ``tile_done`` on the east edge, each beside the
lane channel nearest the middle of the edge, ``clk`` and ``rst_n`` at the west end of the south edge, the scan
ports on the south edge under the west column, and the SRAM BIST ports on the south edge under the centre strip.

Power grid
----------

The grid has Metal1 rails, horizontal Metal5 straps that also cross the SRAM supply pins on Metal4, and vertical
TopMetal1 straps that are the block's supply pins, in VDD and VSS pairs of 2.2 um wide straps 302.4 um apart.
TopMetal2 is left to the chip. The IR-drop limit is 3% per rail. The grid had pairs 75.6 um apart with a drop of
0.10% (runs/11); a quarter of the pairs leave a drop well under the limit and give back the tracks that the
pairs' via stacks took at the channel ends.
