Single-port derivative, first layout
====================================

Release 1.6 (``gokarna_dm_sp``, ``make sp-all``) is release 1.4 with each library copy in one
``fakeram7_256x32`` on ``clk``, in release 1.4's outline, on the base tile of release 1.4. The top's stages run
in seconds, so the layout was judged whole, from the stitched database to GDS, on the layout tool's extraction
at SS and FF (``reports/final``), with ``make hold-groups`` and with a sign-off run. Figures are from the working
build of commit 7fed987 with the layout rules that 56837d5 committed, before its island option.

What was built
--------------

Release 1.5's clock and hold settings on release 1.4's floorplan and islands:

- each memory clock gate an ICGx8DC, taken up to eight buffers nearer the root (``CTS_MACRO_GATE_LEVEL``
  ``clk=8``), which put both on ``clknet_3_0_0_clk``, reached at 254 ps at SS;
- two BUFx4 in front of each tile's clock pin;
- no hold padding at ends that meet the margin;
- the islands of release 1.4's base (16 spine, 6 register).

The floorplan derived a bay of 19.44 um from the memory's 8.36 um, and the die came to 496.584 x 126.360 um as
planned. The bumps that ``flow/top/bumps.tcl`` wrote from the derivative's grid are byte-equal to
``signoff/gokarna_dm.power.toml``. The drop on the floorplanned grid at TT was 0.85%.

Results
-------

========================================  ==========================
item                                      attempt 1
========================================  ==========================
setup at SS, layout tool / sign-off       +116.2 / +124.1 ps
hold at FF, layout tool / sign-off        +8.3 / +3.8 ps
hold buffers (tree stage, route ECO)      200 (173, 27)
sign-off                                  SIGNOFF PASS with ``--record``
power at TT, workload run                 98.837 mW
static IR drop                            0.95%
mutants, all and control                  29 of 30, 20 of 20
flat timing, setup SS and hold FF         +39.7 and +8.1 ps
========================================  ==========================

Hold buffers by endpoint group at FF, against the plan's first ceilings:

==================  =======  =======
group               buffers  ceiling
==================  =======  =======
memory inputs       0        40
``clk`` flop D      126      190
``hclk`` flop D     29       30
flop SI             40       120
other               5        50
total               200      400
==================  =======  =======

The memory inputs took no buffer. The feeder's flops launch at the leaves of the ``clk`` tree, well after the
gated memory clock, and the worst hold path into a memory pin had its margin without help. The ``hclk`` D
group is the new holding register's write data, ``hwdata[*]`` into ``u_link.hold_wdata[*]``, one buffer a bit
(worst: launch 63.3, capture 64.0, slack 10.2 ps with one buffer).

Miss
----

``make sp-budget`` failed on spare reach: the output port buffer ``output1345`` at the east edge lay 48.65 um
from island 05, and 37 of 2,889 logic cells were beyond the 40 um bound. Release 1.5 met the same miss by
counting the index and result pins as points when the islands are sited (``--port-points``), and
``runs/sp-2.rst`` does the same.
