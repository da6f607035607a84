Clean make signoff, third run (the benches at the fabric clock's own period)
===========================================================================

``make signoff THREADS=8`` ran once, end to end, in a fresh clone of commit 0ed755b under ``/work`` with
``build/`` a link to an empty cache folder, on a machine that had none of the earlier builds. It rebuilt both
levels of release 1.0 from RTL to GDS, the tile's views, both whole sign-offs and every project script, then
made the ECO of release 1.1 on the routed top, signed it off whole and ran the project's scripts and ``make
eco-gates`` on its layout. No ``--record`` was given, so each level's ``record`` check compared its figures
with ``runs/signoff.csv``. It passed in 48 minutes (13:14:47 to 14:03:15 UTC on 2026-12-22).

Commit 0ed755b differs from release 1.1 (commit 471af45) in its benches, their runs and documents
(``runs/clock-ratios-1.rst``): no RTL, constraint or layout script changed, so this run checks that the new
benches pass at every level and that the layout and its figures come out as recorded.

Stages
------

Times come from the files that each stage wrote last.

==========================================================  =========  ==========
stage                                                       start      time
==========================================================  =========  ==========
``tile-final`` (synthesis to GDS, reports)                  13:14:47   25 s
``tile-views tile-handoff``                                 13:15:12   13 s
``tile-signoff``                                            13:15:25   7 min 5 s
``tile-checks tile-scan-flush tile-equiv``                  13:22:30   1 min 15 s
``top-final`` (synthesis to GDS, reports)                   13:23:45   26 s
``top-signoff``                                             13:24:11   12 min 21 s
top checks, from ``top-chains`` to ``reset-x``               13:36:32   46 s
``power-ratios shift-power``                                13:37:18   5 min 28 s
``eco`` (patches, synthesis, cut, patch, fill, GDS)         13:42:46   17 s
``eco-signoff``                                             13:43:03   12 min 52 s
``eco-checks`` (scripts and power on the ECO layout)        13:55:55   6 min 4 s
``eco-gates``                                               14:01:59   1 min 16 s
==========================================================  =========  ==========

Verdicts
--------

::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS gokarna_dm-eco: 32 passed; not applicable: antenna, faults
    PASS  record       15 of 15 items passed      (dm_tile)
    PASS  record       20 of 20 items passed      (gokarna_dm)
    PASS  record       20 of 20 items passed      (gokarna_dm-eco)
    PASS  bench        16 of 16 items passed, 146 s   (gokarna_dm)
    PASS  gatesim      24 of 24 items passed, 165 s   (gokarna_dm)
    PASS  bench        16 of 16 items passed, 183 s   (gokarna_dm-eco)
    PASS  gatesim      24 of 24 items passed, 263 s   (gokarna_dm-eco)
    PASS  frozen       10 of 10 items passed      (gokarna_dm-eco)
    PASS  goals        11 of 11 items passed      (gokarna_dm-eco)

The ECO's configuration now has a ``record`` row, so its ``record`` check ran (in the second clean run it was
not applicable, since that run wrote the row). Its bench and gate-level simulation ran the twelve runs with
RSTDET's cases inside ``creset``; there is no extra bench.

The project's scripts passed on both tops with the lines of ``runs/signoff-clean-2.rst``: gating 97.7%, SLVT
12.9%, tile chains within 0.05% and 4139 scan flops flushed, tile equivalence, 16 chains within 3.43% (1.0)
and 3.48% (1.1) with all 564 and 565 top flops on chains, the floorplan checks, 62 crossing endpoints under
their bounds at SS and FF, flat timing of the top and its 8 tiles in both modes at SS and FF, the four-state
reset check, idle 4.9% and quarter load 30.6% of full load, and shift power 15.2%. Each script's bad-input
case failed as expected. ``make eco-gates``:

::

    PASS gate run +test=creset +period_ns=1: ECO top and tile, routed
    case eco-gates-release-1.0: FAIL gate run +test=creset +period_ns=1: release 1.0 top and tile, routed (exit 1)
    (first line of the failing run: check failed in creset: STATUS read 00000009 after hclk edge 11,
     the crossing gives CRST 1 and RSTDET 1)

The gate run log keeps its old name, ``build/eco/gates/rstdet.log``.

Figures
-------

From each level's ``report.json``, the ``hclk`` path group of sign-off's setup and hold reports and the
project's scripts; slacks in ps.

================================================  ================  ================
figure                                            release 1.0 top   release 1.1 top
================================================  ================  ================
worst setup, func, SS                             +99.7             +99.7
worst hold, func, FF                              +12.0             +12.0
``hclk`` setup at SS, FF                          +305.0, +607.2    +266.4, +586.0
``hclk`` hold at SS, FF                           +36.7, +12.0      +36.7, +12.0
index and result ports, setup SS                  +260.4, +280.1    -
AHB-Lite inputs and outputs, setup SS             +494.2, +282.5    -
flat timing, setup SS and hold FF                 +34.7, +8.0       -
static drop                                       1.07%             1.07%
placed cells, cell area (um2)                     3,438, 475.075    3,446, 475.979
latency (cycles), spread                          49, 0             49, 0
mutants (all, control)                            28/30, 20/20      28/30, 20/20
================================================  ================  ================

The tile: setup +46.2 ps, hold +7.5 ps, drop 0.21%, 22,088 placed cells, latency 46, mutants 30 of 30 and
20 of 20. The ECO: 9 cells added, 1 removed, 0 resized, 0 moved. Every figure equals the one that
``runs/signoff-clean-2.rst`` gives. The port and flat figures of the ECO top were read in its scripts'
logs only as PASS lines and are not listed.

The bench's twelve runs took, by Verilator's own count of each run (sign-off's bench check, 8 threads):

===========  ===============  ==================================================
level        twelve runs      longest runs
===========  ===============  ==================================================
top (1.0)    5.4 s            ``creset_sweep`` 2.68 s, ``enables`` 0.46 s, ``creset`` 0.32 s
ECO (1.1)    4.4 s            ``creset_sweep`` 1.89 s, ``creset`` 0.68 s, ``scan`` 0.53 s
===========  ===============  ==================================================

against sign-off's bound of 40 s for all runs together.

Layout unchanged
----------------

- The committed tile views (``views/dm_tile.lef``, ``views/dm_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``)
  equal byte for byte the ones this run wrote, and the top's ``rebuilt`` check passed.
- The four layout pictures that the run drew (``doc/images``) have the pixels of the committed ones; only
  their time stamps differ. They are committed again as this run's.
- The first 16 hex digits of the SHA-256 of the routed DEF and SPEF files, for later comparison: tile
  b5561e0c53c77a75, fd24b7687b3a789d; top d19e817e4662753f, 2208379d229b7d90; ECO top 2abe51a17a19d1e0,
  2febd682839e8295. No such sums were kept from the earlier clean runs, so these are not compared with them.

Not checked
-----------

As in the earlier clean runs, drc read a sample of windows and the SRAM's timing and power rest on its
typical view. The benches were simulated at 1.0 and 2.0 ns only; the other clock pairs run on the RTL in
``make clock-ratios`` (``runs/clock-ratios-1.rst``).
