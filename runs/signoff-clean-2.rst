Clean make signoff, second run (release 1.1)
============================================

``make signoff THREADS=8 ECO_SIGNOFF_FLAGS=--record`` ran once, end to end, in a fresh clone of commit
1a16049 with ``build/`` a link to an empty cache folder. It rebuilt both levels of release 1.0 from RTL to
GDS, the tile's views, both whole sign-offs and every project script, then made the ECO of release 1.1 on
the routed top (``runs/eco-1.rst``), signed it off whole and ran the project's scripts and ``make
eco-gates`` on its layout. It passed in 59 minutes (02:24:23 to 03:23:10 UTC on 2026-12-22).

The tile's and the top's figures equal those recorded for release 1.0, and their ``record`` checks
compared them with ``runs/signoff.csv`` and passed. The ECO top had no row yet, so its run wrote one
(``--record``); commit 471af45 holds that row and the pictures the run drew.

An earlier attempt from commit fec9182, in another cache folder, passed the tile, the top and their
scripts and built the ECO, and was cut off during the ECO's sign-off when its machine was shut down; its
build was lost and none of its figures are used. Another attempt from commit 1a16049, cloned into a folder where
the sign-off command did not find its lock reference, reported ``lock`` as not applicable and was stopped
after the top's scripts; this run was made from a clone where ``lock`` passed at every level.

Stages
------

Times come from the files that each stage wrote last.

==========================================================  =========  ==========
stage                                                       start      time
==========================================================  =========  ==========
``tile-final`` (synthesis to GDS, reports)                  02:24:23   36 s
``tile-views tile-handoff``                                 02:24:59   6 s
``tile-signoff``                                            02:25:05   8 min 19 s
``tile-checks tile-scan-flush tile-equiv``                  02:33:24   1 min 51 s
``top-final`` (synthesis to GDS, reports)                   02:35:15   45 s
``top-signoff``                                             02:36:00   14 min 43 s
top checks, from ``top-chains`` to ``reset-x``               02:50:43   59 s
``power-ratios shift-power``                                02:51:42   6 min 24 s
``eco`` (patches, synthesis, cut, patch, fill, GDS)         02:58:06   28 s
``eco-signoff`` (with ``--record``)                         02:58:34   15 min 32 s
``eco-checks`` (scripts and power on the ECO layout)        03:14:06   7 min 56 s
``eco-gates``                                               03:22:02   1 min 8 s
==========================================================  =========  ==========

The stages ran faster than those of ``runs/signoff-clean-1.rst`` (59 minutes without the ECO) on a machine
of the same kind; the figures are the same.

Verdicts
--------

::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS gokarna_dm-eco: 31 passed; not applicable: antenna, faults, record
    PASS  goals        1 of 1 items passed        (dm_tile)
    PASS  goals        4 of 4 items passed        (gokarna_dm)
    PASS  goals        11 of 11 items passed      (gokarna_dm-eco)
    PASS  frozen       10 of 10 items passed      (gokarna_dm-eco)

The project's scripts, first on the top of release 1.0 and then on the ECO top (``make eco-checks``):

::

    PASS gating: 97.7% of flops behind clock gates, at least 90%
    PASS vt_mix: 12.9% of cells are SLVT, at most 32%
    PASS scan_flush: 2 chains shift all 4139 scan flops
    PASS equiv dm_tile: equivalent in 16 s
    PASS chains: 16 chains within 3.43%, each ending at a lockup on its own clock          (1.0)
    PASS chains: 16 chains within 3.48%, each ending at a lockup on its own clock          (1.1)
    PASS top flops on chains: 564 of 564                                                   (1.0)
    PASS top flops on chains: 565 of 565                                                   (1.1)
    case floorplan-lockup-bypass: FAIL ...    (expected, at both tops)
    case floorplan-pin-side: FAIL ...         (expected, at both tops)
    PASS clock crossings func SS: 62 endpoints between clk and hclk, each under its written bound  (both)
    PASS clock crossings func FF: 62 endpoints between clk and hclk, each under its written bound  (both)
    case crossings-unbounded-lockup: FAIL ... (expected, at both tops)
    PASS flat timing func SS, func FF, shift SS, shift FF                                  (both)
    PASS reset_x: no unknown control output from 3 edges into reset to 64 clk cycles after release  (both)
    PASS power_ratios: idle 4.9% (at most 15%), quarter load 30.6% (at most 40%)            (both)
    PASS power_shift: the shift takes 15.2% of full-load power, for which no limit is set  (both)
    PASS gate run +test=rstdet +period_ns=1: ECO top and tile, routed
    case eco-gates-release-1.0: FAIL gate run +test=rstdet ...: release 1.0 top and tile (expected)

Figures
-------

Slacks in ps, setup at SS and hold at FF unless marked; sign-off's figures from each level's
``report.json``, the ``hclk`` figures from the ``hclk`` path group of sign-off's setup and hold reports,
the rest from the project's scripts.

================================================  ================  ================
figure                                            release 1.0 top   release 1.1 top
================================================  ================  ================
worst setup, func (``clk``)                       +99.7             +99.7
worst hold, func (``clk``)                        +12.0             +12.0
``hclk`` setup at SS, FF                          +305.0, +607.2    +266.4, +586.0
``hclk`` hold at SS, FF                           +36.7, +12.0      +36.7, +12.0
AHB-Lite inputs, setup SS and hold FF             +494.2, +12.4     +494.4, +12.2
AHB-Lite outputs, setup SS and hold FF            +282.5, +60.9     +242.7, +60.9
flat timing, setup SS and hold FF                 +34.7, +8.0       +34.7, +8.0
static drop                                       1.07%             1.07%
placed cells, cell area (um2)                     3,438, 475.07     3,446, 475.98
total power of the bench's full load (mW)         118.9             118.9
================================================  ================  ================

The tile: setup +46.2 ps, hold +7.5 ps, drop 0.21%, as in ``runs/tile-signoff-2.rst``. The ECO's frozen
figures are 9 cells added, 1 removed, 0 resized, 0 moved and 24 nets rerouted.

Not checked
-----------

As in the first clean run, drc read a sample of windows and the SRAM's timing and power rest on its typical
view. The run ``+test=rstdet`` is an extra bench of the ECO's configuration and is not counted at a release
(``runs/eco-1.rst``).
