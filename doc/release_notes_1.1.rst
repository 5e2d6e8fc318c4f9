Release notes 1.1
=================

Release 1.1 adds the compact derivative ``rdn_compact``: release 1.0's
block, from the same frozen RTL (commit 6ac4b9e), macros, pins and targets,
in a die of 3,692.42 x 1,351.84 um (4,991,561 um2, at most 5.0 mm2 and 27%
less than 6.84 mm2), with revision B applied by the same ECO as
``rdn_compact_revb``. Release 1.0's two levels are part of it unchanged.

Status
------

Release 1.1 is **not released**. Release 1.0's levels are signed off and
rebuild byte for byte (run r19). The derivative has a floorplan that passes
its global-route judgement except for setup (run r32), and was detail-routed
without DRC violations, but its post-route ECO stopped with GRT-0232 in the
first slew round, so it has not been signed off.

======================  ==============================  =========================================
level                   verdict                         run
======================  ==============================  =========================================
``rdn``                 SIGNOFF PASS, 30 passed         r18, rebuilt identically by r19
``rdn_revb``            SIGNOFF PASS, 31 passed         r18, rebuilt identically by r19
``rdn_compact``         not signed off                  r32, routed; its ECO stopped (GRT-0232)
``rdn_compact_revb``    not built                       none
======================  ==============================  =========================================

What changed
------------

- ``make LEVEL=rdn_compact`` builds the derivative in
  ``build/rdn_compact`` from its own settings file
  (``flow/levels/rdn_compact.mk``). Release 1.0 has none, and no file that
  is hashed into its stages changed, so ``make`` still builds release 1.0's
  databases with the checksums of runs r16 to r19.
- ``make signoff`` runs both outlines side by side, each with its own
  sign-off, own checks and revision B. ``make handoff`` writes the views of
  every level.
- ``make global-route`` judges a floorplan before detailed routing (floorplan
  note of the derivative, global route).
- The derivative keeps logic off the read-edge rows and out of the bus
  channel column and the north outer channel, places the unpacker and its
  gate's enable cone by the west pins, and builds a shorter clock tree with
  the macro branches one gate below the clock input (a balancing target of
  3.23 ns at ss against 5.4 to 5.8 ns with release 1.0's tree).
- The own checks take each level's settings: the outline against the
  level's core and area goal, and the outer channels against their setting.
- CI places both outlines side by side and runs ``signoff run --early`` and
  the floorplan check on each.

Open items
----------

- The derivative's post-route ECO: its first slew round stopped with
  GRT-0232 on run r32, after 863 slew misses on the group B write data that
  the skipped global-route repair would have buffered.
- The derivative's sign-off at both levels, its hand-off views and the
  clean-checkout ``make signoff`` of all four levels (the release run).
- Release 1.0's open items stand: the release bar for mutants (24 of 30
  with the main testbench alone, bar 26), mutant 11, and metal fill.
