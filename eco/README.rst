Production revision
===================

Chinchilla-MPIC ships in two revisions from one frozen RTL. The base revision goes to the test chip with a hold
uncertainty of 5 ps and a maximum data transition of 150 ps. The production revision carries the aging guard
band, a hold uncertainty of 10 ps and a maximum data transition of 110 ps, with setup still met at SS. It is
made by an ECO script on each level's routed base database, so the base keeps rebuilding unchanged from its own
scripts.

The constraints already hold both revisions. ``MPIC_REVISION`` (``base`` by default, or ``production``) selects
the hold uncertainty and the transition limit in both levels' SDC, and nothing else differs. No RTL or test patch
is needed, so this folder holds no patch.

The ECO
-------

Each level's ECO reads ``build/layout/LEVEL/final.odb``, times it on its extracted wires with the production
constraints, and writes ``final.odb``, ``final.def``, ``final.v`` and ``final.spef`` into
``build/layout/LEVEL_eco/``. The repairs run by class:

#. transition, by buffering and sizing, with 5% of the limit in hand;
#. hold, with the delay cells allowed;
#. setup on the paths that hold repair moved, by sizing and buffering only.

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
