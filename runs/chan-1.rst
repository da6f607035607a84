Channel mend, first layouts and sign-offs
=========================================

A fabric reset that cut a channel operation while the compute domain was still running it put the clk-hclk
channel one reply behind for good. Out of reset, the link took the low synchronized ack as idle and raised req
for its read-back. The cut operation's late ack then answered the read-back, the read-back's reply answered the
next bus operation, and so on. While in reset the link also reloaded its holding register at every edge,
while the feeder could still copy it.

``chan/rtl.patch`` (releases 1.0 to 1.5) and ``chan/sp.patch`` (release 1.6) add a flush handshake. The link
resets with ``flush`` high, and the feeder answers ``flushed`` once it is idle with its synchronized req low.
The link drops ``flush`` when it sees ``flushed``, and its channel is free again once ``flushed`` has fallen.
The free term also needs the link's own reset high, so the holding register is never loaded in reset or during
the flush. The mended configurations are releases 1.2 (``gokarna_dm_1200``), 1.4 (``gokarna_dm_spare``, laid
out again with the ``ID`` register in its sources, since the spare kit holds no flop), 1.5 (``gokarna_dm6``)
and 1.6 (``gokarna_dm_sp``). Releases 1.0, 1.1 and 1.3 keep their sources and databases and carry the defect.

Figures are from the working build of commits 11146ba and 599762d on this machine, whose folder was empty at
the start. Their tiles and release 1.0's top came out byte-equal to the digests of
``runs/signoff-clean-8.sha256``.

The channel alone
-----------------

``make link-freset-sweep`` asserts the link's reset after every ``hclk`` edge of each operation. It runs in 52 s
on 4 threads, and ``make link-freset-before`` runs the same sweep on the link and feeder as they were before the
mend, in 41 s.

==================  =============================  ==========================================
clk/hclk (ns)       mended, points (1.4 / 1.6)     before the mend, 1.4: points failed, stale
==================  =============================  ==========================================
2.0/2.0             6,592 / 8,192, all passed      4,912 of 6,208, 1,903 stale replies
1.6/2.0             5,936 / 7,328, all passed      4,400 of 5,600, 1,420
1.0/1.0             6,592 / 8,192, all passed      4,912 of 6,208, 1,903
3.0/0.5             23,160 / 29,600, all passed    16,820 of 21,096, 7,504
==================  =============================  ==========================================

Layouts
-------

The tops were laid out again from synthesis with no change of script or setting. Each stage took about a
minute. Sign-off ran with ``--record``.

======================  ======================  =====================  =====================
figure                  1.2 before / mended     1.4 before / mended    1.6 before / mended
======================  ======================  =====================  =====================
setup at SS             +68.3 / +79.1 ps        +72.0 / +114.4 ps      +87.3 / +80.5 ps
hold at FF              +12.4 / +13.6 ps        +12.2 / +11.2 ps       +8.6 / +9.2 ps
power at TT             143.466 / 143.530 mW    99.163 / 99.010 mW     98.943 / 98.888 mW
cells synthesized       1,885 / 1,875           1,863 / 1,870          1,981 / 1,998
top's cell area         475.96 / 492.45 um2     583.96 / 555.03 um2    516.37 / 519.54 um2
======================  ======================  =====================  =====================

Release 1.4's "before" is its ECO top (``gokarna_dm_spare-eco``), whose base had 1,856 cells synthesized. The
new release 1.4 is the base's flow with the ``ID`` register synthesized, so its ``ID`` read path is no longer
the ECO's chain of spares, and its ``hclk`` paths get back the slack that the ECO spent. Every other sign-off
check passed on all three, crossings (66 endpoints at 1.4, 98 at 1.6) and equivalence among them.

Mutants
-------

The three sign-offs failed on one goal each, control mutants 18 of 20 against 20 of 20. The draw now reaches
the flush logic, and the released benches cannot show two of its mutants:

- ``u_link.flush`` stuck at 0 is the link before the mend. The benches' ``freset`` run cuts a commit with a
  reset of 5 cycles, which lets the commit finish before the link runs again.
- ``!flushed_sync`` stuck at 1 in the link's free term ends the flush without waiting for ``flushed`` to fall.
  Its only effect is a read-back that starts 3 clk and 2 hclk cycles early.

``--only mutants`` on release 1.5 gave the same two control survivors and 27 of 30 over all.

The bench patch ``chan/bench.patch`` (commit ba50bed) answers both. Thirty cuts by the shortest reset are each
followed by accesses that wait behind the read-back, and three resets with the compute domain idle check the
edge of the first ``SYNCED`` = 1 against the interface. On copies of the trees, its ``freset`` run passed on
all four mended releases and failed on release 1.4 before the mend, with ``flush`` stuck at 0 (a library read
returned the read-back's 0), and with ``!flushed_sync`` stuck at 1 (the first ``SYNCED`` = 1 came 13 hclk edges
after a, against 16).

``make clock-ratios`` now also runs the top bench on the grade's mended sources with the patched bench at its
six clock pairs: 189 runs in all passed in 27 s on 4 processes, every top run with latency 49, the patched
``freset`` run with the read-back's exact edges among them. ``make link-freset-sweep``, ``link-freset-before``,
``chan-bench-before`` and ``clock-ratios`` took 2 min 32 s together on 4 threads.

One weakness remains. Only one or two of the 30 cuts show the slip on each release, and at 1.0/2.0 ns only with
the hclk phase step that the patch adds, because the cut commit's one-cycle acknowledge otherwise falls
between two hclk edges.
