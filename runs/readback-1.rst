Table read-back
===============

Release 1.1 writes the table read-back into the routed production top of release 1.0. The runs below are
those of commits c08d02d and 6f6c190 in the working build, whose base revision and production partition match
``runs/routed.sha256`` of release 1.0 digest for digest. The release layout and its sign-off are in the record
*Release 1.1 call from a clean checkout*.

Delta and first attempts
------------------------

The delta synthesizes into 287 cells, 81 of them flops, with its high-fanout nets buffered by a fanout limit of
6. The first three insertions failed in ways that the layout picture and the slew reports made plain:

* New flops on the nearest leaf driver with room, up to 28 sinks: the ten touched leaves showed clock-pin slews
  of 350 to 400 ps and 100 ps of skew, because the leaf nets were routed out to flops up to 57 um away. Flops
  now move to the middle of their leaf's sinks, and a leaf takes at most six new sinks.
* Read data gates after the port buffers: the APB read paths missed by 2.5 ns, and still by 0.4 ns after the
  repair had added 878 buffers, because the OR of each read data bit sat at the port end of its buffer chain.
  It now takes over the chain's first buffer, beside the read multiplexer, and the ports are read at the end of
  their input chains.
* Delta gates in the die's corner: 858 transitions missed, up to 1.2 ns, because a placement pass read the
  places of cells placed earlier in the same pass before they were set, and took them at the origin.

Insertion and repair
--------------------

With those fixed, the layout timer read the start, the inserted change on its extracted wires, and the
repaired result as follows:

.. code-block:: text

   Violations start: transition 0, setup SS 0 (worst 44.7 ps), hold SS 0 (worst 27.7 ps), hold FF 0 (worst 6.3 ps)
   Legalizer moved the new cells by 4.2 um on average and 20.6 um at most
   Nets rerouted: 433
   Violations inserted: transition 353, setup SS 8 (worst -27.5 ps), hold SS 0 (worst 18.1 ps), hold FF 2 (worst -2.7 ps)
   [INFO RSZ-0038] Inserted 79 buffers in 79 nets.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   Nets rerouted: 221
   Router markers: 0
   Violations final: transition 0, setup SS 0 (worst 43.8 ps), hold SS 0 (worst 27.2 ps), hold FF 0 (worst 5.0 ps)

The transitions after insertion lie on the delta's own nets, whose gates were sized without wires. The
repair added 79 buffers and 3 hold cells, and the setup repair found nothing to do.

``make check-readback-share`` counts the change against the production top:

.. code-block:: text

   pass  cells changed mpic_top: 0.74% of 50905 cells (369 added, 8 resized, 2 moved; 0 removed), added as
         206 readback_*, 81 u_apb_regs*, 78 load_slew*, 3 hold*, 1 wire*, 2% at most
   pass  macros mpic_top: 8 in place, as in build/layout/mpic_top_eco/final.def

Port buffer and second repair round
-----------------------------------

A first sign-off run of this layout (stopped after its timing checks) failed one electrical item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pwdata[4]

``apb_pwdata[4]`` was an unread input until TBL_SEL took it, so it had no port buffer, and the delta was joined
to the port's own net. The delta now gives such an input a buffer beside its pin (commit 6f6c190). With that
buffer the single repair round left two delta nets at 117 ps once routed, so the repair stage now repeats its
round on the extracted wires while an item is open. The second round added two buffers and closed them:

.. code-block:: text

   Violations round_1: transition 2, setup SS 0 (worst 43.0 ps), hold SS 0 (worst 27.7 ps), hold FF 0 (worst 5.2 ps)
   Violations round_2: transition 0, setup SS 0 (worst 42.9 ps), hold SS 0 (worst 27.7 ps), hold FF 0 (worst 5.3 ps)

The release layout therefore adds 375 cells and resizes 7 and moves 2, 0.75% of the top's 51,280 placed
standard cells (sign-off's ``readback_share_pct``). The figures above and below are those of the first layout,
which differs from it by the buffer and the repair's cells.

Clock leaves
------------

Nineteen leaves took the 81 flops, none more than six. The touched leaves at SS (late arrival) and FF (early
arrival), in ps, before the change and after the repair:

========================== ========= ================ =========== ============ ================ ===========
leaf                       sinks     SS latency max   SS skew     SS slew      FF latency min   FF slew
========================== ========= ================ =========== ============ ================ ===========
``clknet_leaf_2__08315_``  9 / 15    558.4 / 568.7    0.2 / 2.2   16.5 / 30.4  290.0 / 293.6    8.4 / 15.0
``clknet_leaf_40_clk_sym`` 21 / 27   552.6 / 560.3    0.6 / 3.3   27.2 / 37.4  292.6 / 294.7    13.4 / 17.8
``clknet_leaf_47_clk_sym`` 17 / 23   555.9 / 564.7    0.8 / 2.6   32.5 / 45.6  294.6 / 297.7    16.4 / 22.8
``clknet_leaf_50_clk_sym`` 22 / 28   553.8 / 560.9    0.8 / 1.8   29.0 / 39.7  293.4 / 296.0    14.2 / 19.3
``clknet_leaf_61_clk_sym`` 21 / 27   555.3 / 564.7    1.0 / 3.9   29.6 / 43.0  292.2 / 295.0    14.6 / 20.4
``clknet_leaf_5__08315_``  18 / 24   560.5 / 568.6    1.1 / 1.3   27.7 / 41.6  290.0 / 293.4    13.1 / 19.3
``clknet_leaf_2_apb_pclk`` 14 / 19   249.5 / 258.1    0.7 / 3.3   16.3 / 31.9  131.3 / 133.9    8.5 / 15.8
``clknet_leaf_5__08314_``  11 / 17   250.9 / 258.8    0.2 / 1.9   18.7 / 30.2  127.2 / 129.9    9.5 / 14.8
========================== ========= ================ =========== ============ ================ ===========

The table gives the eight leaves that moved most. The other eleven moved by 1 to 8 ps at SS
(``build/layout/mpic_top_readback/reports/readback_leaves_before.rpt`` and ``_after.rpt`` list all nineteen with
every register on them). The largest clock-pin slew is 45.6 ps at SS, 0.6 ps over the 45 ps that the tree was built
to and under sign-off's limit of 60 ps at TT. The ``clk_sym`` leaves end up to 9.4 ps later,
which costs the registers on them that much setup on the paths that they launch. The capture register sits on
the leaves of the applied configuration (``cfg_sym``), which lie beside the pair 0 broadcast register.

Scan, reset and equivalence
---------------------------

.. code-block:: text

   check-scan-top   17 passed, 0 failed (chains 0 to 15 at 391 to 394 of the top's own flops, three or four
                    more than release 1.0, chain 16 at 212)
   check-x-top      4 passed, 0 failed
   check-vt         SLVT 0.0% of 51,274 top cells
   check-hold-share 3.84% of the top's cell area

The flow's equivalence check (``make equiv-top-readback``) proves the routed netlist equal to the patched RTL:
3,276 of 3,276 compare points, 0 open, in 89 s. The routed top of release 1.0 against the same RTL is not
equivalent (first difference at ``apb_pslverr``), and against its own RTL equivalent in 5 s. With two clocks the
checker's control rule is off, so glitches and crossings are left to sign-off's crossing check.

Sign-off's ``equiv`` first compared the routed change with a synthesis of the whole patched top, and left six
registers undecided (``u_phase_loop.error_q[10]`` to ``[15]``), because that synthesis maps the unchanged phase
loop afresh. The equivalence reference is now the production top's synthesized netlist with the same delta
written in (``make synth-top-readback``), against which ``equiv`` passes all 6 items in 55 s. The ``rtl`` check
compares the routed change with the patched RTL itself and passes, with 19 of 22,686 points resting on 20,000
random cycles.
