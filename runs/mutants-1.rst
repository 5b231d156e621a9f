Mutants of the bench
====================

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and the benches must
catch 26 and 14 of them. The first run of the top, on the eleven runs of commit 37a117a, caught 26 of 30 and 10 of
20. Its survivors sat in the point accumulators: a window that never restarts, a guard that is ignored, a restart
in the wrong slot, a reset that does not reach an accumulator's clock gate, a partition whose reset is lost, and
one entry matching its neighbour's point.

All of these survived for the same reasons. The test data was stationary, so a window that carries over, or a few
extra cycles in the guard, gives the same mean error and almost the same entries. Accumulation was never switched
off during traffic. Neighbouring points had equal offsets. No run started from a random state, so a register that
lost its reset started from 0 like every other register.

The tests were changed, not the design. A new run, ``tracking``, gives every point an offset of 4 to 6.5 LSB with
opposite signs on points one bit apart, moves the traffic of each point to another partition at every block so
that every partition feeds every entry once in eight blocks, switches accumulation off across a reversal of every
offset, and reads the flip and valid counts throughout. ``workload``, ``gaps`` and ``sym_reset`` carry offsets on
all 32 points, and ``min_resets`` and ``tracking`` start from a random state.

========== ==================== ======================= ===========================
level      all modules (of 30)  control logic (of 20)   run
========== ==================== ======================= ===========================
top        26                   10                      eleven runs, commit 37a117a
top        29                   17                      twelve runs, commit 081d861
partition  27                   17                      eleven runs
partition  30                   18                      twelve runs, commit 081d861
========== ==================== ======================= ===========================

Survivors of the last runs:

======== ========================================================= ===========================================
level    mutant                                                    why it survives
======== ========================================================= ===========================================
top      ``mpic_sram_2p`` write enable inverted                    equivalent in function: the write repeats
                                                                   one edge later with the same data and
                                                                   address, before any read of it
top      restart of entry 1 held for its whole slot                equivalent: the extra restarts fall in the
                                                                   entry's own guard, where it is already 0
part     ``count != 0`` stuck at 1 in an accumulator's add         equivalent: it adds zero sums (power only)
top      one partition's point accumulates in the guard and while  four blocks with accumulation off reach half
         ``acc_en`` is 0                                           of the partition and point pairs
top      one partition's guard ignored                             15 cycles of one partition move an entry by
                                                                   at most 0.3 quarter-LSB a block
part     entry 23's guard shortened to 8 cycles                    3% of one window changes
======== ========================================================= ===========================================

The catch of a lost accumulator reset depends on the random start: the ``min_resets`` seed catches it, and three
of eight other seeds tried did not. A model-level estimate over random partition and entry pairs in ``tracking``
caught a missing partition share, a short window, a missing restart and a wrong point match in 23 or 24 of 24
draws each, but accumulation while ``acc_en`` is 0 only in about 11 of 24 and an ignored guard in 1 or 2. Those two
classes stay weakly tested.
