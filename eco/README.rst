Revision B
==========

Revision B changes one thing in the function: at the last plane row of a
frame, the newer vertical tap of level 2 reads the row mirrored about the
frame edge instead of repeating the edge row. The specification gives the
rule in its Transform section (vertical edge, ``n -> 2L + 2 - n``) and the
rows that group B still holds in its Line buffers section. Revision A stays
as it is in ``rtl/``, ``tb/`` and ``tests/``, and revision B is built from a
patched copy of them.

Bank decode
-----------

Level 2 produces row q = t - 6 at row time t, and its newer tap is row
n = t - 2. In flush line f (row time t = H - 1 + f) that row is past the
frame from f = 3 on, and group B is read a second time for the substitute
row. A row r of group B sits in bank 2 + r mod 4.

=====  ======  ======  ======  ============  ============  ===============
f      t       q       n       revision A    revision B    bank, B
=====  ======  ======  ======  ============  ============  ===============
3      H + 2   H - 4   H       H - 2 (t-4)   H - 2 (t-4)   2 + t mod 4
4      H + 3   H - 3   H + 1   H - 1 (t-4)   H - 1 (t-4)   2 + t mod 4
5      H + 4   H - 2   H + 2   H - 2 (t-6)   H - 4 (t-8)   2 + t mod 4
6      H + 5   H - 1   H + 3   H - 1 (t-6)   H - 3 (t-8)   2 + t mod 4
=====  ======  ======  ======  ============  ============  ===============

Revision A adds 2 to the bank in lines 5 and 6, because t - 6 is two banks
on from t. In revision B every substitute row is congruent to t modulo 4,
so the addition goes, both in the decode of the current line
(``substitute_row``) and in the read of group 0 of the next line at the end
of each line (``substitute_row_next``). Rows H - 4 to H - 1 are still in
group B at row times H + 4 and H + 5 because no group is written in flush
lines 3 to 6. The patch ``revb_rtl.patch`` changes those two assignments in
``rdn_bank_xbar`` and its comment, and nothing else.

In lines 5 and 6 revision B reads two banks of group B in the same clock,
one for the older tap and one for the substitute, at the same address.
Revision A reads one bank there.

Bench
-----

Every bench case except ``identity`` has different expected output in its
last two rows under revision B, so the whole case set is generated again for
revision B in the copy. ``revb_tests.patch`` gives ``model/gen_cases.py`` a
``--revision`` option, which sets the revision of every case other than
``edges_a`` and ``edges_b``, and puts ``+case=edges_b`` in place of
``+case=edges_a`` in the run list of ``design.json``. The testbench itself
is not changed. It already reads the cases from ``tests/cases`` or from the
folder given by ``+cases=``.

=========================  ===================================================
file                       contents
=========================  ===================================================
``revb_rtl.patch``         the RTL change, for ``patch -p1`` on the checkout
``revb_tests.patch``       the run list and the case generator's revision
``revb_design.py``         writes a design JSON whose paths lead into the copy
``revb.mk``                make targets, included by the top Makefile
``layout.mk``              the layout ECO on the routed revision A database
                           (``flow/eco_revb.tcl``, ``flow/eco_antenna.tcl``
                           and ``flow/eco_common.tcl``), its GDS and the
                           channel check
``spare_map.py``           maps an exported patch onto the spare cell types
                           and proves it (see Spare map below)
=========================  ===================================================

Make targets
------------

``revb.mk`` uses ``ROOT``, ``BUILD``, ``STAMPS``, ``hash_inputs``, ``FORCE``
and ``PYTHON`` of the top Makefile and ``BENCH_PERIOD`` of ``tb/bench.mk``.
The copy is made again only when the content of a source or patch changes.

================  ==========================================================
target            what it does
================  ==========================================================
``revb-src``      copies ``rtl/``, ``tb/``, ``tests/``, ``model/``,
                  ``design.json`` and the specification into
                  ``$(BUILD)/revb/src``, applies both patches without fuzz,
                  generates the revision B cases and writes
                  ``$(BUILD)/revb/design.json``
``revb-bench``    runs every bench run of the patched ``design.json`` on the
                  copy
``revb-edges``    after ``revb-bench``, runs ``edges_b`` on revision A and
                  ``edges_a`` on revision B, and fails unless both fail on
                  output data
================  ==========================================================

``layout.mk`` adds ``revb-synth``, ``revb-layout`` and ``revb-eco-cells``,
and the top Makefile adds ``revb-scan-shift`` and ``revb-signoff-run``.
``revb-layout`` reads ``$(BUILD)/final.odb`` and runs no stage of revision
A.

Sign-off resolves the paths of a design JSON, and runs the bench, from the
project root. The copy's own ``design.json`` therefore compiles the
checkout's revision A RTL when it is named from the checkout.
``$(BUILD)/revb/design.json`` holds the same design with every path
relative to the checkout and ``+cases=`` added to every run, so a
configuration with ``design`` set to it runs from the checkout and keeps
the lock check.

Layout
------

The ECO works on the routed revision A database in two OpenROAD sessions.
The first (``flow/eco_revb.tcl``) simulates both netlists on the same 4,096
random patterns and takes every register or macro input whose value differs
as a changed endpoint. Each changed endpoint is cut from its old cone and
driven by its revision B cone, whose gates are copied into the
``eco_decode`` region unless revision A already has the net (see Reuse
below). Gates of the old cones in ``u_linebuf/u_xbar`` that nothing reads
any more are removed. A dead cell outside the crossbar stays in place with
its output open, because the frozen layout may change only the crossbar.
On run r10's database this keeps the revision A buffer ``wire26552`` and the
crossbar gates that feed it. The new cells are legalized with every other
cell locked (a cell that lands outside the region and the channels is put
back deeper into the nearest one and legalized again, up to four times;
on run r54's derivative ten taps met at one channel mouth and four of
their buffers were spread into the logic band) and sized by their placed
loads, the nets whose pins changed
are routed again, and the session fails unless the changed endpoints meet
setup and hold at both corners. The second session
(``flow/eco_antenna.tcl``) repairs antennas. Fill goes back at the end of
each session.

Reuse. A net of the revision B cone is taken from revision A when revision
A has a net of the same name and value, or a net with the same sources (at
most six) and the same value. With six sources or fewer, the patterns
contain every combination of them many times, so equal values mean equal
functions. Of several such nets the one whose driver is nearest the region
is used, and a register, port or reused net is read at the buffer of its
revision A repeater chain that lies nearest the region. Hold delay cells
are skipped, because they drive less than the register. On run r10's
database ten nets come from revision A, eight of them in the crossbar, so
30 gates are copied instead of 51. The ``line_row`` and ``line_flush`` bits
then reach the region through the repeaters that revision A already runs
down the band, and no copied gate loads an unpacker flop.

A net whose driver is a gate of drive 1 more than 100 um from the region
is not reused: its gate is copied, and the copy's inputs go through the
same rules. On run r52's database the cone reused ``_033_``, the output of
a ``nand2_1`` in the band about 225 um from the nearest channel point, and
the tap's branch gave 0.715 ns of slew at ss at that gate's pins (sign-off
``electrical``, limit 0.5). With the gate and the two gates before it
copied, the trial on the same database tapped the ``sdfxtp_2`` of
``u_unpack/line_row[4]`` instead, and sign-off read 0.528 ns there: the
branch from the band to the channel is too long for that flop. Revision A's
finishing round therefore gives the row counter ``u_unpack/line_row``, which
the revision B decode reads, the drive-4 flop (``RDN_REVB_SOURCE_REGISTERS``
in the level settings); on the same parasitics ``sdfxtp_4`` gave 0.323 ns.

Taps. A copied gate on a far revision A net hangs a long branch on its
driver. On run r07's database such a branch loaded the ``sdfxtp_1`` of
``line_row[9]`` with 168 fF and missed setup at ss by 1.29 ns, and with
taps at the foot of the bus channel's north half, run r10's database had
0.92 ns of slew at that flop. The new loads of a revision A net therefore
go behind buffers of their own. A driver is near when it lies within
100 um of the region.

=======================================  ===================================
driver of the revision A net             buffers for the new loads
=======================================  ===================================
near, with two or more new loads         ``buf_4`` in the region, at the
                                         point nearest the driver
far, nearer the region than a channel    ``buf_8`` in the region
far, nearer another channel              ``buf_2`` at the channel's nearest
                                         point, a ``buf_16`` beside it, and
                                         a ``buf_8`` in the region
=======================================  ===================================

The channel point is the one nearest the net's driver or any of its
revision A loads, whichever is nearer, since the branch leaves the net at
that pin.

The near buffers come from run r10's database, where five copied loads on
the ``nor4_4`` of ``u_linebuf/u_pack_b/_1730_`` gave 1.02 ns of slew at ss.
The small ``buf_2`` keeps the branch load on a far driver low, and the
``buf_16`` drives the wire of about 950 um down the band. The receiving
``buf_8`` has the larger gate that keeps that wire within the antenna rule,
which the copied gates alone broke on met4 by up to 1.8 times.

Drive strength. The copied gates have the sizes that synthesis chose for
revision B on its own. After legalization the session estimates the placed
wires (``estimate_parasitics -placement``) and gives every new cell whose
output slew at ss is over 0.3 ns the next drive strength of its kind, then
legalizes again, for at most four passes. The 0.2 ns left under the limit
covers routing detours and sign-off's own extraction.

Antennas. ``repair_antennas`` places no diode here, because it names its
diodes ``ANTENNA_<n>`` from 0 in every session. On run r07's database it
crashed on a name that the flow had already used (signal 11 in
``setDiodeLoc``), and with the flow's diodes renamed aside the detailed
router then stopped with ``DRT-1231`` on one of them. The antenna session
runs its jumper repair (``-jumper_only``) in the first two rounds, and
after that puts its own ``sky130_fd_sc_hd__diode_2`` (``eco_diode_<n>``)
beside every gate that ``check_antennas`` reports, legalizes it, destroys
the net's wires and routes again, for at most
``MAX_REPAIR_ANTENNAS_ITER_DRT`` rounds. It fails if violations remain or if
a diode lands outside the channels.

The detailed router also moves parts of nets that the ECO never touched,
such as the clock leaf nets of the bank gates of banks 5 to 7, which then
lose the met4 hop that kept them within the rule. Their gates lie outside
the channels, so the diode goes to the nearest point of a channel and the
net is routed again. Every detailed route of the ECO runs through
``eco_detailed_route``, which destroys the wires of the nets that a
``DRT-1231`` names and routes again, twice at most.

Finishing scripts. A level may name scripts (``RDN_REVB_FINISH_TCL``) that
run in turn on the ECO's results before its antenna session. The
derivative names two, and from release 1.2 on ``rdn`` names the same two
(``flow/levels/rdn.mk``); release 1.0 named none. Each does nothing where it
finds nothing to mend: on the ``rdn`` of runs r47 and r49 (release 1.2)
the repeater script found no net over its bound and the layer hop no
violation.

- ``flow/eco_revb_repeat.tcl``, repeaters. On the derivative the unpacker
  stands by the west pins, so the tap chain of ``u_unpack/_330_`` runs about
  1,470 um from the west column channel to the ECO region, and on revision
  B of run r44's derivative sign-off read 0.580 ns of slew at ss at
  ``u_unpack/eco_330_receive/A`` (limit 0.5), its only electrical miss. The
  script reads every net that a new cell drives (a cell that revision A's
  database lacks) on the platform's extraction at ss, and puts the slow
  loads of a net over 0.38 ns behind a ``buf_16`` halfway between driver
  and loads, at the nearest point of the channels or the ECO region, for at
  most three passes. That extraction read the pin at 0.467 ns, 0.81 times
  sign-off's figure, so 0.38 ns stands for about 0.47 ns at sign-off.
- ``flow/eco_antenna_hop.tcl``, layer hop. On run r44's derivative the
  ECO's new route of the revision A net ``u_linebuf/u_xbar/_0369_`` climbed
  about 230 um up the band on met1 and met2 to the revision A buffer
  ``place13855`` and broke the met2 side-area rule at its input (708
  against 400). The gate lies in the band, so its diodes went to a channel
  point about 220 um away; neither they nor two jumper rounds cleared it,
  and the antenna session stopped after five rounds. For every violation at
  a gate outside the channels and the ECO region, on met1 or met2, the
  script takes the part of the net's global-route guides that reaches the
  gate on met2 and below, moves it up two layers (met1 to met3, met2 to
  met4) with a via stack on each pin's cell, destroys the net's wires and
  routes the net again. The gate then meets the long wire on met4 only,
  where the driver's diffusion is joined too. It adds and moves no cell,
  fails if a violation outside the channels is left or is on another
  layer, and leaves the rest to the antenna session. On revision B of r44's
  derivative it lifted 19 guides of ``_0369_``; the net came back on met3
  and met4 with no violation, and the antenna session had only the tap net
  ``net18411`` left, whose gate stands in a channel (one diode, third
  round).

The flow's diodes on the old input net of a changed endpoint are moved to
its new net, because they stand beside the endpoint and removing them would
change a cell outside the crossbar.

On run r08's database, ``make revb-layout`` took 17 minutes with four
threads. Sign-off ran on its result (``signoff run signoff/rdn_revb.toml``),
and the figures of revision A are those of run r08's own sign-off.

==================================  ==================  ==================
figure                              before              revision B, r08
==================================  ==================  ==================
cells added                         68 (r07)            78
cells moved, removed                                    0, 27
cells outside the channels          2 diodes (r07)      none
nets routed again                                       115
antenna session                     stopped, DRT-1231   1 round, 1 diode
                                    (r08)
changed endpoints, setup at ss      -1.29 ns (r07)      +3.21 ns
changed endpoints, hold at ff                           +0.55 ns
worst setup, sign-off (ss, func)    +0.253 ns (rev. A)  +0.245 ns
worst hold, sign-off (ff)           +0.138 ns (rev. A)  +0.139 ns
==================================  ==================  ==================

The 78 cells are 51 copied gates, 13 buffers at the bus channel's north
foot, 13 receiving buffers in the region and one diode. The endpoint
figures are the ECO session's own, on the platform's extraction. The only
antenna violation after the first route was on the clock leaf net of bank
6's gate (met3 side area 1,287 against 400). Its diode went to the channel
between columns 3 and 4, beside the west end of that net's met3 trunk, and
the check was clean after that one round.

Sign-off of this layout passed equiv, rtl, frozen, goals, antenna, drc, lvs
and all 36 timing items of slack. Clocks is open with revision A's own
figure (294 ps clock-pin slew at tt on 14 pins), and record has no row for
revision B yet. Electrical is open too, but not only with revision A's
misses. At ss, 186 pins are over the 0.5 ns slew limit against 141 in
revision A's run r08, and 38 of them are in the crossbar or on the ECO's
buffers. Among them are the copied gates that drive several loads
(``eco_589`` at 0.76 ns), the receiving buffers (up to 0.54 ns at the end of
their 950 um wire), the ``line_row[9]`` flop with its branch to the tap
(0.88 ns), and a revision A net beside the region that took five copied
loads (1.05 ns at ``u_linebuf/u_xbar/place15918/A``). These are not repaired
yet.

On run r10's database, whose tree and placement are new, the antenna
session with diodes alone did not converge. In every round the detailed
router moved the clock leaf net of the bank 5 and 7 gates, which the ECO
does not touch, and broke the antenna rule at those gates, which lie
outside the channels, and diodes at the nearest channel point did not
bring the net under the rule (five rounds, eight diodes). The session now
runs ``repair_antennas -jumper_only`` in its first two rounds, which adds
no cell, and its own diodes after that. On run r10's database the net was
clean after the two jumper rounds, and one diode cleared an ECO tap net:
78 cells added, none moved, 28 removed, none outside the channels.

Sign-off of that layout failed on frozen, because the sweep of dead gates
had removed ``wire26552``, a revision A buffer outside the crossbar, and
electrical had 53 pins over the slew limit at ss against revision A's 10.
The worst were the copied gates on ``_1730_`` (1.018 ns), the ``line_row``
flops behind their taps (up to 0.92 ns) and the receiving buffers at the
end of the long wire. With the sweep held to the crossbar, reuse, the
buffers in the table above and sizing, the layout was built again on run
r10's database with four threads, and sign-off ran on it.

==================================  ==================  ==================
figure                              before              after
==================================  ==================  ==================
cells added (sign-off)              77                  43
copied gates                        51                  30
cells moved, removed                0, 28               0, 8
nets routed again (sign-off)        210                 155
cells outside the channels          none                none
gates resized by the ECO session                        8 (11 steps)
antenna session                     3 rounds, 1 diode   3 rounds, 1 diode
changed endpoints, setup at ss                          +3.49 ns
changed endpoints, hold at ff                           +0.63 ns
pins over 0.5 ns at ss, sign-off    53                  10
worst slew at ss, ECO pins          1.018 ns            0.497 ns
frozen, placement                   1 change outside    passed
                                    the crossbar
==================================  ==================  ==================

The channel check counts 44 added cells, which are 30 copied gates, 13
buffers (a ``buf_2``, ``buf_16`` and ``buf_8`` for ``u_unpack/_330_``, an
``or2_2`` of the unpacker, and ten single buffers in the region) and one
diode, which the antenna session put beside ``bank_read_en[4]`` in its third
round after two jumper rounds. The 10 pins over the limit at ss are revision
A's own misses, with ``u_linebuf/wire26157/A`` the worst at 1.008 ns. The
output slews of the new cells were read from sign-off's extraction at ss.
All but one are at most 0.362 ns, but the ``a21oi_2`` of ``eco_816``, which
drives ``bank_read_en[4]`` 61 um away, reaches 0.497 ns. The sizing pass
estimated that net under 0.3 ns before the antenna session gave it jumpers
and a diode, and nothing sizes the new cells again after that session, so
this pin has no margin yet.

Sign-off of this layout (``signoff run signoff/rdn_revb.toml``) passed
equiv, antenna, drc, lvs, goals and all 36 items of slack, with a worst
setup slack of +0.375 ns at ss and a worst hold slack of +0.175 ns at ff.
Every item of frozen passed, and the check failed only because the pending
row for frozen no longer covers a failure. Electrical is open with revision
A's 10 pins at ss. Record failed on ``excepted_endpoints``, which is 1,678
against 1,674 recorded for revision B, and the four new endpoints under a
timing exception were not traced.

Results
-------

These were run on the copy made by ``revb-src``, with the revision A bench
on the unchanged checkout for comparison.

=============================================  ==============================
run                                            result
=============================================  ==============================
revision A, ``make bench``, 12 runs            12 BENCH PASS
revision B, ``revb-bench``, 12 runs            12 BENCH PASS, workload 100%
                                               throughput, K = 39
``revb-edges``, ``edges_b`` on revision A      BENCH FAIL, 2,339 checks
``revb-edges``, ``edges_a`` on revision B      BENCH FAIL, 2,339 checks
``signoff run --only lock,design,bench`` on    lock, design and bench PASS
``$(BUILD)/revb/design.json``
=============================================  ==============================

The model gives 2,339 pixels that differ between the revisions in the
``edges`` frame, all in rows 8 and 9, which is the count of failed checks
in both directions. With only one of the two assignments changed,
``edges_b`` fails with 55 checks (current line only) and 2,321 checks (read
of the next line only), so the case covers both.

Yosys (``synth -flatten`` on ``rdn_bank_xbar`` alone) gives 416 generic cells
for revision A and 419 for revision B, and 392 against 397 cells when mapped
to sky130_fd_sc_hd with ABC. Both have 44 flip-flops, so the ECO adds and
removes none. These are estimates from one module and not from the flow.

The sign-off of revision B runs gate-level simulation, coverage and
mutants on the patched copy. In run r16 they gave 24 of 24 gate-level runs,
100% line and branch coverage, and 29 of 30 mutants (control 20 of 20).
``make model-check`` is not run on the copy, because its case check
compares with the revision A cases.

Metal-only layout
-----------------

The scripts below make ``rdn``'s revision B as a metal-only change of
revision A's final database, so that revision B can be made on wafers that
were started as revision A. Every cell, place, tap, fill cell, the clock
tree, the power grid and the pins stay, and only met1 to met4 and the vias
between them change. They are not in the current build: no level sets
``RDN_REVB_METAL = 1``, which selects this flow in ``layout.mk``, and both
revisions B are made by the cell-adding ECO above. They run at commit
cc9033f, whose settings of ``rdn`` name the spare cells and this flow
(trials of run r50).

Revision A holds spare cells for it (floorplan note, spare cells). Every
spare input is on its group's tie low, every spare output on a one-pin net
whose contact and met1 pad the flow draws before detailed routing
(``flow/spare_stubs.tcl``), so that a used spare gets no new mcon.

The ECO runs in three OpenROAD sessions.

1. ``flow/eco_metal.tcl`` finds the changed endpoints and their revision B
   cones as the cell-adding ECO does, with the same reuse of revision A
   nets (the shared procedures are in ``flow/eco_logic.tcl``). The gates of
   the cones that revision A lacks are written as a module
   (``eco/patch.v`` in the ECO folder), mapped onto the spare types by
   ``eco/spare_map.py`` and proved equivalent there. Each mapped cell takes
   the free spare of its type nearest the region's centre, in the region or
   the macro channels only. The tap rule of the cell-adding ECO then puts
   far drivers' new loads behind spare buffers (``buf_2`` and ``buf_16`` at
   the channel point nearest the driver, ``buf_8`` in the region). The old
   decode gates that nothing reads any more stay in place: their inputs go
   to the nearest spare tie and each output keeps its revision A contact on
   a one-pin net, with the contact and a piece of the old wire as the
   special wiring of a net of its own. The far tap's long net gets a spare
   diode beside its receiving buffer, and a mapped net with two loads or
   more that spans over 30 um is driven by a spare ``buf_4``, since every
   spare gate has drive 2. Every pin whose net changes must have a
   revision A contact, or the session stops. It writes the edited database,
   the list of nets to route and ``eco_record.txt``.
2. ``flow/eco_metal_route.tcl`` writes a DEF and routes the listed nets in a
   scratch session read from it (``flow/eco_metal_scratch.tcl``), with every
   other net, the clock nets included, turned into special wiring so that
   the router cannot move it. Each pin of a listed net leaves its net for
   this session, and each of its revision A contacts becomes a block pin of
   the net on met1, over the contact's own met1 enclosure, so the router
   ends the wire exactly there. The router marks no pin in such a wire, so
   the splice copies the new wires back and adds each contact
   (``L1M1_PR_MR``) and its cell pin as a path of their own. Then
   ``flow/eco_metal_check.tcl`` fails on an unrouted net, a held wire, cell
   or port that changed, or a change on li1, mcon, via4 or met5. It writes
   the shapes added and removed per layer (``shapes.rpt``).
3. ``flow/eco_metal_finish.tcl`` checks the antennas of the routed nets,
   extracts the result and fails unless the changed endpoints meet setup
   and hold at both corners and no pin of a routed net is over 0.5 ns of
   slew at ss. It writes the final database, DEF and netlist.

The channel check (``revb-eco-cells``) runs with ``--metal-only`` for
``rdn``: it fails on any cell added, removed, resized or moved, and on any
cell whose connections changed outside the ECO region and the channels.

Spare map
---------

For the metal-only layout every gate that the ECO adds must be a spare cell that revision A already holds. The spare logic
types are ``nand2_2``, ``nor2_2``, ``inv_2``, ``a21oi_2``, ``o21ai_2``,
``mux2_1`` and ``xor2_1``. Buffers of drive 2 to 16 serve long nets and
``conb_1`` gives constants. All are ``sky130_fd_sc_hd`` cells.

We get from the gates of the cell-adding ECO to spare types in two steps.
The proc ``eco_patch_export`` in ``flow/eco_patch_export.tcl`` writes a list
of instances of an OpenROAD session (or of another database's block) as one
Verilog module. A net that no gate of the list drives becomes an input, and
a net that anything outside the list reads (a cell, a register or a port)
becomes an output. Net names are written as in the flow's netlists.
``eco/spare_map.py`` then maps that module onto the spare types with Yosys
and ABC, proves the result equivalent to it, and writes the same module with
the same ports::

    python3 eco/spare_map.py --work DIR PATCH.v MODULE MAPPED.v
    python3 eco/spare_map.py --check --work DIR PATCH.v MODULE MAPPED.v

The cell functions are read from the PDK's typical Liberty. ABC gets a copy,
written into the work folder, that holds only the spare logic cells and
``buf_2``, each with an area of 1. A spare costs one slot whatever its size,
so ABC's area recovery then minimizes the cell count. The buffer is there
because ABC's mappers stop without one. Two ABC scripts are run, an area
script (``&nf -R 1000`` and then ``mfs3 -ae``) and Yosys's own delay script
(``&nf``), and the result with fewer cells is kept, the area script's on a
tie. The proof is a SAT miter of the patch and the mapped module on the
Liberty functions. The script exits with status 1 when the proof fails, when
the result holds a cell outside the spare types, when its ports differ from
the patch's, or when an output only copies another port. With ``--check``
it proves and counts a mapped module without mapping, for example after a
hand edit.

==================================  ============================================
line printed                        contents
==================================  ============================================
``patch: TYPE N``                   cells of the patch by type, then
                                    ``patch: total N``
``abc SCRIPT: N``                   cells after each ABC script, then
                                    ``abc kept: SCRIPT``
``proof: equivalent, N outputs``    the proof passed (``proof: FAIL`` if not)
``spare map: TYPE N``               every spare type, zeros included, then
                                    ``spare map: total N``
==================================  ============================================

``scripts/eco_spare_map_revb.tcl`` takes the 30 copied gates
(``u_linebuf/u_xbar/eco_<n>``, without the tap and receiving buffers) from a
revision B database of the cell-adding ECO, exports them and maps them::

    RDN_REVB_ODB=build/revb/final.odb RDN_SPARE_WORK=DIR \
      openroad -exit -no_init -threads 4 scripts/eco_spare_map_revb.tcl

On release 1.2's revision B database the patch has 16 inputs and 5 outputs,
which are the D inputs of ``bank_read_en[2]`` to ``bank_read_en[5]`` and
``substitute_select[1]``. The area script gave 30 cells and the delay script
32, and the proof passed. The last column is the stock that the ECO region,
the channel beside banks 3 and 5 and the channel mouths must hold together,
twice the mapped count.

=========  ===================================  ===========  ===========
function   copied gates                         spare map    spares
=========  ===================================  ===========  ===========
NAND2      9 ``nand2_1``, 1 ``nand2_2``         13           26
NAND3      5 ``nand3_1``                        0            0
NOR2       1 ``nor2_1``, 4 ``nor2_2``           6            12
INV        1 ``inv_1``, 2 ``inv_2``             2            4
AOI21      4 ``a21oi_2``                        6            12
AOI31      1 ``a31oi_4``                        0            0
OAI21      2 ``o21ai_4``                        2            4
MUX2                                            1            2
total      30                                   30           60
=========  ===================================  ===========  ===========

Note that the ECO's sizing pass had given ``eco_589``, ``eco_807`` and
``eco_808`` drive 4 for slew, and every spare logic cell has drive 2 or
less. The nets that these spares drive must therefore be checked for slew
once they are routed, and given a spare buffer where they are over.

With one ``nand2_2`` of the mapped module changed to a ``nor2_2`` by hand,
``--check`` failed the proof with exit status 1 and printed the inputs of a
counterexample. Changed to a ``nand2_1``, it failed on the cell type before
the proof.
