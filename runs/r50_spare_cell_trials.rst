Run 50: spare cells in ``rdn`` and the metal-only revision B (release 1.3)
=========================================================================

Release 1.3 gives ``rdn`` spare cells in its base layers and makes revision B
a metal-only ECO on them (floorplan note, spare cells; ECO notes,
metal-only layout). These trials ran ``make`` in trial folders of their own
at eight threads (placement on one), from the sources of the working tree
at the time; none is a clean checkout. Each tree was judged at the tree
stage on parasitics estimated from placement, as in run r46:

- power at the workload by ``scripts/tree_power.tcl`` (typical corner, run
  r49's sign-off activity). Pins that r49 lacked take the activity that
  OpenSTA propagates, which for the spare gates' subtrees is the full clock
  rate, although the gates are closed in function and sign-off's own
  workload sees them stopped. So the figures below set every pin of the
  spare cells and of the buffers below the spare gates to no activity (an
  estimate);
- the own clock check ``scripts/check_clocks.tcl`` at ss, tt and ff;
- the worst setup path at ss and hold path at ff (``scripts/tree_paths.tcl``).

Run r49's tree stage, judged the same way, gives 51.3 mW (clock 12.3,
combinational 13.9, sequential 19.8 mW).

Trials of revision A
--------------------

========  =====================================================  ==========================================
trial     change                                                 result
========  =====================================================  ==========================================
50a       first spares, gates' enables on the group's tie        trunk stopped on a gate without clock
                                                                 arrival (fixed: such taps are skipped);
                                                                 own clock check failed, a spare flop first
                                                                 in a chain; detailed routing stopped with
                                                                 DRT-0206 on stubs of mirrored cells
50b       no spare flop at a chain's end; stubs from the access  tree: clocks pass (worst +273 ps at ss),
          point's own frame                                      setup +0.262 ns, hold +0.198 ns, 51.0 mW;
                                                                 early sign-off: ``constrained`` fails, 24
                                                                 scan inputs behind spare flops
                                                                 unconstrained in both modes
50c       enable from a flop of its own on the root clock        clocks fail at ss (``write_data[22]``
                                                                 +425 ps, bound 300), setup -0.062 ns
50d       enable from the spare flop of the gate's own group;    tree: clocks pass, setup +0.186 ns, hold
          spare gates set no target for the macros               +0.196 ns, 50.8 mW (clock 11.8 mW);
          (``RDN_TRUNK_IGNORE``)                                 routed with no marker, but other nets'
                                                                 wires ran through spare stubs
50e       blockages on met1 and mcon over every stub until the   routed with no marker, and the same wire
          post-route ECO's last round                            still ran through the same stub
50f       stubs and blockages made in the global-route session   routed with no marker, then the router
                                                                 crashed in its first antenna round
50g       each stub on a special net of its own, without the     routed with no marker through the antenna
          cell pin                                               rounds; see below
========  =====================================================  ==========================================

Trial 50a. With every spare gate's enable on its group's tie, no clock
reaches the spare flops in STA, and the trunk's tap balancing stopped on
``can't use empty string as operand of "+"``. The tap and gate means now
skip pins without an arrival. Stitched by location, the flops of the mouth
groups at the west and east edges came first and last in their chains, and
the own clock check stopped on ``no single propagated clock at
spare_mouth0n_sdfxtp_1_0/CLK``; ``flow/stitch.tcl`` now moves the nearest
ordinary flop to each end. Detailed routing ended with ``[ERROR DRT-0206]
checkConnectivity error`` on ``spare_channel4_dlygate4sd3_1_1_X``: the
router keeps access points in the cell's placed orientation, and the stubs
of 48 mirrored cells had been drawn off their pins.

Trial 50b. The tree passed the own clock check at every corner, but
``signoff run --early`` on the placed database failed ``constrained``:
"24 endpoints are unconstrained: u_detail/side_line[18][3]$_SDFF_PP0_/SCD,
...", in the functional and in the shift mode. Each is the scan input
behind a spare flop. OpenSTA takes a gate whose enable is a constant for a
constant clock, even with the test enable high in shift, so the spare flops
launch nothing.

Trial 50c. A flop on the root clock, D tied low, drove each gate's enable.
The spare flops were then timed, but the trunk also took the spare gates'
means as targets for the macros (``spare_gate_mouth2n`` at 4.498 ns), the
line-buffer registers came to 4.670 ns against 4.33 to 4.42 for the other
units, and ``u_linebuf/u_pack_c/write_data[22]`` stood 425 ps after the
register mean at ss.

Trial 50d. Each gate's enable is the Q of the spare flop of its own group,
which the gate clocks and whose D is tied low, so the gate closes at the
first edge in the silicon while STA sees a register. The trunk ignores the
spare gates' means (``RDN_TRUNK_IGNORE = spare_gate_*``). At the tree stage:

======  ===========  ==================  ================  ==========
corner  mean (ns)    control and scan    macro pins (ns)   result
======  ===========  ==================  ================  ==========
ss      4.432        +191 ps             4.305 to 4.620    pass
tt      2.504        +147 ps             2.413 to 2.566    pass
ff      1.705        +125 ps             1.641 to 1.751    pass
======  ===========  ==================  ================  ==========

The 40 spare flops arrive 4.245 to 4.888 ns at ss (reported, not judged).
Setup +0.186 ns at ss, hold +0.196 ns at ff. ``signoff run --early`` on
the placed database now passes (``constrained`` 19 of 19). Power 50.8 mW of standard cells
and macro leakage (clock 11.8, combinational 13.9, sequential 19.8 mW), an
estimate against run r49's 51.3 mW. Global and detailed routing finished
with no marker.

The spare outputs' stubs are special wiring, and the router did not treat
them as obstacles: on 50d's routed database the met1 wire of
``u_linebuf/u_pack_b/net21468`` runs through the stub of
``spare_eco0_buf_4_0/X`` (1,478.60 to 1,481.96 um at y = 463.25 um), which
would short the two nets. Trial 50e puts a blockage on met1 over each pad
and on mcon over each contact before detailed routing, and
``flow/spare_blockages.tcl`` takes them out after the hold round.

Trial 50e. With the blockages in place the router drew the same wire
through the same stub and its blockage, and reported no marker. Its log
showed why: ``Number of snets: 2``. The stub script ran ``pin_access`` at
the start of the detailed-route session, which loaded the design into the
router before the stubs and blockages existed, and ``detailed_route`` then
kept that copy. Trial 50f makes the stubs and blockages at the end of the
global-route session (``POST_GLOBAL_ROUTE_TCL``, after release 1.0's
antenna repair), so the detailed-route session reads them with the
database: ``Number of snets: 875``.

Trial 50f. The detailed router reached no marker in 7 minutes, and
release 1.0's antenna rounds (38 violations, 185 diodes) then made it read
the design again, where it stopped with ``Signal 11 received`` in
``drt::frRegionQuery::Impl::add(drt::frInstTerm*, ...)`` from
``drt::io::Parser::updateDesign()``. The stubs were special nets that also
held the spare's output pin. Trial 50g leaves the pin on its one-pin
regular net and puts the stub's shapes on a special net of their own
(``<net>_stub``). Its detailed routing ended with no marker after the same
antenna round, and the wire of ``u_linebuf/u_pack_b/net21468`` now leaves
its pin upward instead of crossing the stub. Global routing of 50g used
16.45% of the derated resources with no overflow (run r48: 16.1%), and
detailed routing ended with no marker.

Metal-only revision B on trials 50d and 50e
-------------------------------------------

``flow/eco_metal.tcl`` found the 5 changed endpoints, mapped the 30 patch
gates onto 30 spares (13 ``nand2_2``, 6 ``nor2_2``, 2 ``inv_2``, 6
``a21oi_2``, 2 ``o21ai_2``, 1 ``mux2_1``) and took 13 spare buffers for the
taps (1 ``buf_2``, 6 ``buf_4``, 5 ``buf_8``, 1 ``buf_16``); the far tap's
``buf_2`` and ``buf_16`` stand 18.6 and 14.9 um from the tap point at the
north mouth of the bus channel. It disconnected 27 crossbar gates and left
78 nets to route.

===========================================  ====================================
routing of the 78 nets                       router markers after 64 iterations
===========================================  ====================================
mcon blockage over each pin, with a hole at  228 (147 cut shorts, 78 cut
its own contact                              spacings with the blockages)
the same, every hole cut from every          about 100; the router took other
blockage                                     access points on the pins
each contact a met1 block pin of its net,    1, a short with the wire that runs
the contact put back in the splice           through the stub above (on 50d's and
                                             on 50e's database)
===========================================  ====================================

A pin can have more than one contact, and the router keeps its own access
points whatever blockage stands on them, so blockages alone do not hold the
contacts. With the contact replaced by a block pin on met1 for the
scratch session, the router reaches exactly that spot, and the splice adds
the contact (``L1M1_PR_MR``) and the pin back to the copied wire.

Metal-only revision B on trial 50g's routed database
----------------------------------------------------

Trial 50g's ``routed.odb``, with the stub blockages taken out by
``flow/spare_blockages.tcl``, served as revision A (the post-route ECO
rounds of revision A were still running). The three sessions ran by hand
with the scripts that ``eco/layout.mk`` calls:

- ``flow/eco_metal.tcl``: 5 changed endpoints; 30 patch gates mapped onto
  30 spares and proved; 13 tap buffers; a spare diode beside the far tap's
  receiving ``buf_8`` (``spare_channel2_diode_2_0``, 10.1 um away); 7 spare
  ``buf_4`` driving mapped nets of two or more loads over 30 um; 27
  crossbar gates disconnected with their inputs on a spare tie and their
  outputs on stubs. 51 spares used, 87 nets to route.
- ``flow/eco_metal_route.tcl``: 557 revision A contacts on 532 pins kept as
  met1 block pins, no router marker, 87 wires copied, and the check of the
  result passed: 53,543 held nets unchanged, no cell or port changed, and
  no shape added or removed on li1, mcon, via4 or met5.
- ``flow/eco_metal_finish.tcl``: no antenna violation on the routed nets,
  no pin of them over 0.5 ns of slew at ss, and the changed endpoints meet
  setup by 3.829 ns at ss and hold by 0.986 ns at ff (platform extraction).

Shapes that the ECO wrote, from ``shapes.rpt`` (counted against the base
database over all changed nets together, so a contact that passes from one
net to another on the same spot counts as unchanged):

=======  =====  =======
layer    added  removed
=======  =====  =======
li1      0      0
mcon     0      0
met1     1,416  918
via      374    267
met2     760    586
via2     66     70
met3     132    154
via3     8      16
met4     18     26
via4     0      0
met5     0      0
=======  =====  =======

Before this run, the same sessions failed in ways that decided the scripts:
a copy of the routed wires left every changed net open, because the router
marks no pin in a wire that ends on a block pin (the contacts are now
added for every block pin of the net); the held-layer count took a contact
that changed nets on the same spot for one removed and one added (it now
counts shapes over all changed nets together); a pin with two revision A
contacts kept only one (each contact is now a block pin of its own); two
mapped nets of four spare loads each reached 0.67 and 0.71 ns of slew and
one of two loads 0.52 ns (the drive buffers above); and the far tap's long
wire broke the antenna rule at its receiving buffer (the diode above). The
last two stopped the finishing session, which is how its slew and antenna
checks were seen to fail: ``Error: eco_metal_finish.tcl, 119 10 pins of
routed nets over 0.5 ns of slew`` and ``Error: eco_metal_finish.tcl, 113 1
routed nets break the antenna rule``. Its check of the changed endpoints'
slack has not been seen to fail.

Revision A of trial 50g, final
------------------------------

Trial 50g's post-route ECO rounds finished at 22:19 (8 threads), and
``flow/spare_blockages.tcl`` took out the 1,746 stub blockages after the
hold round. On sign-off's extraction the second setup round ended at +0.436
ns at ss and the hold round at +0.108 ns at ff (the rounds' own reports;
release 1.2's sign-off: +0.405 and +0.162 ns). The own clock check on the
final database, one corner a session:

======  ===========  ==================  ================  ======
corner  mean (ns)    control and scan    macro pins (ns)   result
======  ===========  ==================  ================  ======
ss      4.229        -199 ps             3.919 to 4.408    pass
tt      2.379        -98 ps              2.198 to 2.483    pass
ff      1.620        -64 ps              1.498 to 1.691    pass
======  ===========  ==================  ================  ======

The 40 spare flops all have a clock in STA. The mean insertion at ss is
4.229 ns (release 1.2: 4.422 ns; the plan's aim about 4.0 ns).

Metal-only revision B on trial 50g's final database
---------------------------------------------------

``make revb-layout`` in the trial folder ran the metal-only ECO on trial
50g's ``final.odb`` and streamed its GDS: 5 changed endpoints, 51 spares
used (30 mapped gates, 13 tap buffers, 7 drive buffers, 1 diode), 27
crossbar gates disconnected, 87 nets rerouted with no router marker; the
ECO's own check found 53,649 held nets and every held layer unchanged; no
antenna violation; the changed endpoints meet setup by 3.795 ns at ss and
hold by 0.991 ns at ff; no pin of a rerouted net over 0.5 ns of slew.
Shapes that it wrote:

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

``make revb-eco-cells`` (``--metal-only``): PASS, cells added 0, removed 0,
resized 0, moved 0; 91 cells with changed connections, 61 in the ECO region
and 30 in the channels, none outside. ``signoff run signoff/rdn_revb.toml
--only frozen,goals`` on the trial's databases: ``PASS frozen 11 of 11
items passed``, with ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 3,141 (the
ECO's own check counts 87 rerouted nets and every other net unchanged; the
difference is not yet explained). ``goals`` failed in that partial run only
because ``--only`` left out the checks that measure its other figures.

Not run or not judged
---------------------

- A whole sign-off of trial 50g's revision A and revision B (only
  ``frozen`` of revision B ran), and the own checks other than the clock
  check and the channel check (scan shift, outline, pins, latency, IR, bus
  clock), have not run.
- The spare clock gates do not stay where they were made: between the
  placed database and the tree stage of trial 50d, ``spare_gate_mouth1s``
  went from (738.3, 443.4) to (414.9, 859.5) um, into the band, and three
  of the other four moved as well (the ECO region's gate stayed in the
  region). The unpacker's gate, which ``RDN_TRUNK_KEEP`` also names, moved
  from (1,346.9, 1,278.4) to (744.3, 1,229.4) um. ``clock_tree_synthesis``
  moves them: run alone on 50d's placed database with the flow's tree
  arguments, it took ``spare_gate_mouth1s`` to (421.1, 858.1) um and the
  unpacker's gate to (745.5, 1,226.7) um, and with the spare gates set FIRM
  before it, ``spare_gate_mouth1s`` stayed at (738.3, 443.4) um.
  ``flow/spare_gates.tcl`` (the level's ``PRE_CTS_TCL``) now does that; no
  whole trial has run with it. A used spare flop behind a gate in the band
  would otherwise need that gate's enable rewired outside the ECO area
  (design review M4).
