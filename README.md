# Gokarna-DM

Gokarna-DM is one distribution matcher of a 1.6T coherent transponder DSP. Every
1.0 GHz clock cycle it takes a 24-bit index from the payload framer and returns a
block of 16 amplitude labels from {1, 3, 5, 7} with a 3-bit side header, 49
cycles later. Eight hardened unranker tiles (`dm_tile`) each unrank the index into
one candidate composition, and a selection tree in the top level (`gokarna_dm`)
takes the valid candidate of least energy. The compositions come from a
128-entry library held in two SRAMs as active and shadow copies, which software
writes over AHB-Lite and swaps at a block boundary. The block is built on ASAP7.
Release 1.1 adds a sticky compute-reset flag to the status register, made as a
functional ECO on the routed top of release 1.0. Release 1.2 is a 1200 MHz speed grade of release 1.1 in
the same outline, with the same pins and the same latency. Release 1.3 is release 1.1 at 1.0 GHz with its
full-load power cut from 118.9 to 99.2 mW, with the same pins, latency and function. Release 1.4 lays release
1.3 out again with spare cells at both levels and adds a read-only `ID` register (0x444D0014) to that top by a
metal-only ECO, which remade M1 to M5 and V1 to V4 only.

![gokarna_dm, routed](doc/images/gokarna_dm.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst)
has the notes for chip integration.

## Targets and results

Release 1.2 adds a second speed grade: the function of release 1.1 at a compute clock of 1200 MHz (833 ps),
in the same outline, with the same pins and the same latency, so that a chip can take either grade
([Release 1.2](#release-12-the-1200-mhz-grade)). Release 1.3 is the 1.0 GHz block of release 1.1 with its
full-load power cut by 16.5% at the top and 11.2% in the tile, interchangeable with release 1.1
([Release 1.3](#release-13-power-recovered)). Release 1.4 is release 1.3 laid out again with spare cells,
with a read-only `ID` register added to its top by a metal-only ECO
([Release 1.4](#release-14-id-register-on-spare-cells)). The table gives all four; its last column gives the
base of release 1.4 and, where they differ, its ECO top.

Every figure below comes from one `make signoff` run from a clean checkout of commit d7286e3
([runs/signoff-clean-6.rst](runs/signoff-clean-6.rst)), in which both levels of release 1.0 were rebuilt
from RTL to GDS and signed off whole, the ECO of release 1.1 was made on that top and signed off, both
levels of the 1200 MHz grade, of the power-recovered block and of the spare-cell base were built from RTL to
GDS and signed off whole, and the metal-only ECO of release 1.4 was made on that base and signed off. The
routed DEF and SPEF of releases 1.0 to 1.3 are byte-equal to those of the fifth clean run. The 1.0 GHz figures are those of
release 1.0, which equal those of the earlier clean runs ([runs/signoff-clean-1.rst](runs/signoff-clean-1.rst)
to [runs/signoff-clean-3.rst](runs/signoff-clean-3.rst)); release 1.1 differs only where
[Release 1.1](#release-11) says. Sign-off figures are those of `signoff run` at each level. The top's
sign-off times the tiles by their Liberty views, and the flat timing script (`checks/flat_timing.tcl`)
times the top and all eight tiles together. Where the grade's limit is the 1.0 GHz one, the limit column
gives it once.

| target | limit | 1.0 GHz (releases 1.0, 1.1) | 1200 MHz (release 1.2) | 1.0 GHz, power recovered (release 1.3) | release 1.4: base; ECO top |
|---|---|---|---|---|---|
| compute clock, setup at SS | 1.0 GHz or 1200 MHz (833 ps), 30 ps uncertainty, 5% OCV | tile +46.2 ps, top +99.7 ps, flat +34.7 ps | tile +38.4 ps, top +68.3 ps, flat +30.0 ps | tile +45.4 ps, top +94.9 ps, flat +35.8 ps | tile +44.3 ps, top +72.0 ps, flat +39.7 ps; ECO top the same |
| hold at FF | 8 ps uncertainty | tile +7.5 ps, top +12.0 ps, flat +8.0 ps | tile +7.8 ps, top +12.4 ps, flat +8.1 ps | tile +8.4 ps, top +13.1 ps, flat +6.9 ps | tile +7.7 ps, top +12.2 ps, flat +8.1 ps; ECO top the same |
| fabric clock, top | 500 MHz, 60 ps setup uncertainty | setup +305.0 ps at SS, +607.2 ps at FF; hold +36.7 ps at SS, +12.0 ps at FF | setup +319.4 ps at SS, +607.6 ps at FF; hold +36.9 ps at SS, +13.1 ps at FF | setup +162.9 ps at SS, +513.4 ps at FF; hold +39.4 ps at SS, +14.2 ps at FF | base setup +165.7 ps at SS, +539.0 ps at FF; ECO +100.4 and +503.9 ps; hold +39.6 ps at SS, +15.1 ps at FF in both |
| shift mode | 100 MHz, both clocks | setup tile +1857 ps, top +1699 ps; hold as in func mode | setup tile +1848 ps, top +1639 ps; hold as in func mode | setup tile +1800 ps, top +1640 ps; hold as in func mode | setup tile +1802 ps, top +1669 ps; hold as in func mode |
| latency, identical in every run | at most 52 cycles (1.0 GHz), at most 49 (grade and release 1.3) | 49 cycles, spread 0, in all 12 bench runs, and in the 96 runs of the top at other clock pairs (`make clock-ratios`, runs/clock-ratios-1.rst) | 49 cycles, spread 0, in all 12 bench runs at 0.833 ns (tile 46) | 49 cycles, spread 0, in all 12 bench runs at 1.0 ns (tile 46) | 49 cycles, spread 0, in all 12 bench runs at 1.0 ns (tile 46), base and ECO |
| throughput | one block per cycle | 100% | 100% | 100% | 100% |
| index input delay, result output delay | 450 ps, 400 ps | met, slack +260.4 ps and +280.1 ps at SS | met, slack +130.2 ps and +87.1 ps at SS | met, slack +263.9 ps and +224.4 ps at SS | met, slack +229.8 ps and +194.9 ps at SS, base and ECO |
| AHB-Lite input and output delay | 1.0 ns | met, slack +494.2 ps and +282.5 ps at SS | met, slack +443.3 ps and +282.8 ps at SS | met, slack +160.1 ps and +136.8 ps at SS | met, slack +313.5 ps and +146.7 ps at SS; ECO +313.5 ps and +77.2 ps |
| outline | tile 111.672 x 57.240 um, die 496.584 x 126.360 um (frozen) | equal (goals pass at both levels) | equal (goals pass at both levels) | equal (goals pass at both levels) | equal (goals pass at both levels and on the ECO) |
| pins | those of release 1.0 at both levels | - | equal: every pin's layer, place and size (`make grade-footprint`) | equal: every pin's layer, place and size (`make lp-footprint`) | equal: every pin's layer, place and size (`make spare-footprint`, `make spare-eco-footprint`) |
| tile utilization, aspect | 58%, near 2:1 | 57.5%, 1.95:1 | 59.8% routed (57% placed), 1.95:1 | 58.0% routed, 1.95:1 | 58.4% routed, 1.95:1 |
| channels between tiles | at most 12 um | 10.152 um between columns, 11.88 um spine | the same | the same | the same |
| SLVT share | at most 32% of cells | 12.9% of the tile's cells | tile 17.1%, top 7.2%, block 16.9% | tile 11.0%, top 1.6%, block 10.8% | tile 9.8%, top 3.6%, block 9.6% |
| idle power | at most 15% of full load | 4.9% (5.64 of 114.60 mW) | 5.3% (7.40 of 139.35 mW), bench at 0.833 ns | 4.3% (4.43 of 102.18 mW) | 4.3% (4.37 of 102.07 mW) |
| quarter-load power | at most 40% of full load | 30.6% (35.05 mW) | 30.9% (43.00 mW) | 30.3% (30.94 mW) | 30.3% (30.89 mW) |
| flops behind clock gates | at least 90% | 97.7% in the tile | 97.7% in the tile | 97.7% in the tile | 97.7% in the tile |
| static IR drop | at most 2% per rail (tile 0.5%, top 1.5%) | tile 0.21%, top 1.07%, sum under 1.3% | tile 0.18%, top 1.31%, sum under 1.5% | tile 0.14%, top 0.95%, sum under 1.1% | tile 0.15%, top 0.95%, sum under 1.1% |
| layers | tile M1-M6, top M1-M7, M8-M9 power | tile M2-M6, top M2-M7 signals, M8-M9 power only | the same | the same | the same; the ECO keeps M6 to M9 and changes M1 to M5 and V1 to V4 |
| scan chains | every flop, balanced within 5% | 16 chains, 2100 to 2172 flops (3.4%), lockups on the launching clock | 16 chains, 2100 to 2173 flops (3.48%), lockups on the launching clock | 16 chains, 2100 to 2173 flops (3.48%), lockups on the launching clock | 16 chains, 2100 to 2173 flops (3.4%), lockups on the launching clock |
| coverage, mutants | 90%; 26 of 30 and 14 of 20, and for the grade the goals of 1.1's figures | 100%; tile 30 and 20, top 28 and 20 | 100%; tile 30 and 20, top 28 and 20 | 100%; tile 30 and 20, top 28 and 20 | 100%; tile 30 and 20, top 28 and 20, ECO 28 and 20 |
| size (estimate) | tile about 24,000 cells, top about 12,000 of its own | tile 20,086 synthesized, 22,088 placed; top 1,842 and 3,438 | tile 20,882 and 23,100; top 1,885 and 3,508 | tile 20,597 and 22,957; top 1,856 and 4,129 | tile 20,597 synthesized, 23,220 placed with 204 spares; top 1,856 and 4,507 with 426 |
| full-load power at TT, sign-off's `power_mw` on the workload runs | tile at most 11.86 mW and top at most 107.0 mW (release 1.3 only) | tile 13.18 mW, top 118.93 mW (release 1.1) | tile 16.07 mW, top 143.5 mW | tile 11.705 mW (-11.2%), top 99.245 mW (-16.5%) | tile 11.692 mW, top 99.163 mW, ECO top 99.163 mW |

The block holds about 180,100 placed cells (eight tiles of 22,088 and the top's 3,438, taps and fill left
out) against the 204,000 first planned, with `CANDIDATES` at its maximum of 8, and the plan was corrected
to that size. The top's own logic is far below its planned 12,000 cells, because the library lives in the
two SRAMs rather than in flops and the selection compares only eight candidates, so most of its placed
cells are buffers on the spine. The locked cell limits (48,000 for the tile, 24,000 for the top) are
ceilings at twice these estimates. No logic was added or removed to move a count. The 1200 MHz grade holds
about 188,300 placed cells (eight tiles of 23,100 and the top's 3,508), since synthesis for 833 ps built
more cells (20,882 against 20,086 in the tile). Release 1.3 holds about 187,800 placed cells (eight tiles of
22,957 and the top's 4,129); its tile synthesized to 20,597 cells with RVT named first, and its top gained
hold and tree buffers around the memories' clock gates.

## Release 1.1

Release 1.1 adds RSTDET at bit 4 of `STATUS`, a flag that a compute reset sets and that stays set until
software writes 1 to it, so that software polling `STATUS` slowly still learns of a short compute reset
([doc/interface.rst](doc/interface.rst), Sticky compute-reset flag). The frozen sources stay as they are;
the change is two patches in `eco/`, applied to a copy under `build/eco/src`. `make eco` synthesizes the
patched top, copies into the routed 1.0 top only the gates that it lacks (its cones cut at nets proved
equal), places and routes them incrementally, and signs the result off as `gokarna_dm-eco`
([signoff/gokarna_dm_eco.toml](signoff/gokarna_dm_eco.toml)) against the 1.0 top as its frozen start. The
run record is [runs/eco-1.rst](runs/eco-1.rst). The bench patch checks RSTDET in every `STATUS` read and
runs RSTDET's own cases at the end of the `creset` run, so sign-off's bench, its gate-level simulation and
the release bars count them on the ECO's netlists.

![the ECO's cells in the SRAM bay, outlined](doc/images/gokarna_dm_eco_patch.png)

| ECO figure, from runs/signoff-clean-3.rst | goal | release 1.0 | release 1.1 |
|---|---|---|---|
| cells added, removed, resized, moved | at most 40 added, none moved | - | 9, 1, 0, 0 |
| nets rerouted | - | - | 24 |
| ports, pins, pin order, outline, clock tree, placement, M8-M9 | unchanged | - | unchanged (frozen, 10 of 10) |
| worst setup at SS, func | at least 0 | +99.7 ps | +99.7 ps |
| worst hold at FF, func | at least 0 | +11.96 ps | +11.96 ps |
| fabric clock setup at SS, FF | at least 0 | +305.0, +607.2 ps | +266.4, +586.0 ps |
| fabric clock hold at SS, FF | at least 0 | +36.7, +12.0 ps | +36.7, +12.0 ps |
| static drop, top | at most 1.5% | 1.07% | 1.07% |
| flat timing, setup and hold | at least 0 | +34.7, +8.0 ps | +34.7, +8.0 ps |
| paths between the clocks | each under its bound | 62 | 62 |
| scan chains | within 5% | 2100 to 2172 (3.43%) | 2100 to 2173 (3.48%) |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100%, 28 and 20 | 100%, 28 and 20 |

## Release 1.2, the 1200 MHz grade

Release 1.2 is the function of release 1.1 (the frozen RTL with `eco/rtl.patch`) at a compute clock of 833 ps,
with the fabric clock at 500 MHz and every other limit of the 1.0 GHz block: port budgets in absolute time,
outlines, pins and pin order, tile placement and channels, Vt, power, gating, IR, layer and scan limits, and
a latency of 49 cycles. The 1.0 GHz block stays as released and buildable. The grade is built beside it
(`make grade-signoff`) in `build/tile_1200` and `build/top_1200`, and signed off as `dm_tile_1200` and
`gokarna_dm_1200` ([signoff/dm_tile_1200.toml](signoff/dm_tile_1200.toml),
[signoff/gokarna_dm_1200.toml](signoff/gokarna_dm_1200.toml)), each including the locked limits of its name.
Its constraints are generated from the 1.0 GHz files with the compute period changed
(`flow/grade/grade_sdc.sh`; `make grade-sdc-check` fails on a stale copy). The grade tile keeps the module
name `dm_tile`; its views are committed in `views/1200`, and the grade top reads them.

![gokarna_dm at 1200 MHz, routed](doc/images/gokarna_dm_1200.png)

The plan (doc/plan.rst, 1200 MHz speed grade) started from release 1.0's layouts timed at 833 ps
(`make grade-baseline`): the tile 132.3 ps short after routing, the top 28.8 ps short. Its first measure,
synthesis of both levels for 833 ps with the flow otherwise unchanged, closed both
([runs/grade-1.rst](runs/grade-1.rst)): the placed tile was 32.6 ps short, within the 5% allowed before the
tree, and the repairs after the tree and on the routed database closed it. The other measures (Vt policy,
useful skew, datapath placement, retiming) were not needed and were not tried; no retiming patch exists. The
tile's floorplan takes every signal pin from release 1.0's abstract, so the grade's tile and top have release
1.0's footprint and pins.

The grade's sign-off runs the locked benches at 0.833 ns with their twelve runs, gate-level simulation,
coverage and mutants. At 0.833 and 2.0 ns the top bench's `ahb` run missed a control mutant of the crossing
channel's arbitration (the handshake dropped from the link's `free` term) that it catches at 1.0 and 2.0 ns;
the catch depends on the phase between the clocks. The grade's configuration therefore runs `ahb` at a fabric
clock of 2.02 ns (1% slower than its limit) and the other eleven runs at 2.0 ns, and then catches 28 of 30
and 20 of 20, as release 1.1 does. Goals in both grade configurations hold those bars.

## Release 1.3, power recovered

Release 1.3 is release 1.1 (the frozen RTL with `eco/rtl.patch`) at 1.0 GHz with its full-load power cut by at
least 10%, and every limit of the 1.0 GHz block kept: clocks and uncertainties, port budgets, outlines, pins
and pin order, tile placement and channels, Vt, gating, IR, layer and scan limits, `CANDIDATES` 8 and a latency
of 49 cycles. Releases 1.0 to 1.2 stay as they are. It is built beside them (`make lp-signoff`) in
`build/tile_lp` and `build/top_lp`, and signed off as `dm_tile_lp` and `gokarna_dm_lp`
([signoff/dm_tile_lp.toml](signoff/dm_tile_lp.toml), [signoff/gokarna_dm_lp.toml](signoff/gokarna_dm_lp.toml)),
each including the locked limits of its name. The tile keeps the module name `dm_tile`; its views are committed
in `views/lp`, and the top reads them. The power goals are sign-off's `power_mw` at TT on the locked workload
runs: the tile at most 11.86 mW and the top at most 107.0 mW, 10% under release 1.1.

![gokarna_dm, power recovered, routed](doc/images/gokarna_dm_lp.png)

The plan (doc/plan.rst, Power recovery) started from sign-off's instance power of release 1.1
(`checks/power_breakdown.py`). In the tile the flops gave 48%, four fifths of it at their clock pins, and the
236 BUFx12 leaf drivers 20%. In the top the two library memories gave 8.3 of the top's own 10.5 mW, because
their clocks ran in every cycle while their enables were high in under 1% of them. The first attempt
([runs/lp-1.rst](runs/lp-1.rst)) met both goals with four flow measures in the tile and one RTL patch at the
top:

- the tile synthesized and laid out with RVT named first, so that only late paths take LVT or SLVT, and
  `repair_timing -recover_power` after the tree's repair giving spare slack back;
- the tile's tree built as in release 1.1, then each leaf driver resized from BUFx12 LVT to BUFx4 RVT, which
  keeps the tree's shape (0.95 mW saved, where trees built from smaller or RVT cells had more leaves and saved
  0.1 to 0.5 mW);
- the tile's 49 clock gates in RVT (0.16 mW);
- `lp/rtl.patch`, applied after `eco/rtl.patch`, which puts a clock gate on each port of both library
  memories, enabled by that port's enable (8.05 mW at the top).

The bench, test data and both ECO patches are unchanged, and the patched top passes the locked bench at
latency 49 with coverage at 100% and mutants at 28 of 30 and 20 of 20. The energy hold of the plan's measure 7
was not needed and was not tried.

| power at TT, mW | release 1.1 | release 1.3 |
|---|---|---|
| tile, sign-off (`test=vectors`) | 13.183 | 11.705 |
| tile: flops, logic, tree, gates | 6.335, 3.191, 2.667, 0.469 | 6.016, 3.071, 1.706, 0.334 |
| top, sign-off (`test=workload`, tiles at their own runs' power) | 118.925 | 99.245 |
| top: library memories (Liberty and fixed share), top's own cells | 11.33, 2.14 | 3.28, 2.33 |
| standard cells at full load (`make power-ratios`) | 114.61 | 102.18 |
| sequential, combinational, clock | 55.50, 31.61, 27.49 | 52.88, 30.93, 18.37 |
| leakage of the standard cells at TT, at SS (`make lp-leakage`) | 0.354, 2.910 | 0.229, 1.703 |

## Release 1.4, ID register on spare cells

Release 1.4 is release 1.3 with a read-only `ID` register at 0x014 (DESIGN 0x444D, MAJOR 1, MINOR 4; releases
1.0 to 1.3 answer ERROR there), made as a metal-only ECO. Its base is release 1.3 laid out again with spare
cells at both levels (`make spare-signoff`, in `build/tile_spare` and `build/top_spare`, tile views in
`views/spare`), signed off as `dm_tile_spare` and `gokarna_dm_spare` with every limit and goal of release 1.3
([signoff/dm_tile_spare.toml](signoff/dm_tile_spare.toml), [signoff/gokarna_dm_spare.toml](signoff/gokarna_dm_spare.toml)).
The ECO on the base's routed top is `gokarna_dm_spare-eco` ([signoff/gokarna_dm_spare_eco.toml](signoff/gokarna_dm_spare_eco.toml),
`make spare-eco-all`). Releases 1.0 to 1.3 keep their configurations, builds and figures.

![gokarna_dm, release 1.4, routed](doc/images/gokarna_dm_spare_eco.png)

- Spare kit (doc/plan.rst, Spare cells): 12 islands in the tile (15 RVT gates and two tie cells each, 204
  cells, 18.7 um2), 16 over the top's logic and 6 in its register block (LVT, 426 cells, 38.2 um2), placed
  after global placement where the logic lies but off its hot spots, inputs tied low through each island's
  own tie cell, outputs open, don't-touch through every repair and fill. No spare flop: a change that needs
  state or a synchronizer needs the base layers. `checks/spares.py` writes the map of each level's spares and
  checks their ties and reach.
- Specification first ([doc/interface.rst](doc/interface.rst), `ID`), then the bench (`id/bench.patch`,
  after `eco/bench.patch`: an `id` run, also run at the end of the `ahb` run, whose list of unmapped
  addresses loses 0x014, the one changed expectation), then the RTL (`id/rtl.patch`, after `eco/rtl.patch`
  and `lp/rtl.patch`). The base keeps the locked bench.
- The ECO (`flow/spare/metal_eco.tcl` with `id/eco.patch.tsv`): 22 gates mapped onto the nearest free spares
  of their kinds, each bit that can read 1 on an AO21 whose A2 sits on its island's tie-high or tie-low net,
  every other routed net held as fixed special wiring while the 53 nets of the change are routed. Sign-off's
  frozen check passes with `base_layers` kept, with no cell added, removed, resized or moved and M8, V8 and
  M9 unchanged, and equivalence passes against the patched RTL's own synthesis.
- The link sweep now also runs with a compute reset over every `hclk` edge of a handshake (`make
  link-reset-sweep`, 6,592 to 7,564 points a pair at the six clock pairs, all pass on release 1.3's link), and
  fails three links with faults planted by hand (`make link-reset-sweep-faults`). It found no fault in the
  design, so the base has no RTL patch of its own.

| figure (clean run) | release 1.1 | release 1.3 | base of 1.4 | release 1.4 (ECO) |
|---|---|---|---|---|
| tile: cells placed, spares, spare area | - | 22,957, -, - | 23,220, 204, 18.7 um2 | the base's |
| tile: utilization, power at TT, leakage at TT | - | 57.96%, 11.705 mW, 0.0228 mW | 58.38%, 11.692 mW, 0.0213 mW (spares 0.02 uW) | the base's |
| tile: setup at SS, hold at FF, static drop | - | +45.4 ps, +8.4 ps, 0.14% | +44.3 ps, +7.7 ps, 0.15% | the base's |
| top: cells placed, spares, spare area | - | 4,129, -, - | 4,507, 426, 38.2 um2 | 4,507, 404 unused and 22 used |
| top: power at TT, std-cell leakage at TT | 118.925 mW, 0.354 mW | 99.245 mW, 0.229 mW | 99.163 mW, 0.215 mW (spares 0.37 uW) | 99.163 mW |
| top: `clk` setup at SS, hold at FF | +99.7, +12.0 ps | +94.9, +13.1 ps | +72.0, +12.2 ps | +72.0, +12.2 ps |
| `hclk` setup at SS and FF | +266.4, +586.0 ps | +162.9, +513.4 ps | +165.7, +539.0 ps | +100.4, +503.9 ps |
| `hclk` hold at SS and FF | +36.7, +12.0 ps | +39.4, +14.2 ps | +39.6, +15.1 ps | +39.6, +15.1 ps |
| AHB-Lite inputs and outputs, setup at SS | +494.2, +282.5 ps | +160.1, +136.8 ps | +313.5, +146.7 ps | +313.5, +77.2 ps |
| hold buffers at the top | 577 | 1,302 | 1,323 | 1,323 |
| flat setup at SS, hold at FF | +34.7, +8.0 ps | +35.8, +6.9 ps | +39.7, +8.1 ps | +39.7, +8.1 ps |
| SLVT share: tile, top, block | 12.9% (tile) | 11.0%, 1.6%, 10.8% | 9.8%, 3.6%, 9.6% | the base's |
| idle, quarter load, shift | 4.9%, 30.6%, - | 4.3%, 30.3%, 15.5% | 4.3%, 30.3%, 15.5% | the base's |
| static drop at the top | 1.07% | 0.95% | 0.95% | 0.95% |
| cells added, removed, resized, moved; nets rerouted | - | - | - | 0, 0, 0, 0; 53 |
| GDS layers changed against the base | - | - | - | M1 to M5, V1 to V4 (`make spare-eco-masks`) |

The ECO spent 65 ps of the base's `hclk` setup slack at SS and 69.5 ps at the AHB-Lite outputs, on the path
through the mapped OR2, the base's error and enable logic, the AND2 on the read enable and the AO21 of each
bit that can read 1. The base left +165.7 and +146.7 ps, and +100.4 and +77.2 ps are left, so one more change
of that size, a few kit gates on a read or response path, fits in metal alone. Hold is unchanged, since wiring spares into a path only adds delay. Taking each
memory's clock gate one buffer nearer the root moved the write gates' clock from 148 to 93 to 95 ps and the
read gates' from 521 to 504 ps at SS. The AHB-Lite inputs have 153 ps more than in release 1.3, but the hold
buffers stay at release 1.3's count: the two corrections of [runs/spare-1.rst](runs/spare-1.rst) added 127, and the rest stand on
the memories' inputs and the top's flops as in release 1.3.

The attempts and their figures are in [runs/spare-1.rst](runs/spare-1.rst). Each figure below is from the
clean run [runs/signoff-clean-6.rst](runs/signoff-clean-6.rst).

## Status

`SIGNOFF PASS dm_tile`, `SIGNOFF PASS gokarna_dm` (release 1.0, unchanged), `SIGNOFF PASS gokarna_dm-eco`
(release 1.1), `SIGNOFF PASS dm_tile_1200` and `SIGNOFF PASS gokarna_dm_1200` (release 1.2), `SIGNOFF PASS
dm_tile_lp` and `SIGNOFF PASS gokarna_dm_lp` (release 1.3), `SIGNOFF PASS dm_tile_spare` and `SIGNOFF PASS
gokarna_dm_spare` (the base of release 1.4) and `SIGNOFF PASS gokarna_dm_spare-eco` (release 1.4) come from the
one clean `make signoff` run above, and every project script passed in it, on all six tops. All ten passed
the release bars on that build ([runs/release-6.rst](runs/release-6.rst)). signoff/pending is empty and there is no tb/pending. The RTL of
release 1.0 is frozen (commit 9679074 for the top, 70a8d67 for the tile) and has not changed since; releases
1.1 and 1.2 change it only through `eco/rtl.patch`, release 1.4 through `id/rtl.patch` after those of release
1.3, and release 1.3 and the base of 1.4 through `eco/rtl.patch` and then
`lp/rtl.patch`. The benches, `eco/rtl.patch` and `eco/bench.patch` are frozen too, beside the RTL.

Open items and known weaknesses:

- The SRAM has a typical Liberty view only, so its timing (10% derate) and its power (1.5 mW each) are
  estimates, and so are the top's Liberty views on every SRAM path. A real memory must be checked against
  these views.
- Two mutants of the top survive, in all three releases: the staging clock gate of tile 3 with its clock
  inverted, and the staging enable of tile 0 inverted in its hold path. Both load the same value into the
  active parameters at the commit, because the feeder never loads and commits a tile at one edge, so no
  output of the top changes. The tile's own testbench catches both. The bars are met (28 of 30 and 20 of
  20).
- Sign-off's DRC reads a sample of windows (36 of the tile's 72, 130 of the top's 650). Markers of the rules
  that stock ASAP7 blocks also break are counted but not judged.
- No ATPG pattern set is made. The chains are flushed in simulation (`checks/scan_flush.py`) and shift
  power was measured with a random fill only.
- In the top's functional comparison the D pins of the 16 lockups in front of the tiles are held at 0
  (`[[inserted]]` in signoff/gokarna_dm.toml), because the stitch feeds them from the top's own chain.
- The commit sweep (`+test=creset_sweep`) runs with no cell delays, so each synchronizer takes exactly two
  edges, and it sweeps swap commits only. Sign-off runs it at one phase between the clocks (1.0 and 2.0 ns);
  `make clock-ratios` runs it at five other clock pairs, where the phase walks, but not at gate level.
- The top bench counts the compute reset's crossing exactly for CRST, ABORTED, RSTDET and the responses of
  accesses, but accepts either value for a commit's completion, PENDING and COPY in the cycles before CRST
  rises, and for SYNCED and COPY while the read-back runs. Its sweeps read a fixed number of transfers (36
  for the commit sweep, 40 for RSTDET), which bounds the CRST window that they can follow. At 0.833 ns the
  simulator's 1 ps step makes the compute period 0.834 ns.
- In release 1.0 a compute reset shorter than a few `hclk` cycles shows CRST = 1 in `STATUS` for only 4 or
  5 reads, and leaves no lasting flag unless a commit was pending. Release 1.1 adds RSTDET for this. RSTDET
  still misses a compute reset whose CRST window lies wholly inside a fabric reset, since the fabric reset
  clears it, so software commits again after every fabric reset.
- The 1.0 GHz sign-offs run the benches at `clk` 1.0 ns and `hclk` 2.0 ns, the grade's at 0.833 and 2.0 ns
  (its `ahb` run at 2.02 ns). The other clock pairs of `make clock-ratios` are simulated on the RTL, not on
  the netlists.
- At 0.833 and 2.0 ns the top bench's `ahb` run misses the control mutant that drops the handshake from the
  crossing link's `free` term; at 2.02 ns it catches it. Swept by hand, the run catches it at some fabric
  periods and not at others (caught at 1.99, 2.02, 2.03 and 2.05 ns, missed at 1.95, 2.0, 2.01, 2.04 and 2.06
  ns), so the catch depends on the phase between the clocks: the locked bench has no run that sweeps an
  access over the handshake's closing edges. [runs/grade-1.rst](runs/grade-1.rst) has the sweep. The project's
  own `make link-sweep` (`tests/link/`) now drives the link alone and puts a second request at every `hclk`
  edge from 4 before req falls to 4 after the synchronized ack falls, at 16 phases between the clocks and the
  six clock pairs of `make clock-ratios` (768 to 864 points a pair). The link with that mutant planted by hand
  fails it at all six pairs, 0.833/2.0 and 1.0/2.0 ns among them, and CI runs it. It stands outside the
  locked bench, so sign-off does not count it, and the grade keeps its `ahb` run at 2.02 ns.
- The link sweep checks the holding register against the declared crossing: never written while req is high,
  nor between the compute side's synchronized req rising and its copy. The link does rewrite it on a commit
  while the last handshake is still closing (req low, synchronized ack high), which that contract allows.
  The second rule has been seen to bite only on a faulty link. A change of the register at the exact edge of
  the copy is not flagged. `make link-reset-sweep` adds a compute reset over every `hclk` edge of a handshake;
  it takes the bus slave's part from a model of `dm_ahb`'s signals, so the ERROR cycles on the bus and RSTDET
  are not checked there, and four terms of the link and feeder (`!crst_now` in the link's `done` and `free`,
  the feeder's wait for req low after its reset, and its clear of known or of its active copy alone) can be
  removed without the sweep failing, because the feeder clears `ack` at the edge at which it raises `crst`.
  It runs with no cell delays, so each synchronizer takes exactly two edges.
- Release 1.3's tile draws 11.705 mW against its goal of 11.86 mW, 1.3% under it; the top has 7.3% in hand.
  Sign-off's power leaves out glitches, and the memories' power comes from their typical Liberty (1.345 pJ
  an edge at each clock pin) and the fixed 1.5 mW each, so the 8.05 mW saved at the memories holds only if a
  real memory's idle clock pin costs what that view says.
- In release 1.3 the memories' clocks come later, behind their gates, so the top has 1,302 hold buffers
  (577 in release 1.1), most on the memories' inputs. The `hclk` setup slack at SS fell from +266.4 to
  +162.9 ps and the AHB-Lite ports' from +494.2 and +282.5 to +160.1 and +136.8 ps.
- The stage estimate of `make lp-tile-stage-power` reads the tile after its tree within 2% of sign-off, but
  reads the placed tile's flops too high on ideal clocks, so measures were judged after the tree.
- The 1.0 GHz tiles keep slow, heavily loaded flop nets: 113 flop outputs of release 1.0's tile drive 15
  loads or more, and 258 reach 100 ps of slew at SS (266 in release 1.3). Repairing them to 100 ps cost 0.50
  mW more than they do ([runs/lp-1.rst](runs/lp-1.rst)), and they meet timing.
- The grade's static drop at the top (1.31%, each tile at its own run's 16.07 mW) and the tile's own (0.18%)
  add up to 1.49%, close to the top's 1.5% share; a chip whose bumps or grid are weaker than the model of
  [doc/integration.rst](doc/integration.rst) has no margin left there.
- Release 1.4's base has no spare flop, so a change that needs new state or a synchronizer needs the base
  layers. Its ECO patch (`id/eco.patch.tsv`) names the base's own instances (`_2311_`, `_2321_`, the drivers of
  `hrdata`), which hold only for this base's netlist: the stage stops when a name is missing, and equivalence
  with the patched RTL's synthesis proves the result, but a base synthesized again needs the list written
  again.
- The ECO stage's router counts the held nets' wires against their own special copies at its close (47,601
  markers); the finish stage's check on the saved layout found 0, and sign-off's DRC passed.
- The base's top repairs the index inputs' hold with 20 ps more margin, since the flat check budgets them
  from the whole block's mean clock arrival and reads them 21 ps worse than the top's own view. Releases 1.0
  to 1.3 keep their margins (flat hold +6.9 ps in release 1.3).
- Taking the memories' clock gates one buffer nearer the root did not bring the top's hold buffers back to
  release 1.1's count (1,323 in the base, 1,302 in release 1.3, 577 in release 1.1).
- The base tile's utilization is 58.4% against the 58% target, within the floorplan check's 55 to 61%.
- Release 1.4's Liberty views give `out_valid` 656, 490 and 396 ps of clock to output at SS, TT and FF, 55, 36
  and 27 ps more than release 1.3's, and the index and result ports have 34 and 30 ps less setup slack (+229.8
  and +194.9 ps at SS); a chip that took release 1.3's views must time 1.4 with its own.
- Sign-off takes at most twelve bench runs, so the `ID` accesses of the `id` run also run at the end of the
  `ahb` run. The bench checks what `ID` reads, not that each release bit has a gate of its own; the spare map
  of `make spare-eco-maps` shows each bit's AO21 and its tie.
- Tiles 6 and 7 are named `tile_6.u_tile_6` and `tile_7.u_tile_7`, because they sit in generate blocks
  that `CANDIDATES` switches.

## Releases

| version | commit | `make signoff` run | release bars | verdicts |
|---|---|---|---|---|
| 1.0 | 6b2e17d | [signoff-clean-1](runs/signoff-clean-1.rst), from a clean checkout of 5993004, 59 minutes | [release-1](runs/release-1.rst), `make release` on that build | `SIGNOFF PASS dm_tile`, `SIGNOFF PASS gokarna_dm`, both also under `--release` |
| 1.1 | 471af45 | [signoff-clean-2](runs/signoff-clean-2.rst), from a clean checkout of 1a16049, 59 minutes | [release-2](runs/release-2.rst), the release bars of all three on that build | `SIGNOFF PASS dm_tile`, `SIGNOFF PASS gokarna_dm`, `SIGNOFF PASS gokarna_dm-eco`, all also under `--release` |
| 1.1, benches of 0ed755b | 0ed755b | [signoff-clean-3](runs/signoff-clean-3.rst), from a clean checkout of 0ed755b, 48 minutes | [release-3](runs/release-3.rst), the release bars of all three on that build | `SIGNOFF PASS dm_tile`, `SIGNOFF PASS gokarna_dm`, `SIGNOFF PASS gokarna_dm-eco`, all also under `--release`, record unchanged |
| 1.2 (1200 MHz grade) | c18da8b | [signoff-clean-4](runs/signoff-clean-4.rst), from a clean checkout of c18da8b, 82 minutes, all five configurations | [release-4](runs/release-4.rst), the release bars of all five on that build | `SIGNOFF PASS dm_tile`, `SIGNOFF PASS gokarna_dm`, `SIGNOFF PASS gokarna_dm-eco`, `SIGNOFF PASS dm_tile_1200`, `SIGNOFF PASS gokarna_dm_1200`, all also under `--release`, record unchanged for 1.0 and 1.1 |
| 1.3 (power recovered) | 84b1d1d | [signoff-clean-5](runs/signoff-clean-5.rst), from a clean checkout of 84b1d1d, all seven configurations | [release-5](runs/release-5.rst), the release bars of all seven on that build | `SIGNOFF PASS` for `dm_tile`, `gokarna_dm`, `gokarna_dm-eco`, `dm_tile_1200`, `gokarna_dm_1200`, `dm_tile_lp` and `gokarna_dm_lp`, all also under `--release`, record unchanged for 1.0 to 1.2 |
| 1.4 (ID register on spare cells) | d7286e3 | [signoff-clean-6](runs/signoff-clean-6.rst), from a clean checkout of d7286e3, all ten configurations | [release-6](runs/release-6.rst), the release bars of all ten on that build | `SIGNOFF PASS` for the seven above and `dm_tile_spare`, `gokarna_dm_spare` and `gokarna_dm_spare-eco`, all also under `--release`, record unchanged for 1.0 to 1.3 |

Each release is named by its commit on main. Commit 6b2e17d holds the sources of the first clean run with
the figures that it recorded, and commit 471af45 those of the second with the ECO's recorded figures.
The commits after each change documents and run records only, except the benches: from commit eba63f0 the
top's bench draws the fabric clock at its own period and runs RSTDET's cases inside `creset`, and commit
0ed755b adds held accesses against a compute reset ([runs/clock-ratios-1.rst](runs/clock-ratios-1.rst)).
No RTL, constraint, layout script or view changed with them. The third clean run, from 0ed755b, rebuilt
every level with the same figures (sign-off's `record` check passed at each level), the tile's views equal
the committed ones byte for byte, and the layout pictures have the same pixels. The tops' files could not be
compared byte for byte with the builds of 471af45, which are gone; their figures and pictures were. The
layouts and views of release 1.1 stand as released at 471af45. Release 1.2 is commit c18da8b, whose sources
the fourth clean run built and whose `runs/signoff.csv` holds the grade's recorded figures; the commits after
it change documents and run records only. That run rebuilt releases 1.0 and 1.1 with routed files equal byte
for byte to those of the third. Release 1.3 is commit 84b1d1d, whose sources the fifth clean run built and
whose `runs/signoff.csv` holds its recorded figures; that run rebuilt releases 1.0 to 1.2 with routed files
equal byte for byte to those of the fourth, and the figures in this README now come from it.

## Hand-off views

`make handoff` writes release 1.1 under `build/handoff/`, release 1.0 under `build/handoff-1.0/`, release
1.2 under `build/handoff-1.2/`, release 1.3 under `build/handoff-1.3/`, the base of release 1.4 under
`build/handoff-1.4-base/` and release 1.4 under `build/handoff-1.4/`: for each level the GDS, the LEF abstract, Liberty views at SS, TT and FF (each
written in a session of its own with no port drivers), the routed netlist with its scan flops and lockups, and
the SPEF and the effective SDC of each mode and corner that sign-off read, with a `SHA256SUMS` manifest.
`build/handoff/changed-from-1.0.txt` lists the files that release 1.1 changed: the top's GDS, netlist, three
Liberty views and three extractions. The table of files is in [doc/integration.rst](doc/integration.rst),
which also says what differs between the grades and what releases 1.3 and 1.4 change. The hand-offs of
release 1.4 and its base add each level's spare map (`spares.tsv`), and release 1.4's the list of the masks
that its ECO changed (`masks-from-base.txt`). The tile's abstract and Liberty
views are also committed in `views/` (1.0 GHz), `views/1200` (the grade) and `views/lp` (release 1.3) and `views/spare` (release 1.4), from
which the tops' flows read them.

## Building

The flow needs the machine's sign-off command (`signoff`), the team's synthesis,
layout, simulation and equivalence tools (versions and the step each runs are in
[tools/README.rst](tools/README.rst)), OpenROAD, KLayout, Verilator, the Z3 solver
(for the ECO's cut points), and Python 3 with NumPy and pytest. The PDK is ASAP7 as
the OpenROAD flow scripts install it (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make ci` | the test command: model test, benches, coverage and mutants of both levels, the ECO's patches and its function checks, the benches at other clock ratios and their faulty copies, the tile through global placement with its equivalence and early sign-off, the top through global placement with its early sign-off, the floorplan and scan check, the four-state reset check and the project's check scripts; for the 1200 MHz grade its constraints check and check scripts, the function checks of both levels and both levels placed with their early sign-off; the fabric link's sweep and its faulty links; for release 1.3 its patched sources, check scripts, the function checks of both levels and both levels placed with their early sign-off; for release 1.4 the ID patches and the bench's failure on release 1.3, the function checks of the base's two levels and of the ECO's top, both base levels placed with their spare islands and early sign-off, the spare check's cases, and the link sweep with a compute reset and its faulty links |
| `make signoff` | every level of release 1.0 from a clean checkout to GDS, the tile's views, both whole sign-offs and the project's scripts; then, side by side, the ECO of release 1.1 with its whole sign-off and scripts followed by both levels of the 1200 MHz grade, both levels of release 1.3 with their whole sign-offs, scripts and footprint checks, and release 1.4 (its base's two levels, then the metal-only ECO) with their whole sign-offs, scripts, spare maps, changed masks and footprint checks, in three streams; then the leakage at SS of releases 1.1 and 1.3 (runs/signoff-clean-6.rst) |
| `make release` | the release bars of all ten configurations on the build that `make signoff` left, in three streams |
| `make handoff` | the hand-off views of all four releases under `build/handoff-1.0/`, `build/handoff/`, `build/handoff-1.2/` and `build/handoff-1.3/` |
| `make tile-final`, `make top-final`, `make eco` | one level from RTL to GDS, or the ECO on the routed top |
| `make tile-signoff`, `make top-signoff`, `make eco-signoff` | the whole sign-off of one level or of the ECO |
| `make eco-checks`, `make eco-gates` | the project's scripts on the ECO layout, and the `creset` run with RSTDET's cases on its routed netlists |
| `make grade-signoff` | the 1200 MHz grade alone: both levels from RTL to GDS in `build/tile_1200` and `build/top_1200`, the grade tile's views into `views/1200`, both whole sign-offs, `make grade-checks` and `make grade-footprint` |
| `make grade-checks`, `make grade-footprint` | the project's scripts on the grade (tile gating, Vt, chains, flush and equivalence; top chains, Vt of each level and of the block, floorplan, crossings, port timing, flat timing, reset, power ratios at 0.833 ns, shift power), and the footprint and pins of both grade abstracts against release 1.0's |
| `make grade-baseline` | release 1.0's placed and routed layouts timed under the grade's constraints, the starting point of the grade's plan |
| `make grade-sdc`, `make grade-sdc-check`, `make grade-check-scripts` | the grade's constraints written from the 1.0 GHz files, checked against them, and the grade's checks on bad inputs |
| `make lp-signoff` | release 1.3 alone: both levels from RTL to GDS in `build/tile_lp` and `build/top_lp`, the tile's views into `views/lp`, both whole sign-offs, `make lp-checks` and `make lp-footprint` |
| `make lp-checks`, `make lp-footprint`, `make lp-leakage` | the project's scripts on release 1.3 (as for the grade, power ratios at 1.0 ns), the footprint and pins of both abstracts against release 1.0's, and leakage at SS of releases 1.1 and 1.3 |
| `make lp-tile-stage-power` | the power of the placed tile and of the tile after its tree, on the vectors run simulated on each stage's netlist |
| `make spare-signoff` | the base of release 1.4 alone: both levels from RTL to GDS with their spare islands in `build/tile_spare` and `build/top_spare`, the tile's views into `views/spare`, both whole sign-offs, `make spare-checks`, the spare maps and `make spare-footprint` |
| `make spare-eco-all`, `make spare-eco` | the metal-only ECO of `id/eco.patch.tsv` on the base's routed top (`build/spare_eco`), with its whole sign-off, the project's scripts (`make spare-eco-checks`), views and footprint; or the ECO's layout alone |
| `make spare-eco-masks`, `make spare-maps`, `make spare-eco-maps` | the GDS layers that the ECO changed against the base (`checks/gds_layers.py --metal-only`); the maps of each level's spares (`checks/spares.py`) |
| `make id-src`, `make id-bench`, `make id-bench-before` | release 1.3's sources with the ID patches in `build/spare_eco/src`; the bench's `id` and `ahb` runs on them; the `id` run on release 1.3, which must fail |
| `make link-reset-sweep`, `make link-reset-sweep-faults` | release 1.3's fabric link with its feeder, a compute reset of 3, 4, 10 and 40 clk edges asserted after every hclk edge of a handshake, 16 clock phases, the six clock pairs of `make clock-ratios`; and the three faulty links that it must catch |
| `make gds-layers-check`, `make spares-check-scripts` | the layer comparison and the spare check on good and bad cases |
| `make link-sweep`, `make link-sweep-faults` | the fabric link of release 1.1 alone, a second request at every hclk edge around the close of a handshake, 16 clock phases, the six clock pairs of `make clock-ratios`; and the two faulty links that it must catch |
| `make clock-ratios` | the top bench of release 1.1 at six `clk`/`hclk` pairs, of release 1.0 at two, and the tile's bench at three compute periods (117 runs, 8 s on 4 processes in runs/clock-ratios-1.rst) |
| `make clock-ratios-faults` | four faulty copies (a bench with `hclk` tied to the compute period, three faults of the RTL between the clocks), each of which must fail `make clock-ratios` |
| `make clock-ratios-2to1` | the same RTL faults under release 1.1's bench as released, with `hclk` at twice the compute period, reported caught or not |

Results are written under `build/`, which may be a link to a cache folder. Run
records are in [runs/](runs/README.rst).
