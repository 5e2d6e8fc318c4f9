Release notes 1.1
=================

Release 1.1 adds the compact derivative ``rdn_compact``: release 1.0's
block, from the same frozen RTL (commit 6ac4b9e), macros, pins and targets,
in a die of 3,692.42 x 1,351.84 um (4,991,561 um2, at most 5.0 mm2 and 27%
less than 6.84 mm2), with revision B applied by the same ECO as
``rdn_compact_revb``. Release 1.0's two levels are part of it unchanged.

Status
------

All four levels of release 1.1 are signed off by one ``make signoff`` on a
fresh clone of commit 64a29e7 with ``build/`` on an empty folder (run r45,
runs/r45_clean_checkout_four_levels.rst, 3 h 19 min with the two outlines
side by side), and every own check of each level passed. Release 1.0's
databases came out byte for byte as in runs r16 to r19 and r44.

======================  =======================  ========================================
level                   verdict                  figures (run r45)
======================  =======================  ========================================
``rdn``                 SIGNOFF PASS, 30 passed  as run r18: setup +0.412 ns, hold +0.131 ns
``rdn_revb``            SIGNOFF PASS, 31 passed  as run r18: 43 cells added, 0 moved
``rdn_compact``         SIGNOFF PASS, 30 passed  4,991,561 um2, 67.5%; setup +0.349 ns,
                                                 hold +0.144 ns
``rdn_compact_revb``    SIGNOFF PASS, 31 passed  46 cells added (47 with the antenna
                                                 diode), 0 moved; setup +0.338 ns,
                                                 hold +0.144 ns
======================  =======================  ========================================

Release 1.1 is commit 64a29e7, with the records of its runs in later
commits. ``make handoff`` in run r45's checkout wrote the views of all four
levels (runs/handoff_r45.rst). ``signoff run --release`` on run r45's
databases (runs/release_r45.rst) passed every check but ``mutants`` at all
four levels: the main testbench alone catches 24 of 30 mutants, under the
bar of 26, as in release 1.0. The testbench is locked for this release, so
that bar stays open.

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
  1.0's ECO leaves clock nets alone. On a clock net it buffers only the
  group of slow loads farthest from the driver (commit 0b6c0f2), which
  keeps the reset synchronizer within the own clock check's bound.
- The derivative's revision B runs two finishing scripts between the ECO
  and its antenna session (``RDN_REVB_FINISH_TCL``, eco/README.rst): a
  ``buf_16`` halfway along a revision B net over 0.45 ns at ss on sign-off's
  parasitics (the unpacker's 1,470 um tap chain, 0.590 ns), and a layer hop
  that lifts the part of a rerouted net that reaches a gate in the band on
  met1 and met2 to met3 and met4, where no revision B diode may stand
  (``u_linebuf/u_xbar/_0369_``, met2 side area 708 against 400).
- The derivative's mean clock insertion is 3.515 ns at ss, 1.946 at tt
  and 1.288 at ff in run r45 (release 1.0: 5.74, 3.17, 2.10), with 10.2 mW
  of clock power against 18.9 (integration notes).
- The own checks take each level's settings: the outline against the
  level's core and area goal, and the outer channels against their setting.
- CI places both outlines side by side and runs ``signoff run --early`` and
  the floorplan check on each.

Open items
----------

- The derivative's mean insertion at ss, 3.515 ns in run r45, is 15 ps over
  the aim of 3.5 ns; the column chains and the two buffers per macro clock
  pin add the stages (run r41's tree reached 3.14 ns with 104 slew misses).
- ``signoff run --release`` fails ``mutants`` at every level (24 of 30
  with the main testbench alone, bar 26; runs/release_r45.rst).
- Release 1.0's open items stand: mutant 11, and metal fill.
