Release runs on run r45's databases
===================================

``signoff run signoff/<level>.toml --release`` was run in run r45's clean
checkout (commit 64a29e7) on its final databases, after its ``make
signoff`` had signed off all four levels, each into a folder of its own.
A release runs every check and counts only the main testbench of the
design file towards ``coverage`` and ``mutants``, so the white-box
testbench is left out.

::

  SIGNOFF FAIL rdn_compact (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
  fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
  pass control: 90 % (at least 70), 18 of 20 caught (2 set aside)

  SIGNOFF FAIL rdn_compact_revb (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
  fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
  pass control: 90 % (at least 70), 18 of 20 caught (2 set aside)

  SIGNOFF FAIL rdn (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
  fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

  SIGNOFF FAIL rdn_revb (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
  fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Every other check passed at all four levels, ``record`` and ``coverage``
included. Release 1.0's databases are run r18's, and this time mutant 12's
equivalence proof finished at revision A as well (it stayed undecided in
both of revision A's release runs of runs/release_r17.rst), so every level
catches 24 of 30. The six surviving mutants of the whole draw are
those of release 1.0 (5, 11, 16, 20, 21 and 27, runs/release_r17.rst):
they are mutants of the frozen RTL, and the locked testbench cannot change
in this release, so the release bar for mutants stays open at every level.
Mutants 12 and 22 were proved equivalent at every level; in the control
draw mutants 94 and 102 survived and 91 and 99 were set aside (18 of 20,
bar 70%).
