Releases
========

Release 1.0 of Gokarna-DM is the block as first built and frozen. Each later
release is built beside the earlier ones, which keep their configurations,
builds and figures, and each is signed off in configurations of its own.
Figures come from the clean ``make signoff`` run of commit d7286e3
(`runs/signoff-clean-6.rst <../runs/signoff-clean-6.rst>`__) unless they name
another run. In that run both levels of release 1.0 were rebuilt from RTL to
GDS and signed off whole, and the ECO of release 1.1 was made on that top and
signed off. Both levels of the 1200 MHz grade, of the power-recovered block and
of the spare-cell base were built from RTL to GDS and signed off whole, and the
metal-only ECO of release 1.4 was made on that base and signed off. The routed
DEF and SPEF of releases 1.0 to 1.3 are byte-equal to those of the fifth clean
run. The clean run of commit 3bf8697 (`runs/signoff-clean-7.rst
<../runs/signoff-clean-7.rst>`__) rebuilt releases 1.0 to 1.4 with byte-equal DEF
and SPEF and unchanged recorded figures, and built and signed off release 1.5.
The clean run of commit c48126c (`runs/signoff-clean-8.rst
<../runs/signoff-clean-8.rst>`__), on a new machine, rebuilt releases 1.0 to 1.5
with unchanged recorded figures, release 1.5's DEF and SPEF byte-equal and every
layout picture equal pixel for pixel, and built and signed off release 1.6.

Sign-off figures are those of ``signoff run`` at each level. The top's sign-off
times the tiles by their Liberty views, and the flat timing script
(``checks/flat_timing.tcl``) times the top and all eight tiles together. The
README's targets table gives each target against its result in every release.

Release 1.0
-----------

The 1.0 GHz figures of release 1.0 equal those of the earlier clean runs
(`runs/signoff-clean-1.rst <../runs/signoff-clean-1.rst>`__ to
`runs/signoff-clean-3.rst <../runs/signoff-clean-3.rst>`__). Release 1.1 differs
from them only where `Release 1.1`_ says.

.. figure:: images/gokarna_dm.png
   :alt: gokarna_dm, routed

   gokarna_dm, release 1.0, routed

The block holds about 180,100 placed cells (eight tiles of 22,088 and the top's
3,438, taps and fill left out) against the 204,000 first planned, with
``CANDIDATES`` at its maximum of 8, and the plan was corrected to that size. The
top's own logic is far below its planned 12,000 cells, because the library lives
in the two SRAMs rather than in flops and the selection compares only eight
candidates, so most of its placed cells are buffers on the spine. The locked
cell limits (48,000 for the tile, 24,000 for the top) are ceilings at twice
these estimates. No logic was added or removed to move a count.

Release 1.1
-----------

Release 1.1 adds RSTDET at bit 4 of ``STATUS``, a flag that a compute reset sets
and that stays set until software writes 1 to it. Software that polls
``STATUS`` slowly thus still learns of a short compute reset (`interface.rst
<interface.rst>`__, Sticky compute-reset flag). The frozen sources stay as they
are. The change is two patches in ``eco/``, applied to a copy under
``build/eco/src``. ``make eco`` synthesizes the patched top, copies into the
routed 1.0 top only the gates that it lacks (its cones cut at nets proved
equal), places and routes them incrementally, and signs the result off as
``gokarna_dm-eco`` (`signoff/gokarna_dm_eco.toml
<../signoff/gokarna_dm_eco.toml>`__) against the 1.0 top as its frozen start.
The run record is `runs/eco-1.rst <../runs/eco-1.rst>`__. The bench patch checks
RSTDET in every ``STATUS`` read and runs RSTDET's own cases at the end of the
``creset`` run, so sign-off's bench, its gate-level simulation and the release
bars count them on the ECO's netlists.

.. figure:: images/gokarna_dm_eco_patch.png
   :alt: the ECO's cells in the SRAM bay, outlined

   The ECO's cells in the SRAM bay, outlined

.. list-table:: ECO figures, from runs/signoff-clean-3.rst
   :header-rows: 1
   :widths: 34 22 20 24

   * - figure
     - goal
     - release 1.0
     - release 1.1
   * - cells added, removed, resized, moved
     - at most 40 added, none moved
     - -
     - 9, 1, 0, 0
   * - nets rerouted
     - -
     - -
     - 24
   * - ports, pins, pin order, outline, clock tree, placement, M8-M9
     - unchanged
     - -
     - unchanged (frozen, 10 of 10)
   * - worst setup at SS, func
     - at least 0
     - +99.7 ps
     - +99.7 ps
   * - worst hold at FF, func
     - at least 0
     - +11.96 ps
     - +11.96 ps
   * - fabric clock setup at SS, FF
     - at least 0
     - +305.0, +607.2 ps
     - +266.4, +586.0 ps
   * - fabric clock hold at SS, FF
     - at least 0
     - +36.7, +12.0 ps
     - +36.7, +12.0 ps
   * - static drop, top
     - at most 1.5%
     - 1.07%
     - 1.07%
   * - flat timing, setup and hold
     - at least 0
     - +34.7, +8.0 ps
     - +34.7, +8.0 ps
   * - paths between the clocks
     - each under its bound
     - 62
     - 62
   * - scan chains
     - within 5%
     - 2100 to 2172 (3.43%)
     - 2100 to 2173 (3.48%)
   * - coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 100%, 28 and 20
     - 100%, 28 and 20

The read of ``STATUS`` bit 4 passes one more gate, so the AHB-Lite outputs of
release 1.1 have +242.7 ps of setup slack at SS against release 1.0's +282.5 ps,
and its AHB-Lite inputs +494.4 ps against +494.2 ps
(`runs/signoff-clean-2.rst <../runs/signoff-clean-2.rst>`__).

Release 1.2, the 1200 MHz grade
-------------------------------

Release 1.2 is the function of release 1.1 (the frozen RTL with
``eco/rtl.patch``) at a compute clock of 833 ps, with the fabric clock at
500 MHz and every other limit of the 1.0 GHz block. These are the port budgets
in absolute time, outlines, pins and pin order, tile placement and channels,
Vt, power, gating, IR, layer and scan limits, and a latency of 49 cycles. A chip
can therefore take either grade. The 1.0 GHz block stays as released and
buildable. The grade is built beside it (``make grade-signoff``) in
``build/tile_1200`` and ``build/top_1200``, and signed off as ``dm_tile_1200``
and ``gokarna_dm_1200`` (`signoff/dm_tile_1200.toml
<../signoff/dm_tile_1200.toml>`__, `signoff/gokarna_dm_1200.toml
<../signoff/gokarna_dm_1200.toml>`__), each including the locked limits of its
name. Its constraints are generated from the 1.0 GHz files with the compute
period changed (``flow/grade/grade_sdc.sh``), and ``make grade-sdc-check`` fails
on a stale copy. The grade tile keeps the module name ``dm_tile``. Its views are
committed in ``views/1200``, and the grade top reads them.

.. figure:: images/gokarna_dm_1200.png
   :alt: gokarna_dm at 1200 MHz, routed

   gokarna_dm at 1200 MHz, routed

The plan (`plan.rst <plan.rst>`__, 1200 MHz speed grade) started from release
1.0's layouts timed at 833 ps (``make grade-baseline``). There the tile was
132.3 ps short after routing and the top 28.8 ps short. Its first measure,
synthesis of both levels for 833 ps with the flow otherwise unchanged, closed
both (`runs/grade-1.rst <../runs/grade-1.rst>`__). The placed tile was 32.6 ps
short, within the 5% allowed before the tree, and the repairs after the tree and
on the routed database closed it. The other measures (Vt policy, useful skew,
datapath placement, retiming) were not needed and were not tried, and no
retiming patch exists. The tile's floorplan takes every signal pin from release
1.0's abstract, so the grade's tile and top have release 1.0's footprint and
pins.

The grade holds about 188,300 placed cells (eight tiles of 23,100 and the top's
3,508), since synthesis for 833 ps built more cells (20,882 against 20,086 in
the tile).

The grade's sign-off runs the locked benches at 0.833 ns with their twelve runs,
gate-level simulation, coverage and mutants. At 0.833 and 2.0 ns the top bench's
``ahb`` run missed a control mutant of the crossing channel's arbitration (the
handshake dropped from the link's ``free`` term) that it catches at 1.0 and
2.0 ns. The catch depends on the phase between the clocks. The grade's
configuration therefore runs ``ahb`` at a fabric clock of 2.02 ns (1% slower
than its limit) and the other eleven runs at 2.0 ns, and then catches 28 of 30
and 20 of 20, as release 1.1 does. Goals in both grade configurations hold those
bars.

Release 1.3, power recovered
----------------------------

Release 1.3 is release 1.1 (the frozen RTL with ``eco/rtl.patch``) at 1.0 GHz
with its full-load power cut by at least 10%, and every limit of the 1.0 GHz
block kept. These are the clocks and uncertainties, port budgets, outlines, pins
and pin order, tile placement and channels, Vt, gating, IR, layer and scan
limits, ``CANDIDATES`` 8 and a latency of 49 cycles. Releases 1.0 to 1.2 stay as
they are. Release 1.3 is built beside them (``make lp-signoff``) in
``build/tile_lp`` and ``build/top_lp``, and signed off as ``dm_tile_lp`` and
``gokarna_dm_lp`` (`signoff/dm_tile_lp.toml <../signoff/dm_tile_lp.toml>`__,
`signoff/gokarna_dm_lp.toml <../signoff/gokarna_dm_lp.toml>`__), each including
the locked limits of its name. The tile keeps the module name ``dm_tile``. Its
views are committed in ``views/lp``, and the top reads them. The power goals are
sign-off's ``power_mw`` at TT on the locked workload runs: the tile at most
11.86 mW and the top at most 107.0 mW, 10% under release 1.1. The result is
11.2% under release 1.1 in the tile and 16.5% at the top.

.. figure:: images/gokarna_dm_lp.png
   :alt: gokarna_dm, power recovered, routed

   gokarna_dm, power recovered, routed

The plan (`plan.rst <plan.rst>`__, Power recovery) started from sign-off's
instance power of release 1.1 (``checks/power_breakdown.py``). In the tile the
flops gave 48%, four fifths of it at their clock pins, and the 236 BUFx12 leaf
drivers 20%. In the top the two library memories gave 8.3 of the top's own
10.5 mW, because their clocks ran in every cycle while their enables were high
in under 1% of them. The first attempt (`runs/lp-1.rst <../runs/lp-1.rst>`__)
met both goals with four flow measures in the tile and one RTL patch at the
top:

- the tile synthesized and laid out with RVT named first, so that only late
  paths take LVT or SLVT, and ``repair_timing -recover_power`` after the tree's
  repair giving spare slack back;
- the tile's tree built as in release 1.1, then each leaf driver resized from
  BUFx12 LVT to BUFx4 RVT, which keeps the tree's shape (0.95 mW saved, where
  trees built from smaller or RVT cells had more leaves and saved 0.1 to
  0.5 mW);
- the tile's 49 clock gates in RVT (0.16 mW);
- ``lp/rtl.patch``, applied after ``eco/rtl.patch``, which puts a clock gate on
  each port of both library memories, enabled by that port's enable (8.05 mW
  at the top).

The bench, test data and both ECO patches are unchanged, and the patched top
passes the locked bench at latency 49 with coverage at 100% and mutants at 28 of
30 and 20 of 20. The energy hold of the plan's measure 7 was not needed and was
not tried.

Release 1.3 holds about 187,800 placed cells (eight tiles of 22,957 and the
top's 4,129). Its tile synthesized to 20,597 cells with RVT named first, and its
top gained hold and tree buffers around the memories' clock gates.

.. list-table:: Power at TT in mW, from runs/lp-1.rst
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - release 1.1
     - release 1.3
   * - tile, sign-off (``test=vectors``)
     - 13.183
     - 11.705
   * - tile: flops, logic, tree, gates
     - 6.335, 3.191, 2.667, 0.469
     - 6.016, 3.071, 1.706, 0.334
   * - top, sign-off (``test=workload``, tiles at their own runs' power)
     - 118.925
     - 99.245
   * - top: library memories (Liberty and fixed share), top's own cells
     - 11.33, 2.14
     - 3.28, 2.33
   * - standard cells at full load (``make power-ratios``)
     - 114.61
     - 102.18
   * - sequential, combinational, clock
     - 55.50, 31.61, 27.49
     - 52.88, 30.93, 18.37
   * - leakage of the standard cells at TT, at SS (``make lp-leakage``)
     - 0.354, 2.910
     - 0.229, 1.703

The sign-off rows equal the figures recorded in ``runs/signoff.csv``, with which
the ``record`` check of the clean run compared them.

Release 1.4, ID register on spare cells
---------------------------------------

Release 1.4 is release 1.3 with a read-only ``ID`` register at 0x014 (DESIGN
0x444D, MAJOR 1, MINOR 4), made as a metal-only ECO. Releases 1.0 to 1.3 answer
ERROR at that address. The base is release 1.3 laid out again with spare cells
at both levels (``make spare-signoff``, in ``build/tile_spare`` and
``build/top_spare``, tile views in ``views/spare``), signed off as
``dm_tile_spare`` and ``gokarna_dm_spare`` with every limit and goal of release
1.3 (`signoff/dm_tile_spare.toml <../signoff/dm_tile_spare.toml>`__,
`signoff/gokarna_dm_spare.toml <../signoff/gokarna_dm_spare.toml>`__). The ECO
on the base's routed top is ``gokarna_dm_spare-eco``
(`signoff/gokarna_dm_spare_eco.toml <../signoff/gokarna_dm_spare_eco.toml>`__,
``make spare-eco-all``). Releases 1.0 to 1.3 keep their configurations, builds
and figures.

.. figure:: images/gokarna_dm_spare_eco.png
   :alt: gokarna_dm, release 1.4, routed

   gokarna_dm, release 1.4, routed

Spare kit (`plan.rst <plan.rst>`__, Spare cells). The tile has 12 islands of 15
RVT gates and two tie cells each (204 cells, 18.7 um2). The top has 16 islands
over its logic and 6 in its register block (LVT, 426 cells, 38.2 um2). The
islands are placed after global placement where the logic lies but off its hot
spots. Their inputs are tied low through each island's own tie cell and their
outputs left open, and they are don't-touch through every repair and fill. There
is no spare flop, so a change that needs state or a synchronizer needs the base
layers. ``checks/spares.py`` writes the map of each level's spares and checks
their ties and reach.

Specification first (`interface.rst <interface.rst>`__, ``ID``), then the bench,
then the RTL. The bench patch (``id/bench.patch``, after ``eco/bench.patch``)
adds an ``id`` run, also run at the end of the ``ahb`` run, whose list of
unmapped addresses loses 0x014, the one changed expectation. The RTL patch is
``id/rtl.patch``, after ``eco/rtl.patch`` and ``lp/rtl.patch``. The base keeps
the locked bench.

The ECO (``flow/spare/metal_eco.tcl`` with ``id/eco.patch.tsv``) maps 22 gates
onto the nearest free spares of their kinds. Each bit that can read 1 is an
AO21 whose A2 sits on its island's tie-high or tie-low net. Every other routed
net is held as fixed special wiring while the 53 nets of the change are routed.
Sign-off's frozen check passes with ``base_layers`` kept, with no cell added,
removed, resized or moved and M8, V8 and M9 unchanged, and equivalence passes
against the patched RTL's own synthesis.

The link sweep now also runs with a compute reset over every ``hclk`` edge of a
handshake (``make link-reset-sweep``, 6,592 to 7,564 points a pair at the six
clock pairs, all pass on release 1.3's link), and fails three links with faults
planted by hand (``make link-reset-sweep-faults``). It found no fault in the
design, so the base has no RTL patch of its own.

.. list-table:: Figures of releases 1.1, 1.3 and 1.4, from runs/signoff-clean-6.rst
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - release 1.1
     - release 1.3
     - base of 1.4
     - release 1.4 (ECO)
   * - tile: cells placed, spare and tie cells, their area
     - -
     - 22,957, -, -
     - 23,220, 204, 18.7 um2
     - the base's
   * - tile: utilization, power at TT, leakage at TT
     - -
     - 57.96%, 11.705 mW, 0.0228 mW
     - 58.38%, 11.692 mW, 0.0213 mW (spares 0.02 uW)
     - the base's
   * - tile: setup at SS, hold at FF, static drop
     - -
     - +45.4 ps, +8.4 ps, 0.14%
     - +44.3 ps, +7.7 ps, 0.15%
     - the base's
   * - top: cells placed, spare and tie cells, their area
     - -
     - 4,129, -, -
     - 4,507, 426, 38.2 um2
     - 4,507; of the 426, 22 spare gates used, 360 unused and 44 tie cells
   * - top: power at TT, std-cell leakage at TT
     - 118.925 mW, 0.354 mW
     - 99.245 mW, 0.229 mW
     - 99.163 mW, 0.215 mW (spares 0.37 uW)
     - 99.163 mW
   * - top: ``clk`` setup at SS, hold at FF
     - +99.7, +12.0 ps
     - +94.9, +13.1 ps
     - +72.0, +12.2 ps
     - +72.0, +12.2 ps
   * - ``hclk`` setup at SS and FF
     - +266.4, +586.0 ps
     - +162.9, +513.4 ps
     - +165.7, +539.0 ps
     - +100.4, +503.9 ps
   * - ``hclk`` hold at SS and FF
     - +36.7, +12.0 ps
     - +39.4, +14.2 ps
     - +39.6, +15.1 ps
     - +39.6, +15.1 ps
   * - AHB-Lite inputs and outputs, setup at SS
     - +494.4, +242.7 ps (``runs/signoff-clean-2.rst``)
     - +160.1, +136.8 ps
     - +313.5, +146.7 ps
     - +313.5, +77.2 ps
   * - hold buffers at the top
     - 577
     - 1,302
     - 1,323
     - 1,323
   * - flat setup at SS, hold at FF
     - +34.7, +8.0 ps
     - +35.8, +6.9 ps
     - +39.7, +8.1 ps
     - +39.7, +8.1 ps
   * - SLVT share: tile, top, block
     - 12.9% (tile)
     - 11.0%, 1.6%, 10.8%
     - 9.8%, 3.6%, 9.6%
     - the base's
   * - idle, quarter load, shift
     - 4.9%, 30.6%, -
     - 4.3%, 30.3%, 15.5%
     - 4.3%, 30.3%, 15.5%
     - the base's
   * - static drop at the top
     - 1.07%
     - 0.95%
     - 0.95%
     - 0.95%
   * - cells added, removed, resized, moved; nets rerouted
     - -
     - -
     - -
     - 0, 0, 0, 0; 53
   * - GDS layers changed against the base
     - -
     - -
     - -
     - M1 to M5, V1 to V4 (``make spare-eco-masks``)

The tile's 204 cells are 180 gates (12 islands of 15) and 24 tie cells. The
top's 426 are 382 gates (16 islands of 16 and 6 of 21) and 44 tie cells. The
spare map of the ECO's top (``spares.tsv``, written by ``checks/spares.py``)
lists 22 gates as used by the ``ID`` register and 360 as unused.

The ECO spent 65 ps of the base's ``hclk`` setup slack at SS and 69.5 ps at the
AHB-Lite outputs, on the path through the mapped OR2, the base's error and
enable logic, the AND2 on the read enable and the AO21 of each bit that can read
1. The base left +165.7 and +146.7 ps, and +100.4 and +77.2 ps are left, so one
more change of that size, a few kit gates on a read or response path, fits in
metal alone. Hold is unchanged, since wiring spares into a path only adds
delay. Taking each memory's clock gate one buffer nearer the root moved the
write gates' clock from 148 to 93 to 95 ps and the read gates' from 521 to
504 ps at SS. The AHB-Lite inputs have 153 ps more than in release 1.3, but the
hold buffers stay at release 1.3's count. The two corrections of
`runs/spare-1.rst <../runs/spare-1.rst>`__ added 127, and the rest stand on the
memories' inputs and the top's flops as in release 1.3. The attempts and their
figures are in `runs/spare-1.rst <../runs/spare-1.rst>`__.

Release 1.5, six candidates
---------------------------

Release 1.5 is release 1.4 with six candidates (``CANDIDATES`` = 6) for the
DSP's lower line-rate products, on release 1.4's base tile reused unchanged as
a hard macro, in a top of two rows of three tiles, 374.760 x 126.360 um
(`plan.rst <plan.rst>`__, Six-candidate derivative). It is signed off as
``gokarna_dm6`` (`signoff/gokarna_dm6.toml <../signoff/gokarna_dm6.toml>`__,
``make dm6-all``, in ``build/top_dm6``) with every limit and goal of
``gokarna_dm_spare`` but the outline and the full-load power goal, which are
47,354.7 um2 and 80.2 mW. Releases 1.0 to 1.4 keep their configurations,
builds and figures. Figures are from the working build of `runs/dm6-1.rst
<../runs/dm6-1.rst>`__, whose DEF, SPEF and recorded figures the clean run of
`runs/signoff-clean-7.rst <../runs/signoff-clean-7.rst>`__ reproduced.

.. figure:: images/gokarna_dm6.png
   :alt: gokarna_dm, release 1.5, routed

   gokarna_dm, release 1.5, routed

Specification first (`interface.rst <interface.rst>`__, Six-candidate
derivative), then the bench patch (``dm6/bench.patch``: the bench's own count,
the scan ports' width and ``ID`` 0x444D0615), then the RTL patch
(``dm6/rtl.patch``: the default ``CANDIDATES`` 6, scan ports two per tile, the
``ID`` value with each release bit an AO21 of the kit between two ties of its
own). The selection RTL is as frozen, so the floorplan places tiles 0, 1, 2 in
the upper row and 4, 5, 3 in the lower, from ``dm6/tiles.tsv``, which the
floorplan, grid and scan-pin scripts and the floorplan check read.
``make select6`` tests the top's selection with stand-in tiles against the
model over every enable mask with equal energies on every pair of tiles, and
fails on a column pairing of c and c + 3.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4 (base)
     - release 1.5
   * - die area
     - 62,748.4 um2
     - 47,354.7 um2
   * - power at TT, workload run
     - 99.163 mW
     - 75.144 mW
   * - setup at SS, hold at FF, top
     - +72.0, +12.2 ps
     - +108.7, +7.1 ps
   * - flat timing, setup at SS and hold at FF
     - +39.7, +8.1 ps
     - +39.7, +8.1 ps over six tiles
   * - ``hclk`` paths, setup at SS and FF (AHB-Lite outputs included)
     - +146.7, +529.6 ps
     - +324.8, +615.1 ps
   * - ``hclk`` paths, hold at SS and FF
     - +40.6, +15.2 ps
     - +28.9, +8.5 ps
   * - ports at SS: index, results, AHB-Lite in and out
     - +229.8, +194.9, +313.5, +146.7 ps
     - +263.1, +242.9, +588.5, +324.8 ps
   * - hold buffers
     - 1,323
     - 219
   * - top's placed cells; spare and tie cells
     - 4,507; 426 (38.2 um2)
     - 3,189; 354 (31.8 um2)
   * - SLVT share: top, block
     - 3.6%, 9.6%
     - 2.4%, 9.6%
   * - idle and quarter-load power
     - 4.3%, 30.3%
     - 4.4%, 29.9%
   * - shift power
     - 15.5%
     - 15.4%
   * - static IR drop at the top
     - 0.95%
     - 0.91%, on its own bumps
   * - scan chains
     - 16, 2,100 to 2,173 flops (3.48%)
     - 12, 2,111 to 2,173 flops (2.94%)
   * - latency, throughput, coverage
     - 49 cycles, 100%, 100%
     - the same
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20 (open)

Hold buffers. ``make hold-groups`` counted release 1.4's 1,323 by endpoint
group. The top's registers behind the tiles' outputs took 518, because the base
tile's views spread its clock more than release 1.0's and the top's registers
capture after the tile's outputs change at FF, and most of them were the hold
repair's padding of ends that pass narrowly. The memories' write ports took
405, because the smallest clock gate drove the memory's clock pin late. The
derivative gives each memory gate the drive of an ICGx8DC, takes each write gate
to the first net of the ``hclk`` tree, puts two buffers in front of each tile's
clock pin once the tree stands, and pads no end that meets its hold margin. The
count came to 219 against 577 in release 1.1. The rest answer the memory's
50 ps hold against ``hwdata`` and the feeder's address flops, the index inputs'
margin for the flat check, and scan neighbours on different branches.

Release 1.6, single-port library memories
-----------------------------------------

Release 1.6 is release 1.4 with each library copy in one single-port
``fakeram7_256x32`` on ``clk``, for products whose memory offering has no
two-port memories, on release 1.4's base tile reused unchanged as a hard macro,
in release 1.4's outline and pins (`plan.rst <plan.rst>`__, Single-port
derivative). It is signed off as ``gokarna_dm_sp`` (`signoff/gokarna_dm_sp.toml
<../signoff/gokarna_dm_sp.toml>`__, ``make sp-all``, in ``build/top_sp``) with
every limit and goal of ``gokarna_dm_spare``. Releases 1.0 to 1.5 keep their
configurations, builds and figures. Figures are from the working build of
`runs/sp-2.rst <../runs/sp-2.rst>`__, whose sign-off made the record, and came
out the same in the clean run of commit c48126c (`runs/signoff-clean-8.rst
<../runs/signoff-clean-8.rst>`__).

.. figure:: images/gokarna_dm_sp.png
   :alt: gokarna_dm, release 1.6, routed

   gokarna_dm, release 1.6, routed

Specification first (`interface.rst <interface.rst>`__, Single-port derivative),
then the bench patch (``sp/bench.patch``: a library write needs the compute
domain, the commit's 20 ``clk`` cycles where the bench times it, ``ID``
0x444D0016, and the R22 case in the ahb run), then the RTL patch
(``sp/rtl.patch``: the memory wrapper, library writes through the holding
register and the channel, the feeder's two reads per entry, ``ID`` with each
release bit between two ties of its own) and the memory's model
(``sim/fakeram7_256x32.sv``). One setting (``flow/top/memories.tsv`` and
``MEMORY``) names the memory's master, clock pins, Liberty, LEF and model for
every script and check, and releases 1.0 to 1.5 rebuilt with byte-equal routed
DEF and SPEF. ``make sp-link-sweep`` swept a compute reset over every edge of
the link's handshakes, library writes included, at six clock pairs (52,596
points).

.. list-table:: Release 1.6 against release 1.4
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4 (base)
     - release 1.6
   * - die area
     - 62,748.4 um2
     - 62,748.4 um2
   * - power at TT, workload run
     - 99.163 mW
     - 98.943 mW
   * - setup at SS, hold at FF, top
     - +72.0, +12.2 ps
     - +87.3, +9.7 ps (shift mode +8.6 ps)
   * - flat timing, setup at SS and hold at FF
     - +39.7, +8.1 ps
     - +39.7, +8.1 ps
   * - ports at SS: index, results, AHB-Lite in and out
     - +229.8, +194.9, +313.5, +146.7 ps
     - +248.2, +211.9, +623.7, +374.0 ps
   * - hold buffers
     - 1,323
     - 244
   * - top's placed cells; spare and tie cells
     - 4,507; 426 (38.2 um2)
     - 3,657; 426 (38.2 um2)
   * - SLVT share: top, block
     - 3.6%, 9.6%
     - 2.7%, 9.6%
   * - idle and quarter-load power
     - 4.3%, 30.3%
     - 4.4%, 30.3%
   * - shift power
     - 15.5%
     - 15.5%
   * - static IR drop at the top
     - 0.95%
     - 0.95%, on the same bumps
   * - scan chains
     - 16, 2,100 to 2,173 flops (3.48%)
     - 16, 2,104 to 2,139 flops (1.6%)
   * - library write, commit
     - no wait state; 12 ``clk`` cycles
     - 6 wait states, as a read; 20 ``clk`` cycles
   * - latency, throughput, coverage
     - 49 cycles, 100%, 100%
     - the same
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20

Hold buffers. The memory inputs, which took 474 of release 1.4's 1,323, took
none: each memory gate is an ICGx8DC near the root of the ``clk`` tree, so the
memory's clock comes well before the feeder's flops launch. The tiles' outputs
took none, as in release 1.5, behind two buffers in front of each tile's clock
pin and with no padding at ends that meet the margin. What remains is the index
inputs' margin for the flat check and the top's flops behind the tiles (143
together), ``hwdata`` into the holding register (53, two buffers a bit, since
those flops capture about 6 ps after the mean arrival that the budget counts
from), SI pins of chain neighbours (43) and AHB-Lite inputs (5).

Channel mend
------------

A fabric reset that cut a channel operation while the compute domain was still
running it left the channel one reply behind for good. Out of reset the link
took the low synchronized ack as idle and started its read-back, and the cut
operation's late ack answered it. Every later bus operation then got the answer
of the one before, so a later commit could clear PENDING before it had run and
COPY could name the wrong copy. The link also reloaded its holding register at
every edge while it was in reset, where the feeder could still copy it.

The mend is a flush handshake (`plan.rst <plan.rst>`__, Crossing channel). The
link resets with ``flush`` high and is free again only after the compute domain,
idle with its synchronized req low, has answered ``flushed`` and dropped it
again, and it never loads its holding register in reset or during the flush.
``chan/rtl.patch`` mends the link and feeder of releases 1.0 to 1.5, and
``chan/sp.patch`` those of release 1.6. ``chan/bench.patch`` extends the top
bench's ``freset`` run with 30 cuts by the shortest fabric reset and with the
read-back's exact edges after the flush, which the interface now gives. The
frozen sources and the released patches are unchanged, and each mended
configuration takes the patches after its own chain.

.. list-table:: Releases and the mend
   :header-rows: 1
   :widths: 18 34 48

   * - release
     - configuration
     - state
   * - 1.0, 1.1, 1.3
     - ``gokarna_dm``, ``gokarna_dm-eco``, ``gokarna_dm_lp``
     - not rebuilt, carry the defect; release 1.4 replaces them
   * - 1.2
     - ``gokarna_dm_1200``
     - top laid out again from release 1.1's sources with the mend
   * - 1.4
     - ``gokarna_dm_spare``
     - top laid out again from release 1.4's sources (the ``ID`` register of
       ``id/rtl.patch``) with the mend, on the same tile
   * - 1.5
     - ``gokarna_dm6``
     - top laid out again with the mend
   * - 1.6
     - ``gokarna_dm_sp``
     - top laid out again with the mend; its route ECO without release 1.4's
       extra hold margin on the index inputs (`runs/sp-3.rst
       <../runs/sp-3.rst>`__)

The spare kit holds no flop, so the mend could not be made as a metal-only ECO
on release 1.4's routed top. Its ECO (``flow/spare/metal_eco.tcl``,
``id/eco.patch.tsv``, ``signoff/gokarna_dm_spare_eco.toml``, ``make
spare-eco-all``) runs at commit ea5677c and stays in the tree outside the build
and CI. The tiles are unchanged. The crossing constraints take every
``dm_sync`` of the link and feeder by one pattern, which finds the same cells in
the designs before the mend, and release 1.0's routed DEF and SPEF came out
byte-equal to those of `runs/signoff-clean-8.rst <../runs/signoff-clean-8.rst>`__.
The first layouts and the mutants that led to the bench patch are in
`runs/chan-1.rst <../runs/chan-1.rst>`__, release 1.6's hold buffers in
`runs/sp-3.rst <../runs/sp-3.rst>`__, and the release bars of the mended tops
in `runs/release-9.rst <../runs/release-9.rst>`__.

Release commits
---------------

Each release is named by its commit on main, as the README's table of releases
gives it. Commit 6b2e17d holds the sources of the first clean run with the
figures that it recorded, and commit 471af45 those of the second with the ECO's
recorded figures. The commits after each change documents and run records only,
except the benches. From commit eba63f0 the top's bench draws the fabric clock
at its own period and runs RSTDET's cases inside ``creset``, and commit 0ed755b
adds held accesses against a compute reset (`runs/clock-ratios-1.rst
<../runs/clock-ratios-1.rst>`__). No RTL, constraint, layout script or view
changed with them. The third clean run, from 0ed755b, rebuilt every level with
the same figures (sign-off's ``record`` check passed at each level), the tile's
views equal the committed ones byte for byte, and the layout pictures have the
same pixels. The tops' files could not be compared byte for byte with the builds
of 471af45, which are gone, but their figures and pictures were. The layouts and
views of release 1.1 stand as released at 471af45.

Release 1.2 is commit c18da8b, whose sources the fourth clean run built and
whose ``runs/signoff.csv`` holds the grade's recorded figures. The commits after
it change documents and run records only. That run rebuilt releases 1.0 and 1.1
with routed files equal byte for byte to those of the third. Release 1.3 is
commit 84b1d1d, whose sources the fifth clean run built and whose
``runs/signoff.csv`` holds its recorded figures. That run rebuilt releases 1.0
to 1.2 with routed files equal byte for byte to those of the fourth. Release 1.4
is commit d7286e3, whose sources the sixth clean run built. That run rebuilt
releases 1.0 to 1.3 with routed DEF and SPEF equal byte for byte to those of the
fifth, and the figures of the README and of this document come from it.
Release 1.5 is commit 3bf8697, whose sources the seventh clean run built; it
is not signed off (its mutants goal is open). Release 1.6 is commit c48126c,
whose sources the eighth clean run built on a new machine; the builds of the
seventh were gone, so the routed files of releases 1.0 to 1.4 were compared by
their recorded figures and layout pictures, and release 1.5's DEF and SPEF by
the digests that the seventh run's record gives. The channel mend (`Channel
mend`_) changed the sources of releases 1.2, 1.4, 1.5 and 1.6 from commit
11146ba. The mended releases are commit 0156067: the ninth clean run built
ba50bed, whose layouts of releases 1.0, 1.1 and 1.3 and of the tiles have DEF
and SPEF equal byte for byte to those of the eighth, and 0156067 changed only
release 1.6's route ECO (`runs/sp-3.rst <../runs/sp-3.rst>`__, `runs/release-9.rst
<../runs/release-9.rst>`__). The commits after 0156067 change documents and run
records only.

Hand-off views
--------------

``make handoff`` writes seven folders, one for each release:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - folder
     - content
   * - ``build/handoff-1.0/``
     - release 1.0
   * - ``build/handoff/``
     - release 1.1, the ECO top with release 1.0's tile
   * - ``build/handoff-1.2/``
     - release 1.2, the 1200 MHz grade
   * - ``build/handoff-1.3/``
     - release 1.3
   * - ``build/handoff-1.4/``
     - release 1.4 with the channel mend, top and tile
   * - ``build/handoff-1.5/``
     - release 1.5, the six-candidate top with the base's tile
   * - ``build/handoff-1.6/``
     - release 1.6, the single-port top with the base's tile

Each folder holds, for each level, the GDS, the LEF abstract, Liberty views at
SS, TT and FF (each written in a session of its own with no port drivers), the
routed netlist with its scan flops and lockups, and the SPEF and the effective
SDC of each mode and corner that sign-off read, with a ``SHA256SUMS`` manifest.
``build/handoff/changed-from-1.0.txt`` lists the files that release 1.1 changed:
the top's GDS, netlist, three Liberty views and three extractions. The hand-offs
of releases 1.4, 1.5 and 1.6 add each level's spare map (``spares.tsv``, with
the release bits of releases 1.5 and 1.6). The table of files is in `integration.rst
<integration.rst>`__, which also says what differs between the grades and what
releases 1.3 and 1.4 change. The tile's abstract and Liberty views are also
committed in ``views/`` (1.0 GHz), ``views/1200`` (the grade), ``views/lp``
(release 1.3) and ``views/spare`` (release 1.4), from which the tops' flows read
them.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make ci``
     - the test command: model test, benches, coverage and mutants of both
       levels, the ECO's patches and its function checks, the benches at other
       clock ratios and their faulty copies, the tile through global placement
       with its equivalence and early sign-off, the top through global
       placement with its early sign-off, the floorplan and scan check, the
       four-state reset check and the project's check scripts; for the 1200 MHz
       grade its constraints check and check scripts, the function checks of
       both levels and both levels placed with their early sign-off; the fabric
       link's sweep and its faulty links; for release 1.3 its patched sources,
       check scripts, the function checks of both levels and both levels placed
       with their early sign-off; for release 1.4 the ID patches and the bench's
       failure on release 1.3, the function checks of both levels, both levels
       placed with their spare islands and early sign-off, the spare check's
       cases, and the link sweep with a compute reset and its faulty links; for release 1.5 its patches and the
       bench's failure on release 1.4, its function checks, the selection test
       on its sources, its top placed with its early sign-off and its spare
       budget; for release 1.6 its patches and the bench's failure on release
       1.4, its generated constraints, its function checks, the link sweep with
       library writes and its write-path faults, its top placed with its early
       sign-off and its spare budget; and the fabric-reset sweep of the mended
       channel with its run before the mend
   * - ``make signoff``
     - every level of release 1.0 from a clean checkout to GDS, the tile's
       views, both whole sign-offs and the project's scripts; then, side by
       side in four streams, the ECO of release 1.1 with its whole sign-off
       and scripts followed by both levels of the 1200 MHz grade, both levels
       of release 1.3 with their whole sign-offs, scripts and footprint checks,
       and both levels of release 1.4 with their whole sign-offs, scripts,
       spare maps and footprint checks, with release 1.4's tile built before
       the streams and
       release 1.5 after release 1.3, and release 1.6 in a stream of its own;
       then the leakage at SS of releases 1.1 and 1.3 and release 1.6's
       footprint against release 1.4
   * - ``make release``
     - the release bars of all eleven configurations on the build that ``make
       signoff`` left, in four streams
   * - ``make dm6-all``, ``make dm6-final``, ``make dm6-signoff``
     - release 1.5: the top from release 1.4's sources with the ``dm6/``
       patches to GDS on the base tile, its whole sign-off, ``make dm6-checks``
       and its views; or the layout or the sign-off alone
   * - ``make dm6-checks``
     - the project's scripts on release 1.5 (netlist shape, chains, Vt, spare
       budget and map with the release bits, floorplan on its placement table,
       crossings, port timing, flat timing over six tiles, four-state reset,
       power ratios, shift power, hold buffers by group), each with its bad case
   * - ``make dm6-src``, ``make dm6-bench``, ``make dm6-bench-before``
     - release 1.4's sources with the ``dm6/`` patches in
       ``build/top_dm6/src``; the twelve bench runs on them; the patched bench
       on release 1.4, which must fail
   * - ``make select6``, ``make select6-faults``
     - the six-candidate top's selection with stand-in tiles against the
       model (``SELECT6_SRC=build/top_dm6/src`` for release 1.5's sources), and
       the c + 3 pairing that it must catch
   * - ``make sp-all``, ``make sp-final``, ``make sp-signoff``
     - release 1.6: the top from release 1.4's sources with the ``sp/``
       patches to GDS on the base tile, its whole sign-off, ``make sp-checks``
       and its views; or the layout or the sign-off alone
   * - ``make sp-checks``, ``make sp-footprint``
     - the project's scripts on release 1.6 (netlist shape, chains, Vt, spare
       budget and map with the release bits, floorplan, crossings, port timing,
       flat timing, four-state reset, power ratios, shift power, hold buffers
       by group with the plan's ceilings), each with its bad case; its abstract
       against release 1.4's
   * - ``make sp-src``, ``make sp-bench``, ``make sp-bench-before``
     - release 1.4's sources with the ``sp/`` patches in ``build/top_sp/src``;
       the twelve bench runs on them with the memory's model; the patched bench
       on release 1.4, which must fail
   * - ``make sp-link-sweep``, ``make sp-link-sweep-faults``
     - release 1.6's link, feeder and memories under a compute reset at each
       ``hclk`` edge of every handshake, library writes included, at six clock
       pairs; and the four write-path faults that it must catch
   * - ``make memory-sdc``, ``make memory-sdc-check``
     - writes ``sdc/gokarna_dm_sp.sdc`` from ``sdc/gokarna_dm.sdc`` with the
       memory's name; checks that the committed file is what the generator
       gives
   * - ``make hold-groups``
     - the hold buffers of a routed top (``HOLD_TOP``) by endpoint group, with
       the worst and median path of each, at SS and FF, and the ceilings of
       ``HOLD_CEILINGS`` where a plan gives them
   * - ``make handoff``
     - the hand-off views of the seven releases under ``build/handoff-1.0/``,
       ``build/handoff/`` (1.1), ``build/handoff-1.2/``, ``build/handoff-1.3/``,
       ``build/handoff-1.4/``, ``build/handoff-1.5/`` and
       ``build/handoff-1.6/``
   * - ``make tile-final``, ``make top-final``, ``make eco``
     - one level from RTL to GDS, or the ECO on the routed top
   * - ``make tile-signoff``, ``make top-signoff``, ``make eco-signoff``
     - the whole sign-off of one level or of the ECO
   * - ``make eco-checks``, ``make eco-gates``
     - the project's scripts on the ECO layout, and the ``creset`` run with
       RSTDET's cases on its routed netlists
   * - ``make grade-signoff``
     - the 1200 MHz grade alone: both levels from RTL to GDS in
       ``build/tile_1200`` and ``build/top_1200``, the grade tile's views into
       ``views/1200``, both whole sign-offs, ``make grade-checks`` and ``make
       grade-footprint``
   * - ``make grade-checks``, ``make grade-footprint``
     - the project's scripts on the grade (tile gating, Vt, chains, flush and
       equivalence; top chains, Vt of each level and of the block, floorplan,
       crossings, port timing, flat timing, reset, power ratios at 0.833 ns,
       shift power), and the footprint and pins of both grade abstracts against
       release 1.0's
   * - ``make grade-baseline``
     - release 1.0's placed and routed layouts timed under the grade's
       constraints, the starting point of the grade's plan
   * - ``make grade-sdc``, ``make grade-sdc-check``, ``make grade-check-scripts``
     - the grade's constraints written from the 1.0 GHz files, checked against
       them, and the grade's checks on bad inputs
   * - ``make lp-signoff``
     - release 1.3 alone: both levels from RTL to GDS in ``build/tile_lp`` and
       ``build/top_lp``, the tile's views into ``views/lp``, both whole
       sign-offs, ``make lp-checks`` and ``make lp-footprint``
   * - ``make lp-checks``, ``make lp-footprint``, ``make lp-leakage``
     - the project's scripts on release 1.3 (as for the grade, power ratios at
       1.0 ns), the footprint and pins of both abstracts against release 1.0's,
       and leakage at SS of releases 1.1 and 1.3
   * - ``make lp-tile-stage-power``
     - the power of the placed tile and of the tile after its tree, on the
       vectors run simulated on each stage's netlist
   * - ``make spare-signoff``
     - release 1.4 alone: both levels from RTL to GDS with their spare islands
       in ``build/tile_spare`` and ``build/top_spare``, the tile's views into
       ``views/spare``, both whole sign-offs, ``make spare-checks``, the spare
       maps and ``make spare-footprint``
   * - ``make spare-src``, ``make grade-src``
     - the sources of release 1.4 (``build/top_spare/src``) and of the grade
       (``build/top_1200/src``) with ``chan/rtl.patch``
   * - ``make spare-maps``
     - the maps of each level's spares (``checks/spares.py``)
   * - ``make spare-eco-all``, ``make spare-eco``
     - the metal-only ECO of ``id/eco.patch.tsv`` that made release 1.4 up to
       commit ea5677c, which runs at that commit only (see `Channel mend`_)
   * - ``make id-src``, ``make id-bench``, ``make id-bench-before``
     - release 1.3's sources with the ID patches in ``build/spare_eco/src``; the
       bench's ``id`` and ``ahb`` runs on them; the ``id`` run on release 1.3,
       which must fail
   * - ``make link-reset-sweep``, ``make link-reset-sweep-faults``
     - release 1.3's fabric link with its feeder, a compute reset of 3, 4, 10
       and 40 clk edges asserted after every hclk edge of a handshake, 16 clock
       phases, the six clock pairs of ``make clock-ratios``; and the three
       faulty links that it must catch
   * - ``make gds-layers-check``, ``make spares-check-scripts``
     - the layer comparison and the spare check on good and bad cases
   * - ``make link-freset-sweep``, ``make link-freset-before``
     - the mended link and feeder of release 1.4 (those of releases 1.2 and
       1.5 are the same files) and of release 1.6 with its memories, the
       link's reset asserted after every ``hclk`` edge of each channel
       operation for 1, 2, 4 and 24 edges, 16 clock phases, at 2.0/2.0,
       1.6/2.0, 1.0/1.0 and 3.0/0.5 ns, each later operation checked for its
       own answer; and both as they were before the mend, which must fail
   * - ``make link-sweep``, ``make link-sweep-faults``
     - the fabric link of release 1.1 alone, a second request at every hclk
       edge around the close of a handshake, 16 clock phases, the six clock
       pairs of ``make clock-ratios``; and the two faulty links that it must
       catch
   * - ``make clock-ratios``
     - the top bench of release 1.1 and of the grade's mended sources at six
       ``clk``/``hclk`` pairs, of release 1.0 at two, and the tile's bench at
       three compute periods (189 runs, 27 s on 4 processes in
       `runs/chan-1.rst <../runs/chan-1.rst>`__)
   * - ``make clock-ratios-faults``
     - four faulty copies (a bench with ``hclk`` tied to the compute period,
       three faults of the RTL between the clocks), each of which must fail
       ``make clock-ratios``
   * - ``make clock-ratios-2to1``
     - the same RTL faults under release 1.1's bench as released, with ``hclk``
       at twice the compute period, reported caught or not

Results are written under ``build/``, which may be a link to a cache folder.

Open items and known weaknesses
-------------------------------

- The SRAM has a typical Liberty view only, so its timing (10% derate) and its
  power (1.5 mW each) are estimates, and so are the top's Liberty views on
  every SRAM path. A real memory must be checked against these views.
- Two mutants of the top survive (28 of 30 at every top). In releases 1.0 to
  1.4 they are the staging clock gate of tile 3 with its clock inverted, and
  the staging enable of tile 0 inverted in its hold path. Both load the same
  value into the active parameters at the commit, because the feeder never
  loads and commits a tile at one edge, so no output of the top changes. The
  tile's own testbench catches both. The bars are met (28 of 30 and 20 of 20).
  In release 1.6 the first of them survives alone (29 of 30, clean run of
  `runs/signoff-clean-8.rst <../runs/signoff-clean-8.rst>`__), for the same
  reason; the second is caught there.
- Sign-off's DRC reads a sample of windows (36 of the tile's 72, 130 of the
  top's 650). Markers of the rules that stock ASAP7 blocks also break are
  counted but not judged.
- No ATPG pattern set is made. The chains are flushed in simulation
  (``checks/scan_flush.py``) and shift power was measured with a random fill
  only.
- In the top's functional comparison the D pins of the 16 lockups in front of
  the tiles are held at 0 (``[[inserted]]`` in ``signoff/gokarna_dm.toml``),
  because the stitch feeds them from the top's own chain.
- The commit sweep (``+test=creset_sweep``) runs with no cell delays, so each
  synchronizer takes exactly two edges, and it sweeps swap commits only.
  Sign-off runs it at one phase between the clocks (1.0 and 2.0 ns). ``make
  clock-ratios`` runs it at five other clock pairs, where the phase walks, but
  not at gate level.
- The top bench counts the compute reset's crossing exactly for CRST, ABORTED,
  RSTDET and the responses of accesses. It accepts either value for a commit's
  completion, PENDING and COPY in the cycles before CRST rises, and for SYNCED
  and COPY while the read-back runs. Its sweeps read a fixed number of
  transfers (36 for the commit sweep, 40 for RSTDET), which bounds the CRST
  window that they can follow. At 0.833 ns the simulator's 1 ps step makes the
  compute period 0.834 ns.
- In release 1.0 a compute reset shorter than a few ``hclk`` cycles shows
  CRST = 1 in ``STATUS`` for only 4 or 5 reads, and leaves no lasting flag
  unless a commit was pending. Release 1.1 adds RSTDET for this. RSTDET still
  misses a compute reset whose CRST window lies wholly inside a fabric reset,
  since the fabric reset clears it, so software commits again after every
  fabric reset.
- The 1.0 GHz sign-offs run the benches at ``clk`` 1.0 ns and ``hclk`` 2.0 ns,
  the grade's at 0.833 and 2.0 ns (its ``ahb`` run at 2.02 ns). The other clock
  pairs of ``make clock-ratios`` are simulated on the RTL, not on the netlists.
- At 0.833 and 2.0 ns the top bench's ``ahb`` run misses the control mutant
  that drops the handshake from the crossing link's ``free`` term, and at
  2.02 ns it catches it. Swept by hand, the run catches it at some fabric
  periods and not at others (caught at 1.99, 2.02, 2.03 and 2.05 ns, missed at
  1.95, 2.0, 2.01, 2.04 and 2.06 ns), so the catch depends on the phase between
  the clocks. The locked bench has no run that sweeps an access over the
  handshake's closing edges. `runs/grade-1.rst <../runs/grade-1.rst>`__ has the
  sweep. The project's own ``make link-sweep`` (``tests/link/``) now drives the
  link alone and puts a second request at every ``hclk`` edge from 4 before req
  falls to 4 after the synchronized ack falls, at 16 phases between the clocks
  and the six clock pairs of ``make clock-ratios`` (768 to 864 points a pair).
  The link with that mutant planted by hand fails it at all six pairs,
  0.833/2.0 and 1.0/2.0 ns among them, and CI runs it. It stands outside the
  locked bench, so sign-off does not count it, and the grade keeps its ``ahb``
  run at 2.02 ns.
- The link sweep checks the holding register against the declared crossing.
  The register is never written while req is high, nor between the compute
  side's synchronized req rising and its copy. The link does rewrite it on a
  commit while the last handshake is still closing (req low, synchronized ack
  high), which that contract allows. The second rule has been seen to bite only
  on a faulty link. A change of the register at the exact edge of the copy is
  not flagged. ``make link-reset-sweep`` adds a compute reset over every
  ``hclk`` edge of a handshake. It takes the bus slave's part from a model of
  ``dm_ahb``'s signals, so the ERROR cycles on the bus and RSTDET are not
  checked there. Four terms of the link and feeder (``!crst_now`` in the link's
  ``done`` and ``free``, the feeder's wait for req low after its reset, and its
  clear of known or of its active copy alone) can be removed without the sweep
  failing, because the feeder clears ``ack`` at the edge at which it raises
  ``crst``. It runs with no cell delays, so each synchronizer takes exactly two
  edges.
- ``make link-freset-sweep`` drives the link's fabric side from a model of the
  bus slave, not ``dm_ahb``, and holds the link's own reset for 1, 2, 4 or 24
  edges, where the synchronized reset pin gives at least 3. It never resets the
  compute domain after start-up, so a fabric reset during a compute reset, the
  flush with the compute domain in reset and ABORTED are covered only by the
  top's ``freset`` and ``creset`` runs. It issues a ``CTRL`` write only when
  req and the feeder's synchronized req are low, where the bus can issue one as
  soon as the last operation completes. A cut read-back reloads the holding
  register with the same values, so a reload there is not seen. Its 1.0/1.0 ns
  pair gives the same points as 2.0/2.0 ns, and it runs with no cell delays.
  Releases 1.2 and 1.5 are covered through release 1.4, whose link and feeder
  files are the same.
- Release 1.3's tile draws 11.705 mW against its goal of 11.86 mW, 1.3% under
  it, and the top has 7.3% in hand. Sign-off's power leaves out glitches, and
  the memories' power comes from their typical Liberty (1.345 pJ an edge at
  each clock pin) and the fixed 1.5 mW each, so the 8.05 mW saved at the
  memories holds only if a real memory's idle clock pin costs what that view
  says.
- In release 1.3 the memories' clocks come later, behind their gates, so the
  top has 1,302 hold buffers (577 in release 1.1), most on the memories'
  inputs. The ``hclk`` setup slack at SS fell from +266.4 to +162.9 ps and the
  AHB-Lite ports' from +494.2 and +282.5 to +160.1 and +136.8 ps.
- The stage estimate of ``make lp-tile-stage-power`` reads the tile after its
  tree within 2% of sign-off, but reads the placed tile's flops too high on
  ideal clocks, so measures were judged after the tree.
- The 1.0 GHz tiles keep slow, heavily loaded flop nets. 113 flop outputs of
  release 1.0's tile drive 15 loads or more, and 258 reach 100 ps of slew at SS
  (266 in release 1.3). Repairing them to 100 ps cost 0.50 mW more than they
  do (`runs/lp-1.rst <../runs/lp-1.rst>`__), and they meet timing.
- The grade's static drop at the top (1.31%, each tile at its own run's
  16.07 mW) and the tile's own (0.18%) add up to 1.49%, close to the top's 1.5%
  share. A chip whose bumps or grid are weaker than the model of
  `integration.rst <integration.rst>`__ has no margin left there.
- Release 1.4's base has no spare flop, so a change that needs new state or a
  synchronizer needs the base layers. The channel's mend was such a change, so
  release 1.4 was laid out again with the ``ID`` register and the mend in its
  sources, and its metal-only ECO (``id/eco.patch.tsv``, which names the old
  base's own instances) no longer applies to it. In the new layout the ``ID``
  bits are synthesized logic, so a later release number is a metal change of a
  few spares, not of one pin's wire per bit as in the ECO top.
- Release 1.6's route ECO repairs the index inputs' hold with no margin beyond
  the other ends, since on its layout the flat check reads those paths 6 ps
  better than the top's own session (`runs/sp-3.rst <../runs/sp-3.rst>`__).
  That reading is of one layout: a new layout of release 1.6 needs ``make
  sp-checks`` (flat timing and hold groups) before its margin can stand.
- The mended releases keep their ``ID`` values (0x444D0014, 0x444D0615,
  0x444D0016), so software cannot tell a mended block from one built before
  the mend.
- The ECO stage's router counts the held nets' wires against their own special
  copies at its close (47,601 markers). The finish stage's check on the saved
  layout found 0, and sign-off's DRC passed.
- The base's top repairs the index inputs' hold with 20 ps more margin, since
  the flat check budgets them from the whole block's mean clock arrival and
  reads them 21 ps worse than the top's own view. Releases 1.0 to 1.3 keep
  their margins (flat hold +6.9 ps in release 1.3).
- Taking the memories' clock gates one buffer nearer the root did not bring the
  top's hold buffers back to release 1.1's count (1,323 in the base, 1,302 in
  release 1.3, 577 in release 1.1).
- The base tile's utilization is 58.4% against the 58% target, within the
  floorplan check's 55 to 61%.
- Release 1.4's Liberty views give ``out_valid`` 656, 490 and 396 ps of clock
  to output at SS, TT and FF, 55, 36 and 27 ps more than release 1.3's, and the
  index and result ports have 34 and 30 ps less setup slack (+229.8 and
  +194.9 ps at SS). A chip that took release 1.3's views must time 1.4 with its
  own.
- Sign-off takes at most twelve bench runs, so the ``ID`` accesses of the
  ``id`` run also run at the end of the ``ahb`` run. The bench checks what
  ``ID`` reads, not that each release bit has a gate of its own. The spare map
  of ``make spare-eco-maps`` shows each bit's AO21 and its tie.
- Tiles 6 and 7 are named ``tile_6.u_tile_6`` and ``tile_7.u_tile_7``, because
  they sit in generate blocks that ``CANDIDATES`` switches.

- Release 1.5's mutants are 27 of 30 against the goal of 28 of 30, listed in
  ``signoff/pending``, so ``gokarna_dm6`` signs off OPEN and fails the release
  bars. The third survivor, the reset value of tile 1's load flag inverted,
  changes only a staging copy that the feeder always overwrites before a
  commit, so no output of the top can show it. The tile's own bench catches it.
- Release 1.5's hold repair pads no end that meets its margin, so its top has
  +7.1 ps of hold at FF at sign-off, against +12.2 ps in release 1.4, and its
  ``hclk`` paths +8.5 ps. A metal-only change only lengthens paths, so the hold
  reserve is not spent by one.
- Release 1.5 delays each tile's clock by two buffers of the top (about 26 ps at
  FF), judged at two buffers only. It is paid from the tiles' input hold
  (+44.3 ps at FF) and output setup (+145.4 ps at SS).
- The scan run of the patched bench passes on scan ports wider than 12 bits,
  since the simulator joins the bench's 12-bit nets to wider ports without a
  message. ``make dm6-netlist`` checks the widths in the synthesized netlist.
- ``make select6`` holds each stand-in tile's result for the whole block and
  sends one block at a time, so it tests the selection, not its timing against
  the tiles' outputs.

- Release 1.6's plan first put a ceiling of 40 hold buffers on the memory
  inputs and 30 on the ``hclk`` D group. The second layout found 0 and 53,
  because ``hwdata`` now lands in the holding register's flops, which capture
  after the mean arrival that its budget counts from. The plan moved the
  allowance to the ``hclk`` D group (70) and lowered the memory inputs' to 10,
  with the total at 400 (`runs/sp-2.rst <../runs/sp-2.rst>`__). A trial that
  took the holding register's gate nearer the root found it already on the
  first net of the tree.
- Release 1.6's bench checks that a library write takes at least one wait
  state, not the count, and not that it takes one ``clk`` cycle fewer than a
  read. At 1.0 GHz and 500 MHz both took 6 wait states. No run of the top's
  bench resets the fabric during a library write. ``make link-freset-sweep``
  does, on the link, feeder and memories alone.
- Release 1.6's link sweep (``make sp-link-sweep``) has the bus side as a
  model, as release 1.3's has, and every synchronizer takes exactly two edges.
  Its faults are checked at 1.0/2.0 ns only. One of them, a write enable kept
  through a compute reset, escapes at the 1.0/3.1 ns pair in a one-off probe.
  The check of the word after ERROR with CRST = 1 in the data phase was never
  seen to fail, because the model never forwards such a write.
- Release 1.6's holding register takes ``hwdata`` at every load, commits and
  reads included, which costs a little power and changes no result.
- The memory model gives X on ``rd_out`` after a write cycle, which the Liberty
  leaves undefined. The design never uses read data after a write, and the
  bench, gate-level and reset runs pass with it, but a real memory that gives
  the old or the new word there is not modelled.
- Release 1.6's memories have a typical view only and count at the fixed
  1.5 mW each, as release 1.4's, so their paths and power are estimates.
- Release 1.6's abstract has release 1.4's outline and signal pins, but its
  supply pins lose 64 VDD and 60 VSS shapes of M1 and M2 rail ends at the west
  edge, where the taller memories cover the bay's rows. ``make sp-footprint``
  checks that supply pins lose shapes and gain none.
- The feeder's flops that drive the memories stand 1 to 5 um from the pin edge
  by placement alone, with no constraint. The memory inputs needed no hold
  buffer, so none had to fit along the pin edge.
