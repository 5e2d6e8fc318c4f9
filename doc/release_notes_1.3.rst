Release notes 1.3
=================

Release 1.3 repairs three faults of the RTL of every level (``rdn``,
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
state, with the three faults below. The README's status names the latest
run of 1.3 and its results.

What changed
------------

- Output FIFO (specification, Output). A stall of ``m_axis_tready`` of 14
  to 16 beats overflowed the 16-entry FIFO, although the integration notes
  allow 16. The FIFO now has 19 entries, the ``m_axis`` register one of
  them, and admits a beat while at most 17 are in use, counted before the
  offer. Stalls that add up to at most 16 clocks within one line lose
  nothing, and a 17th stalled clock while the line's beats still arrive
  overflows, with the forced ``tlast`` and the discard as before. K stays
  39 clocks. About 45 more flops.
- Valids in a reset (specification, Resets). ``m_axis_tvalid`` stayed high
  for up to three ``clk`` edges after ``rst_n`` fell, and ``bvalid`` and
  ``rvalid`` for up to three ``axil_clk`` edges after ``axil_rst_n`` fell.
  Each is now gated by its domain's reset pin, so it is low from the fall
  until the reset ends. The readies follow the synchronized reset, as the
  specification's Resets section gives. Every register keeps the
  synchronized reset. No other output must be low in a reset: the other
  outputs are readies, payload that counts only while its valid is high,
  and the scan outputs.
- Constraints. The new port-to-port paths get a bound with a written reason
  in the functional, shift and view constraints: one ``clk`` period from
  ``rst_n`` to ``m_axis_tvalid`` counting the pixel output budget, one
  ``axil_clk`` period from ``axil_rst_n`` to ``bvalid`` and ``rvalid``
  counting the bus output budget, and one scan period in shift mode.
  ``scripts/check_bus_clock.tcl`` accepts ``axil_rst_n`` as a startpoint at
  the two bus valids only.
- Post-route finishing round (floorplan note, clock trunk of release 1.2
  and post-route ECO). In its second pass a port register more than 250 ps
  after its clock's mean, or a register capturing a macro's read data more
  than 450 ps after the macro's ``clk1``, gets an earlier clock from a new
  buffer pair. A slow clock net of two to four loads goes behind one
  buffer at the net's Steiner point, ahead of every load, so that the tree
  below keeps its skew. The first pass gives the row counter
  ``u_unpack/line_row`` drive 4 for revision B's taps.
- Post-route ECO (floorplan note, post-route ECO). Every round routes again
  the nets that a repair left without a wire. The tree stage repairs hold
  with 0.1 ns.
- Revision B (ECO notes, reuse and taps). A revision A net whose driver is
  a drive-1 gate more than 100 um from the region is not reused; its gate
  is copied. A new cell that the legalizer puts outside the channels is
  put back deeper into the nearest one and legalized again.
- Tests. The locked testbench checks the 19-entry FIFO, a 16-clock stall in
  mid line, ``m_axis_tvalid`` low at every ``clk`` edge while ``rst_n`` is
  low, and ``bvalid`` and ``rvalid`` low while ``axil_rst_n`` is low. The
  unit benches of the register file and the output stage check the bus
  and FIFO rules and the readies' edge, and their selftests catch 24
  broken copies.
- ``rdn`` has no spare cells, and its revision B is the cell-adding ECO, as
  in release 1.2. The spare-cell and metal-only scripts stay in the tree
  outside the build (ECO notes, metal-only layout). They run at commit
  cc9033f.

Interface change
----------------

The hand-off views of 1.3 will carry arcs from ``rst_n`` to
``m_axis_tvalid`` and from ``axil_rst_n`` to ``s_axil_bvalid`` and
``s_axil_rvalid``. They are not written yet, so their comparison with
release 1.2's views is open.

Open items
----------

- A whole sign-off of every level of 1.3, ``record`` rows of 1.3, the
  hand-off views and their comparison with 1.2's, and ``signoff run
  --release``.
- Release 1.2's open items stand: the release bar for mutants (24 of 30 with
  the main testbench alone, bar 26), mutant 11, metal fill, the mean
  insertion at ss over the plan's aim, and the derivative's insertion.
