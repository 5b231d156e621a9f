Sign-off from a clean checkout
==============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once on a clean checkout of commit 0ae3a9c with an empty
``build/``. It synthesized both levels, laid out the partition and the top to GDS, ran the production ECO of
both levels, and ran the whole sign-off of all four configurations with the own checks of each revision. The
figures that each run recorded are in ``signoff.csv``. Synthesis and layout run at four threads whatever
``THREADS`` is, and the partition came out exactly as its earlier build: every figure that its earlier run
had recorded came back unchanged. Every power and drop figure rests on the SRAMs' assumed 3 mW and every
timing figure through an SRAM on its typical-only model, so those are estimates.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mpic_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mpic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mpic_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   mpic_top_eco: no verdict, the machine stopped during the run

``record`` is not applicable in a run that writes the record. ``frozen`` applies to the production
configurations only, and ``levels`` to the top, whose partition has a whole run of its own on the same GDS.

============================= ============ ============ ================= ================
figure                        mpic_part    mpic_top     mpic_part_eco     mpic_top_eco
============================= ============ ============ ================= ================
hold uncertainty, transition  5, 150 ps    5, 150 ps    10, 110 ps        10, 110 ps
setup, SS                     +85.6 ps     +8.8 ps      +85.6 ps          no verdict
hold, FF                      +13.9 ps     +11.1 ps     +8.9 ps           no verdict
hold, SS                      +36.2 ps     +31.3 ps     +31.2 ps          no verdict
IR drop, VDD                  0.32%        1.76%        0.32%             no verdict
power                         66.1 mW      302.7 mW     66.1 mW           no verdict
cells changed by the ECO      none         none         1 added,          1 resized
                                                        1 resized
============================= ============ ============ ================= ================

Own checks
----------

The base revision's own checks passed eight of nine. The floorplan check broke every top chain after a few
flops, while the scan shift simulation shifted all 17 chains of the same netlist:

.. code-block:: text

   FAIL  scan chain 0: broken after 5 flops through 8 partitions
   FAIL  scan coverage: 1 chains hold 180 of 6404 scan flops
   93 passed, 17 failed

The top now repairs hold on extracted wires with the kit's delay cells, some of them on SI links, and the
chain trace followed only buffers and inverters. With delay cells followed (commit 54ca8b3) the check passes
all 110 items on the same layouts. That rerun, not the run in the call, is what the README counts.

============================ ===================================================================================
check                        base revision
============================ ===================================================================================
scan shift, partition        16 chains of 304 or 305 flops, each pattern back exactly and in the right sense
scan shift, top              17 chains, 45,340 flops through the eight partitions, 2,931 shift cycles
four-state reset             every control output known in all 600 cycles after reset, at both levels
SLVT share                   0% at both levels
hold cells                   3.27% of cell area in the partition, 3.87% at the top
IR drop of both levels       VDD 0.322% + 1.763% = 2.085%, VSS 0.312% + 1.706% = 2.018%, against 3%
floorplan                    44 partition and 66 top items after the fix above
flat timing                  setup +8.8 ps at SS, hold +5.8 ps at FF and +24.9 ps at SS in both modes; inside
                             the partitions +13.9 ps at FF, as the partition alone; no loaded net without
                             parasitics
============================ ===================================================================================

Flat timing reads hold 5.3 ps worse at the top's boundary paths than the top's own run, which times each
partition by its Liberty view. In the production revision, with 5 ps more hold uncertainty, that leaves
the flat check with under a picosecond in hand. The gap was later traced to the register that the port
budgets are taken against, which flat timing chooses inside a partition, and not to the partition's view
(*Chinchilla-MPIC integration notes*, section Hold at the partition boundary).

Time
----

The call started at 09:05. The machine stopped at about 11:25, during the whole run of ``mpic_top_eco``, after its
crossings, rtl, frozen and mutants checks had passed. That run gave no verdict, the production revision's own
checks never started, and the build folder was lost with the machine. The next record, *Release run from a
clean checkout*, repeats the whole call.

Not checked
-----------

``signoff run --release`` was not run. The rebuild's figures were recorded, not compared with an earlier
record, so the comparison that the release asks for (a second clean rebuild within the record) is still to
run.
