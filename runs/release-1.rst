Release 1.0, release bars
=========================

``make release`` ran the release bars of both levels (``signoff run signoff/NAME.toml --release``) on the
build that the clean ``make signoff`` of ``runs/signoff-clean-1.rst`` left, with the sources at commit
6b2e17d. That commit adds to the clean run's commit 5993004 only the figures that the run recorded in
``runs/signoff.csv`` and the pictures it drew, so no stage was redone. A release runs every check, counts no
extra bench, allows nothing in the pending lists, and compares the figures with ``runs/signoff.csv``. Both
levels passed, the tile in 24 minutes (21:03 to 21:27 UTC) and the top in 28 (21:27 to 21:55).

Verdicts
--------

::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gokarna_dm: 31 passed; not applicable: frozen, antenna, faults

``record`` passed with every figure within its 2% (15 of 15 items for the tile, 20 of 20 for the top), and
the ``goals`` of both levels, the frozen outlines among them, passed. signoff/pending is empty and the project
has no tb/pending. The tile's ``levels`` and ``rebuilt`` checks have nothing to judge, since the tile holds
no macro, and neither configuration freezes a start database, lists a fault or meets antenna rules on
ASAP7.

Figures
-------

The figures equal those of the clean run, since the build is the same: setup +46.2 ps (tile) and +99.7 ps
(top) at SS, hold +7.5 ps and +12.0 ps at FF, static drop 0.21% and 1.07%, latency 49 cycles.

Not checked
-----------

As in the clean run, drc read 36 of the tile's 72 windows and 130 of the top's 650, and the SRAM's timing
and power rest on its typical view.
