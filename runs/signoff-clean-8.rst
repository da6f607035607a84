Clean make signoff, eighth run (release 1.6, single-port memories)
==================================================================

``make signoff THREADS=8`` ran once, end to end, in a fresh clone of commit c48126c under ``/work`` with
``build/`` a link to an empty cache folder, on a machine that held no earlier build of the project. It rebuilt
both levels of release 1.0 from RTL to GDS with the tile's views, both whole sign-offs and every project
script, made the ECO of release 1.1, and built and signed off release 1.4's base tile, which releases 1.5 and
1.6 reuse. Then four streams ran side by side (``SIGNOFF_STREAMS=4``): the ECO's whole sign-off and scripts
followed by both levels of the 1200 MHz grade; both levels of release 1.3 followed by release 1.5; the rest of
release 1.4 (base top, ECO, their sign-offs and scripts); and release 1.6 (``make sp-all``: the derivative's
top to GDS, its whole sign-off, ``make sp-checks`` and its views). Last, ``make lp-leakage sp-footprint``. No
``--record`` was given, so each configuration's ``record`` check compared its figures with
``runs/signoff.csv``. It ended in 4 hours 56 minutes (18:26:50 to 23:23:00 UTC on 2026-12-23) with exit
0, read by tracing the make process, against 97 minutes for eleven configurations in three streams in
``runs/signoff-clean-7.rst``.

The run was slower than the seventh because a CI trial ran beside it twice (below) and four streams of
eight threads shared 15 cores: the load average stayed near 30 while the streams ran. Used memory, sampled
every 10 s, peaked at 41.3 GB at 22:31:52, with the release bars' first streams beside it. The release bars
(``runs/release-8.rst``) were started beside the last streams, once the configurations that they read had
been signed off, and slowed the end of this run further.

Stages
------

Times come from the files that each stage wrote last.

==================================================================  =========
stage                                                               ended
==================================================================  =========
release 1.0 tile sign-off                                           18:48:50
release 1.0 top sign-off                                            19:17:28
release 1.4 base tile sign-off, before the streams                  19:50:33
stream 1: ``gokarna_dm-eco`` sign-off                               20:42:13
stream 1: ``dm_tile_1200`` sign-off                                 21:42:14
stream 1: ``gokarna_dm_1200`` sign-off                              22:50:39
stream 2: ``dm_tile_lp`` sign-off                                   20:20:14
stream 2: ``gokarna_dm_lp`` sign-off                                21:05:41
stream 2: ``gokarna_dm6`` sign-off                                  21:56:01
stream 3: ``gokarna_dm_spare`` sign-off                             20:46:48
stream 3: ``gokarna_dm_spare-eco`` sign-off                         22:11:11
stream 4: release 1.6 synthesized                                   19:50:42
stream 4: release 1.6 to GDS                                        19:51:41
stream 4: ``gokarna_dm_sp`` sign-off                                20:48:13
stream 4: ``sp-checks`` and views                                   21:12:49
==================================================================  =========

Verdicts
--------

::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS dm_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm-eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS gokarna_dm_spare: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS gokarna_dm_sp: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS gokarna_dm_lp: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS dm_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm_spare-eco: 32 passed; not applicable: antenna, faults
    SIGNOFF OPEN gokarna_dm6 (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, faults
    SIGNOFF PASS gokarna_dm_1200: 31 passed; not applicable: frozen, antenna, faults


``record`` passed in all twelve, so every recorded figure of releases 1.0 to 1.6 came out as committed.
``gokarna_dm6``'s one open item is the mutants goal of ``signoff/pending`` (27 of 30 against 28 of 30,
``runs/dm6-1.rst``).

Comparison with earlier builds
------------------------------

The builds of the seventh clean run and of the working build of ``runs/sp-2.rst`` were on another machine and
are gone, so the routed files of releases 1.0 to 1.4 and 1.6 could not be compared with them byte for byte.
What could be compared:

- release 1.5's routed DEF and SPEF, whose digests ``runs/signoff-clean-7.rst`` gives (first 16 hex digits
  of SHA-256): ``build/top_dm6/final.def`` 27e67f8f088aaff4 and ``final.spef`` 22c4b279dd3e46b6, equal;
- every recorded figure of all twelve configurations (``record``), equal;
- the 13 layout pictures under ``doc/images``, which the run wrote again: ``magick compare -metric AE``
  counts 0 differing pixels in each against the committed files. The PNG files differ in bytes, as
  ImageMagick writes their dates into them, so they were not committed again.

``runs/signoff-clean-8.sha256`` lists the SHA-256 of this run's routed DEF and SPEF, the route, ECO and final
stages of every build folder (67 files), for the next clean run to compare with. It was written by
``cd build && sha256sum */{route,eco,final}.{def,spef}`` on this build, sorted by name.

Release 1.6
-----------

Sign-off (``gokarna_dm_sp``, ``signoff-full/report.json``): power 98.943 mW at TT on the workload run (goal
107.0), die 62,748 um2 (goal 62,748.4), setup +87.3 ps at SS, hold +8.6 ps at FF, 1,981 cells synthesized,
static drop 0.951% on VSS and 0.779% on VDD (at most 1.5%), coverage 100% of 358 lines and 145 branches,
mutants 29 of 30 and 20 of 20, latency 49 with spread 0, throughput 100%. The one surviving mutant is tile 3's
staging clock gate with its clock inverted, listed in ``doc/releases.rst`` with its cause.

``make sp-checks`` (from ``build/top_sp`` and ``build/tile_spare``):

- netlist: 8 ``dm_tile``, 2 ``fakeram7_256x32``, 16 scan ports each way, and release 1.4's netlist fails;
- chains: 16, 2,104 to 2,139 flops (1.66%), every chain ending at a lockup on its own clock, the 137 ``hclk``
  flops on chains 0 and 1 (68 and 69 flops), 631 of 631 top flops on chains;
- SLVT: 2.7% of the top's cells, 9.6% of the block's;
- spares: 382 spares and 44 ties in 22 islands, 426 cells and 38.229 um2 within 450 and 50 at placement,
  farthest logic cell 27.94 um from an island on the final DEF, the 8 release bits reading 00010110, each an
  AO21 with a TIEHI and a TIELO within 5 um, and a tie moved away fails;
- floorplan: SRAMs FN, pins east, in the 19.44 um bay west of the tiles, one either side of the spine; tile
  gaps 10.152 to 11.880 um; 185 of 185 top pins placed;
- crossings: 95 endpoints between ``clk`` and ``hclk``, each under its written bound, at SS and FF;
- ports at SS: index +248.2 ps, results +211.9 ps, AHB-Lite inputs +623.7 ps and outputs +374.0 ps (setup);
  at FF hold: index +28.0 ps, AHB-Lite inputs +9.7 ps;
- flat timing over the top and its eight tiles: func setup +39.7 ps at SS, hold +8.1 ps at FF (+17.6 ps at
  SS); shift hold +7.8 ps at FF, shift setup +1582.2 ps at SS;
- four-state reset: no unknown control output from 3 edges into reset to 64 ``clk`` cycles after release;
- power ratios: idle 4.4% (4.477 of 101.920 mW of standard cells) and quarter load 30.3% (30.866 mW) of full
  load at 1.0 ns; shift power 15.78 mW, 15.5%;
- hold buffers by endpoint group at the top: memory inputs 0 (at most 10), ``clk`` flop D 143 (190), ``hclk``
  flop D 53 (70), flop SI 43 (120, 37 on ``clk`` and 6 on ``hclk``), tile inputs, output ports and other 5
  (50), total 244 (400);
- ``hclk`` paths of the layout tool's final reports (``reports/final/func_SS`` and ``func_FF``, path group
  ``hclk``, AHB-Lite outputs included): setup +374.0 ps at SS and +638.8 ps at FF, hold +32.3 ps at SS and
  +9.7 ps at FF.

``make sp-footprint`` passed after the streams: the abstract has release 1.4's outline and signal pins, and
its supply pins lose shapes and gain none; compared the other way round it fails.

CI trials
---------

Two CI trials of commit c48126c ran with an empty ``HOME`` and 4 threads, each from a fresh clone, beside this
run. The first, started at 18:36 while the release 1.0 stage ran, passed 51 of 52 steps in 26 min 10 s: its
``tile-function`` step stopped at once because ``build/ci/dm_tile-function`` held files of an earlier trial
that had been started in the same folder without the machine's environment and stopped; that step is not a
miss of the project. The second, in a new folder from 21:22:58 beside three sign-off streams (load near 25),
passed 52 of 52 in 49 min 42 s. Its longest steps were the function checks (``top-function`` 1,472 s,
``tile-function`` 973 s, ``sp-function`` 716 s, ``spare-eco-function`` 620 s, ``dm6-function`` 596 s, the
other tops 500 to 510 s), which run whole benches and mutants and ran with less than a core each here. On the
earlier machine a trial of commit fd35bab, whose sources equal c48126c's, had passed 52 of 52 in 12 min 46 s
beside the first phase of a clean run; its log went with that machine. No trial ran alone on this machine, so
the test command's time on an idle machine of 15 cores was not measured here. 
