Bench of the 64 GBd derivative
==============================

The derivative's case files are written at 8 lanes by the generator of its patched copy
(``make build/mpic64/tests/cases/written``). The first attempt stopped in the third part of ``tracking``:

.. code-block:: text

   File "build/mpic64/model/cases.py", line 1422, in update_trap_traffic
   RuntimeError: tracking: a valid update trap cycle has a lane without a symbol

Cause
-----

The two accumulator windows before the update traps use fixed patterns, two groups of three symbols or two pairs
and two single symbols in each partition and cycle. Both fill six lanes. Their cycles lie where the polarization
has no entry in its guard, so at 8 lanes the two lanes left over in each partition had no point that would not
be counted.

Fix
---

The generator was changed, not the design. Above six lanes the pattern windows take four of the spare cycles at
each end of the region (block phases 128 to 135 and 0 to 7 of the next block for X), where the polarization has
one entry in its guard and the lanes left over carry it. That entry is 15 in the first group and 0 in the second,
so each of them takes both of its adds in the other group. At six lanes the generator makes exactly the same
draws as before, and ``make cases-check`` passes against the committed files.

The same change adds the derivative's loop parts for the loop gain at 8 lanes (``phase_step`` at ``kp = 2`` and
``ki = 10``, and ``tracking`` with the loop closed), and checks in ``concentrate`` that no update of entries 15
and 16 passes its window's mean at ``n = 15,360``. These parts exist above six lanes only, and the new checks
were each seen to stop the generator once: ``kp = 1`` in place of 2 leaves 0.168 rad of residual phase 150 cycles
after the step, a leak of 13 passes the mean in the first full window, and a channel phase of 0.1 rad in
``tracking`` locks the loop falsely at 0.35 rad.

Results
-------

Sign-off was run on both derivative configurations with ``--only lock,design,bench`` and then with ``--only
bench,coverage,mutants`` at 4 threads each:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 41 s
   figures: bench_line_gbd=64
   SIGNOFF PARTIAL mpic64_top (not signed off): 3 passed
   PASS  mutants      2 of 2 items passed, 708 s
           note: survivor 12 (all): .../mpic64/rtl/mpic_sram_2p.v:15: g_part[2].u_part.delay_line.slice[1].bank_a.write_enable inverted
           note: survivor 101 (control): .../mpic64/rtl/mpic_point_acc.v:49: g_part[6].u_part.point_acc.slot_start_summed stuck at 1 in
                 'slot_onehot[t] & slot_start_summed', in the logic of g_part[6].u_part.point_acc.entry[1].restart
   PASS  mutants      2 of 2 items passed, 199 s
           note: survivor 92 (control): .../mpic64/rtl/mpic_point_acc.v:51: 'count != 4'd0' stuck at 1, in the logic of point_acc.entry[7].add
   SIGNOFF PARTIAL mpic64_part (not signed off): 3 passed

=============== ========== ================ ================ =================== ===================
configuration   runs       lines            branches         mutants, all        mutants, control
=============== ========== ================ ================ =================== ===================
``mpic64_top``  12 pass    590 of 590       220 of 220       29 of 30 (1 equiv.) 19 of 20
``mpic64_part`` 12 pass    231 of 231       49 of 49         30 of 30            19 of 20
=============== ========== ================ ================ =================== ===================

The table write keeps its edge at 8 lanes. A scratch copy of the model with the write one edge late changed 530
and 593 bytes of the expected X and Y outputs of ``concentrate``, and 220 and 237 of ``workload``, so the bench
would see such a move in both runs.

Coverage keeps the top's two exclusions of the production configuration, and no exclusion was added. The three
survivors are those of the default draw at 6 lanes (run record *Guard and acc_en traps*), and none of them depends
on the lane count:

========== ============================================ =============================================================
level      mutant                                       why no output can change
========== ============================================ =============================================================
top        write enable of bank A of slice 1 inverted   with ``scan_en`` 0 the bank is written at the odd edge that
                                                        follows, at the same address ``phase[7:1]`` and from its
                                                        write register, which loads only at even phases. The word is
                                                        first read about 250 edges later
top        restart of entry 1 held for its whole slot   the extra restarts fall in phases 9 to 15, inside the entry's
                                                        own guard, where the accumulator is already 0 and adds nothing
part       ``count != 0`` stuck at 1 in the add of      the cycle's sums come from the same match bits as its count,
           entry 7                                      so a count of 0 adds sums of 0 (power only)
========== ============================================ =============================================================

Other draws
-----------

The draws with ``--seed 2`` and ``--seed 3`` were run afterwards at both levels (``signoff run
signoff/NAME.toml --only mutants --seed N``, each into a folder of its own), and all four pass their bars:

========== ========= ======================================================================================
level      draw      survivors
========== ========= ======================================================================================
top        seed 2    15, reset value of ``write_address[6]`` in ``g_part[0]``; 109, reset of ``write_b``
                     lost in ``g_part[3]``
top        seed 3    0, ``reset_n`` stuck at 1 in ``~reset_n`` of the clock gate of ``point_acc.entry[13]`` in
                     ``g_part[3]``; 12, ``block_count_q[19]`` stuck at 0
partition  seed 2    99, ``~block_phase[0]`` stuck in the gate of bank A's write register; 102,
                     ``count != 0`` stuck at 1 in entry 6; 106, ``write_b`` stuck at 1
partition  seed 3    9, ``read_enable`` of one bank A macro stuck at 1; 10, reset of table entry 26 lost
========== ========= ======================================================================================

Every survivor but top 0 is one that *Guard and acc_en traps* argues at 6 lanes, with the same mutant in the
same draw, and top 12 is the block counter's bit 19, which no run can reach. Top 0 was new. Without the reset
in its gate's enable, entry 13's accumulator in ``g_part[3]`` is cleared in reset only if a restart or an add
opens its gate during the reset, and otherwise it carries its word into the first window after the reset.

Lost reset in an accumulator's gate
-----------------------------------

No run caught top 0 for two reasons, found with probes on a copy of the 8-lane RTL with the mutant written in by
hand. Every reset had valid traffic up to it, and the sums of the cycle three before ``rst_sym_n`` falls reach
the accumulators at the partition's first edge in reset. Where that cycle holds a symbol of point 13 in
partition 3, the add opens the gate and the reset clears the word anyway, which is what happened at the reset of
``tracking`` (578 symbols) and the first one of ``sym_reset``. Where the word did survive, in the other resets of
``sym_reset`` and ``min_resets``, it held at most about 200 symbols (a sum of at most 582), which moves the
first update by about 0.15 quarter-LSB, below what the entry's rounding shows.

``tracking`` therefore ends with a fourth part. For 236 cycles every symbol that falls in a window still open at
the reset carries an error of -8, with 1,024 symbols of entry 13 in each partition and 24 or more (32 at 8 lanes)
in each of the 29 other open windows. The input goes idle three cycles before ``rst_sym_n`` falls, and the reset
is held for its shortest length of 30 cycles, alone. The first block after it has error 0 on every valid symbol,
so its update must leave every ``Tf`` at 0, where entry 13's word alone would take the entry to -2, and the next
block brings every ``Tf`` exactly to the rounding edge, where any word left over moves its entry. The case
files are regenerated by ``model/cases.py``, and ``tracking`` grows from 8,600 to 9,500 cycles.

The mutant, written in by hand, fails ``tracking`` at 6 and at 8 lanes at cycle 8953, the first output after the
reset, and sign-off's own mutant binary fails there too. On the real RTL every run passes in sign-off's bench of
``mpic_top``, ``mpic_top_readback`` and ``mpic64_top``. The top's ``--seed 3`` draws again, each
``signoff run signoff/NAME.toml --only mutants --seed 3 -j 4`` into a folder of its own:

======================= ====== ============================ ==================================
configuration           result survivors                    caught
======================= ====== ============================ ==================================
``mpic64_top``          PASS   12 (``block_count_q[19]``)   96.7%, before 93.3% with 0 and 12
``mpic_top``            PASS   11 (``block_count_q[19]``)   96.7%
``mpic_top_readback``   PASS   11 (``block_count_q[19]``)   96.7%
======================= ====== ============================ ==================================

The only survivor left in these draws is the block counter's bit 19.

Not checked
-----------

The bench ran on RTL only here, so gate-level simulation and the four-state simulator were not run in these
``--only`` runs. Both ran in the derivative's whole sign-off runs (*First pass of the 64 GBd derivative*), and
on the longer ``tracking`` in the release 1.2 call. The bench runs the loop's 13 cycles of delay. The 18-cycle
loop is run in the model only (``LoopDelayTest``, *Chinchilla-MPIC specification*, section Phase loop gain at 8
lanes).
