Run 51: clean-checkout make signoff of the FIFO and bus reset repair
====================================================================

``make signoff`` on a fresh clone of commit f260980 with ``build/`` on an
empty folder, started at 06:19 with the two outlines side by side. Commit
f260980 has the 19-entry output FIFO, ``bvalid``, ``rvalid`` and the three
readies gated by ``axil_rst_n``, and ``rdn`` on release 1.2's flow (no
spare cells, revision B by the cell-adding ECO). The run was stopped at
08:40, after ``rdn``'s sign-off had shown two faults that need a new run,
with the derivative in its post-route ECO.

``rdn``, revision A
-------------------

Global route: 16.26% of the tracks, no overflow (met1 21.50%, met2 20.03%,
met3 14.89%, met4 7.41%). The post-route ECO's second setup round started
at +0.232 ns at ss, and the hold round at +0.143 ns at ff.

``signoff run signoff/rdn.toml`` had passed 25 checks when it was stopped
(``slack``, ``clocks``, ``power``, ``electrical``, ``ir``, ``routing``,
``gatesim``, ``mutants`` and ``equiv`` among them), and failed
``crossings`` (3 of 4 items):

::

  FAIL  crossings    3 of 4 items passed, 125 s
  func  axil_rst_n  asynchronous  u_regs.alpha_live[0]  clk  UNLISTED

The pin reached 178 registers of the register file with no synchronizer
(``alpha_live``, ``beta_live``, ``frame_rows_live``, ``line_period_live``,
``enable``, ``status_clear``, ``s_axil_rdata``, ``write_response`` and
``read_response``). A ready gated by the pin feeds ``write_fire`` and
``read_fire``, which load them, so a fall of the pin near an ``axil_clk``
edge could leave part of a write taken. Fix (commit 874b986): the readies
follow the synchronized reset alone again, and the specification's Resets
section gives the edge from which they are low. ``bvalid`` and ``rvalid``
stay gated by the pin. They are outputs alone, and the crossings list of
this run named no output.

Own clock check on the final database (``scripts/check_clocks.tcl`` at
ss, run by hand, since the stop came before ``make targets``):

::

  control and scan  clk  19  18  4.138  4.441  4.758  0.620  +345  300  u_linebuf/u_pack_c/write_address[5]$_SDFFE_PP0P_
  u_linebuf/bank_macro[8].u_bank/u_macro  4.426  4.282  -131  32  4.376  4.846  +94  +563
  FAIL: clocks (slow, 2 misses)

``write_address[5]`` drives ``scan_out[5]``. Its clock passes five stages
of the chain that balances tap 10 of the line-buffer unit against the
unit's latest tap, so every register behind that tap is about 0.35 ns
after the register mean. Nine registers that capture bank 8's read data
sit behind tap 12 of the same unit. At the tree stage the same two misses
were +444 and +580 ps. Release 1.2's placement had kept the chain ends
off these taps (run r49, -179 to +138 ps).

Fix (commit aa722bf): in its second pass the finishing round moves a port
register more than 250 ps after its clock's mean, and a capture register
more than 450 ps after its macro's ``clk1``, to a new pair of clock
buffers fed from an earlier stage of its own path. Pass 2 run again on
this run's last finishing database, then the own check:

========================  ==========  =============  =============  =============
item (ss unless named)    run r51     first form     second form    commit aa722bf
========================  ==========  =============  =============  =============
new buffers               --          a clkbuf_4     a clkbuf_8     a clkbuf_16
                                      beside each    beside the     beside the
                                      register       stage          stage, a
                                                                    clkbuf_8 at
                                                                    the registers
control and scan (ps)     +345        +594           -276           -277
bank 8 capture (ps)       +563        +287           +141           +141
worst macro capture (ps)  +563        +697 (bank 6)  +442 (bank 6)  +476 (bank 6)
clock pins over 150 ps    --          --             9 (tt, 170     0 (tt)
                                                     ps)
own clock check           fail at ss  fail at ss     fail at tt     pass at ss,
                                                                    tt and ff
========================  ==========  =============  =============  =============

The first form loaded the tap-chain stage with the wire to the register,
which made every register behind that stage later. A single buffer beside
the stage (second form) passed at ss but left 170 ps of clock-pin slew at
tt on the nine capture registers. Bank 6's capture registers, which were
not moved, come 34 ps later with the new buffers' input on tap 12's chain
(+476 ps, bound 500). The hold round that follows in the flow
was not run in these trials, so their hold figures are not known.

Not reached
-----------

``make targets``, the scan shift, revision B and the derivative's
sign-off did not run. The figures above are not a sign-off of anything.
