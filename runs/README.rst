Runs
====

Each row is one run that decided something, with its record beside this file. Slacks are the worst at SS
for setup and at FF for hold unless the record says otherwise, in ps. Overflow is the global router's, DRC the
detailed router's markers. Area is the standard-cell area of the level (the top's row counts its own cells
only, or the whole die with macros where marked). A dash means that the stage does not give the figure.

.. list-table::
   :header-rows: 1
   :widths: 18 16 9 6 11 8 6 14

   * - record
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - ``tile-step1``
     - widest step placed alone
     - +45.3
     - 0
     - ideal clock
     - -
     - -
     - 358.1
   * - ``tile-synth``
     - tile synthesized
     - +3 (estimate)
     - -
     - -
     - -
     - -
     - 2916.9
   * - ``tile-place-1``
     - tile placed, ideal clock
     - +22.8
     - 0
     - +6.3
     - -
     - -
     - 3299.5
   * - ``tile-place-2``
     - tile grid, static drop 0.73% to 0.36%
     - +22.8
     - 0
     - +6.3
     - -
     - -
     - 3299.5
   * - ``tile-cts-1``
     - tile clock tree
     - +31.7
     - 0
     - +6.1
     - -
     - -
     - 3437
   * - ``tile-route-1``
     - tile routed, hold ECO, finished
     - +34.7
     - 0
     - +6.6
     - 0
     - 0
     - 3471
   * - ``tile-signoff-1``
     - tile sign-off, FAIL on record only
     - +46.2
     - 0
     - +7.5
     - -
     - 0
     - 3446.7
   * - ``tile-signoff-2``
     - tile sign-off, PASS
     - +46.2
     - 0
     - +7.5
     - -
     - 0
     - 3446.7
   * - ``top-floorplan``
     - top floorplan and grid
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``top-ir-floorplan``
     - floorplan drop 0.71% (VDD), 0.78% (VSS)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``top-place``
     - top placed, ideal clocks
     - +132.7
     - 0
     - +15.2
     - 0 (trial)
     - -
     - 550 (own cells)
   * - ``top-cts-1``
     - top stitched, clock trees
     - +102.9
     - 0
     - +10.1
     - -
     - -
     - 52200 (with macros)
   * - ``top-route-1``
     - top routed, hold ECO, finished
     - +118.5
     - 0
     - +10.3
     - 0
     - 0
     - 52220 (with macros)
   * - ``top-signoff-1``
     - top sign-off, FAIL on 8 checks
     - +121.6
     - 0
     - +13.5
     - -
     - 0
     - 482.4 (own cells)
   * - ``top-signoff-2``
     - top sign-off, PASS
     - +120.1
     - 0
     - +13.2
     - -
     - 0
     - 481.5 (own cells)
   * - ``power-1``
     - idle 4.9%, quarter load 30.6% of full load
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff-clean-1``
     - clean ``make signoff``, PASS at both levels (tile, top)
     - +46.2, +99.7
     - 0
     - +7.5, +12.0
     - -
     - 0
     - 3446.7, 475.1 (own cells)
   * - ``release-1``
     - release bars of both levels, PASS (tile, top)
     - +46.2, +99.7
     - 0
     - +7.5, +12.0
     - -
     - 0
     - 3446.7, 475.1 (own cells)
   * - ``eco-1``
     - release 1.1 ECO on the routed top, PASS (9 cells added, 1 removed, none moved)
     - +99.7
     - 0
     - +12.0
     - -
     - 0
     - 476.0 (own cells)
   * - ``signoff-clean-2``
     - clean ``make signoff`` with the ECO, PASS (tile, top, ECO top)
     - +46.2, +99.7, +99.7
     - 0
     - +7.5, +12.0, +12.0
     - -
     - 0
     - 3446.7, 475.1, 476.0 (own cells)
   * - ``release-2``
     - release bars of the tile, the top and the ECO top, PASS
     - +46.2, +99.7, +99.7
     - 0
     - +7.5, +12.0, +12.0
     - -
     - 0
     - 3446.7, 475.1, 476.0 (own cells)
   * - ``clock-ratios-1``
     - benches at the fabric clock's own period, 117 runs at other clock pairs PASS, four faulty copies caught
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff-clean-3``
     - clean ``make signoff`` with those benches, PASS (tile, top, ECO top), record unchanged
     - +46.2, +99.7, +99.7
     - 0
     - +7.5, +12.0, +12.0
     - -
     - 0
     - 3446.7, 475.1, 476.0 (own cells)
   * - ``release-3``
     - release bars of the tile, the top and the ECO top on that build, PASS
     - +46.2, +99.7, +99.7
     - 0
     - +7.5, +12.0, +12.0
     - -
     - 0
     - 3446.7, 475.1, 476.0 (own cells)
   * - ``grade-1``
     - 1200 MHz grade, both levels synthesized for 833 ps and signed off, PASS (tile, top)
     - +38.4, +68.3
     - 0
     - +7.8, +12.4
     - 0, 0
     - 0
     - 3581.8, 476.0 (own cells)
   * - ``signoff-clean-4``
     - clean ``make signoff`` of all five configurations, PASS (tile, top, ECO top, grade tile, grade top), record unchanged
     - +46.2, +99.7, +99.7, +38.4, +68.3
     - 0
     - +7.5, +12.0, +12.0, +7.8, +12.4
     - -
     - 0
     - 3446.7, 475.1, 476.0, 3581.8, 476.0 (own cells)
   * - ``release-4``
     - release bars of all five configurations on that build, PASS; hand-off of releases 1.0, 1.1 and 1.2
     - +46.2, +99.7, +99.7, +38.4, +68.3
     - 0
     - +7.5, +12.0, +12.0, +7.8, +12.4
     - -
     - 0
     - 3446.7, 475.1, 476.0, 3581.8, 476.0 (own cells)
   * - ``lp-1``
     - release 1.3, first attempt: tile and top to sign-off, SIGNOFF PASS both (11.705 and 99.245 mW), project checks
     - +45.4, +94.9
     - 0
     - +8.4, +13.1
     - 7 tracks tile, 0 top
     - 0
     - 3472.4, 549.0 (own cells)
   * - ``signoff-clean-5``
     - clean ``make signoff`` of all seven configurations in two streams, PASS (tile, top, ECO top, grade tile, grade top, release 1.3 tile and top), record unchanged
     - +46.2, +99.7, +99.7, +38.4, +68.3, +45.4, +94.9
     - 0
     - +7.5, +12.0, +12.0, +7.8, +12.4, +8.4, +13.1
     - -
     - 0
     - 3446.7, 475.1, 476.0, 3581.8, 476.0, 3472.4, 549.0 (own cells)
   * - ``release-5``
     - release bars of all seven configurations on that build, PASS; hand-off of releases 1.0 to 1.3
     - +46.2, +99.7, +99.7, +38.4, +68.3, +45.4, +94.9
     - 0
     - +7.5, +12.0, +12.0, +7.8, +12.4, +8.4, +13.1
     - -
     - 0
     - 3446.7, 475.1, 476.0, 3581.8, 476.0, 3472.4, 549.0 (own cells)
   * - ``spare-1``
     - release 1.4, first attempt: base tile and top with spare islands and the metal-only ECO to sign-off, SIGNOFF PASS all three (11.692, 99.163 and 99.163 mW), project checks; the top's island sites, flat hold and slew corrected on the way
     - +44.3, +72.0, +72.0
     - 0
     - +7.7, +12.2, +12.2
     - 1 track tile, 0 top
     - 0
     - 3497.2, 584.0, 584.0 (own cells)
   * - ``signoff-clean-6``
     - clean ``make signoff`` of all ten configurations in three streams, PASS (the seven of ``signoff-clean-5``, the base tile and top and the ECO top of release 1.4), record unchanged
     - +46.2, +99.7, +99.7, +38.4, +68.3, +45.4, +94.9, +44.3, +72.0, +72.0
     - 0
     - +7.5, +12.0, +12.0, +7.8, +12.4, +8.4, +13.1, +7.7, +12.2, +12.2
     - -
     - 0
     - 3446.7, 475.1, 476.0, 3581.8, 476.0, 3472.4, 549.0, 3497.2, 584.0, 584.0 (own cells)
   * - ``release-6``
     - release bars of all ten configurations on that build, PASS; hand-off of releases 1.0 to 1.4
     - as ``signoff-clean-6``
     - 0
     - as ``signoff-clean-6``
     - -
     - 0
     - as ``signoff-clean-6``
   * - ``dm6-1``
     - release 1.5: six-candidate top on the base tile, hold buffers by group, seven layouts of the tree and hold settings (1,523 to 220 buffers), sign-off with ``--record`` OPEN on the mutants goal alone (75.144 mW, 47,354.7 um2)
     - +108.7
     - 0
     - +7.1
     - 0 over capacity
     - 0
     - 445.1 (own cells)
   * - ``signoff-clean-7``
     - clean ``make signoff`` of all eleven configurations in three streams, 97 minutes: PASS the ten of ``signoff-clean-6``, OPEN ``gokarna_dm6`` (mutants goal), record unchanged
     - as ``signoff-clean-6``, +108.7
     - 0
     - as ``signoff-clean-6``, +7.1
     - -
     - 0
     - as ``signoff-clean-6``, 445.1 (own cells)
   * - ``release-7``
     - release bars of all eleven on that build: PASS the ten, FAIL ``gokarna_dm6`` on the open mutants goal; hand-off of releases 1.0 to 1.5
     - as ``signoff-clean-7``
     - 0
     - as ``signoff-clean-7``
     - -
     - 0
     - as ``signoff-clean-7``
   * - ``sp-1``
     - release 1.6: single-port top on the base tile, release 1.5's clock and hold settings, sign-off with ``--record`` PASS (98.837 mW); spare reach missed at the east edge
     - +124.1
     - 0
     - +3.8
     - -
     - 0
     - 512.7 (own cells)
   * - ``sp-2``
     - release 1.6 with port points for the islands, 244 hold buffers, the hold ceilings moved from the memory inputs to ``hclk`` D; sign-off with ``--record`` PASS (98.943 mW, 62,748.4 um2)
     - +87.3
     - 0
     - +8.6
     - -
     - 0
     - 516.4 (own cells)
   * - ``signoff-clean-8``
     - clean ``make signoff`` of all twelve configurations in four streams on a new machine: PASS the ten of ``signoff-clean-6`` and ``gokarna_dm_sp``, OPEN ``gokarna_dm6`` (mutants goal), record unchanged; digests of the routed DEF and SPEF in ``signoff-clean-8.sha256``
     - as ``signoff-clean-7``, +87.3
     - 0
     - as ``signoff-clean-7``, +8.6
     - -
     - 0
     - as ``signoff-clean-7``, 516.4 (own cells)
   * - ``release-8``
     - release bars on that build: PASS eight, ``gokarna_dm_sp`` among them; the two ECO tops and ``gokarna_dm_lp`` not finished, ``gokarna_dm6`` stopped; hand-off of releases 1.0 to 1.6
     - as ``signoff-clean-8``
     - 0
     - as ``signoff-clean-8``
     - -
     - 0
     - as ``signoff-clean-8``
   * - ``chan-1``
     - the channel mend: the tops of releases 1.2, 1.4 (with the ``ID`` register in its sources) and 1.6 laid out again, sign-off FAIL on the control mutants goal alone (18 of 20, two survivors in the flush that the released benches cannot show), which led to ``chan/bench.patch``
     - +79.1, +114.4, +80.5
     - 0
     - +13.6, +11.2, +9.2
     - -
     - 0
     - 492.5, 555.0, 519.5 (own cells)
   * - ``signoff-clean-9``
     - clean ``make signoff`` of commit ba50bed with the mended tops recording: PASS all but ``gokarna_dm6`` (OPEN, mutants goal), record unchanged for releases 1.0, 1.1 and 1.3; stopped at release 1.6's hold buffers on ``clk`` flop D (198 against 190); no release bars
     - +79.1, +114.4, +151.7, +80.5
     - 0
     - +13.6, +11.2, +5.3, +9.2
     - -
     - 0
     - -
   * - ``sp-3``
     - release 1.6's route ECO again without release 1.4's 20 ps hold margin on the index inputs: ``clk`` flop D hold buffers 198 to 172 (ceiling 190), 269 of 400 in all; ``make sp-checks``, ``sp-views``, ``sp-footprint`` pass
     - +94.8 (layout tool)
     - 0
     - +9.7 (layout tool)
     - -
     - 0
     - 52,395 (layout tool, whole top)
   * - ``release-9``
     - release bars on the clean-9 build at 0156067: PASS ``dm_tile_1200``, ``gokarna_dm_1200``, ``dm_tile_spare``, ``gokarna_dm_spare``, ``gokarna_dm_sp``, record unchanged; FAIL ``gokarna_dm6`` on its open mutants goal alone; hand-offs of releases 1.2, 1.4 and 1.6; CI trial of 602496a 52 of 52
     - +79.1, +114.4, +80.5
     - 0
     - +13.6, +11.2, +9.2
     - -
     - 0
     - 492.5, 555.0, 516.9 (own cells)

``signoff.csv`` holds the figures of the last whole sign-off run of each level that was made with
``--record``; the command's ``record`` check compares later runs with it.
