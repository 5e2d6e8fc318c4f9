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
rebuild byte for byte (run r19). The derivative reaches GDS from synthesis
with ``make LEVEL=rdn_compact final`` (run r41): no global-route overflow,
no DRC violation, setup +0.376 ns at ss and hold +0.166 ns at ff on
sign-off's extraction, in 4,991,561 um2 of die. Its sign-off fails on
``electrical``: 104 pins over the 0.5 ns slew limit at ss, most of them on
its clock trunk.

======================  ==============================  =========================================
level                   verdict                         run
======================  ==============================  =========================================
``rdn``                 SIGNOFF PASS, 30 passed         r18, rebuilt identically by r19
``rdn_revb``            SIGNOFF PASS, 31 passed         r18, rebuilt identically by r19
``rdn_compact``         SIGNOFF FAIL, 28 passed         r41: ``electrical`` (slew on the trunk)
``rdn_compact_revb``    not signed off                  r41: ``electrical`` as in revision A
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
- The derivative's mean clock insertion is 3.14 ns at ss, 1.73 at tt and
  1.15 at ff (release 1.0: 5.74, 3.17, 2.10), with 654 clock cells against
  2,138 and 9.9 mW of clock power against 18.9 (run r41; integration notes).
- The own checks take each level's settings: the outline against the
  level's core and area goal, and the outer channels against their setting.
- CI places both outlines side by side and runs ``signoff run --early`` and
  the floorplan check on each.

Open items
----------

- ``rdn_compact`` and ``rdn_compact_revb`` fail ``electrical`` (run r41):
  104 pins over 0.5 ns at ss, on the clock trunk's long branch wires and the
  bank gates' outputs, which the post-route ECO leaves alone.
  ``flow/clock_trunk.tcl`` now puts repeaters on those wires and a buffer
  beside each write clock pin (run r42: 2 trunk pins left over after the
  ECO's setup rounds), and takes the tree's non-default rules off, after
  run r42's ECO slew round stopped with GRT-0183; not yet run to sign-off.
- The own check of the macro clocks fails at ss on run r41 (bank 8 576 ps
  after the register mean, bound 500; read capture of banks 6, 8 and 9 up to
  712 ps before ``clk1``).
- The derivative's hand-off views and the clean-checkout ``make signoff`` of
  all four levels (the release run).
- Release 1.0's open items stand: the release bar for mutants (24 of 30
  with the main testbench alone, bar 26), mutant 11, and metal fill.
