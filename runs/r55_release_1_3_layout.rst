Run 55: release 1.3 laid out with the stream valid repair
========================================================

Run r55 lays out every level of release 1.3 with ``m_axis_tvalid`` gated
by ``rst_n`` (commit 093f64f). A fresh clone of 093f64f, with ``build/`` on
an empty folder, ran ``make LEVEL=rdn route`` and ``make LEVEL=rdn_compact
route`` side by side (21:01 to 21:57). The clone was then brought to commit
bafd292, whose changes (the finishing round's clock-net rule and revision
B's placement retries) reach no stage before the ECO, and ``make signoff``
ran from the ECO on (21:58 to 00:12). It is a candidate layout for the
record rows, not the clean-checkout sign-off of the release. Figures on
paths through the SRAMs, power and IR drop rest on the SRAMs' typical-only
model and are estimates.

Results
-------

=====================  ==========================================  ===========================================
level                  sign-off (``make signoff`` of run r55)      own checks
=====================  ==========================================  ===========================================
``rdn``                FAIL, 29 passed; ``record`` alone failed    scan shift, outline, pins, latency, IR,
                       (rows of run r52)                           clocks at ss/tt/ff, bus clock: all pass
``rdn_revb``           FAIL, 30 passed; ``record`` alone failed    ECO cells in the channels, scan shift: pass
``rdn_compact``        FAIL, 28 passed; ``electrical`` and         clocks at ss: reset synchronizer +450 ps
                       ``record`` failed                           from the register mean (bound 300)
``rdn_compact_revb``   FAIL; ``electrical`` (revision A's pins)    ECO cells in the channels, scan shift: pass
                       and ``record`` failed
=====================  ==========================================  ===========================================

``rdn`` (sign-off of run r55):

- Power 80.55 mW at the workload (goal at most 82.0): clock group 11.83,
  sequential 19.88, combinational 13.50, macros 35.35 mW (estimate).
- Setup +0.053 ns at ss, on the new port-to-port path from ``rst_n`` to
  ``m_axis_tvalid`` (2.45 ns through the pin's buffer, four repeaters and
  the gate, from the north edge to the east); the worst register path of
  ``clk`` has +0.271 ns and of ``axil_clk`` +2.425 ns. Hold +0.076 ns at ff.
- Port skew 0.249 ns (bound 0.5), mean insertion 4.585 / 2.526 / 1.671 ns
  at ss / tt / ff. Own clock check at ss: port registers -241 to +116 ps
  of the register mean (bound 300).
- Hold buffers: 553 at the tree stage (640 endpoints at the 0.1 ns
  margin) and 8 in the ECO's hold round.
- Cell area 449,735 um2, 49.5% routed, 52,125 placed cells, DRC, LVS and
  antenna clean, IR drop 0.345 mV.

``rdn_revb``: 53 cells added, 0 moved, 116 nets routed again; power
80.70 mW (goal at most 82.0), setup +0.053 ns, hold +0.076 ns; every
check but ``record`` passed.

``rdn_compact``: setup +0.211 ns at ss, hold +0.065 ns at ff, power
78.72 mW, routing, DRC and LVS clean, port skew 0.433 ns. ``electrical``
found 54 pins over 0.5 ns at ss, worst 0.602 ns on antenna diodes of the
reset synchronizer's clock branch. The finishing round of bafd292 put that
net, ``clknet_1_1_1_clk`` (loads 895 um west and 616 um east of its
driver, 50 antenna diodes), behind one ``clkbuf_16`` at its Steiner point,
which for loads on both sides of the driver is the driver itself. The
second pass added a second buffer beside the first, so the wire kept its
slew and the synchronizer's clock came 450 ps after the register mean at
ss (143 ps before the round). The scan enable branch of eight SCE pins was
also over (see the trial below).

``rdn_compact_revb``: the ECO that stopped in run r54 with four tap
buffers in the band placed every new cell inside the region and the
channels; sign-off failed only on revision A's slow pins and ``record``.

Trials
------

- Clock input net of ``rdn`` (run r54's databases, from its last slew
  round through both finishing passes, with bafd292's rule): the net
  went behind one ``clkbuf_16`` 496 um from its driver, ahead of both
  loads; sign-off ``clocks`` passed 13 of 13 with port skew 0.226 ns
  (0.603 ns in run r54).
- Revision B placement (run r54's ``rdn_compact`` final database): all 51
  new cells inside the region and channels, ECO finished.
- Derivative, per-group buffers where the Steiner point is at the driver
  (commit e83761c; run r55's last slew round through both finishing
  passes and the hold round, at 4 threads): the reset synchronizer's net
  split into one ``clkbuf_16`` per branch with all 50 diodes on the
  branches; sign-off ``clocks`` passed, setup +0.216 ns, hold +0.065 ns;
  own clock check at ss passed with the synchronizer at +199 ps. Sign-off
  ``electrical`` still found 16 pins over, all on the scan enable branch
  of eight SCE pins across the band (worst ``u_linebuf_gate/u_cell/SCE``
  0.570 ns), which both passes had put behind one ``buf_8``. Commit
  4561f28 groups a data net's slow loads within 300 um with a buffer
  each; ``rdn`` split only one-load data nets in run r55, so its result
  does not change.

Run r55b: the derivative again from its routed database
--------------------------------------------------------

The same clone, brought to commit 4561f28, ran ``make
LEVEL=rdn_compact signoff-level`` (00:19 on): its routed database was
kept, and the ECO, the final stage, sign-off, the own checks and revision
B ran again. Its finishing round split the scan enable branch into a
group of seven loads and one of a single clock gate, and the reset
synchronizer's clock net into one ``clkbuf_16`` per branch; the second
pass found no net to split.

- ``rdn_compact``: SIGNOFF FAIL with 29 passed and ``record`` alone
  failing (release 1.1's rows); ``electrical`` passed at every corner.
  Setup +0.216 ns at ss, hold +0.066 ns at ff, power 78.62 mW (clock group
  10.30 mW; estimate), port skew 0.432 ns (bound 0.5), mean insertion
  3.474 / 1.921 / 1.268 ns at ss / tt / ff, cell area 443,846 um2, 67.3%
  routed, IR drop 0.344 mV. Hold buffers: 538 at the tree stage and 19 in
  the ECO's hold round.
- Own checks: scan shift, outline, pin edges, latency (K = 39), IR drop
  and bus clock passed; the clock check passed at ss, tt and ff, with the
  reset synchronizer +216 ps from the register mean at ss (bound 300).
- ``rdn_compact_revb``: SIGNOFF FAIL with 30 passed and ``record`` alone
  failing. 51 cells added, 0 moved, 26 removed, 134 nets routed again,
  every new cell inside the region and the channels; setup +0.216 ns,
  hold +0.066 ns, power 78.76 mW; scan shift passed on every chain.

Record rows
-----------

``signoff run --record`` on run r55's ``rdn`` and ``rdn_revb`` databases
gave SIGNOFF PASS rdn (29 passed) and SIGNOFF PASS rdn_revb (30 passed)
and renewed their rows in ``runs/signoff.csv``; on run r55b's databases it
gave SIGNOFF PASS rdn_compact (29 passed) and SIGNOFF PASS
rdn_compact_revb (30 passed) and renewed theirs. A clean-checkout ``make
signoff`` of the flow's head is the sign-off of the release; it has not
run yet.
