Repair cells of the 64 GBd derivative
=====================================

The derivative's partition places 54,250 cells where synthesis gave 32,287, and 15,240 of them carry timing
repair's names, against 5,359 at 6 lanes. We counted them from the layout logs of each stage and split them by
unit with ``scripts/cell_origin.py --units`` on the routed layout of commit 24636ea (the working build, equal digest
for digest to the clean build of *First pass of the 64 GBd derivative*).

Where they come from
--------------------

The logs give each repair's additions by stage. Timing-driven global placement adds the largest share. At
overflow 0.46, with the cells only half spread, it repairs slew and load on the wires that it estimates then, and
it keeps those repairs (``GPL-1013: Total timing-driven delta area: 831.38 (+16.67%)``, against +8.51% at 6 lanes).
Of the 13,003 ``rebuffer`` cells of the routed partition, 12,003 are already in the placed DEF, so they come from
that step and not from setup repair.

=============================== ================ ================= =====================================
step                            6 lanes          8 lanes           what it repairs
=============================== ================ ================= =====================================
timing-driven placement         +8.5% area,      +16.7% area,      slew and load on half-spread wires
                                5,150 buffers    12,003 buffers
repair after placement          20 buffers       108 buffers       51 slew misses
setup repair after the tree     501 buffers,     2,143 buffers,    193 endpoints; the point accumulators'
                                9,350 resized    29,306 resized    counts and the rotators' products
                                                 (22,928 Vt)
hold repair after the tree      1,355 buffers    2,879 buffers     1,667 of 2,222 endpoints meet hold and
                                                                   miss only the 10 ps margin
hold repair after routing       541 buffers      686 buffers       328 endpoints, all on the margin alone
=============================== ================ ================= =====================================

By unit, the added cells of the routed partition (count and area, every origin but synthesis and taps):

======================= ================== ================== ==================
unit                    6 lanes            8 lanes            8 lanes, rebuilt
======================= ================== ================== ==================
``front[*].lane``       2,764, 192 um2     5,942, 400 um2     2,471, 274 um2
``point_acc``           1,222, 112 um2     5,243, 457 um2     1,354, 141 um2
``point_sums``          1,219, 83 um2      3,557, 252 um2     770, 85 um2
``back[*].lane``        1,005, 76 um2      1,868, 143 um2     1,126, 106 um2
``delay_line``          1,296, 90 um2      1,774, 140 um2     1,605, 138 um2
``table_copy``          353, 38 um2        751, 70 um2        313, 45 um2
the rest                487, 37 um2        947, 69 um2        591, 57 um2
all                     8,346, 628 um2     20,082, 1,531 um2  8,230, 846 um2
======================= ================== ================== ==================

Timing repair is 1,109 um2 of the 1,531 um2 at 8 lanes, and most of it sits in the point accumulators, the lane
fronts (rotator and slicer) and the point sums, the units whose logic grows with the lanes or sits on the worst
paths at placement.

Rebuilt without the kept repairs
--------------------------------

The top already places with ``-keep_resize_below_overflow 0``. We rebuilt the derivative partition with the same
option and nothing else changed:

=============================== ================== ==================
routed partition                as released        rebuilt
=============================== ================== ==================
placed cells                    54,250             43,160
timing repair                   15,240             0
repeaters on long nets          184                3,519
hold repair                     3,592              3,676
cell area                       8,245 um2 (74.5%)  7,638 um2 (69.0%)
setup, layout timer             +32.5 ps           +33.6 ps
hold, layout timer              +9.2 ps            +9.3 ps
=============================== ================== ==================

The partition's own timing holds with 11,090 fewer cells, so the kept repairs were not needed by its
constraints. The top does not hold on the rebuilt partition, though. Built afresh on its views with the same
scripts, the top read setup +16.0 ps in the layout timer (+33.4 ps before), and sign-off's slack check read
-30.7 ps at SS:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 1418 s
           fail setup/func/SS: -0.030678 ns (at least 0), u_sym_in.g_slice[7].y_q[40]$_DFF_P_/QN to
           g_part[7].u_part/sym_in_y[40]; 10 of 16748 endpoints miss, by 0.1095 ns in all
   figures: period_ns=1 setup_slack_ns=-0.030678 hold_slack_ns=0.004947

   -0.0307 u_sym_in.g_slice[7].y_q[40]$_DFF_P_ g_part[7].u_part
   -0.0229 u_sym_in.g_slice[3].y_q[28]$_DFF_P_ g_part[3].u_part
   -0.0203 u_sym_in.g_slice[3].y_q[13]$_DFF_P_ g_part[3].u_part

Ten endpoints miss, by 109.5 ps in all, and hold at FF passes by 4.9 ps. The failing paths run from the input
bank into the partitions' symbol pins. The rebuilt partition's view has
setup arcs up to 25.5 ps longer at some ``sym_in`` pins and an earliest clock-tree path 10.2 ps shorter (144.3
against 154.5 ps), so the top loses up to 36 ps on those paths. Closing the top on the rebuilt partition needs
the partition's symbol input budgets and the top's bank-to-partition repair to be worked out again, which is
more than fits before the release call. Release 1.2 therefore keeps the derivative as it was signed off, and the
rebuilt figures above are the base of a later area-recovery job. The hold margin stays at 10 ps, because flat
timing reads hold inside a partition 4 to 6 ps worse than the partition's own run.

Not run: the rebuilt partition's own sign-off, and any sign-off check of the rebuilt top but the slack check.
