Integration notes
=================

Gokarna-DM is delivered as one hardened block, ``gokarna_dm``, that contains
eight placements of the hardened tile ``dm_tile`` and two SRAM macros
(``fakeregfile_128x64``). The index framer abuts its west edge and the FEC
encoder its east edge. The die is 496.584 x 126.360 um. The port behaviour is
specified in the interface document. Measured figures come from the clean
``make signoff`` run of ``runs/signoff-clean-1.rst`` (commit 5993004) unless
they name another run.

Channel mend
------------

Releases 1.2, 1.4, 1.5 and 1.6 carry a mend of the channel between the clocks.
Before it, a fabric reset that cut a library read, a ``NOVALID`` access or a
commit while the compute domain was still running it left the channel one reply
behind, so that every later bus operation got the answer of the one before.
Each of these tops was laid out again. Ports, pins, outlines, tiles, clocks,
register map, ``ID`` values and latency are unchanged, so a chip takes the new
top views, GDS, netlist and extraction of its release with the tile it already
has. Software needs no change. After a fabric reset the read-back now waits
until the compute domain has finished any operation that the reset cut, so
SYNCED can take up to one commit longer to rise. Releases 1.0, 1.1 and 1.3 were
not rebuilt and carry the defect. A chip that uses one of them should move to
release 1.4, which has their pins and function with the ``ID`` register.

Release 1.1
-----------

Release 1.1 adds RSTDET, a sticky compute-reset flag at bit 4 of ``STATUS``, as
a functional ECO on the routed top of release 1.0 (``runs/eco-1.rst``). The
ECO adds one scan flop and eight gates beside the AHB-Lite slave in the SRAM
bay and removes one gate. The ports, pins, outline, power grid, clock tree
cells, tiles and SRAMs are those of release 1.0, and no cell of release 1.0
moved. The new flop is clocked from an existing leaf of the ``hclk`` tree and
sits on chain 0 ahead of its ``hclk`` lockup, so chain 0 is one flop longer.
The clock insertion delays and the power figures below hold for both releases,
and the port slacks are given for each. The read of ``STATUS`` bit 4 passes
one more gate, so the AHB-Lite outputs lost 39.8 ps of their setup slack.
Integration that used release 1.0 needs the new GDS, netlist, extraction and
timing views of the top; the tile's views did not change.

Release 1.2, the 1200 MHz grade
-------------------------------

Release 1.2 is a second speed grade of the same block: the function of
release 1.1 at a compute clock of 833 ps (1200 MHz), in the same outline, with
the same pins and pin order, the same latency of 49 cycles and one block per
cycle. A chip can take either grade without changing its floorplan, its FEC
framing or its software: the abstracts of both levels have release 1.0's
footprint and pins (``make grade-footprint`` compares every pin's layer, place
and size), the register map is release 1.1's, and the fabric clock stays at
500 MHz. The hardened tile keeps its module name ``dm_tile``, so a chip takes
one grade's tile views and GDS together with that grade's top, never a mix.
Figures of the grade below come from the clean ``make signoff`` of
``runs/signoff-clean-4.rst``.

.. list-table:: What differs between the grades
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - 1.0 GHz (releases 1.0, 1.1)
     - 1200 MHz (release 1.2)
   * - ``clk`` in func mode
     - 1000 ps (``sdc/gokarna_dm.sdc``)
     - 833 ps (``sdc/gokarna_dm_1200.sdc``); ``hclk``, shift clocks,
       uncertainties, port budgets and exceptions are those of 1.0 GHz
   * - index and result ports
     - setup slack +260.4 and +280.1 ps at SS
     - +130.2 and +87.1 ps at SS; the budgets of 450 and 400 ps stay absolute
   * - ``clk`` insertion delay, port registers, SS
     - 382.2 to 414.1 ps
     - 343.2 to 385.1 ps
   * - Liberty views
     - ``dm_tile_*.lib`` and ``gokarna_dm_*.lib`` of releases 1.0 and 1.1
     - their own views at SS, TT and FF (the grade's netlists differ: both
       levels are synthesized for 833 ps), with the same pins
   * - standard-cell power, full load at TT
     - 114.60 mW at 1.0 GHz
     - 139.35 mW at 1.2 GHz; idle 5.3% and quarter load 30.9% of it, shift
       12.9%
   * - static IR drop
     - top 1.07%, tile 0.21%
     - top 1.31% (VSS) and 1.07% (VDD) with each tile at 16.07 mW, tile
       0.18%; the sum stays under 1.5%
   * - SLVT share
     - 12.9% of the tile's cells
     - 17.1% of the tile's, 7.2% of the top's, 16.9% of the block's

The grade is built and signed off beside the 1.0 GHz block (``make
grade-signoff``, in ``build/tile_1200`` and ``build/top_1200``), and ``make
handoff`` writes its views under ``build/handoff-1.2/`` with the same files as
the other releases (GDS, abstract, Liberty at SS, TT and FF, routed netlist,
extraction and constraints of each mode and corner that sign-off read, and
``SHA256SUMS``). The grade tile's abstract and Liberty views are committed in
``views/1200``, from which the grade top's flow reads them.

Release 1.3, power recovered
----------------------------

Release 1.3 is release 1.1 at 1.0 GHz with its full-load power cut from
118.9 to 99.2 mW at TT (sign-off's figure on the workload run, each tile at
its own run's power). It has release 1.0's footprint and pins at both levels
(``make lp-footprint``), release 1.1's register map and function, the same
latency of 49 cycles and the same clocks, so a chip takes it in place of
release 1.1 without other changes. As with the grade, the tile keeps its
module name ``dm_tile``: a chip takes release 1.3's tile views and GDS
together with release 1.3's top. Figures below come from the clean ``make
signoff`` of ``runs/signoff-clean-5.rst``.

.. list-table:: What release 1.3 changes against release 1.1
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.1
     - release 1.3
   * - power at full load, TT
     - 118.93 mW (tiles 8 x 13.18, memories 11.33, top's cells 2.14)
     - 99.25 mW (tiles 8 x 11.71, memories 3.28, top's cells 2.33)
   * - standard cells at full load, idle, quarter load
     - 114.61 mW, 4.9%, 30.6%
     - 102.18 mW, 4.3%, 30.3%
   * - leakage of the standard cells, TT and SS
     - 0.35 and 2.91 mW
     - 0.23 and 1.70 mW
   * - library memories
     - clocks free-running
     - each port's clock gated by its enable; a memory clock pin sees an
       edge only in the cycles that read or write
   * - ``out_valid`` clock to output in the Liberty views, SS, TT, FF
     - 584, 426 and 338 ps
     - 601, 454 and 369 ps
   * - ``clk`` insertion delay, port registers, SS
     - 382.2 to 414.1 ps
     - 482.8 to 509.9 ps, since the tiles' leaf drivers are smaller and the
       top's registers are balanced to the tiles' insertion
   * - ports at SS, setup slack
     - index +260.4, results +280.1, AHB-Lite +494.2 and +282.5 ps
     - index +263.9, results +224.4, AHB-Lite +160.1 and +136.8 ps
   * - static IR drop
     - top 1.07%, tile 0.21%
     - top 0.95%, tile 0.14%
   * - SLVT share
     - 12.9% of the tile's cells
     - 11.0% of the tile's, 1.6% of the top's, 10.8% of the block's; the tile
       is mostly RVT

The build sits beside the other releases (``make lp-signoff``, in
``build/tile_lp`` and ``build/top_lp``), its tile views are committed in
``views/lp``, and ``make handoff`` writes its views under
``build/handoff-1.3/`` with the same files as the other releases.

Release 1.4, ID register and spare cells
----------------------------------------

Release 1.4 is release 1.3 with a read-only ``ID`` register at 0x014. Up to
commit ea5677c the register was added by a metal-only ECO on a base that
carries spare cells at both levels, as this section describes. Since the
channel mend (`Channel mend`_) the top is laid out again from release 1.4's
sources, with the ``ID`` register synthesized and the same spare kit, and its
figures are those of that section. A chip takes the tile views and GDS
(``views/spare``, the tile is still ``dm_tile``) with the top. Pins, pin order, outlines, clocks, register
map and latency are those of release 1.3, and ``make spare-footprint`` and
``make spare-eco-footprint`` hold the abstracts to release 1.0's. Figures
below come from the clean ``make signoff`` of ``runs/signoff-clean-6.rst``.

.. list-table:: What software reads at 0x014
   :header-rows: 1
   :widths: 40 60

   * - release
     - word read at 0x014
   * - 1.0, 1.1, 1.2, 1.3, base of 1.4
     - ERROR (two-cycle response); writes get ERROR too
   * - 1.4
     - 0x444D0014: DESIGN 0x444D, MAJOR 1, MINOR 4

The interface document gives the register and the sequence by which a driver
tells the releases apart.

Masks. The ECO changed M1 to M5 and V1 to V4 only (``make spare-eco-masks``,
``checks/gds_layers.py``, which fails on any instance moved or front-end
layer changed). Every cell, fill included, and M6 to M9 with their vias are
those of the base, so a chip built on the base's masks takes release 1.4 by
remaking those nine.

Spare kit. The tile has 12 islands of 15 gates (RVT) and the top 16 islands of
16 gates and 6 of 21 in the register block (LVT), each island with a tie-high
and a tie-low cell of its own, every input tied low and every output open
(doc/plan.rst, Spare cells). The hand-off holds a map of each level's spares,
``spares.tsv``: name, island, kind, cell, place, what each input is tied to and
the output net, written by ``checks/spares.py``. The ECO top's map showed the 22
spares that the ``ID`` register used, and the top laid out again uses none.

In the ECO top each bit of the release field (``ID`` bits 7:0) was an AO21
spare whose input A2 sat on its island's tie-high net for a 1 and on its
tie-low net for a 0, so a later release number was a change of one pin's wire
per bit. In the top laid out again the ``ID`` bits are synthesized logic, so a
later release number is a metal-only change of a few spares.

Making a metal-only change. Write the change as a patch list in the form of
``id/eco.patch.tsv``: a line per gate with its kind, its output (a new net, or
``over:INSTANCE/PIN`` to take over the net that a pin drives), and its inputs
(a pin of the base, another gate, ``hi`` or ``lo``). ``flow/spare/metal_eco.tcl``
maps each gate onto the nearest free spare of its kind, holds every other
routed net as fixed special wiring while the change's nets are routed, gives
it back and fails if any other net was redrawn. ``reports/eco/rerouted.txt``
lists the nets that were. Sign-off's frozen check with ``base_layers`` then
proves that no cell moved, and equivalence proves the result against the
patched RTL's own synthesis. A change that needs new state, a synchronizer, a
buffer or a resized cell cannot be made this way.

.. list-table:: What release 1.4 changes against release 1.3
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.3
     - release 1.4
   * - power at full load, TT
     - 99.25 mW (tiles 8 x 11.71)
     - 99.16 mW (tiles 8 x 11.69); spares 0.02 uW a tile and 0.37 uW at the
       top, all leakage
   * - ``clk`` setup at SS, hold at FF, top
     - +94.9 and +13.1 ps
     - +72.0 and +12.2 ps
   * - ``hclk`` setup at SS, FF
     - +162.9 and +513.4 ps
     - +100.4 and +503.9 ps; the ``ID`` read path spent 65 ps of the base's
       +165.7 ps
   * - ``out_valid`` clock to output in the Liberty views, SS, TT, FF
     - 601, 454 and 369 ps
     - 656, 490 and 396 ps (the base's the same); the result port keeps
       +194.9 ps of setup slack at SS against its 400 ps budget
   * - ports at SS, setup slack
     - index +263.9, results +224.4, AHB-Lite +160.1 and +136.8 ps
     - index +229.8, results +194.9, AHB-Lite +313.5 and +77.2 ps (the
       base's outputs +146.7 ps)
   * - hold buffers at the top
     - 1,302
     - 1,323
   * - static IR drop
     - top 0.95%, tile 0.14%
     - top 0.95%, tile 0.15%
   * - pins, latency, clocks
     - release 1.0's pins, 49 cycles
     - the same

Release 1.5, six candidates
---------------------------

Release 1.5 is release 1.4 with six candidates in a shorter outline
(``gokarna_dm6``). A chip takes release 1.4's base tile unchanged (``views/spare``
and its GDS) with the derivative's top. Clocks, modes, resets, the register map,
the index and result ports and the latency are those of release 1.4, and so are
the pin sides. Figures below come from the working build of ``runs/dm6-1.rst``.

.. list-table:: What release 1.5 changes against release 1.4
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.4
     - release 1.5
   * - outline
     - 496.584 x 126.360 um, eight tiles
     - 374.760 x 126.360 um (47,354.7 um2), six tiles in two rows of three
   * - pin places
     - index at the west edge and results at the east edge at the spine,
       AHB-Lite above the bay, scan over four columns
     - the same sides and layers; the result pins move west with the east edge,
       the scan pins lie over three columns
   * - scan
     - 16 chains, 2,100 to 2,173 flops
     - 12 chains (``scan_in[11:0]``, ``scan_out[11:0]``), 2,111 to 2,173 flops
   * - ``ID``, ``CAND_EN``
     - 0x444D0014; ``CAND_EN`` 8 bits, reset 0xFF
     - 0x444D0615, the candidate count in bits 15:8; ``CAND_EN`` bits 6 and 7
       read 0, reset 0x3F
   * - compute domain's part of a commit
     - 12 ``clk`` cycles
     - 10 ``clk`` cycles
   * - power at full load, TT
     - 99.16 mW (tiles 8 x 11.69)
     - 75.14 mW (tiles 6 x 11.69)
   * - ``out_valid`` clock to output in the Liberty views, SS, TT, FF
     - 656, 490 and 396 ps
     - 631, 467 and 370 ps
   * - ports at SS, setup slack
     - index +229.8, results +194.9, AHB-Lite +313.5 and +77.2 ps
     - index +263.1, results +242.9, AHB-Lite +588.5 and +324.8 ps
   * - hold at FF, top's sign-off
     - +12.2 ps
     - +7.1 ps
   * - hold buffers at the top
     - 1,323
     - 219
   * - static IR drop at the top
     - 0.95% on release 1.0's bumps
     - 0.91% on its own bumps (``signoff/gokarna_dm6.power.toml``)
   * - spares at the top
     - 426 spare and tie cells in 22 islands
     - 354 in 18 islands, and the eight release bits of ``ID`` each an AO21
       with its own TIEHI and TIELO
   * - clocks, budgets, latency
     - ``clk`` 1.0 GHz, ``hclk`` 500 MHz, 49 cycles
     - the same

Each memory clock gate is an ICGx8DC, the write gates on the first net of the
``hclk`` tree, and each tile's clock pin is behind two buffers of the top's, so
the top's Liberty views show the tiles' inputs and outputs against a clock
about 26 ps later at FF than release 1.4's tree would give them. The release
bits can be changed by a metal-only change as in release 1.4: the spare map
(``spares.tsv``) lists each bit's gate, its value and both ties, and moving the
gate's A2 to the other tie changes the bit.

Release 1.6, single-port library memories
------------------------------------------

Release 1.6 is release 1.4 with each copy of the library in one single-port
``fakeram7_256x32`` on ``clk`` (``gokarna_dm_sp``), for a chip whose memory
offering has no two-port memories. A chip takes release 1.4's base tile
unchanged (``views/spare`` and its GDS) with the derivative's top, in release
1.4's outline and with every signal pin where release 1.4 has it. Figures below
come from the working build of ``runs/sp-2.rst``.

.. list-table:: What release 1.6 changes against release 1.4
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.4
     - release 1.6
   * - outline, pins
     - 496.584 x 126.360 um, release 1.0's pins
     - the same outline and signal pins (``make sp-footprint``); the supply
       pins' M1 and M2 rail ends at the west edge stop where the taller
       memories cover the bay's rows
   * - library memories
     - two ``fakeregfile_128x64``, read port on ``clk``, write port on
       ``hclk``
     - two ``fakeram7_256x32`` (8.360 x 42.000 um), both on ``clk``, each
       behind an ICGx8DC near the root of the ``clk`` tree
   * - library write
     - held while a commit is pending or SYNCED = 0, then no wait state,
       never ERROR
     - crosses to the compute domain and back: 6 wait states at 1.0 GHz and
       500 MHz, as a library read, and ERROR while the compute domain is in
       reset
   * - compute domain's part of a commit
     - 12 ``clk`` cycles
     - 20 ``clk`` cycles
   * - ``ID``
     - 0x444D0014
     - 0x444D0016
   * - power at full load, TT
     - 99.16 mW (tiles 8 x 11.69)
     - 98.94 mW (tiles 8 x 11.69, memories 1.5 mW each)
   * - ``clk`` setup at SS, hold at FF, top
     - +72.0 and +12.2 ps
     - +87.3 and +9.7 ps (+8.6 ps in shift mode)
   * - ``out_valid`` clock to output in the Liberty views, SS, TT, FF
     - 656, 490 and 396 ps
     - 640, 475 and 380 ps
   * - ports at SS, setup slack
     - index +229.8, results +194.9, AHB-Lite +313.5 and +77.2 ps
     - index +248.2, results +211.9, AHB-Lite +623.7 and +374.0 ps
   * - hold buffers at the top
     - 1,323
     - 244
   * - static IR drop at the top
     - 0.95% on release 1.0's bumps
     - 0.95% on the same bumps
   * - scan
     - 16 chains, 2,100 to 2,173 flops
     - 16 chains, 2,104 to 2,139 flops, the ``hclk`` flops on chains 0 and 1
   * - clocks, budgets, latency
     - ``clk`` 1.0 GHz, ``hclk`` 500 MHz, 49 cycles
     - the same

No path enters a memory from ``hclk``. The crossings are those of release 1.4,
and the holding register between the domains now also carries the write data
(``u_link.hold_wdata``), under the same bound and qualification. The memories
have a typical view only, so every path that touches them is an estimate, as
for release 1.4. The simulation model of the memory is the project's own
(``sim/fakeram7_256x32.sv``), written from its Liberty. The release bits of
``ID`` can be changed by a metal-only change as in releases 1.4 and 1.5: the
spare map lists each bit's gate, its value and both ties.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - func
     - shift
     - use
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - tiles, feeder, selection, no-valid counter, SRAM read ports (in
       release 1.6 both memories), index and result ports
   * - ``hclk``
     - 500 MHz
     - 100 MHz
     - AHB-Lite slave, registers, SRAM write ports (none in release 1.6)

The block assumes no phase or frequency relation between ``clk`` and ``hclk``.
Every signal between them passes a synchronizer or is held stable by a
synchronized handshake, so the chip can derive the two clocks from one source
or from two. Each clock pin must receive its clock directly at the block
boundary, with the uncertainty of the timing budgets (30 ps setup and 8 ps hold
on ``clk``, 60 ps setup and 8 ps hold on ``hclk``). The chip adds no timing
path between the two clocks beyond the crossing constraints of the block.

The clock trees inside the block give these insertion delays from the clock
pin. Port registers are the registers that the port groups below reach, and
their skew is sign-off's, against the mean arrival at those registers. The
range over every register comes from flat timing across the top and its eight
tiles (``make flat-timing``).

.. list-table:: Clock insertion delay (ps)
   :header-rows: 1
   :widths: 12 10 30 16 32

   * - clock
     - corner
     - port registers (mean, skew)
     - port registers
     - every register (count)
   * - ``clk``
     - SS
     - 389.7, 10.7
     - 382.2 to 414.1
     - 381.2 to 433.3 (33,608)
   * - ``clk``
     - FF
     - 233.8, 7.5
     - 231.7 to 248.7
     - 219.9 to 267.9 (33,608)
   * - ``hclk``
     - SS
     - 105.2, 10.2
     - 107.8 to 138.4
     - 102.2 to 127.1 (103)
   * - ``hclk``
     - FF
     - 57.7, 6.4
     - 59.4 to 81.9
     - 55.7 to 71.0 (103)

The range at the port registers (``make port-timing``) includes the clock
gate of the index register and the SRAMs' write clocks, which sign-off's
port skew leaves out.

Resets
------

``rst_n`` resets the compute domain and ``hresetn`` the fabric domain. Both are
active low and asynchronous at the pin. Each is synchronized inside, for
assertion and release alike, so the chip needs no reset synchronizer of its own
for the block. Integration must keep these rules:

* Each reset pulse lasts at least 3 cycles of its own clock, with that clock
  running. A reset applied while its clock is stopped takes effect only when
  the clock starts.
* At power-up both resets are applied. They can be released in either order.
* Either domain can be reset alone at any time. The other domain keeps running.
* The AHB master drives IDLE while ``hresetn`` is low.

After ``rst_n`` rises the block accepts indexes from the 3rd ``clk`` edge on.
A transfer can start as soon as ``hresetn`` rises. One whose address phase
falls in the first two ``hclk`` edges is held with wait states until the slave
runs. Until software has committed a set, every index returns ``out_none`` =
1, and it does so again after every compute reset.

A start-up runs in this order. The commit steps are given in full in the
commit section of the interface document.

#. Start both clocks and hold ``rst_n`` and ``hresetn`` low for at least 3
   cycles of each.
#. Release both resets, in either order.
#. Read ``STATUS`` until SYNCED = 1 and CRST = 0.
#. Write the library entries, then ``SET`` and ``CAND_EN``, then ``CTRL``, and
   read ``CTRL`` until PENDING = 0.
#. Send indexes. Each result follows 49 ``clk`` cycles after its index.

Ports and boundary timing
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 14 22 36

   * - ports
     - clock
     - external delay
     - drive and load
   * - ``in_valid``, ``in_index``
     - ``clk``
     - 450 ps input
     - BUFx4 driver, 4 fF
   * - ``out_*``
     - ``clk``
     - 400 ps output
     - BUFx4 driver, 4 fF
   * - AHB-Lite inputs and outputs
     - ``hclk``
     - 1.0 ns
     - BUFx4 driver, 10 fF
   * - ``scan_in``, ``scan_out``
     - shift clocks
     - 3.0 ns (shift mode)
     - BUFx4 driver, 10 fF
   * - other ports
     -
     -
     - BUFx4 driver, 10 fF

The budgets are met with these slacks on the routed block, setup at SS and
hold at FF, each on the block's own extraction (``make port-timing``). The
figures of release 1.1 come from the ECO top of ``runs/signoff-clean-2.rst``.

.. list-table:: Port slack (ps)
   :header-rows: 1
   :widths: 28 16 14 14 14 14

   * - port group
     - registers
     - setup, SS (1.0)
     - hold, FF (1.0)
     - setup, SS (1.1)
     - hold, FF (1.1)
   * - ``in_valid``, ``in_index``
     - 26
     - +260.4
     - +25.5
     - +260.4
     - +25.5
   * - ``out_*``
     - 37
     - +280.1
     - +85.6
     - +280.1
     - +85.6
   * - AHB-Lite inputs
     - 36 (37 in 1.1)
     - +494.2
     - +12.4
     - +494.4
     - +12.2
   * - AHB-Lite outputs
     - 36
     - +282.5
     - +60.9
     - +242.7
     - +60.9

The latency from ``in_valid`` to ``out_valid`` is 49 ``clk`` cycles for every
block, in every condition. The result port has no back-pressure, so the FEC
encoder must take a result in every cycle in which ``out_valid`` is 1.

Pin sides and layers
--------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - edge
     - pins
   * - west, at the spine, on M4
     - ``in_valid``, ``in_index``, ``clk``, ``rst_n``
   * - east, at the spine, on M4
     - ``out_valid``, ``out_labels``, ``out_cand``, ``out_none``
   * - north, above the SRAM bay, on M5
     - AHB-Lite pins, ``hclk``, ``hresetn``
   * - north, above the upper tile row, on M7
     - ``scan_en``, ``scan_in``, ``scan_out``
   * - the whole die, on M9
     - ``VDD`` and ``VSS`` straps, where the bumps land

The block routes signals on M1 to M7. M8 and M9 carry the power grid only, and
the supply is taken from M9. The block uses every layer up to M9, so the chip
does not route across it. The tiles inside use M1 to M6, and the block crosses
them on M7.

Power supply and IR drop
------------------------

The static IR drop limit of 2% per rail is split between the levels, 0.5% in
a tile and 1.5% in the top, because their drops add. The top figure rests on
this feed model, which the chip must match or improve on:

* bumps at 50 um pitch for each rail over the whole block,
* each bump connected through its 16 um pad to the M9 straps below it, and
  modeled as feed points on those straps under the pad, and
* the VDD array centred on the die and the VSS array offset from it by half a
  pitch in both directions (``flow/top/bumps.tcl`` writes the points that sign-off uses
  into ``signoff/gokarna_dm.power.toml``).

A feed at one point per bump, or a supply along whole straps, is a different
model, and the split does not hold for the first. The analysis counts 1.5 mW for
each SRAM, an estimate. With that model the top drops 0.88% on VDD and 1.07% on
VSS, and the tile 0.21% in its own sign-off, so the worst sum is under 1.3%.

.. list-table:: Power at the typical corner
   :header-rows: 1
   :widths: 40 30 30

   * - load
     - standard cells
     - share of full load
   * - full (``+test=workload``)
     - 114.60 mW
     - 100%
   * - quarter (``+test=quarter``)
     - 35.05 mW
     - 30.6%
   * - idle (``+test=idle``)
     - 5.64 mW
     - 4.9%
   * - scan shift at 100 MHz, random fill
     - 17.39 mW
     - 15.2%

The standard-cell figures come from ``make power-ratios shift-power`` on the
routed netlists of both levels with the testbench's activity. Sign-off's own
figure for the workload is 118.9 mW, which counts each tile at its own run and
the SRAMs at their estimate.

Hardened tile
-------------

The tile is placed eight times, in orientation R0 in the upper row and MX in
the lower row. Its views:

* The abstract (LEF) has every signal pin on the spine-facing edge, inputs in
  the west half and outputs in the east half, M6 supply straps as power pins,
  and routing obstructions on M1 to M6.
* The timing views (Liberty) are written from the routed tile on its
  extraction for SS, TT and FF, each in a session of its own. The kit has one
  set of RC rules, which serves every corner. The views carry the clock
  insertion delay of the tile, 147.9 ps at SS and 87.4 ps at FF at its port
  registers, which the top clock tree balances against.
* The tile is also delivered as GDS, netlist and SPEF, for flat timing across
  both levels and for the final merge.

Every tile input is registered at the boundary and every output comes from a
register. The budget outside the tile is 600 ps of the ``clk`` period on each
side.

Scan
----

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, with
``scan_en`` common to all of them. Shift runs at 100 MHz on both clocks with
``scan_en`` = 1. ``scan_en`` must be 0 in functional operation. Each chain
holds half a tile and a share of the top's own flops, 564 in release 1.0 and 565
in release 1.1. The chains hold 2,100 to 2,172 flops in release 1.0 and 2,100
to 2,173 in release 1.1, within 3.4% and 3.5% of each other
(``checks/chains.py``).

Chain 0 starts with the top's ``hclk`` flops (102, or 103 with RSTDET in
release 1.1), which end in a lockup latch
on ``hclk``, and goes on with ``clk`` flops. Every other chain is on ``clk``
from ``scan_in`` on. Each chain passes a lockup latch on ``clk`` in front of its
tile chain, and the tile chain ends in the tile's own lockup on ``clk``, so
every ``scan_out`` is launched from a ``clk`` lockup.

Every flop is a scan flop with an inverting output, so a pattern is inverted at
every flop along the chain. A lockup latch sits wherever a chain changes clock
tree, and every chain ends in one on its last clock, so the chip can capture
``scan_out`` on either clock tree. A chip segment that feeds ``scan_in`` from
another clock tree must end in a lockup latch of its own. The block has no
scan compression and no test clock control of its own. Only the functional and
shift modes are timed.

Hand-off views
--------------

``make handoff`` writes the views of release 1.1 under ``build/handoff/``, one
folder a level, those of release 1.0 under ``build/handoff-1.0/``, release 1.2,
the 1200 MHz grade, under ``build/handoff-1.2/``, release 1.3 under
``build/handoff-1.3/``, release 1.4 under ``build/handoff-1.4/``, release 1.5
under ``build/handoff-1.5/`` and release 1.6 under ``build/handoff-1.6/``, from
the build that ``make signoff`` leaves. The hand-offs of releases 1.4, 1.5 and
1.6 add each level's spare map, and those of releases 1.5 and 1.6 hold the tile
of release 1.4 beside their own top. The grade's folder holds the same files for its own
tile and top, with ``dm_tile_1200.sdc`` and ``gokarna_dm_1200.sdc`` as the
source constraints (``runs/release-4.rst``: 32 files). The top of release 1.1 is the ECO top, and
its tile is the tile of release 1.0. It reads the extraction and the
constraints from that run's whole sign-offs, so it needs that run first.
``SHA256SUMS`` in each folder lists every file, and
``build/handoff/changed-from-1.0.txt`` lists the files of release 1.1 that
differ from release 1.0. Views of the top that rest on the SRAM's typical view
(its Liberty views, and every SRAM path in them) are estimates, as
`SRAM model`_ explains.

.. list-table::
   :header-rows: 1
   :widths: 28 28 12 20 12

   * - file (under ``build/handoff/LEVEL/``)
     - content
     - corner or mode
     - written by
     - changed in 1.1
   * - ``final.gds``
     - merged layout, with the tiles' and the SRAMs' cells in the top's
     - all
     - ``make tile-final``, ``make top-final``, ``make eco``
     - top
   * - ``dm_tile.lef``, ``gokarna_dm.lef``
     - abstract: pins, supply pins, obstructions
     - all
     - ``make tile-views``, ``make top-views``, ``make eco-views``
     - no
   * - ``lib/LEVEL_SS.lib``, ``_TT``, ``_FF``
     - timing view, each written in a session of its own with one corner
       loaded and no port drivers
     - SS, TT, FF (func mode)
     - ``make tile-views``, ``make top-views``, ``make eco-views``
     - top
   * - ``dm_tile.v``, ``gokarna_dm.v``
     - routed netlist with the scan flops, lockups, clock trees and repair
       buffers
     - all
     - ``make flat-timing`` (``checks/write_netlist.tcl``), ``make handoff``
     - top
   * - ``spef/SS.spef``, ``TT``, ``FF``
     - extraction that sign-off read at each corner (one set of RC rules
       serves all three, so the files are equal)
     - SS, TT, FF
     - ``make tile-signoff``, ``make top-signoff``, ``make eco-signoff``
     - top
   * - ``sdc/func_SS.sdc`` to ``sdc/shift_FF.sdc``
     - constraints as sign-off applied them, with the port budgets resolved
       against that corner's clock arrival
     - func, shift at SS, TT, FF
     - ``make tile-signoff``, ``make top-signoff``, ``make eco-signoff``
     - no
   * - ``dm_tile.sdc``, ``gokarna_dm.sdc``
     - source constraints of both modes (``DM_MODE`` selects one)
     - func, shift
     - committed in ``sdc/``
     - no

The last column is ``changed-from-1.0.txt`` of the hand-off written from the
build of ``runs/signoff-clean-2.rst``: eight files of the top differ (the GDS,
the netlist, three Liberty views and three extractions), and every file of the
tile and the top's abstract and constraints are equal.

The tile's Liberty views and abstract are also committed in ``views/``, from
which the top's flow reads them; ``make tile-handoff`` renews them, and the
top's sign-off checks that the committed and the rebuilt views agree.

SRAM model
----------

The library SRAM, ``fakeregfile_128x64``, comes with a Liberty file for one
typical corner only. Timing at SS and FF uses that model with a 10% derate, so
every timing figure on an SRAM path (read data into the feeder, write data and
address from the fabric) is an estimate. The macro is 8.36 x 33.6 um, has its
pins on one long edge on M4 and blocks M1 to M4. Its power is taken as 1.5 mW in
the IR analysis, which is an assumption and not a characterized figure. A real
memory must be checked against these views before tape-out.
