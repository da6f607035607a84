Single-port derivative, islands with port points
================================================

The second layout of release 1.6 (``gokarna_dm_sp``) counts the index and result pins as points when the
spine islands are sited, as release 1.5 does, since the first layout left the east edge's port buffers 48.65 um
from an island (``runs/sp-1.rst``). Figures are from the working build of commit 573e27c, whose sign-off with
``--record`` gave the record of ``gokarna_dm_sp``.

Results
-------

========================================  ===================  ===================
item                                      attempt 1            attempt 2
========================================  ===================  ===================
spare reach, farthest logic cell          48.65 um (fail)      27.97 um
setup at SS, layout tool / sign-off       +116.2 / +124.1 ps   +96.3 / +87.3 ps
hold at FF, layout tool / sign-off        +8.3 / +3.8 ps       +9.7 / +8.6 ps
hold buffers (tree stage, route ECO)      200 (173, 27)        244 (220, 24)
power at TT, workload run                 98.837 mW            98.943 mW
sign-off                                  PASS                 PASS
========================================  ===================  ===================

The worst setup path at SS is the no-valid counter's carry, ``u_feeder.nv_count[1]`` to ``nv_count[11]``
(+96.3 ps), and the worst hold path at FF is ``haddr[4]`` into ``u_ahb.ap_addr[4]`` (+9.7 ps).

Hold buffers by endpoint group
------------------------------

=====================  =========  =========  =====================
group                  attempt 1  attempt 2  ceiling, first / now
=====================  =========  =========  =====================
memory inputs          0          0          40 / 10
``clk`` flop D         126        143        190 / 190
``hclk`` flop D        29         53         30 / 70
flop SI                40         43         120 / 120
other                  5          5          50 / 50
total                  200        244        400 / 400
=====================  =========  =========  =====================

With the islands moved, the holding register's flops took two buffers a bit where they had taken one, and the
``hclk`` D group went over its first ceiling. The worst path, ``hwdata[14]`` into ``u_link.hold_wdata[14]``,
launches at 55.8 ps, the tree's mean arrival that the ``hwdata`` budget counts from, and is captured at
62.0 ps, because the holding flops sit behind their gate and a leaf buffer under it. With two buffers the slack
is 12.8 ps.

A trial took the holding register's gate one buffer nearer the root. The gate was already on the first net of
the ``hclk`` tree (``clknet_0_hclk``), so the layout did not change, and the trial was dropped.

The plan's first ceilings had put the write data's allowance on the memory inputs, where ``hwdata`` landed in
release 1.4 (318 of its 474 memory-input buffers). In the derivative ``hwdata`` lands in 32 ``hclk`` flops, up
to two buffers each. The plan now moves that allowance to the ``hclk`` D group (70) and lowers the memory
inputs' to 10. The total stays at 400, and both layouts are within it. The first table and this change are
recorded in ``doc/plan.rst``.

Other checks of attempt 2
-------------------------

- Chains: 16, 2,104 to 2,139 flops (1.6%), the 137 ``hclk`` flops on chains 0 and 1, every lockup on its
  launching clock.
- Crossings: 95 endpoints between the clocks, each under its written bound, at SS and FF.
- Ports at SS: index +248.2 ps, results +211.9 ps, AHB-Lite inputs +623.7 ps and outputs +374.0 ps setup.
- Flat timing over the top and its eight tiles: setup +39.7 ps at SS and hold +8.1 ps at FF in func mode,
  hold +7.8 ps at FF in shift mode.
- SLVT share: top 2.7%, block 9.6%.
- Four-state reset: no unknown control output.
- Feeder flops that drive the memory pins were placed 1 to 5 um east of the pin edge, with no constraint.

Not checked here: the release bars, which ``runs/release-8.rst`` records on the clean build.
