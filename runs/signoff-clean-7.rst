Clean make signoff, seventh run (release 1.5, six candidates)
=============================================================

``make signoff THREADS=8`` ran once, end to end, in a fresh clone of commit 3bf8697 under ``/work`` with
``build/`` a link to an empty cache folder. It rebuilt both levels of release 1.0 from RTL to GDS with the
tile's views, both whole sign-offs and every project script, made the ECO of release 1.1, and built and signed
off release 1.4's base tile, which release 1.5 reuses. Then three streams ran side by side: the ECO's whole
sign-off and scripts followed by both levels of the 1200 MHz grade; both levels of release 1.3 followed by
release 1.5 (``make dm6-all``: the derivative's top to GDS, its whole sign-off, ``make dm6-checks`` and its
views); and the rest of release 1.4 (base top, ECO, their sign-offs and scripts). Last, ``make lp-leakage``.
No ``--record`` was given, so each configuration's ``record`` check compared its figures with
``runs/signoff.csv``. It ended in 97 minutes 10 s (09:03:24 to 10:40:34 UTC on 2026-12-23), with exit 0,
against 105 minutes for ten configurations in ``runs/signoff-clean-6.rst``.

Stages
------

Times come from the files that each stage wrote last.

==================================================================  =========
stage                                                               ended
==================================================================  =========
release 1.0 tile sign-off                                           09:11:08
release 1.0 top sign-off                                            09:25:29
release 1.4 base tile sign-off, before the streams                  09:39:39
stream 1: ``gokarna_dm-eco`` sign-off                               09:59:21
stream 1: ``gokarna_dm_1200`` sign-off                              10:32:26
stream 2: ``gokarna_dm_lp`` sign-off                                10:08:08
stream 2: release 1.5 synthesized                                   10:19:36
stream 2: release 1.5 to GDS                                        10:20:05
stream 2: ``gokarna_dm6`` sign-off                                  10:35:26
stream 2: ``dm6-checks`` and views                                  10:40:17
stream 3: ``gokarna_dm_spare`` sign-off                             10:00:18
stream 3: release 1.4's ECO views, the stream's last step           10:35:40
==================================================================  =========

Release 1.3 followed by release 1.5 set the end. Used memory, sampled every 10 s, peaked at 26.5 GB during the
run (28.3 GB as the release bars started). A CI trial of commit 4c901aa with an empty ``HOME`` and 4 threads
passed 46 of 46 steps in 13 min 21 s before this run, beside a mutants run of ``gokarna_dm6``; its longest
steps were the function checks of the tops (``top-function`` 626 s, the others 150 to 310 s) and the check
scripts (106 s).

Verdicts
--------

::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS dm_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm-eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS gokarna_dm_spare: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS gokarna_dm_lp: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS dm_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm_spare-eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS gokarna_dm_1200: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF OPEN gokarna_dm6 (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, faults

``gokarna_dm6``'s one open item is the mutants goal of ``signoff/pending`` (27 of 30 against 28 of 30,
``runs/dm6-1.rst``). ``record`` passed in all eleven, so every recorded figure, release 1.5's included, came
out as committed. The routed DEF and SPEF of releases 1.0 to 1.4, 49 files, are byte-equal to those of the
sixth clean run, and release 1.5's DEF and SPEF to the working build of ``runs/dm6-1.rst`` (DEF
27e67f8f088aaff4, SPEF 22c4b279dd3e46b6, first 16 hex digits of SHA-256). The GDS files differ from the sixth
run's in their timestamps.

Release 1.5's figures (sign-off): power 75.144 mW at TT on the workload run (goal 80.2), die 47,354.7 um2
(goal 47,354.7), setup +108.7 ps at SS, hold +7.1 ps at FF, static drop 0.91% at the top, 3,189 placed cells
at the top, 125,347 at all levels, coverage 100% of lines and branches, latency 49 with spread 0, throughput
100%. ``make dm6-checks`` passed with every bad case failing as it must: six tiles and 12 scan ports in the
netlist; 12 chains within 2.94% (2,111 to 2,173 flops); SLVT 2.4% of the top's cells and 9.6% of the block's;
the spare budget (354 cells, 31.8 um2) and map with the 8 release bits reading 0x15; the floorplan check on
``dm6/tiles.tsv``; 62 crossing endpoints under their bounds; flat timing over six tiles (+39.7 ps setup at
SS, +8.1 ps hold at FF); the four-state reset check; idle 4.4% and quarter load 29.9% of full load; shift
power 15.4%; 219 hold buffers in their groups.
