Runs 53 and 54: the repair's layout with the ECO and power fixes
================================================================

Trials on run r52's databases
-----------------------------

Each of run r52's three failures was traced on its databases before any
flow change.

- Open net of ``rdn_compact``. The finishing round's database
  (``eco_finish.odb``) had a wire on ``u_linebuf/bank_read_data[113]``; the
  final database had none. The hold round's ``repair_timing`` found one
  endpoint (``read_data[18]/SCD``, fed by that net), kept no change, and
  the round's list of nets to route again, built from changed cells, was
  empty. ``unwired_nets`` (``flow/eco_common.tcl``) lists signal nets of
  two or more pins without a wire: on r52's databases it gives none for
  ``rdn``'s and the derivative's finishing-round results and revision B's
  final database, and exactly that net for the derivative's final one.
- Slew of ``rdn_revb``. The ECO reused ``_033_``, the output of a
  ``nand2_1`` in the band, 225 um from the nearest channel point at the
  north foot of the bus channel, and the tap's branch gave 0.715 ns at ss.
  A revision B trial on r52's ``rdn`` with the weak-far-driver rule copied
  that gate and the two before it and tapped the ``sdfxtp_2`` of
  ``u_unpack/line_row[4]`` instead: sign-off ``electrical`` read 12 pins
  over, worst 0.528 ns. Taking the tap point from the net's loads as well
  as its driver left it at the same corner of the channel. On that trial's
  parasitics the same flop as ``sdfxtp_4`` gave 0.323 ns (STA). A third
  trial, r52's finished ``rdn`` with the row counter given drive 4 by the
  new finishing pass and revision B laid on it, passed ``electrical`` at
  every corner (worst 0.447 ns, a macro address pin); its power read
  82.062 mW, since revision A still had r52's hold buffers.
- Power. Revision B adds 0.144 mW to revision A (macros 0.121 mW). Release
  1.2's revision A read 81.39 mW; r52's 81.915 mW (clock group +0.19,
  sequential +0.12, combinational +0.22 mW), from the FIFO's three more
  entries and the placement. Three ways to take power out of revision A
  were judged with ``scripts/tree_power.tcl`` at tt on sign-off's
  activity and r52's extraction (cells without the macros' configured
  power, estimates):

  ===========================================  ==============  ===========
  trial                                        cells changed   power (mW)
  ===========================================  ==============  ===========
  r52's finished database                      none            51.871
  ``repair_timing -recover_power 100`` (ss)    3,528 resized   51.420
  the same, resizes with a load over 0.40 ns   1,850 resized   51.774
  undone (two passes)
  ===========================================  ==============  ===========

  Full recovery cut setup slack at ss from 0.411 to 0.206 ns and left
  slews up to 3.08 ns, and ``repair_design`` after it resized 1,137 cells
  and added 559 buffers; with the slews guarded it gave 0.097 mW. Neither
  was adopted. The third was the tree stage's hold margin: on r52's
  placement, 0.1 ns gave 596 hold endpoints and 523 hold buffers against
  2,628 and 2,353 at release 1.2's 0.2 ns. r52's 2,411 hold buffers drew
  1.31 mW at the workload. The post-route ECO's hold round repairs again on
  sign-off's extraction at ff.

Commits: 1a71e0e (unwired nets routed in every ECO round, the
weak-far-driver rule and tap point of revision B, tree-stage hold margin
0.1 ns) and 927f053 (row counter at drive 4 in revision A's first
finishing pass).

Run 53
------

``make signoff`` on a fresh clone of commit 1a71e0e with ``build/`` on an
empty folder, started at 16:20. The tree stages inserted 523 hold buffers
in ``rdn`` and 551 in the derivative (596 and 603 hold endpoints). Both
outlines were routed by 17:30. The run was stopped at 18:27, in ``rdn``'s
hold round, so that the row counter change of commit 927f053 would join
the ECO; no sign-off verdict came from it. ``rdn``'s ECO rounds on r53's
database: setup slack at ss 0.470 ns at the first round's start, 0.258
after the setup rounds, 0.066 after the first finishing pass, which split
the clock net ``clk_input_net22327`` (over 0.45 ns at ss); no round found
a net without a wire.

Run 54
------

``make signoff`` on a fresh clone of commit 927f053, started at 18:29 on
run r53's build folder. Commits 1a71e0e and 927f053 differ in the level
settings (one variable that only the finishing round reads), the
finishing round and documents, so the stamps of views, synthesis,
floorplan, placement, tree and route were renewed by hand over r53's
databases and every stage from the post-route ECO on ran again. This is
not a clean-checkout run.

Results at this record's writing (20:00, ``rdn_revb`` not yet laid out):

- ``rdn``: every check finished by then passed but ``clocks``: port skew
  0.603 ns at ss in the functional mode (bound 0.5), with
  ``u_unpack/beat_data[5]`` at 3.958 ns against a mean of 4.561 ns and 13
  of 313 port registers over. Setup +0.226 ns at ss and hold +0.163 ns at
  ff (sign-off's path reports). Sign-off's power step's instance table
  sums the cells to 45.47 mW (run r52: 46.57), 619 hold buffers at 0.149
  mW; with the macros' configured 35.35 mW that is about 80.8 mW at the
  workload (estimate). ``record`` compares with run r52's rows and the
  cell area is 4% lower, so it cannot pass.
- ``rdn_compact``: SIGNOFF FAIL, 28 passed; failed ``slack`` (setup
  -0.283 ns at ss, ``u_reset_sync/stage2_n`` to
  ``u_inverse_gate/u_cell/GATE``, the only endpoint) and ``record`` (cell
  area 444,397 against 455,960 um2, the exception count and bounds of 1.3
  against 1.1's rows, setup). Routing, LVS and DRC clean, electrical
  passed, power 78.80 mW (run r52: 79.94), hold +0.080 ns at ff. The own
  clock check failed at ss and tt. Its hold round routed again
  ``u_linebuf/bank_read_data[113]``, left without a wire by the repair as
  in run r52, and ``rdn``'s hold round six such nets.
- ``rdn_compact_revb``: the ECO stopped in its first session: the
  legalizer put four new cells (two taps and two ``buf_16`` drivers of the
  copied cones' far nets) outside the macro channels. The copied gates
  read more far nets than the reused ones did, and their tap buffers
  crowd the same channel mouth.

Causes. The post-route finishing round splits a clock net whose slew at ss
is over 96% of the 0.5 ns limit, putting a ``clkbuf_16`` ahead of its
farthest group of loads. In run r52 ``clk_input_net22327`` (0.468 ns) and
the derivative's ``clknet_1_1_1_clk`` (0.463 ns) were under that bound and
left alone; on this layout both were over it. The split delayed the
branch behind the new buffer: in ``rdn`` the input port registers against
the rest, in the derivative the reset synchronizer against the output
stage's clock gate. Neither is mended at this record.
