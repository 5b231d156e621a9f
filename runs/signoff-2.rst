Release run from a clean checkout
=================================

The call of the record *Sign-off from a clean checkout* was cut off by a machine stop, so we ran it again on a
clean checkout of commit 3fdfa9d with an empty ``build/``::

    make signoff THREADS=8 SIGNOFF_ARGS=--release SIGNOFF_ARGS_mpic_top_eco=--record

It synthesized both levels, laid out both levels of the base revision to GDS, ran the production ECO of both
levels, and ran the whole sign-off of the configurations with the release bars, then the own checks of each
revision. ``--release`` lets no item stay open. The base configurations and ``mpic_part_eco`` were not
recorded, so their ``record`` check compared this rebuild with the figures that the earlier call wrote into
``signoff.csv`` from commit 0ae3a9c. ``mpic_top_eco`` had no figures there yet, and we meant to record it in the
same call. Power, IR drop and every timing figure through an SRAM rest on the SRAM's assumed 3 mW and
typical-only model, so they are estimates.

.. image:: signoff-2.png
   :width: 600

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mpic_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mpic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mpic_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Sign-off refuses ``--record`` together with ``--release``, so ``mpic_top_eco`` had no run in the call, and the
production own checks that read its reports (the IR sum and flat timing) failed for want of them:

.. code-block:: text

   FAIL  drop mpic_top: no sign-off report build/signoff/mpic_top_eco/report.json
   FAIL  func SS inputs: no mpic_top SS parasitics at build/signoff/mpic_top_eco/parasitics/SS.spef, ...
   7 passed, 2 failed

The call therefore ended with an error after 132 minutes. On the same build folder we then ran ``signoff run
signoff/mpic_top_eco.toml -j 8 --record``. Its electrical check failed one pin at 112.1 ps against 110 ps, on
the ``test_mode`` tree, which the top's ECO had not seen (run record *Production ECO of both levels*). We
stopped that run, fixed the ECO script (commit 085da79), pulled that commit into the same checkout and let
``make gds-top-eco`` redo the top's ECO, the one stage whose inputs had changed. A run with ``--record`` and
``--only`` on the checks that give the recorded figures, and the electrical and IR checks, wrote the top's
production figures. ``make own-checks-eco`` then ran again, and the release run of ``mpic_top_eco`` went to a
folder of its own (``--out build/signoff_release/mpic_top_eco``), so that its ``record`` check compared it
with the figures just written:

.. code-block:: text

   SIGNOFF PARTIAL mpic_top_eco (not signed off): 16 passed; not applicable: record; not run: lock, coverage, ...
   SIGNOFF PASS mpic_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every run's report has ``"release": true``. The ``record`` check of each found every recorded figure again
exactly, for example:

.. code-block:: text

   mpic_top  setup_slack_ns 0.008752, recorded as 0.008752 (within 0.02)
   mpic_top  hold_slack_ns 0.011133, recorded as 0.011133 (within 0.02)
   mpic_top  power_mw 302.69, recorded as 302.69 (within 6.05)
   mpic_top  wire_length_um 9.03e+05, recorded as 9.03e+05 (within 1.81e+04)
   mpic_part_eco  hold_slack_ns 0.008906, recorded as 0.008906 (within 0.02)

============================= ============ ============ ================= ================
figure                        mpic_part    mpic_top     mpic_part_eco     mpic_top_eco
============================= ============ ============ ================= ================
hold uncertainty, transition  5, 150 ps    5, 150 ps    10, 110 ps        10, 110 ps
setup, SS                     +85.6 ps     +8.8 ps      +85.6 ps          +8.8 ps
hold, FF                      +13.9 ps     +11.1 ps     +8.9 ps           +6.1 ps
hold, SS                      +36.2 ps     +31.3 ps     +31.2 ps          +26.3 ps
IR drop, VDD                  0.32%        1.76%        0.32%             1.76%
power                         66.1 mW      302.7 mW     66.1 mW           302.7 mW
port skew                     8.6 ps       41.2 ps      8.6 ps            41.2 ps
utilization                   68.3%        61.3%        68.3%             61.3%
placed cells, taps left out   33,058       50,904       33,059            50,905
mutants caught, all, control  100%, 95%    96.7%, 95%   100%, 95%         96.7%, 95%
============================= ============ ============ ================= ================

Rebuild
-------

A second clean checkout of commit bcb19d8, whose layout inputs are those of 3fdfa9d, built the four databases
with ``make gds-part views-part-final gds-top gds-part-eco views-part-eco gds-top-eco`` beside this run, and
later redid its top ECO with the script of commit 085da79, as this run did. Its routed DEF and netlist of
every level and revision have the digests of the signed-off ones, which ``make routed-digests`` wrote into
``routed.sha256`` and ``make check-rebuild`` compares. The GDS files differ only in
the time stamps of their library and structure records (624 bytes in the partition's 44 MB). Synthesis and
layout run at four threads whatever ``THREADS`` is.

Own checks
----------

============================ ======================================= =======================================
check                        base revision                           production revision
============================ ======================================= =======================================
scan shift, partition        16 chains of 304 or 305 flops           the same, on the ECO netlist
scan shift, top              17 chains, 45,340 flops, 2,931 cycles   the same, on the ECO netlists
four-state reset             every control output known for 600      the same
                             cycles after reset, at both levels
SLVT share                   0% at both levels                       0% at both levels
hold cells                   3.27% partition, 3.87% top              3.27% partition, 3.87% top
IR drop of both levels       VDD 2.085%, VSS 2.018% (3% at most)     VDD 2.085%, VSS 2.018%
floorplan                    110 items                               110 items
ECO share and macro places   not applicable                          partition 0.01% (5% at most), top
                                                                     0.004%, every macro in place
flat timing                  setup +8.8 ps SS, hold +5.8 ps FF and   setup +8.8 ps SS, hold +0.8 ps FF and
                             +24.9 ps SS, both modes, no loaded net  +19.9 ps SS, both modes, no loaded net
                             without parasitics                      without parasitics
============================ ======================================= =======================================

The base revision's own checks all passed in the call, and the production revision's when they ran again
after the recording run. Flat timing reads hold 5.3 ps worse at the top's boundary than the top's own run,
which times each partition by its Liberty view, and inside the partitions it reads +13.9 ps (base) and
+8.9 ps (production) at FF, as the partition's own runs do. The production revision's flat hold at FF is
therefore +0.8 ps, the thinnest margin of the release. The gap was later traced to the register that the
port budgets are taken against, which flat timing chooses inside a partition, and not to the partition's
view (*Chinchilla-MPIC integration notes*, section Hold at the partition boundary).

Time
----

The call ran from 11:50 to 14:02, 132 minutes at ``THREADS=8``. Synthesis and layout of all four databases
took about six minutes of it, and the rest was sign-off: ``mpic_part`` about 12 minutes, ``mpic_top`` 76,
the base own checks 19, ``mpic_part_eco`` 14, and the production own checks that could run 5. The top's
second ECO took one minute, the recording run of ``mpic_top_eco`` 72 minutes (its IR check ended 65
minutes in) and its release run 102 minutes, beside the production own checks and a CI run. The second clean build of the four databases took five minutes.

Not checked
-----------

The second build was compared with this one by its routed DEF and netlists, and had no sign-off run of its
own.
The layouts of the earlier call (commit 0ae3a9c) were lost with the machine, so this run is compared with
that one by the recorded figures only, which came back exactly. ``mpic_top_eco`` was recorded by a run with
``--only`` (bench, design, size, placement, parasitics, slack, electrical, power, IR, routing, exceptions,
constrained, SDC, clocks, corners and goals). Its drc, lvs, crossings, gate simulation, equivalence, frozen
and mutant checks ran in the release run only. The hand-off views were written from the second build, whose
layouts are the same, and were not compared with anything.
