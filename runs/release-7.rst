Release bars, seventh run
=========================

``make release THREADS=8`` ran on the build of ``runs/signoff-clean-7.rst`` (commit 3bf8697), three streams,
from 10:40:34 to 11:43:37 UTC on 2026-12-23 (63 minutes). Each configuration was signed off again with
``--release``, which compares every figure with ``runs/signoff.csv`` and allows nothing open.

::

    SIGNOFF PASS dm_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm_1200: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS gokarna_dm: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS gokarna_dm_spare: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS dm_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm-eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS gokarna_dm_spare-eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS gokarna_dm_lp: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF FAIL gokarna_dm6 (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, faults

Releases 1.0 to 1.4 passed the bars. ``gokarna_dm6`` failed on its one open item, the mutants goal (27 of 30
against 28 of 30), which the bars do not allow open; ``make release`` therefore ended with exit 2.

``make handoff`` then wrote the seven hand-offs: 32 files each for releases 1.0 to 1.3, 34 for the base of
release 1.4, 35 for release 1.4 and 34 for release 1.5 (``build/handoff-1.5``: the derivative's top with the
base tile's views, each level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode and
corner, spare maps and ``SHA256SUMS``).
