Guard and acc_en traps
======================

The run record *Mutants of the bench* left two classes of the point accumulators weakly tested: an entry that adds the
symbols of its guard cycles, and an entry that adds while ``acc_en`` is 0. The draw of the sign-off check
holds three such mutants, and all three survived the twelve runs of commit fa994ad:

.. code-block:: text

   top   survivor 93:  'acc_en & ~guard' stuck at 1 ... g_part[1].u_part.point_acc.entry[3].add
   top   survivor 103: '~guard' stuck at 1, in the logic of g_part[4].u_part.point_acc.entry[24].add
   part  survivor 99:  point_acc.slot_onehot[24] stuck at 0 ... point_acc.entry[23].guard

Cause
-----

The estimator hides a few extra symbols. One partition's guard holds 15 cycles of 6 lanes, so even at the
largest error it moves ``Tf`` by at most 4 * 720 / 2^14 = 0.18 quarter-LSB in a block at leak 14. An entry
changes only when ``Tf`` crosses a rounding step, and the subtraction rounds entries from -1 to 2 away, so an
output shows the change only at -2 or 3. In the earlier runs ``Tf`` sat at a random distance from such a step,
and the guard symbols carried small offsets, so the extra sums rarely took an entry over.

Fix
---

The tests were changed, not the design. ``tracking`` keeps its first 3,900 cycles as they were and gets a
second part after a symbol reset, which sets every entry on a rounding step and then puts large errors where
no correct accumulator looks:

* One window of every entry carries 768 symbols with error -8. An update from ``Tf = 0`` adds exactly 32 times
  the sum, so ``Tf`` becomes -196,608 (-1.5 quarter-LSB) and the entry rounds to -1.
* Every later window carries groups of eight symbols of one lane with errors 0, 0, 0, 0, 0, -1, -1, -1. For
  them ``4 * S * 2^17 = n * Tf`` and the update adds exactly 0, so the entries stay on the step.
* Every guard cycle carries error -8 on the points of the entries in their guard, in every lane of every
  partition. One such symbol counted takes ``Tf`` below the step and the entry to -2, and every later symbol
  of that point leaves one LSB higher.
* ``acc_en`` is then switched off, and every symbol carries error -8 for 320 cycles.

The generator stops with an error when an entry leaves the step before ``acc_en`` falls or when a table entry
is not -1 at the end, and a new model test shows that half a guard counted for entry 23 moves it to -2.

The new part was first checked on a scratch copy of the model. Each mutant form below was placed in each of the
8 partitions and 32 entries in turn, and the part was replayed from cycle 3,900 against the case files:

==================================================== ========== =============================
accumulator mutant in the model                      caught     first mismatch (cycle)
==================================================== ========== =============================
adds in the guard and while ``acc_en`` is 0          256 of 256 4,512 to 4,856
adds in the guard                                    256 of 256 4,512 to 4,856
guard of the first 8 cycles only                     256 of 256 4,606 to 4,990
guard of the last 8 cycles only                      256 of 256 4,512 to 4,856
adds while ``acc_en`` is 0, guard kept               256 of 256 5,062 to 5,318
==================================================== ========== =============================

Results
-------

Both levels were run with ``--only bench,coverage,mutants``. Every run passes, coverage stays at 100% of lines
and branches at both levels, and the same draw now gives:

========== ==================== ======================= ====================================
level      all modules (of 30)  control logic (of 20)   tests
========== ==================== ======================= ====================================
top        29                   17                      twelve runs, commit fa994ad
top        29                   19                      ``tracking`` with the guard traps
partition  30                   18                      twelve runs, commit fa994ad
partition  30                   19                      ``tracking`` with the guard traps
========== ==================== ======================= ====================================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 634 s
           note: survivor 12 (all): rtl/mpic_sram_2p.v:15: g_part[2].u_part.delay_line.slice[1].bank_a.write_enable inverted
           note: survivor 101 (control): rtl/mpic_point_acc.v:49: g_part[6].u_part.point_acc.slot_start_summed stuck at 1 in
                 'slot_onehot[t] & slot_start_summed', in the logic of g_part[6].u_part.point_acc.entry[1].restart
   SIGNOFF PARTIAL mpic_top (not signed off): 3 passed
   PASS  mutants      2 of 2 items passed, 130 s
           note: survivor 92 (control): rtl/mpic_point_acc.v:51: 'count != 4'd0' stuck at 1, in the logic of point_acc.entry[7].add
   SIGNOFF PARTIAL mpic_part (not signed off): 3 passed

The three survivors are equivalent in function:

======== ========================================= ================================================================
level    mutant                                    why no output can change
======== ========================================= ================================================================
top      ``mpic_sram_2p`` write enable of bank A   with ``scan_en`` 0 bank A is written one edge late, at the odd
         inverted                                  count that shares its address ``w[7:1]``, from its write
                                                   register, which holds between loads. The word is first read
                                                   about 250 cycles later
top      restart of entry 1 held for its slot      the extra restarts fall in phases 9 to 15, inside the entry's
                                                   own guard, where the accumulator is already 0
part     ``count != 0`` stuck at 1 in the add of   the cycle's sums are registered beside the count from the same
         entry 7                                   match bits, so a count of 0 comes with sums of 0 (power only)
======== ========================================= ================================================================

The run costs 1,740 more cycles in ``tracking``. The twelve runs take 4.6 s in Verilator (``tracking`` 0.67 s,
from 0.59 s), and the case files grow from 21.8 MB to 23.1 MB.

Other draws
-----------

Three more draws, with ``--seed 2`` and ``--seed 3`` for the partition and ``--seed 2`` for the top, pass their
bars (29 and 17, 27 and 20, 27 and 19). None of their survivors adds in a guard or ignores ``acc_en``. Some are
worth later tests:

* ``cancel_en`` stuck at 1 in the partition survives, because no run switches cancellation off.
* An inverted bit of an accumulator's Q sum, of a partial sum in ``mpic_point_sums`` and of the estimator's merge
  survive. They change a sum by a small amount of either sign, and the traps catch only a change towards more
  negative ``Tf``. A second trap with the entries on the step between 2 and 3 would catch the other sign.

Not checked
-----------

The bench ran on RTL only, so gate-level simulation was not run, and the four-state simulator ran only
``workload``. The write-enable survivor is equivalent only while ``scan_en`` is 0. In scan shift it would write
bank A, which the function never reads back.
