Release 1.3 call from a clean checkout
======================================

Release 1.3 carries the handshake repair of every revision (run records *Handshake repair*, *Handshake repair,
second round* and *Handshake repair, third round: the derivative's input hold*) and makes layout r13, the
derivative's area and power recovery, its released layout. We ran its sign-off as one call on a clean checkout
of commit 89780bf with an empty ``build/``::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

The call covers all six configurations (``mpic_part``, ``mpic_part_eco`` and ``mpic64_part``, then ``mpic_top``
and ``mpic_top_readback``, then ``mpic64_top`` alone) and the own checks of each revision. Nothing was recorded
in it. Every figure was compared with ``signoff.csv``, which holds the figures of the runs that recorded each
configuration after the repair (run table), and the locked limits were compared too (``lock`` passed in every
run). Power, IR drop and every timing figure through an SRAM rest on the SRAM's assumed 3 mW and typical-only
model, so they are estimates.

Verdicts
--------

.. code-block:: text

   01:17 mpic_part: SIGNOFF PASS mpic_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   01:18 mpic_part_eco: SIGNOFF PASS mpic_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   01:19 mpic64_part: SIGNOFF PASS mpic64_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   02:41 mpic_top: SIGNOFF PASS mpic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   02:43 mpic_top_readback: SIGNOFF PASS mpic_top_readback: 31 passed; not applicable: antenna, rebuilt, faults
   03:08 own-checks: 9 passed, 0 failed
   03:10 own-checks-readback: 9 passed, 0 failed
   04:45 mpic64_top: SIGNOFF PASS mpic64_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   05:12 own-checks-64: 10 passed, 0 failed

Each ``record`` check found all its recorded figures again: 15 in each 6-lane partition, 16 in ``mpic64_part``
and ``mpic_top``, 17 in ``mpic_top_readback`` and 17 in ``mpic64_top``. The default mutant draws
leave the survivors of the recording runs: 92 in every partition (the ``count != 0`` of entry 7 that *Guard and
acc_en traps* argues), and 12 and 101 in each top (a write enable of one SRAM inverted, and
``slot_start_summed`` stuck at 1 in one partition, argued in *Guard and acc_en traps* and for the
derivative in *Bench of the 64 GBd derivative*).
Each top passed ``levels`` on its partition's run of the same call, and ``mpic64_top`` its four goals
(line rate 64 GBd, die area, 59,887 placed cells of at most 66,605, and its own cells' 51.2 mW of at most
54.21 mW).

Figures
-------

================================= ============= ============= ============= ============= ============= =============
figure                            ``mpic_part`` ``mpic_part_  ``mpic_top``  ``mpic_top_   ``mpic64_     ``mpic64_top``
                                                eco``                       readback``    part``
================================= ============= ============= ============= ============= ============= =============
setup, SS                         +85.6 ps      +85.6 ps      +105.1 ps     +98.3 ps      +32.0 ps      +65.8 ps
hold, FF                          +13.9 ps      +8.9 ps       +10.7 ps      +5.1 ps       +10.4 ps      +6.5 ps
hold, SS                          +36.2 ps      +31.2 ps      +26.6 ps      +25.4 ps      +29.8 ps      +28.4 ps
port skew, SS                     6.7 ps        6.7 ps        44.6 ps       45.1 ps       11.9 ps       41.2 ps
static IR drop, worse rail        0.32%         0.32%         1.76%         1.76%         0.44%         2.23%
power on the workload             66.1 mW       66.1 mW       303.3 mW      303.4 mW      70.7 mW       350.4 mW
cell area                         4,681.8 um2   4,681.9 um2   5,990.5 um2   6,068.4 um2   5,708.3 um2   7,127.1 um2
================================= ============= ============= ============= ============= ============= =============

Every figure equals that of the run that recorded it: release 1.0's for both 6-lane partitions, *Handshake
repair* for ``mpic_top``, *Handshake repair, second round* for ``mpic_top_readback`` and ``mpic64_part``, and
*Handshake repair, third round: the derivative's input hold* for ``mpic64_top``.

Own checks
----------

Every own check of the three revisions passed:

.. code-block:: text

   revision     check                   result
   base         check-scan-part/top     16 and 17 chains pass
                check-x-part/top        3 and 4 passed
                check-vt                SLVT 0% at both levels (33,058 and 49,993 cells)
                check-hold-share        3.27% and 3.11%
                check-ir                VDD 0.322% + 1.763% = 2.085%, VSS 2.019% of 3%
                check-floorplan-final   110 passed, partition utilization 65.3% beside the SRAMs
                check-flat              func setup SS +105.1, hold SS +11.9, hold FF +4.5 ps
   production   check-readback-share    0.72% of 50,461 cells (349 added, 6 resized, 8 moved)
                check-hold-share        3.27% and 3.52%
                check-flat              func setup SS +98.3, hold SS +13.1, hold FF +4.9 ps
                scan, x, vt, ir,        as in the base (SLVT 0% of the top's 50,810 cells)
                floorplan
   derivative   check-scan-part/top     16 and 17 chains pass
                check-x-part/top        3 and 4 passed
                check-vt                SLVT 0% at both levels (38,655 and 59,887 cells)
                check-hold-share        2.53% and 7.08%
                check-ir                VDD 0.321% + 2.235% = 2.556%, VSS 2.522% of 3%
                check-floorplan-final   110 passed, partition utilization 64.7% beside the SRAMs
                check-flat              func setup SS +32.0, hold SS +28.4, hold FF +6.5 ps; shift
                                        setup SS +240.5, hold FF +6.5 ps
                check-die-cells         8 x 41,316 + 72,501 = 403,029 cells, at most 440,000

Hand-off and rebuild
--------------------

The call built 14 of the 18 routed files of ``routed.sha256`` (all but release 1.2's r12 layout of the
derivative, which the default no longer takes), and each has its recorded digest. ``make check-rebuild`` in a
clean clone of commit cad40ec had found all 18, r12's four included, and no file of the flow, the RTL or the
bench changed after that commit. While ``mpic64_top`` ran, ``make handoff`` wrote the views of the three
revisions in this build, the derivative's from r13 in ``build/handoff/derivative/`` (1 min 39 s at two
threads). The routed layouts equal those of the runs that signed them off, so their pictures stand
(``handshake-1.png`` for the base top and ``handshake-3.png`` for the derivative's r13 top).

Not covered
-----------

The call does not build release 1.2's r12 layout of the derivative, and does not judge ``mpic_top_eco``, the
production top before the read-back's ECO, which ``make signoff-eco`` judges (its last run is in *Handshake
repair, second round*). The derivative top's hold buffers stand at 7.08% of its cell area against the limit of
8%, and the r13 partition view's misses of the recovery's symbol-input window and mean clock arrival stand as
*Area and power recovery of the 64 GBd derivative* records them. Neither is a limit of sign-off or of an own
check.

Time
----

=========================================== =============== ================= =====================
step                                        start           end               time, peak memory
=========================================== =============== ================= =====================
synthesis, layouts, ECOs, views, GDS,       00:48           01:00
equivalence
``mpic_part``                               01:00           01:17             1,047 s, 4.9 GB
``mpic_part_eco``                           01:00           01:18             1,078 s, 4.9 GB
``mpic64_part``                             01:00           01:19             1,175 s, 4.5 GB
``mpic_top``, then its own checks           01:19           02:41, 03:08      4,937 s, 20.1 GB
``mpic_top_readback``, then its own checks  01:19           02:43, 03:10      5,044 s, 23.4 GB
``mpic64_top``, then its own checks         03:10           04:45, 05:12      5,705 s, 26.4 GB
=========================================== =============== ================= =====================

The call took 4 h 24 min from start to end (``time``: 264 min real), 18 min less than release 1.2's. The
derivative's top runs alone, after both 6-lane tops and their own checks, because its peak memory and a 6-lane
top's do not fit in the machine's 47 GB together. At 14 threads it took 5,705 s, against 6,942 s at 12 threads
in the recording run of *Handshake repair, third round: the derivative's input hold*.
