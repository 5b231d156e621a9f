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

Traps of both signs and cancellation off
----------------------------------------

The other draws left two classes that no run could catch. ``cancel_en`` stuck at 1 survived because no run wrote
it to 0. The inverted bits in the Q total of an accumulator, in a partial sum of ``mpic_point_sums`` and in the
estimator move a sum by a few units of either sign, and many of them mostly upwards: an idle accumulator with an
inverted Q bit sends ``2^k`` in place of 0, and a cycle sum of 0 with an inverted bit adds ``2^k``. On the edge at
-196,608 a higher sum only raises ``Tf``, the entry stays at -1, and the raised ``Tf`` also keeps a later lower
sum from crossing the edge.

We changed the tests again and not the design:

* ``concentrate`` writes CTRL to 0x2 once its entries have settled at (10, -4) and (-12, 2), so ``cancel_en`` is 0
  at the partitions from cycle 1,024 to 1,324, and then writes 0x3. Every output lane of that stretch shows the
  uncorrected symbol.
* ``tracking`` holds its entries on the edge for one block only. In the next block every window also carries
  five symbols with errors 0, 0, 0, -1 and -1. On the edge an update adds exactly ``4 * (8S + 3n)``, so they
  take ``Tf`` to -196,612 (entry -2). The groups hold it there for another block, because ``(4n + 2^13) >>> 14``
  is 0 for fewer than 2,048 symbols. One unit more in a sum adds 32 and takes the entry back to -1.
* Guards and the symbols after ``acc_en`` falls carry +6 once the entries are below the edge. A symbol on level 24
  with +7 saturates at 31 after the correction of -2, which hid entry 31 in a first try. The input is
  idle while ``acc_en`` falls, so that no group is cut short, and the generator checks that every ``Tf`` is
  -196,608 after the block on the edge and -196,612 before and after accumulation goes off. ``tracking`` grows
  from 5,640 to 6,140 cycles.

Two model tests shift one merged sum by one unit, once, and see the entry cross the edge in each direction.

We checked it on a scratch copy of the model as before, replaying ``tracking`` from cycle 3,900 (and
``concentrate`` from cycle 0) against the case files, with each mutant in each of the 8 partitions and 32
entries, for the I and the Q sum:

============================================================= ============== ============== ===============
mutant in the model                                           before         after          first mismatch
============================================================= ============== ============== ===============
a sum one higher in every window                              0 of 512       512 of 512     4,990 to 5,238
a sum one lower in every window                               512 of 512     512 of 512     4,480 to 4,848
bit 0, 1, 2 or 3 of a cycle sum inverted                      0 of 2,048     2,048 of 2,048 4,990 to 5,238
the same in the partial sum of lanes 0 to 3                   0 of 2,048     2,048 of 2,048 4,990 to 5,238
bit 0 to 5 of the merged ``S_I`` or ``S_Q`` inverted          0 of 12        12 of 12       4,990
bit 0, 1, 2 or 3 of one copy's accumulator inverted at Q      632 of 2,048   1,996 of 2,048 4,742 to 6,062
the same in all eight copies, as a partition mutant           22 of 256      252 of 256     4,934 to 5,991
the five guard and ``acc_en`` forms of the table above        1,280 of 1,280 1,280 of 1,280 4,512 to 5,831
``cancel_en`` stuck at 1 in one copy or in all eight          0 of 9         9 of 9         1,027
============================================================= ============== ============== ===============

The accumulator register is the one class left open. Its error walks by ``2^k`` at every add, with a sign
taken from bit ``k`` of the running total, so in a window full of symbols it can end below zero and cancel the
offset of the earlier windows. 52 places survive for bits 0 to 2 (none for bit 3), and entries 13 and 27 for
bit 0 in all eight copies. A trial with two more blocks below the edge still left 20 places for each sum,
against 26, so we kept the run short.

Both levels were run again with ``--only bench,coverage,mutants`` on the default draw, and with ``--only
mutants`` on the draws that showed the gaps. Every run passes, coverage stays at 100% of lines and branches at
both levels, and the counts are:

========== ========= ============================ ============================ ================================
level      draw      all modules (of 30)          control logic (of 20)        caught now
========== ========= ============================ ============================ ================================
top        default   29 (29 before)               19 (19)
top        seed 2    28 (27)                      19 (19)                      25, ``point_sums`` quad bit 1
partition  default   30 (30)                      19 (19)
partition  seed 2    30 (29)                      17 (17)                      10, ``cancel_en`` stuck at 1
partition  seed 3    28 (27)                      20 (20)                      30, ``total_q[2]`` of entry 5
========== ========= ============================ ============================ ================================

.. code-block:: text

   10,all,caught,test=concentrate,rtl/mpic_part.v:46: cancel_en stuck at 1
   25,all,caught,"test=tracking,...",rtl/mpic_point_sums.v:30: bit 1 of '{pair0[4], pair0} + {pair1[4], pair1}'
      inverted, in the logic of g_part[3].u_part.point_sums.polarization[0].entry[2].sum_q
   30,all,caught,"test=tracking,...",rtl/mpic_point_acc.v:67: point_acc.entry[5].total_q[2] inverted

The default draws keep their survivors of the section above. The others are:

========== ========================================== ===============================================================
draw       mutant                                     why it survives
========== ========================================== ===============================================================
top 2      ``rows[0]`` bit 5 inverted in the sum      it moves the update's total by 32, which changes ``Tf`` only
           half of ``level1`` (I part)                within 32 of a rounding step of the shift by 14. The traps
                                                      keep ``D`` at 0 or ``4n``, far inside a step. Not
                                                      equivalent, and no run covers it
top 2      reset value of ``write_address[6]``        the register loads from the block phase at the first edge
           in ``g_part[0]``                           after reset, while both write enables are still 0
top 2      reset of ``write_b`` lost in ``g_part[3]`` ``write_b`` loads ``block_phase[0]``, which is reset itself, and
                                                      a write in the first reset edge goes to address 0 of bank B,
                                                      which the first block writes again before reading it
part 2     ``~block_phase[0]`` stuck at 1 in the      the write register of bank A also loads in odd cycles, after
           gate of bank A's write register            the macro has taken its word (power only)
part 2     ``count != 0`` stuck at 1 in the add of    the same as survivor 92 of the default draw
           entry 6
part 2     ``write_b`` stuck at 1                     bank B is also written one edge before its own write to the
                                                      same address. The macro model answers the read of that
                                                      address at the same edge with the old word, and bank A's
                                                      extra reads are never selected
part 3     ``read_enable`` of one bank A macro stuck  the extra reads fall in the edges at which ``D0`` takes bank
           at 1                                       B's word, and the next read of bank A replaces them
part 3     reset of table entry 26 lost               the estimator writes entry 26 at ``n_run + 227``, before the
                                                      first symbol after the reset is looked up at ``n_run + 262``
========== ========================================== ===============================================================

The twelve runs take 4.8 s in Verilator (``tracking`` about 0.65 s, from about 0.57 s), and the case files grow
from 23.1 MB to 23.4 MB.

The ``write_b`` survivor of the second partition draw rests on the macro model's read-before-write at one
address. A macro that returns the new word there would make it visible, and the bench does not check that case.
Gate-level simulation was not run, and the model check is of model forms only: the estimator's carry-save tree
and the low-bit accumulator registers stay partly uncovered, as said above.

Traps on the update itself
--------------------------

We ran the draws of the sections above again on commit ae2c736, and added ``--seed 3`` at the top, which had not
been run. The top's second draw still leaves one mutant that is not equivalent:

.. code-block:: text

   note: survivor 8 (all): rtl/mpic_table_est.v:181: u_table_est.g_part[0].rows[349] inverted in 'a ^ b', in the
         logic of u_table_est.g_part[0].level1 (Yosys's $xor, pin A, bit 5 of 43)

It inverts bit 5 of ``rows[0]`` in the sum half of the first carry-save row of the I part, which moves the
update's sum by 32 up or down. The update keeps bits 14 and up of ``Tf * 2^14 + 2^13 + S * 2^19 - n * Tf``, so a
change of 32 reaches ``Tf`` only when the 14 bits dropped lie within 32 of 0 or of 2^14, and it shows only when
that update also ends next to a rounding edge of its entry. On the edges of ``tracking`` the dropped bits are
always 2^13, and elsewhere they fall at random, so no run had both. The same holds for most low bits of the
tree. The inverted accumulator bit that the section above left open is a second case of a change that a trap
sees only with the right sign.

We changed the tests again and not the design. ``tracking`` gets a third part after accumulation goes off, with
eight blocks of windows planned for every entry from ``Tf`` = -196,612:

* A window of error 0 in two cycles of each partition, three symbols in all, lands ``Tf`` on -196,612 again. An
  accumulator register with an inverted bit sends ``2^k`` too much for it, whatever ``k``, and takes the entry
  to -1.
* A window with three symbols and a sum of -1 in one cycle of each partition lands ``Tf`` on -196,580. An
  inverted bit of the accumulator's adder sends ``2^k`` too little for it and takes the entry to -2. No short
  pattern does both, so each window has its own.
* Each entry then gets two traps, each after a window that sets ``Tf`` up for it. A trap's count and sums
  make the update's sum exactly -196,608 * 2^14 for even entries and one less for odd entries, so ``Tf`` lands
  on the edge with the dropped bits all 0, or one below it with them all 1. Any change down, or up, however
  small, then moves the entry across the edge. The trap needs ``Tf * (2^14 - n) = -2^13 - u`` modulo 2^19
  (``u`` 0 or 1), which the window before sets. Trap counts run from 8 to 4,400, so that every radix-4 digit
  of ``n`` in the tree is used.

A valid cycle needs a point in every lane, and in most cycles one polarization has no entry in its guard, so each
of its symbols counts. The part is valid only in as many of those cycles as the windows have symbols for, and in
the cycles at block phases 0 to 7 and 128 to 135, where both polarizations have an entry in its guard. Lanes
left free carry points in their guard. The generator checks every ``Tf`` after every window against the plan
and every table entry at the end, and two model tests check the traps' arithmetic and the accumulator patterns.

We checked the part on a bit-true copy of the estimator's tree in Python, with every cell pin of the carry-save
rows, the final add and the shift inverted or stuck at 0 or 1 (22,104 forms for each of the I and Q parts), and
on copies of the point accumulators and of ``sum8`` in every partition and entry. Each was run over the updates
of all twelve runs, and counted as shown when a looked-up symbol of its point would leave differently:

===================================================== ======================= =======================
forms that change a sum or ``Tf`` but show nowhere      before                  after
===================================================== ======================= =======================
update tree, I part (of 22,104)                       5,465                   908
update tree, Q part (of 22,104)                       5,571                   976
accumulator register bit 0 to 3 inverted, one copy    46 of 2,048             10 of 2,048
the same in all eight copies                          4 of 256                0 of 256
accumulator adder bit 0 to 3 inverted, one copy       262 of 2,048            0 of 2,048
accumulator register or adder stuck, one copy         20 of 32,768            0 of 32,768
``sum8`` partial sums stuck, one copy                 715 of 41,984           0 of 41,984
===================================================== ======================= =======================

The ten register places left come from the earlier parts, which leave ``Tf`` of those entries a little below
the files' value (101 below in the one we traced), so that the 32 added by the first pattern does not reach the
edge. A symbol reset before the part would remove them
at about 600 more cycles, and we did not add it. The tree forms left are mostly carry pins that change the sum
only for rare bit patterns of the rows. Stuck-at-0 bits of ``sum8``'s last pair (lanes 6 and 7) stay out of
the count, because at six lanes that pair is always 0.

With the new case files, mutant 8 of the top's second draw fails ``tracking`` from cycle 7,295, 23 cycles after
the first traps close. Every run passes, and coverage stays at 100% of lines and branches at both levels:

========== ========= ==================== ===================== ================================================
level      draw      all (of 30)          control (of 20)       survivors after
========== ========= ==================== ===================== ================================================
top        default   29 (29 before)       19 (19)               12, 101
top        seed 2    29 (28)              19 (19)               15, 107
top        seed 3    28 (28)              20 (20)               11, 29
partition  default   30 (30)              19 (19)               92
partition  seed 2    30 (30)              17 (17)               99, 102, 106
partition  seed 3    28 (28)              20 (20)               8, 10
========== ========= ==================== ===================== ================================================

.. code-block:: text

   8,all,caught,"test=tracking,verilator+rand+reset+2,verilator+seed+8","rtl/mpic_table_est.v:181:
      u_table_est.g_part[0].rows[349] inverted in 'a ^ b', in the logic of u_table_est.g_part[0].level1"

The other survivors are those argued in the sections above. The top's third draw has two of its own:

========================================== =========================================================================
mutant                                     why it survives
========================================== =========================================================================
``block_count_q[19]`` stuck at 0           not equivalent. The counter starts at 0 at the symbol reset, and bit 19
                                           first rises after 2^19 blocks, 134 million cycles, beyond any run
bit 10 of ``total_count`` stuck at 0 in    not equivalent. It needs 1,024 symbols of one point in one partition's
entry 27 of ``g_part[0]``                  window, which only ``concentrate`` gives, for entries 15 and 16. Every
                                           entry in every partition would take 16 more blocks at full load, so we
                                           left it open
========================================== =========================================================================

``tracking`` grows from 6,140 to 8,600 cycles, the twelve runs from 33,040 to 35,500, and the case files from
23.4 MB to 25.1 MB. ``tracking`` takes about 1.0 s in Verilator, from 0.68 s, and the twelve runs 4.7 s.

The first part of ``tracking`` and its guard traps are as they were, to cycle 5,868, except the last snapshot
read, which the part's own reads replace. The traps run at leak 14 only, so the rows of the scaled ``Tf`` and
the shift for leaks 15 to 17 are left to the other runs. The Python copies stand for the tree and the
accumulators as we wrote them, not for the cells that Yosys makes, and they take no account of saturated output
lanes. The default top draw ran on 3 threads before and 4 after, so its times do not compare. Gate-level
simulation was not run, and the four-state simulator ran only ``workload``, which passes. The read-back patch in
``eco/`` still applies to these files without fuzz, and on its copy the model tests pass and ``tracking`` and
``workload`` pass in Verilator. Its other runs and its sign-off were not run.

Full windows for the counts
---------------------------

The top's third draw leaves one mutant that is not equivalent, bit 10 of the count of entry 27 in
``g_part[0]``:

.. code-block:: text

   note: survivor 29 (all): rtl/mpic_point_acc.v:75: bit 10 of 'total_count + {7'd0, count}' stuck at 0, in the
         logic of g_part[0].u_part.point_acc.entry[27].total_count

Bit 10 rises only when one partition counts 1,024 symbols of one point in one window, and only ``concentrate``
gives that, for entries 15 and 16. A count that is 1,024 short also reaches the table only through ``n * Tf``
in the update, so it shows only where ``Tf`` is away from 0 when the window closes.

We changed the tests again and not the design. ``concentrate`` keeps its first 1,800 cycles byte for byte and
gets a second part, with every cycle valid, in which every entry gets two planned windows:

* A set window with two or three symbols in each partition, which takes ``Tf`` at least 32 away from 0.
* A full window in which each partition adds 1,024 to 1,030 symbols of the entry's point. Its sums land
  ``Tf`` exactly on -196,608 (entry -1), or one below it (entry -2) where ``Tf`` was positive. A count 1,024
  short adds ``1024 * Tf`` to the update's sum, at least 2^15, so ``Tf`` crosses the edge by two units or more.
  Every symbol of the full window is looked up after the new entry is written, so all of them leave one LSB
  off.

A full window needs 172 cycles of all six lanes of its polarization. X windows close at block phases 0 to 120
only, so two of them fit into one block only for entries 0 to 2 with entries 13 to 15, and the generator
searches for the order in which the last full window closes earliest. The 32 full windows close from cycle
2,068 to 5,292, 3,492 cycles (13.6 blocks) after the part starts. Lanes that no planned window needs carry
points in their guard, or points of entries outside their planned windows, with random errors. The generator
checks ``Tf`` after every planned window, and a new model test checks on the words that the estimator merges
that every entry of every partition reaches a count of 1,024 in one window. With the full windows cut to
1,000 symbols that test fails (1,000 is not at least 1,024).

We checked the part on a scratch copy of the model first. Bit 10 of the count that one partition sends for one
entry was cleared in each of the 256 places in turn, and ``concentrate`` was replayed from cycle 1,800 against
the case files. All 256 differ at the outputs, first at cycles 2,090 to 5,314. The same replay with nothing
cleared differs nowhere.

Every run passes, coverage stays at 100% of lines and branches at both levels, and the draws give:

========== ========= ==================== ===================== ================================================
level      draw      all (of 30)          control (of 20)       survivors after
========== ========= ==================== ===================== ================================================
top        seed 3    29 (28 before)       20 (20)               11
top        default   29 (29)              19 (19)               12, 101
partition  default   30 (30)              19 (19)               92
========== ========= ==================== ===================== ================================================

.. code-block:: text

   29,all,caught,test=concentrate,"rtl/mpic_point_acc.v:75: bit 10 of 'total_count + {7'd0, count}' stuck at 0,
      in the logic of g_part[0].u_part.point_acc.entry[27].total_count (Yosys's $add, pin Y, bit 10 of 11)"
   PASS  mutants      2 of 2 items passed, 2010 s
           note: survivor 11 (all): rtl/mpic_status.v:33: u_status.block_count_q[19] stuck at 0
   SIGNOFF PARTIAL mpic_top (not signed off): 3 passed

The survivors are those of the sections above. ``concentrate`` grows from 1,800 to 5,580 cycles, the twelve
runs from 35,500 to 39,280, and the case files from 25.2 MB to 27.8 MB. ``concentrate`` takes 0.93 s in
Verilator, from 0.48 s on the same machine, and sign-off gives 4.2 s to 5.5 s of simulation for the twelve
runs.

The estimator merges the count into one 14-bit register for all entries. Its bit 13 rises in every full window
(8,192 to 8,240), and bits 11 and 12 already rise in the first part of ``concentrate`` (11,520) and in the large
traps of ``tracking`` (4,096 to 4,400). To raise bit 11 in every entry's own update as well, the full windows
would need 1,280 symbols in each partition, and the last would close at cycle 5,932, 640 cycles later. Bit 12
would need a second large window for every entry. We added neither.

The bench ran on RTL only. Gate-level simulation and the four-state simulator were not run, and ``workload``,
the four-state simulator's run, is unchanged. The read-back patch in ``eco/`` still applies to these files
without fuzz. On its copy the model tests pass and the case files that the copy writes are the same when
written again. The draws with ``--seed 2`` at both levels and ``--seed 3`` of the partition, and sign-off's
bench, coverage and mutant checks of the production configurations, were run afterwards on these files and
leave only the survivors argued above (run record *Release 1.1 release run from a clean checkout*, section
After the call).
