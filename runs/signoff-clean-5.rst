Clean make signoff, fifth run (release 1.3, power recovered)
=============================================================

``make signoff THREADS=8`` ran once, end to end, in a fresh clone of commit 84b1d1d under ``/work`` with
``build/`` a link to an empty cache folder. It rebuilt both levels of release 1.0 from RTL to GDS with the
tile's views, both whole sign-offs and every project script, and made the ECO of release 1.1 on the routed top.
Then two streams ran side by side: the ECO's whole sign-off and scripts followed by both levels of the 1200 MHz
grade, and both levels of release 1.3 from RTL to GDS with the tile's views, both whole sign-offs, ``make
lp-checks``, the views of both tops and ``make lp-footprint``. Last, ``make lp-leakage`` gave the leakage at SS
of releases 1.1 and 1.3. No ``--record`` was given, so each of the seven configurations' ``record`` check
compared its figures with ``runs/signoff.csv``. It passed in 100 minutes 33 s (22:05:03 to 23:45:36 UTC on
2026-12-22). A CI trial of the same commit (``.ci/run`` in another fresh clone, empty ``HOME``) ran beside it
from 22:05:08 to 22:16:07 and passed 30 of 30 steps.

Stages
------

Times come from the files that each stage wrote last.

==================================================================  =========  ==========
stage                                                               start      time
==================================================================  =========  ==========
release 1.0: tile to GDS, views, sign-off, checks                   22:05:03   11 min 35 s
release 1.0: top to GDS, sign-off, checks, power ratios             22:16:38   25 min 46 s
ECO of release 1.1 (patches, synthesis, cut, patch, fill, GDS)      22:42:24   20 s
stream 1: ``eco-signoff``                                           22:43:02   15 min 57 s
stream 1: ``eco-checks`` and ``eco-gates``                          22:58:59   13 min 34 s
stream 1: grade tile to GDS, views, sign-off                        23:12:33   9 min 7 s
stream 1: grade top to GDS, sign-off                                23:21:40   16 min 26 s
stream 1: ``grade-checks``, views, ``grade-footprint``              23:38:06   6 min 54 s
stream 2: release 1.3 tile to GDS, views                            22:43:02   1 min
stream 2: ``lp-tile-signoff``                                       22:44:02   8 min 20 s
stream 2: release 1.3 top to GDS, reports                           22:52:22   40 s
stream 2: ``lp-top-signoff``                                        22:53:02   15 min 9 s
stream 2: ``lp-checks``, views of both tops, ``lp-footprint``       23:08:11   16 min
``lp-leakage``                                                      23:45:00   36 s
==================================================================  =========  ==========

Stream 2 ended at 23:24:11 and stream 1 at 23:45, so release 1.3 added about 19 minutes to the run of
``runs/signoff-clean-4.rst`` (82 minutes) where in order it would have added about 41. With both streams and
the CI trial running, the other stages took longer than in that run.

Verdicts
--------

::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS dm_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm-eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS gokarna_dm_lp: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS dm_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm_1200: 31 passed; not applicable: frozen, antenna, faults

``record`` passed in all seven (15 of 15 items for each tile, 20 of 20 for each top), so every recorded figure
of releases 1.0 to 1.3 came out as committed. The goals of release 1.3 passed: the tile's power at most 11.86
mW and both levels' mutant bars; the top's outline, latency of 49 cycles with spread 0, full throughput, power
at most 107.0 mW and mutant bars.

The project's scripts passed on all four tops. On release 1.3 (``make lp-checks``): tile gating 97.7%,
chains within 0.05%, 4139 scan flops flushed, the tile's netlist after global placement equivalent to the RTL;
16 chains of the routed top within 3.48% (2100 to 2173 flops); SLVT 11.0% of the routed tile's cells, 1.6% of
the top's and 10.8% of the block's; the floorplan checks (tile utilization 58.0%); 62 crossing endpoints
under their bounds at SS and FF; flat timing of the top and its 8 tiles in both modes at SS and FF (setup
+35.8 ps at SS, hold +6.9 ps at FF); the four-state reset check on the patched RTL; idle 4.3% and quarter load
30.3% of 102.18 mW; shift power 15.5%. ``make lp-footprint``::

    PASS lef_footprint: build/tile_lp/views/dm_tile.lef has the footprint and pins of views/dm_tile.lef
    PASS lef_footprint: views/lp/dm_tile.lef has the footprint and pins of views/dm_tile.lef
    PASS lef_footprint: build/top_lp/views/gokarna_dm.lef has the footprint and pins of build/top/views/gokarna_dm.lef

``make lp-leakage`` (standard cells and memories at SS, full-load run)::

    run full (+test=workload), mode func, SS, activity build/eco/power/bench/full.saif on 730378 pins
    Total                 7.418e-02  2.865e-02  3.168e-03  1.060e-01 100.0%
    run full (+test=workload), mode func, SS, activity build/top_lp/power/bench/full.saif on 747795 pins
    Total                 5.489e-02  2.726e-02  1.961e-03  8.412e-02 100.0%

Figures of release 1.3
----------------------

From each level's ``report.json``, the ``hclk`` path group of sign-off's setup and hold reports and the
project's scripts; slacks in ps.

================================================  ================  ================
figure                                            tile              top
================================================  ================  ================
power at TT (sign-off, workload)                  11.705 mW         99.245 mW (tiles at 11.705 each)
worst setup, func, SS                             +45.4             +94.9
worst hold, func, FF                              +8.4              +13.1
worst setup, shift, SS                            +1800.1           +1639.9
``hclk`` setup at SS, FF                          -                 +162.9, +513.4
``hclk`` hold at SS, FF                           -                 +39.4, +14.2
index and result ports, setup SS                  -                 +263.9, +224.4
AHB-Lite inputs and outputs, setup SS             -                 +160.1, +136.8
flat timing, setup SS and hold FF                 +35.8, +6.9 (over the top and its 8 tiles)
static drop                                       0.14%             0.95%
standard-cell power, full load (project script)   102.18 mW over both levels (114.61 mW for release 1.1)
leakage of the standard cells, TT and SS          0.229 and 1.703 mW (0.354 and 2.910 mW for release 1.1)
placed cells, cell area (um2)                     22,957, 3472.4    4,129, 549.0
synthesized cells                                 20,597            1,856
latency (cycles), spread                          46                49, 0
coverage, lines and branches                      100%, 100%        100%, 100%
mutants (all, control)                            30/30, 20/20      28/30, 20/20
================================================  ================  ================

Each equals the figure of ``runs/lp-1.rst``.

Routed files
------------

The first 16 hex digits of the SHA-256 of the routed DEF and SPEF files:

=============  ==================  ==================
level          DEF                 SPEF
=============  ==================  ==================
tile 1.0       b5561e0c53c77a75    fd24b7687b3a789d
top 1.0        d19e817e4662753f    2208379d229b7d90
top 1.1        2abe51a17a19d1e0    2febd682839e8295
tile 1.2       e7c56768ec01e861    8de32440ed3cafe5
top 1.2        46850bc9b559ef69    f208d8e43a64464b
tile 1.3       f7cbd72509b455fa    4afb9683848b11b8
top 1.3        0ea3d317e3ae6a9c    80cf4fb6787908d5
=============  ==================  ==================

Releases 1.0 to 1.2 came out byte for byte as in the fourth clean run, although the kit script, the tree,
filler and GDS scripts and the floorplan check gained release 1.3's options. Release 1.3's files equal those
of the build of ``runs/lp-1.rst``. The committed tile views of all three tiles (``views/``, ``views/1200``,
``views/lp``) equal byte for byte the ones this run wrote, and the tops' ``rebuilt`` checks passed. The layout
pictures that the run drew again have the same pixels as the committed ones.
