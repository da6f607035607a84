Design review
=============

The plan was reviewed against the requirements before design work started, and
each finding came with a concrete failing case. Findings R1 to R11 are from
that review. A second review of the revised reset and crossing design gave S1
to S4, the plan of release 1.4 (spare cells and the ``ID`` register) gave
T1 to T5, and the plan of release 1.5 (six candidates in a shorter outline)
gave R17 to R21, and the plan of release 1.6 (single-port library memories) gave
R22 to R26. The last column names the testbench run, script or sign-off item that
exercises each case. It records where a case is covered, not a result.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The valid bits were clocked through the gates that they enable. At
       quarter load the index register kept valid = 1 over three idle
       cycles, so one index produced four results, and a reset never
       reached the valid bits.
     - high
     - Valid bits, synchronizers and control flops are on the ungated clock.
     - quarter and idle (one result per index), four-state simulation after
       reset
   * - R2
     - With every candidate disabled, or after a compute reset, no valid bit
       reached the selection. An accepted index gave no result and the FEC
       framing slipped.
     - high
     - A block-valid delay line that ignores the enables drives
       ``out_valid``. ``res_valid`` enters only the selection key.
     - enables (``CAND_EN`` = 0) and creset, one ``out_valid`` with
       ``out_none`` per index
   * - R3
     - The child count after label 3 was never formed. Counts (2, 3, 4, 7)
       at index 10000000 take label 3 at position 0 and need M = 6306300.
     - medium
     - M' = P_(l+1) - P_l with P_4 = M, in the model as well.
     - model tests over all 969 compositions, tile vectors with n3 of 2 or
       more
   * - R4
     - The second cycle of a step held three carry-propagate adds in series,
       estimated at about 1310 ps at SS against about 825 ps available.
     - high
     - One carry-propagate add per cycle. The reciprocal of N is a constant
       of each position, the prefixes are D times cumulative counts and the
       compares are borrows of R - P_k.
     - run record of the widest step, synthesized and placed at SS first, and
       sign-off setup timing
   * - R5
     - A compute reset during a commit left the request high. After the
       release the compute domain either ran a stale swap or never
       acknowledged, so PENDING stayed set. The domains then disagreed on the
       active copy and writes reached the active SRAM.
     - high
     - The fabric owns the copy choice. The compute domain takes no request
       until it has seen it low. The compute reset level aborts the commit,
       and ``STATUS`` records the abort.
     - creset
   * - R6
     - A fabric reset during the feeder reads cleared ``SET`` and
       ``CAND_EN`` and made a mix of two sets active. A request raised after
       the reset was completed by the acknowledge of the old one.
     - high
     - The commit payload is in a holding register without reset, copied
       once at the request rise. After a fabric reset the fabric holds
       ``flush`` high until the compute domain, idle with ``req`` seen low,
       answers ``flushed``, and it loads the holding register and raises
       ``req`` only after that. ``CTRL`` writes and library accesses then
       wait for the read-back of the committed copy.
     - freset, ``make link-freset-sweep``
   * - R7
     - A library read during a swap needed the read port that the feeder was
       using. A second ``CTRL`` write changed the command while the compute
       domain sampled it. A library read during a compute reset hung the bus.
     - medium
     - Library reads and ``CTRL`` writes are held while a commit is pending.
       Every access that needs the compute domain gets ERROR while it is in
       reset.
     - ahb and swap (accesses during a commit), creset (library read)
   * - R8
     - The tile lockup latch was on the capturing clock. With the tile clock
       40 ps late at FF, the shift hold slack was -15 ps, no better than
       without a latch.
     - medium
     - A DLLx1 on the launching clock ends every segment that hands the
       chain to another clock tree.
     - sign-off hold in shift mode at FF on both levels, flat timing script,
       scan shift simulation
   * - R9
     - An IR split of 0.6% in the tile and 1.4% at the top, with each bump
       fed at one point, fails. At about 1.6 W/mm2 that feed model gives an
       estimated 2.7%.
     - high
     - The split is 0.5% in the tile and 1.5% at the top. Each bump is
       modeled as feed points on the M9 straps under its 16 um pad.
     - IR run on the floorplanned grid, sign-off IR on both levels
   * - R10
     - The tile was sized at 0.125 um2 a cell, while 4300 to 6500 scan flops
       alone take 1570 to 2390 um2. Tile and die came out 18% to 38% too
       small.
     - medium
     - The tile is sized from its flop count plus 8% to 24% growth, and the
       first synthesis sets the outline.
     - first synthesis run record (flop count, cell area, derived outline)
   * - R11
     - A 37 um spine, set by the upright SRAMs, broke the 12 um limit on the
       gaps between tiles.
     - medium
     - The SRAMs stand in a 20 um bay at the west end, and the spine between
       the rows is at most 12 um.
     - floorplan check of every gap between tiles, the spine included
   * - S1
     - A reset asserted without synchronization could reach some control
       flops one edge before others and corrupt the committed copy.
     - high
     - Assertion and release both pass the two synchronizer flops. Control
       logic uses only the synchronizer output. A reset pulse lasts at least
       3 cycles.
     - sign-off crossings (each raw reset reaches only its synchronizer),
       creset, freset, four-state simulation after reset (``make reset-x``)
   * - S2
     - A commit aborted by a short compute reset could still run after it,
       because the request was still high when the compute domain came out
       of reset.
     - high
     - After its reset the compute domain waits for ``crst_seen`` high and
       then for the request low before it takes a request.
     - creset (short pulse during a commit), creset_sweep (a swap write at
       every ``hclk`` edge from 10 before to 12 or 15 after pulses of 3 and
       10 cycles, 98 points)
   * - S3
     - When the fabric left reset before the compute domain, nothing answered
       the read-back, and library writes were held indefinitely.
     - high
     - With CRST = 1 the fabric sets SYNCED at once, because no copy is
       active in the compute domain. Library writes proceed and can preload
       the library. ``CTRL`` writes and library reads get ERROR.
     - powerup (fabric released first, library written before the compute
       release), ahb
   * - S4
     - A transfer in the first edges after a reset pin rose was lost.
     - medium
     - The AHB address phase is captured by registers without reset and
       served with wait states. Indexes are accepted from the 3rd ``clk``
       edge after ``rst_n`` rises, as the interface document specifies.
     - creset and freset (an access in the first cycle after each reset)
   * - T1
     - A metal-only change routed by the stock incremental router also moves
       the wires of neighbouring nets and clock trunks, so nets that the
       change does not connect are redrawn, and a change that spends more
       slack than the base left cannot be repaired without new cells.
     - high
     - The ECO stage holds every routed net that the change does not join as
       fixed special wiring while the change's own nets are routed, gives it
       back afterwards and fails if any other net's wiring differs. The base
       keeps the slack of the AHB-Lite ports and the ``hclk`` paths as the
       change's reserve.
     - ``make spare-eco`` (reports/eco/rerouted.txt), sign-off's frozen check
       and goals of ``gokarna_dm_spare-eco`` (nets_rerouted, cells added,
       removed, moved, resized), its slack and port timing,
       ``make spare-eco-masks``
   * - T2
     - A release field written as constants in the RTL leaves no gate to
       rewire, so the next release number needs new cells.
     - medium
     - Each bit of the release field is an AO21 spare whose second input sits
       on its island's tie-high or tie-low net, both cells beside it, and
       moving that one pin changes the bit. The six bits of DESIGN that read 1
       use the same gate.
     - the id run (0x444D0014), ``make spare-eco-maps`` (each used spare with
       its tie), equivalence of the ECO with the patched RTL
   * - T3
     - Spare flops in the tile need a clock gate and a leaf of the tree that
       switch in every cycle even when held off, and the release 1.3 tile had
       0.155 mW in hand against its goal.
     - medium
     - The tile's kit has no flop and no clock load: RVT gates and ties only.
     - sign-off power of ``dm_tile_spare`` and its spares' share of
       power/instances.tsv
   * - T4
     - The link sweep applied no compute reset after start-up, so a compute
       reset in the middle of a handshake was not swept.
     - medium
     - ``make link-reset-sweep`` drives release 1.3's link with the release's
       own feeder and asserts the compute reset after every ``hclk`` edge from
       before the request until 4 edges after the synchronized ack falls, for
       3, 4, 10 and 40 ``clk`` edges, at 16 phases and six clock pairs, and
       checks every outcome that the interface document allows. Three faulty
       links (req held through the reset, PENDING kept, an ABORTED clear
       winning over the abort) fail it.
     - ``make link-reset-sweep``, ``make link-reset-sweep-faults`` (CI)
   * - T5
     - The locked bench expects ERROR at 0x014 in the decode step of its
       ``ahb`` run, which the ``ID`` register answers with OKAY.
     - low
     - ``id/bench.patch`` removes 0x014 from that run's unmapped list and adds
       ``ID`` to the bench's decode model, and changes no other expectation.
       The base keeps the locked bench.
     - the id run, also run at the end of the ahb run since sign-off takes at
       most twelve runs; it fails on release 1.3 with ERROR at 0x014
       (``make id-bench-before``) and passes with ``id/rtl.patch``
   * - R17
     - Pairing column c as tiles c and c + 3 breaks the frozen selection, which
       keeps only the top bit of a column's candidate number and rebuilds it
       as {bit, c}: candidate 3 in column 0 leaves as 0, and 4 and 5 as 5 and 6.
     - high
     - The selection RTL stays as frozen (logical columns (0, 4), (1, 5), 2 and
       3), and the floorplan follows it: upper row tiles 0, 1, 2, lower row
       tiles 4, 5, 3, so physical column 2 holds logical columns 2 and 3.
     - ``make select6`` on release 1.5's sources (every enable mask with equal
       energies on every pair of tiles, against the model) and
       ``make select6-faults`` (c + 3 pairing must fail), both in CI; the
       patched bench on the derivative's netlists at sign-off
   * - R18
     - Nothing passes ``CANDIDATES`` 6 to synthesis, equivalence or the bench,
       and the sign-off bench may not override parameters, so every tool
       elaborates eight tiles.
     - high
     - ``dm6/rtl.patch`` sets the top's default ``CANDIDATES`` to 6, and
       ``dm6/bench.patch`` sets the bench's own count to match.
     - ``make dm6-netlist`` (six ``dm_tile`` instances and 12 scan ports in the
       synthesized netlist, release 1.4's must fail); the bench's CAND_EN
       reset read of 0x3F, which fails on release 1.4 (``make dm6-bench-before``)
   * - R19
     - The floorplan took min(4, tiles) columns and put tiles 4 and 5 under 0
       and 1, the scan-pin script placed chains 2c, 2c + 1, 2c + 8 and 2c + 9
       over column c, and the floorplan check expected two rows of four and 16
       chains.
     - high
     - One placement table (tile, row, column) read by the floorplan, grid and
       scan-pin scripts and by the floorplan check (``dm6/tiles.tsv``,
       ``flow/top/tiles.tsv`` for eight tiles); columns from the table, chains
       from the ``scan_out`` ports.
     - the floorplan check on the derivative's final DEF, and its failure with
       the eight-tile table (``make dm6-checks``); the die-area goal of
       ``gokarna_dm6``; byte-equal DEF and SPEF of releases 1.0 to 1.4 in the
       clean run
   * - R20
     - The tops' power file was made from release 1.0's grid on the 496.584 um
       die, so 320 of its 1,440 feed points lie east of the derivative's
       374.760 um die.
     - medium
     - A bump file of the derivative's own (``signoff/gokarna_dm6.power.toml``,
       ``make dm6-bumps``), made from its own grid; the eight-candidate
       releases keep theirs.
     - sign-off's IR check of ``gokarna_dm6`` on its own feed points; the
       record of releases 1.0 to 1.4 unchanged
   * - R21
     - In a synthesized top the ``ID`` constant folds, so release bits that
       read 0 get no gate and the metal-only change of a release bit fails.
     - medium
     - Each release bit is an AO21 of the kit with a TIEHI and a TIELO of its
       own (``dm_id_bit``), kept through synthesis, don't-touch from the
       floorplan on, with its ties placed beside the gate.
     - the spare map of the derivative's top (``make dm6-spares``: each bit's
       gate, both ties, its value, a tie moved away must fail); the structure
       check of its sign-off
   * - R22
     - The kit's single-port 128 x 64 memory has no write mask. A 32-bit
       write of an entry's low word would overwrite its high word, which
       holds S and E, and the next commit would load a wrong count and
       energy.
     - high
     - Each copy is one ``fakeram7_256x32``, so one bus word of the library
       is one memory word (entry e at words 2e and 2e + 1). The feeder reads
       an entry's two words on consecutive cycles. Bay, die and pins stay
       those of release 1.4.
     - the ahb run of ``sp/bench.patch`` (every entry of set 14 written in
       both words, one word rewritten, both read back and committed with a
       swap, each candidate enabled alone); ``make sp-link-sweep`` (a
       compute reset at each edge of a library write's handshake, the
       written word and every other word checked)
   * - R23
     - A memory model that gives no read data would make every commit read
       X in the bench, the gate-level runs, coverage and mutants. The kit's
       Verilog of the memory ORs write data into the stored word and drives
       its output to X whenever the memory is idle.
     - high
     - The project's model, ``sim/fakeram7_256x32.sv``, written from the
       Liberty (read one cycle after ``ce_in``, whole-word write, output held
       while idle, X after a write cycle), named as the configuration's
       macro model and in every simulation list through the memory setting.
     - the library read-back, swap and reset runs of the sign-off bench on
       RTL and both netlists; ``make reset-x`` and the power runs on the
       derivative
   * - R24
     - The memory's name and its ``rclk`` and ``wclk`` pins were written into
       synthesis, the tree script, the hold-group, flat-timing, port-timing,
       crossing and power checks, the simulation lists and the design files.
       The derivative would have synthesized with the old Liberty, and the
       tree and the checks would have stopped on a memory with one ``clk``.
     - medium
     - One setting, ``flow/top/memories.tsv`` with ``MEMORY``, names the
       memory's master, clock pins, Liberty, LEF and model, and every file
       that named the memory reads it, with the two-port memory as default.
       ``sdc/gokarna_dm_sp.sdc`` is generated from ``sdc/gokarna_dm.sdc``.
     - the routed DEF and SPEF of releases 1.0 to 1.5 byte-equal in the clean
       run; ``make sp-checks``; ``make memory-sdc-check`` in CI
   * - R25
     - With the write port on ``clk``, the memory's 50 ps input hold against
       a gated memory clock that arrives after the launching flops would fail
       every input at FF, and the repair's buffers would have to fit beside a
       pin edge with a pin every 0.144 um.
     - medium
     - Each memory gate is an ICGx8DC attached near the root of the ``clk``
       tree, so the memory's clock comes ahead of the feeder's flops and its
       inputs need no hold buffer at the pin edge. Each endpoint group has a
       ceiling, and the total is at most 400.
     - ``make hold-groups`` with the ceilings of the plan (seen to fail with
       a ceiling of 1); sign-off hold at FF; routed DRC along the memory pin
       edges in sign-off's drc check
   * - R26
     - A proposal to close release 1.5's mutants goal (27 of 30 against 28)
       by a project proof that the third survivor changes no output, and to
       set the goal to 27 from the same draw, would lower a goal to fit the
       draw that it must meet, and the proof would stand in for the sign-off
       command's own analysis of survivors.
     - high
     - Not adopted. Release 1.5 stays open on its mutants goal, listed in
       ``signoff/pending`` with its cause.
     - the README's status and the pending row
