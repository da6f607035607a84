Release bars, eighth run
========================

The release bars (``signoff run ... --release`` for each configuration, with its own output folder) ran on
the build of ``runs/signoff-clean-8.rst`` (commit c48126c), so no stage was redone. They were started by hand
as the targets of ``make release``, beside the clean run's last streams, once each configuration that they
read had been signed off: ``release-1v0-1v1`` and ``release-1v6`` (then ``lp-release``) at 22:09:25,
``release-1v4`` and ``dm6-release`` at 22:21:46, the grade's tile at 22:48:28 and its top at 23:23:01. A
release runs every check, counts no extra bench, allows nothing in the pending lists, and compares the
figures with ``runs/signoff.csv``.

Verdicts at 00:25 UTC on 2026-12-24, when this record was written::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS gokarna_dm_sp: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS dm_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm_spare: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS dm_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm_1200: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS dm_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``gokarna_dm_sp`` (release 1.6) passed the bars: 22:09:25 to 23:26:02.

Not finished in this run: ``gokarna_dm-eco``, ``gokarna_dm_spare-eco`` and ``gokarna_dm_lp`` were still
running when the session's time ran out, and have no verdict here. Their sign-off passed in the clean run
with ``record`` unchanged, and all three passed the bars on the seventh clean build (``runs/release-7.rst``),
but the bars on this build are not shown for them.

Stopped: ``dm6-release`` was stopped at 22:57:44 during its IR step, to give the cores to the others. Its
verdict is known from ``runs/release-7.rst`` (FAIL on the open mutants goal, which the bars do not allow open),
and its open item is unchanged, but it was not run to its end here.

Hand-off
--------

``make handoff`` ran from 23:23:01 to 23:25:22 on the clean build with exit 0 and wrote the eight hand-offs:
32 files each for releases 1.0 to 1.3, 34 for the base of release 1.4, 35 for release 1.4, 34 for release
1.5, and 34 for release 1.6 (``build/handoff-1.6``: the derivative's top with the base tile's views, each
level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode and corner, spare maps and
``SHA256SUMS``).
