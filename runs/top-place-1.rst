Top placement at six lanes
==========================

The top was taken through floorplan, placement and a global route at ``LANES = 6``, timed at SS with scan
flops, clock gates, 5% OCV and the setup uncertainty, on ideal clocks. The partitions are read from the views
of the placed partition, so every figure inside them is an estimate and their own paths are not timed here.

Die at six lanes
----------------

The floorplan script derives the die from the cut counts of the netlist, with the partition at 120.960 by
81.576 um from its own floorplan. Every partition has 145 input wires (two 72-bit buses and the valid), 192
output wires and 107 spine pins, which gives these cuts and sizes.

================================= =========== ===============================================================
cut                               wires       size
================================= =========== ===============================================================
channel                           192         10 um, 30% of the 641 tracks of M3, M5 and M7
spine, busiest cut (column 0|1)   1,084       870 inputs and 214 others, 46 um at 65% of M4 and M6
outer lane (column 2|3)           576         25 um
output bank                       768         east margin of 19 um on M3, M5 and M7
================================= =========== ===============================================================

The die is 543.024 by 259.200 um (2.09:1) with 9.984 um channels. The floorplan check now holds the cuts to
192, 1,100 and 576 wires, the six-lane values of the same rules.

Failing paths before
--------------------

The last run at eight lanes ended at -349 ps. The first run at six lanes, with the scripts unchanged, was worse:

.. code-block:: text

   worst slack max -1046.86
   tns max -17529.56
   Tightest area (258.8, 153.9) (261.1, 156.2) um: 459% of what detailed routing can fill; 3.0% of the die is above 100%.

   g_part[7].u_part/sym_in_x[52]  from u_sym_in.g_slice[7].x_q  -1046.9  buffer 1582.8  distance 388.29  length 1150.39
   u_sym_in.g_slice[2].x_q[65]/SI from g_part[7].u_part/scan_out -332.1  buffer 994.1   distance 431.81  length 708.88
   sym_out_y[270]                 from u_sym_out.g_slice[2].y_q  -114.8  wire 223.2     distance 18.56   length 165.49
   u_table_est.count[13]/D        from u_table_est.word_q          -92.8  logic 796.7

Diagnosis and fixes
-------------------

**Regions held registers only.** Synthesis keeps the hierarchy in the names of registers and clock gates, so
the three unit regions (input bank, output bank, spine centre) held no logic at all. A region is a fence, and
everything else was kept out of it. At eight lanes the inverter between ``u_sym_out.g_slice[6].y_q[20]`` at
(563.0, 76.7) and its port stood in the south lane at (555.3, 31.6), and its buffer in the spine at (554.0,
122.0), which is the 220 um detour. At six lanes the centre's logic was packed around the sides of a region
full of registers and into the end of the P1|P2 channel, where the 459% sits. The floorplan now gives every
unnamed cell the region of its neighbours when they all belong to one (nets over 16 pins are passed over), and
sizes the centre region from all its members: 1,614 um2 at 50% in 71 um. That alone took the run to -452 ps and
119%.

**Buffers placed during global placement.** The input bus to P3 and P7 still ran twice its distance. The
buffers that timing-driven placement put in early were carried along by the spreading that followed, and the
net to ``g_part[3]/sym_in_y[35]`` ran east to x = 193 um, back to x = 40 um and east again to the pin. Placement
now leaves the netlist alone, and ``repair_design`` and ``repair_timing -setup`` follow it. Kept with the
regions, that run legalized at -1,438 ps with a largest move of 363 um: repair puts each new buffer into the
group of its driver, so the buffers of ``valid`` to the far partitions were pulled back into the input bank.
The regions are removed once global placement is done, and the run came to -7 ps and 107%.

**Scan order.** Every clk_sym chain enters the top at P7's spine edge. With a stripe of the die for each chain,
the chains of the western stripes began with a hop of up to 494 um (477 um at eight lanes). The chains now run
side by side: the east margin, the band between the margins and the west margin are each cut into 16 tracks of
equal count, and chain k goes up its column of the east margin, west along its row of the spine and up its
column of the west margin. The top's scan outputs moved to the north edge above the west margin. The longest hop
is now 368 um, where each chain leaves the east margin for the centre, and the hops add up to 25.6 mm instead
of 27.5 mm.

**Port order of the south row.** The south row is mirrored, so its partitions' pins run from the spine edge
downward, while the top's ports ran upward in the same bit order: P4's ``sym_in_x[0]`` port was at the bottom of
its span and its pin at the top, and every wire of the bus crossed the others. The ports of each partition now
follow its pins, X lanes then Y lanes, in reverse for the south row. The route became 17.5 mm shorter, 586
fewer cells were needed, and the worst slack at the partition inputs went from 47 to 113 ps.

Putting the symbol nets on M4 to M7 for repair was tried as well. Repair added as many buffers as before, and the
route was 105 mm longer with 431 edges over, so it was dropped.

Figures
-------

========================= ============ ============ ============ ============ ============ ============
run                       WNS ps       TNS ps       overflow     tightest     wire mm      cells
========================= ============ ============ ============ ============ ============ ============
8 lanes, last run         -349.4       -8,664       50,936       423%         1,784        55,487
6 lanes, scripts as were  -1,046.9     -17,530      62,188       459%         1,341        47,005
logic in its region       -452.3       -8,390       346          119%         1,115        45,901
repair after placement    -7.0         -7.0         78           107%         975          41,838
scan tracks               -8.5         -16.9        23           103%         985          41,782
south row ports mirrored  48.8         0            42           107%         967          41,196
final, ``make place-top`` 60.9         0            38           106%         963          40,854
========================= ============ ============ ============ ============ ============ ============

Overflow counts the gcell edges over capacity after global route, and tightest is the worst gcell against what
detailed routing can fill. Cells are the standard cells with taps and end caps (5,432 at six lanes). The
logic-bound paths in the spine centre move by about 30 ps from one placement to the next, which is why the scan
run reads worse than the one before it.

The final run has 4,864 um2 of standard cells, 83,803 um2 with the partitions, which is 60% of the core. Outside
the partitions and their halos the cells fill 8.6% of the free core. The largest legalizing move is 26 um.
Global route ends with 3 tracks over on the worst horizontal edge and 1 on the worst vertical one. Of the 31
places in its report, 18 are at the north edge of the spine centre, and most of the rest are where the outer
lanes meet the east margin.

.. code-block:: text

   worst slack max 60.87
   tns max 0.00
   Tightest area (259.9, 149.3) (262.2, 151.6) um: 106% of what detailed routing can fill; 0.0% of the die is above 100%.

Every clk_sym endpoint under 100 ps of slack is now a logic path in the spine centre, with under 80 ps of wire:

=============================== ==================================== ======== ======== ======
end                             start                                slack ps logic ps levels
=============================== ==================================== ======== ======== ======
``u_table_est.count[13]``       ``u_table_est.word_q``               60.9     711.8    17
``u_phase_loop.error_q[13]``    ``u_phase_loop.pd_q``                63.7     690.7    20
``u_phase_loop.phi_q[23]``      ``u_phase_loop.phi_q``               68.2     681.9    20
``u_status.flip_count_q[31]``   ``u_status.flip_count_q``            73.1     704.8    23
``u_table_est.g_part[1].total`` ``u_table_est.g_part[1].pair_carry`` 98.1     683.2    13
=============================== ==================================== ======== ======== ======

The estimator's ``save_rest`` to ``total`` path of the eight-lane run is gone from the RTL, and its place is
taken by the carry-propagate add of ``pair_sum`` and ``pair_carry`` into ``total`` (43 bits in one cycle, 98 ps).
The tightest path is the count merge, ``count <= count_low + 16 * (sum of the eight 7-bit count fields of
word_q)``, a nine-operand add in the cycle after the words are captured. Placement can gain nothing on either,
since their wire is under 60 ps. Should they fail behind the clock tree, only the RTL can shorten them, and the
estimator's schedule in the specification (write at ``n_t(b) + 19``, 14 of the 16 guard cycles) would have to
give the added stage.

Hold, not yet repaired
----------------------

With ideal clocks the worst hold slack is -4.1 ps and the total -2,607 ps, over 723 ends, all of them registers
of the input bank fed straight from ``sym_in_x`` and ``sym_in_y``, whose minimum input delay is 0. They wait for
the clock tree, which moves both the registers' clock and the ports' virtual clock.

Build
-----

``make place-top`` was run with ``SYNTH_DIR``, ``LAYOUT_DIR`` and ``VIEWS_DIR`` in an empty folder. It ran
synthesis of both levels, the partition's floorplan and placement, its three views and the top's floorplan and
placement, in 36 s. A second call did nothing, and the placed DEF is the same, byte for byte, as the one in
``build/layout/mpic_top``. ``make floorplan-check`` passes at both levels (44 and 66 checks). The top's check
fails on the same DEF with P1 moved 2 um east (``FAIL channel P0|P1: 12.000 um, 10 um at most``) and on the
eight-lane layout, whose channels, spine and lanes carry more wires than the six-lane limits.

Not checked
-----------

No clock tree was built and nothing was routed in detail, so skew, the trees' own timing, crosstalk on real
routes and the hold figures above are all still open. Only the SS corner was timed. The partition views come
from the placed partition, and its paths and the flat timing across the hierarchy were not looked at. The grid
and IR drop, ``signoff run --early`` on the placed top and equivalence of the placed netlist were not run.
