Clean make signoff, sixth run (release 1.4, ID register on spare cells)
=======================================================================

``make signoff THREADS=8`` ran once, end to end, in a fresh clone of commit d7286e3 under ``/work`` with
``build/`` a link to an empty cache folder. It rebuilt both levels of release 1.0 from RTL to GDS with the
tile's views, both whole sign-offs and every project script, and made the ECO of release 1.1 on the routed top.
Then three streams ran side by side: the ECO's whole sign-off and scripts followed by both levels of the 1200
MHz grade; both levels of release 1.3; and both levels of release 1.4's base with their spare islands, their
whole sign-offs, ``make spare-checks``, the spare maps, the views of both tops and ``make spare-footprint``,
followed by the metal-only ECO of release 1.4 with its whole sign-off, ``make spare-eco-checks`` (chains, Vt,
floorplan, crossings, port timing, flat timing, reset, power ratios, shift power, changed masks, spare map),
its views and ``make spare-eco-footprint``. Last, ``make lp-leakage`` gave the leakage at SS of releases 1.1 and
1.3. No ``--record`` was given, so each of the ten configurations' ``record`` check compared its figures with
``runs/signoff.csv``. It passed in 104 minutes 39 s (04:29:25 to 06:12:04 UTC on 2026-12-23), against 100
minutes for the seven configurations of ``runs/signoff-clean-5.rst``.

Stages
------

Times come from the files that each stage wrote last.

==================================================================  =========  ==========
stage                                                               start      time
==================================================================  =========  ==========
release 1.0: tile to GDS, views, sign-off, checks                   04:29:25   12 min 50 s
release 1.0: top to GDS, sign-off, checks, power ratios             04:42:15   22 min 25 s
ECO of release 1.1                                                  05:04:40   -
stream 3: base tile to GDS, views                                   05:04:57   1 min 18 s
stream 3: ``spare-tile-signoff``                                    05:06:15   11 min 27 s
stream 3: base top to GDS, reports                                  05:17:42   53 s
stream 3: ``spare-top-signoff``                                     05:18:35   17 min 5 s
stream 3: ``spare-checks``, spare maps, views of both tops          05:35:40   10 min 31 s
stream 3: ECO of release 1.4 (synthesis, metal ECO, finish, GDS)    05:46:11   18 s
stream 3: ``spare-eco-signoff``                                     05:46:29   15 min 56 s
stream 3: ``spare-eco-checks``, views, ``spare-eco-footprint``      06:02:25   8 min 42 s
``lp-leakage``                                                      06:11:07   57 s
==================================================================  =========  ==========

The other two streams ended with ``gokarna_dm_1200`` at 05:59:32 and ``gokarna_dm_lp`` at 05:35:37, so
release 1.4 set the run's end. Used memory, sampled every 10 s, peaked at 28.8 GB during the run, while a CI
trial of commit f0da008 ran beside it from 04:31 to 04:45 (40 of 40 steps passed).

Verdicts
--------

::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS dm_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm-eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS gokarna_dm_lp: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS gokarna_dm_spare: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS dm_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm_1200: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS gokarna_dm_spare-eco: 32 passed; not applicable: antenna, faults

``record`` passed in all ten, so every recorded figure of releases 1.0 to 1.4 came out as committed. The routed
DEF and SPEF of releases 1.0 to 1.3 are byte-equal to those of the fifth clean run (tile DEF b5561e0c53c77a75,
top d19e817e4662753f, ECO top 2abe51a17a19d1e0, release 1.3 tile f7cbd72509b455fa and top 0ea3d317e3ae6a9c,
first 16 hex digits of SHA-256), and those of release 1.4 to the working build of ``runs/spare-1.rst`` (base
tile 1d400ebd8115e3a1, base top 74f40803d8a477c0, ECO top ea7ce2a560a72b5a). The ECO's frozen check passed 10 of
10 with ``base_layers`` kept, and its goals: cells added, removed, resized and moved 0, nets rerouted 53, M8
and M9 wire length 0.

The project's scripts passed on all six tops. On release 1.4's base (``make spare-checks``): tile gating
97.7%, chains within 0.05%, 4139 scan flops flushed, the tile's netlist after global placement equivalent to
the RTL; 16 chains of the routed top within 3.48% (2100 to 2173 flops); SLVT 9.8% of the tile's cells, 3.6% of
the top's and 9.6% of the block's; the floorplan checks (tile utilization 58.4%); 62 crossing endpoints under
their bounds at SS and FF; flat timing in both modes at SS and FF (setup +39.7 ps at SS, hold +8.1 ps at FF);
the four-state reset check; idle 4.3% and quarter load 30.3% of 102.07 mW; shift power 15.5%; both levels'
spares (every input tied, every output open, every logic cell within 20 um of an island in the tile and 40
um at the top). On the ECO (``make spare-eco-checks``) the same scripts passed with the same figures, the spare
map showed 22 spares used and 360 unused at the top, and ``checks/gds_layers.py --metal-only``::

    PASS gds_layers: 9 layers differ, all back-end: M1 drawing 19/0, M2 drawing 20/0, V1 drawing 21/0,
    V2 drawing 25/0, M3 drawing 30/0, V3 drawing 35/0, M4 drawing 40/0, V4 drawing 45/0, M5 drawing 50/0;
    690 via placements and no other instance differ

``make spare-footprint`` and ``make spare-eco-footprint``::

    PASS lef_footprint: views/spare/dm_tile.lef has the footprint and pins of views/dm_tile.lef
    PASS lef_footprint: build/top_spare/views/gokarna_dm.lef has the footprint and pins of build/top/views/gokarna_dm.lef
    PASS lef_footprint: build/spare_eco/views/gokarna_dm.lef has the footprint and pins of build/top/views/gokarna_dm.lef

The spare budget of ``doc/plan.rst`` was checked on this build's placed levels after the run with
``checks/spares.py --budget`` of commit f8fa524 (``make spare-budget``, added after d7286e3): 204 cells and
18.7 um2 in the tile (at most 250 and 25), 426 cells and 38.2 um2 at the top (at most 450 and 50).

The figures of the README's targets table and of doc/integration.rst come from this run.
