Top bench at the fabric clock's own period
==========================================

Cause
-----

The next job is a faster compute clock, with the fabric clock staying at 500 MHz (doc/plan.rst, clocking).
The top-level bench drew ``hclk`` at exactly twice the compute period, so it could only run the two clocks
at 2:1. A copy of the top's configuration with ``clk`` at 0.833 ns failed sign-off's bench check with ``fail
clock/hclk: period_ns is 2.0; the runs applied 1.666, 10.0 ns``. The tile's bench has one clock and had no
such tie. Release 1.1 also kept RSTDET's own run (``+test=rstdet``) in an extra bench of the ECO's
configuration, which sign-off neither simulates at gate level nor counts at a release.

This change touches the benches, their runs and documents only. No RTL, constraint, layout script or view of
release 1.0 or 1.1 changed: between commit 471af45 (release 1.1) and commit 0ed755b (this run) the files that
changed are ``tb/gokarna_dm_tb.sv``, ``eco/bench.patch``, ``signoff/gokarna_dm_eco.toml`` (its
``[[extra_bench]]`` removed), ``flow/eco/eco.mk`` (the run that ``make eco-gates`` simulates), the new
``tests/ratios/``, ``tests/ci.sh``, the ``Makefile``'s include line, ``tools/`` (a cached simulator form),
documents and run records.

What changed in the bench
-------------------------

Commits eba63f0, 091c557, 94b2fce and 0ed755b.

- ``hclk`` has its own period, ``+hclk_period_ns``, 2.0 ns unless given. Sign-off passes only
  ``+period_ns``, so every sign-off run uses 2.0 ns. Every delay on the fabric side and of the bus master
  (drive and sample points, reset lengths in ``hclk`` cycles, waits) comes from the ``hclk`` period, and
  every delay on the compute side from ``period_ns``. The watchdog allows 30,000 ``clk`` and 15,000 ``hclk``
  periods. Each run keeps its own ``hclk`` phase offset, which now walks through the ``clk`` period when the
  periods have no common ratio.
- The reference follows the compute reset's crossing from the edges that occur: CRST's rise and fall, the
  fabric acting on the reset, ABORTED, RSTDET and the response of every access that needs the compute
  domain are counted in edges of the receiving clock, as the interface document's section Compute reset
  numbers them (h1 to h4, g1 to g4). Where edges of the two clocks lie within 3 ps of each other, either
  count is accepted, and at no other point. The bench follows commits by polling PENDING; no run at any pair
  below failed on a commit, swap or meeting request, but the checks on them were not reworked in this
  change.
- The cases of ``+test=rstdet`` run at the end of the ``creset`` run of release 1.1's bench
  (``eco/bench.patch``), so sign-off's bench, its gate-level simulation and the release bars count them on
  the ECO's netlists. The ``[[extra_bench]]`` of ``signoff/gokarna_dm_eco.toml`` is gone, and ``make
  eco-gates`` runs ``+test=creset`` on the routed netlists. The RSTDET sweep passes over the CRST window
  again, up to four times, when a clear of some kind has not been met.
- The ``creset`` run of both releases ends with held library reads, ``NOVALID`` reads and ``NOVALID`` clears,
  each swept over every ``clk`` cycle from the address phase to past the answer (14 points each at 1.0 and
  2.0 ns), with a compute reset asserted at each point. Every sweep must meet OKAY before the reset, OKAY at
  h3 (the access answered at h2) and ERROR while held.

Writing the counted model showed two places where doc/interface.rst did not say what the design does. Both
were corrected in the document, not in the design: the section Compute reset now counts the crossing in
numbered edges (eba63f0), and a held library read or ``NOVALID`` access whose answer reached the fabric at
h2 completes with OKAY at h3, while other accesses not completed by h2 get ERROR from the cycle after it
(94b2fce; the rows of the table of concurrent requests for held accesses say the same).

The same edges at 1.0 and 2.0 ns
--------------------------------

Both benches at ``clk`` 1.0 ns and ``hclk`` 2.0 ns were run through ``tests/ratios/clock_ratios.py`` and
their logs compared with those of the bench of release 1.1 (commit 471af45, its ``eco/bench.patch`` applied
for release 1.1), each on its own RTL:

- release 1.0 and release 1.1: the logs of 11 of the 12 runs are identical; the ``creset`` log is identical
  up to the first line of the new cases and then goes on with them.
- release 1.1: the lines of the RSTDET cases in the new ``creset`` log equal those of the old ``rstdet`` run,
  leaving out simulation times.

When eba63f0 was made, the port traces of all pins of the design in the twelve runs of release 1.0 were also
compared and were identical (its commit message); that comparison was not repeated for 0ed755b. Sign-off's
``record`` check passed unchanged in the clean run below.

Runs at other clock ratios
--------------------------

``make clock-ratios`` (``tests/ratios/``) runs the bench of release 1.1 at six ``clk``/``hclk`` pairs, the
bench of release 1.0 at two and the tile's bench at three compute periods, each run in its own simulator
process with one thread, as many side by side as ``THREADS``. A probe bound into the design measures both
clock periods at its pins (1% tolerance), and every run of the top must print latency 49 (46 for the tile).
The CI trial of 0ed755b (clean clone, ``THREADS=4``) gave:

================  ==========  ====  ======  ========================  ===========
set               clk / hclk  runs  passed  sum of run times (s)      longest (s)
================  ==========  ====  ======  ========================  ===========
release 1.1       0.833 / 2.0  12    12     4.44                      0.57
release 1.1       0.9 / 2.0    12    12     3.68                      0.58
release 1.1       1.25 / 2.0   12    12     3.64                      0.47
release 1.1       1.0 / 1.7    12    12     3.50                      0.52
release 1.1       1.0 / 3.1    12    12     4.05                      0.67
release 1.1       1.0 / 2.0    12    12     3.67                      0.58
release 1.0       0.833 / 2.0  12    12     4.04                      0.62
release 1.0       1.0 / 2.0    12    12     3.34                      0.37
tile              0.833        7     7      1.01                      0.32
tile              0.9          7     7      0.68                      0.12
tile              1.25         7     7      0.69                      0.12
================  ==========  ====  ======  ========================  ===========

117 runs passed in 8 s at 4 processes (``PASS clock-ratios: 117 runs, 8 s at 4 processes``); latency was 49
in all 96 runs of the top and 46 in all 21 of the tile. The times are those of the simulator's runs, with
their compiled models cached.

Faulty copies
-------------

``make clock-ratios-faults`` runs the six pairs of release 1.1 on four faulty copies and passes only if each
fails. In the same CI trial:

===============================================  ===========  ==============================  =================
faulty copy                                      runs failed  pairs that catch it             2:1 bench of 1.1
===============================================  ===========  ==============================  =================
bench: ``hclk`` tied to twice the compute period  60 of 72    all but 1.0/2.0 (12 runs each)  -
RTL: holding register loaded one ``hclk`` edge    11 of 72    0.833/2.0 (3), 0.9/2.0 (3),     not caught
after ``req`` rises (``hold_late``)                            1.0/3.1 (5)
RTL: acknowledge as a two-cycle pulse instead of  25 of 72    0.833/2.0 (11), 0.9/2.0 (7),    not caught
a four-phase level (``ack_pulse``)                             1.0/3.1 (7)
RTL: a held access answered at h2 gets ERROR      6 of 72     every pair (``creset``)         not caught
(``held_error``)
===============================================  ===========  ==============================  =================

First failing lines: ``hclk period 2.000 ns at the design's pins, asked 3.1 ns`` (tied bench), ``check failed
in enables: NOVALID read 0, expected 103 to 131`` (``hold_late``), ``check failed in workload: register 008
never reached 00000000 under mask 00000002`` (``ack_pulse``), ``check failed in creset: held library read: no
point with OKAY at h3`` (``held_error``). The last column comes from ``make clock-ratios-2to1``, which runs the
thirteen runs of release 1.1's bench as released (commit 471af45, ``hclk`` at twice the compute period, with
``+test=rstdet``) at 1.0 ns on each RTL fault: ``not caught by any of the 13 runs`` for all three. Neither
``hold_late`` nor ``ack_pulse`` shows at 1.25/2.0, 1.0/1.7 or 1.0/2.0, so the 1.0/2.0 runs of sign-off alone
would miss both.
