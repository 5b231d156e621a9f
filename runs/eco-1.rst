Production ECO of both levels
=============================

The production revision tightens the hold uncertainty from 5 to 10 ps and the maximum data transition from
150 to 110 ps. ``make eco-part`` and ``make eco-top`` ran the ECO scripts on the routed base databases of
commit 3fdfa9d, in the call of the record *Release run from a clean checkout*. The top's ECO ran a second
time at commit 085da79, after sign-off had found a transition that the first one missed. A second clean build
gave the same databases, digest for digest.

Before
------

Each ECO first times its base database on the extracted wires under the production constraints. The
partition had one transition over the new limit and no timing miss. The top had neither, and its only item
was one net into a partition whose edge was slower than the partition pin allows.

.. code-block:: text

   mpic_part  Violations base: transition 1, setup SS 0 (worst 40.6 ps), hold SS 0 (worst 24.2 ps), hold FF 0 (worst 4.5 ps)
              rebuffer1005/Y                        110.00  112.88   -2.88 (VIOLATED)
   mpic_top   Violations base: transition 0, setup SS 0 (worst 44.7 ps), hold SS 0 (worst 27.7 ps), hold FF 0 (worst 6.3 ps)
              [INFO RSZ-9972] Found 1 net(s) into or over blocks that need sharper edges.

The base revision already leaves this much room. The partition repairs hold with a margin of 10 ps at the
tree and at global route and 5 ps on the routed wires, so its FF hold sits near +14 ps under the base
constraints, and only one of its nets came out of routing above 110 ps. The top repairs hold once, on the
routed wires, aimed at the tables that sign-off uses.

The first top ECO
-----------------

The first top ECO changed one cell, and sign-off's run of it failed one item:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2393 s
           fail slew/func/SS: 1 pins over; worst load_slew140446/A 0.1121 ns (at most 0.11)

The pin is the load of the port buffer of ``test_mode``, a BUFx2 driving 57 um of wire (12.7 fF) at the north
edge. Both modes hold ``test_mode`` constant by case analysis, so the layout timer propagates no transition
on that net and reads it far under the limit, while sign-off judges the net's slew as a wire. In the base
revision the same pin reads 112.1 ps against 150 ps. The top's ECO now lifts the case analysis on
``test_mode`` for the transition repair and sets it again before hold and setup repair (commit 085da79). The
repair then found the net and put a BUFx3 on it. The partition's ``test_mode`` nets are short and its
production run passed every slew item, so its ECO was left as it was.

Fix
---

The transition class was repaired first, then hold and setup, as the script always runs them. Hold and setup
found nothing to do.

============================== ======================== ========================
item                           ``mpic_part``            ``mpic_top``
============================== ======================== ========================
cells added                    1 buffer                 1 buffer, on ``test_mode``
cells resized                  1                        1 (a hold cell, ``hold144981``)
cells moved or removed         0                        0
share of standard cells        2 of 33,058 (0.01%)      2 of 50,904 (0.004%)
nets routed again              4                        4
router markers after routing   0                        0
============================== ======================== ========================

The partition's share is counted against its standard cells without taps, as the production configuration's
``frozen`` figures count them. One partition ECO serves all eight copies.

After
-----

======================================= ================== ================== ================== ==================
figure (flow, extracted wires)          part, before       part, after        top, before        top, after
======================================= ================== ================== ================== ==================
worst data transition                   112.9 ps           97.6 ps            100.5 ps           92.2 ps
setup, SS                               +40.6 ps           +40.6 ps           +44.7 ps           +44.7 ps
hold, SS                                +24.2 ps           +24.2 ps           +27.7 ps           +27.7 ps
hold, FF                                +4.5 ps            +4.5 ps            +6.3 ps            +6.3 ps
======================================= ================== ================== ================== ==================

Sign-off read both production databases in the record *Release run from a clean checkout*. The flow reads
hold at FF 4.4 ps more pessimistic than sign-off in the partition and within 0.2 ps of it at the top, and
setup at the top about 35 ps more optimistic.

============================= ================== ================== ================== ==================
figure (sign-off)             ``mpic_part``      ``mpic_part_eco``  ``mpic_top``       ``mpic_top_eco``
============================= ================== ================== ================== ==================
hold uncertainty, transition  5, 150 ps          10, 110 ps         5, 150 ps          10, 110 ps
setup, SS                     +85.6 ps           +85.6 ps           +8.8 ps            +8.8 ps
hold, FF                      +13.9 ps           +8.9 ps            +11.1 ps           +6.1 ps
hold, SS                      +36.2 ps           +31.2 ps           +31.3 ps           +26.3 ps
hold cells, share of area     3.27%              3.27%              3.87%              3.87%
worst data transition, SS     113.0 ps           95.8 ps            112.1 ps           89.4 ps
verdict                       SIGNOFF PASS       SIGNOFF PASS       SIGNOFF PASS       SIGNOFF PASS
============================= ================== ================== ================== ==================

The worst paths and nets that remain, in the flow's reading:

.. code-block:: text

   mpic_part setup SS  point_acc.entry[12].total_i[14]$_SDFF_PP0_/D      slack 40.63
   mpic_part hold FF   back[2].lane.lane_out[1]$_DFF_P_/SI              slack 4.54
   mpic_part slew      table_copy.entry[0].value[5]$_SDFF_PP0_/SI       97.60 ps against 110
   mpic_top  setup SS  u_phase_loop.error_q[13]$_DFF_P_/D               slack 44.68
   mpic_top  hold FF   u_sym_in.g_slice[5].y_q[45]$_DFF_P_/SI           slack 6.33
   mpic_top  hold FF   u_apb_regs.cfg_data[2]$_SDFFE_PP1P_/SI           slack 10.09 (apb_pclk)
   mpic_top  slew      u_sym_in.g_slice[6].y_q[10]$_DFF_P_/D            92.19 ps against 110

Not checked
-----------

The ECO changed so little that it tells us nothing about how the script behaves with many hold or transition
misses. Its path for those (delay cells in hold repair, setup repair of the paths that hold moved, and the
reroute of many nets) was not exercised on this design. The ECO share is measured by the own check ``check-eco-share`` and by the
``frozen`` figures of sign-off, not by a goal, because sign-off has no figure for resized cells.
