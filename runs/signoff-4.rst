Release 1.1 release run from a clean checkout
=============================================

We ran release 1.1's sign-off once more on a clean checkout of commit 18c7d39 with an empty ``build/``, this
time as release runs::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

Commit 18c7d39 holds the design, bench and sign-off configurations of commit 878c5fb. It differs in the order
of the runs in ``make signoff`` (the partitions first, then the tops, each top's own checks as soon as its run
ends) and in an empty ``signoff/pending``, since a release run allows no open item. Nothing was recorded in
this call. Every figure was compared with ``signoff.csv``, where the base revision and the production partition
carry release 1.0's figures and ``mpic_top_readback`` those of *Release 1.1 call from a clean checkout*. Power,
IR drop and every timing figure through an SRAM rest on the SRAM's assumed 3 mW and typical-only model, so they
are estimates.

The routed layouts equal those of *Release 1.1 call from a clean checkout* digest for digest, so its picture
(``readback-1.png``) shows this layout too.

Verdicts
--------

.. code-block:: text

   04:17 mpic_part: SIGNOFF PASS mpic_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   04:17 mpic_part_eco: SIGNOFF PASS mpic_part_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   05:37 mpic_top: SIGNOFF PASS mpic_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   05:42 mpic_top_readback: SIGNOFF PASS mpic_top_readback: 30 passed; not applicable: lock, antenna, rebuilt, faults
   06:05 own-checks: 9 passed, 0 failed
   06:11 own-checks-readback: 9 passed, 0 failed

``mpic_top_readback`` now passes ``levels``, which found the production partition's passing run on the same
GDS, since that run had ended before the top's started. Its ``record`` check found all 17 recorded figures
again, and the other three found theirs (15, 15 and 16). ``lock`` was not applicable in the clean checkout, which
has no locked limits beside it. The same check run on its own in the working checkout
(``signoff run signoff/NAME.toml --only lock``) passed for all four configurations.

Figures
-------

================================= ====================== ====================== ======================
figure                            ``mpic_part_eco``      ``mpic_top`` (base)    ``mpic_top_readback``
================================= ====================== ====================== ======================
setup, SS                         +85.6 ps               +8.8 ps                +9.7 ps
hold, FF                          +8.9 ps                +11.1 ps               +5.2 ps
hold, SS                          +31.2 ps               +31.3 ps               +26.3 ps
shift setup, SS                   +3,235.6 ps            +169.6 ps              +106.3 ps
static IR drop                    0.32%                  1.76%                  1.76%
power on the workload             66.1 mW                302.7 mW               302.8 mW
port skew                         8.6 ps                 41.2 ps                41.6 ps
clock-pin slew, TT                27.1 ps                22.9 ps                31.8 ps
placed standard cells             33,059                 50,904                 51,280
cells added, resized, moved       1, 1, 0                none                   375, 7, 2 (0.75%)
================================= ====================== ====================== ======================

The base partition reads as the production one except hold (+13.9 ps at FF, +36.2 ps at SS), which takes the
production revision's 10 ps of uncertainty.

Own checks
----------

Both revisions' own checks ran in the call, each beside the other top's run or checks, with 7 threads:

.. code-block:: text

   revision     check                   result
   base         check-scan-part/top     16 and 17 chains pass
                check-x-part/top        3 and 4 passed
                check-vt                SLVT 0% at both levels
                check-hold-share        3.27% and 3.87%
                check-ir                VDD 2.085%, VSS 2.018% of 3%
                check-floorplan-final   pass
                check-flat              func setup SS +8.8, hold SS +24.9, hold FF +5.8 ps;
                                        shift setup SS +169.6, hold SS +24.9, hold FF +5.8 ps
   production   check-readback-share    0.75% of 50,905 cells (375 added, 7 resized, 2 moved), 2% at most
                check-scan-part/top     16 and 17 chains pass (chains 0 to 15 of the top 2,823 to 2,834 flops,
                                        chain 16 212)
                check-x-part/top        3 and 4 passed
                check-vt                SLVT 0% at both levels (51,280 top cells)
                check-hold-share        3.27% and 3.84%
                check-ir                VDD 2.085%, VSS 2.018% of 3%
                check-floorplan-final   pass
                check-flat              func setup SS +9.7, hold SS +21.0, hold FF +1.2 ps;
                                        shift setup SS +106.3, hold SS +21.0, hold FF +1.2 ps
                                        (+8.9 ps at FF inside the partitions)

The flat check's shift session at FF, which had no figure in the call of commit 878c5fb, reads +1.2 ps in the
production revision and +5.8 ps in the base, the same paths as in func mode.

Hand-off and rebuild
--------------------

After the call, ``make handoff THREADS=8`` wrote the views of both levels of both revisions in the same build
(the production top's netlist is ``mpic_top_readback``'s ``final.v``, 81 scan flops more than the base's), and
``make check-rebuild`` found all ten routed DEF and netlist digests of ``routed.sha256`` again.

Time
----

========================================== ======================= =======================
step                                       start                   end
========================================== ======================= =======================
synthesis, layouts, ECOs, views, GDS       03:55                   04:04
``mpic_part`` and ``mpic_part_eco``        04:04                   04:17
``mpic_top``, then its own checks          04:17                   05:37, 06:05
``mpic_top_readback``, then its own checks 04:17                   05:42, 06:11
========================================== ======================= =======================

The call took 2 h 16 min from start to end. Free memory fell to 3 GB of 47 at about 04:45, while both tops
ran their layout checks, and one run's largest process held 22.9 GB.

After the call
--------------

The bench then took a second part in ``concentrate`` (*Guard and acc_en traps*, section Full windows for the
counts). It changes no layout, and the other eleven runs are unchanged. Sign-off's bench, coverage and mutant
checks were run again on the new case files (``signoff run ... --only bench,coverage,mutants``, each into a folder
of its own) for all four configurations, and the draws with ``--seed 2`` and ``--seed 3`` of both levels. The whole
call above ran on the case files before it.

=========================== ========= ============ ============ ============= ====================
configuration               draw      all (of 30)  control      coverage      survivors
                                                   (of 20)      lines, branch
=========================== ========= ============ ============ ============= ====================
``mpic_top``                default   29           19           100%, 100%    12, 101
``mpic_top``                seed 3    29           20           100%, 100%    11
``mpic_top``                seed 2    29           19           100%, 100%    15, 107
``mpic_part``               default   30           19           100%, 100%    92
``mpic_part``               seed 2    30           17           100%, 100%    99, 102, 106
``mpic_part``               seed 3    28           20           100%, 100%    8, 10
``mpic_part_eco``           default   30           19           100%, 100%    92
``mpic_top_readback``       default   29           19           100%, 100%    12, 101
=========================== ========= ============ ============ ============= ====================

Every run passed the bench, 16 items at the tops and 15 at the partitions. Every survivor but 11 is one that
*Guard and acc_en traps* argues to be equivalent, with the same number in the same draw, and 11 is the block
counter's bit 19, which no run can reach. The
read-back's bench ran on the patched copy, whose ``concentrate`` has the same second part.
