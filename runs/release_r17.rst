Release runs on run r17's databases
===================================

``signoff run --release`` was run for each level at commit e85a7c6, whose
record and empty pending list made both levels' ordinary runs eligible, on
run r17's final databases (the same bytes as run r18's). A release runs
every check and counts only the main testbench of the design file towards
``coverage`` and ``mutants``, so the white-box testbench is left out.

::

  SIGNOFF FAIL rdn (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
  fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

  SIGNOFF FAIL rdn_revb (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
  fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Every other check passed at both levels, the record included. The same two
runs on run r18's databases, started after run r18 ended, gave the same
verdicts and counts. Revision A's release runs gave one survivor more than
revision B's, mutant 12 (a stuck bit of a shrinkage sum). Its equivalence
proof finished in revision B's release runs, in a release run on run r14's
databases and in runs of the mutants check alone, but stayed undecided in
both of revision A's release runs here, for a cause not traced.

========  ===================================================  ===============
mutant    change                                               port effect
========  ===================================================  ===============
5         ``detail_hold[5]`` stuck at 1                        none seen
11        bank 8 ``read_data[17]`` stuck at 0 on its hold arm  none seen
16        crossbar ``busy`` held by a stuck write enable       none seen
20        ``inverse_active`` stuck at 1                        none seen
21        ``substitute_enable`` with the line select stuck     none seen
27        flush read-ahead constant 2 read as 3                none seen
========  ===================================================  ===============

Mutants 5, 16 and 20 hold a clock gate open, and the registers behind it
keep their values through the extra edges. Mutant 11 clears the bit one
clock after the capture register has passed the word on, so only words of
lines without a read carry it, and no output uses those. Mutants 21 and 27
add bank reads whose data is replaced before any level uses it. Port logs
of each mutant's netlist, taken every clock whether valid or not, matched
the design's over six testbench runs (workload, framing, config, stalls,
rows, resets) and a stress case with odd frame heights, line periods,
frames started in each flush line and ``ENABLE`` cleared mid-frame. A run
of the mutants check with ``patience`` set to 10 gave the same six
survivors. These are simulations, not proofs.

The white-box testbench catches all of them but mutant 11 and counts in the
ordinary runs (29 of 30), but a port-level testbench cannot tell them
apart, so the release bar of 26 of 30 stays unmet.
