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
M7, M8 and M9, fed from bumps over the block. The sign-off IR-drop limit of 3% is split into 0.75% inside the
partition and 2.25% at the top. The SRAM power in every analysis is the assumed 3 mW each at 1.0 GHz, so every
power and drop figure is an estimate.

Views
-----

``make`` builds the views from the committed sources into ``build/``. The README says which of them the current revision reaches.

=========================== ===================================================================
view                        path
=========================== ===================================================================
netlist after synthesis     ``build/synth/LEVEL/netlist.v``
placed layout and netlist   ``build/layout/LEVEL/place.def``, ``place.v``
routed layout               ``build/layout/LEVEL/final.def``, ``final.gds``
partition abstract          ``build/views/mpic_part.lef``, ``mpic_part.gds``
partition timing views      ``build/views/mpic_part_SS.lib``, ``_TT.lib``, ``_FF.lib``
constraints                 ``constraints/LEVEL.sdc``
=========================== ===================================================================

The partition's timing views are written one corner per session from constraints without a driving cell on the
clock port, so the top reads its clock-to-output at each corner as the partition has it.
