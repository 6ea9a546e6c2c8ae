Run 39: release 2.1's standard-cell area by class
=================================================

Release 2.1 fills 52.59% of its core: 995,378 um2 of standard cells and 770,133 um2 of SRAM in 3,356,843 um2. In
the smaller outline of release 3.0, a core of 4,706 sites by 373 rows (2,258.88 x 1,409.94 um, die 3,246,401 um2),
the same cells would fill 55.43%. At the specification's 54% that core holds 949,700 um2 of standard cells, and at
the band's top of 54.5% 965,600 um2, so 30,000 to 46,000 um2 must come back. This run reads where the area is.

The table comes from ``scripts/area_table.py`` (``make area-table``) on release 2.1's routed DEF, rebuilt at the
start of this session from commit 0720eb6 and equal to its recorded hashes (DEF bd94ce7a...). Each instance falls in
one class by its cell and by the name that the stage which made it gives it. Hold cells are classed by the pin that
their chain pads, and logic by unit, found by walking the nets out from the named registers. Fill is not counted.

.. code-block:: text

   class                                 cells          um2   share
   flip-flops                             7038     447507.2  44.96%
     sg13g2_sdfrbpq_1                     6726     427127.9
     sg13g2_sdfrbpq_2                      312      20379.3
   clock gates                             586      18075.1   1.82%
   clock tree                             1421      32965.8   3.31%
   hold                                   1801      23893.8   2.40%
     SRAM bit mask                         512       8358.9
     SRAM write data                       527       7849.1
     SRAM address                          364       4055.2
     register data                         181       1313.6
     SRAM BIST                             125       1310.0
     SRAM enables                           40        546.1
     register scan data                     41        297.6
     logic                                  11        163.3
   repair                                14596     119187.9  11.97%
     rebuffer                            10332      77229.9
     remap                                2686      25156.7
     load_slew                             887      11432.5
     fanout                                683       5301.7
     max_cap                                 8         67.1
   port buffers                            287       2224.5   0.22%
   spares                                  784      12624.6   1.27%
   ties                                    930       6749.6   0.68%
   logic                                 34456     332149.5  33.37%
     lane_bank[*]                        24268     236318.3
     u_fp32                               6037      56616.5
     u_divider                            1226      11497.9
     u_axis_in                            1129      11040.6
     u_bist_port                           603       5771.6
     u_score                               545       5230.9
     u_axis_out                            334       2850.4
     u_sequencer                           248       2217.2
     u_argmin                               64        587.9
     u_reset_sync                            2         18.1
   standard cells, fill aside            61899     995378.0
   SRAMs                                     8     770133.0

The clock tree class holds the trunk, the tree builder's buffers, the balancing buffers, the SRAM clock buffers and
the 586 buffers below the register gates' copies (``*_drive``, 8,500 um2). The cloned control registers (the per-lane
band index, band set, pass state and lane enable of the ``lb_`` stage, 120 flops, 7,620 um2) are counted with the
flip-flops.

What each class could give back
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Class
     - Could give
     - Why
   * - Repair, ``rebuffer``
     - 40,000 to 55,000
     - 10,332 buffers and inverters. The placement log shows where they come from: the timing-driven global
       placement keeps its own repair passes, made at overflows of 0.3 and 0.18 on a half-spread placement with a
       clock missed by 1.7 to 4.3 ns, and they added 75,795 um2 (+29.6% of the placed cells) before the first
       repair on the legal placement. Keeping none of them leaves repair to the placed wires.
   * - Hold
     - 5,000 to 8,000
     - 22,100 um2 pad SRAM inputs. The SRAM's hold time is 0.31 ns on the address at the fast corner and up to
       0.99 ns on the bit mask at the slow corner, so most of the padding stays. Placement pads with the ideal clock
       and a margin of 0.10 ns, and the repair behind the tree again with 0.05 ns; padding once, behind the tree,
       and an earlier SRAM clock take off part of it. A later SRAM clock would add padding (A4).
   * - Ties
     - 2,000 to 3,000
     - The flops without a reset (5,535 of them) hold their reset pin high through one tie net, which repair
       turned into a tree of 1,048 buffers (7,033 um2) and 536 tie cells.
   * - Repair, ``load_slew`` and ``fanout``
     - 3,000
     - The scan enable's tree alone has 1,804 buffers (13,512 um2) for about 7,300 pins, against about 1,050 at
       eight pins a buffer. The BIST port's 164 nets to all eight SRAMs carry 2,300 buffers; the SRAM inputs need
       edges under 0.357 ns, and these nets cross the die, so they stay.
   * - Logic and flip-flops
     - 5,000 to 8,000
     - A higher synthesis effort at the same constraints; post-route sizing on paths with slack. 312 flops are
       ``sdfrbpq_2`` (1.8 um2 each over ``_1``). The flops themselves serve the function and scan.
   * - Clock tree
     - 3,000 to 5,000
     - 138 leaves and 62 inner nodes are ``buf_16``, 45.4 um2 each, for at most eight sinks in one cluster.
   * - Clock gates, spares, port buffers, clones
     - none
     - The gates and their copies carry the power limit, the spares keep their number and kinds, every port has
       its buffer, and the per-lane copies of the control registers were set from placed timing in release 2.0.

No RTL change is called for by the table: the register count is set by the function and the per-lane copies.
