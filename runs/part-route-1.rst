Partition route to GDS
======================

The partition (``mpic_part``, ``LANES = 6``) was taken from placement through the clock tree, routing and fill
to GDS, its LEF and its three Liberty views, and then through whole sign-off runs at SS and FF with extracted
parasitics. The third run gave ``SIGNOFF PASS mpic_part`` with 27 checks passed, and wrote its figures to
``runs/signoff.csv``. A fourth run, on the layout rebuilt from the current scripts (the DEF came out the same),
passed 28 checks with the record compared. The pending rows that named both levels now name the top alone.

Results
-------

Figures are sign-off's own where it gives them, and the flow's counts of the final database otherwise.

================================= ============================ ===============================================
item                              result                       target
================================= ============================ ===============================================
stage reached                     GDS, LEF, Liberty SS/TT/FF   views in ``build/views/``
setup WNS / TNS, func SS          +85.6 ps / 0                 0 or better
hold WNS / TNS, func and shift FF +13.9 ps / 0                 0 or better
global route overflow             0 (7 edges over derating)    0
router markers / DRC markers      0 / 0                        0
die, core                         120.96 x 81.58 um, 9430 um2
cell area, macros                 4,682 um2, 1,685 um2
utilization                       68.3%                        at least 56%
cells (fill and taps aside)       33,058 (synthesis 25,022)    52,000 at most
hold buffers                      1,898, 153 um2, 3.3%         under 8% of cell area
SLVT / LVT                        0% / 22.4% of cells          SLVT at most 35%
clock latency, skew, port skew    183 ps, 21 ps, 8.6 ps (SS)
clock-pin slew                    27 ps (TT)                   60 ps
power, IR drop                    66.1 mW, 0.32% (estimate)    0.75%
================================= ============================ ===============================================

Power and IR drop rest on the SRAM's typical-only view and the 3 mW per SRAM of the analysis, and are estimates.

From the placed database to GDS and views, the stages took 3 s (floorplan), 7 s (placement), 11 s (tree and
repair), 45 s (global and detailed route, fill, extraction), 4 s (GDS) and 8 s (three views) at 4 threads. The
whole sign-off run took 10 to 13 minutes at 8 threads.

Clock tree
----------

The tree is built with LVT buffers and priced as if on M5, since the platform prices clock wires at about
51 ohm/um where M5 has 19. It reached the registers at 187 to 203 ps with 16 ps of its own skew. The SRAMs' clock pins
are taken off the net while the tree is built and each SRAM then gets a BUFx16f from an inner, ungated branch
that switches at least 90 ps ahead of the registers. The SRAMs are clocked about 100 ps early at SS, so their
inputs meet the 50 ps hold of the macro without buffers and the read path keeps several hundred ps of setup.

A first try with one BUFx6f for each pair of SRAMs drove 100 fF of clock pins at a slew of 220 ps, and the SRAMs
came out later than the registers:

.. code-block:: text

   sram_clock_delay_line.slice[1].bank_a.macro/Y  150.00  220.80  -70.80 (VIOLATED)
     4  101.80  220.32  103.51 1182.23 ^ sram_clock_delay_line.slice[1].bank_a.macro/Y (BUFx6f_ASAP7_75t_L)

Scan shift holds ``scan_en`` at 1 and function holds it at 0, so neither mode alone shows the chains' hold paths
to the repair. The tree step frees ``scan_en`` and cuts paths from the port itself, so that one repair covers
the capture and the shift paths. The chains then needed most of the hold buffers, as this path before the
repair shows (FF):

.. code-block:: text

   worst slack min -55.98
   front[1].lane.symbol[11]$_DFF_P_/SI

=============================================== =============== =============== =============
tree step                                       hold buffers    hold WNS (FF)   SRAM clock
=============================================== =============== =============== =============
one BUFx6f for each SRAM pair                   2,425           +9.7 ps         225 ps, late
one BUFx16f for each SRAM, inner branch         1,717           +10.0 ps        80 ps, early
final (after route and input buffers)           1,898           +13.9 ps        76 ps, early
=============================================== =============== =============== =============

Routing at the SRAM pins
------------------------

The first detailed route left 886 markers, every one at the west pin edges of the three R0 banks (x = 29.09,
65.47 and 101.86 um), against none at the mirrored banks:

.. code-block:: text

   Violations left: 461 Metal Spacing on M4, 199 Short on M4, 133 Lef58EolKeepOut on M4, 46 Lef58EolKeepOut on M5, ...
     24 at ( 29.08 70.70 ) - ( 29.19 71.88 ): pins or wires hemmed in by obstructions or supply wires

The SRAM's pins are 24 nm squares on M4, 144 nm apart, and its own M4 supply bars start 24 nm inside them. Bank B
stood on the 48 nm grid, where an M5 track runs exactly through every pin centre. The router then dropped its
vias straight onto the pins, and their M4 landing reached the supply bars. On bank A the same track crosses only
the outer half of the pin. The floorplan now puts bank B 16 nm off the grid, which mirrors bank A's relation to
the track, and the channel stays at 9.992 um.

That left two markers, both on one pair of read data pins of slice 0 bank A whose nets leave on M6 with stacked
vias on the same M5 track:

.. code-block:: text

   Violations left: 2 Lef58EolKeepOut on M5.
     2 at ( 19.10 54.19 ) - ( 19.13 54.23 ): more nets than tracks

Neither another seed nor a second pass moved them. The routing hook now takes every net that the checker still
marks, keeps it to M2-M4 and routes it again, which closed both in 1.5 s. The final layout routed clean at the
first pass and did not need it.

============================== ================ ==========================
routing                        router markers   global route setup / hold
============================== ================ ==========================
bank B on the grid             886              +27.1 / +10.5 ps
bank B 16 nm off the grid      2                +21.5 / +10.1 ps
marked nets on M2-M4           0                same
final                          0                +23.1 / +10.0 ps
============================== ================ ==========================

Whole sign-off runs
-------------------

The first whole run stopped in the netlist checks, because the SRAM clock buffer and its net had the same
name:

.. code-block:: text

   ERROR: Cannot add cell `\sram_clock_delay_line.slice[0].bank_a.macro' because a signal with the same name was already created

The second run passed every check of the layout, timing and logic but one:

.. code-block:: text

   fail port_buffers: 19 ports meet logic with no buffer or pad between: blk_start, loop_cos[0], loop_cos[1], loop_cos[2], loop_cos[3] and 14 more

These were ``blk_start``, ``tbl_wr_en``, ``sym_in_valid`` and the sixteen ``loop_cos`` and ``loop_sin`` bits,
whose input registers take them through the AND of their synchronous reset, and in the case of
``sym_in_valid`` straight into two clock gates. The tree step now puts a buffer beside every input pin that
meets logic and keeps it from the repairs. The third run passed ``electrical``:

======================= ============== ==============
sign-off figure         second run     third run
======================= ============== ==============
setup, func SS          +88.5 ps       +85.6 ps
hold, FF                +14.3 ps       +13.9 ps
port_buffers            19 ports       pass
cell area               4,692 um2      4,682 um2
utilization             68.4%          68.3%
======================= ============== ==============

The rest of the failures in both runs were rows of the pending list under which the partition no longer fails.
With those rows narrowed to the top, the third run, with ``--record``, ended so:

.. code-block:: text

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpic_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

What was not run
----------------

The production revision (10 ps of hold uncertainty and a 110 ps slew limit) was not timed, and no ECO was
started. The floorplan check passes on the placed partition (44 items, pins, halos, the 9.992 um channels and
the 16 chains), but stops on the routed DEF, which it was not written to read. Sign-off does not hold the partition's Liberty views against its layout, and flat timing across the
hierarchy waits for the routed top. The flow's own routed slack (+40.5 ps setup, +9.5 ps hold) is lower than
sign-off's, because the router adds its own margins for late data and coupling on top of the derates.
