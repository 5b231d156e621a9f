Release 1.2 call from a clean checkout
======================================

Release 1.2 adds the 64 GBd derivative to the two revisions of release 1.1. We ran its sign-off as one call on
a clean checkout of commit 188842f with an empty ``build/``::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

The call covers all six configurations (``mpic_part``, ``mpic_part_eco`` and ``mpic64_part``, then ``mpic_top``
and ``mpic_top_readback``, then ``mpic64_top`` alone) and the own checks of each revision. Nothing was recorded
in it. Every figure was compared with ``signoff.csv``, where the 6-lane configurations carry the figures of
releases 1.0 and 1.1 and the derivative those of *First pass of the 64 GBd derivative*. The locked limits were
compared too (``lock`` passed in every run). Power, IR drop and every timing figure through an SRAM rest on the
SRAM's assumed 3 mW and typical-only model, so they are estimates.

First call
----------

The first call, on commit 84a887f, gave SIGNOFF FAIL for ``mpic64_part``:

.. code-block:: text

   14:18 mpic64_part: SIGNOFF FAIL mpic64_part (not signed off): 21 passed; failed: design, bench, coverage,
         mutants, gatesim, power, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  design       13 of 14 items passed, 40 s
           fail files: 1 named files do not exist: build/mpic64/tests/cases

The derivative's case files had never been written. ``make signoff`` named them by ``$(MPIC64_CASES)`` among
its prerequisites, but that variable is defined further down the Makefile, and make expands a rule's
prerequisites when it reads the rule, so the prerequisite was empty. Earlier builds had the files from
``make mpic64-copy`` or ``make signoff-64``, whose rules come after the definition, so no call had shown it.
The bench, coverage, mutant and gate-level checks failed on the missing files, and power, IR and record
failed with them. Their messages were not read before that build was removed, so only the design check's line
above stands for them. We stopped the call
while the tops were starting, made ``signoff`` depend on the phony ``mpic64-copy`` instead, and started again
from a new clone and an empty ``build/``.

Verdicts
--------

.. code-block:: text

   14:53 mpic_part: SIGNOFF PASS mpic_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   14:54 mpic_part_eco: SIGNOFF PASS mpic_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   14:58 mpic64_part: SIGNOFF PASS mpic64_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   16:09 mpic_top: SIGNOFF PASS mpic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   16:13 mpic_top_readback: SIGNOFF PASS mpic_top_readback: 31 passed; not applicable: antenna, rebuilt, faults
   16:37 own-checks: 9 passed, 0 failed
   16:41 own-checks-readback: 9 passed, 0 failed
   18:27 mpic64_top: SIGNOFF PASS mpic64_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   19:05 own-checks-64: 9 passed, 0 failed

Against release 1.1's call, ``lock`` now passes in every run, since the clean checkout had the locked limits
beside it, so each 6-lane configuration counts one passed check more than in that call. Each ``record`` check found all
its recorded figures again: 15 in each partition, 16 in ``mpic_top``, 17 in ``mpic_top_readback`` and 16 in
``mpic64_top``. The default mutant draws leave the survivors that *Guard and acc_en traps* argues (92 in every
partition, the same ``count != 0`` of entry 7), and the top draws of ``mpic_top``, ``mpic_top_readback`` and
``mpic64_top`` leave those of their recording runs (in ``mpic64_top`` 12, a write enable of one SRAM
inverted, and 101, ``slot_start_summed`` stuck at 1 in one partition, both argued in *Bench of the 64 GBd
derivative*). ``mpic64_top`` also passed ``levels`` on ``mpic64_part``'s run of the same call and both of its
``die_area_um2`` goals, now from the locked limits.

Figures
-------

================================= ================== ================== ================== ==================
figure                            ``mpic_part_eco``  ``mpic_top_         ``mpic64_part``    ``mpic64_top``
                                                     readback``
================================= ================== ================== ================== ==================
setup, SS                         +85.6 ps           +9.7 ps            +67.9 ps           +5.4 ps
hold, FF                          +8.9 ps            +5.2 ps            +14.3 ps           +6.7 ps
hold, SS                          +31.2 ps           +26.3 ps           +31.7 ps           +29.6 ps
static IR drop                    0.32%              1.76%              0.46%              2.29%
power on the workload             66.1 mW            302.8 mW           71.6 mW            360.6 mW
utilization                       68.3%              -                  74.3%              -
================================= ================== ================== ================== ==================

The base revision reads as in release 1.1 (partition hold +13.9 ps at FF, top setup +8.8 ps and hold +11.1 ps).
Every figure equals that of the run that recorded it.

Own checks
----------

Every own check of the three revisions passed, with the figures of release 1.1 for the 6-lane revisions:

.. code-block:: text

   revision     check                   result
   base         check-scan-part/top     16 and 17 chains pass
                check-hold-share        3.27% and 3.87%
                check-ir                VDD 2.085%, VSS 2.018% of 3%
                check-flat              func setup SS +8.8, hold SS +24.9, hold FF +5.8 ps
   production   check-readback-share    0.75% of 50,905 cells (375 added, 7 resized, 2 moved)
                check-hold-share        3.27% and 3.84%
                check-flat              func setup SS +9.7, hold SS +21.0, hold FF +1.2 ps
   derivative   check-scan-part/top     16 and 17 chains pass
                check-x-part/top        3 and 4 passed
                check-vt                SLVT 0% at both levels (51,589 and 66,605 cells)
                check-hold-share        4.50% and 4.11%
                check-ir                VDD 2.612%, VSS 2.593% of 3%
                check-floorplan-final   pass, partition utilization 73.4% beside the SRAMs
                check-flat              func setup SS +5.4, hold SS +26.4, hold FF +1.5 ps; shift
                                        setup SS +206.0, hold SS +26.4, hold FF +1.5 ps;
                                        hops at SS: table write +70.6, acc_data +125.3, loop_pd +179.8,
                                        correction +222.0 ps

SLVT share is 0% at every level, and the floorplan check passes 110 items in each revision.

Hand-off and rebuild
--------------------

While ``mpic64_top`` ran, ``make check-rebuild`` in the same build found all ten released digests of
``routed.sha256`` again, and the derivative's routed DEF and netlists equalled those of the working build of
*First pass of the 64 GBd derivative*. ``make routed-digests`` then added the derivative's four digests, and
``make handoff`` wrote the views of the three revisions (3 min 48 s at two threads), the derivative's in
``build/handoff/derivative/``. The routed layouts equal those of the runs that first signed them off, so their
pictures stand (``readback-1.png`` and ``derivative-1.png``).

Time
----

=========================================== =============== ================= =====================
step                                        start           end               time, peak memory
=========================================== =============== ================= =====================
synthesis, layouts, ECOs, views, GDS,       14:23           14:37
equivalence
``mpic_part``                               14:37           14:53             972 s, 4.9 GB
``mpic_part_eco``                           14:37           14:54             1,020 s, 4.9 GB
``mpic64_part``                             14:37           14:58             1,251 s, 4.7 GB
``mpic_top``, then its own checks           14:58           16:09, 16:37      4,305 s, 20.3 GB
``mpic_top_readback``, then its own checks  14:58           16:13, 16:41      4,533 s, 23.3 GB
``mpic64_top``, then its own checks         16:41           18:27, 19:05      6,384 s, 25.6 GB
=========================================== =============== ================= =====================

The call took 4 h 42 min from start to end. The derivative's top runs alone, after both 6-lane tops and their
own checks, because its peak memory and a 6-lane top's do not fit in the machine's 47 GB together.
