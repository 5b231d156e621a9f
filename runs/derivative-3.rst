Area and power recovery of the 64 GBd derivative (layout r13)
=============================================================

Release 1.2 signed the derivative off with 513,219 placed cells against the requirements' estimate of about
220,000. This record measures where the layout flow disagrees with sign-off and where the added cells come from,
on release 1.2's layouts (the clean build of commit 188842f), and then lays both derivative levels out again as
revision r13 from the same netlists, constraints and limits. Release 1.2's layout stays revision r12 and the
default of ``DERIVATIVE_LAYOUT``. Every figure below is from the runs named with it, made with the scripts of
commit 26a4025 or later as stated.

Layout timer against sign-off
-----------------------------

We timed each routed level in the layout tool with ``flow/common/correlate.tcl`` and compared every endpoint
with the ``sta.tsv`` of release 1.2's sign-off run (``scripts/timer_correlation.py``). ``worst`` is the layout
timer's worst slack of the class less sign-off's, and ``median`` and ``least`` go over the endpoints within
0.1 ns of the class's worst sign-off slack. A negative figure means that the layout timer is the more
pessimistic. Setup at SS, in ps:

========================= ============== ============== =========================== ===========================
class                     partition,     top, as        partition, as the           top, as the recovery
                          as released    released       recovery times it           times it
========================= ============== ============== =========================== ===========================
register to register      -55.6          +28.0          -4.2 (median -5.6)          -11.3 (median -14.3)
input ports               -31.2          +4.4           -0.4                        -3.2
output ports              -79.8          -38.0          -27.5                       -56.6
SRAM pins                 -80.3          -              -4.5                        -
clock gate enables        -73.6          +20.9          -8.3                        -18.7
partition pins            -              +22.5          -                           -15.5 (from -44.9 to +38.9)
========================= ============== ============== =========================== ===========================

Three causes account for most of it.

1. The timer's aim. The layout tool foretells a sign-off that adds crosstalk: by default it puts a share of
   1.04 on late data and a coupling factor of 2 at the partition, and the top's routing stage, which asked for
   coupling 1 alone, got a late share of 0.94. Sign-off reads the tables on one extraction and takes couplings
   as ground. So the partition read 35 to 80 ps pessimistic and the top 20 to 28 ps optimistic. The recovery's
   settings ask for the tables alone (``timer_reading tables`` in both levels' settings, carried out by the hooks
   in ``tools/``).
2. The port reference. The port budgets count from the register nearest to the mean clock arrival when the
   constraints are read. The partition's routing stage read them before any wire was estimated, so its
   reference register was 38 ps early on the extracted wires, and every output budget read that much too tight.
   The recovery reads the constraints again on the global routes and on the extraction, as the derivative's top
   already did on its routed tree.
3. Extraction. The platform's ``setRC.tcl`` gives the vias' resistance to the estimates only, and the
   extraction read every via at zero ohms, 45% below sign-off's net resistance at the median. The recovery
   sets the cut layers' resistance before it extracts, and then lies within 1.6% of sign-off. This barely moves
   a delay (the partition's views came out byte for byte the same). The capacitance still differs: the
   layout's extraction reads 7.8% more than sign-off's at the partition's median net and 7.0% more at the top's,
   with the top's 5th and 95th percentiles at -4.8% and +25.6%. That scatter, and not the timer, is what spreads
   the top's partition pins from -44.9 to +38.9 ps: with sign-off's own parasitics read in, the layout timer met
   sign-off within 0.4 ps in every class of the top but the output ports. We tried the extraction's context depth
   (1 to 5), its coupling reach and its four older versions, and none narrowed the top's spread, so the top's
   correlation is left as measured.

Output ports stay 25 to 57 ps pessimistic at both levels. For the setup check of an output, sign-off counts the
reference register's late clock arrival, and the layout timer the early one. Those outputs have 115 ps or more of
slack in sign-off, so the pessimism costs no repair, and we left it. The partition's register-to-register class
has four endpoints of the point accumulators that the layout timer reads up to 31 ps worse on sign-off's own
parasitics: three full adders of the carry chain read 8 to 9 ps slower each. Every other endpoint within 0.1 ns of
the worst lies within 8.3 ps (median) of sign-off.

Hold at FF, in the recovery's reading of release 1.2's partition: input ports -0.3, SRAM +1.1, clock gates +2.8,
register to register +0.4 ps, and the most optimistic endpoint near the worst reads +4.4 ps. The first layouts
read it 5.1 to 26 ps worse than sign-off and repaired to 10 ps beyond the uncertainty. The recovery's hold margin
is therefore 5 ps, which covers the 4.4 ps.

Where the added cells come from
-------------------------------

The partition's split is in *Repair cells of the 64 GBd derivative*. At the top (release 1.2, 79,219 cells):

================================== ============= ===================================================================
step                               kept cells    cause
================================== ============= ===================================================================
slew and load repair after         14,997        within the constraints: the 110 ps limit on the symbol buses
placement (6,302 nets)
setup repair at placement          9,864         whole-design sizing, not the 773 failing ends: the count stays
(10,875 added)                                   the same under every timer setting
tree step                          1,406 port    the flow's input buffers, and 1,227 timing cells
                                   buffers
routing stage, slew and load       11,660        crosstalk cures on nets into and over the partitions, which
(12,415 nets)                                    no limit asks for (only 2 slew and 1 load miss were left)
routing stage, setup               4,026         mostly set off by those cures (3,684 on input bank paths)
hold after routing                 4,721         within the constraints; 2,801 between the symbol inputs and the
                                                 input bank
================================== ============= ===================================================================

The recovery's top routing stage leaves the crosstalk cures out. Skipping the placement's setup repair or cutting it
to small steps left more cells, not fewer (72,065 and 71,551 cells against 70,787 in trials on the recovery's
floorplan), so that step stays as it is. The spine's east third, which looks dense in the small layout picture,
holds the fewest cells of the spine (170.7 um2, 1.6% of its area): the picture draws no standard cells, and the
dark patch there is background between sparse wires.

Power of release 1.2's partition copy on the workload (sign-off's run, TT, without the SRAMs): 11.99 mW internal,
8.33 mW switching and 0.0155 mW leakage, 20.34 mW in all. The top's own cells: 24.03, 30.14 and 0.033 mW, 54.21 mW
in all, 69% of it in repair cells. The partition's repair swapped 4,891 synthesized cells' threshold (3,108 RVT to
LVT), and they carry 16% of its leakage.

The partition, r13
------------------

The recovery places without keeping the half-spread repairs, times as sign-off does, repairs hold to 5 ps and
evens out the tree once it is built. Sign-off's run on it (``signoff run signoff/mpic64_part.toml -D revision=r13``)
passed 28 checks and failed the record alone, whose figures are release 1.2's.

.. code-block:: text

   figures: bench_line_gbd=64 synth_cells=32287 die_area_um2=11564 core_area_um2=11090 cell_area_um2=5708.3
   wire_length_um=2.2929e+05 power_mw=70.699 period_ns=1 setup_slack_ns=0.031987 hold_slack_ns=0.010412
   timed_endpoints=24016 exceptions=1 excepted_endpoints=0 logic_clock_power_mw=19.473
   SIGNOFF FAIL mpic64_part (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
   rebuilt, levels, faults

The window of the symbol inputs (``scripts/view_window.py`` on the slow views):

=========================================== =============== ===============
figure                                      release 1.2     r13
=========================================== =============== ===============
longest clock-tree path                     209.9 ps        208.2 ps
shortest clock-tree path                    136.1 ps        117.3 ps
mean register clock arrival (sign-off, SS)  193.9 ps        190.0 ps
``sym_in_x`` largest setup arc              21.4 ps         -1.7 ps
``sym_in_y`` largest setup arc              49.5 ps         19.7 ps
``sym_in_valid`` setup arc                  43.6 ps         69.1 ps
pins over 3 ps, against the longest path    -               2 (``sym_in_valid`` +23.8, one ``sym_in_y`` pin)
=========================================== =============== ===============

The window holds at every ``sym_in_x`` pin and at all but one ``sym_in_y`` pin, and misses at ``sym_in_valid``,
whose arc grew by 23.8 ps because its clock gate enables are clocked earlier in the new tree. The mean register
clock arrival fell 3.6 ps against release 1.2 (2.0 ps against the longest clock path, where the window is 1 ps):
the point accumulators, point sums, delay line and table copy are clocked 3.7 to 4.8 ps earlier on average. We
tried to hold it with a tighter tree (``-max_skew 20``: the longest path grew by 21.5 ps and the mean fell
further behind it), with no useful skew (no change), by evening out the tree after it was built (no change to
the mean, but it brought the symbol pins into the window, so the recovery keeps it) and with smaller root buffers
(the whole tree moved by 7 to 11 ps and the mean fell 6.6 to 9.6 ps behind the longest path). The window of the
mean stays missed.

Two other trials did not help the symbol pins. Leaving input hold to the global routes, whose estimate reads it
within 3.1 ps where the tree step's reads it 11.6 ps too hard, put 1,572 hold buffers in at the routing stage
and 37 pins over the window (up to 23.1 ps). The kit's delay cells in the hold repair put 81 pins over (up to
32.4 ps). Both were dropped.

The gate (``make gate-views64``) on r13's views, with release 1.2's routed top:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1460 s
   figures: period_ns=1 setup_slack_ns=0.005362 hold_slack_ns=0.006719
   pass  func setup SS: WNS 5.4 ps, TNS 0.0 ps
   pass  func hold SS: WNS 24.0 ps, TNS 0.0 ps
   pass  func hold FF: WNS 0.5 ps, TNS 0.0 ps
   pass  shift setup SS: WNS 206.0 ps, TNS 0.0 ps

Release 1.2's top keeps its setup (+5.4 ps) and hold (+6.7 ps) on the new views to the tenth of a picosecond,
and flat hold at FF passes by 0.5 ps, 1.0 ps less than with release 1.2's partition. The view before the tree was
evened out failed flat hold there by 0.5 ps and went back to the partition.

The top, r13
------------

The top is built afresh on r13's partition views with the tables-only timer and without the crosstalk cures.
Its first layout placed 69,971 cells, and sign-off's whole run on it passed 27 checks and failed three:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail mpic_part: build/signoff/mpic64_part/report.json says FAIL
   FAIL  goals        3 of 4 items passed, 0 s
           fail own_power_mw: 54.535 (at most 54.2)
   FAIL  record       13 of 16 items passed, 0 s
   figures: ... cell_area_um2=7443.7 ... power_mw=354.54 period_ns=1 setup_slack_ns=0.056454
   hold_slack_ns=0.005494 ...

The partition's run fails only its record, which holds release 1.2's figures, and the top's levels check follows
it. The top's own cells spent 54.54 mW against release 1.2's 54.21 mW: 23.62 mW internal, 30.90 mW switching and
0.0225 mW leakage, with 62% in the repair cells and repeaters of the symbol buses. Its setup repair on the global
routes had sized the whole design for a 39 ps miss of the estimate, and upsized 5,056 cells. Cut to steps of a
few cells, the same repair resized 183 and closed the estimate at +10.7 ps, and sign-off's power check of that
trial layout read 51.80 mW of own power (351.80 mW with the partitions' 300.0 mW). The recovery keeps the cut
repair, and its layout is r13's top.

Sign-off's whole run on r13's top (``signoff run signoff/mpic64_top.toml -D revision=r13``, 7 threads beside
other runs, 7,760 s, peak 26.1 GB):

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail mpic_part: build/signoff/mpic64_part/report.json says FAIL
   FAIL  record       12 of 16 items passed, 0 s
           fail setup_slack_ns: 0.072348, recorded as 0.005362 (within 0.02)
   figures: bench_line_gbd=64 synth_cells=17946 die_area_um2=1.773e+05 core_area_um2=1.7523e+05
   cell_area_um2=7082.5 wire_length_um=1.2687e+06 power_mw=351.8 period_ns=1 setup_slack_ns=0.072348
   hold_slack_ns=0.003406 timed_endpoints=37699 exceptions=7 excepted_endpoints=934 max_delays_ns=7
   own_power_mw=51.801
   SIGNOFF FAIL mpic64_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen,
   antenna, rebuilt, faults

Every other check passes, the goals among them (57,453 own cells without taps, 51.80 mW of own power: 22.08
internal, 29.70 switching, 0.0207 leakage). Setup at SS is +72.3 ps against release 1.2's +5.4 ps, hold +3.4 ps
at FF and +28.6 ps at SS, port skew 43.3 ps and the IR drop 2.24% (2.56% with the partition's). The levels check
fails only because the partition's run fails its record.

Against its sign-off run the layout timer reads the r13 top as follows, setup at SS and hold at FF, in ps:

========================= =============== =============== =======================================
class                     setup, worst    hold, worst     setup by endpoint near the worst
========================= =============== =============== =======================================
register to register      -23.2           +1.2            -28.2 to -7.5 (median -10.6)
input ports               +1.2            -0.9            -6.3 to +2.3 (median -1.1)
output ports              -32.2           -30.7           -51.5 to -11.4 (median -36.5)
clock gate enables        -14.7           +1.0            -14.7 to -9.0 (median -10.7)
partition pins            -2.7            +1.1            -39.6 to +34.3 (median -10.7)
========================= =============== =============== =======================================

Own checks on r13 (``make own-checks-64 DERIVATIVE_LAYOUT=r13``), run beside the top's sign-off: 9 of 10
passed, among them flat timing (hold at FF +2.4 ps, setup at SS +32.0 ps) and the die's cells (400,595). The
IR sum failed there because the top's run had not yet written its report, and ``make check-ir`` alone passed
once it had (VDD 0.321% and 2.237%, 2.559% of 3%).

Targets
-------

=================================================== ================ ================ ===================
item                                                release 1.2      r13              target
=================================================== ================ ================ ===================
placed cells per partition copy (fill, decap out)   54,250           41,316           at most 45,000
placed cells, whole die                             513,219          400,595          at most 440,000
partition cell area (sign-off)                      6,481.6 um2      5,708.3 um2      at least 7% less
top's own placed cells                              79,219           70,067           no more
partition logic and clock power (TT, workload)      20.34 mW         19.47 mW         less
top's own cells' power (TT, workload)               54.21 mW         51.80 mW         no more
layout timer against sign-off, setup at SS          see above        see above        within 10 ps
=================================================== ================ ================ ===================

What failed or was not checked
------------------------------

* The symbol-input window misses at ``sym_in_valid`` (+23.8 ps) and one ``sym_in_y`` pin, and the mean register
  clock arrival against the longest clock path falls 2.0 ps behind release 1.2's, where 1 ps was allowed. The
  gate that these windows stand for passes, and so does flat timing on the new top.
* The layout timer reads the top's partition pins from 42 ps pessimistic to 33 ps optimistic by endpoint, the
  output ports 25 to 57 ps pessimistic at both levels, and four endpoints of the partition's point accumulators
  up to 31 ps pessimistic. None of these is corrected.
* r13's records are not written: ``runs/signoff.csv`` holds release 1.2's figures, so every r13 run fails its
  record check and the top's levels check with it. Recording r13 and making it the default is the release step,
  with the release call on a clean checkout, which has not been run.
* ``make check-rebuild`` found the 14 digests of the 6-lane revisions and of r12 again, in a clean clone of
  commit 26a4025 (15 min 52 s) and in the working build with the scripts of commit c64157c. r13's digests are
  not in ``runs/routed.sha256`` yet.
* No hand-off views of r13 were written, and the integration notes still describe release 1.2's derivative.
