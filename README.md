# Gokarna-DM

Gokarna-DM is one distribution matcher of a 1.6T coherent transponder DSP, built on ASAP7. Every 1.0 GHz
clock cycle it takes a 24-bit index from the payload framer and returns a block of 16 amplitude labels from
{1, 3, 5, 7} with a 3-bit side header, 49 cycles later. Eight hardened unranker tiles (`dm_tile`) each unrank
the index into one candidate composition, and a selection tree in the top level (`gokarna_dm`) takes the valid
candidate of least energy. The compositions come from a 128-entry library held in two SRAMs as active and
shadow copies, which software writes over AHB-Lite and swaps at a block boundary.

Release 1.1 adds a sticky compute-reset flag to the status register by a functional ECO on the routed top of
release 1.0. Release 1.2 is a 1200 MHz grade of release 1.1, and release 1.3 is release 1.1 at 1.0 GHz with its
full-load power cut from 118.9 to 99.2 mW. Release 1.4 lays release 1.3 out again with spare cells and adds a
read-only `ID` register (0x444D0014) by a metal-only ECO. All keep the outline, pins and latency of release 1.0.
Release 1.5 is release 1.4 with six candidates, on release 1.4's base tile, in a die of two rows of three tiles
(374.760 x 126.360 um) at 75.1 mW, with 12 scan chains and `ID` 0x444D0615. Release 1.6 is release 1.4 with
each library copy in one single-port memory (`fakeram7_256x32`) on `clk`, in release 1.4's outline and pins at
98.9 mW; a library write takes wait states, and `ID` reads 0x444D0016.

Releases 1.2, 1.4, 1.5 and 1.6 carry the channel mend (`chan/`): a fabric reset that cut a channel operation
while the compute domain was still running it used to leave the channel between the clocks one reply behind for
good, so that every later bus operation got the answer of the one before. Each of them was laid out again with
the mend and signed off anew. Release 1.4 is now laid out with its `ID` register in its sources, because the
mend needs synchronizer flops and its spare kit holds none. Releases 1.0, 1.1 and 1.3 were not rebuilt and
carry the defect; release 1.4 replaces them.

![gokarna_dm, release 1.4 with the channel mend, routed (commit ba50bed, runs/signoff-clean-9.rst)](doc/images/gokarna_dm_spare.png)

## Targets and results

Each row is a target of [doc/plan.rst](doc/plan.rst) with its limit and the figure measured in each release.
Slacks are the worst at SS for setup and at FF for hold. Columns 1.2, 1.4, 1.5 and 1.6 give those releases as
built before the channel mend, and the table after this one gives their figures with it. The 1.4 column gives the
base of release 1.4 and, where it differs, the ECO top. Tile and top figures are those of sign-off at each level, where the top times
the tiles by their Liberty views. Flat figures come from `checks/flat_timing.tcl`, which times the top and all
its tiles together. The first row names the run record of each column, and a note names any other run.

| target | limit | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 | 1.6 |
|---|---|---|---|---|---|---|---|---|
| run record | | [signoff-clean-6](runs/signoff-clean-6.rst) | [signoff-clean-6](runs/signoff-clean-6.rst) | [signoff-clean-6](runs/signoff-clean-6.rst) | [signoff-clean-6](runs/signoff-clean-6.rst) | [signoff-clean-6](runs/signoff-clean-6.rst) | [signoff-clean-7](runs/signoff-clean-7.rst) | [signoff-clean-8](runs/signoff-clean-8.rst) |
| `clk` setup: tile, top, flat | 1.0 GHz (1.2: 833 ps), 30 ps uncertainty, 5% OCV | +46.2, +99.7, +34.7 ps | +46.2, +99.7, +34.7 ps [^c3] | +38.4, +68.3, +30.0 ps | +45.4, +94.9, +35.8 ps | +44.3, +72.0, +39.7 ps | +44.3 (base tile of 1.4), +108.7, +39.7 ps | +44.3 (base tile of 1.4), +87.3, +39.7 ps |
| `clk` hold: tile, top, flat | 8 ps uncertainty | +7.5, +12.0, +8.0 ps | +7.5, +12.0, +8.0 ps [^c3] | +7.8, +12.4, +8.1 ps | +8.4, +13.1, +6.9 ps | +7.7, +12.2, +8.1 ps | +7.7, +7.1, +8.1 ps | +7.7, +8.6, +8.1 ps |
| `hclk` setup at SS, FF | 500 MHz, 60 ps setup uncertainty | +305.0, +607.2 ps | +266.4, +586.0 ps | +319.4, +607.6 ps | +162.9, +513.4 ps | +165.7, +539.0 ps; ECO +100.4, +503.9 ps | +324.8, +615.1 ps [^h5] | +374.0, +638.8 ps [^h5] |
| `hclk` hold at SS, FF | | +36.7, +12.0 ps | +36.7, +12.0 ps | +36.9, +13.1 ps | +39.4, +14.2 ps | +39.6, +15.1 ps | +28.9, +8.5 ps [^h5] | +32.3, +9.7 ps [^h5] |
| shift mode setup: tile, top | 100 MHz, both clocks; hold as in func mode | +1857, +1699 ps | as 1.0 | +1848, +1639 ps | +1800, +1640 ps | +1802, +1669 ps | +1802, +1620 ps | +1802, +1596 ps |
| latency: top (tile), spread | at most 52 cycles (1.0, 1.1), at most 49 (1.2 to 1.4) | 49 (46), 0 in 12 bench runs [^ratios] | 49 (46), 0 in 12 bench runs [^ratios] | 49 (46), 0 in 12 runs at 0.833 ns | 49 (46), 0 in 12 runs | 49 (46), 0 in 12 runs | 49 (46), 0 in 12 runs | 49 (46), 0 in 12 runs |
| throughput | one block per cycle | 100% | 100% | 100% | 100% | 100% | 100% | 100% |
| index input, result output slack | 450 ps, 400 ps of external delay | +260.4, +280.1 ps | +260.4, +280.1 ps | +130.2, +87.1 ps | +263.9, +224.4 ps | +229.8, +194.9 ps | +263.1, +242.9 ps | +248.2, +211.9 ps |
| AHB-Lite input, output slack | 1.0 ns of external delay | +494.2, +282.5 ps | +494.4, +242.7 ps [^c2] | +443.3, +282.8 ps | +160.1, +136.8 ps | +313.5, +146.7 ps; ECO +313.5, +77.2 ps | +588.5, +324.8 ps | +623.7, +374.0 ps |
| outline | tile 111.672 x 57.240 um, die 496.584 x 126.360 um, frozen | equal | equal [^c3] | equal | equal | equal, base and ECO | die 374.760 x 126.360 um (goal 47,354.7 um2), tile of 1.4's base | release 1.4's die (62,748.4 um2), tile of 1.4's base |
| pins | those of release 1.0 at both levels | - | equal [^c3] | equal | equal | equal, base and ECO | pin sides of 1.0; 12 scan chains | those of 1.4 (`sp-footprint`) |
| tile utilization, aspect; channels between columns, spine | 58%, near 2:1; channels at most 12 um | 57.5%, 1.95:1; 10.152, 11.88 um | 57.5%, 1.95:1; 10.152, 11.88 um | 59.8% routed (57% placed), 1.95:1; 10.152, 11.88 um | 58.0%, 1.95:1; 10.152, 11.88 um | 58.4%, 1.95:1; 10.152, 11.88 um | tile of 1.4's base; 10.152, 11.88 um | tile of 1.4's base; 10.152, 11.88 um |
| SLVT share: tile, top, block | at most 32% of cells | tile 12.9% | tile 12.9% | 17.1%, 7.2%, 16.9% | 11.0%, 1.6%, 10.8% | 9.8%, 3.6%, 9.6% | 9.8%, 2.4%, 9.6% | 9.8%, 2.7%, 9.6% |
| idle power | at most 15% of full load | 4.9% (5.64 of 114.61 mW) | 4.9% | 5.3% (7.40 of 139.35 mW) at 0.833 ns | 4.3% (4.43 of 102.18 mW) | 4.3% (4.37 of 102.07 mW) | 4.4% (3.41 of 77.08 mW) | 4.4% (4.48 of 101.92 mW) |
| quarter-load power | at most 40% of full load | 30.6% (35.06 mW) | 30.6% | 30.9% (43.00 mW) | 30.3% (30.94 mW) | 30.3% (30.89 mW) | 29.9% (23.05 mW) | 30.3% (30.87 mW) |
| flops behind clock gates | at least 90% | 97.7% in the tile | 97.7% | 97.7% | 97.7% | 97.7% | 97.7% | 97.7% |
| static IR drop: tile, top | at most 2% per rail (tile 0.5%, top 1.5%) | 0.21%, 1.07%, sum under 1.3% | 0.21%, 1.07% | 0.18%, 1.31%, sum under 1.5% | 0.14%, 0.95%, sum under 1.1% | 0.15%, 0.95%, sum under 1.1% | 0.15%, 0.91% on its own bumps | 0.15%, 0.95% on 1.4's bumps |
| signal layers | tile M1-M6, top M1-M7, M8-M9 power only | tile M2-M6, top M2-M7 | the same, M8-M9 unchanged [^c3] | the same | the same | the same; the ECO changed M1-M5 and V1-V4 only | the same | the same |
| scan chains | every flop, balanced within 5% | 16, 2100 to 2172 flops (3.43%) | 16, 2100 to 2173 flops (3.48%) [^c3] | 16, 2100 to 2173 flops (3.48%) | 16, 2100 to 2173 flops (3.48%) | 16, 2100 to 2173 flops (3.48%) | 12, 2111 to 2173 flops (2.94%) | 16, 2104 to 2139 flops (1.6%) |
| coverage; mutants, all and control | 90%; 26 of 30 and 14 of 20 (1.2: 28 and 20, as 1.1) | 100%; tile 30, 20; top 28, 20 | 100%; top 28, 20 [^c3] | 100%; tile 30, 20; top 28, 20 | 100%; tile 30, 20; top 28, 20 | 100%; tile 30, 20; top 28, 20; ECO 28, 20 | 100%; top 27 (open), 20 | 100%; top 29, 20 |
| cells synthesized, placed: tile; top's own | about 24,000; about 12,000 (estimates) | 20,086, 22,088; 1,842, 3,438 | tile of 1.0; top 3,446 placed [^c3] | 20,882, 23,100; 1,885, 3,508 | 20,597, 22,957; 1,856, 4,129 | 20,597, 23,220 (204 spare kit); 1,856, 4,507 (426) | tile of 1.4's base; 1,782, 3,189 (354 spare kit) | tile of 1.4's base; 1,981, 3,657 (426 spare kit) |
| full-load power at TT, sign-off's `power_mw` | tile at most 11.86 mW, top at most 107.0 mW (1.3, 1.4 and 1.6) | tile 13.18 mW, top 118.93 mW | tile 13.18 mW, top 118.925 mW | tile 16.07 mW, top 143.5 mW | tile 11.705 mW, top 99.245 mW | tile 11.692 mW, top 99.163 mW, ECO the same | top 75.144 mW (goal 80.2 mW) | top 98.943 mW (goal 107.0 mW) |

[^c3]: The ECO's own figures of [runs/signoff-clean-3.rst](runs/signoff-clean-3.rst) (frozen check 10 of 10: ports, pins, pin order, outline, clock tree, placement and M8-M9 unchanged).
[^c2]: From [runs/signoff-clean-2.rst](runs/signoff-clean-2.rst).
[^h5]: Release 1.5's and 1.6's `hclk` figures are the worst paths captured by `hclk`, the AHB-Lite outputs included, read from the routed top at each corner ([runs/dm6-1.rst](runs/dm6-1.rst), [runs/signoff-clean-8.rst](runs/signoff-clean-8.rst)); read so, release 1.4's base gives +146.7, +529.6 ps and +40.6, +15.2 ps.
[^ratios]: Also 49 with spread 0 in the 96 runs of the tops at other clock pairs (`make clock-ratios`, [runs/clock-ratios-1.rst](runs/clock-ratios-1.rst)), and in 72 more of the grade's sources with the channel mend ([runs/chan-1.rst](runs/chan-1.rst)).

### With the channel mend

The mended tops have the outline, pins, tiles, clocks and latency of the releases above. Top setup and hold,
power, cells and mutants are sign-off's; the `hclk` rows are the layout tool's final reports (path group
`hclk`, outputs not included). All come from the clean run of commit ba50bed ([runs/signoff-clean-9.rst](runs/signoff-clean-9.rst)), whose
figures of releases 1.2 and 1.4 equal those of [runs/chan-1.rst](runs/chan-1.rst), but release 1.6's top
figures, which come from its release run on the layout of commit 0156067 ([runs/release-9.rst](runs/release-9.rst)).
Its `hclk` figures are unchanged by that layout.

| figure | 1.2 | 1.4 | 1.5 | 1.6 |
|---|---|---|---|---|
| `clk` setup at SS, top | +79.1 ps | +114.4 ps | +151.7 ps | +80.5 ps |
| `clk` hold at FF, top | +13.6 ps | +11.2 ps | +5.3 ps | +9.2 ps |
| `hclk` setup at SS, FF | +365.3, +630.2 ps | +244.6, +544.1 ps | +351.4, +632.2 ps | +411.6, +657.7 ps |
| `hclk` hold at SS, FF | +40.3, +15.2 ps | +35.4, +11.1 ps | +31.2, +8.7 ps | +30.4, +9.8 ps |
| full-load power at TT | 143.530 mW | 99.010 mW (at most 107.0) | 75.038 mW (at most 80.2) | 98.877 mW (at most 107.0) |
| cells synthesized, placed at the top | 1,875, 3,618 | 1,870, 4,226 | 1,760, 3,257 | 1,998, 3,700 |
| mutants, all and control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 27 of 30 (open), 20 of 20 | 29 of 30, 20 of 20 |
| coverage, latency, throughput | 100%, 49, 100% | 100%, 49, 100% | 100%, 49, 100% | 100%, 49, 100% |

Outline and pins are equal where the outline goals pass at both levels and the footprint checks (`make
grade-footprint`, `lp-footprint`, `spare-footprint`, `spare-eco-footprint`, and `sp-footprint` against release 1.4) find every pin's layer, place and
size equal to release 1.0's. Every chain has its lockups on the launching clock. The other figures of each
release, with their runs, are in [doc/releases.rst](doc/releases.rst).

## Status

Releases 1.2, 1.4, 1.5 and 1.6 carry the channel mend; 1.2, 1.4 and 1.6 are signed off again, and 1.5 stays open on its mutants goal (below). In one clean `make signoff` run of
commit ba50bed ([runs/signoff-clean-9.rst](runs/signoff-clean-9.rst)) `SIGNOFF PASS` was given to `dm_tile` and
`gokarna_dm` (release 1.0), `gokarna_dm-eco` (1.1), `dm_tile_1200` and `gokarna_dm_1200` (1.2), `dm_tile_lp` and
`gokarna_dm_lp` (1.3), `dm_tile_spare` and `gokarna_dm_spare` (1.4) and `gokarna_dm_sp` (1.6). The figures of
releases 1.0, 1.1 and 1.3 and of the tiles came out as recorded, and those of the mended tops were recorded
anew. In that run release 1.6's `clk` flop D group took 198 hold buffers against the plan's ceiling of 190. Its route
ECO had taken over release 1.4's extra hold margin on the index inputs, which its own flat check does not need;
without it the group takes 172 and `make sp-checks`, `sp-views` and `sp-footprint` pass
([runs/sp-3.rst](runs/sp-3.rst), commit 0156067, only that top's ECO and later stages redone). On that build
the release bars passed for `dm_tile_1200`, `gokarna_dm_1200`, `dm_tile_spare`, `gokarna_dm_spare` and
`gokarna_dm_sp` ([runs/release-9.rst](runs/release-9.rst)), and the hand-offs of releases 1.2, 1.4 and 1.6 were
written; `make lp-leakage` ran there too. A forced remake on that build had written the GDS of those tiles and
tops again from unchanged databases (their DEF and SPEF byte-equal, listed in
[runs/signoff-clean-9.sha256](runs/signoff-clean-9.sha256)), so the tiles were signed off again, under
`--release`, before their tops. The figures of the targets table come from the clean runs that it names, and those of the mended tops
from the run of ba50bed, with release 1.6's from its release run. signoff/pending holds one row, release 1.5's
mutants goal, and there is no tb/pending.

Releases 1.0, 1.1 and 1.3 carry the channel defect and were not rebuilt; release 1.4 replaces them. Release
1.4's metal-only ECO (`gokarna_dm_spare-eco`, `flow/spare/metal_eco.tcl`, `id/eco.patch.tsv`) left the build
and CI, because release 1.4 is now laid out with its `ID` register in its sources; its scripts stay in the tree
and run at commit ea5677c. The RTL of release 1.0 (commit 9679074 for the top, 70a8d67 for the tile), the
benches, `eco/rtl.patch` and `eco/bench.patch` are frozen. Later releases change the RTL only by `eco/rtl.patch`
(1.1, 1.2), then `lp/rtl.patch` (1.3), then `id/rtl.patch` (1.4), then `dm6/rtl.patch` (1.5) or `sp/rtl.patch`
(1.6), and the mended ones by `chan/rtl.patch` (1.2, 1.4, 1.5) or `chan/sp.patch` (1.6) with
`chan/bench.patch` on their benches.

Release 1.5 (`gokarna_dm6`, six candidates) is open on one item. In the clean run of ba50bed it gave
`SIGNOFF OPEN`: every check passed but its mutants goal, 27 of 30 against 28 of 30, listed in `signoff/pending`.
The third survivor changes a staging copy that the feeder always overwrites before a commit, so no output of
the top can show it, and the release's own bench patch may change only its candidate count, scan width and
`ID` value. It therefore fails the release bars. Its die and power goals are met (47,354.7 um2, 75.038 mW of at most 80.2 mW). The open items and
known weaknesses are listed in [doc/releases.rst](doc/releases.rst#open-items-and-known-weaknesses).

## Testing

`make ci` is the test command. It runs the model test, the function checks of every configuration, the
clock-ratio benches and link sweeps with their faulty copies (release 1.6's with library writes), the
six-candidate selection test, the fabric-reset sweep of the mended channel and the runs before the mend that
must fail, both levels of releases 1.0, 1.2, 1.3 and 1.4 and the tops of 1.5 and 1.6 placed with their early
sign-off, and the project's check scripts with their bad cases (52 steps). A trial of commit 602496a
(`HOME= .ci/run` from a fresh clone, beside four sign-offs) passed all 52 in 29 min 36 s
([runs/release-9.rst](runs/release-9.rst)); the commits after it change documents only.
It needs the machine's sign-off command (`signoff`), the team's synthesis, layout, simulation
and equivalence tools (their versions and steps are in [tools/README.rst](tools/README.rst)), OpenROAD,
KLayout, Verilator, the Z3 solver (for the ECO's cut points), and Python 3 with NumPy and pytest. The PDK is
ASAP7 as the OpenROAD flow scripts install it (`$FLOW_HOME/platforms/asap7`). Results are written under
`build/`, which may be a link to a cache folder. The other commands are listed in
[doc/releases.rst](doc/releases.rst#commands).

## Releases

| version | commit | `make signoff` run | release bars | verdicts |
|---|---|---|---|---|
| 1.0 | 6b2e17d | [signoff-clean-1](runs/signoff-clean-1.rst), from a clean checkout of 5993004, 59 minutes | [release-1](runs/release-1.rst), `make release` on that build | `SIGNOFF PASS dm_tile`, `SIGNOFF PASS gokarna_dm`, both also under `--release` |
| 1.1 | 471af45 | [signoff-clean-2](runs/signoff-clean-2.rst), from a clean checkout of 1a16049, 59 minutes | [release-2](runs/release-2.rst), the release bars of all three on that build | `SIGNOFF PASS dm_tile`, `SIGNOFF PASS gokarna_dm`, `SIGNOFF PASS gokarna_dm-eco`, all also under `--release` |
| 1.1, benches of 0ed755b | 0ed755b | [signoff-clean-3](runs/signoff-clean-3.rst), from a clean checkout of 0ed755b, 48 minutes | [release-3](runs/release-3.rst), the release bars of all three on that build | `SIGNOFF PASS dm_tile`, `SIGNOFF PASS gokarna_dm`, `SIGNOFF PASS gokarna_dm-eco`, all also under `--release`, record unchanged |
| 1.2 (1200 MHz grade) | c18da8b | [signoff-clean-4](runs/signoff-clean-4.rst), from a clean checkout of c18da8b, 82 minutes, all five configurations | [release-4](runs/release-4.rst), the release bars of all five on that build | `SIGNOFF PASS dm_tile`, `SIGNOFF PASS gokarna_dm`, `SIGNOFF PASS gokarna_dm-eco`, `SIGNOFF PASS dm_tile_1200`, `SIGNOFF PASS gokarna_dm_1200`, all also under `--release`, record unchanged for 1.0 and 1.1 |
| 1.3 (power recovered) | 84b1d1d | [signoff-clean-5](runs/signoff-clean-5.rst), from a clean checkout of 84b1d1d, all seven configurations | [release-5](runs/release-5.rst), the release bars of all seven on that build | `SIGNOFF PASS` for `dm_tile`, `gokarna_dm`, `gokarna_dm-eco`, `dm_tile_1200`, `gokarna_dm_1200`, `dm_tile_lp` and `gokarna_dm_lp`, all also under `--release`, record unchanged for 1.0 to 1.2 |
| 1.4 (ID register on spare cells) | d7286e3 | [signoff-clean-6](runs/signoff-clean-6.rst), from a clean checkout of d7286e3, all ten configurations | [release-6](runs/release-6.rst), the release bars of all ten on that build | `SIGNOFF PASS` for the seven above and `dm_tile_spare`, `gokarna_dm_spare` and `gokarna_dm_spare-eco`, all also under `--release`, record unchanged for 1.0 to 1.3 |
| 1.5 (six candidates) | 3bf8697 | [signoff-clean-7](runs/signoff-clean-7.rst), from a clean checkout of 3bf8697, all eleven configurations | [release-7](runs/release-7.rst), the release bars of all eleven on that build | `SIGNOFF PASS` for the ten above, all also under `--release`, record unchanged for 1.0 to 1.4; `SIGNOFF OPEN gokarna_dm6` (mutants goal), which fails the release bars |
| 1.6 (single-port memories) | c48126c | [signoff-clean-8](runs/signoff-clean-8.rst), from a clean checkout of c48126c, all twelve configurations | [release-8](runs/release-8.rst), the release bars on that build: 8 passed, 3 (the two ECO tops and 1.3's top) not finished, `gokarna_dm6` stopped | `SIGNOFF PASS` for the ten of 1.0 to 1.4 and `gokarna_dm_sp`, record unchanged for 1.0 to 1.5; `gokarna_dm_sp` also under `--release`; `SIGNOFF OPEN gokarna_dm6` |
| 1.2, 1.4, 1.5 and 1.6 with the channel mend | 0156067 | [signoff-clean-9](runs/signoff-clean-9.rst), from a clean checkout of ba50bed; stopped at release 1.6's hold-buffer check, which [sp-3](runs/sp-3.rst) mends at 0156067 | [release-9](runs/release-9.rst), the release bars of the mended tops and their tiles on that build, release 1.6 with the layout of sp-3 | `SIGNOFF PASS` for all eleven but `gokarna_dm6`, record unchanged for 1.0, 1.1, 1.3 and the tiles and renewed for the mended tops; `SIGNOFF OPEN gokarna_dm6`; `dm_tile_1200`, `gokarna_dm_1200`, `dm_tile_spare`, `gokarna_dm_spare` and `gokarna_dm_sp` also under `--release`, record unchanged; `gokarna_dm6` under `--release` FAIL on its open mutants goal alone |

Each release is named by its commit on main ([doc/releases.rst](doc/releases.rst#release-commits)).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the derived sizes and budgets
- [doc/interface.rst](doc/interface.rst): ports, timing and registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration and the hand-off views
- [doc/releases.rst](doc/releases.rst): each release's changes and figures, the commands and the known weaknesses
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [runs/README.rst](runs/README.rst): the run records
- [tools/README.rst](tools/README.rst): the tools, their versions and the step each runs
