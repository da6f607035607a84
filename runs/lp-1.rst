Power recovery, first attempt
=============================

The first attempt took the measures of the plan that need no change to the tile's RTL: RVT named first in the
tile's synthesis and layout, smaller leaf drivers in the tile's tree, the tile's clock gates in RVT, spare slack
given back by ``repair_timing -recover_power`` after the tree's repair, and clock gates on the library
memories' clocks at the top (``lp/rtl.patch``). Both goals were met in this attempt, so the energy hold of plan
measure 7 was not tried.

Settings (``flow/lp/lp.mk``): ``KIT_VTS = RVT LVT SLVT`` for every stage of the tile, the tree built as in
release 1.1 (BUFx12 LVT, skew bound 25 ps) and then each ``clkbuf_leaf_*`` cell resized to BUFx4 RVT
(``CTS_LEAF_MASTER``), every clock gate swapped to the RVT cell of its size (``CTS_GATE_VT = R``), and
``RECOVER_POWER = 100`` followed by setup and hold repair at the margins of release 1.1 (10 ps and 6 ps). The top
keeps release 1.1's flavours and tree; only its filler and picture read the RVT views, since the tile's
abstract covers its outline on the RVT implant layers.

Tree variants
-------------

The layout from placement to GDS takes about 20 s, so each variant of the tile's tree was taken to the routed,
filled layout in a folder of its own and judged by ``signoff run --only power`` (3.5 minutes each, 4 jobs). All
variants had RVT named first and the power recovery.

=======  =================================================================  ========  =========  =============
variant  tree                                                               tile mW   tree mW    tree cells
=======  =================================================================  ========  =========  =============
1.1      release 1.1 (BUFx12 LVT everywhere)                                13.183    2.667      262
v0       ``-buf_list`` BUFx4, BUFx6f, BUFx8, BUFx12 RVT                     12.642    2.549      467
A        BUFx12 RVT, sink clusters of 20 on BUFx4 RVT                       12.515    2.410      668
B        as A with clusters of 30                                           12.515    2.410      668
C        BUFx12 RVT, clusters of 30 on BUFx6f RVT                           12.325    2.202      363
D        BUFx12 RVT, then leaves resized to BUFx4 RVT                       12.192    2.035      415
E        as D with BUFx6f RVT leaves                                        12.534    2.360      415
F        BUFx12 LVT as 1.1, then leaves resized to BUFx4 RVT                11.836    1.716      256
G        as F, clock gates in RVT                                           11.705    1.706      256
H        as G, every slew repaired to 100 ps (``REPAIR_MAX_SLEW=100``)      12.209    -          -
=======  =================================================================  ========  =========  =============

The tree builder sizes its clusters by the cells it is given. With RVT or smaller cells it built more of them
(394 to 664 leaves against 236), and their inputs and wires took back most of what the smaller cells saved.
Sink clustering sizes of 20 and 30 gave the same tree. Building the tree as in release 1.1 and resizing the
leaves afterwards kept its 252 leaves and shape, and saved 0.95 mW of the tree's 2.67 mW. The clock gates in RVT
saved 0.16 mW more. Variant G is the build. Variant H answers the question of the slow, heavily loaded flop
nets in ``doc/plan.rst``: the buffers and larger flops that the slew repair added cost 0.50 mW more than the
slow edges did.

The stage estimate of ``make lp-tile-stage-power`` on G's tree read 11.91 mW, and 13.34 mW on release 1.1's tree
with the same script, against sign-off's 11.705 and 13.183 mW. On the placed tile the estimate is not usable for
the flops, whose clock pins are timed on ideal clocks there (12.38 mW for G, 17.14 mW for release 1.1), so the
variants were judged after the tree.

Tile
----

Placed, before the tree, the tile was 5.3 ps short at SS with scan, gates, OCV and uncertainty (0.5% of the
period, within the 5% allowed) and the top was met by 29.9 ps. After the tree and its repairs the tile had
+34.0 ps.

``SIGNOFF PASS dm_tile_lp`` with ``--record``: 27 checks passed, power 11.705 mW at TT on ``test=vectors`` (goal
at most 11.86 mW, release 1.1 13.183 mW), setup +45.4 ps at SS, hold +8.4 ps at FF, 20,597 cells synthesized
and 22,957 placed, 74,373 um of wire. Global routing ended with 7 tracks over on 7 gcell edges and none short,
and the router left no violation.

======================  ==============  ==============  ==========
tile at TT (mW)         release 1.1     release 1.3     change
======================  ==============  ==============  ==========
scan flops              6.335           6.016           -0.319
logic                   3.191           3.071           -0.120
clock tree              2.667           1.706           -0.961
clock gates             0.469           0.334           -0.135
setup repair buffers    0.209           0.267           +0.058
hold buffers            0.258           0.260           +0.002
port and slew repair    0.052           0.050           -0.002
total                   13.183          11.705          -1.478
======================  ==============  ==============  ==========

By flavour, RVT gives 78.3% of the power (15,391 cells), LVT 14.0% (5,036) and SLVT 7.7% (2,530 cells, 11.0%
of the tile's cells). Leakage is 0.023 mW at TT. 3,833 of the 4,139 flops are RVT.

The worst setup path at SS runs in step 6 from ``count_s1[1]`` to ``prefix_s2[13]`` through the prefix
product (34 cells, FAx1 SLVT in its carry chain). It launches at 254.7 ps behind the leaf BUFx4 and the stage-1
gate (ICGx8DC RVT) and is captured at 203.8 ps behind the stage-2 gate: slack +45.4 ps with 31.9 ps of
reconvergence credit. The leaf BUFx4 that drives five stage gates has 118 ps of slew at SS at their clock
pins, within the limit.

Top
---

``lp/rtl.patch`` puts a ``dm_clkgate`` on each port of both library memories in ``dm_libram``: the read clock
behind an ICG enabled by ``ren`` on ``clk``, the write clock behind one enabled by ``wen`` on ``hclk``, each
with ``scan_en`` on its test pin. The memory's model and its read data do not change, since a port whose
enable is low does nothing at its edge. The tree script moves each gate's clock pin, in place of the memory's
pin, onto the earliest register leaf within 50 um (the read gates at 537 ps, the write gates at 122 ps). The
top's flow and flavours are release 1.1's. With RVT named first for the top as well, global routing overflowed
by one track in the spine under tile 2 (x 344.85 um, y 63.27 um), so that was dropped. A first build of the
top also handed the filler's RVT setting on to the stages that make rebuilt first, which gave a BUFx2 RVT hold
buffer on nine write-mask pins of a memory and 348 ps of slew (limit 320 ps); the setting is now given to the
filler's recipe alone, and the rebuilt top passes.

``SIGNOFF PASS gokarna_dm_lp`` with ``--record``: 30 checks passed, power 99.245 mW at TT on ``test=workload``
with each tile at its own run's 11.705 mW (goal at most 107.0 mW, release 1.1 118.925 mW), setup +94.9 ps at SS,
hold +13.1 ps at FF, ``hclk`` setup +162.9 ps at SS and +513.4 ps at FF, ``hclk`` hold +39.4 ps at SS and +14.2
ps at FF, static drop 0.95% (6.66 mV), latency 49 cycles in all 12 runs, throughput 100%, lines and branches
100%, mutants 28 of 30 and 20 of 20 (the two survivors of release 1.1), router violations 0. The worst ``hclk``
path ends at a memory's ``wdata_in`` behind four hold buffers, which the later write clock asks for.

================================  ==============  ==============  ==========
top at TT (mW)                    release 1.1     release 1.3     change
================================  ==============  ==============  ==========
eight tiles, each its own run     105.43          93.64           -11.79
library memories, Liberty         8.33            0.28            -8.05
library memories, fixed share     3.00            3.00            0
top's own cells                   2.14            2.33            +0.19
total (``power_mw``)              118.93          99.25           -19.68
================================  ==============  ==============  ==========

The top's own cells grew by the four gates, 31 more tree buffers and 725 more hold buffers (1,302 against
577), most of them on the memories' inputs, whose clocks now come later.

Project checks (``make lp-checks``, ``make lp-leakage``)
--------------------------------------------------------

Every script passed on this build: gating 97.7%, Vt 11.0% SLVT in the tile, 1.6% in the top and 10.8% over the
block, tile chains within 0.05% and flushed (4,139 flops), top chains 2,100 to 2,173 flops (3.48%) with
lockups, floorplan and channels, 62 paths between the clocks each under its bound, ports (index +263.9 ps and
results +224.4 ps setup at SS), flat timing with the eight tiles (setup +35.8 ps, hold +6.9 ps at FF), reset
with X, and the tile's netlist after global placement equal to its RTL.

``make power-ratios`` on this build (the top bench's runs on the routed netlists, standard cells only):

=======================  ==============  ==============
group (mW, TT)           release 1.1     release 1.3
=======================  ==============  ==============
sequential               55.50           52.88
combinational            31.61           30.93
clock                    27.49           18.37
standard cells, full     114.61          102.18
idle, share of full      4.9%            4.3%
quarter, share of full   30.6%           30.3%
shift, share of full     15.2%           15.5%
leakage at TT            0.354           0.229
leakage at SS            2.910           1.703
=======================  ==============  ==============

The leakage rows leave out the memories' 0.258 mW. Figures of release 1.1 come from ``build/eco/power`` of the
same build folder, by the same scripts.
