Runs 20 to 32: floorplans of the compact derivative at global route
===================================================================

Each run built ``rdn_compact`` from synthesis through placement and the
tree to global routing (``make LEVEL=rdn_compact place global-route``), at
one thread for placement and eight for the rest, and was judged there as
the floorplan note of the derivative asks: no overflow after the router's
30 rounds, the band's peak within 80% of its derated tracks, setup met and
the pixel input path at +0.2 ns or better at ss on global-route parasitics.
Runs r20 to r28 worked in ``build/rdn_compact`` one after the other, as
``flow/levels/rdn_compact.mk`` changed. Runs r29 to r32 ran side by side in
folders of their own, each one change away from run r28, given on make's
command line. Runs r21 to r27 ran on edits of the settings and keep-out
files that were committed later or dropped, so runs/runs.csv gives the
last commit before each run, and the table says what each one had.

.. table:: Global-route overflow after 30 rounds (tracks)

    ====  ==========================================================  ========  ==========================================
    run   floorplan                                                   overflow  where
    ====  ==========================================================  ========  ==========================================
    r20   outer channels 45 um (band 414.0 um), release 1.0's flow    52        south read edge, x 1,120 to 2,260 um
    r21   outer 40 um (band 427.8 um), hard read-edge strips          --        legalizer failed: 657 taps in blocked rows
    r22   outer 40, soft read-edge strips, unpacker by the pins       42        bus channel at y 1,000 um; bank 5's read edge
    r23   r22 with placement density 0.40 and the clock trunk         167       top of the bus channel and north outer channel
    r24   r22 with placement density 0.40                             236       same
    r25   r22 with the trunk and the bus channel kept out             5,420     over banks 2 and 4 (north row)
    r26   r25 at outer 45                                             7,497     same
    r27   r22 with the trunk                                          --        stopped at round 21, 3 then 508 g-cells
    r28   r25 with the north outer channel kept out too               31        one g-cell of the south read edge (x 676 um)
    r29   r28 with six read-edge rows in place of four                69
    r30   r28 with release 1.0's tree                                 0         then GRT-0232 after the step's repair
    r31   r28 at outer 45                                             0         then GRT-0232 after the step's repair
    r32   r31 without the global-route step's repair                  0         setup -0.477 ns, pixel input +0.221 ns
    ====  ==========================================================  ========  ==========================================

The band was never short of horizontal tracks. Its peak per cut was 597 of
974 (61%) in run r20, 559 of 1,007 (56%) in run r23, 651 of 1,007 (65%) in
run r28 and 646 of 1,007 (64%) in run r29, all under the 80% bound.

Causes and fixes
----------------

Run r20 overflowed on the vertical layers in the g-cell row that holds the
south read edge. The placer had packed the detail windows against that
edge (146 cells in its row and 329 in the second row above it, over banks 3
and 5). Hard placement blockages over those rows failed the legalizer's
check on the taps already there (run r21), so the strips are soft (run r22),
and the overflow there fell to three g-cells.

Runs r22 to r26 moved the overflow around the register file. It packs
itself against the north pins, in the bus channel between the north
macros. A lower placement density spread it up the channel into the north
outer channel (runs r23 and r24). Kept out of the channel alone, it
gathered in the north outer channel beside the pins, and the write wires of
bank 4 then crossed bank 2, where the macro leaves no tracks (runs r25 and
r26). A trial that removed the bus channel's blockage from run r25's tree
database and routed again gave the same 5,545 tracks, so the blockage
itself takes no routing tracks. Keeping logic out of the north outer
channel as well (run r28) put the register file in the band and left one
g-cell.

Run r28 with 50 rounds in place of 30 ended worse (169 tracks): the router
runs a different schedule with more rounds (794 g-cells at round 10,
against 236).

Runs r30 and r31 routed without overflow at first. The global-route step
then repairs on the new parasitics (in run r31, 82 hold buffers), routes the
changed nets again, and that incremental route stopped with GRT-0232
(congestion too high) in both. Run r32 leaves that repair to the post-route
ECO, which repairs on sign-off's own extraction in release 1.0.

Clock tree
----------

The trunk of ``flow/clock_trunk.tcl`` set the balancing target at 3.23 to
3.30 ns at ss in runs r23, r25, r28, r29 and r31, against 5.42 to 5.71 ns
with release 1.0's tree (runs r20, r22, r24 and r30). Its tree repair adds
2,100 to 2,200 hold buffers, where release 1.0's tree leaves about 60 to 90
and -1.9 to -2.5 ns of hold on scan paths into the register file for the
post-route ECO.

Run r32 after global routing
----------------------------

Run r32 went on to detailed routing in its own folder, as the first
floorplan that passed the router's congestion check. It missed the setup
criterion at global route (-0.477 ns on 12 endpoints of the detail path,
TNS -1.424 ns, with the step's repair off), which the post-route ECO is
there to close, and was routed on that basis.

- Detailed routing ended with no violation after the antenna repair rounds
  (34 antenna faults after the first pass, then 32, 4, 1 and 0 violations).
- Track use on the routed database (``scripts/track_use.tcl``): band peak
  610 of 974 tracks per cut (63%), north outer channel 56 of 108 (52%),
  south 58 of 113 (51%), bus channel 76% in its south row, the other column
  channels 30 to 71%.
- On sign-off's extraction at ss, setup was -0.119 ns before the ECO,
  +0.104 ns after its first setup round (91 cells) and +0.112 ns after the
  second (32 cells).
- ``signoff run --only slack,electrical,clocks`` on the database after the
  setup rounds:

::

  FAIL  electrical   13 of 19 items passed
        fail slew/func/ss_100C_1v60: 863 pins over; worst u_linebuf/bank_macro[3].u_bank/u_macro/din0[19]
        2.502 ns (at most 0.5), u_linebuf/bank_macro[2].u_bank/u_macro/din0[2] 2.08 ns (at most 0.5)
  PASS  slack        36 of 36 items passed
  PASS  clocks       13 of 13 items passed
  figures: period_ns=12.12 setup_slack_ns=0.14377 hold_slack_ns=0.069426

The slew misses lie on the write data of the group B macros, whose wires
run from the band around the macros to the write edges. The global-route
step's repair, which would have buffered them on the routed lengths, was
off. The ECO's two slew rounds follow the setup rounds. In run r18 the
first slew round started from 58 misses, here from 863. Its first round
buffered the derivative's nets with 224 cells (9 macro clock pins given a
near driver among them), and its incremental global route then stopped
with GRT-0232 (congestion too high), so the ECO failed there. The hold
round, the final layout, the full ``signoff run`` and the own checks were
not reached. The group B write data must be buffered before detailed
routing, on the routed lengths, in a way that global routing can carry;
that is the next step for the derivative.

Against release 1.0
-------------------

Release 1.0's figures are run r19's (equal to run r18's). The derivative's
are run r32's, on its routed database before the post-route ECO unless the
row says otherwise. Power, IR drop and the final DRC need the final layout,
which run r32 had not reached.

==========================================  ==============  ====================
figure                                      release 1.0     derivative (r32)
==========================================  ==============  ====================
die area (um2)                              6,839,543       4,991,561
utilization, cells, taps and macros         50.0%           67.3%
cells over the area outside the macros      12.3%           21.2%
routed wire length (um)                     2,306,805       2,176,488
global-route overflow (tracks)              0               0
WNS at ss, sign-off extraction (ns)         +0.412 (final)  -0.119 routed, +0.144 after setup rounds
TNS at ss (ns)                              0 (final)       0 after setup rounds
hold at ff (ns)                             +0.131 (final)  +0.069 after setup rounds
DRC                                         clean (final)   detailed route clean, final not built
power at the workload                       88.6 mW (est.)  not measured
IR drop VDD / VSS (mV)                      0.345 / 0.233   not measured
==========================================  ==============  ====================

Not done
--------

No derivative has been signed off or checked by the own checks past
placement. Revision B of the derivative has not been built.
The floorplan check (``make LEVEL=rdn_compact ci-floorplan``) passed on the
placements of runs r20 and r22 (13 and 14 checks).
