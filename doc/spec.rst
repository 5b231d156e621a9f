Chinchilla-MPIC specification
=============================

Chinchilla-MPIC cancels multipath interference on a dual-polarization DP-16QAM line. Every cycle of ``clk_sym``
(1.0 GHz) it takes 64 symbols of each polarization (X and Y) from the equalizer, removes the residual carrier
phase with one joint phase loop, decides each symbol, subtracts a per-point interference estimate that is learned
over 256-cycle blocks, decides again, and hands the corrected symbols with their new decisions to the demapper at a
fixed latency. There is no backpressure in either direction.

The work is split into eight copies of one hardened partition (``mpic_part``) and a top level (``mpic_top``).
Each partition owns ``LANES`` lanes of each polarization: it rotates, decides, accumulates errors per point and
delays one block of symbols in six SRAMs. The top owns the input and output register banks, the joint phase loop,
the table estimator, the APB3 register file and the status counters.

This document is exact about formats and cycles, because the reference model (``model/``) and the testbench
(``tb/``) are written from it. The APB registers and every port are listed in *Chinchilla-MPIC interface*.

Release 1.1 adds a read-back of the interference table to the production revision's top, which section Table
read-back describes. Every other section holds for both revisions. Release 1.2 adds a derivative at ``LANES = 8``
for the 64 GBd line, whose own figures are in section 64 GBd derivative.

Size parameter
--------------

``LANES`` is the number of lanes of each polarization in one partition, and may be set from 6 to 8. The line
rate is ``8 * LANES`` symbols of each polarization per ns. At the first synthesis the partition came to 25,022
cells at 6 lanes, 28,121 at 7 and 31,257 at 8, against the estimate of 26,000, so ``LANES`` is 6 and the design
carries a 48 GBd line. The parameter has the same default in ``mpic_part`` and ``mpic_top``, and the top
instantiates the partition without an override. Widths below are given for ``LANES = 6`` where a number is
needed.

========================== ============================ ==========
quantity                   formula                      LANES = 6
========================== ============================ ==========
lanes per polarization     ``N = 8 * LANES``            48
partition lanes in total   ``2 * LANES``                12
top symbol input bus       ``12 * N`` per polarization  576
top symbol output bus      ``16 * N`` per polarization  768
delay-line word            ``24 * LANES`` of 192 bits   144
========================== ============================ ==========

As placed, the design holds about 345,500 cells, far more than the requirements' estimate of 220,000, although
``LANES`` is at its minimum. The synthesized logic is close to the estimate (8 x 24,712 + 15,847 = 213,500); the
rest is what the layout adds. Each partition copy counts 35,528 placed cells and the top 61,312, fill and decap
left out, on the routed layouts of the clean rebuild (``scripts/cell_origin.py``):

=============================== ================ ================
cells                           ``mpic_part``    ``mpic_top``
=============================== ================ ================
from synthesis                  24,712           15,847
taps                            2,470            10,408
tie cells                       513              50
clock tree                      339              595
hold repair                     1,898            3,587
repeaters on long nets          34               27,091
port buffers                    203              1,117
other timing repair             5,359            2,617
=============================== ================ ================

At the top most of the added cells are repeaters on the symbol buses, 1,152 input bits over up to 400 um from
the input bank to the far partitions and 1,536 output bits along the lanes to the east margin, and the taps of
a core that is mostly spine, lanes and channels. Nothing is added or left out to move the count.

Data formats
------------

A symbol is 12 bits: I in bits 11:6 and Q in bits 5:0, each a 6-bit two's complement number (-32 to 31). The
nominal 16QAM levels are -24, -8, +8 and +24.

The slicer maps a 6-bit value ``v`` to a level index ``idx(v) = {~v[5], v[4]}``, that is 0 for -32..-17, 1 for
-16..-1, 2 for 0..15 and 3 for 16..31. The level of index ``i`` is ``lvl(i) = 16 * i - 24``. A decided point is
4 bits, ``{idx(I), idx(Q)}``, so point 0 is (-24, -24) and point 15 is (+24, +24).

The decision error of one component is ``v - lvl(idx(v))``. It always lies in -8..+7 and is carried as a 4-bit
two's complement number.

An output lane is 16 bits: corrected I in bits 15:10, corrected Q in 9:4 and the new decision in 3:0.

Lane ``k`` of a bus of ``W``-bit lanes sits in bits ``[W*k+W-1 : W*k]``. Partition ``p`` takes lanes
``LANES*p`` to ``LANES*p + LANES - 1`` of both polarizations. P0 to P3 form the north row from west to east and
P4 to P7 the south row.

Table entries are signed 8-bit numbers in quarter-LSB units (-128 to 127, that is -32 to +31.75 LSB). Entry
index ``t`` is ``16 * pol + point``, with ``pol`` 0 for X and 1 for Y.

Notation
--------

Edge ``m`` is the m-th rising edge of ``clk_sym``. "Register R at ``m``" is the value that R holds after edge
``m``. A symbol cycle is named by the edge ``n`` at which the top's input bank samples ``sym_in_*``. Every
pipeline step below is given as the edge, counted from ``n``, at which a register takes the value.

``sat6(x)`` clamps to -32..31, ``sat8(x)`` to -128..127. ``a >>> b`` is an arithmetic shift right, which rounds
toward minus infinity. Rounding is always done by adding half an output LSB and then shifting.

Symbol path and latency
-----------------------

The latency from ``sym_in_*`` to ``sym_out_*`` is exactly 264 cycles: the symbol sampled at edge ``n`` is on
``sym_out_x`` and ``sym_out_y`` after edge ``n + 264``, and ``sym_out_valid`` at ``n + 264`` equals the accepted
valid of cycle ``n``.

============ ============== ===============================================================================
edge         level          register and function
============ ============== ===============================================================================
n            top            input bank: ``valid = sym_in_valid & run``; symbols loaded only when valid
n + 1        partition      input register: valid always, symbols only when the valid being loaded is 1
n + 2        partition      products ``xI*c``, ``xQ*s``, ``xI*s``, ``xQ*c`` per lane (gated by valid)
n + 3        partition      rotated symbol ``y`` (gated by valid)
n + 4        partition      decision, errors, phase error; write register of the bank written at ``n + 5``
n + 5        partition      per-point sums and counts; phase partial sums; SRAM write
n + 6        partition      ``loop_pd``; point accumulators updated
n + 260      partition      SRAM read of the word written at ``n + 5``
n + 261      partition      delay register ``D0``: ``y`` of cycle ``n``
n + 262      partition      lookup register ``D1``: ``y``, first decision ``p1``, table entry
n + 263      partition      output register ``D2``: corrected symbol and new decision (``sym_out_*`` pins)
n + 264      partition      ``stat_flips``
n + 264      top            output bank: ``sym_out_valid``; symbols loaded only when that valid is 1
============ ============== ===============================================================================

The valid bit moves through the input stages every cycle, and the data registers of a stage load only when the
valid that is loaded beside them is 1. Otherwise they keep their old value. The delay line is written every cycle,
and the output side from ``D0`` to ``D2`` runs every cycle, so an invalid cycle carries stale data at a fixed
latency. The output bank at the top loads only in valid cycles, so ``sym_out_x`` and ``sym_out_y`` hold the last
valid cycle's symbols while ``sym_out_valid`` is 0.

Rotator
~~~~~~~

Each lane rotates its symbol ``x`` by the loop's correction ``(c, s)``, two signed 8-bit numbers with unity at 64:

.. code-block:: text

   yI = sat6((xI*c - xQ*s + 32) >>> 6)
   yQ = sat6((xI*s + xQ*c + 32) >>> 6)

The four products are registered at ``n + 2`` (each fits 13 bits) and ``y`` at ``n + 3``. The coefficients used
for cycle ``n`` are those that the coefficient registers hold at ``n + 1``. With ``(c, s) = (64, 0)`` the rotator
passes ``x`` unchanged.

Decision and phase detector
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``n + 4`` each lane registers its point ``p = {idx(yI), idx(yQ)}``, its errors ``eI = yI - lvl(idx(yI))`` and
``eQ``, and its phase error

.. code-block:: text

   pe = yQ * (lvl(idx(yI)) / 8) - yI * (lvl(idx(yQ)) / 8)      (0 when the cycle is invalid)

``lvl / 8`` is one of -3, -1, 1 and 3, and ``y`` lies within 8 of its point, so ``pe`` lies in -48..48. It is
carried in 9 bits. ``pe`` is the imaginary part
of ``y`` times the conjugate of the decided point, divided by 8, and is positive when ``y`` lies
counter-clockwise of its point.

At ``n + 5`` the ``2 * LANES`` phase errors are added in partial sums, and at ``n + 6`` the partition's total
leaves on ``loop_pd`` (13 bits). An invalid cycle adds nothing.

Delay line
~~~~~~~~~~

The delay line holds one 256-cycle block in six ``fakeregfile_128x64`` two-port macros, grouped as bank A (three
macros) and bank B (three macros). A word is ``{y of the Y lanes, y of the X lanes}``: X lane ``k`` in bits
``[12k+11:12k]`` and Y lane ``k`` in bits ``[12*LANES + 12k + 11 : 12*LANES + 12k]``. Macro ``m`` of a bank holds
word bits ``[64m+63:64m]``. With ``LANES`` below 8 the upper bits are written as 0 and never read.

A free-running 8-bit count ``w`` steps every cycle. At SRAM write edge ``n + 5`` the bank ``w[0]`` (0 is A) is
written at address ``w[7:1]``, and the other bank is read. Bank A is written only at even counts and read only at
odd ones, so no macro is read and written at one edge. The word written at ``n + 5`` is read at ``n + 260`` and
registered in ``D0`` at ``n + 261``. Each bank has its own write register, loaded at ``n + 4`` from ``y`` only in
the cycles in which that bank is written next. All SRAM inputs come straight from registers.

In ``shift`` mode (``scan_en`` high) every SRAM write and read enable is held off.

Output side
~~~~~~~~~~~

At ``n + 262`` each lane registers its delayed ``y``, the first decision ``p1 = {idx(yI), idx(yQ)}`` and the table
entry ``(TI, TQ) = table[16 * pol + p1]`` from the partition's own copy, or ``(0, 0)`` when ``cfg_cancel_en`` is
0. At ``n + 263`` it registers

.. code-block:: text

   zI = sat6((4*yI - TI + 2) >>> 2)
   zQ = sat6((4*yQ - TQ + 2) >>> 2)
   p2 = {idx(zI), idx(zQ)}

and drives ``{zI, zQ, p2}`` on its output lane. At ``n + 264`` the partition drives ``stat_flips``, the number of
its ``2 * LANES`` lanes whose ``p2`` differs from ``p1``, for every cycle, valid or not. A table copy that is
written at edge ``m`` is first seen by the lookup register at ``m + 1``, so a lookup in the same cycle as a write
to its entry takes the old entry.

Block timing
------------

Cycles are counted in blocks of 256. Each symbol cycle ``n`` has a block phase ``beta(n)`` in 0..255, with
``beta(n + 1) = beta(n) + 1`` modulo 256. The first cycle that the input bank accepts after ``rst_sym_n`` ends,
``n_run`` (see *Resets*), has phase 0, and blocks are numbered from 0 there. The top drives ``blk_start`` so that
the partition's input register holds 1 exactly at the edges ``n + 1`` with ``beta(n) = 0``, beside the symbols of
that cycle.

Each of the 32 table entries ``t`` has a slot, the eight phases ``8t`` to ``8t + 7``. Entry ``t``'s window in
block ``b`` is the 240 cycles before its slot, from phase ``8t + 16`` of block ``b - 1`` to phase ``8t - 1`` of
block ``b``. The 16 phases ``8t`` to ``8t + 15`` are the guard, in which nothing is accumulated for ``t``.
``n_t(b)`` denotes the cycle of phase ``8t`` in block ``b``, that is ``n_run + 256*b + 8t``.

Point accumulators
------------------

Each partition has, for each entry ``t``, an I sum and a Q sum of the errors of its own lanes of that
polarization that decided point ``t mod 16`` in valid cycles (16 bits each, two's complement) and a count of those
symbols (11 bits). At ``n + 5`` the partition registers, per entry, the sums of ``eI`` and ``eQ`` and the count of
the cycle's matching valid lanes. At ``n + 6`` each accumulator ``t`` is updated from the phase of cycle ``n``:

============================================ =====================================================================
condition                                    action
============================================ =====================================================================
``beta(n) = 8t``                             the three words move to the send register, and the accumulator is 0
``beta(n)`` in the guard (``8t+1..8t+15``)   no change (the accumulator stays 0)
otherwise, with ``cfg_acc_en`` 1             the cycle's sums and count are added
otherwise                                    no change
============================================ =====================================================================

A full window holds at most ``240 * LANES`` symbols with errors of at most 8 in magnitude, so ``|S| <= 15,360``
and the count is at most 1,920. Neither word can overflow, so no saturation is built. The clock gate of an
accumulator opens for a valid matching lane outside the guard, for its slot strobe and during reset.

The send register leaves on ``acc_data`` as four 12-bit words. With ``A = {5'b0, count[10:0], SQ[15:0],
SI[15:0]}`` (48 bits), the partition drives word ``j`` (``A[12j+11:12j]``) at edge ``n_t(b) + 7 + j`` for
``j = 0..3``. In the other four cycles of each slot ``acc_data`` is 0.

Joint phase loop
----------------

The loop keeps a phase ``phi`` and a frequency ``nu``, each 24 bits, with a full turn at 2^24, and the gains
``kp`` and ``ki`` (0..15) and ``loop_en`` of the configuration.

============ ============ ===============================================================================
edge         level        register and function
============ ============ ===============================================================================
n + 6        partition    ``loop_pd`` of cycle ``n``
n + 7        top          capture of the eight ``loop_pd``
n + 8        top          merge ``E``, the sum of the eight (16 bits)
n + 9        top          gains ``prop = (E * 64) >>> kp`` and ``integ = (E * 64) >>> ki`` (24 bits)
n + 10       top          accumulate: ``nu' = nu - integ`` and ``phi' = phi + nu - prop``, modulo 2^24
n + 11       top          ``(c, s)`` from the table below, indexed by ``phi[23:16]``
n + 12       top          broadcast register beside each pair of partitions
n + 13       partition    ``loop_cos``, ``loop_sin`` input register
n + 14       partition    rotator coefficient registers
============ ============ ===============================================================================

The accumulate step is one cycle: ``phi`` and ``nu`` are updated together from their old values. When
``loop_en`` is 0 both hold. A symbol that enters the rotator's input register at ``n + 1`` therefore moves every
rotator's coefficients at ``n + 14``, 13 cycles later against the requirement of 18, and the first symbol rotated
by the new coefficients is the one sampled at ``n + 13``. The five spare cycles are kept for wire stages that the
layout may prove necessary. Equivalently, the coefficients used for cycle ``n`` are ``cs(phi at n - 3)``.

Every register of the loop, in both levels, is reset to zero, and the cosine and sine registers to ``(64, 0)``,
so the loop starts from no correction.

The cosine and sine are read from a quarter-wave table ``Q[m] = round(64 * sin(2*pi*m/256))`` for ``m = 0..64``,
rounded half away from zero:

.. code-block:: text

   m =  0..15 :  0  2  3  5  6  8  9 11 12 14 16 17 19 20 22 23
   m = 16..31 : 24 26 27 29 30 32 33 34 36 37 38 39 41 42 43 44
   m = 32..47 : 45 46 47 48 49 50 51 52 53 54 55 56 56 57 58 59
   m = 48..63 : 59 60 60 61 61 62 62 62 63 63 63 64 64 64 64 64
   m = 64     : 64

With ``a = phi[23:16]``, quadrant ``q = a[7:6]`` and ``m = a[5:0]``:

======= ============= =============
``q``   ``c``         ``s``
======= ============= =============
0       ``Q[64-m]``   ``Q[m]``
1       ``-Q[m]``     ``Q[64-m]``
2       ``-Q[64-m]``  ``-Q[m]``
3       ``Q[m]``      ``-Q[64-m]``
======= ============= =============

The loop's gain follows from the detector. For a small phase error ``d`` (radians), one valid lane gives a
``pe`` of about ``80 * d`` on average over the 16 points, so with all 96 lanes valid ``E`` is about ``7,680 * d``
and ``prop`` corrects ``0.18 / 2^kp`` of the error in each cycle. With the loop delay of 13 cycles, ``kp`` of 3 or
more is stable. The reset gains are ``kp = 4`` and ``ki = 12``. The loop pulls in to a carrier frequency offset
of 0.006 rad per cycle within about 300 cycles at ``kp = 3`` and ``ki = 10``, but not at the reset gains.

Interference table estimator
----------------------------

The top merges the eight partitions' ``acc_data`` words of entry ``t`` into ``S_I``, ``S_Q`` (19 bits) and ``n``
(14 bits), and updates the entry once per block:

.. code-block:: text

   leak  = 14 + leak_sel                         (leak_sel 0..3, so leak is 14..17)
   D     = 4 * S * 2^17 - n * Tf                 (for I and Q apart, exact)
   Tf'   = sat25(Tf + ((D + 2^(leak-1)) >>> leak))
   entry = sat8((Tf' + 2^16) >>> 17)

``Tf`` is the entry kept with 17 fraction bits below the quarter-LSB, a 25-bit two's complement number, and
``sat25`` clamps it to -2^24..2^24-1. The update is ``T = T + ((4S - nT) >>> leak)`` of the plan, done at full
precision with rounding, and ``T`` settles at ``4S/n``, the mean error of its point in quarter-LSB, whatever the
number of lanes or valid cycles.

The error left in ``T`` shrinks by ``1 - n/2^leak`` in each block. One point can be decided by every valid symbol
of a window, so ``n`` can reach ``8 * 8 * 240 = 15,360`` at ``LANES = 8``, and ``leak`` is therefore never below 14
(2^14 = 16,384), which keeps the factor between 0 and 1 for any data. The fraction bits equal the largest leak, so
even a point with ``n = 1`` moves ``T`` until it is within half a quarter-LSB of its mean. With ``acc_en`` 0 the
sums and counts are zero and every entry holds. Each ``Tf`` is reset to 0.

The new entry is written into every partition's table copy at edge ``n_t(b) + 19``. The last word of entry ``t``
is captured at the top at ``n_t(b) + 11``, the merge and the update take the edges up to ``n_t(b) + 16``, the
write is broadcast from a register beside each pair of partitions at ``n_t(b) + 17`` and is registered at the
partition's pins at ``n_t(b) + 18``. The window of entry ``t`` in block ``b`` closes with the cycle
``n_t(b) - 1``, whose sums are accumulated at ``n_t(b) + 5``, so the estimator's latency is 14 cycles against the
16 of the guard. The update of entry ``t`` in block ``b`` uses the ``leak_sel`` that the configuration register
holds at ``n_t(b) + 11``.

Every symbol of the window (cycles ``n_t(b) - 240`` to ``n_t(b) - 1``) is looked up at ``n_t(b) + 22`` or later
and so is corrected by that window's own entry, and every symbol of the previous window is looked up by
``n_t(b) + 5``, before the write. The write at ``n_t(b) + 19`` leaves two cycles of margin. The table copies are
reset to 0.

Status counters
---------------

The top keeps three 32-bit counters that wrap, reset to 0:

================ =================================================================================
counter          update
================ =================================================================================
``valid_count``  at ``n + 1``, plus 1 for every accepted valid cycle ``n``
``flip_count``   at ``n + 267``, plus the sum of the eight ``stat_flips`` of cycle ``n`` if it was valid
``block_count``  at ``n``, plus 1 for every cycle ``n`` with ``beta(n) = 0``
================ =================================================================================

A snapshot of ``valid_count``, ``flip_count``, ``block_count``, ``phi`` and ``nu`` is taken at every edge ``n``
with ``beta(n) = 0`` out of reset at which the snapshot handshake is idle. It holds the values that the registers
had before that edge, so the snapshot of block ``b`` shows ``block_count = b``. The APB side reads only whole
snapshots.

Clocks and modes
----------------

``clk_sym`` runs at 1.0 GHz and ``apb_pclk`` at 100 MHz, asynchronous to each other. The partition sees only
``clk_sym``. The two clocks may run at any ratio, and the figures here are for the rated frequencies. A block
start at which the snapshot handshake is still busy passes without a snapshot, which at 1.0 GHz happens with
``apb_pclk`` below about 12 MHz.

======== ============= =========== =========== ============
mode     ``test_mode`` ``scan_en`` ``clk_sym`` ``apb_pclk``
======== ============= =========== =========== ============
func     0             0           1.0 ns      10 ns
shift    1             1           10 ns       10 ns
======== ============= =========== =========== ============

Every flip-flop except those of the reset synchronizers is a scan flop. The partition has 16 chains on
``clk_sym``. At the top, chain ``i`` (0..15) runs through chain ``i`` of P0 to P7 and then through the top's own
``clk_sym`` flops, and chain 16 holds the ``apb_pclk`` domain. No chain mixes clocks or ends on a synchronizer's
first stage. Clock gates are ASAP7 integrated clock gates whose test enable is ``scan_en``. They hold the lane
data registers in invalid cycles, gate the accumulators by point and slot, the table copies by write and the bank
write registers by parity. In ``test_mode`` each reset synchronizer passes its pin straight through, so a scan
test controls the resets.

Resets
------

Each reset pin is asserted asynchronously at its synchronizer and leaves it synchronously after two edges of its
own clock. Control registers have a synchronous reset. Datapath registers, the SRAMs and the two flops of each
``mpic_sync`` have none. No port accepts a transfer while the logic behind it is in reset.

Symbol reset
~~~~~~~~~~~~

Let ``r0`` be the first edge at which the synchronizer's first flop samples ``rst_sym_n`` high. The synchronizer
output leaves reset at ``r0 + 1``, a top register at ``r0 + 2`` feeds the top's own logic, a register beside each
pair of partitions at ``r0 + 3`` feeds the partition pins, and each partition's input register at ``r0 + 4``
releases the partition. The input bank's ``run`` flag is 0 in reset and is set at ``r0 + 3``, so the first
accepted cycle is ``n_run = r0 + 4`` and its symbols reach each partition's input register at ``r0 + 5``, the
first edge at which the partition runs. Before ``n_run`` the input bank records every cycle as invalid.

A symbol reset, alone, does the following:

* The valid bits of every stage, ``sym_out_valid`` and its 264-cycle delay, the per-lane phase errors, the
  per-point sums and counts, the point accumulators, the send registers, ``acc_data``, the table copies, every loop register, the estimator's ``Tf``, the block timer, the
  status counters and the configuration receiver are reset. ``sym_out_valid`` is therefore 0 for the 264
  cycles after ``n_run``, and the first valid output is the symbol accepted at ``n_run`` or later.
* No snapshot is taken until ``n_run``. A snapshot already in flight keeps its toggle and data register and lands
  on the APB side during the reset, so the handshake is idle again at ``n_run``.
* The SRAMs and the data registers keep their contents. They are never marked valid again.
* The symbol side's configuration returns to its reset values and is reloaded from the APB registers (see below),
  so the datapath runs with the APB values again without software action.
* While the APB side sees the reset, accesses that need the symbol domain answer PSLVERR.

The reset reaches the top's logic at the second edge after ``rst_sym_n`` falls (the first edge loads the low
synchronizer output into the top register), so ``sym_out_valid`` after the first edge still follows the 264-cycle
rule and is 0 from the second edge on. The output bank does not load at that second edge.

The shortest ``rst_sym_n`` pulse is 30 ``clk_sym`` cycles, and at least five ``clk_sym`` cycles plus four
``apb_pclk`` cycles, which is 45 ns at the rated clocks. The 30 cycles let the tree reach every partition. The
second figure comes from the snapshot in flight. Its toggle can leave at the first edge after ``rst_sym_n`` falls
and lands on the APB side within four ``apb_pclk`` cycles (two synchronizer flops, one edge at which the first
flop may miss the toggle, and the landing edge). Its acknowledge then passes the symbol side's synchronizer within
three ``clk_sym`` cycles, which is by ``r0 + 3`` for a pulse of one ``clk_sym`` cycle plus four ``apb_pclk``
cycles, so the handshake is idle at ``n_run`` and the snapshot of that edge is taken. Four more ``clk_sym`` cycles
cover resets together (below). Either figure also lets the APB side sample the symbol reset at least twice, so
that it sees the reset start and end and asks for the reload.

APB reset
~~~~~~~~~

``apb_presetn`` resets the APB registers to their reset values and the snapshot receiver, and marks one
configuration transfer as pending, so the reset values are sent to the symbol side once. A transfer that is in
flight when the reset begins keeps its toggle and data register and lands as it was sent, and the transfer of the
reset values starts after the reset, once that one is acknowledged. The symbol domain keeps running, and its
configuration changes only when these transfers land. The snapshot registers read 0 until the next snapshot
arrives. The shortest ``apb_presetn`` pulse is three ``apb_pclk`` cycles.

Both resets together leave every register at its reset value, and the configuration transfer after them carries the
reset values. Where the two resets overlap, both must be asserted together for at least the shortest ``rst_sym_n``
pulse, so that both handshakes have settled at 0 (section Crossings) before either reset ends. Where they do not
overlap, one must begin at least that long after the other has ended. Both clocks must run while either reset is
asserted and for that long after it ends, and the first reset after power-up must be both resets together, which is
the only way out of the toggles' unknown power-up state. Each side sees the other's reset through a synchronizer,
and the symbol side's view of the APB reset ends up to four ``apb_pclk`` cycles and three ``clk_sym`` cycles after
``apb_presetn`` rises (43 ns), so a reset of one domain that began sooner would still take the other for in reset
and restart ``req`` from 0 while that side runs. The APB side's view of the symbol reset ends up to 35 ns after
``rst_sym_n`` rises.

Crossings
---------

Both crossings are toggle handshakes with a data register that is held while the toggle is in flight. Each
synchronizer (``mpic_sync``) has two flops and no reset. Each receiver's last-seen flop resets to its synchronized
input, so a reset makes no event, and the last-seen flop is also the acknowledge.

Configuration (APB to symbol domain). On the APB side:

* ``pend`` is set by an accepted write to CTRL, LOOP or EST, by the APB reset, and at every APB edge at which the
  synchronized symbol busy flag is 1, so the reload goes out as soon as the symbol reset has ended. A write in the
  same edge as a transfer start leaves ``pend`` set.
* A transfer starts at an APB edge with ``pend`` set, the handshake idle (the synchronized acknowledge equals
  ``req``) and the synchronized busy flag low. It loads the data register from the APB registers as they were
  before the edge, toggles ``req`` and clears ``pend``.
* In the APB reset, ``req`` keeps its value while the synchronized busy flag is 0, so a transfer in flight lands
  as it was sent. While the busy flag is 1 the symbol side is in reset too, and ``req`` is reset to 0. That 0 is
  what brings the toggles out of the unknown state of power-up, when both domains are reset together. The data
  register has no reset and is loaded only by a transfer start.

On the symbol side, when the synchronized ``req`` differs from the last-seen flop, the configuration register
takes the data register and the last-seen flop takes the synchronized ``req``. The configuration register is
reset to the reset values. A new configuration register value set at edge ``m`` is used from ``m + 1`` by the
loop gains (``loop_en``, ``kp``, ``ki``) and the estimator (``leak_sel``), and reaches the partitions through a
top register at ``m + 1`` and their input register at ``m + 2``. ``cfg_cancel_en`` takes effect at the lookup
register at ``m + 3`` and ``cfg_acc_en`` at the accumulators at ``m + 3``.

The symbol side's busy flag is the inverse of ``run``. The APB side synchronizes it for the STATUS register, for
PSLVERR and for the reload request.

Snapshot (symbol to APB domain). On the symbol side, at an edge out of reset with ``beta = 0`` and the synchronized
acknowledge equal to ``req``, the data register takes the snapshot and ``req`` toggles. In the symbol reset ``req``
keeps its value, unless the APB domain is in reset too, which the symbol side sees through a register that follows
the APB reset and a third synchronizer. ``req`` is then reset to 0. On the APB side, when the synchronized ``req``
differs from the last-seen flop, the five snapshot registers take the data register and the valid flag is set. In
the APB reset the last-seen flop takes the synchronized ``req``, or 0 while the synchronized busy flag is 1.

In both directions the data register is loaded only at the edge that toggles ``req``, and not again before the
acknowledge of that toggle has returned. The receiver's synchronizer needs two of its edges after the toggle, so
a landing takes the data register at least two periods of the receiving clock after it was loaded, whatever
either reset does. A toggle that reaches a receiver in reset is acknowledged without a landing.

Table read-back (production revision)
-------------------------------------

In release 1.1 the production revision lets software read the interference table, one entry at a time, as the
top last broadcast it to the partitions. The base revision has no read-back, and the production partition is
that of release 1.0, so the read-back lies wholly in the top, in the symbol half of the APB register file beside
the estimator's broadcast register in the spine centre. Its registers, TBL_SEL and TBL_ENTRY, are listed in
*Chinchilla-MPIC interface*.

TBL_SEL is a configuration register. An accepted write of it sets ``pend`` as a write of CTRL, LOOP or EST does,
and the configuration word grows from 13 to 18 bits to carry it:

=========== ================ =========
bits        field            reset
=========== ================ =========
0           ``cancel_en``    1
1           ``acc_en``       1
2           ``loop_en``      1
6:3         ``kp``           4
10:7        ``ki``           12
12:11       ``leak_sel``     0
17:13       ``tbl_sel``      0
=========== ================ =========

The symbol side's configuration register holds ``tbl_sel`` as applied, written ``a`` below. Like the rest of the
word, ``a`` takes a new value at the edge ``m`` at which a transfer lands and is used from ``m + 1``.

Capture register
~~~~~~~~~~~~~~~~

The capture register has 22 bits: entry I and Q (8 bits each, in the format of ``tbl_wr_i`` and ``tbl_wr_q``),
the index (5 bits) and ``fresh``. Its source is the broadcast register beside pair 0, which drives ``tbl_wr_en``,
``tbl_wr_index``, ``tbl_wr_i`` and ``tbl_wr_q`` of P0 and P4. At every edge, from the values before the edge, a
hit is a broadcast strobe of 1 with the broadcast index equal to ``a``, and a change is a configuration transfer
that lands at this edge with a ``tbl_sel`` that differs from ``a``:

* On a hit, entry I, entry Q and the index take the broadcast register's values.
* ``fresh`` becomes 0 on a change, otherwise 1 on a hit, and otherwise holds.

A hit at the edge at which a change lands still compares the old index, so the register may take the old
index's entry at the same edge that clears ``fresh``. It then holds the old index with ``fresh`` 0. A transfer
that carries ``tbl_sel`` equal to ``a``, as one after a write of CTRL alone, is no change.

The capture is qualified by the strobe and index alone and not by the block timer's slot, because the write of
entry ``t`` leaves the broadcast register two slots after ``t``'s own slot. The broadcast register holds entry
``t`` of block ``b`` from ``n_t(b) + 17`` (section Interference table estimator), so with ``a = t`` the capture
register takes it at ``n_t(b) + 18``, in phase ``8t + 18``. Entries 0 to 29 are therefore captured in their own
block, in phases 18 to 250, and entries 30 and 31 in phases 2 and 10 of block ``b + 1``. No capture edge falls in
phase 0, so a capture never meets a snapshot at one edge. No 32-way choice of the table is built on ``clk_sym``.

For example, let ``a`` be 3 and a transfer with ``tbl_sel`` 30 land in phase 100 of block ``b``. ``fresh`` is 0
from that edge, and the index still reads 3, because entry 3 was captured in phase 42. The update of entry 30
from its window in block ``b`` is captured in phase 2 of block ``b + 1`` with ``fresh`` 1. The snapshot of block
``b + 1`` therefore still shows index 3 with ``fresh`` 0, and the snapshot of block ``b + 2`` shows entry 30.

Snapshot
~~~~~~~~

The snapshot data register grows by the capture register's 22 bits. They are taken at the same edge as the rest, an
edge ``n`` with ``beta(n) = 0`` out of reset at which the snapshot handshake is idle, and hold the capture
register's value from before that edge. The APB side's snapshot registers grow by the same 22 bits and land with
the other five words, so TBL_ENTRY always comes from the same block start as the counters.

The snapshot of block ``b + 1`` (``block_count = b + 1``) shows a selected entry ``t`` up to 29 as updated from
its window in block ``b``. For ``t`` = 30 or 31 it shows the update from the window in block ``b - 1``, because
the update of block ``b`` is captured in phase 2 or 10 of block ``b + 1``, after the snapshot's edge.

Resets and the read-back
~~~~~~~~~~~~~~~~~~~~~~~~

A symbol reset clears the capture register (entry, index and ``fresh``) and ``a``, as it clears every control
register of the top. The APB register TBL_SEL keeps its value and is reloaded with the rest of the
configuration once the reset ends, and the reload is a change unless TBL_SEL is 0. After the reset the estimator
broadcasts one write of entry 31 with value 0 at ``n_run + 9``, which no capture can take because ``a`` is still
0, and then no entry before entry 0 at ``n_0(0) + 17``. The snapshot handshake is idle at ``n_run`` (section Symbol
reset), so a snapshot is taken there, and it reads 0 in all 22 bits. A snapshot that was in flight when the reset
began lands during the reset with the capture register from before it, so TBL_ENTRY shows that old entry until the
snapshot of ``n_run`` lands, which is before ``cfg_pending`` can read 0 after the reload. ``a`` is 0 until the
reload lands, so entry 0 may be captured at ``n_0(0) + 18`` with ``fresh`` 1, and the reload then clears
``fresh`` again. The reload lands a few APB cycles after ``n_run``, long before the snapshot of block 1, so no
snapshot shows that capture.

An APB reset returns TBL_SEL to 0 with the other APB registers and sends the reset values once. A transfer in
flight when the reset begins lands first, as it was sent, and its ``tbl_sel`` may itself change ``a``. ``a``
becomes 0 when the transfer of the reset values lands, which is a change unless ``a`` is 0 by then. Until then the
capture register goes on working with the ``a`` that it holds. The APB side's snapshot registers, TBL_ENTRY
included, read 0 until the next snapshot lands.

Both resets together leave TBL_SEL, ``a`` and the capture register at 0. The transfer after them carries
``tbl_sel`` 0, which is no change, so the first capture of entry 0 at ``n_0(0) + 18`` sets ``fresh``.

Cost and implementation
~~~~~~~~~~~~~~~~~~~~~~~

The read-back's delta holds 81 flops and 205 other cells, and the layout adds a port buffer for
``apb_pwdata[4]``, which nothing read before, and 62 buffers of its repairs:

========================================= ============== =======
register                                  clock          flops
========================================= ============== =======
capture register                          ``clk_sym``    22
snapshot data register, added bits        ``clk_sym``    22
applied index ``a``                       ``clk_sym``    5
TBL_SEL APB register                      ``apb_pclk``   5
configuration data register, added bits   ``apb_pclk``   5
snapshot registers, added bits            ``apb_pclk``   22
========================================= ============== =======

Every added flop takes its clock from an existing leaf net of its domain with spare load, and the tree above the
leaves does not change. The capture register loads through an enable multiplexer, and no clock gate is added. A
gate below a leaf would clock these flops one gate delay after the broadcast register that feeds them directly,
and the hold margin lost at FF would cost a delay cell for each bit at 10 ps. Every register on a leaf that takes
new sinks is timed again. Each of the 49 ``clk_sym`` flops joins the top's own part of one of chains 0 to 15,
spread so that every chain grows by at most 4 flops and the chains stay balanced. The 32 ``apb_pclk`` flops join
chain 16.

The RTL and testbench change is a patch that make applies to a copy, and the netlist change is made by a script
on the routed production top of release 1.0, on the production partition's views, which do not change. The
script adds the change's cells and nets and reconnects the cells that the change rewires. The macros, the
partitions, the pins, the outline, the floorplan and the clock tree above its leaves stay as they are. Cells
added, resized or moved at the top, the read-back included, may come to at most 2% of the top's placed standard
cells, taps, fill and decap not counted. That was about 50,900 cells in release 1.0 (the 61,312 placed cells of
section Size parameter less their 10,408 taps), so the limit is about 1,000 cells. The production limits (10 ps
of hold uncertainty, 110 ps of data transition) and every other limit of the top apply.

Floorplan
---------

The partition is one landscape rectangle of 1.5:1 for all eight copies. Its size follows from the cell area at
the first synthesis. At 6 lanes the cells take 4,057 um2 with every flop counted at its scan twin's size, so they
need 7,245 um2 at the specification's 56%. The six SRAMs (8.36 by 33.6 um each) with 1 um halos keep out 2,151
um2, which gives a core of 9,395 um2, 118.7 by 79.1 um at 1.5:1, and a die of 120.960 by 81.576 um on the row and
track grid. The SRAMs stand along the outer long edge in three facing pairs, bank A and bank B of one 64-bit
slice in each pair, with their pin edges across a 10 um channel. The lanes run west to east between the SRAMs and
the spine edge, and the accumulators and phase sums lie beside the spine edge. Symbols enter on the spine half of
the west edge and leave on the outer half of the east edge, and every other pin sits on the spine edge with the
clock at its centre. The partition routes on M1 to M6. Its grid has M1 and M2 rails and M5 and M6 straps, and the
M6 straps are its supply pins.

The top places P0 to P3 in the north row in R0 and P4 to P7 in the south row mirrored about the x axis, so every
spine edge faces the spine between the rows. Each cut of the layout is sized from the wires that cross it, at
65% of the tracks of the layers that run across it:

================================= =========== ===============================================================
cut                               wires       size
================================= =========== ===============================================================
channel between partitions        192         10 um (30% of the 641 tracks of M3, M5 and M7)
spine, busiest cut                1,084       46 um on M4 and M6
outer lane, north and south       576         25 um
east margin, output bank          768         19 um on M3, M5 and M7
================================= =========== ===============================================================

The die is 543.0 by 259.2 um (2.09:1). The input bank stands in the west margin and at the west end of the
spine, the output bank in the east margin, and the loop, estimator, APB registers, counters and block timer in
the centre of the spine. Input buses run along the spine and enter each partition's west channel from the spine
end, and output buses leave each east channel at the outer end for the lanes. The top routes M1 to M7 and builds
its grid on M7, M8 and M9 over the partitions' M6 straps.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The supply enters through one regular array of bumps over the whole die, and the grid below it is sized for the
current that the array must carry. All figures in this section rest on the SRAMs' assumed 3 mW and on the
partition's own power from its workload, so they are estimates.

================================= ================================================================================
load                              figure
================================= ================================================================================
one partition                     32.9 mW (14.9 mW logic and clock, 18 mW in six SRAMs), 9,867 um2, 3.3 W/mm2
top's own cells                   41.8 mW, 1.2 W/mm2 over the spine and the east and west margins (35,500 um2),
                                  where nearly all of them stand
whole die at 0.7 V                305 mW, 436 mA in each rail
================================= ================================================================================

The bumps are microbumps in a checkerboard of VDD and VSS, 65.47 um by 63.82 um for each rail, half the
partitions' pitch in each direction, so 32 bumps feed each rail and the nearest bump of the other rail is 47.9 um
away. Each bump serves 4,180 um2, which is 19.9 mA over a partition and 13.6 mA on average. The array is tied to
the partitions: each partition's centre has one bump of each rail 23.9 um away, VDD toward one corner and VSS
toward the opposite one, and the south row, being mirrored, sees the two rails the other way round. A bump lands
on 16 um of the M9 strap of its net, and that landing is the net's block pin. Chip integration must feed every
landing.

================ ========== ========= ====================== ============================================
layer            width      pitch     direction              job
================ ========== ========= ====================== ============================================
M9               2.0 um     8.184 um  vertical, VDD and VSS  bump landings, 24% of M9 for each rail
M8               2.0 um     7.977 um  horizontal             mesh with M9, 25% of M8 for each rail
M7               0.544 um   5.952 um  vertical               down to the partitions' M6 pins and the top's
                                                             M6 straps, 18% of M7 for both rails
================ ========== ========= ====================== ============================================

The pitch is the distance from one VDD strap to the next, with the VSS strap of the pair 1 um (0.224 um on M7)
beside it. Each pitch divides the partitions' pitch (130.944 um across, 127.632 um between the rows) in whole
nanometres, so every
copy has the same grid over it, with a VDD and VSS pair of M7, M8 and M9 straps on its centre lines. The M7
pairs sit on M7's 64 nm track grid and block 21 of every 93 tracks, which leaves the rest to the signals that
cross the partitions. Over a partition twenty M7 straps of each rail cross its nineteen M6 pins of that rail,
380 joins a rail for each copy, and no pin end stands more than 5.8 um past its last strap. The kit gives M8 and M9 no resistance of their own, and we take them as M7 (0.4
ohm a square), as sign-off does. M8 and M9 straps are therefore 2 um wide, the widest that the deck allows,
which gives each rail about 1.6 ohm a square across the mesh in each direction.

The drop limit is shared between the levels as 0.75% in the partition and 2.25% at the top. The top's analysis
draws each partition's whole current at the partition's supply terminal, which joins its M6 pins on the
partition's centre line, so the 47 mA of a copy enter the top's grid along that line and not spread over the
copy's area. This concentrates the load where the M7, M8 and M9 pairs and the two nearest bumps stand. It leaves
out the partition's own drop, which its own analysis gives from its M6 pins as if they were ideal, and any
change of the current in time. The project's own IR check adds the two levels' drops per rail.

The grid was sized with an estimate of the top's analysis in OpenROAD, as sign-off runs it, on the floorplan
(``make ir-estimate-top``). On the first grid, whose bumps stood in a 43.2 um checkerboard for each rail and whose
M7 straps missed the partitions' centre lines by up to 4.5 um, the estimate read 3.93% on VDD where sign-off
read 4.00%. A grid with bumps every 21 um read 0.82%, but no bump array is built that fine. On this grid the
floorplan estimate reads 1.69% on VDD and 1.60% on VSS.

Because the analysis cannot spread a partition's load, a resistive model of the M6 to M9 mesh
(``scripts/ir_mesh.py``) compares the two load models on this grid, with the top's cells drawing their power.
On this grid with half the M7 straps it read 9% (VDD) and 17% (VSS) above sign-off's figures for the routed top,
so its figures are high.

============================================================ ============ ============
load in each partition                                       VDD          VSS
============================================================ ============ ============
whole current at the terminal, as sign-off draws it          1.96%        2.02%
spread evenly over the partition's area                      1.35%        1.67%
spread, with the SRAMs' 18 mW in the outer 26 um band        1.50%        1.81%
============================================================ ============ ============

A load spread over the area therefore drops less than the analysis' point load. Its worst place is the end of
a pin beyond the last M7 strap, where the SRAMs stand. With every second M7 pair left out (11.904 um), the
spread load with the SRAM band read 2.01% and 2.31%, which is why M7 has twice the straps that the point load
needs.

Clocking
--------

``clk_sym`` enters at the north centre of the top and crosses the north row on M7 over a partition, never in a
channel. The top's tree is balanced to the registers, not to the pins: each partition's clock pin is driven
earlier than the top's own registers by that partition's insertion delay from its timing view, at each corner.
Inside the partition the SRAM clock pins are taken early from the tree, because their inputs need hold margin.
``apb_pclk`` has its own small tree in the north part of the spine centre.

Test plan
---------

The testbench is a self-checking top-level bench that compares ``sym_out_*`` in every cycle, and APB read data
and PSLVERR on every access, with files that the reference model writes into ``tests/cases/``. The model runs
both clocks with ``clk_sym`` rising at whole nanoseconds and ``apb_pclk`` rising at ``10j + 0.5`` ns, which the
bench reproduces. Values that depend on the power-up state are marked as free in the files. The bench's own
assertions add that every valid input leaves exactly 264 cycles later, that no control output is unknown after
reset, and the phase-step timing. On the RTL they also hold every landing of the two crossings to a data
register that has not changed for two periods of the receiving clock (section Crossings). The run
``min_resets`` ends with a part that reads no files. It drives the pins itself and checks the outcome from the
rules of the sections Resets and Crossings. The runs ``min_resets`` and ``tracking`` start the simulator
from random register and SRAM contents with a fixed seed, so that a register whose reset is lost starts from
garbage.

========================== ============================================================================
run (``+test=``)           what it shows
========================== ============================================================================
``workload``               every cycle valid, offsets on every point, a slow phase ramp; prints
                           ``FIGURE line_gbd`` and gives the activity for power
``gaps``                   random valid gaps with zero idle data and then random idle data, offsets on
                           every point (R2)
``rare``                   rarely used points with gaps over their slot cycles (R6)
``offsets_min``            small positive and negative offsets at leak 14 (R3)
``offsets_max``            the same at leak 17
``half``                   about half the cycles valid, entries converge to the offsets (R4)
``concentrate``            every symbol on one point, entries settle without overshoot (S1); then
                           ``cancel_en`` is written to 0 through CTRL for 300 cycles and back to 1,
                           and every output lane shows the uncorrected symbol while it is 0; then
                           every entry gets a window with 1,024 or more symbols of its point in every
                           partition, ending with ``Tf`` on a rounding edge, so that a count short by
                           1,024 moves the entry
``phase_step``             a step of the channel phase, every rotator's correction moves at ``n + 14``,
                           then a carrier frequency offset of 0.006 rad per cycle at ``kp = 3`` and
                           ``ki = 10``, which the loop tracks, so ``phi`` turns through every quadrant and
                           every table index
``sym_reset``              alone in mid-traffic and in mid-handshake, after an odd and an even number of
                           configuration writes, access in the first cycle after the reset ends, with
                           offsets on every point (R5), and learning at leak 15 after the last reset
``apb_reset``              the same for ``apb_presetn``, which also returns the leak from 16 to 14
``min_resets``             both resets at their shortest, alone and together, from a random start state,
                           ``rst_sym_n`` falling in each cycle of a configuration transfer and of a
                           snapshot transfer, with the counters read after each, and ``apb_presetn``
                           falling in each APB cycle of a configuration transfer. Its
                           last part, from its own stimulus: the shortest ``rst_sym_n`` in each cycle
                           from 1 to 40 after the start of block 1, with ``clk_sym`` rising at ``k + 0.5`` ns and ``apb_pclk`` at
                           ``10j`` and at ``10j + 6.75`` ns. Once STATUS reads ``sym_reset`` and
                           ``cfg_pending`` 0, BLOCK_COUNT reads 0. Then ``apb_presetn`` for 3 and for
                           20 cycles, starting 0.5 to 5.5 ns after a configuration transfer with
                           ``cancel_en`` 0 starts, at ``clk_sym`` periods of 1 and 4 ns, with entries
                           learned from offsets of 2.5 and -1.5 LSB on every point. Every output lane
                           shows the uncorrected symbol up to the earliest edge at which the transfer
                           after the reset can take effect, and the corrected one once it has landed
``tracking``               each point carried by the lanes of one partition at a time, so every
                           partition's sums must reach every entry; offsets of 4 to 6.5 LSB that change
                           sign while ``acc_en`` is 0 for four blocks, in which the entries hold, and
                           then learning again; decisions flip in every lane while ``FLIP_COUNT`` is
                           read; random start state. After a symbol reset, every entry is held on the
                           rounding step of ``Tf`` between the entries -1 and -2 for one block and then
                           four LSB below it, so that a sum one lower on the step or one higher below
                           it moves the entry; large errors (-8 on the step, +6 below it) in every
                           guard and in every symbol while ``acc_en`` is 0 move an entry for a single
                           symbol counted there. Last, a shortest ``rst_sym_n`` in mid-traffic while
                           every open window holds symbols of error -8 (1,024 of entry 13 in each
                           partition), then one block of error 0 and one that takes every ``Tf`` to
                           that step, so that an accumulator word kept through the reset moves its
                           entry
========================== ============================================================================

``line_gbd`` is the number of valid output symbols of one polarization divided by the time from the first to
the last valid output plus one period, in ns.

Case files
~~~~~~~~~~

Each run reads the folder ``tests/cases/RUN/``, named by the bench's ``+test=RUN``. All files are read with
``$readmemh``, one value per line, written by ``model/`` and never edited by hand. In the bench, rising edge ``i``
of ``clk_sym`` (``i`` = 0, 1, ...) is at ``(i + 1)`` ns, and rising edge ``j`` of ``apb_pclk`` at ``(10j + 0.5)``
ns. Line ``i`` of a ``clk_sym`` file is driven at ``(i + 0.5)`` ns, so that edge ``i`` samples it, and line ``i`` of
an expected file is compared at ``(i + 1.25)`` ns, after edge ``i``. Line ``j`` of an ``apb_pclk`` file is driven at
``(10j - 4.5)`` ns (line 0 at 0 ns), so that edge ``j`` samples it, and its expected line is compared at
``(10j + 0.25)`` ns, just before edge ``j`` completes the access.

================ ====================== ============================================================================
file             width                  contents of line ``i`` (or ``j``)
================ ====================== ============================================================================
``length.hex``   32 bits, 2 lines       line 0 the number of ``clk_sym`` lines, line 1 the number of APB lines
``sym_ctl.hex``  4 bits                 bit 1 ``rst_sym_n``, bit 0 ``sym_in_valid``
``sym_x.hex``    ``12 * N`` bits        ``sym_in_x``
``sym_y.hex``    ``12 * N`` bits        ``sym_in_y``
``out_ctl.hex``  4 bits                 bit 1 ``sym_out_valid`` is checked, bit 0 its expected value
``out_care.hex`` ``2 * N`` bits         bit ``k`` checks X lane ``k``, bit ``N + k`` checks Y lane ``k``
``out_x.hex``    ``16 * N`` bits        expected ``sym_out_x`` (unchecked lanes 0)
``out_y.hex``    ``16 * N`` bits        expected ``sym_out_y`` (unchecked lanes 0)
``apb_in.hex``   48 bits                [47] ``apb_presetn``, [46] ``apb_psel``, [45] ``apb_penable``,
                                        [44] ``apb_pwrite``, [43:32] ``apb_paddr``, [31:0] ``apb_pwdata``
``apb_out.hex``  36 bits                [33] check, [32] expected ``apb_pslverr``, [31:0] expected
                                        ``apb_prdata``
``step.hex``     32 bits, 1 line        ``phase_step`` only: the line of the first input cycle after the phase step
``events.txt``   text                   what the run does and when, for people; the bench does not read it
================ ====================== ============================================================================

``test_mode``, ``scan_en`` and ``scan_in`` are 0 throughout, and ``apb_pready`` must be 1 at every check. A run
ends after the last line of either clock, then the bench prints ``BENCH PASS`` if nothing differed. The model
marks as unchecked every output bit that depends on state from before the first reset (power-up contents of the
SRAMs and of data registers), so a run passes from any start state.

64 GBd derivative
-----------------

Release 1.2 adds a derivative of the production revision with ``LANES`` set to 8 in every module, which carries
the full 64 GBd line. Its RTL is that of the sections above at 8 lanes, and no cycle of it moves. The figures
that change with the lane count are derived again here, and the bench's runs that show them are those of the
derivative's own case files, which the model writes at 8 lanes.

Sizes at 8 lanes
~~~~~~~~~~~~~~~~

The first synthesis at 8 lanes gave 32,287 partition cells with 5,579 flops, 24% over the estimate of 26,000 and
within the limit of 52,000, and 17,946 top cells with 7,385 flops, against the estimate of 12,000 and the limit of
24,000. The lanes, rotators, slicers, lookup muxes (128 instead of 96) and the delay line's word grow by a third,
and the accumulators, the table copy and the loop's merge keep their size. The top grows by the symbol banks and
the read-back.

The partition keeps the rules of section Floorplan. Its cells take 4,986 um2 with every flop counted at its scan
twin's size, so they need 8,903 um2 at 56%. With the 2,151 um2 that the six SRAMs and their halos keep out, the
core is 11,054 um2, 128.8 by 85.9 um at 1.5:1 (318 rows), and the die is 131.328 by 88.056 um (11,564 um2).

The delay line's word is now 192 bits, so every 64-bit slice is full. Each SRAM pair's channel carries the write
data of bank A and bank B and the read data of both, 256 wires, where at 6 lanes pair 2 carried 64 of them
because slice 2 held only 16 bits. All three channels are 10 um wide, as pairs 0 and 1 already were, and the 768
data wires of the three pairs route without overflow (run record *First pass of the 64 GBd derivative*).

At the top each cut is sized as in section Floorplan, from the wires that the derivative partition's pins give:

================================= =========== ===============================================================
cut                               wires       size
================================= =========== ===============================================================
channel between partitions        256         10 um (40% of the 641 tracks of M3, M5 and M7)
spine, busiest cut (column 0|1)   1,372       58 um on M4 and M6
outer lane, north and south       768         33 um
east margin, output bank          1,024       25 um on M3, M5 and M7
================================= =========== ===============================================================

The channel cut holds the 256 outputs of the partition to its west, beside the 193 inputs of the one to its east.
The die is 590.544 by 300.240 um (1.97:1, 177,305 um2), with partitions at a pitch of 141.312 um across and
146.160 um between the rows. The clock enters the north edge at x = 278.656 um, 4 um inside the east edge of P1
(151.296 to 282.624 um), so it crosses the north row on M7 over P1. The die's centre line, at 295.272 um, lies
just east of the channel between P1 and P2.

The grid keeps its strap counts for each partition column and row, so its pitches follow the partitions' pitch:
M7 pairs every 6.423 um, M8 every 9.135 um and M9 every 8.832 um. The bumps keep their checkerboard at half the
partitions' pitch, 70.656 by 73.080 um for each rail, 32 VDD and 36 VSS bumps, and the nearest bump of the other
rail is 53.0 um away.

The drop limit is shared as 0.6% in the partition and 2.4% at the top. The derivative partition's own sign-off
gives 71.6 mW on the workload, of which 51.2 mW are its SRAMs counted twice (by their Liberty and by the assumed
3 mW each), so each copy draws 20.3 mW of logic and clock and 18 mW of SRAMs, 38.3 mW in all and 3.3 W/mm2,
against the 36.6 mW estimated before the first layout. Its own drop is 0.32% on VDD and 0.46% on VSS. The top's floorplan estimate, with
36.6 mW per copy and 52 mW of top cells (``make ir-estimate-top64``), read 2.08% on VDD and 1.97% on VSS, so the
bumps and the mesh keep their counts. The top's own sign-off, with 38.3 mW per copy, reads 360.6 mW on the
workload for the whole die, 515 mA in each rail at 0.7 V, of which about 54 mW are the top's own cells, and a
drop of 2.29% on VDD and 2.13% on VSS, so the two levels together drop 2.61% and 2.59% against 3% (run record
*First pass of the 64 GBd derivative*). All of these rest on the SRAMs' assumed 3 mW, so they are
estimates.

Cells as placed at 8 lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout adds far more cells at 8 lanes than at 6. Each partition copy places 54,250 cells and the top 79,219,
so the die holds 513,219, fill and decap left out (``scripts/cell_origin.py`` on the routed layouts of the clean
build of commit 24636ea):

=============================== ================ ================
cells                           ``mpic_part``    ``mpic_top``
=============================== ================ ================
from synthesis                  31,507           17,799
taps                            2,661            12,614
tie cells                       384              50
clock tree                      434              670
hold repair                     3,592            4,860
repeaters on long nets          184              26,703
port buffers                    248              1,406
other timing repair             15,240           15,117
=============================== ================ ================

In the partition, 12,003 of the timing repair cells come from timing-driven placement, which repairs slew and
load while the cells are only half spread and keeps those repairs (16.7% of the cell area, against 8.5% at 6
lanes). Setup repair after the clock tree adds 2,143 buffers and 2,237 rebuilt gates for 193 endpoints, and
hold repair adds 3,592 buffers, mostly for the flow's 10 ps hold margin. By unit the added cells sit in the point
accumulators (5,243 cells, 457 um2), the lane fronts (5,942, 400 um2) and the point sums (3,557, 252 um2). At
the top, repair after placement buffers 6,302 nets for slew and load, the symbol buses from the input bank to
the far partitions among them, and setup repair adds 10,875 buffers at placement for 773 endpoints.

A partition rebuilt without the kept placement repairs places 43,160 cells with the same slack in its own run,
but the top on its views misses setup by 30.7 ps at SS on the paths from the input bank into the partitions, so
release 1.2 keeps the signed-off layout. The figures and the trial are in run record *Repair cells of the 64
GBd derivative*, as the base of a later area-recovery job.

That job is layout r13, which has been the derivative's default layout since the handshake repair (run records
*Area and power recovery of the 64 GBd derivative*, *Handshake repair, second round* and *Handshake repair,
third round: the derivative's input hold*). Each partition copy places 41,316 cells and the top 72,501, so the
die holds 403,029. The partition draws 19.4 mW of logic and clock on the workload, so a copy counts as 37.4 mW
with its SRAMs, and it drops 0.32% on VDD and 0.44% on VSS. The top's sign-off, with 37.4 mW per copy, reads
350.4 mW for the whole die, 51.2 mW of it in the top's own cells, and a drop of 2.23% on VDD and 2.08% on VSS, so
the two levels together drop 2.56% and 2.52% against 3%. These figures
rest on the SRAMs' assumed 3 mW as well.

Phase loop gain at 8 lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop's merge, gains and accumulators keep their widths, and only the number of lanes that add to ``E`` grows,
from 96 to 128. For a small phase error ``d`` one valid lane gives a ``pe`` of ``80 * d`` on average, the mean of
``(I^2 + Q^2) / 8`` over the 16 points (the model's slicer gives 79.8 at a noise of 0.6 LSB). With all 128 lanes
valid ``E`` is about ``10,240 * d``, so ``prop`` corrects ``Kp = 0.245 / 2^kp`` of the error in each cycle and
``integ`` moves ``nu`` by ``Ki = 0.245 / 2^ki`` of it, a third more than the 0.184 of 6 lanes.

A change of ``phi`` at edge ``m`` rotates cycle ``m + 3``, whose error reaches ``phi`` at ``m + 13``, so the loop
delay ``D`` is 13 cycles, and every wire stage that the layout adds lengthens it by one, up to 18. The closed-loop
poles are the roots of

.. code-block:: text

   z^(D-1) * (z - 1)^2 + Kp * (z - 1) + Ki = 0

The proportional path alone is stable for ``Kp`` below 0.126 at 13 cycles and below 0.090 at 18. ``kp = 1``
(0.123) is therefore at the limit at 13 cycles and unstable at 18, and ``kp = 0`` is unstable at both. At 18
cycles the loop is stable for ``kp`` of 2 or 3 with ``ki`` of 8 or more, and for ``kp`` from 4 to 10 with ``ki``
of ``kp + 5`` or more. At 13 cycles every lower bound on ``ki`` is one less. A ``kp`` of 11 or more would need a
``ki`` above 15, and is unstable at every setting at 18 cycles.

The table gives the margins at both delays, from ``python3 model/loop_stability.py``. The gain margin is the
factor by which both gains can rise before a pole reaches the unit circle, and the phase margin is taken where
the open-loop gain falls through 1.

====== ====== ========= ============ ============ ============ ============
``kp`` ``ki`` ``Kp``    gain margin  phase margin gain margin  phase margin
                        at 13        at 13        at 18        at 18
====== ====== ========= ============ ============ ============ ============
1      10     0.123     0.1 dB       1 deg        unstable
2      8      0.061     5.4 dB       31 deg       2.0 dB       13 deg
2      10     0.061     6.1 dB       42 deg       3.1 dB       25 deg
2      12     0.061     6.2 dB       45 deg       3.2 dB       28 deg
3      10     0.031     11.9 dB      53 deg       8.8 dB       44 deg
3      12     0.031     12.2 dB      64 deg       9.2 dB       56 deg
4      12     0.015     18.1 dB      65 deg       15.1 dB      60 deg
5      14     0.0077    24.2 dB      70 deg       21.2 dB      68 deg
====== ====== ========= ============ ============ ============ ============

The reset gains, ``kp = 4`` and ``ki = 12``, keep 15.1 dB and 60 degrees at 18 cycles, so they stay. The pull-in
gains of ``phase_step``, ``kp = 3`` and ``ki = 10``, keep 8.8 dB and 44 degrees. The highest gain that is stable at
both delays is ``kp = 2`` with ``ki`` of 8 or more. At ``ki = 10`` it keeps 3.1 dB and 25 degrees at 18 cycles,
so it rings, and it should be used only where the layout spends no spare cycle.

The bench runs the RTL's loop of 13 cycles. At 8 lanes ``phase_step`` ends with a step of 0.2 rad at ``kp = 2`` and
``ki = 10``, and ``tracking`` runs its first part with the loop closed on a channel phase of 0.05 rad, at the reset
gains and then, from block 9, at ``kp = 3`` and ``ki = 10``. The model's residual phase (channel phase plus
correction) in these runs is:

=============================================== ============== ============== ===========================
part                                            gains          overshoot      within 0.03 rad after
=============================================== ============== ============== ===========================
``phase_step``, step of 0.2 rad at cycle 700    4, 12          -0.022 rad     94 cycles
``phase_step``, 0.006 rad per cycle from 1,400  3, 10                         284 cycles
``phase_step``, step of 0.2 rad at cycle 3,100  2, 10          -0.059 rad     55 cycles
``tracking``, 0.05 rad with offsets of 4 to     4, 12 and      none           under 300 cycles
6.5 LSB                                         3, 10
=============================================== ============== ============== ===========================

The generator stops with an error when one of these parts does not settle within 0.03 rad (0.05 rad in
``tracking``). The residual stops within about
0.02 rad, because small turns do not move the rounded symbols of the noise-free constellation of
``phase_step``.

The loop at 18 cycles is run in the model. ``LoopDelayTest`` in ``model/test_model.py`` runs the whole model at
8 lanes with five registers on ``loop_pd`` between the partitions and the capture, so that a symbol entering the
rotator moves the coefficients 18 cycles later, and again without them at 13 cycles. Every lane carries random
points with a noise of 0.6 LSB in each component. At both delays the residual must stay within 0.03 rad from 250
cycles after a step of 0.2 rad, at the reset gains and at the pull-in gains, and from 400 cycles after the start
of a frequency offset of 0.006 rad per cycle at the pull-in gains, where ``nu`` must end within 2% of the offset.
The test measures the figures below, with the settling counted from the step or the start of the offset to the
last cycle outside 0.03 rad.

========================= ====== ===== ============ ============ ============ ==============
part                      gains  delay overshoot    settles      overshoot    settles
                                                    after        (linear)     after (linear)
========================= ====== ===== ============ ============ ============ ==============
step of 0.2 rad           4, 12  13    -0.021 rad   95 cycles    -0.020 rad   96 cycles
step of 0.2 rad           4, 12  18    -0.023 rad   92 cycles    -0.022 rad   92 cycles
step of 0.2 rad           3, 10  13    -0.028 rad   45 cycles    -0.029 rad   45 cycles
step of 0.2 rad           3, 10  18    -0.048 rad   103 cycles   -0.051 rad   118 cycles
0.006 rad per cycle       3, 10  13                 282 cycles                273 cycles
0.006 rad per cycle       3, 10  18                 280 cycles                266 cycles
========================= ====== ===== ============ ============ ============ ==============

The linear figures come from the loop whose poles are given above, run cycle by cycle by ``loop_stability.py``.
Because the rotator drops ``phi[15:0]``, the loop holds ``phi`` half a table index (0.012 rad) above the channel
phase on average, so the linear loop adds that offset to count the residual from ``phi`` as the model does. The
two agree within 15 cycles in every part. At 18 cycles the pull-in gains overshoot the step by 0.048 rad against
0.028 rad at 13, as their lower phase margin predicts, and the residual of the frequency offset peaks at 0.21 rad
against 0.19 rad, but every part settles well inside its bound.

Table estimator at 8 lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator keeps its cycle timing at 8 lanes. The window of entry ``t`` closes with cycle ``n_t(b) - 1``, whose
sums are accumulated at ``n_t(b) + 5``, and the new entry is written at ``n_t(b) + 19``, 14 cycles later against
the 16 guard cycles, so two cycles are spare. Every hop between a partition and the spine centre must stay one
cycle over the longer distances at 8 lanes, as the loop's do. A wire stage that the layout proves necessary would
move every entry's write and the read-back's capture by a cycle, so it would go into the derivative's RTL patch
with this specification and the model moved with it.

One point can be decided by every symbol of a window, so ``n`` reaches ``8 * 8 * 240 = 15,360`` (14 bits), and
one partition's count reaches 1,920 within its 11 bits. The leak stays ``14 + leak_sel``, and 2^14 = 16,384 is
above 15,360, so the error left in ``T`` shrinks by ``1 - n/2^leak``, at least 0.0625 and below 1, and no update
overshoots.

The derivative's ``concentrate`` shows it. Every X symbol decides point 15 and every Y symbol point 0, all
cycles valid, at ``leak_sel`` 0, so each full window of entries 15 and 16 counts ``n = 15,360``. The first update
takes each ``Tf`` 15/16 of the way to its mean (entry 15 goes from 0.9 to 9.4 and then 10.0 quarter-LSB), and the
entries settle at (10, -4) and (-12, 2) from the side of 0. The generator stops with an error if an update of
either entry passes its window's mean or a ``Tf`` changes sign.

The write's edge shows at the outputs. The symbols of cycle ``n_t(b) - 242`` are looked up at ``n_t(b) + 20``,
just after the write, and those of ``n_t(b) - 243`` just before it, so a write one cycle late or early corrects
one of them with the other value of the entry. A copy of the model with the write one cycle late changes the
expected outputs of the derivative's ``concentrate`` and ``workload``, which the bench compares lane by lane.
