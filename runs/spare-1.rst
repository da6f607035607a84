Spare cells and the ID register, first attempt
==============================================

The base of release 1.4 is release 1.3 laid out again with spare islands at both levels (``make
spare-signoff``), and release 1.4 is the ``ID`` register added to the base's routed top by a metal-only ECO
(``make spare-eco-all``). The change went into metal alone at the first attempt. The base needed three
corrections on the way, each below with its cause. Figures are from the working build of commits 330be7c to
8dccb4c, whose sign-offs were recorded (``--record``); the clean run is ``runs/signoff-clean-6.rst``.

Tile
----

Twelve islands of the tile kit (``flow/spare/kits.tsv``), 204 cells and 18.7 um2, were added after global
placement. Placed, before the tree, the tile was 5.3 ps short at SS, as release 1.3 was. The router left 0
violations. ``checks/spares.py``: every input tied to its island's tie-low cell, every output open, every logic
cell within 19.2 um of an island after placement (bound 20 um).

``SIGNOFF PASS dm_tile_spare`` with ``--record``, 27 checks passed:

==================================  ===============  ===============
figure                              release 1.3      base
==================================  ===============  ===============
power at TT (``test=vectors``)      11.705 mW        11.692 mW
leakage at TT                       0.0228 mW        0.0213 mW
spares' power at TT                 -                0.019 uW (leakage)
setup at SS, hold at FF             +45.4, +8.4 ps   +44.3, +7.7 ps
placed cells, cell area             22,957, 3,472.4  23,220, 3,497.2
utilization                         57.96%           58.38%
static drop                         0.14%            0.15%
==================================  ===============  ===============

The worst setup path runs from ``g_step[0].u_step.m_out[1]`` to ``g_step[1].u_step.g_scale.quotient_s1[10]``
(+44.3 ps), the worst hold path from ``g_step[7].u_step.r_out[3]`` (+7.7 ps), both inside the step pipeline
as in release 1.3. The spares cost 0.4 points of utilization and no measurable power; the tile's power moved
by -0.013 mW with the placement around them.

Top
---

Island sites. In the first build the k-means centres were used as they came. Island 14 landed at x = 330 um
in the spine, in the gcell column under tile 2 that was already the spine's tightest in release 1.1, and global
route stopped there::

    Error: route.tcl, 46 global route overflows at (334.0200, 65.5500) - (334.5900, 66.1200) on Layer -;
    (334.0200, 66.6900) - (334.5900, 67.2600) on Layer -

Each site now moves within 6 um of its centre to the cell with the fewest cells within 3 um. The tile was
rebuilt with the same rule. Global route then ended with 0 gcells over at the top and 1 track over on 1 edge in
the tile, and the router left 0 violations at both levels.

Flat hold. ``make spare-checks`` failed flat timing at FF by 2.8 ps, on the index inputs::

    Startpoint: in_index[7] (input port clocked by clk)
    Endpoint: index[7]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                      239.5  239.5   clock network delay (propagated)
                      303.4  303.4   clock network delay (propagated)
                              -2.8   slack (VIOLATED)

The top's repairs budget the index ports from the mean clock arrival of the top's own registers, where these
paths had +18.3 ps. The flat check budgets them from the mean of every register of the block, which the
tiles' trees set, and reads them 21 ps worse. In release 1.3 the same paths had +6.9 ps flat. The base's
routed repair now tightens the index inputs' hold by 20 ps while it repairs (``PORT_HOLD_MARGIN``), which added
43 hold buffers and gave +8.1 ps flat at FF.

Slew. The first whole sign-off of the top failed ``electrical``: two hold buffers that the repair after the
tree had put on the write-mask nets of ``u_lib_0`` drove 22 and 13 memory pins at 352 and 403 ps of slew at
SS, against 320 ps. The hold repair sizes its buffers for delay alone. The routed repair now repairs slew and
load once more after the hold repair and then hold again at the same margin (``REPAIR_SLEW_AFTER_HOLD``). It
resized both buffers to SLVT, and the hold repair that followed added 84 hold buffers. The flow's electrical report is empty.

``SIGNOFF PASS gokarna_dm_spare`` with ``--record``, 30 checks passed:

==============================================  ===================  ===================  ===================
figure                                          release 1.1          release 1.3          base
==============================================  ===================  ===================  ===================
power at TT (``test=workload``)                 118.925 mW           99.245 mW            99.163 mW
setup at SS, hold at FF                         +99.7, +12.0 ps      +94.9, +13.1 ps      +72.0, +12.2 ps
``hclk`` setup at SS and FF                     +266.4, +586.0 ps    +162.9, +513.4 ps    +165.7, +539.0 ps
``hclk`` hold at SS and FF                      +36.7, +12.0 ps      +39.4, +14.2 ps      +39.6, +15.1 ps
hold buffers                                    577                  1,302                1,323
placed cells, cell area                         -                    4,129, 549.0 um2     4,507, 584.0 um2
static drop                                     1.07%                0.95%                0.95%
==============================================  ===================  ===================  ===================

The base's worst ``clk`` path ends at the lockup latch of chain 15 (+72.0 ps). Its 426 spares (382 gates and
44 tie cells, 38.2 um2) draw 0.37 uW at TT, all of it leakage. Taking each memory's clock gate one buffer
nearer the root moved the write gates' clock from a leaf at 148 ps to a branch at 93 to 95 ps and the read
gates' from 521 to 504 ps at SS. It did not bring the hold buffers back to release 1.1's count: of the base's
1,323, 127 were added by the two corrections above, and the rest stand on the memories' inputs and on the
top's flops, as in release 1.3.

ECO
---

``id/eco.patch.tsv`` lists 22 gates by kind (2 NAND2, 3 OR2, 1 NOR2, 2 AND2, 14 AO21): the decode of 0x014
from the address-phase flops and two decode terms of the base, 0x014 taken into the mapped addresses, the read
enable of the other registers dropped at 0x014 and taken for ``ID``, and an AO21 for each bit of ``ID`` that
can read 1, whose second input sits on its island's tie-high net for a 1 and on the tie-low net for a 0.
``flow/spare/metal_eco.tcl`` mapped each gate onto the free spare of its kind nearest the pins it joins: 21 in
the register block's islands and one (bit 30) in the spine island beside it. All 4,657 other routed nets were
held as fixed special wiring while the change was routed::

    metal eco: 53 nets to route, 4657 routed nets held
    metal eco: 53 nets rerouted, 0 of them outside the change

The 53 nets are the five base nets that the decode reads (two address-phase flops and three decode terms),
the 16 nets that gates take over with the 16 new nets of their former drivers, the six new gate outputs, and
the tie-high and tie-low nets of the five islands whose spares were used. The router's closing count read 47,601 violations, all of them the held nets' wires
against their own special copies; with those copies removed, the finish stage's check found 0.

``SIGNOFF PASS gokarna_dm_spare-eco`` with ``--record``, 31 checks passed: frozen 10 of 10 with
``base_layers`` kept, cells added, removed, resized and moved 0, nets rerouted 53 (goal at most 53), M8 and M9
wire length 0, equivalence with the patched RTL's own synthesis, the twelve bench runs with the ``ahb`` run
reading ``ID``, mutants 28 of 30 and 20 of 20, power 99.163 mW, setup +72.0 ps, hold +12.2 ps. ``hclk`` setup
at SS fell from +165.7 to +100.4 ps: the worst ``hclk`` path now runs from ``u_ahb.ap_addr[4]`` through the
mapped OR2, the base's error and enable logic, the AND2 on the read enable and the AO21 of bit 16 to
``hrdata[16]``. Hold is unchanged (+39.6 and +15.1 ps), since a metal change only adds delay.

``make spare-eco-masks`` compared the base's and the ECO's GDS layer by layer::

    PASS gds_layers: 9 layers differ, all back-end: M1 drawing 19/0, M2 drawing 20/0, V1 drawing 21/0,
    V2 drawing 25/0, M3 drawing 30/0, V3 drawing 35/0, M4 drawing 40/0, V4 drawing 45/0, M5 drawing 50/0;
    688 via placements and no other instance differ

The ECO's configuration first listed the bench's new ``id`` run as a thirteenth run, and sign-off's design
check failed (``bench/runs: 13 runs (at most 12)``). The bench patch now runs the ``id`` accesses at the end of
the ``ahb`` run, from the running block.

Not done in this attempt: no spare flop was placed, so a change that needs state still needs the base layers.
