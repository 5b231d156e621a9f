Handshake repair, third round: the derivative's input hold
==========================================================

The second round of the handshake repair (run record *Handshake repair, second round*) left one miss. Flat
timing of the derivative's r13 layouts read hold at FF of -5.3 ps at the top's input bank
(``sym_in_x[35]`` into ``u_sym_in.g_slice[0].x_q[35]``), where the top's own sign-off read +8.8 ps. This round
gives the r13 top's routing stage the same kind of symbol-input hold margin that the production ECO has, lays
the top out again and signs it off. The runs below are those of commits 133e148 and cad40ec in the working build. The picture
``handshake-3.png`` beside this record is the new r13 top.

Margin
------

Flat timing takes the port budgets against the register nearest the mean clock arrival of the whole die, which
lies in a partition, and on the r13 layouts it read the paths from the symbol inputs 14.2 ps harder than the
top's sign-off. The routing stage's last repair times the same paths on its own extraction and reads them 0.8
to 6.2 ps easier than sign-off (measured over the 1,545 endpoints fed by the symbol inputs in the second round).
So that repair now sees the symbol inputs' minimum input delay 20 ps below their budget and sets the budget back
afterwards. With the 2 ps hold margin that the repair gives every endpoint, the flow aims at 22 ps on these paths,
which covers 14.2 + 6.2 ps and 1 ps to spare. The margin is set by the recovery's layout revision, so the 6-lane
tops and r12 run the commands that they were signed off with. ``make routed-digests`` routed the base top and
the r12 top again with the changed script, and both gave their former digests.

.. code-block:: text

   second round:  Found 1911 endpoints with hold violations.  Inserted 6144 hold buffers.
                  Round 2 kept: setup slack 54.426, total 0.000, hold slack 7.306
   third round:   Found 2031 endpoints with hold violations.  Inserted 6858 hold buffers.
                  Round 3 kept: setup slack 54.134, total 0.000, hold slack 6.576

The repair added 717 delay cells (714 in its first round, 3 in its second) and 10 slew buffers, and the top's
design area grew from 99,940 to 100,009 um2. The worst setup at SS in the flow's last report lost 0.3 ps.

Sign-off
--------

Sign-off's slack check was started first on its own, to judge the layout before a whole run, and stopped once
its timing reports were written. They read setup at SS +65.7 ps and hold at FF +6.5 ps, and flat timing on its
extraction read hold at FF +6.5 ps in both modes. In the whole run's reports, over the 1,545 endpoints fed by the
symbol inputs, the worst hold at FF is +23.7 ps (``sym_in_x[408]`` into ``u_sym_in.g_slice[4].x_q[24]``),
against +8.8 ps in the second round, and none is below the 15.2 ps that flat timing needs. Their worst setup at
SS is +88.4 ps (``sym_in_x[347]`` into ``u_sym_in.g_slice[3].x_q[59]``). The project's equivalence run proves
the new top equal to the derivative's patched RTL (``make equiv-top64``: ``Verdict: EQUIVALENT (exit 0), 15
s``).

The whole run of ``mpic64_top`` ran in the working build with ``--record``, after the ``check-flat`` row had left
``signoff/pending``, and the clean clone's rebuild (below) ran beside it.

======================= ========= ============================== ======================
configuration           threads   verdict                        time, peak memory
======================= ========= ============================== ======================
``mpic64_top`` (r13)    12        SIGNOFF PASS, 29 checks        6,942 s, 25.4 GB
======================= ========= ============================== ======================

.. code-block:: text

   figures: bench_line_gbd=64 synth_cells=17990 die_area_um2=1.773e+05 core_area_um2=1.7523e+05 cell_area_um2=7127.1
            wire_length_um=1.2678e+06 power_mw=350.4 period_ns=1 setup_slack_ns=0.06575 hold_slack_ns=0.006536
            timed_endpoints=37711 exceptions=7 excepted_endpoints=940 max_delays_ns=7 own_power_mw=51.2
   SIGNOFF PASS mpic64_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +65.8 ps on the endpoint of the second round (``u_status.block_count_q[0]`` to
``block_count_q[30]``), hold at FF +6.5 ps at a scan hop of the input bank (``u_sym_in.g_slice[4].x_q[0]`` to
``g_slice[6].y_q[88]``) and at SS +28.4 ps. Port skew stays at 41.2 ps and the static drop at 2.23% on VDD. The
top's own cells draw 51.2 mW on the workload, against 51.0 mW before, and the whole die 350.4 mW (estimates,
with the SRAMs' assumed 3 mW).

Split of the gap
----------------

The margin was derived before the gap was split. Afterwards we timed the new layout flat at FF in func mode once
more and printed the reference register and its launch. Flat timing takes
``g_part[4].u_part/front[6].lane.product_is[8]`` as the reference of the port budgets, and the top's sign-off
takes ``u_block_timer.phase_q[4]``:

.. code-block:: text

   split: flat reference g_part[4].u_part/front[6].lane.product_is[8]$_DFF_P_/CLK
   split: flat_ref worst symbol-input hold 8.85 ps at u_sym_in.g_slice[4].x_q[24]$_DFF_P_/D
      1.68  312.90 ^ g_part[4].u_part/front[6].lane.product_is[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      1.83  327.77 ^ u_block_timer.phase_q[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The flat reference's clock arrives 14.87 ps earlier, and the worst symbol-input hold reads +8.85 ps flat against
+23.72 ps in the top's sign-off at the same endpoint, 14.87 ps apart. So on this layout the whole gap is the
reference register, as it was in release 1.2's r12 layouts at 7.8 ps. That it grew in r13 fits the r13
partition's earlier mean clock arrival (run record *Area and power recovery of the 64 GBd derivative*), but
that link was not measured. This timing session ran a copy of the flat timing check with these reports in place
of its slack checks, and that copy is not part of the project.

Own checks
----------

All ten own checks of the derivative pass (``make own-checks-64``, 34 minutes at 8 threads). Flat timing passes
at both corners in both modes:

.. code-block:: text

   pass  func setup SS: WNS 32.0 ps, TNS 0.0 ps
   pass  func hold FF: WNS 6.5 ps, TNS 0.0 ps
   pass  func hold FF inside partitions: WNS 10.4 ps, in g_part[1].u_part
   pass  shift hold FF: WNS 6.5 ps, TNS 0.0 ps
   pass  hold buffer share mpic_top: 7.08% (7190 cells, 504.9 um2 of 7127.1 um2), 8% at most, in final.def
   pass  die cells: 8 x 41,316 in build/layout/mpic64_part_r13/final.def and 72,501 in
         build/layout/mpic64_top_r13/final.def make 403,029, at most 440,000

The top's hold buffers rise from 6.20% to 7.08% of its cell area, which leaves 0.92 points below the 8% limit.
The scan shift through every chain, the four-state reset check, SLVT share (0% at both levels), the IR sum
(2.56% on VDD, 2.52% on VSS), the floorplan check and utilization (64.7%) pass as in the second round.

Before and after
----------------

=============================================== ========================== ==========================
item                                            second round               third round
=============================================== ========================== ==========================
derivative flat hold at FF, func and shift      -5.3 ps                    +6.5 ps
symbol inputs' hold at FF in the top's sign-off +8.8 ps                    +23.7 ps
derivative top setup at SS, hold at FF and SS   +66.0 / +7.3 / +28.4 ps    +65.8 / +6.5 / +28.4 ps
derivative top cell area (sign-off)             7,058.7 um2                7,127.1 um2
derivative top hold buffers                     6.20%                      7.08%
top's own placed cells                          71,774                     72,501
placed cells, derivative die                    402,302                    403,029
derivative power on the workload (estimate)     350.2 mW                   350.4 mW
derivative own checks                           9 of 10                    10 of 10
=============================================== ========================== ==========================

``make check-rebuild`` in a clean clone of commit cad40ec found all 18 routed digests of ``runs/routed.sha256``
again in 25 min 48 s, beside the top's sign-off run. ``.ci/run`` in a fresh clone of the same commit, with an
empty home folder, passed in 1,079 s.

What was not run
----------------

* No ``make signoff`` call from a clean checkout has judged the repair; every run above is one run in the
  working build.
* The margin of 20 ps was set for a 14.2 ps gap, and the gap on the new layout is 14.9 ps. Flat hold at the
  symbol inputs keeps 8.9 ps, so the margin holds.
* The other configurations did not change in this round, and their runs of the earlier rounds stand.
