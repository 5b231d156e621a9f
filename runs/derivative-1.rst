First pass of the 64 GBd derivative
===================================

This record covers the derivative's first synthesis, both levels' first layout, their first whole sign-off
runs and the clean build that decided them. The derivative is the production revision at ``LANES = 8``,
built from the patched copy in ``build/mpic64`` with the production constraints from the first step. Power, IR
drop and every timing figure through an SRAM rest on the SRAM's assumed 3 mW and typical-only model, so they
are estimates.

.. image:: derivative-1.png
   :width: 600

The routed derivative top, drawn by ``make pictures`` from ``build/layout/mpic64_top/final.def``.

Synthesis and partition
-----------------------

The first synthesis gave 32,287 partition cells (4,579 um2, 5,579 flops) and 17,946 top cells (2,964 um2, 7,385
flops). The partition's floorplan came to 131.328 by 88.056 um, and its stages ran as they do at 6 lanes:

================================ ================ ================ ================
figure                           placement        global route     routed
================================ ================ ================ ================
setup, SS (layout timer)         -46.6 ps (ideal) +23.3 ps         +32.5 ps
hold (layout timer)              -                +10.0 ps         +9.2 ps
overflow                         1 edge           0                -
router's DRC markers             -                -                0
================================ ================ ================ ================

The worst path at placement was the 16-bit count of a point accumulator (``point_acc.entry[6].total_q``), a
ripple of full adders that the repair later sizes and buffers. The three SRAM pairs' channels, each with 256
data wires at 8 lanes, showed no overflow (review row L4). The partition's first whole run stopped only on the
missing case files, which the bench's generator could not yet write at 8 lanes (*Bench of the 64 GBd
derivative*). Once they were written, the recording run gave::

   SIGNOFF PASS mpic64_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +67.9 ps, hold +14.3 ps, IR drop 0.32% (VDD) and 0.46% (VSS) against the partition's 0.6%, and 71.6 mW
on the workload, of which 51.2 mW are the SRAMs counted twice (their Liberty and the 3 mW each). Each copy
therefore loads the top with 20.3 mW of logic and clock and 18 mW of SRAMs, 38.3 mW against the plan's 36.6.

Top
---

The floorplan took its cuts from the derivative partition's pins (*Chinchilla-MPIC specification*, section
Sizes at 8 lanes) and came to 590.544 by 300.240 um. The IR estimate on the floorplan, with 36.6 mW per
partition and 52 mW of top cells, read 2.08% on VDD and 1.97% on VSS against the top's 2.4%, so the bump array
and mesh kept their counts per partition column and row.

Placement read setup +52.4 ps on ideal clocks, with 110 edges over the adjusted capacity and none short of
tracks. The global route had 78 such edges, each over by one track with free tracks left, around the spine end
of the channel between P1 and P2, where P2's inputs enter. Detailed routing ended with no marker.

First whole run of the top
--------------------------

The first whole top run failed one group, hold, at every corner and in both modes:

.. code-block:: text

   fail hold/func/FF: -0.016757 ns (at least 0), sym_in_x[170] to u_sym_in.g_slice[1].x_q[74]$_DFF_P_/D;
        61 of 16574 endpoints miss, by 0.2772 ns in all

The layout had read +2.9 ps after its last repair. The constraints take each port budget against the register
nearest the mean clock arrival at the time they are read. The routing stage reads them at its start, on
estimated clock wires, and there the nearest register was an output bank register (``u_sym_out.g_slice[1]``),
which the tree clocks about 23 ps after the mean at FF. Sign-off reads them on the extracted tree and takes
``u_apb_regs.snap_data[58]``. Against that register the symbol inputs lose the 20 ps, and a session that read the
constraints again on the routed layout read -16.0 ps where sign-off read -16.8 ps.

The routing stage of the derivative now reads its constraints again on the extracted tree after detailed
routing, before the last repair (``port_budgets_after_route`` in the top's settings). The released tops keep
the layouts that they were signed off with, so the setting is off for them, and ``make check-rebuild`` still
finds their digests.

============================== ======================== ========================
routed top (layout timer)      before                   after
============================== ======================== ========================
reference register             ``u_sym_out`` bank       ``u_table_est`` tree
hold before the last repair    -21.4 ps                 -23.5 ps
hold after the last repair     +2.9 ps                  +7.8 ps
setup, SS                      +33.3 ps                 +33.3 ps
router's DRC markers           0                        0
============================== ======================== ========================

Clean build
-----------

We then ran both derivative configurations on a clean checkout of commit 24636ea with an empty ``build/``,
the top as its recording run (``signoff run signoff/mpic64_top.toml --record``), followed by
``make own-checks-64``. The routed DEF and netlists of both levels equal those of the working build digest for
digest.

.. code-block:: text

   SIGNOFF PASS mpic64_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mpic64_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   ir drop/VDD | 2.2903 % (at most 2.4), 16 mV at g_part[0].u_part (75.648, 222.176)
   clocks port_skew/func/SS/clk_sym | 0.046413 ns (at most 0.05); 0 of 3586 port registers over
   goals die_area_um2 | 1.773e+05 (at most 1.7731e+05)

================================= ====================== ======================
figure                            ``mpic64_part``        ``mpic64_top``
================================= ====================== ======================
setup, SS                         +67.9 ps               +5.4 ps
hold, FF                          +14.3 ps               +6.7 ps
hold, SS                          +31.7 ps               +29.6 ps
shift setup, SS                   +3,217.9 ps            +533.2 ps
static IR drop, VDD and VSS       0.32%, 0.46%           2.29%, 2.13%
power on the workload             71.6 mW                360.6 mW
port skew, SS                     -                      46.4 ps
clock-pin slew, TT                -                      25.0 ps
worst data slew, SS               83.5 ps                92.9 ps
placed standard cells             54,250                 79,219
run time and peak memory          19.6 min, 5.3 GB       95.3 min, 24.9 GB
================================= ====================== ======================

The partition's run found its 15 recorded figures again. The top's worst setup path is inside the estimator
(``u_table_est.word_q[48]`` to ``count[13]``), not on a hop. The partition ran beside the top at 4 threads, the top
at 9. Peak memory is the largest resident size of any one process of the run, as GNU time reports it, so the run's
whole use is higher. The top's run took the machine's free memory to 2 GB at one point while the first top run
still analysed its grid beside it, so two derivative tops do not fit side by side.

Own checks
----------

``make own-checks-64`` in the clean build passed all nine groups in 36 minutes at 7 threads:

.. code-block:: text

   mpic_top: 52013 flops in 17 chains, delays 59 s, simulation of 3341 shift cycles 498 s
   pass  VDD sum: 0.321% in mpic_part and 2.290% in mpic_top add to 2.612%, 3% at most
   pass  hold buffer share mpic_top: 4.11% (4860 cells, 314.6 um2 of 7653.7 um2), 8% at most
   pass  utilization: 73.4% (6559 um2 of cells over 8939 um2 of core beside the SRAMs and their halos)
   pass  func hold FF: WNS 1.5 ps, TNS 0.0 ps
         hop table_write: WNS 70.6 ps through 176 partition pins
   9 passed, 0 failed

The scan shift simulation ran through every chain of both levels (16 in the partition, 17 at the top), the
four-state reset simulation left no control output unknown at either level, SLVT stays at 0%, and the hold
buffers take 4.50% of the partition's cell area and 4.11% of the top's. The floorplan check passed its 110
items, the clock entry over P1 among them. Flat timing passes setup at SS by 5.4 ps and hold at FF by 1.5 ps in
both modes, 5.2 ps below the top's own hold, close to the 5.3 ps that the integration notes explain for the
released revisions. The derivative's gap was not traced path by path. It prints each hop between the partitions and the spine centre at SS: the table write +70.6 ps,
``acc_data`` +125.3 ps, ``loop_pd`` +179.8 ps and the loop's correction +222.0 ps, all in one cycle (review row
L3). The constraints set no slew limit on clock paths of their own, so clock-pin slew is judged by sign-off's
clock check (25.0 ps at TT against 60 ps) and no own check measures it.

Not run
-------

No whole ``make signoff`` call ran with the six configurations together. The hand-off views of the derivative
were not written.
