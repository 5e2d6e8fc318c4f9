Release notes 1.2
=================

Release 1.2 recovers power on ``rdn``: the block keeps release 1.0's frozen
RTL (commit 6ac4b9e), outline, floorplan, macros, pins and placement, and
its clock is now a trunk like the compact derivative's in place of release
1.0's balanced tree. Revision B is applied to the new database by the same
ECO as ``rdn_revb``. The locked goal is at most 82.0 mW at the workload in
sign-off's ``power``, about 7% below release 1.0's 88.6 mW (run r18). The
compact derivative is released as in 1.1.

Each release is rebuilt from its own commit: release 1.0 from 4c02559,
release 1.1 from 64a29e7, release 1.2 from the commit named below.

Status
------

Release 1.2 is **not released**: ``rdn`` and ``rdn_revb`` are not signed
off. The derivative's two levels are release 1.1's, rebuilt unchanged.

Run r47 (runs/r47_clean_checkout_four_levels.rst), one ``make signoff`` of
all four levels on a fresh clone of commit 04f56d2 with ``build/`` on an
empty folder, built ``rdn`` with the first trunk (trial 46b of
runs/r46_rdn_trunk_trials.rst):

======================  ==========================  ========================================
level                   verdict (run r47)           figures
======================  ==========================  ========================================
``rdn``                 SIGNOFF FAIL, 29 passed,    80.58 mW (goal at most 82.0), clock
                        ``record`` failed           11.08 mW; setup +0.429 ns, hold
                                                    +0.104 ns; own clock check fails at ss
``rdn_revb``            SIGNOFF FAIL, 30 passed,    80.72 mW; 43 cells added, 0 moved;
                        ``record`` failed           setup +0.429 ns, hold +0.104 ns
``rdn_compact``         SIGNOFF PASS, 30 passed     databases equal run r45's
``rdn_compact_revb``    SIGNOFF PASS, 31 passed     final database equals run r45's
======================  ==========================  ========================================

``record`` failed on power, cell area and excepted endpoints, against
release 1.0's rows of runs/signoff.csv; every other sign-off check passed,
the power goal included. The own clock check failed at ss on one scan
register 306 ps before the register mean (bound 300). A second build of
``rdn`` gave the same databases (md5 of ``routed.odb`` a42efee4,
``final.odb`` ff3edf16, revision B's ``final.odb`` dbd3ce65).

The tree at the head (trial 46d, commit 7b7fddc) clones long trunk nets
before the column and tap chains are measured and gives far loads
repeaters of their own. Routed in its trial folder (run r48,
runs/r48_rdn_trunk_46d_routed.rst), it passes the own clock check at every
corner and every sign-off check but ``record``: 81.39 mW at the workload
(clock group 11.81 mW), setup +0.405 ns, hold +0.162 ns, mean insertion
4.42, 2.44 and 1.61 ns at ss, tt and ff. Its rows are recorded in
runs/signoff.csv. Release 1.2 is released when one clean ``make signoff``
of all four levels repeats run r48's databases and passes at every level.

What changed
------------

- ``rdn`` has a settings file, ``flow/levels/rdn.mk``, like the
  derivative's. It names ``flow/clock_trunk.tcl`` as the clock stage's hook,
  with the trunk's values for the 918 um band, the derivative's post-route
  finishing round (``flow/eco_finish.tcl``) and its revision B finishing
  scripts (``flow/eco_revb_repeat.tcl``, ``flow/eco_antenna_hop.tcl``), which
  do nothing where they find nothing to mend. The settings file joins the
  hash of the floorplan stage, so every stage of ``rdn`` runs again; the
  floorplan and placement come out as in release 1.0.
- ``flow/clock_trunk.tcl`` takes every value that depends on the outline
  from the level's settings, with no default: the tap and branch boxes, the
  repeater reaches on trunk, column and macro pin wires, and whether the
  taps of a unit are balanced against each other. The derivative's settings
  give release 1.1's values, with tap balancing off.
- On the 918 um band the taps of one unit lie up to 2.3 mm from its gate,
  behind up to four repeaters, so ``rdn`` balances the taps of each unit to
  its latest tap by chains of ``clkbuf_4`` ahead of the early ones
  (``RDN_TRUNK_TAP_BALANCE``). Without it a scan register at the east edge
  came 525 ps after the register mean at the tree stage (bound 300; run
  r46, trial 46a).
- ``scripts/tree_power.tcl`` estimates power at the workload by group and by
  instance on a tree-stage or routed database, from an earlier sign-off
  run's activity; ``scripts/clock_stages.tcl`` lists the clock path to the
  farthest macro clock pin stage by stage; ``scripts/compare_liberty.py``
  compares the port timing of two hand-off Liberty views;
  ``scripts/tree_paths.tcl`` reports the worst setup path at ss and hold
  path at ff of a tree-stage database.
- CI runs the steps that need no placement beside ``rdn``'s placement, and
  for the derivative only its floorplan stage and the floorplan check on it
  (fences and scan chains, which placement makes, not judged), so that CI
  stays within 20 minutes.

Interface change: clock insertion
---------------------------------

The shorter insertion is an interface change (integration notes, release
1.2). On run r47's tree the mean clock arrival at the registers after the
``clk`` pin is 3.909, 2.159 and 1.419 ns at ss, tt and ff on sign-off's
extraction, against release 1.0's 5.738, 3.174 and 2.101 ns: a chip
balanced to release 1.0 sees every output change 1.83, 1.02 and 0.68 ns
earlier, and its clock balancing must take the new insertion. The
hand-off Liberty views carry the insertion per corner
(``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``). The tree
at the head comes later (run r48: 4.422, 2.438 and 1.606 ns at ss, tt and
ff, 1.32, 0.74 and 0.50 ns earlier than release 1.0), and the figures of
the released tree replace these.

On run r47's hand-off views against release 1.0's (runs/r47_clean_checkout_four_levels.rst,
``scripts/compare_liberty.py``), the ``clk`` insertion (max clock tree path)
falls from 5.964 to 4.229 ns at ss, 3.329 to 2.354 at tt and 2.200 to 1.545
at ff, the pixel outputs' clock-to-output delays by 1.67 to 1.89, 0.89 to
1.01 and 0.60 to 0.68 ns, and the pixel inputs' hold requirements with
them.

Open items
----------

- ``rdn`` and ``rdn_revb`` are not signed off (above). Release 1.2 needs one clean ``make signoff`` of the head that repeats run
  r48's databases; run r48's figures are from a trial folder.
- The mean insertion of run r48's tree at ss, 4.42 ns, is over the plan's
  aim of about 4.0 ns; run r47's tree reached 3.91 ns and missed the own
  clock check by 6 ps.
- The power goal is met by 0.61 mW in run r48 (81.39 mW against 82.0,
  estimate); no power recovery stage was needed.
- ``signoff run --release`` fails ``mutants`` at every level of release 1.1
  (24 of 30 with the main testbench alone, bar 26; runs/release_r45.rst);
  it was not run on release 1.2's levels, which are not signed off.
- Release 1.0's and 1.1's open items stand: mutant 11, metal fill, and the
  derivative's insertion at ss (3.515 ns, aim 3.5 ns).
