Release bars of all seven configurations (release 1.3)
======================================================

``make release THREADS=8`` ran the release bars of all seven configurations (``signoff run ... --release`` for
each, with its own output folder) on the build that the clean ``make signoff`` of ``runs/signoff-clean-5.rst``
left, with the sources at commit 84b1d1d, so no stage was redone. It ran two streams side by side: the tile,
the top and the ECO top of releases 1.0 and 1.1, and the grade's tile and top followed by release 1.3's. A
release runs every check, counts no extra bench, allows nothing in the pending lists, and compares the
figures with ``runs/signoff.csv``. The seven passed in 49 minutes 13 s (23:45:36 to 00:34:49 UTC, 2026-12-22
to 23).

============================  ==========  ============
configuration                 start       time
============================  ==========  ============
``dm_tile``                   23:45:38    11 min 13 s
``gokarna_dm``                23:56:58    15 min 22 s
``gokarna_dm-eco``            00:12:24    15 min 21 s
``dm_tile_1200``              23:45:39    9 min 44 s
``gokarna_dm_1200``           23:55:31    16 min 38 s
``dm_tile_lp``                00:12:13    7 min 27 s
``gokarna_dm_lp``             00:19:45    15 min 1 s
============================  ==========  ============

Verdicts
--------

::

    SIGNOFF PASS dm_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm_1200: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS gokarna_dm: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS dm_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm-eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS gokarna_dm_lp: 31 passed; not applicable: frozen, antenna, faults

For release 1.3, ``goals`` passed 4 of 4 in the tile (outline, power at most 11.86 mW, the two bars on the mutants) and 7 of
7 in the top (outline, latency, spread, throughput, power at most 107.0 mW, the two bars on the mutants),
``levels`` passed in the top, and ``record`` passed 15 of 15 and 20 of 20. ``record`` passed in every other
configuration too. signoff/pending is empty and the project has no tb/pending, so nothing was open.

Figures
-------

The figures equal those of the clean run, since the build is the same: for release 1.3 the tile at 11.705 mW
and the top at 99.245 mW at TT, setup +45.4 ps (tile) and +94.9 ps (top) at SS, hold +8.4 ps and +13.1 ps at
FF, static drop 0.14% and 0.95%, latency 49 cycles (tile 46), coverage 100%, mutants 30 of 30 and 20 of 20
(tile) and 28 of 30 and 20 of 20 (top); for releases 1.0 to 1.2 those of ``runs/release-4.rst``.

Hand-off
--------

``make handoff THREADS=8`` then ran on the same build in 7 s:

::

    handoff: 32 files of release 1.1 in build/handoff, 8 changed from release 1.0 (build/handoff-1.0)
    handoff: 32 files of release 1.2 in build/handoff-1.2
    handoff: 32 files of release 1.3 in build/handoff-1.3

Each level of release 1.3 has its GDS, LEF abstract, Liberty views at SS, TT and FF (each written in a session
of its own), routed netlist, and sign-off's SPEF and effective SDC for each mode and corner, listed in
``SHA256SUMS``. The tile's abstract and Liberty views are the committed ``views/lp`` files.
