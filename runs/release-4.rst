Release bars of all five configurations (release 1.2)
=====================================================

``make release THREADS=8`` ran the release bars of the tile, the top of release 1.0, the ECO top of release
1.1 and both levels of the 1200 MHz grade (``signoff run ... --release`` for each, with its own output folder)
on the build that the clean ``make signoff`` of ``runs/signoff-clean-4.rst`` left, with the sources at commit
c18da8b, so no stage was redone. A release runs every check, counts no extra bench, allows nothing in the
pending lists, and compares the figures with ``runs/signoff.csv``. The five passed in 51 minutes 49 s
(18:04:56 to 18:56:45 UTC on 2026-12-22): the tile in 6 minutes 14 s, the top in 12 minutes 50 s, the ECO top
in 13 minutes 2 s, the grade tile in 6 minutes 21 s and the grade top in 13 minutes 20 s.

Verdicts
--------

::

    PASS  record       15 of 15 items passed      (dm_tile)
    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed      (gokarna_dm)
    SIGNOFF PASS gokarna_dm: 31 passed; not applicable: frozen, antenna, faults
    PASS  frozen       10 of 10 items passed      (gokarna_dm-eco)
    PASS  goals        11 of 11 items passed      (gokarna_dm-eco)
    PASS  record       20 of 20 items passed      (gokarna_dm-eco)
    SIGNOFF PASS gokarna_dm-eco: 32 passed; not applicable: antenna, faults
    PASS  bench        10 of 10 items passed      (dm_tile_1200)
    PASS  gatesim      14 of 14 items passed      (dm_tile_1200)
    PASS  goals        3 of 3 items passed        (dm_tile_1200)
    PASS  record       15 of 15 items passed      (dm_tile_1200)
    SIGNOFF PASS dm_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  bench        16 of 16 items passed      (gokarna_dm_1200)
    PASS  gatesim      24 of 24 items passed      (gokarna_dm_1200)
    PASS  levels       1 of 1 items passed        (gokarna_dm_1200)
    PASS  goals        6 of 6 items passed        (gokarna_dm_1200)
    PASS  record       20 of 20 items passed      (gokarna_dm_1200)
    SIGNOFF PASS gokarna_dm_1200: 31 passed; not applicable: frozen, antenna, faults

signoff/pending is empty and the project has no tb/pending, so nothing was open.

Figures
-------

The figures equal those of the clean run, since the build is the same, and ``record`` passed at every level:
for the grade, setup +38.4 ps (tile) and +68.3 ps (top) at 833 ps at SS, hold +7.8 ps and +12.4 ps at FF,
static drop 0.18% and 1.31%, latency 49 cycles (tile 46), coverage 100%, mutants 30 of 30 and 20 of 20 (tile)
and 28 of 30 and 20 of 20 (top); for releases 1.0 and 1.1 those of ``runs/release-3.rst``.

Hand-off
--------

``make handoff THREADS=8`` then ran on the same build in 10 s and wrote 32 files of release 1.1 in
``build/handoff`` (8 changed from release 1.0, as before), the files of release 1.0 in
``build/handoff-1.0``, and 32 files of release 1.2 in ``build/handoff-1.2``: for each grade level the GDS,
abstract, netlist, source constraints, Liberty at SS, TT and FF, and the extraction and effective
constraints of each mode and corner that the clean run's sign-off read, with ``SHA256SUMS``.

Not checked
-----------

As in the clean run, drc read a sample of windows, and the SRAM's timing and power rest on its typical view.
The bars ran the 1.0 GHz benches at ``clk`` 1.0 ns and ``hclk`` 2.0 ns, and the grade's at 0.833 and 2.0 ns
(its top's ``ahb`` run at 2.02 ns).
