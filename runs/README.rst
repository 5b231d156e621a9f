Runs
====

One row for each run that decided something, oldest first. Setup is the worst slack at SS in ``func``, hold the
worst at FF, overflow the global-route edges over capacity, DRC the router's and the deck's markers. A dash means
that the run did not reach the stage that gives the figure. Each record beside this file says what was wrong and
what followed.

=================== ========= =============== ========== ========= ========= ========== ======= ============
run                 level     stage reached   setup ps   TNS ps    hold ps   overflow   DRC     cell um2
=================== ========= =============== ========== ========= ========= ========== ======= ============
synth-1             part      synthesis       +36 (est)  -         -         -          -       3,702
synth-1             top       synthesis       -38 (est)  -         -         -          -       2,625
top-place-1, 8 ln   top       placement       -349.4     -8,664    -         50,936     -       -
top-place-1, first  top       placement       -1,046.9   -17,530   -         62,188     -       -
top-place-1, final  top       placement       +60.9      0         -4.1      38         -       4,864
part-route-1        part      GDS, sign-off   +85.6      0         +13.9     0          0 / 0   4,682
top-route-1, first  top       GDS, sign-off   +105.4     0         +15.0     0          0 / 0   6,603
top-route-1, second top       GDS, timing     +95.8      0         +16.2     0          0 / -   6,555
top-route-2         top       GDS, timing     +17.3      0         +11.1     0          0 / -   5,959
signoff-1           part      GDS, sign-off   +85.6      0         +13.9     0          0 / 0   4,682
signoff-1           top       GDS, sign-off   +8.8       0         +11.1     0          0 / 0   5,999
signoff-1           part ECO  GDS, sign-off   +85.6      0         +8.9      0          0 / 0   4,682
signoff-1           top ECO   GDS, stopped    -          -         -         0          0 / -   5,999
eco-1               part ECO  GDS, flow       +40.6      0         +4.5      0          0 / -   4,682
eco-1               top ECO   GDS, flow       +44.7      0         +6.3      0          0 / -   5,999
signoff-2           part      GDS, release    +85.6      0         +13.9     0          0 / 0   4,682
signoff-2           top       GDS, release    +8.8       0         +11.1     0          0 / 0   5,999
signoff-2           part ECO  GDS, release    +85.6      0         +8.9      0          0 / 0   4,682
signoff-2           top ECO   GDS, release    +8.8       0         +6.1      0          0 / 0   5,999
readback-1          top RB    GDS, flow       +42.9      0         +5.3      0          0 / -   6,052
signoff-3           part      GDS, sign-off   +85.6      0         +13.9     0          0 / 0   4,682
signoff-3           top       GDS, sign-off   +8.8       0         +11.1     0          0 / 0   5,999
signoff-3           part ECO  GDS, sign-off   +85.6      0         +8.9      0          0 / 0   4,682
signoff-3           top RB    GDS, sign-off   +9.7       0         +5.2      0          0 / 0   6,052
signoff-4           part      GDS, release    +85.6      0         +13.9     0          0 / 0   4,682
signoff-4           top       GDS, release    +8.8       0         +11.1     0          0 / 0   5,999
signoff-4           part ECO  GDS, release    +85.6      0         +8.9      0          0 / 0   4,682
signoff-4           top RB    GDS, release    +9.7       0         +5.2      0          0 / 0   6,052
derivative-1        part 64   synthesis       -23 (est)  -         -         -          -       4,579
derivative-1        top 64    synthesis       -12 (est)  -         -         -          -       2,964
derivative-1        part 64   GDS, sign-off   +67.9      0         +14.3     0          0 / 0   6,482
derivative-1, first top 64    GDS, sign-off   +5.4       0         -16.8     78 (adj.)  0 / 0   7,572
derivative-1, clean top 64    GDS, sign-off   +5.4       0         +6.7      78 (adj.)  0 / 0   7,654
derivative-2, trial part 64   GDS, flow       +33.6      0         +9.3      0          0 / -   7,638
derivative-2, trial top 64    GDS, slack      -30.7      -109.5    +4.9      -          - / -   -
signoff-5           part      GDS, release    +85.6      0         +13.9     0          0 / 0   4,682
signoff-5           top       GDS, release    +8.8       0         +11.1     0          0 / 0   5,999
signoff-5           part ECO  GDS, release    +85.6      0         +8.9      0          0 / 0   4,682
signoff-5           top RB    GDS, release    +9.7       0         +5.2      0          0 / 0   6,052
signoff-5           part 64   GDS, release    +67.9      0         +14.3     0          0 / 0   6,482
signoff-5           top 64    GDS, release    +5.4       0         +6.7      78 (adj.)  0 / 0   7,654
derivative-3, part  part 64   GDS, sign-off   +32.0      0         +10.4     2 (adj.)   0 / 0   5,708
derivative-3, gate  top 64    GDS, slack      +5.4       0         +6.7      -          - / -   -
derivative-3, first top 64    GDS, sign-off   +56.5      0         +5.5      8 (adj.)   0 / 0   7,444
derivative-3, top   top 64    GDS, sign-off   +72.3      0         +3.4      8 (adj.)   0 / 0   7,083
handshake-1         top       GDS, sign-off   +105.1     0         +10.7     61 (adj.)  0 / 0   5,991
handshake-1         top RB    GDS, sign-off   +98.3      0         +5.1      -          0 / 0   6,041
handshake-1         top 64    GDS, sign-off   -21.5      -55       +4.8      65 (adj.)  0 / 0   7,609
handshake-2         top RB    GDS, sign-off   +98.3      0         +5.1      -          0 / 0   6,068
handshake-2         part 64   GDS, sign-off   +32.0      0         +10.4     2 (adj.)   0 / 0   5,708
handshake-2         top 64    GDS, sign-off   +66.0      0         +7.3      97 (adj.)  0 / 0   7,059
handshake-2         top ECO   GDS, sign-off   +105.1     0         +6.3      -          0 / 0   6,018
handshake-3         top 64    GDS, sign-off   +65.8      0         +6.5      97 (adj.)  0 / 0   7,127
signoff-6           part      GDS, release    +85.6      0         +13.9     0          0 / 0   4,682
signoff-6           top       GDS, release    +105.1     0         +10.7     61 (adj.)  0 / 0   5,991
signoff-6           part ECO  GDS, release    +85.6      0         +8.9      0          0 / 0   4,682
signoff-6           top RB    GDS, release    +98.3      0         +5.1      -          0 / 0   6,068
signoff-6           part 64   GDS, release    +32.0      0         +10.4     2 (adj.)   0 / 0   5,708
signoff-6           top 64    GDS, release    +65.8      0         +6.5      97 (adj.)  0 / 0   7,127
=================== ========= =============== ========== ========= ========= ========== ======= ============

``top RB`` is the production top with the table read-back (``mpic_top_readback``), and its flow figures are
the layout timer's. ``part 64`` and ``top 64`` are the 64 GBd derivative's levels (``mpic64_part`` and
``mpic64_top``), whose first whole top run was stopped after its hold miss and its grid check (record
*First pass of the 64 GBd derivative*). Their top's 78 global-route edges are over the router's adjusted
capacity by one track each, with free tracks left and none short. The ``derivative-2`` rows are a trial
rebuild of the derivative partition without timing-driven placement's kept repairs, and of the top on it,
which missed setup in sign-off's slack check and was not released (*Repair cells of the 64 GBd derivative*). The
``derivative-3`` rows are the derivative's layout revision r13, its area and power recovery, in the working
build: the partition, release 1.2's routed top on r13's partition views (the gate), the first r13 top and the
r13 top with its cut setup repair (*Area and power recovery of the 64 GBd derivative*). Their record check
failed, since ``signoff.csv`` then held release 1.2's figures. ``signoff.csv`` holds the figures of the whole
sign-off run that recorded each configuration, written by ``signoff run --record``: ``mpic_part`` and
``mpic_part_eco`` from *Sign-off from a clean checkout*, ``mpic_top`` from *Handshake repair*, and
``mpic_top_readback``, ``mpic_top_eco`` and ``mpic64_part`` (layout r13) from *Handshake repair, second
round*, and ``mpic64_top`` (layout r13) from *Handshake repair, third round: the derivative's input hold*. *Release 1.2 call from a clean checkout* (``signoff-5``) found the figures of release 1.2 again for all six
configurations. *Release 1.3 call from a clean checkout* (``signoff-6``) found the recorded figures again for all six
configurations after the handshake repair. ``routed.sha256`` holds the digests of the routed DEF and netlist of every level and revision,
both derivative layouts included, written by ``make routed-digests``. The bench's mutant and coverage results are in ``mutants-1.rst`` and ``mutants-2.rst``, the read-back's
ECO in ``readback-1.rst``, and the 64 GBd derivative's bench at 8 lanes in ``bench64-1.rst``, its first pass in ``derivative-1.rst``,
its repair cells in ``derivative-2.rst``, the release 1.2 call in ``signoff-5.rst``, the release 1.3 call in ``signoff-6.rst``, and its area and power
recovery in ``derivative-3.rst``, with the picture of the r13 top in ``derivative-3.png``. The ``handshake-1``
rows are the three tops laid out again for the handshake repair, in the working build (*Handshake repair*,
``handshake-1.rst``, with the picture of the base top in ``handshake-1.png``). The ``handshake-2`` rows are its
second round: the production top with the ECO's hold margin at the symbol inputs, and the derivative's layout
r13 on the mended RTL (*Handshake repair, second round*, ``handshake-2.rst``, with the picture of the r13 top in
``handshake-2.png``). The ``handshake-3`` row is its third round, the derivative's r13 top laid out again
with a hold margin at the symbol inputs (*Handshake repair, third round: the derivative's input hold*,
``handshake-3.rst``, with the picture of the new top in ``handshake-3.png``).
