Release bars with the benches at the fabric clock's own period
==============================================================

``make release THREADS=8`` ran the release bars of the tile, the top of release 1.0 and the ECO top of
release 1.1 (``signoff run ... --release`` for each, with its own output folder) on the build that the clean
``make signoff`` of ``runs/signoff-clean-3.rst`` left, with the sources at commit 0ed755b, so no stage was
redone. A release runs every check, counts no extra bench, allows nothing in the pending lists, and compares
the figures with ``runs/signoff.csv``. The three passed in 31 minutes (14:08:57 to 14:39:40 UTC on
2026-12-22): the tile in 6 minutes 23 s, the top in 12 minutes 6 s and the ECO top in 12 minutes 14 s.

Verdicts
--------

::

    PASS  bench        10 of 10 items passed      (dm_tile)
    PASS  gatesim      14 of 14 items passed      (dm_tile)
    PASS  record       15 of 15 items passed      (dm_tile)
    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  bench        16 of 16 items passed      (gokarna_dm)
    PASS  gatesim      24 of 24 items passed      (gokarna_dm)
    PASS  record       20 of 20 items passed      (gokarna_dm)
    SIGNOFF PASS gokarna_dm: 31 passed; not applicable: frozen, antenna, faults
    PASS  frozen       10 of 10 items passed      (gokarna_dm-eco)
    PASS  bench        16 of 16 items passed      (gokarna_dm-eco)
    PASS  gatesim      24 of 24 items passed      (gokarna_dm-eco)
    PASS  goals        11 of 11 items passed      (gokarna_dm-eco)
    PASS  record       20 of 20 items passed      (gokarna_dm-eco)
    SIGNOFF PASS gokarna_dm-eco: 32 passed; not applicable: antenna, faults

The ECO's configuration has no extra bench any more, so the release bars of release 1.1 now count RSTDET's
cases: they run inside ``creset`` in the bench, in its gate-level simulation on the ECO's netlists, in
coverage and in the mutants. signoff/pending is empty and the project has no tb/pending.

Figures
-------

The figures equal those of the clean run, since the build is the same, and ``record`` passed at every level:
setup +99.7 ps at SS and hold +12.0 ps at FF (func) at both tops, tile +46.2 ps and +7.5 ps, ``hclk`` setup
+305.0 ps (1.0) and +266.4 ps (1.1) at SS, static drop 1.07% (tile 0.21%), latency 49 cycles (tile 46),
coverage 100% of lines and branches at every level, mutants 30 of 30 and 20 of 20 (tile), 28 of 30 and 20 of
20 (both tops), and for the ECO 9 cells added, 1 removed, 0 resized, 0 moved.

Not checked
-----------

As in the clean run, drc read a sample of windows, and the SRAM's timing and power rest on its typical view.
The bars ran the benches at ``clk`` 1.0 ns and ``hclk`` 2.0 ns only.
