Handshake repair, second round: input hold and layout r13
=========================================================

The first round of the handshake repair (run record *Handshake repair*) left two misses. The production
revision's flat timing missed hold at FF by 0.4 ps at a symbol input of the top's input bank, and the
derivative's top, laid out again with layout r12, missed setup at SS by 21.5 ps. This round fixes the first in
the production ECO and the second by laying the derivative out with layout r13, which then becomes the
derivative's default. The runs below are those of commits 69c686d to fbcf5ff in the working build.

Production input hold
---------------------

Flat timing takes the port budgets against the register nearest the mean clock arrival of the whole die, which
lies in a partition, and so reads every path from an input port harder than the top's own sign-off does
(*Chinchilla-MPIC integration notes*, section Hold at the partition boundary). On the read-back top of the first
round the gap was 6.2 ps at FF, uniform over the symbol inputs (``sym_in_x[73]`` to
``u_sym_in.g_slice[1].x_q[1]``: +5.8 ps in sign-off, -0.4 ps flat). The production ECO did not see the miss,
because it times against the top's own reference, and its timer reads these paths easier still. We timed the
base top in the ECO's session and compared all 1,161 endpoints fed by the symbol inputs with sign-off's hold at
FF:

================================================= ==================================
ECO timer on                                      ECO timer minus sign-off, hold FF
================================================= ==================================
its own extraction (as the ECO runs)              +4.5 to +9.1 ps (median +6.7)
sign-off's extraction                             +4.9 to +5.0 ps
================================================= ==================================

On sign-off's parasitics the gap is uniform and is the reference register alone: the ECO's timer takes
``u_phase_loop.nu_q[10]`` as the reference, sign-off ``u_table_est.ring[942]``. The rest, up to 4.1 ps by
endpoint, comes from the ECO's own extraction. So the ECO now repairs hold with the symbol inputs' minimum
input delay 17 ps below their budget (6.2 + 9.1 ps and 1 ps to spare) and sets the budget back before the setup
repair. It found 151 endpoints under the margin and added 468 delay cells, all on the paths from the symbol
ports, whose setup at SS is 243 ps or more:

.. code-block:: text

   [INFO RSZ-0046] Found 151 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -4.620 | -232.672 | u_sym_in.g_slice\[1\].x_q\[1\]$_DFF_P_/D
       final |      12 |     468 |            0 |    +0.0% |   2.659 |   0.000 | u_sym_in.g_slice\[1\].x_q\[41\]$_DFF_P_/D
   ECO cells: 468 added, 12 resized, 0 moved, 0 removed; 0.96% of 49993 standard cells changed

The read-back's ECO then ran again on the new production top and changed 0.72% of its cells (349 added,
6 resized, 8 moved), as in the first round.

The derivative's layout r13
---------------------------

Layout r13, the derivative's area and power recovery (run record *Area and power recovery of the 64 GBd
derivative*), was built on the RTL before the repair. Its partition does not change with the repair, and it was
laid out again with r13's scripts from the same netlist. Its sign-off run gave the figures of the earlier r13 run
to the last digit in every layout and timing figure (setup +31.987 ps, hold +10.412 ps, 5,708.3 um2), so the
gate of its views on release 1.2's top (*Area and power recovery of the 64 GBd derivative*, section The
partition, r13) stands and was not run again. Only its power moved, from 19.47 to 19.45 mW of logic and clock,
because the bench's activity changed with the repair's case files, and the partition's fixed load at the top
follows it (37.4 mW a copy with the SRAMs, from 37.5). The top was laid out afresh on the mended RTL.

.. code-block:: text

   top, routing stage:  Routed: setup slack 54.986, hold slack -50.229; Round 2 kept: setup slack 54.426, hold slack 7.306

r13 becomes the derivative's default (``DERIVATIVE_LAYOUT ?= r13`` and the ``revision`` of both sign-off
configurations), and release 1.2's layout r12 stays buildable with ``DERIVATIVE_LAYOUT=r12``. ``make
check-rebuild`` now builds both revisions of the derivative and finds the digests of both.

Sign-off
--------

The project's own equivalence runs prove both r13 levels equal to the derivative's patched RTL (``make
equiv-part64 equiv-top64``: ``Verdict: EQUIVALENT (exit 0)`` for each). Every configuration that this round
changed ran once in the working build with ``--record``. The base
revision and the 6-lane partitions did not change, and their runs of the first round stand.

======================= ========= ============================== ======================
configuration           threads   verdict                        time, peak memory
======================= ========= ============================== ======================
``mpic64_part`` (r13)   4         SIGNOFF PASS, 28 checks        1,410 s, not measured
``mpic_top_readback``   10        SIGNOFF PASS, 30 checks        4,113 s, not measured
``mpic64_top`` (r13)    12        SIGNOFF PASS, 29 checks        6,557 s, 24.9 GB
``mpic_top_eco``        3         SIGNOFF PASS, 30 checks        7,958 s, 23.6 GB
======================= ========= ============================== ======================

The partition's and the read-back top's runs went side by side, and so did the derivative's top and
``mpic_top_eco``, whose run had the higher score for the kernel's out-of-memory killer; free memory fell to
2.1 GB once. The first run of ``mpic64_top`` was stopped after 58 minutes: its slack check passed, and so failed
on the pending row of the miss that it no longer had (``nothing fails under the pending row mpic64_top:slack:
remove the row``). The row was taken out and the run started again.

.. code-block:: text

   mpic64_part:        figures: ... cell_area_um2=5708.3 wire_length_um=2.2929e+05 power_mw=70.672 setup_slack_ns=0.031987
                       hold_slack_ns=0.010412 ... logic_clock_power_mw=19.447
                       SIGNOFF PASS mpic64_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   mpic_top_readback:  figures: ... cell_area_um2=6068.4 ... power_mw=303.45 setup_slack_ns=0.098319 hold_slack_ns=0.005086
                       ... readback_share_pct=0.71639
                       SIGNOFF PASS mpic_top_readback: 30 passed; not applicable: antenna, rebuilt, faults, record
   mpic64_top:         figures: ... synth_cells=17990 ... cell_area_um2=7058.7 ... power_mw=350.17 setup_slack_ns=0.065978
                       hold_slack_ns=0.00725 ... own_power_mw=50.97
                       SIGNOFF PASS mpic64_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   mpic_top_eco:       figures: ... cell_area_um2=6017.7 ... power_mw=303.36 setup_slack_ns=0.10506 hold_slack_ns=0.006349
                       SIGNOFF PASS mpic_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

In the read-back top's sign-off the symbol inputs' worst hold at FF is +11.1 ps (``sym_in_y[261]`` to
``u_sym_in.g_slice[3].y_q[45]``), against +5.8 ps in the first round, and their worst setup at SS +243.1 ps. The
design's worst hold at FF stays +5.1 ps, at a scan input of the read-back's capture register. The derivative's
top has +66.0 ps of setup at SS (``u_status.block_count_q[0]`` to ``block_count_q[30]``), where the r13 flow's
last report read +54.4 ps on the same endpoint, so the flow stays on the pessimistic side there. The endpoint of
the r12 miss, the input bank's valid register, has +205.2 ps in r13, and its worst path there starts at
``sym_in_valid``.

Own checks
----------

The production revision passes all nine own checks (``make own-checks-readback``), flat timing with hold at FF
+4.9 ps in func and shift where it missed by 0.4 ps, the top's hold buffers at 3.52% of its cell area (3.08%
before) and the read-back's share of changed cells at 0.72%.

The derivative passes nine of its ten own checks (``make own-checks-64``): the scan shift through every chain,
the four-state reset check, SLVT share, hold buffers (2.53% and 6.20%), the IR sum (2.55% on VDD, 2.52% on VSS),
the floorplan check, utilization (64.7%) and the die's cells (402,302 of 440,000). Flat timing misses hold at FF
by 5.3 ps in both modes on the same class of paths that the production revision missed on:

.. code-block:: text

   FAIL  func hold FF: WNS -5.3 ps, TNS -36.9 ps
   u_sym_in.g_slice[0].x_q[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  363.59  358.28   -5.32 (VIOLATED)
   u_sym_in.g_slice[0].x_q[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  362.17  357.16   -5.00 (VIOLATED)
   u_sym_in.g_slice[0].x_q[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  362.64  357.80   -4.84 (VIOLATED)
   pass  func hold FF inside partitions: WNS 10.4 ps, in g_part[2].u_part

The top's own sign-off reads ``u_sym_in.g_slice[0].x_q[35]`` at +8.8 ps, so flat timing reads these paths
14.2 ps harder, against 7.8 ps in release 1.2's r12 layouts, where the port reference accounted for all of it
(*Chinchilla-MPIC integration notes*, section Hold at the partition boundary). We did not split the 14.2 ps. The
r13 partition's mean register clock arrival fell 2.0 ps against its longest clock path (run record *Area and
power recovery of the 64 GBd derivative*), and flat hold moves with it, so that is one likely share. The first
r13 top, on the RTL before the repair, passed flat hold by 2.4 ps with the same partition. The r13 top's flow
repairs hold against the top's own reference, as the production ECO did before this round. The fix is the same
margin in that flow, derived from this top's own correlation, then a new layout of the top and a whole run. We
measured that correlation on the routed r13 top as for the production ECO: over its 1,545 endpoints fed by the
symbol inputs, the flow's timer on its own extraction reads hold at FF 0.8 to 6.2 ps easier than sign-off, and on
sign-off's extraction 2.0 ps easier at every endpoint (the reference register alone). The margin would
therefore be 14.2 + 6.2 + 1 ps, about 22 ps, and sign-off reads 18 of these endpoints below 15.2 ps. The change
was not made in this round, because the layout and a whole run of the derivative's top (110 minutes) did not
fit in it. The miss stands in ``signoff/pending``, so the derivative is not signed off after the repair.

Before and after
----------------

=============================================== ========================== ==========================
item                                            first round                second round
=============================================== ========================== ==========================
production flat hold at FF, func and shift      -0.4 ps                    +4.9 ps
production top, symbol inputs' hold at FF       +5.8 ps                    +11.1 ps
production top hold at FF and SS                +5.1 / +21.9 ps            +5.1 / +25.4 ps
production ECO, cells changed on the base top   none                       480 (0.96%)
production top hold buffers                     3.08%                      3.52%
placed cells, production die                    344,982                    345,450
derivative layout                               r12                        r13
derivative top setup at SS, hold at FF          -21.5 / +4.8 ps            +66.0 / +7.3 ps
derivative flat hold at FF                      +2.4 ps                    -5.3 ps
derivative partition setup at SS, hold at FF    +67.9 / +14.3 ps           +32.0 / +10.4 ps
placed cells, derivative die                    511,967                    402,302
derivative power on the workload (estimate)     361.0 mW                   350.2 mW
=============================================== ========================== ==========================

``make check-rebuild`` in a clean clone of commit dcd9eb7 found all 18 routed digests again in 18 min 28 s,
those of both derivative layouts included.

What was not run
----------------

* No ``make signoff`` call from a clean checkout has judged this round; every run above is one run in the
  working build.
* The gate of a new partition view (``make gate-views64``) was not run again, because r13's partition came out
  with the figures of its gated layout. Its slack check would now fail on the r12 top of the repair, which misses
  setup on its own.
* The peak memory of the two runs marked not measured was not read.
* The derivative's flat hold miss (Own checks) is open.
