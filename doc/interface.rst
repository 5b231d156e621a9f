Chinchilla-MPIC interface
=========================

This is what the equalizer, the demapper, software and chip integration see of Chinchilla-MPIC. Formats, latencies
and the timing of every internal step are in *Chinchilla-MPIC specification*. Widths are for ``LANES = 6``. The
64 GBd derivative has the same ports, registers and cycles at ``LANES = 8``: 64 lanes of each polarization, so
``sym_in_x`` and ``sym_in_y`` are 768 bits wide and ``sym_out_x`` and ``sym_out_y`` 1,024, each partition's
symbol ports a third wider, ``stat_flips`` still 5 bits, and ID reads ``0x4D504908``.

Top ports
---------

=================== ===== ======= ====== ===================================================================
port                dir   width   edge   function
=================== ===== ======= ====== ===================================================================
``clk_sym``         in    1       north  symbol clock, 1.0 GHz
``rst_sym_n``       in    1       north  symbol-domain reset, active low, asynchronous assertion
``sym_in_valid``    in    1       west   the whole cycle of ``sym_in_x`` and ``sym_in_y`` is valid
``sym_in_x``        in    576     west   48 X symbols, 12 bits each
``sym_in_y``        in    576     west   48 Y symbols, 12 bits each
``sym_out_valid``   out   1       east   ``sym_in_valid`` of 264 cycles earlier
``sym_out_x``       out   768     east   48 X output lanes, 16 bits each
``sym_out_y``       out   768     east   48 Y output lanes, 16 bits each
``apb_pclk``        in    1       north  APB clock, 100 MHz, asynchronous to ``clk_sym``
``apb_presetn``     in    1       north  APB-domain reset, active low, asynchronous assertion
``apb_psel``        in    1       north  APB3 select
``apb_penable``     in    1       north  APB3 enable
``apb_pwrite``      in    1       north  APB3 write
``apb_paddr``       in    12      north  byte address; bits 1:0 are ignored
``apb_pwdata``      in    32      north  write data
``apb_prdata``      out   32      north  read data, valid in the access phase
``apb_pready``      out   1       north  always 1 (no wait states)
``apb_pslverr``     out   1       north  error response, valid in the access phase
``test_mode``       in    1       north  0 in function, 1 in scan test
``scan_en``         in    1       north  scan shift enable
``scan_in``         in    17      north  chain inputs; 0 to 15 on ``clk_sym``, 16 on ``apb_pclk``
``scan_out``        out   17      north  chain outputs
=================== ===== ======= ====== ===================================================================

``sym_in_valid`` qualifies a whole cycle of both polarizations. Input data in invalid cycles is ignored.
``sym_out_x`` and ``sym_out_y`` change only in cycles in which ``sym_out_valid`` is 1 and hold the last valid
cycle's lanes otherwise. In ``func`` mode ``test_mode`` and ``scan_en`` must be 0, and ``scan_out`` is then
undefined.

The first cycle accepted after ``rst_sym_n`` rises is the one sampled at the fifth rising edge of ``clk_sym`` at
which ``rst_sym_n`` is high (``n_run`` in the specification). Cycles offered earlier are discarded and never
marked valid at the output, so the equalizer may drive traffic through the reset.

Partition ports (``mpic_part``)
-------------------------------

The partition is placed as eight copies. Every input is registered next to its pin, and every output comes from a
register. The pin edges are those of the copies in the north row, whose spine edge is south.

=================== ===== ======= ==================== ======================================================
port                dir   width   edge                 function
=================== ===== ======= ==================== ======================================================
``clk_sym``         in    1       south, centre        symbol clock
``rst_sym_n``       in    1       south                synchronous reset from the top's reset tree
``sym_in_valid``    in    1       west, south half     valid of the cycle
``sym_in_x``        in    72      west, south half     ``LANES`` X symbols
``sym_in_y``        in    72      west, south half     ``LANES`` Y symbols
``sym_out_x``       out   96      east, north half     ``LANES`` X output lanes
``sym_out_y``       out   96      east, north half     ``LANES`` Y output lanes
``blk_start``       in    1       south                phase 0 of the block, beside the symbols of that cycle
``loop_pd``         out   13      south                sum of the partition's phase errors
``loop_cos``        in    8       south                rotator cosine, unity at 64
``loop_sin``        in    8       south                rotator sine
``acc_data``        out   12      south                point sums, four words in each entry's slot
``tbl_wr_en``       in    1       south                table write strobe
``tbl_wr_index``    in    5       south                entry index ``16 * pol + point``
``tbl_wr_i``        in    8       south                entry I, quarter-LSB
``tbl_wr_q``        in    8       south                entry Q, quarter-LSB
``cfg_cancel_en``   in    1       south                subtract the entries
``cfg_acc_en``      in    1       south                accumulate errors
``stat_flips``      out   5       south                lanes whose second decision differs from the first
``test_mode``       in    1       south                scan test
``scan_en``         in    1       south                scan shift enable
``scan_in``         in    16      south                chain inputs
``scan_out``        out   16      south                chain outputs
=================== ===== ======= ==================== ======================================================

A table write takes effect in the partition's copy two edges after the top's broadcast register drives it, and a
lookup of that entry in the cycle of the write still takes the old entry.

APB registers
-------------

Every register is 32 bits at a word address. Unused bits read as 0, and writes to them are ignored. ``apb_pready``
is always 1, so every access takes the two cycles of APB3. ``apb_prdata`` and ``apb_pslverr`` are decoded from
the registers as they stand during the access phase, and ``apb_prdata`` is 0 on a write.

========= ============== ====== ==================================================================
address   name           access fields
========= ============== ====== ==================================================================
0x000     ID             RO     ``0x4D504900 + LANES``
0x004     CTRL           RW     [0] ``cancel_en`` (1), [1] ``acc_en`` (1), [2] ``loop_en`` (1)
0x008     LOOP           RW     [3:0] ``kp`` (4), [11:8] ``ki`` (12)
0x00C     EST            RW     [1:0] ``leak_sel`` (0); the leak is ``14 + leak_sel``
0x010     STATUS         RO     [0] ``sym_reset``, [1] ``cfg_pending``, [2] ``snap_valid``
0x020     VALID_COUNT    RO     snapshot of ``valid_count``
0x024     FLIP_COUNT     RO     snapshot of ``flip_count``
0x028     BLOCK_COUNT    RO     snapshot of ``block_count``
0x02C     PHASE          RO     [23:0] snapshot of ``phi``
0x030     FREQ           RO     [23:0] snapshot of ``nu``
========= ============== ====== ==================================================================

Reset values are in parentheses. STATUS bits:

* ``sym_reset`` is the APB side's synchronized copy of the symbol domain's busy flag. At the rated clocks it is 1
  from the second or third APB edge after ``rst_sym_n`` falls until the first or second APB edge after the first
  cycle is accepted.
  ``cfg_pending`` rises one APB cycle after ``sym_reset`` and stays 1 until the reload has landed.
* ``cfg_pending`` is 1 while a configuration transfer is pending or in flight, that is while ``pend`` is set or the
  synchronized acknowledge differs from ``req``. Once it reads 0 after a write, the symbol domain runs with the
  written values, unless a symbol reset has begun.
* ``snap_valid`` is 1 once a snapshot has arrived since the APB reset.

Table read-back registers
~~~~~~~~~~~~~~~~~~~~~~~~~

The map above is the whole map of the base revision, and release 1.0's production revision has the same one. In
release 1.1 the production revision adds a read-back of the interference table through two registers at
addresses that the base leaves unmapped. Every other register is the same in both revisions, and ID does not
change.

========= ============== ====== ==================================================================
address   name           access fields
========= ============== ====== ==================================================================
0x014     TBL_SEL        RW     [4:0] ``tbl_sel`` (0), entry index ``16 * pol + point``
0x034     TBL_ENTRY      RO     [7:0] ``entry_i``, [15:8] ``entry_q``, [20:16] ``entry_index``,
                                [24] ``fresh``, all from the snapshot
========= ============== ====== ==================================================================

TBL_SEL is a configuration register like CTRL, LOOP and EST. A write lands in the APB register and reads back at
once, and the configuration transfer carries it to the symbol domain, where it becomes the applied index. A read of
TBL_SEL answers with the APB register's value at any time, during a symbol reset as well.

TBL_ENTRY is a snapshot register like VALID_COUNT to FREQ, and comes from the same block-start edge as they do. It
shows a capture register at the top that holds the selected entry as the top last broadcast it to the partitions'
table copies. ``entry_i`` and ``entry_q`` have the format of ``tbl_wr_i`` and ``tbl_wr_q`` (8-bit two's complement
in quarter-LSB), ``entry_index`` is the index of the entry that they belong to, and ``fresh`` is 1 when that entry
was broadcast after the applied index took effect. Like the other snapshot registers, TBL_ENTRY reads 0 until a
snapshot has landed since the APB reset. The edges of the capture and of the snapshot are given in *Chinchilla-MPIC
specification*, section Table read-back.

To read an entry, software writes its index to TBL_SEL, waits until STATUS reads ``cfg_pending`` 0, and then reads
TBL_ENTRY until ``fresh`` is 1 and ``entry_index`` equals TBL_SEL. For every entry, a snapshot that passes is
taken less than two blocks (512 ``clk_sym`` cycles) after the index is applied, and lands a few APB cycles later. It shows the entry as the estimator updated it in the block before the snapshot, except for entries 30 and
31, whose update is broadcast early in the next block, so the snapshot shows their update of one block earlier.

Software tells the revisions apart by a read of TBL_SEL. The production revision answers it without error at any
time outside an APB reset, and the base answers PSLVERR. A read of TBL_ENTRY is no probe, because both revisions
answer it with PSLVERR during a symbol reset.

Responses
~~~~~~~~~

============================================================== ==========================================
access                                                         response
============================================================== ==========================================
read of ID, CTRL, LOOP, EST or STATUS                          the value, no error
read of a snapshot register, ``sym_reset`` 0                   the last complete snapshot, no error
read of a snapshot register, ``sym_reset`` 1                   PSLVERR, read data 0
write of CTRL, LOOP or EST, ``sym_reset`` 0                    written, a transfer is made pending
write of CTRL, LOOP or EST, ``sym_reset`` 1                    PSLVERR, nothing changes
write of ID, STATUS or a snapshot register                     PSLVERR, nothing changes
read or write of any other address                             PSLVERR, read data 0, nothing changes
============================================================== ==========================================

The table above holds in both revisions. In the production revision 0x014 and 0x034 no longer count as other
addresses, and the two revisions answer them as follows.

===================================== ============================ ===========================================
access                                base revision                production revision
===================================== ============================ ===========================================
read of TBL_SEL                       PSLVERR, read data 0         the value, no error, also while
                                                                   ``sym_reset`` is 1
write of TBL_SEL, ``sym_reset`` 0     PSLVERR, nothing changes     written, a transfer is made pending
write of TBL_SEL, ``sym_reset`` 1     PSLVERR, nothing changes     PSLVERR, nothing changes
read of TBL_ENTRY, ``sym_reset`` 0    PSLVERR, read data 0         the last complete snapshot, no error
read of TBL_ENTRY, ``sym_reset`` 1    PSLVERR, read data 0         PSLVERR, read data 0
write of TBL_ENTRY                    PSLVERR, nothing changes     PSLVERR, nothing changes
===================================== ============================ ===========================================

Accesses that meet
~~~~~~~~~~~~~~~~~~

A write while a configuration transfer is in flight. The write lands in the APB register at once and reads back
at once. The transfer in flight completes with the older values, and the write's values follow in the next
transfer, so the symbol domain always ends with the last values written. Several writes during one transfer
collapse into one later transfer.

A write in the APB cycle in which a transfer starts. The transfer carries the values from before the write, and
``pend`` stays set, so the write's values follow.

A status read while the counters move. The read returns the snapshot registers, which change only when a whole
snapshot lands at an APB edge. All five snapshot registers come from the same ``clk_sym`` edge, the start of a
block. A read in the access cycle of a snapshot landing returns the older snapshot.

A table write to an entry that a lane looks up in the same cycle. The lookup takes the old entry and the next
cycle's lookup the new one. The specification gives the edge of every write, so which symbols see which entry is
fixed.

An access while the symbol domain is in reset. Accesses that need the symbol domain (configuration writes and
snapshot reads) answer PSLVERR while ``sym_reset`` is 1 and change nothing. The APB registers keep their values
through a symbol reset, and are sent again once it ends. Reads of ID, CTRL, LOOP, EST and STATUS answer normally.

An access while the APB domain is in reset. The APB side ignores the bus until ``apb_presetn`` has left its
synchronizer, and ``apb_pslverr`` and ``apb_prdata`` are 0 meanwhile. The first access after the reset is
answered normally. An access whose access phase comes after ``apb_presetn`` has left its synchronizer is answered
normally, whatever the cycle of its setup phase.

Both resets at once. The configuration transfer after them carries the reset values. Writes are refused with
PSLVERR until the symbol reset has ended. Resets that overlap must be asserted together for at least the shortest
``rst_sym_n`` pulse, and resets that do not must lie at least that long apart (*Chinchilla-MPIC specification*,
section Resets).

The production revision adds the cases below, in which a TBL_SEL write, the capture of the selected entry and the
snapshot meet each other or a reset. In the base revision both addresses answer PSLVERR in every one of them.

A TBL_SEL write while a configuration transfer is in flight, or in the APB cycle in which one starts. TBL_SEL
meets the transfer exactly as CTRL, LOOP and EST do in the first two cases, because one transfer carries all four
registers. The symbol domain ends with the last index written, and a transfer that follows a write of another
register carries the index unchanged.

A TBL_SEL write against a capture in flight. The new index takes effect at the ``clk_sym`` edge at which its
transfer lands, and ``fresh`` is 0 from that edge. A capture at that same edge still compares the old index, so it
may take the old index's entry, and the capture register then holds the old ``entry_index`` with ``fresh`` 0.
From the next edge on only the new index is captured, and its first capture sets ``fresh``. A transfer whose
index equals the applied one, after a write of CTRL alone or a write of TBL_SEL with its own value, leaves
``fresh`` as it is.

A TBL_SEL write while a snapshot is in flight. The snapshot carries the capture register as it stood before its
block-start edge, so it lands with the old ``entry_index`` and ``fresh`` while TBL_SEL already reads the new
value. A transfer that lands at a block-start edge is seen only by the next snapshot, and no capture falls on a
block-start edge. Comparing ``entry_index`` with TBL_SEL rejects these old snapshots, except when TBL_SEL is
written back to an index that it held less than about two blocks before. A snapshot taken before the first of
those writes can then still be the last one landed, and it shows that index with ``fresh`` 1 and an older entry.
Software that needs the entry broadcast after its last write reads BLOCK_COUNT once ``cfg_pending`` is 0, and
takes TBL_ENTRY only after BLOCK_COUNT has changed twice since.

A symbol reset against the read-back. TBL_SEL keeps its value in the APB register and reads back normally, and a
TBL_SEL write or a TBL_ENTRY read answers PSLVERR while ``sym_reset`` is 1. The applied index on the symbol side
and the capture register are cleared, and TBL_SEL is reloaded with the rest of the configuration once the reset
ends, whatever state a transfer in flight had reached. The first snapshot after the reset, taken at the first
accepted cycle, reads 0 in every field of TBL_ENTRY, and later snapshots show ``fresh`` 1 once the reloaded index
has been captured. Until that first snapshot has landed, TBL_ENTRY still shows the last snapshot from before the
reset. It lands before ``cfg_pending`` can read 0 after the reload, so software that waits for ``cfg_pending`` 0,
as it does to read an entry, never takes the old value.

An APB reset against the read-back. TBL_SEL returns to 0 with the other APB registers, and the reset values are
sent once. A transfer in flight when the reset begins lands first, as it was sent, and may itself change the
applied index and clear ``fresh``. The applied index becomes 0 when the transfer of the reset values lands, which
clears ``fresh`` unless the applied index is 0 by then. The capture register keeps working on the symbol side
meanwhile. TBL_ENTRY, like every snapshot register, reads 0 until a snapshot has landed after the reset.

Both resets at once, against the read-back. TBL_SEL, the applied index and the capture register all return to 0,
and the transfer after the resets carries index 0, which leaves ``fresh`` alone. TBL_SEL reads 0 as soon as the
APB reset has ended. TBL_SEL writes and TBL_ENTRY reads answer PSLVERR until the symbol reset has ended, and
TBL_ENTRY then reads 0 until a snapshot lands. The first capture of entry 0 after the resets sets ``fresh``.
