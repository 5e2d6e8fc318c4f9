Release notes 1.3
=================

Release 1.3 repairs two faults of the RTL of every level (``rdn``,
``rdn_revb``, ``rdn_compact``, ``rdn_compact_revb``) and lays every level
out again on the flows of releases 1.2 and 1.1. Revision B is made again on
the new revision A by the same cell-adding ECO, from the same RTL and test
patches. The locked limits are unchanged, ``rdn``'s power goal of at most
82.0 mW included.

Each release is rebuilt from its own commit: release 1.0 from 4c02559,
release 1.1 from 64a29e7, release 1.2 from 63e7c30.

Status
------

Release 1.3 is not released and no level of it is signed off. Releases 1.2
(``rdn``, ``rdn_revb``) and 1.1 (the derivative) remain the signed-off
state, with both faults below.

Run r51, a clean ``make signoff`` of the first form of the repair, stopped
at two faults found in ``rdn``'s sign-off (runs/r51_clean_checkout_fifo_reset_repair.rst).
Sign-off's ``crossings`` found ``axil_rst_n`` reaching the register file's
registers through readies gated by the pin, and the own clock check missed
at ss on a scan output register and on bank 8's read-capture registers. Both
are mended. Run r52 (runs/r52_fifo_reset_repair.rst) left an open net in
the derivative, slow pins and a power miss of 59 uW in ``rdn_revb``, and
``record``. Their causes are mended (runs/r53_r54_fifo_reset_repair.rst),
and run r54 of commit 927f053 showed the next ones: the finishing round's
split of a clock net over 0.48 ns at ss breaks ``rdn``'s port skew (0.603
ns, bound 0.5) and the derivative's setup (-0.283 ns), and the derivative's
revision B ECO put four tap buffers outside the channels.
``runs/signoff.csv`` holds ``rdn``'s rows of run r52 and release 1.2's
rows of the other levels.

What changed
------------

- Output FIFO (specification, Output). A stall of ``m_axis_tready`` of 14
  to 16 beats overflowed the 16-entry FIFO, although the integration notes
  allow 16. The FIFO now has 19 entries, the ``m_axis`` register one of
  them, and admits a beat while at most 17 are in use, counted before the
  offer. A 16-clock stall loses nothing and a 17-clock stall overflows, with
  the forced ``tlast`` and the discard as before. K stays 39 clocks. About
  45 more flops.
- Bus outputs in an AXI4-Lite reset (specification, Resets). ``bvalid`` and
  ``rvalid`` stayed high for up to three ``axil_clk`` edges after
  ``axil_rst_n`` fell. Both are now gated by the pin, so they are low from
  its fall until the reset ends. The readies follow the synchronized reset
  and are low from the second ``axil_clk`` edge after the fall. Every
  register keeps the synchronized reset.
- Constraints. The new port-to-port paths from ``axil_rst_n`` to ``bvalid``
  and ``rvalid`` get a bound with a written reason in the functional, shift
  and view constraints (one ``axil_clk`` period counting the bus output
  budget, one scan period in shift mode). ``scripts/check_bus_clock.tcl``
  accepts ``axil_rst_n`` as a startpoint at those two outputs only.
- Post-route finishing round (floorplan note, clock trunk of release 1.2).
  In its second pass a port register more than 250 ps after its clock's
  mean, or a register capturing a macro's read data more than 450 ps after
  the macro's ``clk1``, gets an earlier clock from a new buffer pair.
- Post-route ECO (floorplan note, post-route ECO). Every round routes again
  the nets that a repair left without a wire. The tree stage repairs hold
  with 0.1 ns (523 hold buffers in ``rdn`` against 2,353 at 0.2 ns), and
  the first finishing pass gives the row counter ``u_unpack/line_row``
  drive 4 for revision B's taps.
- Revision B (ECO notes, reuse and taps). A revision A net whose driver is
  a drive-1 gate more than 100 um from the region is not reused; its gate
  is copied.
- Tests. The locked testbench checks the 19-entry FIFO, a 16-clock stall in
  mid line and ``bvalid`` and ``rvalid`` low while ``axil_rst_n`` is low.
  The unit benches of the register file and the output stage check the
  same rules and the readies' edge, and their selftests catch 24 broken
  copies.
- ``rdn`` has no spare cells, and its revision B is the cell-adding ECO, as
  in release 1.2. The spare-cell and metal-only scripts stay in the tree
  outside the build (ECO notes, metal-only layout). They run at commit
  cc9033f.

Interface change
----------------

The hand-off views of 1.3 will carry arcs from ``axil_rst_n`` to
``s_axil_bvalid`` and ``s_axil_rvalid``. They are not written yet, so their
comparison with release 1.2's views is open.

Open items
----------

- A whole sign-off of every level of 1.3, ``record`` rows of 1.3, the
  hand-off views and their comparison with 1.2's, and ``signoff run
  --release``.
- Release 1.2's open items stand: the release bar for mutants (24 of 30 with
  the main testbench alone, bar 26), mutant 11, metal fill, the mean
  insertion at ss over the plan's aim, and the derivative's insertion.
