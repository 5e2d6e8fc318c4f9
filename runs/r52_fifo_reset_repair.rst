Run 52: make signoff of the mended FIFO and bus reset repair
============================================================

``make signoff`` on a fresh clone of commit 874b986 with ``build/`` on an
empty folder, started at 08:40. The clone was fast-forwarded to commit
aa722bf during routing, before the post-route ECO's hash was taken; the two
commits differ only in ``flow/eco_finish.tcl`` and the unit benches, so no
earlier stage's inputs changed.

- ``rdn``: SIGNOFF FAIL, 29 passed, failed ``record`` alone (release 1.2's
  rows; excepted endpoints 1,762 against 1,724). ``crossings`` passed.
  Power 81.915 mW (goal at most 82.0; estimate), setup +0.411 ns at ss,
  hold +0.118 ns at ff, 40,802 synthesized cells. Own checks: targets 0 of
  6 failed (clocks pass at ss, tt and ff, control and scan -204 ps at ss),
  scan shift 9 of 9. The finishing round moved 9 of bank 8's capture
  registers to an earlier clock. ``signoff run --record`` on these
  databases (another clone of aa722bf) wrote ``rdn``'s rows of
  runs/signoff.csv.
- ``rdn_revb``: SIGNOFF FAIL, 28 passed; failed ``electrical`` (4 pins over
  0.5 ns at ss, worst ``eco_033_tap/A`` 0.715 ns), ``goals`` (power 82.059
  mW, at most 82.0) and ``record``. Not investigated.
- ``rdn_compact``: SIGNOFF FAIL; failed ``routing`` and ``lvs`` on one open
  net (``u_linebuf/bank_read_data[113]``, the detailed router left it in
  three pieces) and ``record``.
- ``rdn_compact_revb``: SIGNOFF FAIL, 30 passed, failed ``record`` alone.
  The whole ``make signoff`` took 17,758 s.

The three failures were read afterwards on these databases (run r53's
record gives the trials): the open net is one that the hold round's
repair left without its wire while it changed no cell, the slow pins of
revision B hang on a tap branch from a ``nand2_1`` in the band, and
revision B's power is revision A's plus 0.144 mW, most of it in the
macros' own power.
