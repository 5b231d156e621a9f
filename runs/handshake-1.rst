Handshake repair
================

Both clock-domain handshakes of ``mpic_apb_regs`` failed when one domain was reset alone with a toggle in
flight, in every revision. The sender of each handshake was reset to its synchronized acknowledge in every cycle
of its own domain's reset while the receiver kept running (``snap_req <= snap_ack_sync`` in the symbol reset,
``cfg_req <= cfg_ack_sync && !sym_reset`` in the APB reset). A toggle in flight was taken back before the
receiver answered it, the two flops then chased each other around the synchronizers for the whole reset, and
every round was a landing. The configuration data register was also reset at the first APB edge of the reset,
whether or not its toggle was in flight. The runs below are those of commits 83fec19 to bc9ed4b in the working
build.

What failed
-----------

Three cases showed it at the ports of the old RTL (commit 25daed1):

* After the shortest symbol reset, asserted some cycles after a block start, STATUS read ``sym_reset`` 0 and
  ``cfg_pending`` 0 while BLOCK_COUNT still showed the snapshot from before the reset, and in the production
  revision TBL_ENTRY showed an entry from before it, for up to a block.
* After a symbol reset a landing still due from the chase could take ``snap_data`` 250 ps after it was loaded,
  so in silicon the 144 (166) snapshot flops could take a mix of two snapshots.
* An APB reset alone landed the reset configuration 15 times during the reset, so ``cancel_en`` went to 1 and
  the output lanes came out corrected while the APB domain was still in reset.

The bench's new checks, run against the old ``mpic_apb_regs.v`` (and its read-back patch), failed as follows:

.. code-block:: text

   snapshot after reset: shortest rst_sym_n 6 cycles after a block start, apb_pclk at 10j + 0.00: BLOCK_COUNT reads 00000001
     (also 11 cycles at 10j, and 12 cycles at 10j + 6.75; the production bench adds TBL_ENTRY reads 011dfc07 at each)
   uncorrected lane: apb_presetn for 3 cycles 0.5 ns after a transfer start, clk_sym 1.0 ns: cycle 30136 X lane 0
     got aa70 (I -22 Q -25 point 0) expected ae60 (I -21 Q -26 point 0)
     (all 24 cases, 196,704 lane mismatches)
   landing age: shortest rst_sym_n 10 cycles after a block start, apb_pclk at 10j + 6.75: snapshot landing at
     16606.750 ns takes snap_data changed at 16606.500 ns
   landing age: configuration landing at 33800.500 ns takes cfg_data changed at 33800.000 ns   (clk_sym at 4 ns)

The model's new handshake tests failed in the same way on the old step functions: a shortest symbol reset 3 to
22 cycles after a block start gave two or three snapshot landings, and an APB reset one or two APB cycles after a
transfer start landed the reset values more than once.

Fix
---

A sender now keeps its toggle and its data register through a reset of its own domain, so a transfer in flight
lands whole, and the next one starts only after its acknowledge. ``req`` restarts from 0 only while both domains
are in reset, which is still the only way out of the unknown power-up state in a four-state simulation. The APB
side sees the symbol reset through ``run_sync`` as before. The symbol side now sees the APB reset through a
register in the APB domain and a third synchronizer. The snapshot is taken only out of reset, and
``cfg_data`` has no reset and is loaded only by a transfer start. The receivers are unchanged.

The shortest ``rst_sym_n`` grows from 30 to 45 ns at the rated clocks (30 ``clk_sym`` cycles, and at least five
``clk_sym`` plus four ``apb_pclk`` cycles), so that a snapshot in flight finishes its round trip before
``n_run``. Resets that overlap must be low together for that long, resets that do not must lie that far apart,
both clocks must run while either reset is asserted and for that long after, and the first reset after power-up
is both resets together. The specification derives these figures (section Resets), and the review rows H1 to H4
give the cases that set the last three.

The first top route on the mended RTL synchronized the APB reset straight from the reset synchronizer's output.
Synthesis then built that synchronizer's test bypass as a glitch-free multiplexer with a consensus term, which
``test_mode`` no longer blocks, and the timer and the crossing check both saw ``apb_presetn`` reach the read
logic:

.. code-block:: text

   [INFO LPN-0116] The worst path runs from apb_presetn to apb_prdata[20], with slack -4085.662.
   fail reset/apb_presetn: apb_presetn reaches u_apb_regs.u_snap_gate.icg.ENA, which is no flip-flop, ...

Crossing from a register of its own (``apb_run``) gave back the old structure, in which ``test_mode`` blocks the
pin, and the crossing check passed (12 of 12 items).

Tests
-----

* ``min_resets`` ends with a part from its own stimulus: the shortest ``rst_sym_n`` in each cycle from 1 to 40
  after a block start at two APB phases, and APB resets 0.5 to 5.5 ns after a transfer carrying ``cancel_en`` 0,
  at ``clk_sym`` of 1 and 4 ns. Its case part adds ``rst_sym_n`` in each cycle of a snapshot transfer and
  ``apb_presetn`` in each APB cycle of a configuration transfer. Sign-off's bench takes twelve runs at most, so
  the new checks joined ``min_resets`` instead of a run of their own.
* The landing age check holds every landing to a data register unchanged for two periods of the receiving clock.
  It reads the register file by name, so it runs in ``make bench`` and CI, on the RTL only.
* The model's ``HandshakeTest``, and the case generator's refusal of resets that break the new rules.

Every bench run passes at 6 lanes, with the read-back and at 8 lanes, and the four-state reset check of the top
passes with both resets low together for 45 ns.

Layouts
-------

Only the tops change. Each partition rebuilt digest for digest. The base top was laid out again from the
mended RTL with release 1.2's scripts. The production ECO then found nothing to change, because the new base top
already meets the production limits at both corners, and the read-back's delta (now 286 cells, since its
``cfg_data`` lost its reset) went into the new production top. The derivative's top was laid out again with
layout r12.

.. code-block:: text

   base top, flow:     setup +142.0 ps SS, hold +26.1 ps SS, +6.4 ps FF under the production constraints
   production ECO:     ECO cells: 0 added, 0 resized, 0 moved, 0 removed; 0.00% of 49993 standard cells changed
   read-back:          Violations final: transition 0, setup SS 0 (worst 90.2 ps), hold SS 0 (worst 26.1 ps), hold FF 0 (worst 5.4 ps)
                       cells changed mpic_top: 0.73% of 49993 cells (349 added, 6 resized, 8 moved; 0 removed)
   derivative top:     setup +12.8 ps SS in the flow's last report

Sign-off
--------

Every configuration that ``make signoff`` judges ran once in the working build, the tops with ``--record``.
The partitions' layouts are unchanged, and their runs were needed only because the build had been emptied. The
first run of ``mpic64_top`` was stopped after 12 minutes and started again: a make call that read the
derivative's patched copy rebuilt the copy without its case files, because a bench note had changed, and the run's
bench could not read them.

======================= ========= ============================== ======================
configuration           threads   verdict                        time, peak memory
======================= ========= ============================== ======================
``mpic_part``           4         SIGNOFF PASS, 29 checks        1,824 s, 4.9 GB
``mpic_part_eco``       4         SIGNOFF PASS, 30 checks        1,844 s, 4.9 GB
``mpic64_part``         4         SIGNOFF PASS, 29 checks        1,921 s, 4.6 GB
``mpic_top``            6         SIGNOFF PASS, 29 checks        5,789 s, 22.7 GB
``mpic_top_readback``   5         SIGNOFF PASS, 30 checks        5,469 s, 23.3 GB
``mpic64_top``          12        SIGNOFF FAIL, slack            5,974 s, 26.4 GB
======================= ========= ============================== ======================

The base top and the read-back top ran side by side, with the read-back's run first in line for the kernel's
out-of-memory killer. Free memory fell to 1.8 GB once.

.. code-block:: text

   mpic_top:           PASS  crossings    12 of 12 items passed
                       PASS  mutants      2 of 2 items passed   (survivors 12 and 101, as in the record of the bench's mutants)
                       figures: setup_slack_ns=0.105058 hold_slack_ns=0.01068 port_skew_ns=0.0446 ir_drop_pct=1.763
                       SIGNOFF PASS mpic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   mpic_top_readback:  figures: setup_slack_ns=0.098313 hold_slack_ns=0.005072 port_skew_ns=0.0451
                       SIGNOFF PASS mpic_top_readback: 30 passed; not applicable: antenna, rebuilt, faults, record
   mpic64_top:         fail setup/func/SS: -0.021464 ns (at least 0), u_reset_tree.rst_top_q$_DFF_P_/QN to
                       u_sym_in.valid_q$_DFF_P_/D; 3 of 16754 endpoints miss, by 0.05501 ns in all
                       SIGNOFF FAIL mpic64_top (not signed off): 28 passed; failed: slack

The derivative's top misses setup on the reset's way from the top's reset register at the spine centre to the
input bank's valid register in the west margin, about 30 buffers long. The r12 flow read +12.8 ps at its last
report, and release 1.2's layout from the same scripts kept +5.4 ps on the same class of paths, so the miss is
the r12 flow's optimism of 20 to 35 ps on this top (run record *Area and power recovery of the 64 GBd
derivative*) meeting a layout that came out 27 ps worse there. The run wrote its figures into ``signoff.csv``,
and they were taken out again, so the derivative's top keeps release 1.2's record. The miss stands in
``signoff/pending``. Its fix is a layout of the derivative's top whose timer reads as sign-off does, which is
what layout r13 was built for.

Own checks
----------

The base revision passes all nine own checks (``make own-checks``), flat timing with hold at FF +4.5 ps. The
production revision passes eight of nine (``make own-checks-readback``), and its share of cells changed by the
read-back is 0.73%. Flat timing misses hold at FF by 0.4 ps in both modes:

.. code-block:: text

   FAIL  func hold FF: WNS -0.4 ps, TNS -0.4 ps
   u_sym_in.g_slice[1].x_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  307.95  307.58   -0.37 (VIOLATED)
   u_sym_in.g_slice[0].x_q[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  306.75  306.95    0.20 (MET)

The endpoint is a register of the top's input bank fed by a symbol input port. The top's own sign-off reads its
hold at FF as +5.1 ps. Flat timing takes the port reference register inside a partition, which reads these paths
about 5.5 ps worse, as in release 1.2 (*Chinchilla-MPIC integration notes*, section Hold at the partition
boundary). Release 1.2's production top kept 1.2 ps there, and the new base top keeps about 1.6 ps less in its
input bank, which the production ECO does not see because it times against the top's own reference. The miss
stands in ``signoff/pending``. The fix is a hold margin for the input bank's registers in the production ECO,
followed by the read-back's ECO and a new sign-off run of the production top.

The derivative's own checks (``make own-checks-64``) pass but for flat timing, which finds the top's setup miss
of its sign-off run again (func setup at SS -21.5 ps) and passes hold at FF by 2.4 ps.

Before and after
----------------

=========================================== ======================== ===========================
item                                        release 1.2              handshake repair
=========================================== ======================== ===========================
shortest ``rst_sym_n``                      30 ns                    45 ns
snapshot of ``n_run`` after a symbol reset  skipped in some cycles   always taken
landings during a 20-cycle APB reset        up to 15                 the one in flight
top setup at SS, base / read-back           +8.8 / +9.7 ps           +105.1 / +98.3 ps
top hold at FF, base / read-back            +11.1 / +5.2 ps          +10.7 / +5.1 ps
flat hold at FF, base / read-back           +5.8 / +1.2 ps           +4.5 / -0.4 ps
derivative top setup and hold at FF         +5.4 / +6.7 ps           -21.5 / +4.8 ps
placed cells, base / read-back / derivative 345,536 / 345,920 /      344,625 / 344,982 / 511,967
                                            513,219
=========================================== ======================== ===========================

``make check-rebuild`` in a clean clone of commit c5903de found all 14 routed digests again in 12 min 7 s.
