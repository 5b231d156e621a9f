Top grid, bumps and hold cells
==============================

The first routed top left two classes open: a static drop of 4.00% on VDD and 3.19% on VSS against the top's
2.25%, and hold cells that took 12.9% of the top's cell area against 8%. This record covers the builds that
closed both in the flow and the sign-off run of timing, power and the grid that judged them. Every power and
drop figure rests on the SRAMs' assumed 3 mW, so all of them are estimates.

.. image:: top-route-2.png

Hold cells
----------

On the second build 6,735 of the 11,883 hold cells sat on the 1,152 input bank bits and 1,701 between the
output bank and the ports. The flow repaired hold three times, at the tree, on the global routes and on the
extracted wires, each against the router's default aim, which adds the effect of switching neighbours. Sign-off
reads the tables with couplings as ground. On the same routed database the flow read hold against the tables
within half a picosecond of sign-off, and its default aim 6 to 9 ps worse:

======================================== ============== ============== ==============
end, hold at FF                          default aim    tables         sign-off
======================================== ============== ============== ==============
``u_apb_regs.snap_q[105]`` SI            12.2 ps        21.3 ps        20.8 ps
``u_apb_regs.snap_q[51]`` SI             12.5 ps        22.0 ps        21.5 ps
``u_sym_out.g_slice[4].y_q[43]`` SI      10.3 ps        16.5 ps        16.2 ps
``u_sym_out.g_slice[3].y_q[31]`` SI      10.8 ps        16.3 ps        16.2 ps
``u_sym_out.g_slice[3].x_q[13]`` SI      10.9 ps        16.5 ps        16.2 ps
======================================== ============== ============== ==============

Over the 7,724 ends within 30 ps of hold the default aim read 3.4 ps worse at least, 6.3 ps at the median and up
to 44 ps at the symbol inputs. The repairs at the tree and on global routes also worked on estimated wires and
left the input bank 30 ps and more over once it was routed. Each step was tried on the placed top of the second
build:

============================================================== =========== ===============
hold repair                                                    hold cells  of cell area
============================================================== =========== ===============
tree, global routes and extracted wires, 10 ps margin           11,883      12.91%
global routes and extracted wires, 0 ps margin                  8,201       9.32%
extracted wires only, 0 ps margin                               7,513       7.86%
extracted wires only, against the tables, 2 ps margin           3,450       3.82%
============================================================== =========== ===============

The top now repairs hold once, after detailed routing, against the tables, with delay cells and a 2 ps margin.
The whole routing stage aims at the tables, because with the default aim the global routes of one build read
124 ps of setup miss on the buses to the far partitions and stopped the stage. The tree was not changed. Its
registers stand at a mean latency of 482 ps at SS.

Grid and bumps
--------------

The drop sat at each partition's centre, where the analysis draws a copy's whole 47 mA. The M7 straps stood up
to 4.5 um from that line, so the current crossed that much of the partition's narrow M6 pins, and no bump stood
near it. An estimate of the analysis in OpenROAD on the floorplan read 3.93% where sign-off read 4.00%, and it
then sized each new grid:

==================================================================== ================ =====================
grid                                                                 floorplan        sign-off
                                                                     estimate
==================================================================== ================ =====================
first: M7 10.8 um, M8 and M9 1.6 um at 21.6 um, bumps 43.2 um        3.93%            4.00% / 3.19%
rows of bumps 21.3 um apart, M8 and M9 2 um at 10.6 and 10.9 um      0.82% / 0.84%    not run
microbumps 47.9 um apart, M8 and M9 2 um at 8 um, M7 11.904 um       1.83% / 1.72%    1.91% / 1.83%
the same with M7 at 5.952 um                                         1.69% / 1.60%    1.76% / 1.71%
==================================================================== ================ =====================

A review of the second grid found its bumps 21.5 um apart across the rails, which no bump array is built at
(review row G2), and a mesh model of a load spread over each partition (``scripts/ir_mesh.py``) found the pin
ends beyond the last M7 strap at 2.01% and 2.31% with the SRAMs' power in the outer band. The laid-out grid has
32 microbumps a rail and twice the M7 straps, and the model reads the spread load at 1.50% and 1.81% there.

Sign-off of timing, power and the grid
--------------------------------------

The run on the microbump grid with M7 at 11.904 um judged placement, macros, grid, routing, power, IR, corners,
parasitics, slack, clocks, electrical rules, constraints and exceptions:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1509 s
   FAIL  ir           2 of 3 items passed, 1712 s
           fail pending/*: nothing fails under the pending row mpic_top:ir: remove the row
   figures: ... power_mw=302.36 period_ns=1 setup_slack_ns=0.017331 hold_slack_ns=0.011138 ...

=================================== ============================ ============================ ==============
item                                second build                 microbump grid               target
=================================== ============================ ============================ ==============
setup, func SS                      +95.8 ps                     +17.3 ps                     0 or better
hold, func FF / SS                  +16.2 ps / not judged        +11.1 ps / +24.3 ps          0 or better
hold cells (own check)              12.91%                       3.54%                        under 8%
IR drop VDD / VSS                   4.00% / 3.19% (first build)  1.91% / 1.83%                2.25%
port skew                           44.3 ps (flow)               39.1 ps                      50 ps
clock latency, skew, pin slew       593 ps (flow)                482 ps, 76 ps, 24.2 ps
power                               305.9 mW                     302.4 mW
router markers                      0                            0                            0
=================================== ============================ ============================ ==============

Setup fell from +95.8 ps because the routing stage now repairs against the tables, which read the late data
as the kit's tables give it, while sign-off reads this design 4% slower (the router names the share 1.04).
The flow read +44 ps where sign-off read +17 ps, so the flow's setup figure is optimistic by about 30 ps on
this top.

Not checked here
----------------

The run left out the deck, LVS, gate simulation, crossings, the bench and the equivalence checks, which the
whole run of ``make signoff`` judges. The layout with M7 at 5.952 um was routed without a router marker, with
setup +44.7 ps and hold +11.3 ps in the flow's reading. Its whole sign-off run, from a clean checkout, is in
the record *Sign-off from a clean checkout*: SIGNOFF PASS, IR 1.76% and 1.71%, setup +8.8 ps and hold
+11.1 ps.
