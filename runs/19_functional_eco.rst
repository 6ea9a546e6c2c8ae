Run 19: functional ECO of release 1.1
=====================================

Release 1.1 adds the score-clamped flag in bit 29 of the result word on release 1.0's routed layout. ``make
base`` rebuilt release 1.0 from commit fe929e8 in 3 minutes, with a DEF and a GDS equal to the release's hashes.
``make eco-patch`` compared the RTL of fe929e8 with the changed RTL signal by signal and found one changed
register, ``u_score.push_data[29]``; the other two changed names are the same net seen from the top and from
``axis_out``. The patch (eco/clamp_flag.eco) copies that register's fan-in cone from the new synthesis.

.. code-block:: text

   eco_patch: 3 RTL signals changed: push_data[29] u_axis_out.push_data[29] u_score.push_data[29]
   eco_patch: changed u_score.push_data[29]$_DFFE_PP0P_ D
   eco_patch: @u_score.sum[31]$_DFFE_PP_/Q has 5 loads, so a buffer takes the cone's 4
   eco_patch: wrote build/eco/clamp_flag.eco, 100 cells added, 1 removed, 100 new nets

A first derivation compared each register's fan-in between the two netlists, by the registers and ports that it
reads and then by a SAT proof of the two cones. It marked 22 registers as changed, 21 of them wrongly: synthesis
had used register invariants differently in the two netlists (for example, ``u_axis_in.skid_data`` read
``u_sequencer.config_valid`` in release 1.0's netlist and not in the new one), so the cones differ as
combinational functions although the registers behave the same. The RTL comparison replaced it.

The layout stage read release 1.0's final database, applied the patch, placed the new cells at the centre of the
cells they connect to, added the spare cells, legalized the new cells with every start cell locked, filled and
routed the touched nets again.

.. code-block:: text

   functional eco: before, slow corner on max RC, setup slack 0.308 ns
   functional eco: before, fast corner on min RC, hold slack 0.052 ns
   functional eco: patch clamp_flag.eco applied, 100 cells added, 1 removed, 182 nets touched
   spares: 98 clusters of 12 cells, 1176 cells, over 2209068 um2 of placeable area at a pitch of 150 um
   functional eco: after, slow corner on max RC, setup slack 0.308 ns
   functional eco: after, fast corner on min RC, hold slack 0.052 ns
   functional eco: 100 patch cells and 1176 spare cells added, 0 start cells resized, 0 moved, 1 removed
   functional eco: 182 nets touched by the patch and 392 spare tie nets routed; the router may rewire neighbours too
   functional eco: no flip-flop added, so the scan chains keep their lengths

The stage's slack is on the router's own extraction with the corner scaling, and did not change. The detailed
router left no violation and the antenna check none. The stage took about a minute.

Failures on the way
-------------------

The first full sign-off of the ECO'd layout (working tree) failed in three ways, each fixed at its cause:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Failure
     - Cause and fix
   * - ``electrical``: ``u_score.sum[31]`` with 9 loads, at most 8
     - The cone adds four loads to a net with five. The patch now puts a buffer in front of a cone's loads
       wherever a start net would pass the library's fanout limit.
   * - ``parasitics``: 384 spare tie nets partly unannotated; ``gatesim``, ``equiv``, ``rtl``, ``structure``,
       ``crossings``, ``frozen`` and ``power`` stopped
     - Each tie cell had the name of its tie net (``spare_000_hi``). The netlist reader refused a cell and a net
       of one name, and the parasitics reader left the net's loads unannotated. Tie cells are now named
       ``tielo_a`` to ``tiehi``, apart from their nets.
   * - ``frozen``: 98 added flip-flops in the clock tree
     - The spare flip-flops, off the tree with their clock pins tied low, are listed under ``except`` with the
       gate that the patch removes.

Before that, the spare clusters had one low tie cell for 17 inputs, which the fanout limit does not allow;
each cluster now has three. The own checks needed three changes for the spare cells: the annotation check counts
the spares' open outputs, the clock check leaves out clock pins on a tie net, and the chain trace puts a scan
flip-flop with Q open on no chain only if all its inputs are tied. Each prints what it left out.

Everything else passed on that layout, DRC and LVS included. runs/20_signoff.rst has the sign-off of the fixed
layout.
