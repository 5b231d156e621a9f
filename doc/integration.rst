Chinchilla-MPIC integration notes
=================================

Chinchilla-MPIC is handed to chip integration as one hardened top level, ``mpic_top``, which contains eight
placed copies of the hardened partition ``mpic_part``. This note says what the chip must provide around it and
which views describe it. Ports, registers and their behaviour are in *Chinchilla-MPIC interface*, and the cycle
timing in *Chinchilla-MPIC specification*.

Clocks and resets
-----------------

``clk_sym`` runs at 1.0 GHz in function and at most 100 MHz in scan shift. ``apb_pclk`` runs at 100 MHz and
has no phase relation to ``clk_sym``. The two clocks may run at any ratio, and the figures here are for the rated
frequencies. A block start at which the snapshot handshake is still busy passes without a snapshot, which at
1.0 GHz happens with ``apb_pclk`` below about 12 MHz. Both clocks must run while their reset is asserted, because
every control register has a synchronous reset. Either clock may stop outside both resets and start again, as
long as both run while either reset is asserted and for 45 ns after it ends, since each domain must see the
other's reset. A transfer in flight then waits, and block starts pass without a snapshot while ``apb_pclk`` is
stopped.

Each reset pin is asserted asynchronously and released through a two-flop synchronizer in its own domain, so the
chip may drive it from any source. ``rst_sym_n`` must stay low for at least 30 ``clk_sym`` cycles, and for at least
five ``clk_sym`` cycles plus four ``apb_pclk`` cycles (45 ns at the rated clocks), so that a snapshot in flight can
finish before the first accepted cycle. ``apb_presetn`` must stay low for at least three ``apb_pclk`` cycles.
Either reset may be applied alone at any time. Where the two overlap, both must be low together for at least the
shortest ``rst_sym_n`` pulse, and where they do not, one must begin at least 45 ns after the other has ended. The
first reset after power-up must be both resets together, because only that brings the handshakes' toggles out of
their unknown power-up state in a four-state simulation. The equalizer does not need to stop its traffic for a
symbol reset: cycles offered before the first accepted one are discarded.

After ``rst_sym_n`` is released, software should wait until STATUS reads ``sym_reset`` 0 and ``cfg_pending`` 0
before it relies on the configuration in the datapath. Writes during a symbol reset are refused with PSLVERR and
are not lost silently.

Port timing
-----------

The budgets below are those that the sign-off constraints hold the block to, in ``func`` mode at the slow and
fast corners.

=================== =========================================== ==============================================
ports               outside the block                           note
=================== =========================================== ==============================================
``sym_in_*``        input delay up to 450 ps                    the equalizer abuts the west edge
``sym_out_*``       output delay up to 500 ps, 10 fF load       the demapper sits one block east
``apb_*``           4.5 ns each way, 5 fF load                  registered on both sides of the crossing
other inputs        30% of the clock                            ``rst_*``, ``test_mode``, ``scan_*``
=================== =========================================== ==============================================

Inputs are characterized with a BUFx4 driver. The symbol buses are registered in the input bank beside the west
edge and leave from the output bank beside the east edge, so the chip sees one register stage at each side.

Test
----

In scan test ``test_mode`` is 1, which passes both reset pins around their synchronizers. ``scan_en`` shifts the
17 chains: chains 0 to 15 are on ``clk_sym`` and run through the eight partitions and then the top's own flops,
and chain 16 holds the ``apb_pclk`` flops. The SRAMs are neither written nor read while ``scan_en`` is 1, and
every clock gate is open.

Power
-----

The block has one supply, VDD and VSS. The partitions carry their grid on M1, M2, M5 and M6 and the top adds
M7, M8 and M9. The supply enters at 32 VDD and 32 VSS microbumps in a checkerboard, 65.472 by 63.816 um for each
rail and 47.9 um apart across the rails, which the layout gives as the nets' pins: 2 by 16 um landings on the M9
straps. The chip must feed every landing. The sign-off IR-drop limit of 3% is split into 0.75% inside the
partition and 2.25% at the top. The SRAM power in every analysis is the assumed 3 mW each at 1.0 GHz, so every
power and drop figure is an estimate, and so is every timing figure through an SRAM, whose model has a typical
view only.

Revisions
---------

In release 1.0 both revisions come from the same frozen RTL and the same constraints. The base revision goes to the
test chip with 5 ps of hold uncertainty and a 150 ps transition limit. The production revision adds the aging guard
band, 10 ps and 110 ps, and is made by a scripted ECO on the routed base databases of both levels (the folder
``eco/`` describes it). Clock trees, macros, pins, outlines and the top floorplan are the same in both, so the
chip's floorplan, clocks and bumps do not change between them. The constraints select the revision with
``MPIC_REVISION`` (``base`` or ``production``).

Release 1.1 changes the production top only. It adds a read-back of the interference table with two APB
registers, TBL_SEL at 0x014 and TBL_ENTRY at 0x034, which *Chinchilla-MPIC interface* specifies in section APB
registers, together with the read of TBL_SEL that tells the revisions apart. The base answers both addresses with
PSLVERR, and ID reads the same in both. The change is a patch to a copy of the RTL and testbench, written into
the routed production top of release 1.0 by an ECO script. The base revision of both levels and the production
partition are those of release 1.0. The top's pins, outline, floorplan and clock tree above its leaves do not
change, so the chip's floorplan, clocks and bumps stay as they are.

Views
-----

``make handoff`` writes the hand-off views of both levels of both revisions and of the 64 GBd derivative from the
routed databases into ``build/handoff/REVISION/LEVEL/`` (``base``, ``production`` and ``derivative``), with each
corner's Liberty and SPEF written in a session of its own. The README gives the commit and the sign-off run that
each revision comes from.

=========================== ===================================================================================
view                        file
=========================== ===================================================================================
layout                      ``LEVEL.gds``; the top's holds the partition's GDS in its eight copies
netlist                     ``LEVEL.v``, the routed netlist with the scan chains stitched
abstract                    ``LEVEL.lef``
timing models               ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
parasitics                  ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef`` (one set of RC rules serves
                            all corners in the kit, so they differ only in name)
constraints                 ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, as the timer reads them on the built tree
=========================== ===================================================================================

The timing models are written from constraints without a driving cell on the clock port, so a parent reads the
clock-to-output at each corner as the block has it. They rest on the SRAM's typical-only model and on the
assumed SRAM power, so their arcs through the SRAMs are estimates. ``make`` also leaves the working views in
``build/``: the netlists after synthesis (``build/synth/LEVEL/netlist.v``), the routed layouts
(``build/layout/LEVEL/`` for the base, ``build/layout/LEVEL_eco/`` for production) and the partition views that
the top is built on (``build/views/`` and ``build/views_eco/``).

Release 1.3 (commit 89780bf) carries the handshake repair. Its 6-lane partitions' views are those of release
1.0. The 6-lane tops' views come from the layouts that the repair's RTL (commit 83fec19) gave with release 1.2's
scripts, the production top's with the input hold margin of its ECO. The derivative's views come from its layout
r13, the area and power recovery:

=============================================== ========================= =================================
views                                           layout                    source
=============================================== ========================= =================================
base partition                                  release 1.0               ae2c736, unchanged since
production partition                            release 1.0               ae2c736, unchanged since
64 GBd derivative's partition                   r13                       RTL of 3cc5452
base top                                        handshake repair          RTL of 83fec19
production top with the table read-back         handshake repair          RTL of 83fec19, ECO of 69c686d
64 GBd derivative's top                         r13                       RTL of 83fec19
=============================================== ========================= =================================

The derivative's views keep the cell names ``mpic_part`` and ``mpic_top`` and every port name, so a chip that
takes them in place of the production revision's must read them from their own folder. What differs:

=============================== ============================== ==============================
item                            production revision            derivative
=============================== ============================== ==============================
top symbol inputs, per pol.     576 bits (48 lanes)            768 bits (64 lanes)
top symbol outputs, per pol.    768 bits                       1,024 bits
partition ``sym_in_x``, ``_y``  72 bits each                   96 bits each
partition ``sym_out_x``, ``_y`` 96 bits each                   128 bits each
ID register                     ``0x4D504906``                 ``0x4D504908``
partition outline               120.960 by 81.576 um           131.328 by 88.056 um
top outline                     543.0 by 259.2 um              590.544 by 300.240 um
power per partition (estimate)  32.9 mW                        37.4 mW
line rate at 1.0 GHz            48 GBd                         64 GBd
=============================== ============================== ==============================

The partition's pins keep their edges and order, with the symbol inputs on the west edge (``sym_in_x`` from
1.4 to 22.6 um and ``sym_in_y`` from 22.8 to 43.9 um), the outputs on the east edge (44.1 to 86.8 um) and the
loop, table and control pins on the spine edge between 40.6 and 82.1 um. Every position moves with the larger
outline, so a top built on the production partition's LEF does not fit the derivative's. The loop's delay,
reset lengths, registers and cycle timing are the same as in the production revision, and the latency stays
264 cycles.

Hold at the partition boundary
------------------------------

The top's sign-off times each of the eight partition copies by the partition's Liberty view of the corner. Flat
timing (``make check-flat``) times the same routed netlists with the sign-off parasitics of both levels, so every
register of every copy is in place. In the production revision at FF in func mode, flat timing reads hold of
+0.8 ps and the top's sign-off +6.1 ps. The 5.3 ps between them does not come from the partition's view. Neither
worst path crosses a partition pin, and the gap comes from the register that the two runs take as the reference
of the port budgets. The table below is from release 1.2's layouts. On the production top of the handshake
repair the same class of paths read -0.4 ps flat and +5.8 ps in the top's sign-off. The production ECO now
repairs hold from the symbol inputs with a margin that covers this gap and the ECO timer's own error there
(*Production revision*, section The ECO), and the production top reads +11.1 ps on these paths in its sign-off
and +4.9 ps flat. On the derivative's layout r13 flat timing takes a register of partition P4 as the reference,
whose clock arrives 14.9 ps before that of the top's reference at FF, and reads these paths harder by exactly
that. The r13 top's routing stage repairs them with a margin of 20 ps above the 2 ps of every end (run record
*Handshake repair, third round: the derivative's input hold*). Its top reads +23.7 ps on these paths in its
sign-off, and flat hold of the derivative at FF is +6.5 ps.

Hold at FF in func mode, in ps:

=========================================== ================================================ ====== ======== ==========
start                                       end                                              flat   top      flat, with
                                                                                             check  sign-off sign-off's
                                                                                                             reference
=========================================== ================================================ ====== ======== ==========
port ``sym_in_x[348]``                      ``u_sym_in.g_slice[4].x_q[60]$_DFF_P_/D``        +0.80  +10.28   +10.28
``u_sym_in.g_slice[4].x_q[38]$_DFF_P_``     ``u_sym_in.g_slice[5].y_q[45]$_DFF_P_/SI``       +6.13  +6.13    +6.13
worst of the design                                                                          +0.80  +6.13    +6.13
=========================================== ================================================ ====== ======== ==========

The first path runs from a symbol input port into the input bank, and the second is a scan hop inside the input
bank, which all three runs read alike. Shift mode reads the same two figures (+0.8 and +6.1 ps) and was not
traced separately.

Port reference
~~~~~~~~~~~~~~

Every port budget of the top is set against the register whose clock arrival lies nearest the mean over the
design's registers (``at_mean_arrival clk_sym`` in the top's constraints). In the top's sign-off a partition is a
macro, so the mean covers the top's own registers. Flat timing evaluates the same constraints on the flat design,
where the registers of the partitions join the mean and pull it 8.30 ps earlier. The reference then moves to a
register inside a partition, whose early arrival is 9.48 ps before that of the sign-off reference (8.30 ps from
the mean and 1.18 ps from its wider spread between early and late arrival). Every min path from an input port
therefore launches 9.48 ps earlier in flat timing, and ``sym_in_x[348]`` falls from +10.28 to +0.80 ps, below the
path that both runs share.

============================== ======================================== ============================================================
at FF                          top sign-off                             flat check
============================== ======================================== ============================================================
registers in the mean          6,226 of the top                         6,226 of the top and 38,984 in the partitions
mean clock arrival             315.61 ps                                307.31 ps (305.98 ps for the partitions' registers alone)
reference pin                  ``u_table_est.i_low[6]$_DFF_P_/CLK``     ``g_part[0].u_part/delay_line.data_b[70]$_DFF_P_/CLK``
early and late arrival there   294.70 and 336.51 ps                     285.22 and 329.39 ps
============================== ======================================== ============================================================

With the constraints as the top's sign-off resolved them, flat timing reads hold of +6.13 ps at FF and +26.30 ps
at SS and setup of +8.75 ps at SS, each equal to the top's sign-off. The reference therefore accounts for the
whole 5.3 ps at FF, and nothing is left unexplained. It also accounts for the 6.4 ps at SS, where the flat check
reads +19.9 ps. Output ports move the other way by the same 9.48 ps and stay far from their limit
(``sym_out_y[706]`` reads +64.40 ps in the flat check and +54.92 ps with the sign-off reference).

Paths across the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one reference in both runs, the worst hold paths across a partition pin read within 2 ps of flat timing. The
view is optimistic by 0.5 to 1.9 ps where a partition launches and pessimistic by 0.6 to 0.7 ps where it captures.
The table gives the worst path through each kind of pin at FF, with the start or end inside the partition named
from the partition's top.

=============================== ======================================= ==================================================== ====== ====== =====
partition pin                   start                                   end                                                  flat   view   view
                                                                                                                                           minus
                                                                                                                                           flat
=============================== ======================================= ==================================================== ====== ====== =====
``g_part[7]`` ``sym_out_x[1]``  ``back[0].lane.lane_out[1]$_DFF_P_``    ``u_sym_out.g_slice[7].x_q[1]$_DFF_P_/D``            +26.04 +27.89 +1.85
``g_part[3]`` ``sym_out_y[37]`` ``back[8].lane.lane_out[5]$_DFF_P_``    ``u_sym_out.g_slice[3].y_q[37]$_DFF_P_/D``           +26.56 +27.08 +0.52
``g_part[6]`` ``acc_data[3]``   ``point_acc.acc_data[3]$_SDFF_PP0_``    ``u_table_est.word_q[75]$_DFF_P_/D``                 +31.38 +32.37 +0.99
``g_part[0]`` ``sym_in_y[66]``  ``u_sym_in.g_slice[0].y_q[66]$_DFF_P_`` ``front[11].lane.symbol[6]$_DFF_P_/D``               +40.23 +39.67 -0.56
``g_part[0]`` ``scan_in[10]``   port ``scan_in[10]``                    ``point_acc.entry[1].total_count[10]$_SDFF_PP0_/SI`` +22.32 +21.60 -0.72
=============================== ======================================= ==================================================== ====== ====== =====

The last path starts at a port, so the flat check reads it at +12.84 ps, 9.48 ps lower, as above. The difference
of each path splits as follows, in ps, where a positive share makes the view read more slack than flat timing:

=============================== ========== ================ ========== ========== ======
partition pin                   extraction of it, on the    clock pin  pin tables total
                                           clock path       load
=============================== ========== ================ ========== ========== ======
``g_part[7]`` ``sym_out_x[1]``  +1.62      +0.60            +0.36      -0.13      +1.85
``g_part[3]`` ``sym_out_y[37]`` +0.33      +0.34            +0.37      -0.18      +0.52
``g_part[6]`` ``acc_data[3]``   +0.77      +0.30            +0.36      -0.14      +0.99
``g_part[0]`` ``sym_in_y[66]``  -0.26      -0.34            -0.51      +0.21      -0.56
``g_part[0]`` ``scan_in[10]``   -0.36      -0.36            -0.51      +0.15      -0.72
=============================== ========== ================ ========== ========== ======

Extraction
    The views are characterized on the router's own extraction of the partition, 27.7 pF over all its nets,
    while flat timing and the partition's sign-off read sign-off's extraction, 25.3 pF. We measured the share by
    reading the router's extraction into every copy of the flat design in place of sign-off's. On the same
    extraction the view's arcs match flat timing within 0.1 ps from the top's leaf clock buffer to the first top
    cell (143.44 against 143.52 ps for ``acc_data[3]``, the largest difference), so the clock latency in the view
    adds nothing beyond the share of the extraction that falls on the partition's clock tree.

Clock pin load
    The view gives ``clk_sym`` as a lumped 6.43 fF. In flat timing the top's leaf clock buffer sees the port's
    net as 3.55 fF spread over 616 ohm of wire, so it switches 0.36 to 0.51 ps sooner. With the view, a
    partition therefore launches late and captures late. A Liberty view has no place for that resistance.

Pin tables
    The remainder comes from the view's tables in clock slew, data slew and load, and from the slew that the view
    hands to the first top cell.

The other candidates contribute nothing. The FF view was written in a session with the FF libraries alone. Its hold
tables carry the partition's 5% of OCV each way, and the top derates only its delay arcs, as flat timing derates
the same cells. For example, the hold arc of ``sym_in_y[66]`` reads 68.45 ps at the top, the table's value at the
clock and data slews there. Both runs part the clock paths on the top's tree and credit the same reconvergence
pessimism on each path from a register (18.76 to 19.60 ps). The view's clock tree path arcs (71 to 134 ps) are
not added to any slack.

The 64 GBd derivative
~~~~~~~~~~~~~~~~~~~~~

The derivative shows the same gap for the same reason. At FF in func mode flat timing reads hold of +1.53 ps and
the top's sign-off +6.72 ps, and the 5.2 ps between them come from the port reference alone. The figures are
from the sign-off runs of the derivative's clean build of commit 24636ea (run record *First pass of the 64 GBd
derivative*, section Clean build), whose routed layouts equal those of the working build digest for digest. Flat
timing read that build's sign-off outputs with the derivative's own-check settings.

Hold at FF in func mode, in ps:

======================================= ========================================== ===== ========
start                                   end                                        flat  top
                                                                                   check sign-off
======================================= ========================================== ===== ========
port ``sym_in_y[134]``                  ``u_sym_in.g_slice[1].y_q[38]$_DFF_P_/D``  +1.53 not read
``u_sym_in.g_slice[5].y_q[35]$_DFF_P_`` ``u_sym_in.g_slice[4].x_q[73]$_DFF_P_/SI`` +6.72 +6.72
worst of the design                                                                +1.53 +6.72
======================================= ========================================== ===== ========

The first path runs from a symbol input port into the input bank, and the second is a scan hop inside the input
bank, which both runs read alike. The top's sign-off figure for the first path was not read. Shift mode reads the
same two figures (+1.5 and +6.7 ps).

The tree clocks the partitions' registers about 8 ps before the top's own, so in flat timing they pull the mean
6.97 ps earlier, and the reference moves to a point accumulator count in ``g_part[0]``. Its early arrival lies
7.77 ps before that of the sign-off reference (6.97 ps from the mean and 0.80 ps from its wider spread between
early and late arrival). Every min path from an input port therefore launches 7.77 ps earlier in flat timing,
and against the sign-off reference ``sym_in_y[134]`` reads +9.30 ps, above the scan hop.

============================ ============================================== ======================================================================
at FF                        top sign-off                                   flat check
============================ ============================================== ======================================================================
registers in the mean        7,171 of the top                               7,171 of the top, 44,632 in the partitions and their 48 SRAMs
mean clock arrival           322.49 ps                                      315.52 ps (314.42 ps for the partitions' registers alone)
reference pin                ``u_table_est.g_part[0].tree[85]$_DFF_P_/CLK`` ``g_part[0].u_part/point_acc.entry[21].total_count[4]$_SDFF_PP0_/CLK``
early and late arrival there 300.78 and 344.21 ps                           293.01 and 338.03 ps
============================ ============================================== ======================================================================

The sign-off reference's early and late arrival are read in flat timing. The top's sign-off places that register
at 322.50 ps, midway between them, which agrees with flat timing within 0.01 ps.

With the constraints as the top's sign-off resolved them at FF, the flat check reads hold of +6.7 ps, equal to
the top's sign-off. The reference therefore accounts for the whole 5.2 ps at FF, and nothing is left unexplained.
At SS the flat check reads hold of +26.4 ps against +29.6 ps in the top's sign-off, whose worst path there is a
scan hop in the output bank (``u_sym_out.g_slice[6].y_q[122]`` to ``u_sym_out.g_slice[5].y_q[76]``), and setup
of +5.4 ps in both. The top's sign-off takes ``u_status.block_count_q[9]$_DFFE_PP_/CLK`` as the reference at SS.
No flat run was made with it, so the 3.2 ps at SS are not traced. Shift mode reads the same figures at SS.

The partition's views err as the production revision's do. With one reference in both runs, the worst hold paths
across the partition pins read between 0.1 ps below and 1.3 ps above flat timing where a partition launches, and
0.2 to 2.0 ps below it where a partition captures. Every path across a partition pin keeps at least 25 ps of hold.
The table gives the worst path through each kind of pin with less than 60 ps at FF, and ``sym_in_valid`` for the
largest difference. The other kinds (the loop correction, the table write, ``blk_start``, the configuration
enables and ``scan_out``) have 70 ps or more in both runs.

================================ ======================================= ================================================ ======= ======= =====
partition pin                    start                                   end                                              flat    view    view
                                                                                                                                          minus
                                                                                                                                          flat
================================ ======================================= ================================================ ======= ======= =====
``g_part[7]`` ``sym_out_x[44]``  ``back[2].lane.lane_out[12]$_DFF_P_``   ``u_sym_out.g_slice[7].x_q[44]$_DFF_P_/D``       +25.17  +26.43  +1.26
``g_part[5]`` ``stat_flips[4]``  ``flip_count.stat_flips[4]$_SDFF_PP0_`` ``u_status.flips_q[29]$_DFF_P_/D``               +27.35  +27.86  +0.51
``g_part[5]`` ``acc_data[10]``   ``point_acc.acc_data[10]$_SDFF_PP0_``   ``u_table_est.word_q[70]$_DFF_P_/D``             +28.66  +28.89  +0.23
``g_part[5]`` ``loop_pd[9]``     ``phase_sum.loop_pd[9]$_SDFF_PP0_``     ``u_phase_loop.pd_q[74]$_DFF_P_/D``              +38.51  +38.56  +0.05
``g_part[7]`` ``sym_out_y[127]`` ``back[15].lane.lane_out[15]$_DFF_P_``  ``u_sym_out.g_slice[7].y_q[127]$_DFF_P_/D``      +25.40  +25.29  -0.11
``g_part[0]`` ``scan_in[6]``     port ``scan_in[6]``                     ``point_acc.entry[4].total_i[14]$_SDFF_PP0_/SI`` +35.29  +34.97  -0.32
``g_part[0]`` ``sym_in_y[26]``   ``u_sym_in.g_slice[0].y_q[26]$_DFF_P_`` ``front[10].lane.symbol[2]$_DFF_P_/D``           +57.57  +57.28  -0.29
``g_part[4]`` ``sym_in_x[72]``   ``u_sym_in.g_slice[4].x_q[72]$_DFF_P_`` ``front[6].lane.symbol[0]$_DFF_P_/D``            +57.74  +56.85  -0.89
``g_part[0]`` ``sym_in_valid``   ``u_sym_in.valid_q$_DFF_P_``            ``valid_in$_SDFF_PP0_/D``                        +156.00 +153.98 -2.02
================================ ======================================= ================================================ ======= ======= =====

We timed this comparison on the top of the derivative's first whole sign-off run (run record *First pass of the
64 GBd derivative*, section First whole run of the top), against that run's reference
``u_apb_regs.snap_data[58]$_DFF_P_/CLK`` both in flat timing and on the view. That top has the same partition and
views and differs from the signed-off one in its last repair. The session on the view reads that run's worst
hold of -16.76 ps exactly, so it times the top as that sign-off run did. Flat timing reads every path between registers in the table within 0.07 ps of the signed-off
top, and the path from ``scan_in[6]`` moves with the reference's early arrival. How each difference splits into
extraction, clock pin load and pin tables was not measured for the derivative.

Release 1.2
~~~~~~~~~~~

The partition views of releases 1.0 and 1.1 stay as they are, since the signed-off tops are built on them. For
release 1.2 we would change three things:

* Flat timing takes the port budgets against the reference pin that the top's sign-off chose, for example by
  reading the constraints as that run resolved them. It then reads the ports as the top's sign-off does
  (+6.1 ps of hold at FF) and keeps its own reading of the partition pins.
* The views are characterized on the partition's sign-off extraction instead of the router's own. This removes
  the extraction share, up to 1.6 ps of optimism at the partition outputs.
* The lumped clock pin stays with any Liberty view, so its 0.4 to 0.5 ps is left to flat timing, in which the
  partition outputs have 26 ps of hold in hand.
