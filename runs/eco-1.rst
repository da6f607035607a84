Release 1.1, functional ECO for RSTDET
======================================

Cause
-----

A compute reset clears every candidate enable, so every result carries ``out_none`` = 1 until software
commits again. In release 1.0 a short ``rst_n`` pulse shows CRST = 1 in ``STATUS`` for only four or five
reads, and software that polls more slowly misses it. Release 1.1 adds RSTDET at ``STATUS`` bit 4, a flag
that is set whenever CRST is 1 and stays set until software writes 1 to it. The interface document gives
its rules. The change is made on the routed top of release 1.0, with the tiles, the SRAMs, the pins and
the outline untouched.

The patch
---------

The frozen ``rtl/`` and ``tb/`` stay as they are. ``eco/rtl.patch`` adds the register to ``dm_ahb`` (set by
the compute reset as the fabric sees it or is about to see it, which wins over the clear, and cleared by a
``STATUS`` write with bit 4 set) and puts it on bit 4 of the read multiplexer. ``eco/bench.patch`` models
RSTDET from the rules of the interface document in every ``STATUS`` read of every run, clears it as
the software sequence does in ``creset``, ``creset_sweep``, ``powerup`` and at every bring-up, and adds the
run ``+test=rstdet``: a minimum compute reset under slow polling and the recovery, the clear swept over
every edge around CRST's rise and fall for two pulse lengths and two phases, fabric resets alone and during
a compute reset, accesses in the first cycle after each reset, and the independent clears of bits 1 and 4.
The bench allows twelve runs, which release 1.0 already uses, so the new run is an extra bench of the ECO's
configuration. Each of three faulty RTL copies failed a run: the clear winning over the set (``creset``,
``rstdet``), the set taken one cycle late (``creset_sweep``, ``rstdet``) and no fabric reset of the flag
(``rstdet`` only).

``make eco`` applies the patches to a copy under ``build/eco/src``, synthesizes the patched top as for
release 1.0, and writes the routed netlist of ``build/top/final.odb``. ``flow/eco/cone_patch.py`` takes the
fan-in cones of the new register and of ``hrdata[4]`` from the new netlist and cuts them at every routed net
that a solver proves equal to the new net over the registers and ports that feed both. Only what lies
between those cuts is copied:

::

    cone_patch: 8 gates copied, 1 registers added, 11 cuts, 8 proofs, outputs replaced: hrdata[4]

The full cones hold 49 gates. ``flow/eco/patch.tcl`` then works on the routed database. It adds the gates
and the register as a scan flop, clocked and enabled like the nearest ungated ``hclk`` flop, and cuts off
the old driver of the net behind ``hrdata[4]``. The gate left without a load is swept. The flop goes onto
chain 0 ahead of its ``hclk`` lockup. The new cells are placed around the centre of their neighbours with
every other cell locked, and the filler goes back wherever no new cell stands. The nets on new cells and
the nets that lost a pin are routed again incrementally. ``eco_place.odb`` and ``eco.odb`` are saved on
the way, and ``flow/top/finish.tcl`` fills, extracts and streams the result as for release 1.0.

::

    eco: u_ahb.rstdet$_DFFE_PP_ clocked and enabled as u_link.aborted$_DFFE_PP_
    eco: 9 cells added, 1 removed: _2324_
    eco: u_ahb.rstdet$_DFFE_PP_ ahead of u_scan_lockup_hclk_0
    eco: 216686 filler cells before, 216648 put back
    eco: 23 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

Sign-off counts 24 nets rerouted: the 23 above, of which eight are new (``eco_net_0`` to ``eco_net_7``), and
``_0517_``, a net that the script did not touch and whose wiring the detailed router moved beside the new
cells. A comparison of the nets' wiring between ``build/top/final.def`` and the ECO's final DEF gives the
same 16 changed and 8 new nets.

In the clean run the cut took 5 seconds and the patch stage 5 more, and the whole ECO with synthesis,
extraction, GDS, reports and pictures 28 seconds on 8 threads (02:58:06 to 02:58:34 UTC).

.. image:: ../doc/images/gokarna_dm_eco_patch.png

Sign-off
--------

``signoff/gokarna_dm_eco.toml`` is the variant ``gokarna_dm-eco`` of the top's configuration, with the same
limits and power settings, ``files.synth`` the patched netlist and a ``[frozen]`` table that starts from
``build/top/final.def``. It keeps the ports, pins, pin order, outline, clock tree and placement, and M8, V8
and M9. The new register (a new sink of the tree) and the removed gate are listed under ``except``. Its
goals are at most 40 cells added, none moved, and the setup, hold, drop and layer limits of release 1.0.
The figures below come from the ECO's sign-off in the clean ``make signoff`` of
``runs/signoff-clean-2.rst`` (``--record``). A trial sign-off of the ECO, made earlier on another build of the
same sources (its build folder was lost with its machine), gave the same figures.

::

    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        11 of 11 items passed

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.0
     - release 1.1
   * - cells added, removed, resized, moved
     - -
     - 9, 1, 0, 0
   * - nets rerouted
     - -
     - 24
   * - placed cells of the top
     - 3,438
     - 3,446
   * - standard-cell area (um2)
     - 475.07
     - 475.98
   * - worst setup at SS, func (ps)
     - +99.7
     - +99.7
   * - worst hold at FF, func (ps)
     - +11.96
     - +11.96
   * - ``hclk`` setup at SS and FF (ps)
     - +305.0, +607.2
     - +266.4, +586.0
   * - ``hclk`` hold at SS and FF (ps)
     - +36.7, +12.0
     - +36.7, +12.0
   * - static drop (VSS)
     - 1.07%
     - 1.07%
   * - router and DRC markers
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - scan chains
     - 2,100 to 2,172 (3.43%)
     - 2,100 to 2,173 (3.48%)
   * - paths between ``clk`` and ``hclk``
     - 62 bounded, 0 synchronous
     - 62 bounded, 0 synchronous

The worst ``hclk`` setup path in both releases runs from ``u_ahb.ap_addr[3]`` to ``hrdata[4]``, which now
passes the patch's OA332 and inverter. The two surviving mutants are those of release 1.0, in the tiles'
staging logic, and the tile's own bench catches both. The project's scripts passed on the ECO layout (``make
eco-checks``): chains, the floorplan and scan check on the final DEF with its two bad cases, clock
crossings, port timing, flat timing (setup +34.7 ps, hold +8.0 ps), the four-state reset check on the
patched RTL, the power ratios (idle 4.9%, quarter 30.6%) and shift power (15.2%).

Not checked
-----------

Since commit eba63f0 the cases of ``+test=rstdet`` run inside the ``creset`` run of ``eco/bench.patch``, the
configuration has no extra bench, and sign-off counts them at a release (``runs/clock-ratios-1.rst``). What
follows describes release 1.1 as it was made.

The run ``+test=rstdet`` is an extra bench of the configuration, since the bench allows twelve runs. Sign-off
simulates it on the RTL in the coverage and mutant checks, where it passes with no mutant on, and does not
count it at a release. ``make eco-gates`` runs it on the routed netlists of the ECO top and the tile with
the cell models of the power runs (no cell delays), where it passes, and on release 1.0's routed top, where
it fails as it must (``STATUS read 00000009, CRST 1 with RSTDET 0``). A compute reset whose CRST window lies
wholly inside a fabric reset leaves RSTDET at 0, as the interface document states, and no run makes one.
