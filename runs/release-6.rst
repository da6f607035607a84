Release bars of all ten configurations (release 1.4)
====================================================

The release bars (``signoff run ... --release`` for each configuration, with its own output folder) ran on the
build that the clean ``make signoff`` of ``runs/signoff-clean-6.rst`` left, with the sources at commit d7286e3,
so no stage was redone. Releases 1.0 to 1.3 ran in two streams (``make -j2 release-1v0-1v1 release-1v2-1v3``)
from 06:01:19, while the clean run's release 1.4 stream was still running, and release 1.4 (``make
release-1v4``) followed at 06:12:07, once that run had ended: the three streams of ``make release``, started
in two steps. A release runs every check, counts no extra bench, allows nothing in the pending lists, and
compares the figures with ``runs/signoff.csv``. The ten passed in 72 minutes 13 s (06:01:19 to 07:13:32 UTC
on 2026-12-23). A CI trial of commit 5cf0d06 ran beside them from 06:17 to 06:40 and passed 40 of 40 steps.

============================  ==========  ============
configuration                 start       time
============================  ==========  ============
``dm_tile``                   06:01:21    12 min 15 s
``gokarna_dm``                06:13:42    27 min 23 s
``gokarna_dm-eco``            06:41:09    23 min 24 s
``dm_tile_1200``              06:01:21    10 min 53 s
``gokarna_dm_1200``           06:12:19    28 min 42 s
``dm_tile_lp``                06:41:05    13 min 32 s
``gokarna_dm_lp``             06:54:42    18 min 10 s
``dm_tile_spare``             06:12:07    16 min 22 s
``gokarna_dm_spare``          06:28:39    25 min 58 s
``gokarna_dm_spare-eco``      06:54:41    18 min 48 s
============================  ==========  ============

Verdicts
--------

::

    SIGNOFF PASS dm_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm_1200: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS gokarna_dm: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS dm_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm_spare: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS gokarna_dm-eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS gokarna_dm_lp: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS gokarna_dm_spare-eco: 32 passed; not applicable: antenna, faults

``record`` passed in every configuration, so the figures equal those of the clean run. signoff/pending is
empty and the project has no tb/pending, so nothing was open. For release 1.4 the ECO's ``frozen`` check
passed with ``base_layers`` kept, and its goals held: no cell added, removed, resized or moved, 53 nets
rerouted, no wire on M8 or M9, and every goal of the base (outline, latency 49 with spread 0, full throughput,
power at most 107.0 mW, the mutant bars).

Hand-off
--------

``make handoff`` then wrote every release's views on the same build in 26 s (07:13:32 to 07:13:58)::

    handoff: 32 files of release 1.1 in build/handoff, 8 changed from release 1.0 (build/handoff-1.0)
    handoff: 32 files of release 1.2 in build/handoff-1.2
    handoff: 32 files of release 1.3 in build/handoff-1.3
    handoff: 34 files of release 1.4's base in build/handoff-1.4-base
    handoff: 35 files of release 1.4 in build/handoff-1.4

The two hand-offs of release 1.4 hold the files of the others and each level's ``spares.tsv``, and release
1.4's also the ECO's ``masks-from-base.txt``.
