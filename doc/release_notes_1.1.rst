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
rebuild byte for byte (runs r19 and r44). Run r44, one ``make signoff`` of
all four levels on a fresh clone of commit 07adaa5, passed ``rdn`` and
``rdn_revb`` again and built the derivative to GDS with no global-route
overflow, no DRC violation and no slew miss: setup +0.207 ns at ss and hold
+0.170 ns at ff on sign-off's extraction, in 4,991,561 um2 of die. Its
sign-off failed on ``record`` alone (a figure that the new clock trunk
moved, since recorded), and its own clock check failed at ss on the reset
synchronizer (+441 ps, bound 300), whose cause commit 0b6c0f2 removes. The
run stopped when the disk filled up, during the derivative's revision B
layout.

======================  ====================================  =========================================
level                   verdict                               run
======================  ====================================  =========================================
``rdn``                 SIGNOFF PASS, 30 passed               r18, rebuilt identically by r19 and r44
``rdn_revb``            SIGNOFF PASS, 31 passed               r18, rebuilt identically by r19 and r44
``rdn_compact``         SIGNOFF FAIL, 29 passed (``record``)  r44; with ``--record``: SIGNOFF PASS
``rdn_compact_revb``    not reached                           r44 stopped in its layout; rerun: antenna
======================  ====================================  =========================================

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
- The derivative's clock trunk puts the line-buffer gate at the middle of
  the bank gates' span, brings the five bank columns to one arrival by
  chains ahead of their buffers, and gives every macro clock pin a buffer
  beside its gate and one beside the pin (run r44: macro clock pins within
  -163 to +211 ps of the register mean at ss, against up to +877 ps in run
  r43).
- The derivative's post-route ECO has a finishing round
  (``flow/eco_finish.tcl``, twice between the slew and hold rounds) that
  splits what is left over the slew limit, clock nets included; release
  1.0's ECO leaves clock nets alone.
- The derivative's mean clock insertion is 3.52 ns at ss, 1.95 at tt and
  1.29 at ff in run r44 (run r43: 3.48, 1.92, 1.27; release 1.0: 5.74,
  3.17, 2.10), with 10.2 mW of clock power against 18.9 (integration notes).
- The own checks take each level's settings: the outline against the
  level's core and area goal, and the outer channels against their setting.
- CI places both outlines side by side and runs ``signoff run --early`` and
  the floorplan check on each.

Open items
----------

- The derivative's own clock check failed at ss in run r44 (reset
  synchronizer 441 ps after the register mean, bound 300). Commit 0b6c0f2
  changes the ECO's finishing round so that it buffers only the far loads
  of a clock net; on run r44's last slew database that passed the check at
  every corner (worst -285 ps at ss) with no slew miss, but no whole run
  has used it yet.
- ``record``: runs/signoff.csv holds run r44's figures for ``rdn_compact``
  (recorded with ``--record``) and run r43's for ``rdn_compact_revb``; the
  next clean run must stay within 2% of them.
- ``rdn_compact_revb``: on run r44's databases the revision B ECO's antenna
  session stopped with one violation left on ``u_linebuf/u_xbar/_0369_``:
  the gate is a revision A buffer in the band, and revision B's diodes
  must stand in the channels, about 220 um away. Revision B has no layout
  on the current derivative yet (run r43's database needed one diode).
- The clean-checkout ``make signoff`` of all four levels (the release run)
  has not passed: run r44 stopped on a full disk. Hand-off views and release
  runs of the derivative follow it.
- The derivative's mean insertion at ss, 3.52 ns in run r44, is 0.02 ns over
  the aim of 3.5 ns.
- Release 1.0's open items stand: the release bar for mutants (24 of 30
  with the main testbench alone, bar 26), mutant 11, and metal fill.
