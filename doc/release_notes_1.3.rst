Release notes 1.3
=================

Release 1.3 prepares ``rdn`` for a metal respin. Revision A gets spare cells
in its base layers, and revision B becomes a metal-only ECO on revision A's
final database: every cell, place, fill cell, the clock tree, the power grid
and the pins stay the same, and only met1 to met4 and the vias between them
change. The RTL stays frozen at 6ac4b9e, revision B's RTL and test patches
are unchanged, and ``rdn``'s power goal of at most 82.0 mW binds both
revisions. The compact derivative is released as in 1.1.

Each release is rebuilt from its own commit: release 1.0 from 4c02559,
release 1.1 from 64a29e7, release 1.2 from 63e7c30.

Status
------

Release 1.3 is not released. Its flow is complete, and the trials of run
r50 (runs/r50_spare_cell_trials.rst) built revision A with spares to a
routed database with no router marker and ran the metal-only revision B on
it (51 spares used, 87 nets rerouted, held layers unchanged, no antenna
violation, changed endpoints +3.795 ns setup at ss and +0.991 ns hold at
ff, sign-off's ``frozen`` passing on trial 50g's final database). Neither sign-off nor a clean ``make signoff`` of release 1.3 has run
yet, so no level of 1.3 is signed off; releases 1.2 (``rdn``, ``rdn_revb``)
and 1.1 (the derivative) stand. In trial 50d the derivative's clock-stage
database came out equal to run r45's (``4_cts.odb`` e182680b) with the
scripts of this release.

What changed
------------

- Spare cells (floorplan note, spare cells). ``flow/spares.tcl`` makes 40
  groups, 1,038 cells in all: 2 in the ECO region, 9 in the channel beside
  banks 3 and 5, one at the band-edge mouth of every other channel with two
  ``buf_16``, and a 6 x 3 grid over the band. Each group has its own tie,
  every input on it and every output on a one-pin net.
  ``flow/spare_stubs.tcl`` draws each output's contact and a met1 pad
  before detailed routing, and blockages keep the router off them until the
  post-route ECO's last round (``flow/spare_blockages.tcl``).
- Spare flops are stitched like every other flop, never at a chain's end.
  Their five gates keep their places in the trunk and set no target for the
  macros. Each gate's enable is the Q of a spare flop of its own group, D
  tied low, so the gate closes at the first clock edge.
- Revision B of ``rdn`` is a metal-only ECO (ECO notes, metal-only layout):
  the patch is mapped onto the spare types and proved
  (``eco/spare_map.py``), the spares and the disconnected decode keep their
  revision A contacts, and only the changed nets are routed, with every
  other net held. ``signoff/rdn_revb.toml`` keeps ``base_layers``,
  ``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
  ``outline``, holds li1, mcon, via4 and met5, and allows no cell added,
  removed, resized or moved.
- The hand-off views carry arcs for the AXI4-Lite ports, timed against
  ``clk`` with the two cycles of ``axil_clk`` (integration notes, register
  bus); ``make targets`` proves that every bus register is on ``axil_clk``
  alone.

Masks that revision B changes
-----------------------------

From the ECO's own record of the shapes that it wrote (``shapes.rpt`` of
``flow/eco_metal_route.tcl``), for ``make revb-layout`` on the final
database of trial 50g of run r50: revision B changes the masks of met1,
via, met2, via2, met3, via3 and met4, and leaves li1, mcon, via4 and met5 as
revision A has them, with every cell, fill cell and port in place.
Sign-off's ``frozen`` passed on that pair (11 of 11 items, no cell added,
removed, resized or moved). These are the figures of a trial; the release
run must confirm them.

=======  =====  =======
layer    added  removed
=======  =====  =======
li1      0      0
mcon     0      0
met1     1,384  933
via      370    281
met2     752    600
via2     64     70
met3     127    155
via3     9      16
met4     18     26
via4     0      0
met5     0      0
=======  =====  =======
