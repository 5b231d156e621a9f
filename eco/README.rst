Production revision
===================

Chinchilla-MPIC ships in two revisions from one frozen RTL. The base revision goes to the test chip with a hold
uncertainty of 5 ps and a maximum data transition of 150 ps. The production revision carries the aging guard
band, a hold uncertainty of 10 ps and a maximum data transition of 110 ps, with setup still met at SS. It is
made by an ECO script on each level's routed base database, so the base keeps rebuilding unchanged from its own
scripts.

The constraints already hold both revisions. ``MPIC_REVISION`` (``base`` by default, or ``production``) selects
the hold uncertainty and the transition limit in both levels' SDC, and nothing else differs. The guard band
needs no RTL or test patch. Release 1.1 adds one late functional change to the production top, the table
read-back, whose patch and delta are in this folder (section Table read-back).

The ECO
-------

Each level's ECO reads ``build/layout/LEVEL/final.odb``, times it on its extracted wires with the production
constraints, and writes ``final.odb``, ``final.def``, ``final.v`` and ``final.spef`` into
``build/layout/LEVEL_eco/``. The repairs run by class:

#. transition, by buffering and sizing, with 5% of the limit in hand;
#. hold, with the delay cells allowed;
#. setup on the paths that hold repair moved, by sizing and buffering only.

At the top, the hold repair takes the symbol inputs 17 ps earlier than their budget. Flat timing takes the port
budgets against a register inside a partition and reads every path from an input port 6.2 ps harder at FF than
the top's sign-off (*Chinchilla-MPIC integration notes*, section Hold at the partition boundary), and the ECO's
timer, on its own extraction and reference register, reads the same paths on the base top 4.5 to 9.1 ps easier
than sign-off. The margin is the sum of the two, with 1 ps to spare. It adds delay cells at the input bank
only, where the paths from the symbol ports had 241 ps or more of setup at SS on the base top.

Unchanged cells are locked while the new and resized cells are legalized. Every net whose pins or cells changed
loses its wires and is routed again incrementally, and the fill and supply connections are restored. The log
gives the violations of each class before and after, counted at SS for setup and at SS and FF for hold, and the
number of cells added, resized, moved and removed.

The following stay as in the base:

* the clock trees, whose nets and driving cells are marked dont_touch;
* the macros (the SRAMs, and the partitions at the top), the pins and the outlines;
* the top floorplan.

One partition ECO serves all eight copies. The top's ECO runs on the production partition's LEF and on its
Liberty at SS, TT and FF, each view written in a session of its own as for the base.

======================== =========================================================================
make target              result
======================== =========================================================================
``eco-part``             the partition's production database in ``build/layout/mpic_part_eco/``
``gds-part-eco``         its GDS
``views-part-eco``       its LEF, Liberty and GDS in ``build/views_eco/``
``eco-top``              the top's production database in ``build/layout/mpic_top_eco/``
``gds-top-eco``          its GDS
``check-eco-share``      the share of changed cells and the places of the macros, at both levels
``signoff-eco``          whole sign-off of both levels' production revision and its own checks
======================== =========================================================================

Sign-off
--------

``signoff/mpic_part_eco.toml`` and ``signoff/mpic_top_eco.toml`` judge the production revision. Their limits
are the locked limits of each level with only the hold uncertainty and the transition limit tightened, and
their modes set ``MPIC_REVISION`` to ``production``. The variables ``base_layout`` and ``eco_layout`` name
the base's and the ECO's layout folders (and ``part_views`` the partition views of the top), so a trial layout
elsewhere is judged with ``-D eco_layout=FOLDER``.

The ``[frozen]`` table of each starts from the base's routed layout and keeps the ports, the logic, the clock
tree, the pins, their order and the outline. The start is the base's ``final.def``, because the sign-off
command reads an older database schema than the router writes and refuses its ``final.odb``. Placement is not
kept, because the ECO adds and moves cells.

``scripts/eco_share.py`` (``make check-eco-share``) therefore compares each ECO's DEF with its base DEF. It
fails the partition when more than 5% of its standard cells are added, resized or moved, and either level when
a macro's master, status, place or orientation differs. Taps, fill and decap cells are not counted, and a cell
that was resized and moved counts once. The top's share is printed without a limit.

Table read-back
===============

Release 1.1 lets software read the interference table through two registers of the production top, TBL_SEL
and TBL_ENTRY (*Chinchilla-MPIC interface*, section Table read-back registers, and *Chinchilla-MPIC
specification*, section Table read-back). The base revision of both levels and the production partition do not
change. The change is made as a late change is made before tapeout:

* ``readback.patch`` changes the RTL (``mpic_apb_regs`` and ``mpic_top``), the reference model, its case
  generator and tests, and the bench. ``scripts/patched_copy.py`` applies it to a copy in ``build/readback``,
  writes the copy's case files with the patched model and points the copy's design file at them. The checkout's
  own RTL, bench and cases stay those of release 1.0.
* ``readback_delta.v`` is the change as the routed top needs it, a delta module whose inputs are nets of the
  routed production top and whose outputs take over the drivers that the change rewires (``pend``'s D pin, the
  read data bits 0 to 20 and 24, and PSLVERR). Flops are read at their QN pins, so no inverter is needed to reach
  them, and the delta's flops carry the register names of the patched RTL. It is synthesized alone
  (``readback_delta.sdc``) into 286 cells, 81 of them flops.
* ``flow/top/readback.tcl`` writes the delta into the routed production top, and ``flow/top/readback_repair.tcl``
  repairs what moved on the extracted wires.

The delta is matched to the routed netlist by name. Each delta input is joined to the QN net of the register of
that name, or to the end of an input port's buffer chain, where the register file reads the port. Each output
takes over the input of the first buffer of the port's chain, so its gate sits beside the read multiplexer. The
equivalence checks prove the result against the patched RTL, not against the delta.

The ECO steps, in ``build/layout/mpic_top_readback/``:

#. The delta's cells are created with their nets. Each one starts at the mean place of the cells that it
   connects to.
#. Each new flop joins an existing leaf of its domain: the configuration and snapshot registers the leaves of
   their existing bits, the capture register those of the pair 0 broadcast register that feeds it. A leaf takes
   at most six new sinks and stays within the tree's largest sink count (28). Each flop moves to the middle of
   its leaf's sinks, and the new gates are placed again between the flops and the routed logic.
#. The 49 ``clk_sym`` flops join the top's own part of chains 0 to 15, three to each chain and a fourth to the
   shortest, after the nearest flop of the chain. The 32 ``apb_pclk`` flops join chain 16. The new order is
   written to ``reports/scan_chains.rpt``.
#. The new cells are legalized with every routed cell locked, and every net whose pins changed, the touched
   clock leaves included, is routed again (``inserted.odb``).
#. On the extracted wires of that database, transition, hold and setup are repaired as in the production
   ECO, legalized with the rest locked and routed incrementally (``final.odb``).

``reports/readback_leaves_before.rpt`` and ``readback_leaves_after.rpt`` give the latency, skew and clock-pin
slew of every touched leaf at SS and FF, and the setup and hold slack of every register on them.

======================== =========================================================================
make target              result
======================== =========================================================================
``readback-copy``        the patched copy in ``build/readback/``
``synth-top-readback``   its synthesis, the reference of the equivalence checks
``insert-top-readback``  the delta in the routed production top, ``inserted.odb``
``eco-top-readback``     the repaired database, ``final.odb``, ``final.def``, ``final.v``
``gds-top-readback``     its GDS
``equiv-top-readback``   the routed netlist against the patched RTL
``check-readback-share`` the share of top cells added, resized or moved, 2% at most
``signoff-readback``     whole sign-off of the production top with the read-back, and its own checks
======================== =========================================================================

``signoff/mpic_top_readback.toml`` judges the result with the top's production limits. Its ``[frozen]`` table
starts from the production top of release 1.0 and keeps the ports, pins, pin order, outline and clock tree, the
81 new flops excepted. Logic is not kept, because the change is functional, and placement is not kept, because
the change adds and moves cells. The goal ``readback_share_pct`` holds the added, resized and moved cells to 2%
of the placed standard cells.
