Clean make signoff, fourth run (release 1.2, the 1200 MHz grade)
=================================================================

``make signoff THREADS=8`` ran once, end to end, in a fresh clone of commit c18da8b under ``/work`` with
``build/`` a link to an empty cache folder. It rebuilt both levels of release 1.0 from RTL to GDS, the tile's
views, both whole sign-offs and every project script, made the ECO of release 1.1 on the routed top, signed
it off whole and ran the project's scripts and ``make eco-gates`` on its layout, and then built both levels
of the 1200 MHz grade from RTL to GDS, wrote the grade tile's views, signed off both grade levels whole, ran
the project's scripts on the grade (``make grade-checks``) and compared the grade's abstracts with release
1.0's (``make grade-footprint``). No ``--record`` was given, so each of the five configurations' ``record``
check compared its figures with ``runs/signoff.csv``. It passed in 81 minutes 39 s (16:43:02 to 18:04:41 UTC
on 2026-12-22).

Stages
------

Times come from the files that each stage wrote last.

==========================================================  =========  ==========
stage                                                       start      time
==========================================================  =========  ==========
``tile-final`` (synthesis to GDS, reports), views           16:43:02   40 s
``tile-signoff``                                            16:43:42   7 min 17 s
``tile-checks tile-scan-flush tile-equiv``                  16:50:59   1 min 24 s
``top-final`` (synthesis to GDS, reports)                   16:52:23   32 s
``top-signoff``                                             16:52:55   13 min 16 s
top checks, ``power-ratios shift-power``                    17:06:11   6 min 46 s
``eco`` (patches, synthesis, cut, patch, fill, GDS)         17:12:57   29 s
``eco-signoff``                                             17:13:26   14 min 10 s
``eco-checks`` and ``eco-gates``                            17:27:36   7 min 34 s
grade tile: synthesis to GDS, reports, views                17:35:10   1 min 20 s
``grade-tile-signoff``                                      17:36:30   6 min 6 s
grade top: synthesis to GDS, reports                        17:42:36   36 s
``grade-top-signoff``                                       17:43:12   13 min 40 s
``grade-checks``, views of both tops, ``grade-footprint``   17:56:52   7 min 49 s
==========================================================  =========  ==========

Verdicts
--------

::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS gokarna_dm-eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS dm_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm_1200: 31 passed; not applicable: frozen, antenna, faults
    PASS  record       15 of 15 items passed      (dm_tile)
    PASS  record       20 of 20 items passed      (gokarna_dm)
    PASS  record       20 of 20 items passed      (gokarna_dm-eco)
    PASS  record       15 of 15 items passed      (dm_tile_1200)
    PASS  record       20 of 20 items passed      (gokarna_dm_1200)
    PASS  bench        10 of 10 items passed      (dm_tile_1200)
    PASS  gatesim      14 of 14 items passed      (dm_tile_1200)
    PASS  goals        3 of 3 items passed        (dm_tile_1200)
    PASS  bench        16 of 16 items passed      (gokarna_dm_1200)
    PASS  gatesim      24 of 24 items passed      (gokarna_dm_1200)
    PASS  levels       1 of 1 items passed        (gokarna_dm_1200)
    PASS  goals        6 of 6 items passed        (gokarna_dm_1200)

The grade's goals hold the frozen outline, the latency of 49 cycles with spread 0, full throughput and the
mutant bars of release 1.1 (tile 30 of 30 and 20 of 20, top 28 of 30 and 20 of 20).

The project's scripts passed on all three tops. On release 1.0 and 1.1 they gave the lines of
``runs/signoff-clean-3.rst``. On the grade (``make grade-checks``): the constraints as the generator writes
them; tile gating 97.7%, SLVT 18.3% placed, chains within 0.05%, 4139 scan flops flushed, the tile's netlist
after global placement equivalent to the RTL; 16 chains of the routed top within 3.48% (2100 to 2173 flops);
SLVT 17.1% of the routed tile's cells, 7.2% of the top's and 16.9% of the block's; the floorplan checks
(tile utilization 59.8%, gaps 10.152 to 11.880 um, pins on the edges as at 1.0 GHz); 62 crossing endpoints
under their bounds at SS and FF; flat timing of the top and its 8 tiles in both modes at SS and FF; the
four-state reset check on release 1.1's RTL; idle 5.3% and quarter load 30.9% of full load from the bench at
0.833 ns; shift power 12.9%. ``make grade-footprint``::

    PASS lef_footprint: build/tile_1200/views/dm_tile.lef has the footprint and pins of views/dm_tile.lef
    PASS lef_footprint: views/1200/dm_tile.lef has the footprint and pins of views/dm_tile.lef
    PASS lef_footprint: build/top_1200/views/gokarna_dm.lef has the footprint and pins of build/top/views/gokarna_dm.lef

Figures of the grade
--------------------

From each grade level's ``report.json``, the ``hclk`` path group of sign-off's setup and hold reports and the
project's scripts; slacks in ps.

================================================  ================  ================
figure                                            tile              top
================================================  ================  ================
worst setup, func, SS                             +38.4             +68.3
worst hold, func, FF                              +7.8              +12.4
worst setup, shift, SS                            +1848.2           +1639.5
``hclk`` setup at SS, FF                          -                 +319.4, +607.6
``hclk`` hold at SS, FF                           -                 +36.9, +13.1
index and result ports, setup SS                  -                 +130.2, +87.1
AHB-Lite inputs and outputs, setup SS             -                 +443.3, +282.8
flat timing, setup SS and hold FF                 +30.0, +8.1 (over the top and its 8 tiles)
static drop                                       0.18%             1.31% (VSS), 1.07% (VDD)
power at TT (sign-off, workload)                  16.07 mW          143.5 mW (tiles at 16.07 each)
standard-cell power, full load (project script)   139.35 mW over both levels
placed cells, cell area (um2)                     23,100, 3581.8    3,508, 476.0
synthesized cells                                 20,882            1,885
latency (cycles), spread                          46                49, 0
coverage, lines and branches                      100%, 100%        100%, 100%
mutants (all, control)                            30/30, 20/20      28/30, 20/20
================================================  ================  ================

Each equals the figure of ``runs/grade-1.rst``. The bench's twelve runs at 0.833 ns took, by Verilator's own
count of each run (sign-off's bench check, 8 threads), 4.8 s on the grade top (``creset_sweep`` 1.67 s,
``creset`` 1.34 s, ``scan`` 0.42 s; ``ahb`` at 2.02 ns 0.09 s) and 0.19 s on the grade tile, against
sign-off's bound of 40 s. All twelve runs of the top reported a latency of 49 cycles.

Releases 1.0 and 1.1 unchanged
------------------------------

- The first 16 hex digits of the SHA-256 of the routed DEF and SPEF files equal those that
  ``runs/signoff-clean-3.rst`` gives: tile b5561e0c53c77a75, fd24b7687b3a789d; top d19e817e4662753f,
  2208379d229b7d90; ECO top 2abe51a17a19d1e0, 2febd682839e8295. The layouts of releases 1.0 and 1.1 came
  out byte for byte as in the third clean run, although the tile's floorplan script gained the grade's pin
  branch and the checks' makefiles their parameters.
- ``record`` passed for all three 1.0 GHz configurations.
- The committed tile views (``views/``) and the grade tile's (``views/1200``) equal byte for byte the ones this
  run wrote, and both tops' ``rebuilt`` checks passed.
- The six layout pictures that the run drew (``doc/images``) have the pixels of the committed ones
  (``magick compare -metric AE`` gave 0 for each); only their time stamps differ, and the committed files
  were kept.
- For later comparison, the grade's routed files: tile e7c56768ec01e861, 8de32440ed3cafe5; top
  46850bc9b559ef69, f208d8e43a64464b.

Not checked
-----------

As in the earlier clean runs, drc read a sample of windows and the SRAM's timing and power rest on its
typical view. The 1.0 GHz benches were simulated at 1.0 and 2.0 ns, the grade's at 0.833 and 2.0 ns (its
top's ``ahb`` run at 2.02 ns); the other clock pairs run on the RTL in ``make clock-ratios``.
