Release runs on run r49's databases (release 1.2)
=================================================

``signoff run signoff/<level>.toml --release`` was run in run r49's clean
checkout (commit 63e7c30) on its final databases, after its ``make
signoff`` had signed off all four levels, each into a folder of its own. A
release runs every check and counts only the main testbench of the design
file towards ``coverage`` and ``mutants``, so the white-box testbench is
left out.

::

  SIGNOFF FAIL rdn (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
  fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

  SIGNOFF FAIL rdn_revb (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
  fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

  SIGNOFF FAIL rdn_compact (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
  fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

  SIGNOFF FAIL rdn_compact_revb (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
  fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Every other check passed at all four levels, ``record`` and ``coverage``
included. The draw is that of releases 1.0 and 1.1, and so are its
verdicts: the six survivors (5, 11, 16, 20, 21 and 27) are mutants of the
frozen RTL that the main testbench does not catch (runs/release_r17.rst),
mutants 12 and 22 were proved equivalent, and in the control draw 18 of 20
were caught (94 and 102 survived; 91 and 99 set aside by sign-off's rule),
against a bar of 70%. The testbench is locked for release 1.2, so the
release bar for mutants stays open at every level, as in releases 1.0 and
1.1.
