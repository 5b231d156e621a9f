First synthesis and the lane count
==================================

The first synthesis of each level was run at the slow corner (SS, 0.63 V, 100 C) with LVT and RVT cells, every
flop mapped to a type with a scan twin and every clock gate of the RTL kept, on the RTL of commit 9543060 with
``LANES`` overridden for the trial counts. The partition includes its six SRAMs as macros and the top counts the
eight partitions as black boxes. The counts include the clock gates and count each flop once, before the scan
swap in layout, which changes no count.

======== ======= ======= ====== ============== ============ ============================
level    LANES   cells   flops  cell area um2  estimate     against the estimate
======== ======= ======= ====== ============== ============ ============================
part     6       25,022  4,867  3,702          26,000       -3.8%
part     7       28,121  5,223  4,112          26,000       +8.2%
part     8       31,257  5,579  4,512          26,000       +20.2%
top      6       15,882  6,408  2,625          12,000       +32.4%
======== ======= ======= ====== ============== ============ ============================

``LANES`` is set to 6, the count nearest 26,000. The design then carries a 48 GBd line (48 symbols of each
polarization per cycle at 1.0 GHz), which is the lowest rate that the specification accepts and meets the top's
goal of at least 48 on ``line_gbd``.

The top stays a third over its estimate whatever the lane count, because most of its cells are state that the
specification requires: the input and output banks (1,153 and 1,537 flops at 6 lanes), the 264-flop valid delay,
the 1,600 bits of ``Tf`` and the snapshot registers. Nothing was padded or cut. Both levels are within their
locked ceilings (52,000 and 24,000).

Synthesis estimated the partition to meet 1.0 GHz with 36 ps to spare at 6 lanes (the layout estimate), its
slowest path being a 16-bit accumulator add. The top missed by 38 ps with ideal clocks on the count merge of the
table estimator (``u_table_est.word_q`` to ``u_table_est.count``), an eight-operand add that the specification
fixes to one cycle. It is carried to placement, where the run record of the top says what became of it.
