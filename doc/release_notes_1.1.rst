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
rebuild byte for byte (run r19). The derivative reaches GDS with ``make
LEVEL=rdn_compact final`` (runs r41 and r43): no global-route overflow, no
DRC violation, setup +0.245 ns at ss and hold +0.170 ns at ff on sign-off's
extraction in run r43, in 4,991,561 um2 of die. Its sign-off fails on
``electrical``: 39 pins over the 0.5 ns slew limit at ss in run r43 (104
in run r41), most of them on clock nets.

======================  ==============================  =========================================
level                   verdict                         run
======================  ==============================  =========================================
``rdn``                 SIGNOFF PASS, 30 passed         r18, rebuilt identically by r19
``rdn_revb``            SIGNOFF PASS, 31 passed         r18, rebuilt identically by r19
``rdn_compact``         SIGNOFF FAIL, 28 passed         r43: ``electrical`` (39 slew misses)
``rdn_compact_revb``    SIGNOFF FAIL, 29 passed         r43: ``electrical`` as in revision A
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
- The derivative runs the global-route step's repairs after the step, with
  congestion allowed in their incremental routes (``flow/grt_repair.tcl``),
  because the step's own antenna repair left g-cells over capacity at the
  read edges on which every later incremental route stopped (runs r33 to
  r40). Its post-route ECO then needs two small slew rounds (23 and 5 nets).
- The derivative's mean clock insertion is 3.48 ns at ss, 1.92 at tt and
  1.27 at ff in run r43 (run r41: 3.14, 1.73, 1.15; release 1.0: 5.74,
  3.17, 2.10), with 10.2 mW of clock power against 18.9 (integration notes).
- The own checks take each level's settings: the outline against the
  level's core and area goal, and the outer channels against their setting.
- CI places both outlines side by side and runs ``signoff run --early`` and
  the floorplan check on each.

Open items
----------

- ``rdn_compact`` fails ``electrical`` (run r43): 39 pins over 0.5 ns at ss,
  one data net at 1.064 ns and clock nets at 0.53 to 0.65 ns (two bank
  gates' outputs, bank 6's write clock chain, a balancing buffer's net with
  22 antenna diodes), which the post-route ECO leaves alone. Run r41 had 104
  before the trunk got repeaters; run r42 with them stopped in its ECO with
  GRT-0183 until the tree's non-default rules were taken off (run r43).
  ``rdn_compact_revb`` fails the same check (run r43; 46 cells added, none
  moved, all in the channels).
- The own check of the macro clocks fails at ss: banks 6, 8 and 9 716 to
  877 ps after the register mean in run r43 (bound 500; run r41: bank 8
  576 ps). The trunk balances the banks as one group, not column by column.
- The derivative's hand-off views and the clean-checkout ``make signoff`` of
  all four levels (the release run).
- Release 1.0's open items stand: the release bar for mutants (24 of 30
  with the main testbench alone, bar 26), mutant 11, and metal fill.
