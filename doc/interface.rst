Interface
=========

Gokarna-DM (``gokarna_dm``) maps one 24-bit index per ``clk`` cycle to a block
of 16 amplitude labels. It holds one candidate composition in each of its
``CANDIDATES`` unranker tiles (``dm_tile``), unranks the index in every tile at
once and returns the labels of the valid candidate with the least energy. The
compositions come from a library of 128 entries that software writes over an
AHB-Lite slave on ``hclk``. The two clocks are asynchronous, and each has its
own reset.

Every table in this document is written for ``CANDIDATES`` = 8, the planned
value. The parameter can be 6, 7 or 8. Where it matters, the text says how a
smaller value changes a field.

Ports of gokarna_dm
-------------------

All resets are active low. A port marked with a clock is sampled or launched at
the rising edge of that clock.

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 9 58

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - Compute clock, 1.0 GHz. Drives the tiles, the feeder, the selection,
       the no-valid counter and the SRAM read ports.
   * - ``rst_n``
     - in
     - 1
     - (``clk``)
     - Compute reset. Asynchronous at the pin, synchronized inside on ``clk``.
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 500 MHz, asynchronous to ``clk``. Drives the AHB slave,
       the registers and the SRAM write ports.
   * - ``hresetn``
     - in
     - 1
     - (``hclk``)
     - Fabric reset. Asynchronous at the pin, synchronized inside on ``hclk``.
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - An index is presented in this cycle.
   * - ``in_index[23:0]``
     - in
     - 24
     - ``clk``
     - The index. Ignored when ``in_valid`` is 0.
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - A result is presented in this cycle.
   * - ``out_labels[31:0]``
     - out
     - 32
     - ``clk``
     - Labels of the block. Position p is in bits [2p+1:2p].
   * - ``out_cand[2:0]``
     - out
     - 3
     - ``clk``
     - Number of the selected candidate (side header).
   * - ``out_none``
     - out
     - 1
     - ``clk``
     - No candidate was valid for this block.
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - Slave select.
   * - ``haddr[11:0]``
     - in
     - 12
     - ``hclk``
     - Byte address.
   * - ``htrans[1:0]``
     - in
     - 2
     - ``hclk``
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ).
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write.
   * - ``hsize[2:0]``
     - in
     - 3
     - ``hclk``
     - Transfer size. Only 2 (word) is supported.
   * - ``hwdata[31:0]``
     - in
     - 32
     - ``hclk``
     - Write data, in the data phase.
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - Bus ready. An address phase is taken only when it is 1.
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - Slave ready. 0 inserts a wait state.
   * - ``hrdata[31:0]``
     - out
     - 32
     - ``hclk``
     - Read data. Valid in the last cycle of an OKAY read, not defined at
       other times.
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 1 for ERROR, 0 for OKAY.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. 1 while the chains shift, 0 otherwise.
   * - ``scan_in[15:0]``
     - in
     - 16
     - shift
     - Scan chain inputs, one a chain.
   * - ``scan_out[15:0]``
     - out
     - 16
     - shift
     - Scan chain outputs, one a chain.

The block has no ``hburst``, ``hprot`` or ``hmastlock`` inputs. Labels 0, 1, 2
and 3 stand for the amplitudes 1, 3, 5 and 7.

Index and result ports
----------------------

An index is accepted at every ``clk`` edge that samples ``in_valid`` = 1 while
the compute domain runs. There is no back-pressure, and the block can accept an
index at every edge. Every accepted index gives exactly one result, in the order
of acceptance, unless a compute reset discards it (see `Compute reset`_).

The latency is 49 ``clk`` cycles. An index sampled at edge t gives the
``out_*`` values that the downstream logic samples at edge t + 49. The latency
is the same for every block and does not depend on the load, the gaps between
indexes, the enables, a commit or a preceding reset of either domain.

When ``out_valid`` is 0, ``out_labels``, ``out_cand`` and ``out_none`` are 0.

.. list-table:: Result of one block
   :header-rows: 1
   :widths: 30 10 22 14 12

   * - case
     - ``out_valid``
     - ``out_labels``
     - ``out_cand``
     - ``out_none``
   * - at least one candidate valid
     - 1
     - labels of the winner
     - winner
     - 0
   * - no candidate valid
     - 1
     - 0
     - 0
     - 1
   * - no result in this cycle
     - 0
     - 0
     - 0
     - 0

Candidate k is valid for index I when all of these hold for the parameters that
the block uses (see `Commit`_):

* the candidate is enabled (bit k of the committed ``CAND_EN``),
* n0 + n1 + n2 + n3 = 16, summed without overflow,
* I < S, with I zero-extended to 26 bits.

The winner is the valid candidate with the least energy E. Between equal
energies the lower candidate number wins. The block does not check that E is
the energy of the composition or that S is its multinomial count. The energy is
whatever software wrote.

For a valid candidate whose S equals the multinomial count of its composition,
the labels are the I-th sequence (counting from 0) in the lexicographic order
of all 16-label sequences with those counts, position 0 being the most
significant and label 0 the smallest. For other entries the labels follow
the step arithmetic given in the design specification, and the reference model
gives the same labels.

.. list-table:: Examples (values follow from the definition)
   :header-rows: 1

   * - counts (n0, n1, n2, n3)
     - S
     - I
     - ``out_labels``
   * - (16, 0, 0, 0)
     - 1
     - 0
     - 0x00000000
   * - (4, 4, 4, 4)
     - 63063000
     - 0
     - 0xFFAA5500
   * - (4, 4, 4, 4)
     - 63063000
     - 16777215 (0xFFFFFF)
     - 0x3637BA11
   * - (2, 3, 4, 7)
     - 14414400
     - 10000000
     - 0x9B43BFB7

Ports of dm_tile
----------------

The tile is hardened once and placed ``CANDIDATES`` times as ``u_tile_0`` to
``u_tile_7``, where the instance number is the candidate number. Every tile
input is registered at the tile boundary, and every tile output comes straight
from a register.

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 9 58

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - Compute clock.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Synchronized compute reset from the top, active low, synchronous.
   * - ``idx_valid``
     - in
     - 1
     - ``clk``
     - Block valid. Ignores the enables.
   * - ``idx_value[23:0]``
     - in
     - 24
     - ``clk``
     - Index of the block. Ignored when ``idx_valid`` is 0.
   * - ``prm_data[56:0]``
     - in
     - 57
     - ``clk``
     - Parameter word, ``{enable, E[9:0], S[25:0], n3, n2, n1, n0}`` in bits
       56, 55:46, 45:20, 19:15, 14:10, 9:5 and 4:0.
   * - ``prm_load``
     - in
     - 1
     - ``clk``
     - Loads the staging register from ``prm_data``. One a tile.
   * - ``prm_commit``
     - in
     - 1
     - ``clk``
     - Copies staging to active. Common to all tiles.
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - The candidate is valid for this block.
   * - ``res_labels[31:0]``
     - out
     - 32
     - ``clk``
     - Labels, position p in bits [2p+1:2p]. Not defined when ``res_valid``
       is 0.
   * - ``res_energy[9:0]``
     - out
     - 10
     - ``clk``
     - Energy E of the parameters that the block used. Not defined when
       ``res_valid`` is 0.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable.
   * - ``scan_in[1:0]``
     - in
     - 2
     - shift
     - Scan chain inputs.
   * - ``scan_out[1:0]``
     - out
     - 2
     - shift
     - Scan chain outputs.

An index sampled at edge u gives ``res_*`` values that the top samples at edge
u + 46. The tile has no back-pressure and takes a block at every edge.

A ``prm_load`` sampled at edge u writes the staging register at edge u + 1. A
``prm_commit`` sampled at edge c copies the staging register, as it stood
before edge c + 1, into the active register at edge c + 1. A block sampled at
edge c or earlier uses the old active parameters, and a block sampled after
edge c uses the new ones. A ``prm_load`` must therefore be sampled at least one
edge before the ``prm_commit`` that is to copy it.

The tile registers ``rst_n`` once at its boundary. Its logic is in reset at
every edge that follows an edge at which ``rst_n`` was sampled low. The reset
clears the valid bits of every stage, ``res_valid``, the registered
``prm_load`` and ``prm_commit``, and the enable bits of the staging and active
registers. The other parameter bits and the datapath registers have no
reset.

AHB-Lite slave
--------------

The slave follows AHB-Lite with 32-bit data in little-endian order. It takes an
address phase at every ``hclk`` edge at which ``hsel``, ``hready`` and
``htrans[1]`` are 1. Write data is taken in the data phase.

* Only word transfers (``hsize`` = 2) at word-aligned addresses are supported.
* IDLE and BUSY transfers get an OKAY response with no wait state.
* While the slave has no data phase of its own, ``hreadyout`` is 1 and
  ``hresp`` is 0.
* SEQ is treated as NONSEQ, so each beat of a burst is decoded on its own
  address.
* Any other size, any address with ``haddr[1:0]`` not 0 and any unmapped
  address get an ERROR response, which starts in the first cycle of the data
  phase. Such a transfer has no effect.

An ERROR response takes two cycles. In the first, ``hresp`` is 1 and
``hreadyout`` is 0. In the second, ``hresp`` is 1 and ``hreadyout`` is 1. An
access that is held with wait states can still end in ERROR (see the table
below), and then the two ERROR cycles follow the wait states.

Reserved register bits read 0 and ignore writes.

.. list-table:: Wait states and responses
   :header-rows: 1
   :widths: 22 30 48

   * - access
     - held (``hreadyout`` = 0) while
     - ERROR when
   * - ``SET``, ``CAND_EN`` read
     - never
     - never
   * - ``SET``, ``CAND_EN`` write
     - PENDING = 1
     - never
   * - ``CTRL`` read
     - never
     - never
   * - ``CTRL`` write
     - PENDING = 1 or SYNCED = 0
     - CRST = 1 in the data phase, or CRST rises while held
   * - ``STATUS`` read, write
     - never
     - never
   * - ``NOVALID`` read, write
     - the crossing channel is busy, and then until the compute domain
       answers
     - CRST = 1 in the data phase, or CRST rises while held
   * - ``ID`` read, write
     - never
     - never
   * - library write
     - PENDING = 1 or SYNCED = 0
     - never (a compute reset does not affect it)
   * - library read
     - PENDING = 1 or SYNCED = 0, then while the channel is busy, and then
       until the compute domain answers
     - CRST = 1 in the data phase, or CRST rises while held

Register accesses and library writes that are not held complete in the first
cycle of their data phase. Library reads and every ``NOVALID`` access cross to
the compute domain and back, so they always take wait states. The crossing
channel carries one operation at a time. It is busy during a commit and during
the read-back after a fabric reset.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 50

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``SET``
     - RW
     - set used at the next commit
   * - 0x004
     - ``CAND_EN``
     - RW
     - candidate enables used at the next commit
   * - 0x008
     - ``CTRL``
     - RW
     - commit command and pending flag
   * - 0x00C
     - ``STATUS``
     - RO, bits 1 and 4 W1C
     - domain and copy status
   * - 0x010
     - ``NOVALID``
     - RW
     - no-valid block count, cleared by a write
   * - 0x014
     - ``ID``
     - RO
     - design code and release
   * - 0x018 to 0x3FF
     - none
     -
     - ERROR
   * - 0x400 to 0x7FF
     - library
     - RW
     - shadow copy of the library, 128 entries of 64 bits
   * - 0x800 to 0xFFF
     - none
     -
     - ERROR

Registers
---------

All registers except ``NOVALID`` and ``ID`` are in the fabric domain and take
their reset values at a fabric reset. ``NOVALID`` is in the compute domain and is
cleared by a compute reset. ``ID`` holds constants and has no reset.

.. list-table:: SET (0x000)
   :header-rows: 1
   :widths: 12 12 12 64

   * - bits
     - access
     - reset
     - meaning
   * - 3:0
     - RW
     - 0
     - Set number. The next commit reads entries 8 x SET to 8 x SET + 7.

.. list-table:: CAND_EN (0x004)
   :header-rows: 1
   :widths: 12 12 12 64

   * - bits
     - access
     - reset
     - meaning
   * - 7:0
     - RW
     - 0xFF
     - Bit k enables candidate k at the next commit. Bits at or above
       ``CANDIDATES`` read 0 and ignore writes, so the reset value is
       2^CANDIDATES - 1.

.. list-table:: CTRL (0x008)
   :header-rows: 1
   :widths: 12 12 12 64

   * - bits
     - access
     - reset
     - meaning
   * - 0
     - RW
     - 0
     - SWAP. A write starts a commit. 1 makes the shadow copy active, 0
       reloads the committed copy. A read returns SWAP of the last write that
       completed with OKAY.
   * - 1
     - RO
     - 0
     - PENDING. 1 from the write that starts a commit until the commit
       completes or is aborted.

.. list-table:: STATUS (0x00C)
   :header-rows: 1
   :widths: 12 12 12 64

   * - bits
     - access
     - reset
     - meaning
   * - 0
     - RO
     - 0
     - CRST. The fabric treats the compute domain as in reset (see
       `Compute reset`_). It follows the compute domain during a fabric
       reset too, so it can read 1 from the first cycle after edge a + k + 2
       of the fabric reset, the edge at which the fabric logic runs again.
   * - 1
     - W1C
     - 0
     - ABORTED. A compute reset aborted a pending commit. Writing 1 clears
       it. When an abort and the clear meet at one edge, the bit stays 1.
   * - 2
     - RO
     - 0
     - COPY. Number of the committed copy. Library accesses use copy 1 - COPY.
   * - 3
     - RO
     - 0
     - SYNCED. The fabric knows the committed copy. 0 only after a fabric
       reset, until the read-back completes.
   * - 4
     - W1C
     - 0
     - RSTDET, release 1.1 only (release 1.0 reads 0 here and ignores writes).
       A compute reset was seen since software last cleared the bit. It is
       set whenever CRST is 1 and stays 1 after CRST falls, until a write of
       1 to bit 4 clears it (see `Sticky compute-reset flag`_).
   * - 31:5
     - RO
     - 0
     - Reserved.

.. list-table:: NOVALID (0x010)
   :header-rows: 1
   :widths: 12 12 12 64

   * - bits
     - access
     - reset
     - meaning
   * - 31:0
     - RW
     - 0 (compute reset)
     - A read returns a snapshot of the number of results with
       ``out_none`` = 1 since the last clear or compute reset. The count stops
       at 0xFFFFFFFF. A write with any data clears it.

.. list-table:: ID (0x014)
   :header-rows: 1
   :widths: 12 12 12 64

   * - bits
     - access
     - value
     - meaning
   * - 31:16
     - RO
     - 0x444D
     - DESIGN. Design code, the ASCII letters "DM".
   * - 15:8
     - RO
     - 0
     - Reserved.
   * - 7:4
     - RO
     - 1
     - MAJOR. Major number of the release.
   * - 3:0
     - RO
     - 4
     - MINOR. Minor number of the release.

``ID`` is added in release 1.4, which reads 0x444D0014. A word read of ``ID``
is a plain register read. It completes with OKAY and no wait state and returns
the value above in every state of the block: while a commit is pending, while
CRST = 1, while SYNCED = 0, and after a fabric reset from the first transfer that
the slave takes. A word write completes with OKAY and no wait state and has no
effect. Other sizes and addresses with ``haddr[1:0]`` not 0 get ERROR, as for
every register.

MAJOR and MINOR together form the release field, which each release sets. Each
of its eight bits is driven by a gate of its own with a tie-high and a tie-low
spare cell beside it. A later metal-only ECO can therefore change any release
bit by wiring alone, moving one gate input from the tie-low net to the tie-high
net or back.

Releases 1.0 to 1.3 have no ``ID``, and neither has the spare-cell build of
release 1.4 before its ECO. They answer every read and write at 0x014 with
ERROR.

Library
-------

The library is held in two copies, SRAM ``u_lib_0`` (copy 0) and ``u_lib_1``
(copy 1). One copy is the committed copy, which the feeder reads at a commit.
The other is the shadow copy, and it is the only one that the bus can reach.
The contents survive every reset and are unknown after power-up.

Entry e, with e = 8 x set + k, holds the parameters of candidate k in that set.
Its low word is at byte address 0x400 + 8e and its high word at 0x404 + 8e.
That is, ``haddr[9:3]`` is the entry and ``haddr[2]`` selects the high word. A
write changes only the word that it addresses. A read returns a word of the
current shadow copy, and it sees every write to that copy that completed before
its data phase. Entries with k at or above ``CANDIDATES`` are stored but
never fed to a tile.

.. list-table:: Library entry (64 bits)
   :header-rows: 1
   :widths: 14 16 14 56

   * - entry bits
     - word, bits
     - field
     - meaning
   * - 4:0
     - low, 4:0
     - n0
     - count of label 0
   * - 9:5
     - low, 9:5
     - n1
     - count of label 1
   * - 14:10
     - low, 14:10
     - n2
     - count of label 2
   * - 19:15
     - low, 19:15
     - n3
     - count of label 3
   * - 45:20
     - low, 31:20 and high, 13:0
     - S
     - sequence count (S[11:0] in the low word, S[25:12] in the high word)
   * - 55:46
     - high, 23:14
     - E
     - energy
   * - 63:56
     - high, 31:24
     - reserved
     - stored and read back, not used

Commit
------

The set number, the candidate enables and the choice of copy take effect only at
a commit. Software commits in this order:

#. Read ``STATUS`` until SYNCED = 1 and CRST = 0.
#. Write the entries of the set to the shadow copy. After a swap the shadow holds
   the library that was active before it, so entries that are to stay as they
   were must be written again.
#. Write ``SET`` and ``CAND_EN``.
#. Write ``CTRL`` with SWAP = 1 to make the shadow copy active, or SWAP = 0 to
   reload the committed copy with the new ``SET`` and ``CAND_EN``.
#. Read ``CTRL`` until PENDING = 0, then read ``STATUS``. COPY shows the new
   committed copy and ABORTED = 0 shows that the commit was not aborted.

A ``CTRL`` write that completes with OKAY sets PENDING and captures the copy to
make active (COPY xor SWAP), ``SET`` and ``CAND_EN``. Later writes of ``SET`` or
``CAND_EN`` are held until PENDING clears, so they cannot change a commit in
flight. The compute domain then loads the entries of that set from that copy
into the tiles and switches all tiles at one ``clk`` edge. When the fabric sees
the acknowledge, COPY takes the new copy and PENDING clears. PENDING clears at
most 5 ``hclk`` cycles and 18 ``clk`` cycles after the ``CTRL`` write completes,
a previous handshake that is still closing included (16 ``clk`` cycles in
release 1.5 and 26 in release 1.6).

The switch falls at one acceptance edge X. Every index accepted before X uses
the old parameters in every tile, and every index accepted at or after X uses
the new ones. X lies after the ``CTRL`` write completes and before PENDING is
read as 0. The stream has no gap, and no block mixes two parameter sets.

Release identification
----------------------

A driver identifies the block before it uses any other register:

#. Read ``ID`` (0x014) with a word read.
#. If the read gets ERROR, the block is release 1.3 or earlier. The processor
   sees the ERROR as a bus error, so the driver must be able to take one at this
   read. Releases 1.1 to 1.3 have the same registers and cannot be told apart by
   software. Release 1.0 is told from them by RSTDET. After a compute reset that
   ``STATUS`` showed as CRST = 1, release 1.0 reads bit 4 of ``STATUS`` as 0,
   and the later releases read it as 1 until software clears it.
#. If the read gets OKAY, compare bits 31:16 with DESIGN = 0x444D. Bits 7:0 give
   the release only when DESIGN matches, as MAJOR in bits 7:4 and MINOR in bits
   3:0 (0x14 for release 1.4, 0x15 for release 1.5, 0x16 for release 1.6). Bits 15:8 are reserved in
   release 1.4 and give the candidate count in release 1.5 (see
   `Six-candidate derivative (release 1.5)`_). A release 1.4 driver masks them
   before any comparison. A word with another DESIGN did not come from Gokarna-DM, for
   example because the chip's decoder maps another slave at this base, and the
   driver must not use its bits 7:0.

Six-candidate derivative (release 1.5)
--------------------------------------

Release 1.5 (``gokarna_dm6``) is release 1.4 built with ``CANDIDATES`` = 6.
Its top level is still the module ``gokarna_dm``, and everything in this
document holds for it, with the differences listed here.

.. list-table:: Differences of release 1.5
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.4
     - release 1.5
   * - tiles, candidates
     - 8, numbered 0 to 7
     - 6, numbered 0 to 5
   * - ``out_cand[2:0]``
     - 0 to 7
     - 0 to 5, still 3 bits
   * - ``scan_in``, ``scan_out``
     - ``[15:0]``, 16 chains
     - ``[11:0]``, 12 chains
   * - ``CAND_EN`` reset value
     - 0xFF
     - 0x3F
   * - ``ID``
     - 0x444D0014
     - 0x444D0615
   * - compute domain's part of a commit
     - 12 ``clk`` cycles
     - 10 ``clk`` cycles

The index, result and AHB-Lite ports, their timing and the latency of 49
``clk`` cycles are unchanged. Chain k runs from ``scan_in[k]`` through tile
k / 2 (rounded down) to ``scan_out[k]``, as in release 1.4.

The winner is chosen as in `Index and result ports`_ among candidates 0 to 5.
Between equal energies the lower candidate number wins.

Bits 6 and 7 of ``CAND_EN`` read 0 and ignore writes, so a write of 0xFF
enables candidates 0 to 5. Each set still has eight library entries, and all
eight are stored and read back over AHB-Lite. A commit loads entries 8 x SET to
8 x SET + 5 into tiles 0 to 5. Entries 8 x SET + 6 and 8 x SET + 7 are never fed
to a tile.

.. list-table:: ID (0x014) in release 1.5
   :header-rows: 1
   :widths: 12 12 12 64

   * - bits
     - access
     - value
     - meaning
   * - 31:16
     - RO
     - 0x444D
     - DESIGN, as in release 1.4.
   * - 15:8
     - RO
     - 0x06
     - CAND. Number of candidates. 0 stands for the eight candidates of
       release 1.4.
   * - 7:4
     - RO
     - 1
     - MAJOR.
   * - 3:0
     - RO
     - 5
     - MINOR.

The eight release bits (7:0) are metal-editable as in release 1.4, each driven
by a gate of its own with a tie-high and a tie-low cell beside it. CAND is fixed
by the build. A driver written for release 1.4 masks bits 15:8 and reads release
1.5 as a later release of the same block. A driver that handles both reads the
candidate count from CAND (8 when CAND is 0) and uses it to size ``CAND_EN``
and the commit. All other accesses of ``ID`` behave as in release 1.4.

Single-port derivative (release 1.6)
------------------------------------

Release 1.6 (``gokarna_dm_sp``) is release 1.4 with each copy of the library in
one single-port SRAM on ``clk``. Its top level is still the module
``gokarna_dm`` with eight candidates, the same ports, pins, registers, address
map, latency and clocks, and everything in this document holds for it, with the
differences listed here.

.. list-table:: Differences of release 1.6
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.4
     - release 1.6
   * - library write
     - held while PENDING = 1 or SYNCED = 0, then completes in one cycle,
       never ERROR
     - crosses to the compute domain and back, with wait states as a library
       read, and gets ERROR while the compute domain is in reset
   * - compute domain's part of a commit
     - 12 ``clk`` cycles
     - 20 ``clk`` cycles
   * - ``ID``
     - 0x444D0014
     - 0x444D0016

A library write is an operation of the crossing channel, as a library read is.
The fabric puts the word address and the write data into the holding register
and raises the request. The compute domain writes the word into the shadow copy
and acknowledges, and the transfer then completes with OKAY. Its wait states
are those of a library read (see `AHB-Lite slave`_), one ``clk`` cycle fewer:
held while PENDING = 1 or SYNCED = 0, then while the channel is busy, and then
until the compute domain answers. A read that follows a completed write sees
it, as in release 1.4.

A library write gets ERROR when CRST = 1 in its data phase, or when CRST rises
while it is held, as a library read does (see `Compute reset`_). A write that
gets ERROR because CRST = 1 in its data phase writes nothing. A held write that
gets ERROR because the fabric acted on a compute reset (from h2) may or may not
have written its word. That word then holds either its old value or the new
one, never a mix, and no other word changes. Software writes such a word again
once CRST = 0. A held write whose answer reached the fabric at h2 completes with
OKAY, and its word is written. The contents of both copies survive a compute
reset, as in release 1.4. Software can therefore no longer preload the shadow
copy while the compute domain is held in reset. It waits for CRST = 0 and
SYNCED = 1, as before a library read.

A fabric reset during a library write loses the transfer, and the word may or
may not be written, as a ``NOVALID`` clear in flight may or may not take effect.

Each SRAM word holds one 32-bit word of the library: the low word of entry e is
word 2e of a copy and the high word is word 2e + 1. A commit reads the 16 words
of its set, one a cycle, and loads each tile once both words of its entry are
read. The compute domain's part of a commit, from the ``clk`` edge at which it
takes the request to the edge at which it raises the acknowledge, therefore
grows by 8 ``clk`` cycles, from 12 to 20. The switch edge X moves by as much
against the ``CTRL`` write, and it still lies after the write completes and
before PENDING is read as 0. The stream has no gap, and no block mixes two
parameter sets.

.. list-table:: ID (0x014) in release 1.6
   :header-rows: 1
   :widths: 12 12 12 64

   * - bits
     - access
     - value
     - meaning
   * - 31:16
     - RO
     - 0x444D
     - DESIGN, as in release 1.4.
   * - 15:8
     - RO
     - 0x00
     - CAND, as in release 1.5. 0 stands for eight candidates.
   * - 7:4
     - RO
     - 1
     - MAJOR.
   * - 3:0
     - RO
     - 6
     - MINOR.

The eight release bits (7:0) are metal-editable as in release 1.4, each driven
by a gate of its own with a tie-high and a tie-low cell beside it. A driver
written for release 1.4 reads release 1.6 as a later release of the same block.
A driver that supports release 1.6 must take ERROR on a library write after a
compute reset, and must not preload the library while CRST = 1.

.. list-table:: Concurrent requests that differ in release 1.6
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - library write against the feeder
     - They never meet. Library accesses are held while a commit is pending,
       and the channel carries one operation at a time.
   * - compute reset during a held library write
     - ERROR from the cycle after h2, unless its answer reached the fabric at
       h2, when it completes with OKAY. After ERROR the word holds its old or
       its new value.
   * - library write while CRST = 1
     - ERROR, and nothing is written.
   * - fabric reset during a library write
     - The transfer is lost. The word may or may not be written.

Resets
------

Each reset pin passes a two-flop synchronizer in its own domain, for assertion
and release alike. A reset pulse must last at least 3 cycles of its own clock,
and the clock must run during it. The counting below uses the rising edges of
that clock. The first edge that samples the pin low is edge a, and the pin is
sampled low at k consecutive edges (a to a + k - 1, k at least 3).

* The logic of the domain is in reset at edges a + 2 to a + k + 1.
* The 1st and 2nd edges after the pin rises (a + k and a + k + 1) still see
  the reset.
* The logic runs again from the 3rd edge after the pin rises (a + k + 2).

In simulation these counts are exact when the pin does not change within the
setup and hold window of the clock. In silicon the rise is asynchronous, and
each count can be one edge later.

At power-up both resets must be applied. They can be released in either order.
Until the first commit every candidate is disabled, so every result has
``out_none`` = 1.

Compute reset
~~~~~~~~~~~~~

With the counting above on ``clk``:

* Results of indexes accepted at or before edge a - 47 are delivered normally.
  The last of them is sampled at edge a + 2.
* Indexes presented at edges a - 46 to a + k + 1 give no result. Those at edges
  a - 46 to a + 1 were accepted and are discarded by the reset, and the rest
  are ignored.
* ``out_valid`` is 0 after edge a + 2 until the first result after the
  reset.
* The first index accepted is the one sampled at edge a + k + 2, the 3rd edge
  after ``rst_n`` rises. Its result is sampled at edge a + k + 51.
* The reset clears every candidate enable in every tile. Every result has
  ``out_none`` = 1 until the next commit.
* ``NOVALID`` is cleared. Results discarded by the reset are not counted.

The fabric sees the compute reset as CRST = 1. The compute domain raises its
reset level at ``clk`` edge a + 2 and passes it to the fabric through a
two-flop synchronizer on ``hclk``. It lowers the level only after the fabric's
view of it has come back through a two-flop synchronizer on ``clk``. The two
clocks need not have any ratio or phase between them, so these steps are
counted in edges of the clock that receives each one:

* Call the ``hclk`` edges after ``clk`` edge a + 2 h1, h2, h3 and so on. The
  fabric acts on the reset from h2, and ``STATUS`` shows CRST = 1 from h3, so
  the first read that returns CRST = 1 completes at h4. If the fabric logic is
  in reset at h3, CRST rises at its first running edge instead. If the
  compute domain is in reset when the fabric leaves its own reset, the fabric
  acts on it from the cycle that ends at edge a + k + 2 of the fabric reset,
  so a held ``CTRL`` write, library read or ``NOVALID`` access (and in release
  1.6 a library write) shows its first ERROR cycle there.
* The compute domain lowers its level at the later of ``clk`` edge a + k + 2
  and the 3rd ``clk`` edge after the ``hclk`` edge from which ``STATUS`` shows
  CRST = 1.
* Call the ``hclk`` edges after that ``clk`` edge g1, g2 and so on. From g3 the
  fabric no longer acts on the reset and ``STATUS`` shows CRST = 0, so the first
  read that returns CRST = 0 completes at g4.

These counts are exact in simulation. An edge of the receiving clock at the same
instant as the edge that launched the level does not count. In silicon each
synchronizer can take one edge more, and edges of the two clocks that fall
within a flip-flop's setup and hold window of each other can give either count.
While CRST = 1:

* A pending commit is aborted. PENDING clears, ABORTED is set and COPY keeps
  its value.
* ``CTRL`` writes, library reads and ``NOVALID`` accesses get ERROR, and so do
  those already held when CRST rises. No commit starts.
* SYNCED is 1, so library writes proceed with no wait state. Software can
  preload the shadow copy while the compute domain is held in reset.
* ``SET``, ``CAND_EN``, ``CTRL`` reads, ``STATUS`` accesses and ``ID``
  accesses behave as usual.

The fabric acts on the compute reset from h2, one ``hclk`` cycle before
``STATUS`` shows it. A ``CTRL`` write, library read or ``NOVALID`` access that
has not completed by h2 gets ERROR, which starts in the cycle after h2, and a
commit still pending then is aborted at h3. The exception is a held library
read or ``NOVALID`` access whose answer from the compute domain reached the
fabric at h2. It completes with OKAY at h3, and its data or its clear is valid.
Both effects end at g3, when CRST falls.

A commit that was requested before the reset never runs after it, even when
the reset is short.

A short compute reset shows CRST = 1 for only a few ``hclk`` cycles, and leaves
ABORTED = 1 only if a commit was pending. Release 1.1 adds RSTDET, which keeps
the news until software has seen it.

Sticky compute-reset flag
~~~~~~~~~~~~~~~~~~~~~~~~~

This section describes release 1.1. In release 1.0 bit 4 of ``STATUS`` reads 0
and ignores writes.

RSTDET (``STATUS`` bit 4) is a register of the fabric domain. It is updated at
each rising edge of ``hclk``, with CRST taken as the value that ``STATUS`` bit 0
reads in the cycle just before the edge and in the cycle just after it:

* At every edge at which the fabric logic is in reset, RSTDET takes 0.
* Otherwise, at every edge with CRST = 1 before or after it, RSTDET takes 1.
  This set wins over a clear at the same edge.
* Otherwise, a ``STATUS`` write with ``hwdata[4]`` = 1 clears RSTDET at the
  edge at which it completes with OKAY.
* Otherwise RSTDET keeps its value.

So every ``STATUS`` read that returns CRST = 1 also returns RSTDET = 1, and a
read that returns RSTDET = 0 proves that no compute reset was visible to the
fabric since the clear took effect. After a fabric reset, RSTDET starts at 0; if
the compute domain is in reset then, RSTDET becomes 1 at the same edge as CRST,
the first edge at which the fabric logic runs (edge a + k + 2 of the fabric
reset).

Bits 1 and 4 are cleared independently: a write of 0x10 clears RSTDET only, a
write of 0x02 clears ABORTED only, and a write of 0x12 clears both. A word
write to ``STATUS`` completes with no wait state and OKAY, during a compute
reset too.

RSTDET reports the compute resets that the running fabric sees. A compute reset
whose CRST window begins and ends while the fabric is itself in reset leaves
RSTDET at 0, because the fabric reset clears it and CRST is 0 again when the
fabric runs. Software must therefore commit again after every fabric reset.

Software that polls ``STATUS`` every few microseconds finds every compute reset
this way:

#. Read ``STATUS``. If RSTDET = 0, nothing happened since the last clear: the
   candidates are enabled as last committed.
#. If RSTDET = 1, read ``STATUS`` until CRST = 0. Every candidate is disabled
   and every result has ``out_none`` = 1 until the next commit.
#. Write ``STATUS`` with bit 4 = 1 (0x12 to clear ABORTED as well). Clear
   before committing, so that a compute reset during the new commit is seen at
   the next poll.
#. Commit again as in `Commit`_, with the ``SET`` and ``CAND_EN`` in use before
   the reset. SYNCED is 1 and COPY is unchanged by a compute reset, so a
   reload (SWAP = 0) restores the previous parameters from the committed copy.
#. Read ``STATUS`` once more. If RSTDET is 1 again, another compute reset came
   during the commit: go back to step 2.

Fabric reset
~~~~~~~~~~~~

A fabric reset does not disturb the index and result ports, ``NOVALID`` or the
library. The compute domain keeps the committed parameters, and a commit that
it has already started completes.

The AHB master must drive IDLE (or ``hsel`` = 0) at every edge at which
``hresetn`` is sampled low. A transfer that completes at edge a or a + 1 may or
may not take effect, and the master must treat it as lost. ``hreadyout`` is 1
after edge a + 2 at the latest, and it stays 1 until ``hresetn`` rises.

The address phase of the slave is captured by registers without reset. A
transfer (NONSEQ or SEQ) whose address phase falls at edge a + k or a + k + 1
is therefore captured. It is held with ``hreadyout`` = 0 while the fabric logic is in reset,
and then completes as it would at any other time, at edge a + k + 2 at the
earliest. It is never lost and never answered with ERROR because of the reset.
An IDLE or BUSY there gets OKAY with no wait state.

The registers take their reset values, so ``SET`` = 0, ``CAND_EN`` = 0xFF,
``CTRL`` = 0, ABORTED = 0, COPY = 0 and SYNCED = 0. Software must write ``SET``
and ``CAND_EN`` again before the next commit. Once the compute domain has
finished any operation that the reset cut, the fabric reads the committed copy
back from it. When the read-back completes, COPY shows the
copy that the compute domain made active by its last commit (0 if it has made
none since its own last reset) and SYNCED becomes 1. After a compute reset the
committed library can be in either copy, so a driver that does not know which
copy holds it writes the library to the shadow copy and swaps. While SYNCED = 0,
``CTRL`` writes and library accesses are held. If CRST = 1 when the fabric
leaves reset, or rises during the read-back, SYNCED becomes 1 at once and COPY
stays 0, because no copy is active in the compute domain.

With the compute domain idle and CRST = 0, the read-back follows the reset at
these edges, counted as for the compute reset:

* The compute domain answers the fabric's flush at the 3rd ``clk`` edge after
  ``hclk`` edge a + 2. Call the ``hclk`` edges after it f1, f2 and so on.
* The fabric ends the flush at the later of f3 and edge a + k + 2, and the
  compute domain withdraws its answer at the 3rd ``clk`` edge after that edge.
* The fabric requests the read-back at the 3rd ``hclk`` edge after that ``clk``
  edge, and the compute domain answers at the 5th ``clk`` edge after the
  request. ``STATUS`` shows SYNCED = 1 from the 3rd ``hclk`` edge after that
  answer, so the first read that returns SYNCED = 1 completes one edge later.

A compute domain that is still running an operation answers the flush at the
``clk`` edge after the one at which it finishes the operation and drops its
acknowledge, and the rest follows as above.

.. list-table:: STATUS after a reset
   :header-rows: 1
   :widths: 34 10 10 16 12 18

   * - state
     - CRST
     - ABORTED
     - COPY
     - SYNCED
     - RSTDET (1.1)
   * - fabric reset, compute running, before read-back
     - 0
     - 0
     - 0
     - 0
     - 0
   * - fabric reset, compute running, after read-back
     - 0
     - 0
     - last committed copy
     - 1
     - 0
   * - fabric reset while the compute domain is in reset
     - 1
     - 0
     - 0
     - 1
     - 1
   * - compute reset, commit pending
     - 1
     - 1
     - unchanged
     - 1
     - 1
   * - compute reset, no commit pending
     - 1
     - unchanged
     - unchanged
     - 1
     - 1
   * - after a compute reset, CRST back to 0
     - 0
     - unchanged
     - unchanged
     - 1
     - 1 until cleared

Concurrent requests
-------------------

Where two requests can meet on one register, copy or channel, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - library write, then ``CTRL`` write
     - A library write that completed before the ``CTRL`` address phase is in
       the shadow copy that a swap makes active. A reload does not use the
       shadow copy.
   * - ``CTRL`` write, then library write or read
     - Held until PENDING clears. The access then goes to the new shadow
       copy (after a swap, the copy that was active before).
   * - library access against the feeder
     - They never meet. Library accesses are held while a commit is pending,
       and the channel carries one operation at a time.
   * - ``CTRL`` written while PENDING = 1
     - Held until PENDING clears, then starts a second commit from the COPY
       that the first commit left. Two swaps in a row swap twice.
   * - ``SET`` or ``CAND_EN`` written while PENDING = 1
     - Held until PENDING clears. The commit in flight uses the values that
       it captured. The new value is used by the next commit.
   * - ``NOVALID`` clear against a no-valid result
     - The clear takes effect at one ``clk`` edge between its address phase
       and its completion. A result counted at that same edge is dropped, so
       the count is 0 afterwards. A no-valid result whose ``out_valid`` is
       sampled before the clear address phase is never counted after the
       clear, and one sampled after the clear completes is always counted.
   * - ``NOVALID`` read against a no-valid result
     - The snapshot is taken at one ``clk`` edge between the read address
       phase and its completion. It counts every no-valid result whose
       ``out_valid`` was sampled before the address phase and none sampled
       after the read completes.
   * - library read during a commit
     - Held until PENDING clears, then returns the new shadow copy.
   * - ``ABORTED`` cleared as an abort occurs
     - ABORTED stays 1.
   * - fabric reset during a commit
     - A commit that the compute domain has started completes and is never
       torn. After the read-back COPY shows it and SYNCED = 1. A commit whose
       ``CTRL`` write completed at edge a or a + 1, or whose request the
       compute domain had not taken by edge a + 2, may or may not start, and
       COPY after the read-back shows which. The compute domain takes a
       request at the third ``clk`` edge after the fabric raises its channel
       request ``req``. The fabric raises ``req`` at the ``hclk`` edge that
       follows the ``CTRL`` write, unless the handshake of the channel's
       previous operation is still closing. Then it raises ``req`` later, but
       no later than the third ``hclk`` edge after the third ``clk`` edge
       after the edge at which that operation ended. An operation ends at
       the edge from which ``STATUS`` shows PENDING = 0, SYNCED = 1 or
       CRST = 0, or one edge before a library read or ``NOVALID`` access (in
       release 1.6 also a library write) completes. Every later operation
       gets its own answer.
   * - fabric reset during a library read or ``NOVALID`` access
     - The transfer is lost. A ``NOVALID`` clear in flight may or may not
       take effect.
   * - compute reset during a commit
     - Either the commit completes (COPY takes the new copy, ABORTED stays 0)
       or it is aborted (COPY unchanged, ABORTED = 1). In both cases every
       candidate is disabled after the reset until the next commit. Results
       delivered before the reset may have used the new parameters.
   * - compute reset during a held library read or ``NOVALID`` access
     - ERROR from the cycle after h2, and the access has no effect, unless
       its answer reached the fabric at h2. It then completes with OKAY.
   * - compute reset during a held ``CTRL`` write
     - ERROR from the cycle after h2. No commit starts.
   * - compute reset during a held library write
     - The write completes normally when it is no longer held.
   * - RSTDET cleared as CRST rises (1.1)
     - The clear completes at the edge after which CRST reads 1 for the first
       time. RSTDET stays 1.
   * - RSTDET cleared while CRST = 1 (1.1)
     - No effect, including a clear that completes at the edge after which
       CRST reads 0 for the first time. RSTDET stays 1. A clear that completes
       one edge later, with CRST = 0 on both sides, clears it.
   * - fabric reset during a compute reset (1.1)
     - RSTDET takes 0 with the fabric reset, like ABORTED, and becomes 1 again
       at edge a + k + 2 together with CRST. The compute reset is reported
       once more.
   * - ``STATUS`` access in the first ``hclk`` cycle after a fabric reset (1.1)
     - A read completing at edge a + k + 2, the earliest (a transfer captured
       at edge a + k or a + k + 1), returns the reset values, CRST = 0 and
       RSTDET = 0, even if the compute domain is in reset. A clear completing
       there has no effect when CRST rises at that edge, and otherwise leaves
       RSTDET at 0. From the next cycle a read returns CRST and RSTDET of the
       running fabric.
   * - ``STATUS`` access in the first ``hclk`` cycle after a compute reset ends (1.1)
     - In the first cycle with CRST = 0 a read returns RSTDET = 1. A clear
       completing at the edge that ends that cycle clears RSTDET, and a read
       in the next cycle returns 0.
   * - ``ID`` access in the first ``hclk`` cycle after a fabric reset (1.4)
     - An ordinary register access. A read completing at edge a + k + 2, the
       earliest, returns 0x444D0014 with OKAY, and a write completing there has
       no effect. A transfer captured at edge a + k is held until then, like
       any other.
   * - ``ID`` access as CRST rises or falls (1.4)
     - An ordinary register access. Reads and writes complete with OKAY and no
       wait state in every cycle, including the first in which the fabric acts
       on the compute reset and the first with CRST = 0.
