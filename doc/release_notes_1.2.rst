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
release 1.1 from 64a29e7, release 1.2 from 63e7c30.

Status
------

All four levels of release 1.2 are signed off by one ``make signoff`` on a
fresh clone of commit 63e7c30 with ``build/`` on an empty folder (run r49,
runs/r49_clean_checkout_release_1_2.rst, 3 h 13 min with the two outlines
side by side), and every own check of each level passed.

======================  =======================  ========================================
level                   verdict (run r49)        figures
======================  =======================  ========================================
``rdn``                 SIGNOFF PASS, 30 passed  81.39 mW (goal at most 82.0; clock
                                                 group 11.81 mW); setup +0.405 ns,
                                                 hold +0.162 ns; mean insertion 4.422,
                                                 2.438, 1.606 ns at ss, tt, ff
``rdn_revb``            SIGNOFF PASS, 31 passed  81.54 mW (clock group 11.82 mW); 43
                                                 cells added, 0 moved; setup +0.406 ns,
                                                 hold +0.162 ns
``rdn_compact``         SIGNOFF PASS, 30 passed  release 1.1's databases (run r45)
``rdn_compact_revb``    SIGNOFF PASS, 31 passed  release 1.1's databases (run r45)
======================  =======================  ========================================

Power and the paths through the SRAMs rest on the SRAMs' typical-only
model and are estimates. Release 1.2 is commit 63e7c30, with the records
of its runs in later commits. Its databases of ``rdn`` equal those of run
r48, a build of the same tree in a trial folder (md5 of ``routed.odb``
9f5c3198, ``final.odb`` 0721829a, revision B's ``final.odb`` fc70ef83), and
the derivative's equal run r45's (``4_cts.odb`` e182680b, ``routed.odb``
5be25575, ``final.odb`` c854600d, revision B's ``final.odb`` 2b15b174).

``make handoff-level`` in run r49's checkout wrote the views of all four
levels, one Liberty view per corner in a session of its own.
``signoff run --release`` on run r49's databases (runs/release_r49.rst)
passed every check but ``mutants`` at all four levels: the main testbench
alone catches 24 of 30 mutants, under the bar of 26, as in releases 1.0
and 1.1. The testbench is locked for this release, so that bar stays
open.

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
- Trunk nets whose wire loads their driver past the slew bound are cloned
  before any chain is measured (``flow/clock_clone.tcl``, shared with
  release 1.0's balancing), and loads beyond the reach of a chain's last
  repeater get repeaters of their own (``RDN_TRUNK_REPEAT_GROUPS``,
  ``RDN_TRUNK_CLONE``). The first tree, which cloned after the chains were
  measured, missed the own clock check at ss by 6 ps (run r47).
- The tree against release 1.0's (run r49): 100 balancing and 163 trunk
  chain cells against 1,063 and 0, 884 clock buffers on clock nets against
  1,717, 2,352 hold buffers (1.23 mW at tt) against 2,852 (1.28 mW), clock
  power 9.6, 11.8 and 13.4 mW at ss, tt and ff against 15.4, 18.9 and 21.5
  (estimates).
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
1.2). The mean clock arrival at the registers after the ``clk`` pin is
4.422, 2.438 and 1.606 ns at ss, tt and ff on sign-off's extraction (run
r49), against release 1.0's 5.738, 3.174 and 2.101 ns: 1.316, 0.736 and
0.495 ns shorter. Across corners it spreads over 2.82 ns, against 3.64 ns
for release 1.0. A chip balanced to release 1.0 sees every output change
earlier, and its clock balancing must take the new insertion. The
hand-off Liberty views carry the insertion per corner
(``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``).

Release 1.2's hand-off views against release 1.0's (run r49's record,
``scripts/compare_liberty.py``, 77 arcs a corner at the SDC's 10 fF load):

======================================  ===============  ===============  ===============
arc (1.0 -> 1.2, ns)                    ss               tt               ff
======================================  ===============  ===============  ===============
``clk`` max clock tree path             5.964 -> 4.631   3.329 -> 2.541   2.200 -> 1.693
``clk`` min clock tree path             5.516 -> 4.073   3.045 -> 2.242   2.006 -> 1.479
pixel outputs, clock to output          -1.28 to -1.19   -0.67 to -0.62   -0.45 to -0.42
``s_axis_tready``, clock to output      -1.60            -0.88            -0.57
pixel inputs, hold requirement          -2.47 to -0.56   -1.29 to -0.33   -0.86 to -0.19
pixel inputs, setup requirement         +1.17 to +2.54   +0.63 to +1.30   +0.41 to +0.85
======================================  ===============  ===============  ===============

The AXI4-Lite outputs have no arc in either release's views (they are
timed against ``axil_clk``, which the views do not model): they change
earlier by the fall of the insertion.

Open items
----------

- ``signoff run --release`` fails ``mutants`` at all four levels (24 of 30 with the
  main testbench alone, bar 26; runs/release_r49.rst); the
  testbench is locked for this release, so the release bar for mutants
  stays open, as in releases 1.0 and 1.1.
- The mean insertion at ss, 4.42 ns, is over the plan's aim of about 4.0
  ns: the far-load repeaters and 163 tap chain stages add it. Run r47's
  tree, without them, reached 3.91 ns and missed the own clock check at ss
  by 6 ps. The aim is the plan's, not a sign-off limit.
- The power goal is met by 0.61 mW (81.39 mW against 82.0, estimate), and
  by 0.46 mW at revision B; no power recovery stage was needed.
- Release 1.0's and 1.1's open items stand: mutant 11, metal fill, and the
  derivative's insertion at ss (3.515 ns, aim 3.5 ns).
