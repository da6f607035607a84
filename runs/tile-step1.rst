Widest step alone at placement
==============================

Position 1 (N = 15, w = 24) is the widest step that has a real multiply, since the reciprocal of 16 at
position 0 is a power of two and its first cycle is a shift. It was synthesized and placed on its own with
``make tile-step1`` to check that one carry-propagate add per cycle fits the 1.0 GHz clock at SS before the
rest of the tile is laid out.

The target ``tile-step1``, ``sdc/dm_tile_step1.sdc`` and the lone-step branches of ``flow/tile/floorplan.tcl``
were removed once the tile had signed off, since the delivered block does not use them. This record keeps
what that run decided, and the commit before the removal (9169b74) still rebuilds it.

Set-up
------

The step (``dm_step`` with P = 1) was synthesized at SS with LVT and SLVT against
``sdc/dm_tile_step1.sdc``: clk at 1000 ps, 30 ps setup and 8 ps hold uncertainty, 5% early and late derates
on cells and nets, scan_en held low. Every input is driven as from an SDFHx1 clock pin with 55 ps of input
delay, because in the tile each input comes from an output register of step 0. Every output is a register.

The layout flow of the tile ran unchanged on it: flops swapped to SDFH, timing-driven global placement,
port buffers, repair_design, detailed placement. The outline is the strip of full tile height that the step
takes in the tile, 208 rows by 196 sites (10.6 x 56.2 um core), with the inputs on the west edge and the
outputs on the east edge. Timing is at placement, on estimated wires, with an ideal clock.

Results
-------

==============================  ==========
figure                          value
==============================  ==========
cells after synthesis           2141
cell area after synthesis       298.6 um2
flops (SDFH after the swap)     338
clock gates                     3
SLVT in the synthesized cells   222 (10%)
placed cells (taps included)    2804
placed cell area                358.1 um2
utilization                     60%
worst setup slack               +45.3 ps
total negative slack            0
worst hold slack (ideal)        +13.4 ps
==============================  ==========

The worst endpoints alternate between the quotient register of cycle 1, fed by the constant multiply of M
(+45.3, +49.8 and +52.8 ps), and the prefix register of cycle 2 (+45.8 and +51.3 ps). The worst path runs from
``m_in[6]`` through 16 full adders and a few gates to ``g_scale.quotient_s1[24]``::

    55.0   55.0 v input external delay
     8.0   63.0 v m_in[6] (in)
    24.7  129.2 v _3599_/CON (FAx1_ASAP7_75t_SL)
    ...
    30.9  901.3 v _3861_/Y (AO32x1_ASAP7_75t_SL)
          901.3   data arrival time
          946.6   data required time
           45.3   slack (MET)

Cycle 3 (compare as borrow, label select, new R and M) has its worst endpoint at ``r_out[22]`` with +73.0 ps.
The step meets the clock with 4.5% of the period to spare, so no RTL change is needed for it.

Not checked
-----------

The clock is ideal here. The tree, its skew across the three clock gates and the hold repair that the
placement-ordered chains need come with the clock tree stage. The port buffers of the lone step (153 of
its 189 repair buffers) do not occur inside the tile, so its area and utilization read high.
