Release 1.1 call from a clean checkout
======================================

We ran release 1.1's sign-off once on a clean checkout of commit 878c5fb with an empty ``build/``::

    make signoff THREADS=8 SIGNOFF_ARGS_mpic_top_readback=--record

It synthesized both levels and the read-back's delta and patched copy, laid out both levels of the base
revision to GDS, ran the production ECO of both levels and the read-back's ECO of the production top, and ran the
whole sign-off of the four configurations side by side (3, 4, 3 and 4 threads), then the own checks of both
revisions. ``mpic_top_readback`` had no figures in ``signoff.csv`` and was recorded in this call. The other
three configurations were compared with the figures of release 1.0. Power, IR drop and every timing figure
through an SRAM rest on the SRAM's assumed 3 mW and typical-only model, so they are estimates.

.. image:: readback-1.png
   :width: 600

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mpic_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mpic_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mpic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL mpic_top_readback (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
           fail mpic_part: no run of its own has judged this GDS; see 'signoff help levels'

The three configurations of release 1.0 found every recorded figure again, and their layouts match
``routed.sha256`` digest for digest. ``mpic_top_readback`` passed every check but ``levels``, which asks for a
passing run of the partition on the same GDS. That run, ``mpic_part_eco``, was running beside it and had emptied
its folder when it started, and the top's check did not find it. ``mpic_part_eco`` then passed at 01:06, and
``signoff run signoff/mpic_top_readback.toml --only levels`` in the same build afterwards passed
(``build/signoff/mpic_part_eco/report.json says PASS``). ``make signoff`` now runs the two partitions side by
side first and the two tops after them (commit of this record). No whole call with that order has run yet.

Figures
-------

================================= ====================== ====================== ======================
figure                            ``mpic_top`` (base)    ``mpic_top_eco`` (1.0) ``mpic_top_readback``
================================= ====================== ====================== ======================
setup, SS                         +8.8 ps                +8.8 ps                +9.7 ps
hold, FF                          +11.1 ps               +6.1 ps                +5.2 ps
hold, SS                          +31.3 ps               +26.3 ps               +26.3 ps
static IR drop                    1.76%                  1.76%                  1.76%
power on the workload             302.7 mW               302.7 mW               302.8 mW
port skew                         41.2 ps                41.2 ps                41.6 ps
clock-pin slew, TT                22.9 ps                22.9 ps                31.8 ps
placed standard cells             50,904                 50,905                 51,280
cells added, resized, moved       none                   1, 1, 0                375, 7, 2 (0.75%)
================================= ====================== ====================== ======================

The partitions read as in release 1.0: setup +85.6 ps, hold at FF +13.9 ps (base) and +8.9 ps (production),
IR drop 0.32%. The read-back's setup is 0.9 ps better than the production top's, because the worst path
(``u_phase_loop.pd_q`` to ``error_q``) moved by its extraction. Its hold at FF is 0.9 ps thinner, on a shift
path into the configuration data register beside the new flops (``snap_q[111]`` to ``cfg_data[2]``). Its bench
on the patched copy passed its twelve runs with 100% of lines and branches, and its mutant draw caught 29 of 30
and 19 of 20 with the same two equivalent survivors as the base, none of them in the read-back's logic.

Own checks
----------

The base revision's own checks in the call:

.. code-block:: text

   check-scan-part  16 passed      check-scan-top   17 passed      check-x-part  3 passed
   check-x-top       4 passed      check-vt          2 passed (SLVT 0%)
   check-hold-share  2 passed (3.27% and 3.87%)   check-ir  4 passed (VDD 2.085%, VSS 2.018% of 3%)
   check-floorplan-final  110 passed   check-flat  func setup SS +8.8 ps, hold FF +5.8 ps

The production revision's own checks ran on the same build beside the call's, into a folder of their own
(``build/checks_early``), because the call runs them only after the base revision's:

.. code-block:: text

   check-readback-share  pass  0.75% of 50905 cells (375 added, 7 resized, 2 moved; 0 removed), 2% at most
   check-scan-part  16 passed      check-scan-top   17 passed (45,421 flops in 17 chains)
   check-x-part      3 passed      check-x-top       4 passed
   check-vt          2 passed (SLVT 0% of 51,280 top cells)
   check-hold-share  2 passed (3.27% and 3.84%)   check-ir  4 passed (VDD 2.085%, VSS 2.018% of 3%)
   check-floorplan-final  110 passed   check-flat  func setup SS +9.7 ps, hold SS +21.0 ps, hold FF +1.2 ps (+8.9 ps inside the
                                       partitions), shift setup SS +106.3 ps, hold SS +21.0 ps

The flat check's session of shift mode at FF and the call's own pass of the production revision's checks were
still running when this record was written, so the figures above are those of the early pass, and the shift
session at FF has no figure here.

Time
----

========================================== ======================= =======================
step                                       start                   end
========================================== ======================= =======================
synthesis, layouts, ECOs, views, GDS       00:22                   00:30
``mpic_part`` and ``mpic_part_eco``        00:30                   01:06
``mpic_top``                               00:30                   02:05
``mpic_top_readback``                      00:30                   02:29
own checks of both revisions               02:29                   running at 03:03
========================================== ======================= =======================

The four runs side by side peaked at 45 of the machine's 47 GB, with 1 GB left, while both tops ran their
layout checks. The new order runs two at a time.
