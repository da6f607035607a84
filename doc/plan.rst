Design specification
====================

Gokarna-DM is one distribution matcher of a coherent transponder DSP. It maps a
24-bit index to a block of 16 amplitudes from {1, 3, 5, 7} at one block per
``clk`` cycle, or 16 G amplitudes/s at 1.0 GHz. It is built on ASAP7 as one top
level, ``gokarna_dm``, holding ``CANDIDATES`` copies of one hardened unranker
tile, ``dm_tile``, and two library SRAMs. What is seen at the ports and
registers is specified in the interface document. This document gives the
design behind it. Tables are written for ``CANDIDATES`` = 8.

Function
--------

A candidate is a composition (n0, n1, n2, n3) of 16 labels, its sequence count
S and its energy E. Every tile holds one candidate and unranks every index into
the lexicographically ordered sequences of that composition, one position per
step, by integer arithmetic on the remaining multinomial count. A selection tree
in the top level takes the valid candidate of least energy (ties to the lower
candidate) and drives its labels and number. The candidates come from a
128-entry library, 16 sets of eight entries, that software fills over AHB-Lite.

Arithmetic of one step
----------------------

At position p there are N = 16 - p labels left, a remaining count M and a
remaining index R. Step 0 starts with M = S and R = I. Each value is carried in
w(N) bits, the bit length of the largest multinomial count of N labels over
four levels. The RTL, the model and the testbench each compute w(N) with a constant
function rather than a typed table, and the table below lists its values. R never grows, so the RTL keeps
at most 24 bits of it.

Each step divides by a constant, because N is fixed at each position. The
reciprocal is r = ceil(2^F / N) with F = w + 6. A step takes three cycles:

#. D = floor(M x r / 2^w). D keeps 6 fraction bits.
#. P_k = floor((D x c_k + 32) / 64) mod 2^w for k = 1, 2, 3, where c_1 = n0,
   c_2 = n0 + n1 and c_3 = n0 + n1 + n2 (5 bits, modulo 32). P_0 = 0 and
   P_4 = M.
#. The borrows b_k = (R < P_k) select the label. It is 0 if b_1, else 1 if
   b_2, else 2 if b_3, else 3, so every input has a label. Then
   R' = (R - P_l) mod 2^w, M' = (P_(l+1) - P_l) mod 2^w, both cut to their low
   w(N - 1) bits, and n_l' = (n_l - 1) mod 32.

Position 15 needs no arithmetic. Its label is the first level k whose count is
not 0 after step 14, or 3 if all are 0, and it is formed in the last cycle of
step 14.

.. list-table:: Constants per position
   :header-rows: 1

   * - N
     - largest count
     - w
     - F
     - r
     - bits of r
     - bits of D
   * - 16
     - 63063000
     - 26
     - 32
     - 268435456 (2^28)
     - 29
     - 28
   * - 15
     - 15765750
     - 24
     - 30
     - 71582789
     - 27
     - 27
   * - 14
     - 4204200
     - 23
     - 29
     - 38347923
     - 26
     - 26
   * - 13
     - 1201200
     - 21
     - 27
     - 10324441
     - 24
     - 24
   * - 12
     - 369600
     - 19
     - 25
     - 2796203
     - 22
     - 22
   * - 11
     - 92400
     - 17
     - 23
     - 762601
     - 20
     - 20
   * - 10
     - 25200
     - 15
     - 21
     - 209716
     - 18
     - 18
   * - 9
     - 7560
     - 13
     - 19
     - 58255
     - 16
     - 16
   * - 8
     - 2520
     - 12
     - 18
     - 32768 (2^15)
     - 16
     - 15
   * - 7
     - 630
     - 10
     - 16
     - 9363
     - 14
     - 14
   * - 6
     - 180
     - 8
     - 14
     - 2731
     - 12
     - 12
   * - 5
     - 60
     - 6
     - 12
     - 820
     - 10
     - 10
   * - 4
     - 24
     - 5
     - 11
     - 512 (2^9)
     - 10
     - 9
   * - 3
     - 6
     - 3
     - 9
     - 171
     - 8
     - 8
   * - 2
     - 2
     - 2
     - 8
     - 128 (2^7)
     - 8
     - 7
   * - 1
     - 1
     - 1
     -
     -
     -
     -

Where r is a power of two, D is a shift of M and needs no multiplier or
register of its own.

The arithmetic is exact. For a well-formed entry (counts summing to 16, S their
multinomial count, I < S), M x c_k / N is an integer, the sum of the counts of
the sequences that start with a lower label. D x c_k / 64 differs from it by
less than 0.25, because rounding r up adds less than M x c_k / 2^(w+6) < 0.25
and the floor of D removes less than c_k / 64 <= 0.25. Rounding to nearest
therefore gives the exact prefix. Entries that are not well-formed get the
labels that these widths and rules define, and the model follows the same rules
bit for bit.

For counts (2, 3, 4, 7), S = 14414400 and I = 10000000, step 0 has D = 57657600
and prefixes 1801800, 4504500 and 8108100. R is not below P_3, so position 0
gets label 3, R' = 1891900 and M' = 6306300. Step 1 has prefixes 840840,
2102100 and 3783780, gives label 1 and leaves R' = 1051060 and M' = 1261260.
The whole block is 0x9B43BFB7.

A tile reports its candidate as valid when the block is valid, the tile is
enabled, the 7-bit sum of its counts is 16 and I < S on 26 bits. The selection
takes the least key {not valid, E, k} over all candidates. The result does not
depend on the shape of the tree. The tree compares tile c with tile c + 4 in
each column and then selects among the four columns.

Pipeline and latency
--------------------

The latency is the number of register stages from the ``in_*`` pins to the
``out_*`` pins, 49 cycles against a cap of 52.

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 30

   * - stages
     - cycles
     - registers
     - place
   * - 1
     - 1
     - index input register (``in_valid``, ``in_index``)
     - top, west end of the spine
   * - 2
     - 1
     - tile input register (``idx_*``, ``prm_*``)
     - tile boundary
   * - 3 to 47
     - 45
     - steps 0 to 14, three cycles each, the last of them being the tile output register
     - tile
   * - 48
     - 1
     - column selection register
     - top, spine under each column
   * - 49
     - 1
     - final selection and output register (``out_*``)
     - top, east end of the spine

Each cycle of a step holds one carry-propagate add at most. The first cycle
forms D (a constant multiply and its final add), the second forms the three
prefixes in parallel (a multiply by a 5-bit count and its final add) and the
third takes the compares as borrows of R - P_k and selects the label, R' and M'.
Later steps carry narrower values, but every step keeps three stages so that
the latency does not depend on the entry.

The three spare cycles are kept for timing fixes: a register in the middle of
the index broadcast, or a third selection stage. One is spent only where a run
record shows the need, and the latency then changes in this document and in the
interface document together, before the RTL is frozen.

The block-valid bit travels in a 48-stage delay line in the spine from the index
input register to the output register, and it alone drives ``out_valid``. An
accepted index therefore gives one result even when no candidate is enabled. The
tile carries its own valid bits, E and the labels formed so far with every
block, so each block is computed and selected with the parameters that were
active when it entered step 0.

Clock gating and operand isolation
----------------------------------

Every stage of a tile sits behind its own ``dm_clkgate``, an ICGx1 with SE tied
to ``scan_en``. Its enable is the candidate-valid bit of the block that enters
the stage, which includes the tile enable, so idle steps and disabled tiles do
not clock. The staging and active parameter registers are gated by
``prm_load`` and ``prm_commit``.

The valid bits must clear when no block follows, so they stay on the ungated
clock. In a tile these are the candidate-valid bit and the result flag of each
stage and a few control flops, about 100 flops. In the top they are the
block-valid delay line, the synchronizers and the control flops. Every other
flop is gated. The requirement is 90%.

Operand isolation is done by holding. Every arithmetic input comes from a gated
register, and the index is ANDed with the tile's active enable before step 0,
so a disabled tile sees a constant operand.

Power is measured on the routed netlist at the typical corner with the activity
of the testbench runs at full load (workload), at one block every four cycles
(quarter) and with no blocks (idle). Idle must stay at or below 15% of full
load and quarter load at or below 40%.

Library and commit
------------------

Each of the two SRAMs (``fakeregfile_128x64`` in ``dm_libram``, ``u_lib_0`` and
``u_lib_1``) holds one copy of the library, 128 entries of 64 bits. The write
port is on ``hclk`` and takes a 64-bit mask, so the bus writes 32-bit halves.
The read port is on ``clk`` and feeds the tiles. The fabric domain owns the copy
choice. It records the committed copy (COPY) and writes only the other copy.

A commit starts with a ``CTRL`` write. The fabric loads a holding register
without reset with the copy to make active (COPY xor SWAP), ``SET`` and
``CAND_EN`` and raises a request on the crossing channel. The feeder in the
compute domain reads entries 8 x SET + k of that copy, one per cycle, and drives
each onto the common ``prm_data`` bus with its tile's ``prm_load``. The enable
bit of the parameter word is bit k of the captured enables. One cycle after the
last load the feeder pulses ``prm_commit``, which every tile samples at the same
edge. The compute domain then records the copy as its own active copy and
acknowledges. Indexes accepted before the switch use the old parameters and
later ones the new parameters, with no gap.

While a commit is pending, library accesses and writes of ``SET``, ``CAND_EN``
and ``CTRL`` are held. The feeder and the bus therefore never use one SRAM port
at the same time, and software never writes a copy that is being fed.

Crossing channel
----------------

The only signals that cross between the domains are the levels of one
four-phase channel, two registers held stable by it, the reset levels and the
SRAM contents.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - signal
     - direction
     - content
   * - ``req``
     - fabric to compute
     - request level, through ``dm_sync``
   * - holding register
     - fabric to compute
     - op, copy, set, enables, library entry and half. No reset, stable
       while ``req`` is high.
   * - ``crst_seen``
     - fabric to compute
     - the fabric has seen the compute reset, through ``dm_sync``
   * - ``flush``
     - fabric to compute
     - the fabric has been reset and waits for the compute domain to be idle,
       through ``dm_sync``
   * - ``ack``
     - compute to fabric
     - acknowledge level, through ``dm_sync``
   * - result register
     - compute to fabric
     - data[31:0], known and copy. No reset, written before ``ack`` rises
       and stable until ``req`` falls.
   * - ``crst``
     - compute to fabric
     - the compute domain is or was in reset, through ``dm_sync``
   * - ``flushed``
     - compute to fabric
     - answer to ``flush``: the compute domain is idle and has seen ``req``
       low, through ``dm_sync``

.. list-table:: Operations
   :header-rows: 1
   :widths: 8 18 74

   * - op
     - name
     - compute domain action
   * - 0
     - COMMIT
     - feed the set from the named copy, pulse ``prm_commit``, record the copy
   * - 1
     - LIB_READ
     - read one half of one entry of the named copy
   * - 2
     - NV_READ
     - return the no-valid count
   * - 3
     - NV_CLEAR
     - clear the no-valid count
   * - 4
     - READBACK
     - return known and copy only

The channel follows these rules:

* One operation at a time. The fabric raises ``req`` only while its synchronized
  ``ack`` and ``flushed`` are low and ``flush`` is low.
* The fabric writes the holding register only while ``req`` is low, and never
  while it is in reset or ``flush`` is high.
* The compute domain copies the holding register once, when it sees the
  synchronized ``req`` rise while idle. It then performs the operation, writes
  the result, raises ``ack``, waits for ``req`` to fall and drops ``ack``.
* Every result carries known (a commit has completed since the last compute
  reset) and the copy that the last commit made active.
* When an NV_CLEAR and a no-valid result fall on one edge, the clear wins.

Crossing paths are constrained with ``set_max_delay -datapath_only`` of one
``clk`` period and ``set_false_path -hold``. The design uses no clock groups and
no blanket false paths.

Clocks
------

``clk`` (1.0 GHz) drives the tiles, the feeder, the selection, the no-valid
counter and the SRAM read ports. ``hclk`` (500 MHz) drives the AHB slave, the
registers and the SRAM write ports. The two clocks are asynchronous. The block
has two modes: ``func``, and ``shift``, in which both clocks run at 100 MHz
with ``scan_en`` = 1.

The SRAM clock pins are balanced as register sinks of their clock tree, not as
macro pins with an insertion delay of their own. The top clock tree balances the tile clock
pins against the insertion delay given in the tile timing views.

Resets
------

Each reset pin is sampled by a ``dm_sync`` in its own domain. The synchronizer
flops have no reset, and assertion and release both pass the two flops. Control
logic uses only the synchronizer output, as a synchronous reset. No flop has an
asynchronous reset, because the ASAP7 scan flops have none. A pulse must last at
least 3 cycles of its own clock, so that every reset reaches the logic for at
least three edges and crosses to the other domain as a clean level. Control
registers have a reset, and datapath registers and the SRAM contents have none.

A compute reset alone clears the valid bits of the spine and the tiles, the
enable bits of every staging and active register, known, the feeder state and
the no-valid count. ``in_valid`` is ignored while the compute domain is in
reset. The compute domain sets ``crst`` and holds it after the reset until it
has seen ``crst_seen`` high. At the first edge where the fabric sees ``crst``,
it drops ``req``, clears PENDING (setting ABORTED if it was set), answers a held
library read or ``NOVALID`` access with ERROR, raises ``crst_seen`` and sets
CRST. It drops ``crst_seen`` and clears CRST when ``crst`` falls. After its
reset the compute domain takes no request until it has seen ``crst_seen`` high
and then ``req`` low, so a request from before the reset never runs. The fabric
keeps COPY and keeps the committed copy out of reach of the bus.

A fabric reset alone returns the registers and the fabric side of the channel to
their reset values (COPY = 0, SYNCED = 0, ``req`` = 0, ``crst_seen`` = 0,
``flush`` = 1). The compute domain keeps running with its committed parameters,
and an operation that it has started finishes from its own copy of the holding
register. Its acknowledge then goes unanswered and falls when the compute
domain sees ``req`` low. The compute domain raises ``flushed`` once it is idle
with its synchronized ``req`` low and ``flush`` high, and drops it when
``flush`` falls. The fabric drops ``flush`` when it sees ``flushed``, and its
channel is free again when ``flushed`` has fallen. Every operation that the
compute domain took before the reset has then ended, and no acknowledge of one
of them can answer a later request. The fabric then starts a READBACK, whose
result sets COPY (0 when known is 0) and SYNCED. If CRST is 1 when the fabric
leaves reset, or rises before the READBACK completes, the fabric sets SYNCED at
once and keeps COPY, because no copy is active in the compute domain. A fabric
reset never starts a commit. A commit whose request the compute domain had not
taken when the fabric reset started may or may not run, and the READBACK shows
which.

The address phase of the AHB slave is captured by registers without reset that
sample at every ``hclk`` edge with ``hready`` high. A transfer in the two edges
after ``hresetn`` rises is therefore held with wait states and served once the
slave runs.

Floorplan
---------

The die is a rectangle long in the west-east data direction, planned at about
504 x 124 um. It is set from the first synthesis and frozen at RTL freeze.

* A bay 20 um wide at the west end spans the die height. It holds the two SRAMs
  upright, ``u_lib_0`` above the spine and ``u_lib_1`` below it. The SRAM has
  all its signal pins on one long edge, and both macros are mirrored so that
  this edge faces east (MY above the spine, R180 below it). East of the SRAMs
  the bay holds the feeder, the AHB slave, the registers and the crossing.
* A horizontal spine at most 12 um tall runs east of the bay between the two
  tile rows. It carries the index broadcast and the parameter bus eastward, the
  column selection registers under each column and, at the east end, the final
  selection and output register at the ``out_*`` pins. The index input register
  sits at the ``in_*`` pins at the west end of the spine.
* The upper row holds tiles 0 to 3 from west to east in orientation R0. The
  lower row holds tiles 4 to 7 in orientation MX, so that every tile faces the
  spine with its pin edge. Column c holds tiles c and c + 4.
* Every gap between tiles, the spine included, is at most 12 um. The channels
  between columns are planned at 10 um.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 30 70

   * - edge
     - pins
   * - west, at the spine
     - ``in_valid``, ``in_index``, ``clk``, ``rst_n``
   * - east, at the spine
     - ``out_valid``, ``out_labels``, ``out_cand``, ``out_none``
   * - north, above the bay
     - AHB-Lite pins, ``hclk``, ``hresetn``
   * - north, above the upper row
     - ``scan_en``, ``scan_in``, ``scan_out``, reaching the spine on M7
   * - tile, spine-facing edge
     - every tile pin, inputs in the west half and outputs in the east half

Inside a tile the steps run from west to east, from the input pins to the
output pins.

The tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. The top crosses the tiles on M7 alone, and it crosses the SRAMs on M5 to
M7, because the SRAM blocks M1 to M4.

Power grid and IR drop
----------------------

A tile has follow-pin rails and straps up to M6, and its M6 straps are its
supply pins. The top joins them with M7 straps and carries the supply on M8 and
M9. The static drop limit of 2% per rail is split as 0.5% inside a tile and
1.5% at the top, because the drops of the two levels add. At the nominal 0.7 V
that is 3.5 mV in a tile and 10.5 mV at the top.

The top is fed from a bump array at 50 um pitch per rail. Each bump is modeled
as feed points on the M9 straps that lie under its 16 um pad, neither as one
point nor along whole straps. The planned die lies under about 25 bumps of each
rail. The analysis counts 1.5 mW for each SRAM. The block is expected near
1.6 W/mm2 at full load, about 100 mW on the planned die (estimate). An IR run on
the floorplanned grid confirms the split before placement settles.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - path
     - budget
     - mode
   * - ``in_*``
     - input delay 450 ps on ``clk``
     - func
   * - ``out_*``
     - output delay 400 ps on ``clk``
     - func
   * - AHB inputs and outputs
     - 1.0 ns on ``hclk``
     - func
   * - ``scan_in``, ``scan_out``
     - 3.0 ns on the 10 ns shift clocks
     - shift
   * - tile inputs and outputs
     - 600 ps of the ``clk`` period outside the tile
     - func
   * - clock uncertainty
     - 30 ps setup and 8 ps hold on ``clk``, 60 ps setup and 8 ps hold on ``hclk``
     - both
   * - crossing paths
     - 1.0 ns maximum, datapath only, no hold check
     - both

Ports are driven by a BUFx4 cell. The index and result ports carry a 4 fF load
and the other ports 10 fF.

Timing is signed off at SS (0.63 V, 100 C) with maximum RC and at FF with
minimum RC, with 5% OCV and 10% on the SRAM, whose Liberty is typical only.
Flat timing over both levels is run by a project script.

Vt policy
---------

Cells are LVT by default. SLVT cells are used on critical paths, up to 32% of
all cells. The share is measured on the routed netlist by a project script.

Scan
----

Every flop is a scan flop. The SDFH flop has only a QN output, so the data
inverts at every flop, and the shift simulation accounts for that. Clock gates
pass the clock while ``scan_en`` is high. ``scan_en`` reaches about 36,000 flops
and 400 gates (estimate), so it gets a buffer tree like a clock.

Each tile has two chains, split evenly by placement. The top has 16 chains, from
``scan_in[k]`` to ``scan_out[k]``. Chain k runs through a placement-ordered
segment of the top's own flops, then through chain k mod 2 of tile k div 2, and
leaves at ``scan_out[k]``. The top's ``hclk`` flops are kept on as few chains
as possible and are placed at the start of their chains. The chains are ordered
after a first global placement, which keeps the chain wiring short (Semiconductor
Quality Assurance and the Evolution of DFT, section 2.2.2, Scan chain
reordering; DFT in Depth: Scan Compression, At-Speed Test, Coverage and Impact
on Physical Implementation, section 7, Physical-aware DFT).

Every segment that hands the chain to another clock tree ends with a
``dm_lockup`` latch (DLLx1, transparent while its clock is low) on its own,
launching clock. This applies at the end of every top segment before a tile,
at the end of every tile chain inside the tile before ``scan_out``, and wherever
a chain changes between ``hclk`` and ``clk``. The first flop of the next segment
then captures half a shift period after the launch, whatever the skew between
the trees (Semiconductor Quality Assurance and the Evolution of DFT, section 2.3,
Lockup latch, and section 2.3.2, Role and placement of the lockup latch). In the
RTL each chain is empty, with the lockup alone between ``scan_in`` and
``scan_out``, and the stitching step of the layout flow inserts the flops in
front of the lockup.

All 16 chains must be balanced within 5%, because every chain shifts for as
long as the longest (Scan Design and Test Compression, chapter 6, section Scan
test time and chain balance; Semiconductor Quality Assurance and the Evolution
of DFT, section 2.2.1, Scan chain input and output budgeting). A chain holds
half a tile, about 2,180 flops, and a share of the top's own flops, about 45 of
some 700 (estimates), so the tiles set the length and the top segments balance
it.

Shift runs at 100 MHz. Because every flop toggles during shift, shift power is
measured from a shift simulation with random fill and compared with the
functional full load (DFT in Depth: Scan Compression, At-Speed Test, Coverage and
Impact on Physical Implementation, section 6, Power, IR drop and multi-voltage
domains; Scan Design and Test Compression, chapter 6, section Shift power and IR
drop). A project script shifts a pattern through every chain in a gate-level
simulation.

Sizes and margins
-----------------

All sizes in this section are estimates derived from the planned widths. The
first synthesis run replaces them, and the outline is frozen from its result.

.. list-table:: Tile flops (estimate from the register widths)
   :header-rows: 1
   :widths: 50 20 30

   * - group
     - flops
     - note
   * - steps 0 to 14, three stages each
     - about 4,170
     - widths of M, R, D, P_k, counts, E and labels
   * - tile input register
     - 85
     - ``idx_*``, ``prm_*``
   * - staging and active registers, reset sync
     - about 115
     - 2 x 57 bits
   * - total
     - about 4,360
     -

.. list-table:: Tile and die outline (estimate)
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value
   * - flop area (SDFHx1, 1.35 x 0.27 um)
     - 4,360 x 0.365 = about 1,590 um2
   * - other cells
     - 24,000 planned - 4,360 = about 19,600
   * - their area at 0.09 um2 mean (adder-heavy logic)
     - about 1,760 um2
   * - clock gates (ICGx1)
     - about 50, 13 um2
   * - cell area after synthesis
     - about 3,360 um2
   * - growth from tree, repair and hold
     - 8% to 24%
   * - cell area after routing
     - 3,630 to 4,170 um2
   * - core at 58% utilization
     - 6,260 to 7,190 um2
   * - tile core at 2:1
     - 112 x 56 um to 120 x 60 um
   * - die width
     - 20 (bay) + 4 x 112 + 3 x 10 (channels) + 6 (east margin) = 504 um
   * - die height
     - 2 x 56 + 12 (spine) = 124 um
   * - die at 24% growth
     - 536 x 132 um

The planned die of 504 x 124 um follows from the lower growth figure and leaves
no margin north and south of the tile rows. At the upper figure the die grows to
about 536 x 132 um. The first floorplan adds a margin at the edges if the pins
or the grid need one. The top's own cells (about 12,000, planned) need about
1,300 um2, against about 11,800 um2 free in the bay, spine, channels and east
margin, so the top is limited by routing and not by area.

.. list-table:: Margins (estimate)
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - limit
     - planned
     - margin
   * - latency
     - 52 cycles
     - 49 cycles
     - 3 cycles
   * - channel between columns
     - 12 um
     - 10 um
     - 2 um
   * - spine height
     - 12 um
     - 12 um
     - none
   * - gated flops
     - at least 90%
     - about 97%
     - about 7 points
   * - SLVT share
     - at most 32%
     - LVT first
     - set by timing
   * - IR drop, tile and top
     - 2% together
     - 0.5% + 1.5%
     - none beyond the split
   * - tile input pins on half an edge
     - 56 um
     - 89 pins, about 18 um at 0.2 um spacing
     - about 38 um
   * - horizontal spine wires at the east end
     - about 770 tracks on M2, M4 and M6, before power
     - about 230 wires
     - about 70% free

The spine has no margin against the channel limit, so nothing may be added to
its height. Its wires are the index broadcast, the parameter bus and the column
results that travel east to the final selection.

``CANDIDATES`` is set within 6 to 8 after the first synthesis of the tile and
the top, to the value at which CANDIDATES x tile + top comes nearest the planned
204,000 placed cells. The tile is neither padded nor cut to fit. If no value
comes near, the planned size in this document is corrected instead.

First synthesis and frozen outline
----------------------------------

The first synthesis and layout replaced the estimates above. The figures come
from the runs named in the table, and the outline of both levels is frozen
with the RTL.

.. list-table:: Measured sizes
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - value
     - run
   * - tile cells after synthesis
     - 20,086
     - ``runs/tile-synth.rst``
   * - tile flops (scan) and clock gates
     - 4,139 and 49
     - ``runs/tile-synth.rst``
   * - tile cell area after synthesis
     - 2,916.9 um2
     - ``runs/tile-synth.rst``
   * - tile core, from 2,916.9 um2 x 1.20 / 0.58 at about 2:1
     - 109.512 x 55.080 um
     - ``runs/tile-synth.rst``
   * - tile die (frozen)
     - 111.672 x 57.240 um
     - ``runs/tile-synth.rst``
   * - tile placed cells after routing, taps left out
     - 22,088
     - ``runs/tile-signoff-1.rst``
   * - tile utilization after routing
     - 57.5%
     - ``runs/tile-signoff-1.rst``
   * - top's own cells after synthesis and after placement
     - 1,842 and 3,965
     - ``runs/top-place.rst``
   * - die (frozen)
     - 496.584 x 126.360 um
     - ``runs/top-floorplan.rst``
   * - SRAM bay, channels between columns, spine
     - 19.44, 10.152 and 11.88 um
     - ``runs/top-floorplan.rst``

The tile has fewer flops than estimated (4,139 against about 4,360) because n3
never reaches a label and is not carried down the steps. The top's own logic is
far smaller than planned (about 4,000 placed cells against 12,000), most of it
being buffers on the spine. Eight tiles and the top come to about 180,700
placed cells. Seven tiles would give about 158,600, so ``CANDIDATES`` stays at
8, the value nearest the planned 204,000, and the planned size of the block is
corrected to about 181,000 placed cells. No logic was added or removed to move
the count. In the clean rebuild of ``runs/signoff-clean-1.rst`` the block has
180,142 placed cells, 3,438 of them the top's own.

The RTL is frozen at the state that these runs and the sign-off runs of
``runs/tile-signoff-1.rst`` used. A later functional change is made as an ECO,
with its patch and its own sign-off configuration.

Verification
------------

The reference model implements the step arithmetic, the selection, the library,
the registers and the commit. Its tests compare each step with exact arithmetic
in every remaining-count state, and the labels with exact unranking for all 969
compositions of 16. The tile has its own testbench
with vectors from the model. The self-checking top-level testbench is written
from the interface document, and every run prints the measured latency.

The top-level testbench draws ``hclk`` at its own period (``+hclk_period_ns``,
2.0 ns unless given) beside ``clk`` (``+period_ns``), so the two clocks need not
have any ratio, and the phase between them walks through a run. Its reference
follows every crossing from the clock edges that occur, counted in edges of the
receiving clock as the interface document states them, and accepts both counts
only where edges of the two clocks lie within 3 ps of each other. Sign-off runs
it at 1.0 and 2.0 ns. ``make clock-ratios`` runs it at other pairs for a faster
compute clock (0.833, 0.9 and 1.25 ns against 2.0 ns, and 1.0 ns against 1.7
and 3.1 ns), and the tile's testbench at the same compute periods. The 1200 MHz
grade's sign-off runs both benches at 0.833 ns, and the top's ``ahb`` run there
at a fabric clock of 2.02 ns: at 0.833 and 2.0 ns, with the phase between the
clocks that this pair gives, that run misses a fault of the crossing channel's
arbitration which it catches at 1.0 and 2.0 ns (``runs/grade-1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - content
   * - workload
     - one index every cycle, measuring latency, throughput and the full-load
       activity
   * - quarter
     - one index every four cycles, activity for the quarter-load ratio
   * - idle
     - no index, activity for the idle ratio
   * - swap
     - swaps and reloads under full load, checking the switch edge and the
       absence of a gap
   * - sets
     - set changes across all 16 sets
   * - enables
     - enable patterns, including all candidates disabled
   * - creset
     - compute reset alone in mid-traffic and in mid-commit, with an access in
       the first cycle after it, held accesses against the reset, and in
       release 1.1 the cases of RSTDET
   * - creset_sweep
     - a commit swept over every ``hclk`` edge around a short compute reset
   * - freset
     - fabric reset alone in mid-traffic and in mid-commit, with an access in
       the first cycle after it
   * - powerup
     - both resets from power-up, with the library preloaded while the compute
       domain is in reset
   * - ahb
     - sizes, alignment, unmapped addresses, IDLE, BUSY and SEQ transfers, wait
       states and ERROR responses
   * - scan
     - shift mode at 100 MHz on both clocks, every chain from ``scan_in`` to
       ``scan_out``

Project scripts cover the scan shift simulation, a four-state simulation in
which no control output is unknown after reset, flat timing, clock-gate
coverage, the Vt mix, the power ratios, utilization, channels, chain balance
and lockups.

1200 MHz speed grade
--------------------

Release 1.2 is a second speed grade of the same block: the function of release
1.1 (the frozen RTL with ``eco/rtl.patch``), ``CANDIDATES`` 8, a latency of 49
cycles and one block per cycle, at a compute clock of 833 ps. Everything else is
as at 1.0 GHz: the fabric clock at 2.0 ns with 60 and 8 ps of uncertainty, the
shift clocks at 10 ns, the index input delay of 450 ps and the output delay of
400 ps as absolute times (so the time inside the block shrinks by 167 ps), the
AHB-Lite budgets of 1.0 ns, the frozen outlines, the pins and pin order of both
levels, the tile placement and channels, the Vt, power, gating, IR, layer and
scan limits. A chip can take either grade without changing its floorplan, its
FEC framing or its software. The 1.0 GHz block stays as released and buildable;
the grade is built beside it (``make grade-signoff``) in folders of its own
(``build/tile_1200``, ``build/top_1200``), and the grade tile, whose module is
still ``dm_tile``, hands its views to the grade top in ``views/1200``. Its
constraints are the 1.0 GHz files with the compute period changed
(``flow/grade/grade_sdc.sh`` writes ``sdc/dm_tile_1200.sdc`` and
``sdc/gokarna_dm_1200.sdc``).

Starting point. ``make grade-baseline`` times release 1.0's own layouts under the
grade's constraints at SS. The tile misses by 144.2 ps placed and 132.3 ps
routed (total -36.3 ns over its endpoints). Its worst routed paths lie in stage 3
of the steps (``r_s2`` to ``r_out`` and ``m_out``: the three compares, the label
select and the subtracts), 22 cells deep and mostly x1 LVT (AO32, AO221, AO21,
OA21, two FA), with the stage-2 prefix products a few ps behind; the launch clock
of the worst path arrives 27.5 ps after its capture clock, because each stage's
registers hang behind a clock gate. The top misses by 7.0 ps placed and 28.8 ps
routed (total -0.9 ns), on the paths from the column energies through the
compare and the label select to ``out_labels``.

Budget per step at 833 ps. Each of the 15 steps of a tile has three stages.
Of the period, 30 ps go to setup uncertainty, 5% of each path to OCV, about 20 ps
to the flop's setup and 25 ps to the clock gates' launch-after-capture, which
leaves about 700 ps of logic for each stage: stage 1 (the quotient product and
the two cumulative counts), stage 2 (the three prefix products, the deepest) and
stage 3 (compares, label select, subtracts). The tile's ports keep 60% of the
period outside the tile (500 ps), as at 1.0 GHz, so the tile's own register to
port paths get 333 ps, and the top's flat timing checks the sum. At the top the
index and result ports keep their absolute delays, so the first and last
register stages of the top get 383 and 433 ps less 30 ps of uncertainty.

Measures, in the order of what each was expected to gain.

1. Synthesis at the grade's period. The 1.0 GHz netlists were built for 1000 ps
   with 3 ps to spare by the synthesis estimate, and nothing in them is faster
   than that clock asked. Built for 833 ps, the same sources should take most
   of the 132 ps: deeper carry networks in the products, more SLVT on the
   critical cones, and larger drivers, for some percent of area. Expected: the
   tile within the 5% target at placement, the top met.
2. Vt policy. SLVT is allowed on up to 32% of the cells at each level and over
   the block; synthesis and the repairs put it on the late cones only. At 1.0
   GHz the tile had 12.9% SLVT. Expected: 20 to 30 ps more where the last paths
   are LVT, within the share.
3. Sizing and repair. The flow's repairs after the tree (10 ps of setup margin)
   and on the routed database (5 ps) stay as they are.
4. Useful skew and the clock gates. Each stage's registers hang behind a gate,
   so their clock arrives later than that of the free-running valid flags. The
   tree's skew bound (25 ps) keeps the registers on port paths near the mean
   arrival; leaning the capture clock of the stage-2 registers later would buy
   up to that bound. Held back unless measure 1 leaves misses.
5. Datapath placement. The steps place as a chain along the tile; the worst
   paths stay inside a step. Held back unless the paths show long wires.
6. Tile ports as a partition. The tile's budgets follow the period (60% of it
   outside), which the top's flat timing checks; held as at 1.0 GHz.
7. The top's broadcast and select paths. The top is synthesized at the grade's
   period on the grade tile's views, which gives the spine's buffers and the
   compare tree the same treatment as measure 1.
8. Retiming inside the 49 cycles, as a patch of its own: only if the measures
   above leave misses after three attempts.

The attempts and their figures are in ``runs/grade-1.rst`` and the following
records; the README's targets table has a column for the grade.

Power recovery
--------------

Release 1.3 is the 1.0 GHz block with its full-load power cut by at least 10%:
the function of release 1.1, ``CANDIDATES`` 8, a latency of 49 cycles, one block
per cycle, and every limit of the 1.0 GHz block, with the outlines and pins of
release 1.0. The goals are sign-off's ``power_mw`` at TT on the locked workload
runs, over the whole run, at most 11.86 mW for the tile (``test=vectors``) and
107.0 mW for the top (``test=workload``, each tile at its own run's power), 10%
under release 1.1's 13.18 and 118.93 mW. It is built beside the other releases
(``make lp-signoff``) in ``build/tile_lp`` and ``build/top_lp``, and the tile,
still ``dm_tile``, hands its views to the top in ``views/lp``.

Starting point. ``checks/power_breakdown.py`` groups sign-off's
``power/instances.tsv`` of release 1.1 by kind of cell, flavour and drive.

===========================  =======  =========  ===================================
tile, release 1.1            cells    mW         share of 13.18 mW
===========================  =======  =========  ===================================
scan flops (SDFHx1, LVT)     4,139    6.34       48.1%
logic                        15,786   3.19       24.2%
clock-tree buffers (BUFx12)  262      2.67       20.2%
clock gates                  49       0.47       3.6%
hold buffers                 1,187    0.26       2.0%
setup repair buffers         530      0.21       1.6%
===========================  =======  =========  ===================================

A flop whose data never changes (``reset_n``) draws 1.25 uW, and the pipeline's
flops 1.58 uW on average, so four fifths of the flops' power is their clock pin,
which toggles in every cycle at full load behind the stage gates. The largest
register groups are the prefixes of stage 2 (612 flops, 0.99 mW) and the tag
(1,112 flops in three stages, 1.64 mW), whose low ten bits carry the energy of
the block's parameters through all 45 stages. Each of the 236 leaf buffers is a
BUFx12 that drives about 18 flops at 15.0 ps of slew on average (21.1 ps at
most) at TT, and burns 10.2 uW. LVT gives 92.7% of the power, SLVT 7.3%, and
leakage is 0.04 mW at TT.

The top's own cells draw 10.47 mW, of which the two library memories draw 8.33
mW: their read clock runs at 1 GHz and their write clock at 500 MHz, each edge
costs 1.345 pJ in the memory's Liberty, and in the workload run their read and
write enables are high in under 1% of the cycles. The rest are the spine's 63
BUFx12 (0.67 mW), 565 flops (0.55 mW) and the spine's repeaters (0.48 mW). The
goal of 107.0 mW leaves, after 3.0 mW for the memories' fixed share and about
2.1 mW of the top's cells, 12.7 mW for each tile, so the tile's own goal binds.

Measures, each with the saving that it was expected to give and its cost. The
savings come from sign-off's activity on release 1.1's layouts, with cells
swapped in a timing session.

1. Library memory clocks (top, ``lp/rtl.patch``). Each port's clock runs
   through a clock gate enabled by that port's enable, so the memory sees an
   edge only in the cycles that read or write. Expected: 8 mW. Cost: a gate in
   the memory clock's path, later by its delay, which the tree takes up, and
   the memory's hold at its inputs.
2. Leaf drivers of the tile's tree. Swapping the 236 leaf BUFx12 for BUFx4 on
   the routed tile saved 0.81 mW (BUFx6f 0.60, BUFx8 0.47), with the slew at
   the flops rising to 28.0 ps on average and 42.3 at most. The flops' own
   power rises little with that slew. Expected: 0.8 mW. Cost: 10 to 20 ps more
   insertion at the leaves, common to all flops.
3. Flavour. All LVT cells in RVT saved 0.70 mW, SLVT in RVT 0.19 mW more, the
   flops alone 0.24 mW and the clock buffers alone 0.17 mW. Synthesis with RVT
   named first gives RVT flops and takes LVT or SLVT only where a path needs
   it. Expected: 0.4 to 0.6 mW. Cost: the tile's setup slack of +46 ps, of
   which the repairs keep 10 ps.
4. Clock gates in RVT: 0.16 mW. Cost: their enable setup, which holds.
5. Spare slack. ``repair_timing -recover_power`` after the tree's repair gives
   the slack beyond the margins to slower flavours and smaller cells, and the
   repairs then run again at the same margins.
6. Synthesis effort for area at 1.0 ns: no separate setting. The RVT-first
   netlist is 20,597 cells against 20,882 for release 1.1.
7. Registers that hold a value that does not change: the energy bits of the
   tag load in every cycle at full load, though they change only after a
   commit. A hold, with a flag per stage that renews them in the first block
   after a commit, would save about 0.4 mW of clock pin power for 45 flags and
   45 gates. Held back unless the flow's measures miss.

Slow, heavily loaded nets. The 1.0 GHz tile has them: 113 flop outputs drive 15
loads or more, and 258 reach 100 ps of slew or more at SS. The worst are the
quotient registers of stage 1, x1 LVT flops with 17 to 21 loads in the prefix
products and 180 to 200 ps of slew. Such an edge costs short-circuit power in
every load as well as time. Repairing every slew to 100 ps
(``REPAIR_MAX_SLEW=100``) gave 12.21 mW at sign-off against 11.71 mW without,
since the buffers and larger flops cost more than the slow edges, so the build
leaves them, and they meet timing. The power-recovered tile has 266 flop
outputs over 100 ps at SS and 26 with 15 loads or more.

Power is judged early with ``make lp-tile-stage-power``: the placed tile and the
tile after its tree are simulated on the bench's vectors run at gate level, and
their power at TT comes from that activity with wires estimated from the
placement. The layout from placement to GDS takes about 20 s, so each variant of
the tree was also taken to the routed, filled layout and judged by sign-off's
own power run. The top's flow keeps release 1.1's flavours. With RVT named
first, its global route overflowed by one track in the spine under tile 2, and
its cells give 2.1 mW. The attempts and their figures are in ``runs/lp-1.rst``.

Spare cells
-----------

Release 1.4 lays release 1.3 out again with spare cells at both levels, so that a
late change, or a fix found after tape-out, can be made in the metal layers
alone, and then adds the ``ID`` register to the top by such a change. The base
has the function, settings, outlines, pins, latency and power goals of release
1.3 (configurations ``dm_tile_spare`` and ``gokarna_dm_spare``, built in
``build/tile_spare`` and ``build/top_spare``, with the tile's views in
``views/spare``). The ECO's top is release 1.4 (``gokarna_dm_spare-eco``).

Likely late changes. At the top they are the register block (a new read-only
field or register, a decode or a response that must change, a bit of the read
mux), the crossing link's request and completion terms, the commit and swap
control (PENDING and abort conditions), and the selection and feeders (an
enable mask, a tie-break). In the tile they are the stage controls (valid and
enable terms), the clock-gate enables and the isolation of a stage's operands.
Each is a few gates of two to four inputs, a cut of an existing net with a gate
inserted behind its driver, or an OR of a new term into an output bit.

The kit. ASAP7's 7.5-track library has no mux, so AOI22 and OAI22 with an
inverter serve as one, and AO21 takes a new term into an existing bit in one
gate, which is also the gate of each ``ID`` bit. AND2 and OR2 insert a
qualifier behind a driver without changing its polarity. XOR2 inverts a bit
under a condition. BUFx2 repowers a long ECO net, and HB1xp67, at the top only,
adds hold delay. The HB and xp cells are barred from synthesis because their pins
crowd M1; a spare one is wired only when used. Every island has a tie-high and a
tie-low cell of its own (TIEHIx1, TIELOx1).

==========  ==================================================================  =====  ======
kit         cells per island                                                    cells  um2
==========  ==================================================================  =====  ======
tile (R)    INVx1 2, NAND2x1 2, NOR2x1 2, AND2x2, OR2x2, AO21x1, AOI21x1,       17     1.560
            OAI21x1, AOI22x1, OAI22x1, XOR2x1, BUFx2, TIEHIx1, TIELOx1
spine (L)   as the tile's, and HB1xp67                                          18     1.618
register    INVx1 2, NAND2x1 2, NOR2x1 2, AND2x2 2, OR2x2 2, AO21x1 4,          23     2.056
(L)         AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1, BUFx2, HB1xp67,
            TIEHIx1, TIELOx1
==========  ==================================================================  =====  ======

The tile's kit is RVT, the flavour of most of its cells, for its leakage. The
top's is LVT, its own flavour, since a change there lies on the ``hclk`` paths
and the AHB-Lite ports. Neither kit has a flop. A spare flop in the tile needs a
gate and a leaf of the tree that switch in every cycle even when held off, and
the release 1.3 tile has 0.155 mW in hand against its 11.86 mW goal. The ``ID``
register needs no state. A change that needs new state or a new synchronizer is
therefore a change of the base layers: new flops placed, scanned in their
chains and clocked by the tree, as releases 1.1 to 1.3 were made.

Counts and places. Islands are placed after global placement, ahead of
legalization and every repair (``flow/spare/islands.py``, ``spares.tcl``). The
sites are the k-means centres of the logic cells, each taken to the cell within
6 um of it that has the fewest cells within 3 um, so that an island stays out of
the hot spots of pins and routes. The tile has 12 islands, so that every cell
lies within 20 um of one. The top has 16 over its own logic in the spine and
the bay, every cell within 40 um, the farthest being the output port buffers at
the east end of the spine, and 6 of the register kit among the register
block's flops and the cells that drive ``hrdata``, ``hresp`` and
``hreadyout``, every such cell within 4 um. Instances are named
``spare_<island>_<kind>_<n>``, ``spare_<island>_tiehi`` and
``spare_<island>_tielo``, on nets ``spare_<island>_hi`` and
``spare_<island>_lo``. Every input is on the island's tie-low net and every
output is open. Cells and tie nets are don't-touch, so repair, resizing, power
recovery and fill leave them. ``checks/spares.py`` finds them by name, checks
the ties and the reach, and writes the map that a later change starts from.

Budget, checked on the placed layout. Tile: at most 250 cells and 25 um2 (0.4%
of its core), utilization within the floorplan check's 55 to 61%, power goal
held. Top: at most 450 cells and 50 um2. The kits as built are 204 cells and
18.7 um2 in the tile and 426 cells and 38.2 um2 at the top.

Clock gates of the memories. In release 1.3 each memory's clock gate takes its
clock from a register leaf, so the memory pin comes a gate's delay after the
registers beside it, and the top had 1,302 hold buffers against 577 in release
1.1. In the base each gate is taken one buffer nearer the root
(``CTS_MACRO_GATE_LEVEL = 1``), about a gate's delay earlier.

Reserves for a metal-only change. Such a change can add no buffer, resize or
flavour swap, so the slack that it spends must be left in the base. An LVT gate
of the kit costs 15 to 25 ps at SS with its wire from an island in the register
block. The base keeps +165.7 ps of ``hclk`` setup at SS, +146.7 ps at the
AHB-Lite outputs and +313.5 ps at its inputs, and +15.1 ps of ``hclk`` hold at
FF, which a metal change can only lengthen. The outputs' reserve therefore
holds five to nine kit gates in series on a read or response path. The ``ID``
change puts an OR2 on the error decode, an AND2 on the read enable and an AO21
on each read-data bit that can read 1, and its address decode runs beside the
existing one. It spent 65 ps of the ``hclk`` reserve and 69.5 ps at the
outputs (``runs/spare-1.rst``), so one more change of its size fits.

Six-candidate derivative
------------------------

Release 1.5 (``gokarna_dm6``) is release 1.4 built with ``CANDIDATES`` = 6 for
the DSP's lower line-rate products, which want the matcher at less area and
power and accept less shaping gain. Six is the smallest count that the
requirements allow. The block keeps one result per ``clk`` cycle, the latency
of 49 cycles, both clocks, the modes and every timing, Vt, gating, power-ratio,
IR, layer and scan limit of release 1.4. Only the outline and the full-load
power goal change, and both scale with the tiles.

Reuse. The tile is the hard macro of release 1.4's base, signed off as
``dm_tile_spare``, unchanged: its LEF and Liberty views are those in
``views/spare``, and its GDS, stitched DEF and sign-off report are read from
``build/tile_spare``, so every derivative target that reads them depends on
the base tile's build. The derivative does no tile work, and each tile keeps
its two chains, its 204 spares and its pins.

Function. Release 1.4's sources (``eco/``, ``lp/`` and ``id/`` patches) take
``dm6/rtl.patch``, which sets the top's default ``CANDIDATES`` to 6, since
synthesis, equivalence and the sign-off bench all elaborate the default. The
selection stays as frozen. It pairs logical column c as tiles c and c + 4, so
at six candidates columns 0 and 1 hold tiles (0, 4) and (1, 5) and columns 2
and 3 hold tiles 2 and 3 alone, and each column rebuilds a correct candidate
number from its top bit. The floorplan follows the logical columns, with
physical column 2 holding logical columns 2 and 3. ``ID`` reads 0x444D0615.

Floorplan. The bay, column pitch, channels and spine of release 1.0, with three
columns. Tiles are placed from ``dm6/tiles.tsv``, which the floorplan, grid,
scan-pin placement and floorplan check all read.

=====  =====  ======  ===========
tile   row    column  orientation
=====  =====  ======  ===========
0      upper  0       R0
1      upper  1       R0
2      upper  2       R0
4      lower  0       MX
5      lower  1       MX
3      lower  2       MX
=====  =====  ======  ===========

The width is the bay (19.440 um), three tiles of 111.672 um and two channels of
10.152 um, 374.760 um, and the height is two tiles of 57.240 um and the
11.880 um spine, 126.360 um, for 47,354.7 um2, 75.5% of release 1.0's die. The
outline is set here and does not grow. The pin sides are those of release 1.0.
The scan pins sit over each column for the chains of its two tiles.

Scan. The scan ports are sized two per tile (``scan_in[11:0]``,
``scan_out[11:0]``). Sixteen ports would leave chains 12 to 15 with a lockup
and top flops only, far from the tile chains of 2,069 and 2,070 flops. With 563
top flops over 12 chains each chain takes about 47 of them, so the chains come
to about 2,117 flops, and chain 0, which carries the 103 ``hclk`` flops behind
their lockup, to about 2,173, a spread near 3% against the 5% limit.

Grid and bumps. Release 1.0's grid, whose straps start at the same offsets from
the west edge, is drawn over the shorter die. The derivative has a bump file of
its own (``signoff/gokarna_dm6.power.toml``, written by ``make dm6-bumps`` from
its own grid), with each rail at 50 um pitch and VDD through the die centre, so
that no feed point lies off the die. The eight-candidate releases keep theirs.
The top's drop limit stays 1.5%, with each tile at its own run's power and
1.5 mW for each memory.

Clocks and hold. ``clk`` and ``hclk`` are those of release 1.4, each memory
port behind a clock gate of its own. Release 1.4's top carries 1,323 hold
buffers against 577 in release 1.1, counted by endpoint group with
``make hold-groups``. Two groups hold most of them, each with a cause in the
clocks. The top's registers behind the tiles' outputs take 518 buffers,
because the base tile's views spread their internal clock over 34 ps at FF
against 13 ps in release 1.0's, and the top's registers, balanced against the
views' insertion at SS, capture 162 ps after the tile's clock pin at FF while
the tile's clock-to-output is 158 ps. The memories' write ports take 405,
because the smallest ICG drives the memory's clock pin in 150 ps at SS, so
``wclk`` comes 127 ps after the reference of the ``hwdata`` budget against the
memory's 50 ps hold. The derivative therefore gives each memory gate the drive
of an ICGx8DC (20 to 30 ps). It attaches each write gate to the first net of
the ``hclk`` tree, ahead of the registers and the input budget that launch into
the write port, and each read gate one buffer nearer the root than its leaf as
in release 1.4, because the memory itself launches the read data into the
feeder's flops. Two BUFx4 in front of each tile's clock pin, inserted once the
tree stands, delay the tiles by about 26 ps at FF against the registers that
capture their outputs. This is paid from the tiles' input hold (+67 ps at FF)
and their output setup (+171 ps at SS). Hold repair keeps its margins (10 ps
after the tree, 8 ps on the extraction, 20 ps more on the index inputs) and
adds no padding at ends that meet them. What remains is inherent to the
budgets: the memory's 50 ps hold against ``hwdata`` and against the feeder's
address flops, the index inputs' margin for the flat check, and chain
neighbours on different branches.

Spares. The top carries the kit of release 1.4's base. The spine has 12
islands over 355 um of spine and bay, against 16 over 477 um, placed by the
same method, with the pins of the index and result ports counted as points so
that the port buffers placed after global placement lie within 40 um. The
register block keeps its 6 islands of the register kit. The decode, read-data
and AHB-Lite paths keep the reserves of release 1.4's base. With 12 spine
islands of 18 cells and 6 register islands of 23, the kits come to 354 cells
and 31.8 um2. The budget, checked at placement, is at most 380 cells and
40 um2.

Release bits. A synthesized constant leaves no gate, so each of the eight
release bits of ``ID`` is an AO21 of the kit (``dm_id_bit``) whose A2 is on
one of two ties of its own, a TIEHI and a TIELO, with its other inputs the
``ID`` read enable and the read-data bit of the other registers. The three
cells are kept through synthesis and are don't-touch from the floorplan on,
with their tie nets, and after global placement the ties are moved beside
their gate. A metal-only change sets a bit by moving A2 to the other tie. The
spare map lists each bit's gate and ties.

Budgets. Die area at most 47,354.7 um2. Full-load power at TT on the workload
run at most 80.2 mW, 75% of release 1.3's goal of 107.0 mW. Six tiles at
11.692 mW and the top's own cells (5.6 mW in release 1.4) give about 75.8 mW.
The top measured 4,507 placed cells with its spares in release 1.4, so the
derivative's top is expected near 4,300, against the requirements' estimate of
12,000 (ceiling 24,000), and the whole block near 6 x 23,220 + 4,300 = 143,600
placed cells.

Single-port derivative
----------------------

Release 1.6 (``gokarna_dm_sp``) is release 1.4 with each copy of the library
in one single-port SRAM of the kit, ``fakeram7_256x32``, for products whose
memory offering has no two-port memories and which want no crossing inside a
memory. It keeps eight candidates, the function, registers, address map,
latency of 49 cycles, throughput, outline, pins and every limit of release
1.4's base top. Software sees one change, given in the interface document: a
library write crosses to the compute domain, takes wait states and gets ERROR
while the compute domain is in reset, as a library read does.

Reuse. The tile is the hard macro of release 1.4's base (``dm_tile_spare``,
views in ``views/spare``), unchanged, as in release 1.5. The derivative does
no tile work.

Memory words. The kit's two-port register file of 128 x 64 bits takes a write
mask, and the bus writes one 32-bit half of an entry at a time. The
single-port 128 x 64 memory has no mask, so a write of the low half would
overwrite S and E in the high half. Each copy is therefore one
``fakeram7_256x32`` (256 words of 32 bits, one clock, 8.360 x 42.000 um, pins
on one long edge in M4), and one bus word of the library is one memory word.
Entry e's low word is word 2e and its high word 2e + 1, so the word address is
``haddr[9:2]``. No write needs a mask or a read-modify-write.

Commit. The feeder reads the two words of each entry on consecutive cycles,
16 reads for the eight entries of a set. The low word goes into the low half
of the parameter bus register when it arrives and the high word, with the
entry's enable, into its high half one cycle later, each half behind its own
clock gate. The tile's ``prm_load`` follows the high word as in release 1.4,
so the bus register needs no extra holding register, and ``prm_commit``
follows the last load by one cycle. The compute domain's part of a commit
grows by the 8 extra reads, from 12 to 20 ``clk`` cycles. Every index keeps
the old parameters until the one ``prm_commit`` edge, so the stream still has
no gap.

Write path. ``clk`` drives both memories, and the compute domain owns both
ports. A library write travels as a library read: the fabric puts the word
address and the write data into the holding register (``hold_wdata``, 32
flops without reset, loaded with the other fields while ``req`` is low) and
raises the request. The feeder copies the holding register into its command
register at the start of the operation, writes the word into the shadow copy
in its first cycle and acknowledges, and the transfer completes with OKAY.
The memory's inputs thus come from ``clk`` flops of the feeder alone, and no
path enters a memory from ``hclk``. The holding register's write data are a
new bit field of an existing crossing, constrained and qualified as the other
``u_link.hold_*`` fields. Library accesses are held while a commit is pending,
and the channel carries one operation at a time, so the feeder's reads and a
bus access never meet on a port. A compute reset ends a held write with ERROR,
and the interface states that the word then holds its old or its new value.

Memory model. The kit's Verilog model of ``fakeram7_256x32`` ORs the write
data into the stored word and drives its output to X whenever the memory is
idle, which would make every commit read X in the bench. The project models
the memory from its Liberty (``sim/fakeram7_256x32.sv``): read data one cycle
after an access with ``ce_in`` high, a whole-word write, the output held while
``ce_in`` is low, and X on ``rd_out`` after a write cycle, which the Liberty
leaves undefined and the design never uses. The model is the configuration's
macro model and serves every bench, gate-level, four-state reset and power
simulation.

One setting. The memory's master, clock pins, Liberty, LEF and simulation
model are one row of ``flow/top/memories.tsv``, and the variable ``MEMORY``
picks the row. Every script, check, make rule and simulation list that named
the two-port memory or its ``rclk`` and ``wclk`` pins reads that setting. Its
default is the two-port memory, so releases 1.0 to 1.5 rebuild with the same
routed files. The SDC's memory derate is the one line that names the memory in
a constraint, so ``sdc/gokarna_dm_sp.sdc`` is generated from
``sdc/gokarna_dm.sdc`` with the memory's name replaced.

Floorplan. That of release 1.4. The bay is derived from the memory's width:
8.360 um, 1 um of halo and a 10 um feeder strip, 19.360 um, rounded up to the
0.432 um grid of sites and M5 tracks, 19.440 um, so the die stays 496.584 x
126.360 um (62,748.4 um2) with every pin where release 1.4 has it. Each memory
stands upright against the west edge, one above and one below the spine,
mirrored so that its pin edge faces the feeder strip. The memory is 42.000 um
high, 8.4 um more than the register file, which the bay's 57.240 um half
holds with 1 um to the spine and 14 um to spare.

Clocks and hold. Both memories are on ``clk``, each behind an ICGx8DC enabled
by its accesses. The memory holds its inputs 50 ps (typical view, derated by
10%) after its clock pin, and a gated memory clock that arrives after the
launching flops would fail every input at FF, as release 1.4's write ports
did. Each memory gate is therefore attached to the first net of the ``clk``
tree, ahead of the feeder's flops, which then launch after the memory clock by
most of the tree's insertion delay. The read data launch from the memory
218 ps (240 ps derated) after its pin and have the whole cycle. The feeder's
flops that drive the memory must stand a few microns back from the pin edge,
so that any hold buffer fits beside a pin edge with a pin every 0.144 um. The
tiles' clock pins take the two BUFx4 of release 1.5, and hold repair adds no
padding at ends that meet their margin. Hold buffers are counted by endpoint
group (``make hold-groups``), and each group has a ceiling that the check
enforces:

==============================================  ===========  =======
endpoint group                                  release 1.4  ceiling
==============================================  ===========  =======
memory inputs (address, data, enables)          474          10
``clk`` flop D (index inputs, tiles' outputs)   675          190
``hclk`` flop D (holding register included)     19           70
flop SI, both clocks                            112          120
tile inputs, output ports, other                43           50
total                                           1,323        400
==============================================  ===========  =======

In release 1.4, 318 of the memory inputs' buffers were on the write data, which
came straight from ``hwdata`` with its 0 ns minimum input delay. In the
derivative ``hwdata`` reaches the 32 ``hold_wdata`` flops instead, which sit
behind their gate and a leaf buffer, about 6 ps after the tree's mean arrival
that the budget counts from at FF, so each bit takes up to two buffers. The
``hclk`` D ceiling holds those 64 and release 1.4's 19 less the margin that the
memory group no longer needs. The plan's first table put 40 on the memory
inputs and 30 on ``hclk`` D, and the second attempt found 0 and 53 (see
``runs/sp-1.rst``). The index inputs' hold is repaired with no more margin
than the other ends: on this top the flat check reads those paths better than
the top's own session (``runs/sp-3.rst``). Releases 1.4 and 1.5 keep the
20 ps set from release 1.4's flat reading, 21 ps worse (``runs/spare-1.rst``). SI pins between chain neighbours on
different branches took 38 to 112 in releases 1.4 and 1.5. The memory inputs and
the tiles' outputs, which took 992 of release 1.4's buffers, are expected near
zero, so the total is expected near 300.

Grid and IR. The grid of release 1.4, whose macro grid drops the M7 straps
onto each memory's M4 straps, and release 1.4's bumps, since the die is the
same. The top's drop limit stays 1.5%, with each tile at its own run's power
and 1.5 mW per memory.

Scan. 16 chains as release 1.4, each through a placement-ordered segment of
the top's flops, a lockup on the launching clock and one tile chain, balanced
within 5%. The 32 new ``hold_wdata`` flops join the ``hclk`` segment and the
32 command flops ``clk`` segments. Release 1.4's chains of 2,100 to 2,173
flops grow by about 4 flops each, a spread near 3.5%. Lockups stand wherever
a chain changes clock, and the gating share stays that of the tile, 97.7%.

Spares and ``ID``. The top carries the spare kit and islands of release 1.4's
base (16 spine islands and 6 register islands, budget 426 cells). ``ID`` reads
0x444D0016, and each release bit is a kit gate between its own TIEHI and
TIELO in a don't-touch wrapper, as release 1.5 builds it, shown in the spare
map.

Budgets. Die area at most 62,748.4 um2. Full-load power at TT on the workload
run at most 107.0 mW, the goal of releases 1.3 and 1.4. Release 1.4's base
measured 99.163 mW, and the derivative adds 64 flops behind clock gates and
about 100 cells of muxing, well under 0.5 mW, while the memories stay at
1.5 mW each, so about 99.5 mW is expected. The top's own cells come to about
release 1.4's 4,507 placed plus some 200 for the write path, about 4,700, and
all placed cells to about 8 x 23,220 + 4,700, 190,500.
