Release bars of the mended tops, ninth run
==========================================

The release bars (``signoff run ... --release``) ran on the build of ``runs/signoff-clean-9.rst`` (a clean
checkout of ba50bed), brought to commit 0156067 with ``git pull``. Make redid release 1.6's route ECO and the
stages after it (``runs/sp-3.rst``), and nothing else changed in the design. ``runs/signoff-clean-9.sha256``
holds the digests of every routed DEF and SPEF of this build: against ``runs/signoff-clean-8.sha256`` only the
four mended tops (``top_1200``, ``top_spare``, ``top_dm6``, ``top_sp``) differ.

What went wrong once, and was redone
------------------------------------

At 16:00 UTC, ``make -B`` was run on three layout pictures of this build, to write them again after a
``git checkout`` had put back their old copies. ``-B`` remade every prerequisite as well, so the layouts of
the grade tile and top, the base tile and top and release 1.5's top were run again from synthesis at the
flow's fixed thread count (8). Their routed DEF and SPEF came out byte-equal to those of the clean run (the
digests above; the sign-off reports' own input digests of ``final.def`` and the netlists agree too), but a
GDS carries the time at which it was written, so every GDS of those levels changed.

The release runs of ``gokarna_dm_1200``, ``gokarna_dm_spare``, ``gokarna_dm_sp`` and ``gokarna_dm6`` had
started at 15:39 and 16:10, before and across that rewrite. ``gokarna_dm_1200`` ended in SIGNOFF FAIL:
``levels`` (no run of ``dm_tile_1200`` had judged the new tile GDS) and, with the tiles' power therefore left
out, ``record`` (14.933 mW against 143.53). The other three were stopped, since they read the same rewritten
tile GDS. Their folders are kept in the build as ``signoff-release-aborted``.

The two tiles were then signed off again under ``--release``, into the folders that the tops' ``levels``
check reads (``build/tile_1200/signoff-full``, ``build/tile_spare/signoff-full``; the clean run's are kept
as ``signoff-full-ba50bed``), and the four tops' release runs were started again at 18:09 to 18:15 UTC.

A ``make sp-signoff`` started at 18:09 found release 1.6's early stages older than the rewritten base tile,
and began to lay the top out again at 5 threads. It was stopped during the tree stage. The top was then laid
out again from its floorplan at 8 threads (``make sp-final``, 1 min 36 s), and its ``route``, ``eco`` and
``final`` DEF and SPEF came out byte-equal to those of ``runs/sp-3.rst``.

Verdicts
--------

Verdicts at 20:27 UTC on 2026-12-24, when this record was written (each line the last of its run, with the
run's length)::

    SIGNOFF PASS dm_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults    (802 s)
    SIGNOFF PASS dm_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (836 s)
    SIGNOFF PASS gokarna_dm_1200: 31 passed; not applicable: frozen, antenna, faults                         (5,080 s)
    SIGNOFF PASS gokarna_dm_spare: 31 passed; not applicable: frozen, antenna, faults                        (6,063 s)
    SIGNOFF PASS gokarna_dm_sp: 31 passed; not applicable: frozen, antenna, faults                           (6,960 s)

``record`` passed in all five, so ``runs/signoff.csv`` is unchanged. Release 1.6's figures on the layout of
``runs/sp-3.rst``: setup +80.5 ps at SS, hold +9.2 ps at FF, 98.877 mW at TT (recorded 98.888), 1,998 cells
synthesized and 3,700 placed at the top (3,728 on ba50bed), 516.89 um2 of the top's own cells, mutants 29 of
30 and control 20 of 20. Releases 1.2 and 1.4 gave the figures of ``runs/signoff-clean-9.rst`` (143.53 and
99.009 mW).

``gokarna_dm6`` (release 1.5) ended at 20:50 UTC (9,615 s) in::

    SIGNOFF FAIL gokarna_dm6 (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, faults

The one failed item is its listed mutants goal, 27 of 30 against 28 of 30 (control 20 of 20), which the bars do
not allow open; ``record`` passed (75.038 mW, setup +151.7 ps, hold +5.3 ps).

``make lp-leakage`` ran on this build (exit 0): leakage at SS in the full-load run 3.168 mW for release 1.1's
ECO top and 1.961 mW for release 1.3's top, totals 106.0 and 84.12 mW at SS.

A CI trial of commit 602496a (``HOME= .ci/run`` from a fresh clone, beside the four release runs) passed all
52 steps in 29 min 36 s.

Hand-off
--------

``make grade-handoff``, ``spare-handoff`` and ``sp-handoff`` ran on this build with each top's release
folder as its sign-off output (``GRADE_TOP_SIGNOFF_OUT``, ``SP_TOP_SIGNOFF_OUT``, ``SPM_SIGNOFF_OUT``), exit 0:
32 files for release 1.2 (``build/handoff-1.2``), 34 for release 1.4 and 34 for release 1.6, each with its
``SHA256SUMS``. They wrote the tops' timing views and routed netlists from the final databases, and laid out
nothing. ``make handoff`` as a whole was not run: on this build it would have synthesized and laid out
releases 1.1 and 1.3 again, whose source chains the forced remake had written anew, and so given GDS that no
sign-off had read. Release 1.5's hand-off was not written on this build.
