Chinchilla-MPIC integration notes
=================================

Chinchilla-MPIC is handed to chip integration as one hardened top level, ``mpic_top``, which contains eight
placed copies of the hardened partition ``mpic_part``. This note says what the chip must provide around it and
which views describe it. Ports, registers and their behaviour are in *Chinchilla-MPIC interface*, and the cycle
timing in *Chinchilla-MPIC specification*.

Clocks and resets
-----------------

``clk_sym`` runs at 1.0 GHz in function and at most 100 MHz in scan shift. ``apb_pclk`` runs at 100 MHz and
has no phase relation to ``clk_sym``. Both clocks must run while their reset is asserted, because every control
register has a synchronous reset.

Each reset pin is asserted asynchronously and released through a two-flop synchronizer in its own domain, so the
chip may drive it from any source. ``rst_sym_n`` must stay low for at least 30 ``clk_sym`` cycles and three
``apb_pclk`` cycles, and ``apb_presetn`` for at least three ``apb_pclk`` cycles. Either reset may be applied
alone at any time. The equalizer does not need to stop its traffic for a symbol reset: cycles offered before the
first accepted one are discarded.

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

Both revisions come from the same frozen RTL and the same constraints. The base revision goes to the test chip
with 5 ps of hold uncertainty and a 150 ps transition limit. The production revision adds the aging guard band,
10 ps and 110 ps, and is made by a scripted ECO on the routed base databases of both levels (the folder
``eco/`` describes it). Clock trees, macros, pins, outlines and the top floorplan are the same in both, so the
chip's floorplan, clocks and bumps do not change between them. The constraints select the revision with
``MPIC_REVISION`` (``base`` or ``production``).

Views
-----

``make handoff`` writes the hand-off views of both levels of both revisions from the routed databases into
``build/handoff/REVISION/LEVEL/``, with each corner's Liberty and SPEF written in a session of its own. The
README gives the commit and the sign-off run that each revision comes from.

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
