Chinchilla-MPIC design review
=============================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second
time later from the same two documents. The top's supply grid and bumps were changed after the first routed top,
and the new grid was reviewed in the same way from the requirements and the specification. Each row below is a
case that broke the plan as it stood, the fix that the plan or the specification now carries, and the test or run
that covers it. Rows R1 to R9 come from the first review and S1 to S4 from the second. G1 is the sign-off result
that led to the new grid, and G2 onward come from the review of it. D1 to D5 come from the review of the
production revision's table read-back of release 1.1, made in the same way from the requirements and the
specification with its new section, L1 onward from the review of the 64 GBd derivative of release 1.2, and A1
to A4 from the review of the derivative's area and power recovery (layout r13). H1 to H4 come from the mended
handshakes after a reset of one domain (section Crossings of the specification): H1 from the reference model's
work on them, H2 to H4 from a review of the change made in the same way. The last column names the test or run
that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One 8 um channel carried P0's outputs and P1's inputs, 448 wires against about 385 usable vertical
       tracks at the spine end, in all six inner channels.
     - high
     - Inputs run along the spine and enter each west channel from the spine end, outputs leave each east
       channel at the outer end for lanes along the north and south edges. Input pins sit in the spine half of
       the partition's west edge and outputs in the outer half of its east edge. Channels are 10 um, so a cut
       carries at most 256 wires.
     - The top's global route (38 edges over at placement, none after routing) and the floorplan check, which
       counts the wires at each channel cut (at most 192 at six lanes).
   * - R2
     - Without a valid input, idle data (zeros decide an inner point with an 8 LSB error) entered the sums,
       counts, ``loop_pd`` and ``stat_flips``. Holding the pipelines instead broke the fixed latency.
     - high
     - ``sym_in_valid`` enters each partition. Valid moves every cycle, data registers load only valid data, the
       delay line is written every cycle, invalid cycles add nothing, and the top masks ``stat_flips`` with its
       delayed valid.
     - Bench runs ``gaps`` (zero and random idle data) and ``half``, compared with the model in every cycle, and
       the bench's assertion that every accepted cycle leaves exactly 264 cycles later.
   * - R3
     - Updating with ``T - (T >>> leak) + (S >>> gain)`` truncated a +3 LSB offset to nothing and stopped
       +7 LSB at 4.
     - high
     - Each entry is kept with 17 fraction bits below the quarter-LSB (the largest leak), updated with rounding
       and broadcast rounded to 8 bits.
     - Bench runs ``offsets_min`` and ``offsets_max``; the model's tests of small positive and negative offsets
       at leak 14 and 17.
   * - R4
     - The entry settled at ``S * 2^(leak-gain)``, so it scaled with the lane count and the valid share (3e or
       6e at 6 lanes, e/2 with half the cycles valid).
     - medium
     - Each point also counts its valid symbols, and the update ``T + ((4S - nT) >>> leak)`` settles at the mean
       error for any count.
     - Bench run ``half``; the model's tests at 6 lanes and with half the cycles valid.
   * - R5
     - After an even number of writes, a symbol reset alone left the symbol side at its defaults with nothing
       reloaded, while APB read back the written values. An APB reset alone had the mirror fault, and a write
       during the symbol reset was lost without an error.
     - high
     - Each receiver's last-seen flop resets to its synchronized input. The end of a symbol reset makes the APB
       side send the whole configuration again, an APB reset sends the reset values once, and accesses that
       need the symbol domain answer PSLVERR during its reset.
     - Bench runs ``sym_reset``, ``apb_reset`` and ``min_resets``; the model's test of a symbol reset after an
       odd and an even number of writes.
   * - R6
     - An accumulator gated only by decisions was shut at its slot in about 60% of blocks under uniform data,
       so its word carried several windows and could overflow.
     - medium
     - The gate also opens for the accumulator's own slot strobe (and, after S2, during reset).
     - Bench run ``rare``; the model's test that a rarely used point restarts every block.
   * - R7
     - A new entry reached the table copies 10 to 15 cycles after its window closed, so 4 to 6% of every
       window's symbols met the previous entry.
     - medium
     - Windows are 240 cycles with a 16-cycle guard that is not accumulated. The specification fixes the write
       at ``n_t(b) + 19``, 14 cycles after the window's last accumulation, and every symbol of the window is
       looked up at ``n_t(b) + 22`` or later.
     - The model follows the schedule cycle by cycle and every bench run compares with it.
   * - R8
     - With the top's tree balanced to the partition clock pins, the partitions' own insertion delay made about
       600 top-to-partition bits miss hold by 25 to 90 ps.
     - medium
     - The top's tree is balanced to the registers: each partition clock pin is driven earlier by that
       partition's insertion delay from its timing view, at each corner.
     - The top's tree step prints each partition pin's lead against its view's tree delay at SS and FF (8.2 ps
       worst). Flat timing across the hierarchy has not run yet, and the top's hold-buffer share (12.9%) is
       still over its limit.
   * - R9
     - The locked cell counts are twice the estimates, so synthesis could reach three times the estimate and
       still pass the size check.
     - medium
     - No change to the limit, because the counts are estimates. The lane parameter is set at the first
       synthesis to come nearest 26,000 cells, and the outline is held by the utilization check.
     - The first synthesis counts in the run records; the floorplan check's utilization bar.
   * - S1
     - The update error shrinks by ``1 - n/2^leak`` a block. With a quarter of one polarization's symbols on one
       point (``n`` = 3,840) at leak 10 the factor is -2.75, and the entry oscillates and saturates.
     - high
     - ``leak`` is ``14 + leak_sel`` with ``leak_sel`` 0 to 3, so it is never below 14, and ``n`` can reach at
       most 15,360, below 2^14. The fraction bits are sized for leak 17.
     - Bench run ``concentrate`` (every symbol on one point); the model's test that the entry settles without
       overshoot at ``n`` = 15,360.
   * - S2
     - Accumulators and table copies restarted only at their slot or on a write, so random power-up sums could
       reach the table after reset and miscorrect valid symbols for many blocks.
     - medium
     - Accumulators, send registers, table copies and each ``Tf`` have a synchronous reset, and their clock
       gates open during reset.
     - The model's test with random sums before a symbol reset; bench run ``min_resets``; the sign-off gate
       simulation from random starts. The last part of bench run ``tracking`` gives a shortest symbol reset with
       no valid symbol while every open window holds a large word, so only the clock gates' reset term clears
       them, and the first update after it must leave every ``Tf`` at 0. It kills the mutant that drops that
       term, which the other runs left alive at 8 lanes.
   * - S3
     - With a pipelined reset tree, the top accepted symbols before the partitions left reset, and the output
       valid later marked stale data as good.
     - medium
     - The input bank's ``run`` flag accepts the first cycle at ``r0 + 4``, whose symbols reach the partitions
       as they leave reset. The interface gives the first accepted cycle.
     - The bench's assertion that only accepted cycles are marked valid, in every run that releases a reset in
       traffic; the model's test of cycles offered before ``n_run``.
   * - S4
     - The top's IR analysis had no load for the eight partitions, so a mesh far too weak for 48 SRAMs and
       208,000 partition cells would pass its 2.25%.
     - medium
     - The top's sign-off configuration gives each partition its power: 18 mW for its SRAMs (estimate) plus its
       logic and clock power from the sustained workload.
     - The top's sign-off configuration gives each copy 32.9 mW, and its first run reported 305 mW in all, 263
       of them in the partitions. The drop came to 4.00% on VDD, which stays open.
   * - G1
     - With the top's bumps in a 43.2 um checkerboard for each rail and its M7 straps at 10.8 um, up to 4.5 um
       off each partition's centre line, the 47 mA that the analysis draws at a partition's centre crossed up
       to 4.5 um of the partition's 0.288 um M6 pins and about 20 um of mesh, and the drop came to 4.00%
       against 2.25%.
     - high
     - The M7, M8 and M9 pitches divide the partitions' pitch, with a VDD and VSS pair on every partition's
       centre lines, and M8 and M9 straps are 2 um wide. One regular bump array lands on M9 as the nets' pins.
       The specification derives both from the load.
     - The floorplan's IR estimate and the top's sign-off IR check; ``check-ir``.
   * - G2
     - The first new array put VDD and VSS bumps 21.5 um apart, which no flip-chip or microbump array builds
       (microbumps stand 36 to 55 um apart), and the drop met 2.25% only because of it. At a 55 um pitch the
       same grid reads about 2.9%.
     - high
     - Microbumps in a checkerboard 47.9 um apart across the rails, 32 a rail, with denser M8 and M9
       straps. The integration notes give the array.
     - The floorplan's IR estimate (1.83% on VDD, 1.72% on VSS) and the top's sign-off IR check.
   * - G3
     - The analysis draws a copy's 47 mA on the centre line, 4.3 mA through each of the 11 joins there, where
       a spread load puts 0.22 mA through each of 209. At coarse bump pitches a spread load can also drop more
       than the point load.
     - medium
     - The specification states what the analysis leaves out. A mesh estimate of both load models stands beside
       the sign-off figure. The kit gives no current limits, so current density is not judged.
     - The mesh estimate in the specification's grid section.
   * - G4
     - The spine is sized at 65% of its M4 and M6 tracks with about 10 to spare, and the top's own M5 and M6
       straps and their vias take tracks there too.
     - medium
     - No change: the top's global routes have no overflow, and detailed routing leaves no marker.
     - The top's route step (global route without overflow, no router marker).
   * - G5
     - M7's pitch of 10.912 um and its 0.192 um gap between VDD and VSS put every second strap off M7's 64 nm
       track grid, so the pattern differed between copies.
     - low
     - 0.224 um gaps and an 11.904 um pitch, 186 tracks, with the pair centred on a track.
     - The floorplan, whose M7 straps all lie on tracks.
   * - G6
     - The south row is mirrored, so it sees the two rails' bumps the other way round from the north row.
     - low
     - No change to the array; the specification says so, and the analysis and the estimate cover both rails.
     - The top's sign-off IR check, which reports each rail.
   * - G7
     - The top's own power was averaged over 61,800 um2 including the lanes and channels, which hold almost no
       cells, so its density was understated by nearly half.
     - low
     - The specification gives 1.2 W/mm2 over the spine and margins.
     - The specification's load table.
   * - D1
     - Read against the top's estimate of 12,000 cells, a 2% cap on the top's ECO allows 240 cells, while the
       read-back alone is about 80 flops and 120 to 150 other cells, before any hold cell or any cell that
       legalization moves at the crowded spine centre.
     - medium
     - The cap is 2% of the top's placed standard cells without taps, fill and decap. That was about 50,900
       cells in release 1.0, so the read-back's ECO may add, resize or move about 1,000.
     - The own check of the ECO's share of added, resized and moved top cells (``scripts/eco_share.py``,
       ``make check-readback-share``) against 2% of the top's placed standard cells, and sign-off's goal
       ``readback_share_pct``. The read-back's ECO changed 0.74% (369 added, 8 resized, 2 moved of 50,905),
       run record *Table read-back*.
   * - D2
     - Entry ``t``'s write leaves the broadcast register two slots after ``t``'s own slot, so entries 30 and 31
       land in the next block. A capture qualified by the block timer's slot would never fire for them, and a
       model that takes the entry's own slot differs from the RTL by one block for those two entries.
     - medium
     - The capture is qualified by the table write strobe and index alone. The specification gives its edge,
       ``n_t(b) + 18``, and the block whose update each snapshot shows.
     - The patched bench, comparing TBL_ENTRY with the model in every snapshot of ``workload`` and in the
       reset runs, for every entry, 30 and 31 included, and the model tests of the capture edge. Sign-off's
       bench on the patched copy passes its twelve runs (run record *Table read-back*).
   * - D3
     - Software that probes the revision with a TBL_ENTRY read while ``rst_sym_n`` is asserted gets PSLVERR from
       the production revision as from the base, and takes the chip for the base.
     - medium
     - The probe is a read of TBL_SEL, which the production revision answers at any time and the base with
       PSLVERR. The interface says that TBL_ENTRY is no probe.
     - Bench reads of TBL_SEL during a symbol reset in ``sym_reset`` and ``min_resets``, and the response
       table in *Chinchilla-MPIC interface*.
   * - D4
     - A clock gate below a leaf would clock the capture flops one gate delay after the broadcast register that
       feeds them directly. That loses about a clock-to-Q of hold margin at FF, and each bit needs a delay cell at
       10 ps. New sinks on existing leaves also make those leaves later for the registers already on them.
     - low
     - The capture register loads through an enable multiplexer on an existing leaf with spare load, no clock
       gate is added, and every register on a touched leaf is timed again.
     - Sign-off's hold at FF with 10 ps of uncertainty, +5.2 ps in the release call of commit 18c7d39 (run
       record *Release 1.1 release run from a clean checkout*), and the latency, skew and clock-pin slew of the 19 touched
       leaves before and after the change in the run record *Table read-back*.
   * - D5
     - With chains 0 to 15 balanced to one flop, the 49 added ``clk_sym`` flops make the longest chain at least 3
       flops longer, which a rule that no chain grows does not allow.
     - low
     - Each of chains 0 to 15 may grow by up to 4 flops and stays balanced. The ECO gives each three and the
       shortest a fourth, so the chains' spread does not grow. Their full lengths already differ by up to 11
       flops (2,820 to 2,831), because three of the partition's 16 chains are one flop longer and count eight
       times. The 32 ``apb_pclk`` flops join chain 16.
     - The scan shift simulation through every chain of the ECO netlist (``make own-checks-readback``), with
       chains 0 to 15 three or four flops longer and chain 16 at 212 flops.
   * - L1
     - The merged phase error sums 128 lanes at 8 lanes against 96, so the same ``kp`` and ``ki`` give a third more
       open-loop gain, 0.245 / 2^kp of the error corrected per cycle against 0.184. A proportional gain that is
       stable at 6 lanes and 13 cycles of loop delay can ring or go unstable at 8 lanes once the layout spends
       spare cycles on wire stages, because the limit falls from 0.126 per cycle at 13 cycles to 0.090 at 18.
     - high
     - The specification derives the detector gain (``E`` of about ``10,240 * d``) and the closed-loop poles at 13
       and 18 cycles again. The reset gains, ``kp = 4`` and ``ki = 12``, keep 15.1 dB of gain margin and 60
       degrees of phase margin at 18 cycles and stay. The highest gain stable at both delays is ``kp = 2`` with
       ``ki`` of 8 or more, and ``kp = 1`` is unstable at 18.
     - ``model/loop_stability.py`` for the margins at both delays, and the model's ``LoopDelayTest``, which runs
       the whole model at 8 lanes with five wire stages on ``loop_pd`` (18 cycles) and without them (13), with a
       step of 0.2 rad at the reset and pull-in gains and a frequency offset of 0.006 rad per cycle at the pull-in
       gains, and fails unless each settles within the bounds of *Chinchilla-MPIC specification*, section Phase
       loop gain at 8 lanes. At 8 lanes ``phase_step`` steps the channel phase at the reset gains, pulls in to
       0.006 rad per cycle at ``kp = 3`` and ``ki = 10``, and steps it again at ``kp = 2`` and ``ki = 10``, and
       ``tracking`` holds a channel phase at the reset gains and at ``kp = 3``. The generator checks that every
       part settles, and sign-off's bench on the derivative passes all twelve runs at 8 lanes. The bench shows the
       13-cycle loop only.
   * - L2
     - With valid high and every symbol of a window deciding one point, ``n`` is 8 x 8 x 240 = 15,360 at 8 lanes.
       An update gain ``n / 2^leak`` above 1 would overshoot, and above 2 diverge.
     - medium
     - None needed. The leak is ``14 + leak_sel`` and never below 14, and 2^14 = 16,384 is above 15,360, so every
       update moves ``T`` toward the mean without overshoot.
     - The derivative's ``concentrate``, in which entries 15 and 16 count ``n = 15,360`` in every full window at
       ``leak_sel`` 0 and settle at (10, -4) and (-12, 2). The generator stops if an update of either entry
       passes its window's mean or a ``Tf`` changes sign, and sign-off's bench on the derivative passes the run.
   * - L3
     - The write of a new entry lands 14 cycles after its window closes, against a 16-cycle guard. A wire stage on
       ``acc_data`` or on the table write to a far partition at 8 lanes would move every entry's write and the
       read-back's capture by a cycle, so the specification's cycles and the model would no longer hold.
     - low
     - The estimator keeps its cycle timing at 8 lanes, and the layout holds every hop between the partitions and
       the spine centre to one cycle. A stage that the layout proved necessary would go into the derivative's
       patch with the specification and the model, within the two spare cycles. None was needed.
     - The derivative top's setup at SS in sign-off and in the flat timing check, which prints the worst slack of
       each hop (run record *First pass of the 64 GBd derivative*: the table write +70.6 ps, ``acc_data`` +125.3 ps,
       ``loop_pd`` +179.8 ps and the loop's correction +222.0 ps at SS), found again in the release 1.2 call
       (run record *Release 1.2 call from a clean checkout*), and the bench's cycle-exact comparison with the
       model at 8 lanes.
   * - L4
     - At 6 lanes pairs 0 and 1 already carried 256 data wires each and pair 2 only 64, so at 8 lanes the growth
       is all in pair 2's channel (four times), 768 wires in all against 576, not twice.
     - low
     - Pair 2's channel is 10 um wide like those of pairs 0 and 1, within the partition's SRAM keep-out, as the
       floorplan already placed every pair alike.
     - The derivative partition's global route (no overflow at placement or routing) and the floorplan check
       (keep-outs and macro orientation, 110 items passed).
   * - L5
     - With four copies of about 130 um and 10 um channels, the die's north centre lies in the channel between P1
       and P2, against the rule that ``clk_sym`` crosses the north row over a partition.
     - low
     - The clock pin is placed 4 um inside P1's east edge, wherever P1 falls, and never at the die's centre. At 8
       lanes it stands at x = 278.656 um over P1 (151.296 to 282.624 um), and the die's centre line at 295.272 um.
     - The floorplan check's clock entry item (``clk_sym`` crosses the north row over a partition), and the top's
       port skew and clock slew in sign-off (port skew 46.4 ps at SS against 50 ps, clock slew 25.0 ps at TT),
       in the first pass and again in the release 1.2 call.
   * - A1
     - A partition rebuilt without its kept repairs passed its own run at +33.6 ps, and the top on its views
       missed setup by 30.7 ps at SS on the input bank's paths into ``sym_in``, which had about 5 ps before. Its
       arcs there were up to 25.5 ps longer, the partition's 350 ps inside the port budget hid that, and the
       top's layout timer read those paths at least 47 ps too kindly.
     - high
     - Each ``sym_in`` setup arc at SS, against the longest clock path, is held within 3 ps of release 1.2's
       view (``scripts/view_window.py``), and before a top is built on a new view sign-off's slack check runs on
       release 1.2's routed top with it (``make gate-views64``). The correlation of the layout timer with
       sign-off is measured per path class, with partition pins a class of their own
       (``scripts/timer_correlation.py``).
     - Run record *Area and power recovery of the 64 GBd derivative*: r13's view keeps every ``sym_in_x`` pin
       and all but one ``sym_in_y`` pin in the window and misses it at ``sym_in_valid`` (+23.8 ps), the slack
       check of release 1.2's top on it kept setup at +5.4 ps and hold at +6.7 ps, and the new top's partition pins read 2.7 ps pessimistic at
       the worst, from -39.6 to +34.3 ps by endpoint.
   * - A2
     - The hold margin was to grow from the 5.2 ps by which flat timing reads below the top, but that gap comes
       from the top's port reference register, and a larger margin on ``sym_in`` would cost the top setup. Flat
       hold (+1.5 ps) follows the partitions' mean clock arrival, so a tree whose mean falls 1.8 ps earlier
       against its longest path fails it.
     - medium
     - The partition's hold margin is derived from its own correlation at FF (5 ps, which covers the 4.4 ps by
       which the recovery's timer can read hold too kindly), with no extra margin on ``sym_in``. The mean
       register clock arrival against the longest clock path is to stay within 1 ps of release 1.2's, and flat
       timing runs on each new view before a top is routed.
     - ``make gate-views64`` and ``make check-flat`` on the new top (run record *Area and power recovery of the
       64 GBd derivative*): release 1.2's top with r13's partition holds flat hold at FF by 0.5 ps (1.5 ps with
       release 1.2's partition), and r13's top with its partition by 2.4 ps. The mean register clock arrival fell
       2.0 ps against the longest clock path, so its window is missed.
   * - A3
     - ``make check-rebuild`` compares the derivative's routed digests, so a re-implementation under the same
       paths fails it at its first trial, and release 1.2's layout could no longer be rebuilt as a fallback.
     - medium
     - The recovery is layout revision r13 in folders of its own (``DERIVATIVE_LAYOUT``), release 1.2's r12
       stays the default until both new levels pass sign-off, and ``make check-rebuild`` then also rebuilds r12
       by digest.
     - ``make check-rebuild`` on a clean clone of commit 26a4025, with the recovery's scripts in place, and in
       the working build with those of commit c64157c: all 14 digests of r12 and the 6-lane revisions found
       again.
   * - A4
     - The top's 360.6 mW is eight fixed partition loads of 38.3 mW plus about 54 mW of its own cells, so a
       saving in the partition could not show, and the same fixed load feeds the top's IR check.
     - low
     - The target is the partition's logic and clock power, split into internal, switching and leakage from its
       own run, and the top's own cells' power, both goals of their configurations. The partition load is
       derived again from the new partition's run (37.5 mW) before the top's power and IR runs.
     - The partition's sign-off run on r13 (19.47 mW: 11.25 internal, 8.21 switching, 0.0108 leakage, against
       20.34 mW) and the top's run on r13 (51.80 mW of its own cells, against 54.21 mW, with a load of 37.5 mW
       for each partition copy).
   * - H1
     - Two resets that do not overlap but come within about 20 ns of each other: each side still takes the
       other for in reset and restarts ``req`` from 0 while that side runs. An APB reset 10 ns after
       ``rst_sym_n`` rose landed a stale configuration word on the running symbol side, and a symbol reset
       5 ns after ``apb_presetn`` rose landed the snapshot from before it with ``snap_valid`` 1.
     - medium
     - Resets that do not overlap must lie at least the shortest ``rst_sym_n`` pulse (45 ns) apart, which
       covers the 43 and 35 ns by which each side's view of the other's reset lags.
     - The case generator refuses resets that neither overlap by 45 ns nor lie 45 ns apart, and every run keeps
       70 ns or more between such resets. The model run at 10 and 5 ns apart shows the stale landings.
   * - H2
     - ``apb_pclk`` stopped during a symbol reset, as the integration notes allowed outside the APB reset: the
       APB side never sees the reset, sends no reload, and STATUS reads ``cfg_pending`` 0 while the datapath
       runs with the reset configuration. The snapshot handshake is still busy at ``n_run``, so its snapshot
       is not taken.
     - high
     - Both clocks must run while either reset is asserted and for the shortest ``rst_sym_n`` pulse after it
       ends. A clock may stop only outside both resets.
     - The rule in the integration notes, section Clocks and resets. No test, because the design cannot tell a
       stopped clock from a slow one; every bench run keeps both clocks running.
   * - H3
     - Power-up with one reset alone in a four-state simulation: ``req`` restarts from 0 only while both
       domains are in reset, so ``cfg_req``, ``cfg_seen``, ``snap_req`` and ``snap_seen`` stay unknown,
       ``cfg_pending`` reads 1 for good and no write reaches the datapath. Silicon is not affected.
     - low
     - The first reset after power-up must be both resets together, low together for at least the shortest
       ``rst_sym_n`` pulse.
     - ``make check-x-top``, whose four-state bench holds both resets low together for 45 ns.
   * - H4
     - The STATUS edges of ``sym_reset`` hold only near the rated clocks: at 10 ns for both clocks it rises at
       the fourth APB edge after ``rst_sym_n`` falls, and at 10 ns ``clk_sym`` against 2.5 ns ``apb_pclk`` it
       falls before the first accepted cycle.
     - low
     - The interface states those edges for the rated clocks.
     - The bench's STATUS reads at the rated clocks in ``sym_reset``, ``apb_reset`` and ``min_resets``.
