Release 1.6 with the channel mend, hold buffers of the index inputs
===================================================================

Release 1.6 (``gokarna_dm_sp``), laid out again with the channel mend, passed sign-off in the clean run of
commit ba50bed (``runs/signoff-clean-9.rst``), but its ``clk`` flop D group took 198 hold buffers against the
plan's ceiling of 190, so ``make sp-checks`` failed. This record finds the cause and gives the layout that
meets the ceiling. Figures are from the build of that clean run, brought to commit 0156067 with ``git pull``;
make then redid release 1.6's route ECO and the stages after it, and nothing else.

Cause
-----

``make hold-groups`` split the group's 198 buffers by the start of each endpoint's worst path: 146 behind the
index inputs, 35 behind the memories and 17 behind ``clk`` flops. Each of the 24 ``in_index`` bits had six
buffers between its input buffer and its ``index`` flop, five from the repair after the tree and one from the
route ECO.

The route ECO repairs the index inputs' hold with 20 ps more margin (``PORT_HOLD_MARGIN``), which release 1.4
needed because its flat check read those paths about 20 ps worse than the top's own session
(``runs/spare-1.rst``). Release 1.6 took the setting over from release 1.4. On its layout the flat check reads
them better instead. A probe of the flat netlists (top and eight tiles, both extractions, the sign-off SDC,
``report`` of the worst hold path from each index input; not a project check) gave, at FF in func mode:

========================================  ==================  ==================
``in_index[21]`` to ``index[21]``, hold   top's own session   flat
========================================  ==================  ==================
ECO with 20 ps more margin (ba50bed)      +30.3 ps            +36.5 ps
========================================  ==================  ==================

The other index bits read +36.5 to +40.3 ps flat at FF, and 120 ps or more at SS; shift mode at FF read
+42.2 ps or more. The sixth buffer of each bit was therefore not needed.

Change
------

Commit 0156067 gives release 1.6 its own margin, ``SPM_PORT_HOLD_MARGIN = 0`` in ``sp/top.mk``, and makes
that file a prerequisite of the route ECO, so that the stage is redone when the setting changes. The stages
up to global and detailed routing are unchanged.

Results
-------

=======================================  =====================  =====================
item                                     ba50bed                0156067
=======================================  =====================  =====================
hold buffers, repair after the tree      263                    263
hold buffers, route ECO                  31                     3
``clk`` flop D group (ceiling 190)       198                    172
``hclk`` flop D group (ceiling 70)       48                     48
flop SI groups (ceiling 120)             46                     46
other (ceiling 50)                       5                      3
total (ceiling 400)                      297                    269
worst index hold at FF, top's session    +30.3 ps               +17.0 ps
worst index hold at FF, flat probe       +36.5 ps               +23.2 ps
``in_valid`` to its gate, flat probe     +35.9 ps               +18.0 ps
=======================================  =====================  =====================

The index bits now have five buffers each (120 behind the inputs in all). The layout tool read the final
database at setup +94.8 ps (SS) and hold +9.7 ps (FF), with 52,395 um2 of cells.

``make sp-checks`` passed on the new layout: netlist shape, chains, Vt mix, spare budget and map, floorplan,
crossings (97 endpoints), port timing (index hold +11.7 ps at FF, +39.6 ps at SS), flat timing (setup +39.7 ps
at SS and hold +8.1 ps at FF in func mode, hold +8.1 ps at FF in shift mode, as on ba50bed), four-state reset,
power ratios (idle 4.4%, quarter load 30.3%), shift power (15.5%), and the hold groups above with their two
failing cases. ``make sp-views`` and ``make sp-footprint`` passed as well, with the reversed comparison
failing as it must.

The sign-off of the new layout is in ``runs/release-9.rst``.
