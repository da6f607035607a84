Release 1.1, release bars
=========================

``make eco-release`` ran the release bars of the ECO top (``signoff run signoff/gokarna_dm_eco.toml
--release``) on the build that the clean ``make signoff`` of ``runs/signoff-clean-2.rst`` left, with the
sources at commit 471af45. That commit adds to the clean run's commit 1a16049 only the row that the run
recorded in ``runs/signoff.csv`` and the pictures it drew, so no stage was redone. A release runs every
check, counts no extra bench, allows nothing in the pending lists, and compares the figures with
``runs/signoff.csv``. It passed in 15 minutes (03:24:00 to 03:39:31 UTC on 2026-12-22).

Verdict
-------

::

    PASS  frozen       10 of 10 items passed
    PASS  goals        11 of 11 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS gokarna_dm-eco: 32 passed; not applicable: antenna, faults

``record`` passed with every figure within its 2%, and the ECO's goals (at most 40 cells added, none moved,
the timing, drop and layer limits of release 1.0) and its ``[frozen]`` table passed. signoff/pending is
empty and the project has no tb/pending.

The tile and the top of release 1.0 were then run under ``--release`` on the same build, with the sources at
commit b20f815, which adds run records and documents only (``make tile-signoff TILE_SIGNOFF_FLAGS=--release``
and ``make top-signoff TOP_SIGNOFF_FLAGS=--release``, each with its own output folder). Both passed, the tile
in 14 minutes with 4 threads (03:39:49 to 03:54:22, beside a CI trial) and the top in 14 minutes with 8
(03:54:28 to 04:08:42):

::

    PASS  record       15 of 15 items passed
    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed
    SIGNOFF PASS gokarna_dm: 31 passed; not applicable: frozen, antenna, faults

Figures
-------

The figures equal those of the clean run, since the build is the same: setup +99.7 ps at SS and hold
+12.0 ps at FF (func), ``hclk`` setup +266.4 ps at SS, static drop 1.07%, latency 49 cycles, 9 cells added,
1 removed, 0 resized, 0 moved, 24 nets rerouted.

Not checked
-----------

The run ``+test=rstdet`` is an extra bench and is not counted here (``runs/eco-1.rst``). As in the clean
run, drc read a sample of windows, and the SRAM's timing and power rest on its typical view.
