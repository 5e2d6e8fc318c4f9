Floorplan of the compact derivative
===================================

The compact derivative ``rdn_compact`` is release 1.0's block in a smaller
die: the same frozen RTL, the same ten macros in the same columns and
orientations, the same pins on the same edges and every limit of ``rdn``,
in at most 5.0 mm2. Revision B is applied to it by the same ECO as
``rdn_compact_revb``. The width stays 3,692.42 um, because five macro
columns and their channels set it, so the whole saving comes out of the
height. This note gives what differs from the floorplan of release 1.0 and
how each figure was derived. Everything it does not mention is as there.

The derivative's settings are in ``flow/levels/rdn_compact.mk``, which
``make LEVEL=rdn_compact`` reads. It sets only variables that the flow's
Tcl reads, and its two hook scripts are new files. No file that is hashed
into a stage of ``rdn`` changes, so release 1.0 rebuilds as before.

Outline
-------

The die may not exceed 5,000,000 um2, so at 3,692.42 um wide it is at most
1,354.14 um tall. With the pin margin of 5.44 um top and bottom, the core
holds 493 rows of 2.72 um.

=============================  ==============================  ==============================
item                           release 1.0                     derivative
=============================  ==============================  ==============================
core                           3,681.38 x 1,841.44 um          3,681.38 x 1,340.96 um
die                            3,692.42 x 1,852.32 um          3,692.42 x 1,351.84 um
die area                       6,839,543 um2                   4,991,561 um2
aspect, die                    1.993:1                         2.731:1
utilization at the floorplan   47.9%                           65.2%
outer channels, south, north   48.02 and 42.64 um              48.02 and 45.86 um
band between the read edges    917.70 um                       414.00 um
=============================  ==============================  ==============================

Utilization counts cells, taps and macros over the core, as in release
1.0. The own checks hold the derivative to 65% at the floorplan and to a
2.73:1 die, its own settings in place of the 48% and 2:1 of release 1.0.

Band and channel tracks
-----------------------

The placed cells would fill about a third of a 420 um band, so cell area
does not set its height. Every west-to-east bus (the four read words, the
group B and C write ports, level data, register fan-out) keeps its full
length, since the macro columns and the pins fix its ends, and the band
must hold those wires across every vertical cut. We therefore size the band
by its horizontal tracks.

``scripts/track_use.tcl`` finds the band and the channels from the placed
macros and counts, at every g-cell boundary, the horizontal wires crossing
each vertical cut through the band and the outer channels, and the vertical
wires crossing each horizontal cut through the column channels. It reads
the routed wires of a routed database or the guides of a global-routed one.
The capacity of a span is its height over the layer's pitch, less the
flow's layer adjustment before global routing:

==========  ==========  ==========  ==========  ===============
layer       direction   pitch (um)  adjustment  tracks per um
==========  ==========  ==========  ==========  ===============
met1        horizontal  0.34        0.60        1.176
met2        vertical    0.46        0.45        1.196
met3        horizontal  0.68        0.20        1.176
met4        vertical    0.92        0.15        0.924
==========  ==========  ==========  ==========  ===============

A band thus has 2.353 horizontal tracks per um of height: 2,159 in release
1.0's 917.70 um and about 990 in 420 um. Straps and macro blockages are not
subtracted, so the router's own derating is a little harder (64.6% on met1).

Release 1.0 (run r18) used its band and channels as follows.

==================================  ==========  ============  ==========
figure                              capacity    global route  routed
==================================  ==========  ============  ==========
band peak, met1                     1,080       344           378
band peak, met3                     1,080       409           374
band peak, all layers               2,159       737 (34%)     753 (35%)
band, 95th percentile of cuts                   657           655
outer channel north, peak           100                       61 (61%)
outer channel south, peak           113                       52 (46%)
==================================  ==========  ============  ==========

The band's peak lies just east of the bus channel (x = 1,566 to 1,635 um),
where the crossbar, the register file and the level data cross. In y the
demand sits at the read edges. The g-cell rows by the south read edge and
the whole northern half carried 12 to 14 wires of their 16.2 tracks at the
worst cut, while the middle of the southern half carried at most six. A
lower band loses that empty middle first. Vertically the column channels
used 38 to 68% of their met2 and met4 tracks (the west edge channel 36 of
its 37 met2 tracks) and the bus channel 54%.

Band pass figure. The derivative passes at global route when nothing
overflows and the band's peak horizontal use per cut is at most 80% of the
capacity above. The margin covers the read-edge rows, whose pin access does
not shrink with the band, the router's harder derating (about 7%) and the
2% that detailed routing added to the peak in release 1.0. At release 1.0's
peak of 737 to 753 wires the band needs at least 942 tracks, or 400 um.

Outer channels. Held to the same 80%, the north channel needs 76 tracks for
its 61 wires (32.4 um) and the south channel 65 for 52 (27.6 um). Release
1.0 therefore had about 10 um to spare in the north and 20 um in the south.
Each read edge lies 0.8 um above a multiple of the 6.9 um tile, so an outer
channel changes in steps of one tile:

========================  =========  =========  =========  ===========
``RDN_OUTER_CHANNEL_UM``  south, um  north, um  band, um   band tracks
========================  =========  =========  =========  ===========
45                        48.02      45.86      414.0      974
37.7 to 42.4              41.12      38.96      427.8      1,007
35.6 to 37.6              34.22      38.96      434.7      1,023
30.8 to 35.5              34.22      32.06      441.6      1,039
========================  =========  =========  =========  ===========

From the track count alone we took 40 um, which moves one tile from each
outer channel to the band (1,007 tracks, release 1.0's peak at 73 to 75%).
The trials at global route overturned that. At 40 um every floorplan still
overflowed after the router's 30 rounds (runs r22 to r29), while at 45 um
the same floorplan routed clean (runs r31 and r32) with the band's peak at
610 of its 974 tracks (63%). The band is therefore not what limits the
derivative, and the outer channels keep release 1.0's setting of 45 um
(48.02 um in the south and 45.86 um in the north), with the band at 414 um.

Column and bus channels. The macros are as tall as in release 1.0 and the
core is as wide, so the column channels carry the same side pins and write
ports and keep their widths (31.28 um, and 109.94 um for the bus channel,
which the span of the north pins sets).

Keep-outs
---------

The first trial of the derivative (outer channels at 45 um, band 414 um)
had no trouble with horizontal tracks: the band's peak at global route was
597 wires of 974 (61%). It failed on the vertical layers instead. The
router ended its 30 rounds with 52 tracks of overflow (met4 39, met3 11,
met2 2), all in the g-cell row that holds the south read edge, between
x = 1,120 and 2,260 um. The placer had packed the detail windows against
that edge over banks 3 and 5: 146 of their cells stood in the edge's g-cell
row and 329 in the second row above it, beside the ``dout1`` pins and the
read-capture fences. Release 1.0 had the same row as its worst, but its
wider band left the cells further off.

The derivative therefore keeps logic off the first rows along both read
edges (``flow/read_edges.tcl``, before global placement). Soft placement
blockages cover the rows from the read edge to four rows beyond its halo,
across the whole core width except over the ``dout1`` span of each macro,
where the read-capture fence goes. They are soft because a hard blockage
over rows that already hold well taps fails the legalizer's check (657
taps in the second trial). The global placer keeps cells out of them, and
the legalizer may still use them.

Pixel input
-----------

The pixel input enters on the west edge, and its tightest path in release
1.0 runs from ``s_axis_tvalid`` through the unpacker's enable logic to the
enable of its clock gate (``u_unpack_gate/u_cell``). Left to the global
placer, the unpacker settles near x = 1,335 um in the derivative (1,351 um
in release 1.0), so that path runs about 1.3 mm.

Release 1.0 once tried an exclusive region by the west pins for the
unpacker, its gate and the logic in front of the enable, made after global
placement, and global routing then overflowed by 1,418 tracks at a third
fill and by about 1,450 at 15%. We rebuilt that region on the global
placement of run r18 and routed with the flow's settings. The overflow came
back (1,675 tracks at a third fill, 1,486 at 15%), 1,450 of the 1,675
inside the box, and 565 of the 727 nets in the overflowed g-cells were the
unpacker's own.

The cause was the way the members were moved into the box. Each cell went
to the nearest point of the box, and the unpacker lay north-east of it, so
all 609 unpacker cells landed on the box's top row at its north-east corner,
266 of them on one point (x = 110.86 um, y = 992.80 um). The legalizer then
packed them outward from that corner into one block at 79% density. After
the flow's derating a g-cell has 7 to 14 tracks per direction, and in the
block the demand came to about twice that. A larger box did not help,
because the cells still started at its corner (72% in the block). With the
same box at a third fill and the same members, spread over it in the global
placer's order, global routing had no overflow.

==========================================  ========  ==========
run r18 placement, exclusive region         overflow  in the box
==========================================  ========  ==========
no region                                   0         0
moved to the nearest point, a third fill    1,675     1,450
moved to the nearest point, 15% fill        1,486     1,429
spread in the placer's order, a third fill  0         0
==========================================  ========  ==========

Two more hazards showed in these trials. A spread that ignored the placer's
order (cells sorted by width) still overflowed by 357 tracks, because
neighbours in the netlist ended up far apart. The legalizer also places a
group all or nothing, so one member that cannot be placed sends the whole
group back toward the corners of its region.

In the derivative the hook ``flow/input_region.tcl`` runs at the start of
the resizer step and moves the whole unpacker, its clock gate, the logic in
front of the gate's enable and the repeaters on the pixel port nets into a
box at the west edge of the core, centred on the pixel pins, twice as tall
as it is wide and sized for a 30% fill. Logic in front of the enable joins
only where every load of its output is already in the set, so the reset and
scan-enable trees stay where they are. The cells are spread in the order the
global placer left them: columns are cut by x, and each column is filled by
y. The resizer then buffers the unpacker's outputs on their new lengths, and
each scan chain starts with its unpacker flops, next to its ``scan_in`` pin.

The box is not a placement region. The legalizer keeps every cell outside a
group off the sites of a region, whatever its type, so a region that other
cells may share cannot be made. In a trial on run r18's placement an
inclusive region at the west pins lost the nine cells that lay in it.
Without a region other cells may share the box, and the legalizers after
the hook move the unpacker little.

=====================  ================================  ==================================
setting                value                             use
=====================  ================================  ==================================
``RDN_INPUT_CELLS``    ``u_unpack/* u_unpack_gate/*``    instances placed by the pins
``RDN_INPUT_GATE``     ``u_unpack_gate/u_cell``          clock gate whose enable cone joins
``RDN_INPUT_PORTS``    ``s_axis_*``                      ports whose repeaters join
``RDN_INPUT_FILL``     0.3                               share of the box the cells fill
=====================  ================================  ==================================

On global-route parasitics with ideal clocks at ss, the hook took the gate
from 1,507 to 110 um of the ``s_axis_tvalid`` pin, the farthest cell of the
cone to 145 um, and the path's slack from +3.27 to +4.05 ns, with no
overflow. The ``s_axis_tready`` path starts at the register file's
``enable`` flop in the bus channel, which does not move.

Register file. The register file packs itself against the north pins. In
the third trial it sat in the bus channel between the north macros, which
also carries the register bus and the write ports of banks 2 and 4, and
global routing overflowed in the middle of that channel. Kept out of the
channel alone, it gathered in the north outer channel beside the pins, and
the write wires of bank 4 then crossed bank 2, where the macro leaves no
tracks (5,420 tracks of overflow). The derivative therefore keeps logic out
of the bus channel column and the whole north outer channel
(``RDN_KEEPOUT_NORTH``), and the register file sits in the band below the
channel's mouth. Its bus has 12.1 ns of input budget on a 24.24 ns clock, so
the longer wires do not matter.

Clock tree
----------

In release 1.0 the macros hang at the bottom of the line-buffer tree, and
``flow/balance.tcl`` delays every other group of registers to them, so every
register and macro sees ``clk`` about 5.7 ns after the pin at ss. On the
derivative's floorplan release 1.0's tree gives the same (a balancing target
of 5.43 to 5.71 ns in runs r20 to r24). The derivative rebuilds the top of
the tree instead (``flow/clock_trunk.tcl``, its ``POST_CTS_TCL`` hook), and
then sources ``flow/cts.tcl`` unchanged, so clock input buffering, leaf
splitting, driver cloning, balancing and timing repair follow as in release
1.0.

Structure. A feed buffer in the middle of the band straight below the
``clk`` pin drives every unit gate, moved beside it, off the root tree. The
unpacker's gate is the exception (``RDN_TRUNK_KEEP``): it stays by the pixel
pins on the root tree, where its enable arrives. Below the line-buffer gate
one ``clkbuf_16`` for each macro column drives the column's two bank gates,
and each macro clock pin gets one buffer below its bank gate in place of the
builder's two levels. The ``clk1`` buffer stands at the gate. The ``clk0``
pin lies at the macro's far corner, about 730 um from the gate, so its buffer
stands on the macro's edge to the band, straight below or above the pin. The
registers of each unit gate get a tree of three levels in place of the
builder's five:

=========  ================  ===============================================
level      cell              clustering
=========  ================  ===============================================
branch     ``clkbuf_16``     at the gate, at most 6 taps within 1,200 um
tap        ``clkbuf_16``     at most 12 leaves within 500 um
leaf       ``clkbuf_8``      at most 16 registers within 100 um
=========  ================  ===============================================

The leaf clusters meet the leaf rule of release 1.0, so leaf splitting only
touches the root's registers. Balancing only delays early groups, so the
macros must not come before the latest group of registers. Where they
would, the script puts a chain ahead of the column buffers, and where the
line-buffer registers would come before the macros, one chain ahead of
their branch buffers. Neither was needed on the derivative's placements.

Insertion the floorplan allows. The ``clk`` pin is at x = 1,493 um on the
north edge. The farthest macro clock pin is the write clock of bank 8 at
the far corner of column 5. The clock comes down the bus channel to the
middle of the band (about 660 um), runs east along the band to the column 5
bank gate (about 1,990 um) and reaches the pin (about 725 um). That is about
3.4 mm, against about 3.9 mm in release 1.0. The path needs two gates,
because the macros are gated twice, and four buffers. At ss a ``clkbuf_16``
stage takes 0.4 to 0.5 ns over up to 0.7 mm and 0.9 ns over 1.8 mm, and a
gate 0.6 to 0.9 ns, so the floorplan allows about 3.6 to 3.8 ns to the
farthest pin at ss (late arrival).

=============================================  =========  =============
stage to bank 8's ``clk0``, ss, late           wire (um)  arrival (ns)
=============================================  =========  =============
``clk`` pin to the clock input buffer          12         0.03
clock input buffer, down the bus channel       655        0.54
feed buffer                                    10         0.94
line-buffer gate                               --         1.58
column buffer, along the band                  1,990      2.50
bank gate of bank 8                            --         3.35
write clock buffer to ``clk0``                 725        3.84
=============================================  =========  =============

This path was measured on a placement of the first trial's floorplan (45 um
outer channels) with parasitics estimated from placement and one corner
loaded. The band stage is the slowest: its buffer drives 1.8 mm, and the
bank gate then sees 0.67 ns of input slew.

.. table:: Mean register latency and macro clock pins at the tree stage (ns, placement estimate, first trial's floorplan)

    ======  ==================  ==================  ==================
    corner  release 1.0 (r18)   release 1.0's tree  trunk
    ======  ==================  ==================  ==================
    ss      5.90, 5.78 to 6.20  5.76, 5.76 to 6.01  3.37, 3.36 to 3.66
    tt      3.34, 3.30 to 3.57  3.27, 3.30 to 3.47  1.91, 1.87 to 2.07
    ff      2.28, 2.27 to 2.46  2.23, 2.25 to 2.38  1.30, 1.26 to 1.40
    ======  ==================  ==================  ==================

.. table:: Tree cells, clock power and slack after the tree's repair (same estimate)

    ======================================  ===========  ==================  =======
    item                                    release 1.0  release 1.0's tree  trunk
    ======================================  ===========  ==================  =======
    chain cells added by balancing          1,082        1,176               146
    clock cells, buffers and gates          1,939        2,070               681
    clock power at ss (mW)                  20.3         19.7                10.5
    clock power at tt (mW)                  25.5         24.6                13.4
    clock power at ff (mW)                  29.7         28.7                15.8
    worst setup slack (ns)                  0.006        -0.007              0.199
    worst hold slack (ns)                   -1.916       -1.975              0.194
    hold buffers from the tree's repair     63           91                  2,227
    ======================================  ===========  ==================  =======

The spread of the mean arrivals over the register groups is 0.59 ns at ss
(0.61 with release 1.0's tree) and 0.31 ns over the macro pins. With the
floorplan of run r32 the balancing target came to 3.23 ns at ss. The
clock check passes at every corner at the tree stage with the trunk, and
fails clock-pin slew at tt with release 1.0's tree (20 ``clk0`` pins, up to
177 ps), as release 1.0 did at the same stage before routing.

Hold. With release 1.0's tree, the tree's repair stops with -1.98 ns left
on scan paths into the register file, as in release 1.0, whose post-route
ECO closes them. With the trunk it closes every endpoint, with about 2,200
hold buffers. Whether that is the better trade, and what global routing
makes of the buffers, is part of the open global-route judgement below.

Every unit gate is now clocked 0.9 to 1.4 ns after the pin at ss, while its
registers see the clock at about 3.4 ns, so the enable of each gate has 2.1
to 2.6 ns less than a full cycle.

Routed, on sign-off's extraction (run r41), the mean arrival at the
registers is 3.14 ns at ss, 1.73 ns at tt and 1.15 ns at ff (release 1.0:
5.74, 3.17 and 2.10 ns), so the aim of 3.5 ns at ss is met and the spread
over the corners falls from 3.64 to 1.99 ns. The clock tree and gates hold
654 cells against 2,138, and clock power at the workload is 9.9 mW against
18.9 mW. The macro clock pins arrive from 3.12 to 3.63 ns at ss, and the
east banks are late: bank 8 is 576 ps after the register mean (the own
check allows 500), and the read capture registers of banks 6, 8 and 9 are
clocked 525 to 712 ps before their macro's ``clk1``. The trunk also left
104 pins over the 0.5 ns slew limit at ss on sign-off's extraction: the
branch buffers at the band's centre drive taps and bank gates up to 1.8 mm
away on one wire each (up to 1.0 ns), which the placement estimate let
pass, and the post-route ECO, which leaves clock nets alone except to move
a macro clock pin's buffer beside the pin, left each bank gate driving the
whole way to its write clock pin (0.60 to 0.66 ns). ``flow/clock_trunk.tcl``
therefore now puts a repeater of the trunk cell every 500 um on a trunk
wire (``RDN_TRUNK_REACH_UM``) and a second buffer beside each write clock
pin, so that the ECO has no pin buffer to move; at the tree stage that gave
22 repeaters on 14 nets. In run r42 (runs/r42_compact_trunk_repeaters.rst)
that left 2 trunk pins over the limit after the post-route ECO's setup
rounds, against about 100, but the ECO's first slew round stopped in its
incremental route with GRT-0183 after the router dropped the non-default
rule of a bank gate's net, so the derivative now takes the tree builder's
non-default rules off its 21 clock nets after the tree is built. Run r43
(runs/r43_compact_trunk_without_rules.rst) with both changes routed through
every ECO round: 39 pins remain over the limit at ss, the clock ones on two
bank gates' outputs (their far buffer lies under the 500 um reach), bank
6's write clock chain and a balancing buffer's net with 22 antenna diodes.
The repeaters raised the mean insertion to 3.48 ns at ss (1.92 at tt, 1.27
at ff), and the east banks now arrive 716 to 877 ps after the register
mean, because the trunk balances the banks as one group and each write
clock pin sits one buffer behind its read clock pin; balancing the columns
one by one is the next step.

Columns balanced (commit 07adaa5). The traces of run r43's macro clock pins
on sign-off's extraction gave three causes. The line-buffer gate, and with
it every column buffer, stood below the ``clk`` pin at x = 1,493 um, 1,120
um from the west bank gates and 1,820 um from the east ones, so the east
column's wire had three repeaters and the west one two, at 0.41 to 0.50 ns
each at ss, and release 1.0's balancing evened out the middle columns only
in part. Three bank gates drove both of their pin buffers directly, one of
them 340 um away at the read clock pin (the post-route ECO had moved it
there), which gave 0.62 to 0.65 ns at the gate's output. And bank 6's write
clock wire was routed 1.9 mm long, west through the column channel of bank
4 and back along the north outer channel (0.37 pF against 0.07 for the same
wire at bank 0), which left its pin buffer's input at 0.62 ns and its pin
0.8 ns after its read clock pin. ``flow/clock_trunk.tcl`` now:

- puts the line-buffer gate, the column buffers and the line-buffer
  registers' branches at the middle of the bank gates' span (x = 1,840 um,
  the band's centre), so that the outer columns lie equally far from it;
- repeats a column wire every 750 um (``RDN_TRUNK_COLUMN_REACH_UM``), one
  repeater for the outer columns and none for the others;
- measures the mean arrival at each column's bank gates on the placement
  estimate and brings every column to the latest one by a chain of
  ``clkbuf_4`` ahead of its buffer, in two passes;
- gives every macro clock pin two buffers, one beside its bank gate and one
  beside the pin, so that each gate drives two inputs a few microns away
  and every pin sits two buffers behind its gate; the wire between the two
  gets no repeater up to 800 um (``RDN_TRUNK_PIN_REACH_UM``; the farthest
  pin is 780 um from its gate).

On run r43's placement (trial at the tree stage, placement estimate, ss with
the late derate) the bank gates of the five columns then arrive within
0.08 ns of each other after five chain stages, and the macro clock pins at
3.53 to 3.78 ns, -138 to +107 ps of the register mean of 3.67 ns, where the
same trial with 500 um column repeaters and no column chains gave 3.31 to
4.10 ns (-231 to +567 ps). At global route the trial had no overflow, the band's peak at 607 of
974 tracks (62.3%), setup -0.017 ns at ss on one endpoint (-0.115 ns in run
r43) and the pixel input at +1.015 ns.

A detour like bank 6's cannot be foreseen at the tree stage, so the
derivative's post-route ECO has a finishing round (``flow/eco_finish.tcl``,
run twice between release 1.0's slew and hold rounds): on sign-off's slow
extraction, a clock net over 0.48 ns gets a ``clkbuf_16`` (at the middle of
a single load's wire, or at the centre of several loads), a small clock
buffer over it takes the ``clkbuf_16`` size, and a data net over 0.45 ns
gets a ``buf_8`` beside a weak driver or halfway to its loads, in the band
or a channel. That is the round of commit 07adaa5, which run r44 used; on
run r43's last slew database its first pass split eight nets. Commit
0b6c0f2 changes it as the next paragraph describes; the rules of the
present flow are in the floorplan note, post-route ECO.

Run r44 (runs/r44_clean_checkout_four_levels.rst), a clean-checkout ``make
signoff`` of commit 07adaa5, built the same tree as the trial above (the
same arrivals to the picosecond) and routed it with no overflow. Its slew
rounds left five clock nets: bank 6's write clock wire, routed round through
bank 4's column channel as in run r43, bank 3's write clock wire, two
root-tree nets carrying 11 and 14 antenna diodes, and a column wire at
0.469 ns. The finishing round split four of them, and sign-off found no pin
over the slew limit (``electrical`` passed; 39 misses in run r43). Every
macro clock pin came within -163 to +211 ps of the register mean at ss
(3.29 to 3.66 ns), and the mean insertion was 3.52, 1.95 and 1.29 ns at ss,
tt and ff. The own clock check failed at ss on the reset synchronizer,
441 ps after the register mean (bound 300): the finishing round had put a
buffer in front of all the loads of a root net in each of its two passes,
so the synchronizer's branch, 457 um from the net's driver, got two stages
that only the net's far load needed. The round now groups a clock net's
slow loads within 300 um and buffers only the group farthest from the
driver, and on a data net with one load it cuts the routed path at its
middle. On run r44's last slew
database (trial, the flow's two finishing passes and its hold round) the
first pass split two write clock wires in their column channels and took
only the far load of each root net (the balancing buffer with its 11
diodes, and the unpacker gate's leaf with 12 of its 14) behind a buffer;
the second pass split nothing. Afterwards no pin was over 0.5 ns at ss on
sign-off's extraction, and the own clock check (on its own extraction, as
``make targets`` runs it) passed at ss, tt and ff: the reset synchronizer at
-216 ps and the register file's ``axil_edge`` at -285 ps of the register
mean at ss (bound 300). Those two root registers now lean early, 15 ps
inside the bound, because the far loads no longer weigh on their nets.

Run r45 (runs/r45_clean_checkout_four_levels.rst), the clean-checkout
``make signoff`` of commit 64a29e7 and release run of 1.1, built the
databases of run r44 up to its last slew round and of that trial after
both finishing passes (the same md5 checksums), and signed the derivative
off: setup +0.349 ns at ss (the capture register of run r44's worst path
no longer sits behind an extra root buffer), hold +0.144 ns at ff, no slew
miss, the own clock check passed at every corner with the figures of the
trial, and the macro clock pins at -158 to +216 ps of the register mean at
ss. Mean insertion 3.515, 1.946 and 1.288 ns at ss, tt and ff: the aim of
3.5 ns at ss is missed by 15 ps.

Global route
------------

A floorplan of the derivative is judged at global route before anything is
detail-routed (``make LEVEL=rdn_compact global-route``): no overflow after
the router's 30 rounds, the band's peak horizontal use per cut at most 80%
of its derated tracks, setup met at ss in the functional mode and the pixel
input path with at least +0.2 ns, both on global-route parasitics. On run
r18's global route release 1.0 would pass the first three and miss the last
(``s_axis_tvalid`` +0.089 ns).

Thirteen runs (runs/r20_r32_compact_floorplan.rst) led to the floorplan
above. The band never ran short of horizontal tracks (56 to 65% at its peak
per cut). The overflow came from pin access at the read edges, from the
register file packed against the north pins, and from the repair inside
the global-route step.

====  ==========================================================  ========
run   floorplan                                                   overflow
====  ==========================================================  ========
r20   outer channels 45 um, release 1.0's flow                    52
r22   outer 40 um, soft read-edge strips, unpacker by the pins    42
r28   r22 with the trunk and both north keep-outs                 31
r31   r28 at outer 45 um                                          0, then GRT-0232 in the step's antennas
r32   r31 without the global-route step's repair                  0
====  ==========================================================  ========

Run r32 passes three of the four criteria: no overflow, the band's peak at
63% and the pixel input path at +0.221 ns. Setup misses by 0.477 ns at ss
on 12 endpoints (TNS -1.424 ns), all inside the detail path (for example
``u_detail/tail_count[0]`` to a variance window's ``square_new``), because
the step's own repair is off. In release 1.0 the post-route ECO repairs
such paths on sign-off's extraction, and run r32 was routed on that basis.

Routed, run r32 had no DRC violation, and on sign-off's extraction its
setup went from -0.119 ns before the post-route ECO to +0.144 ns after the
ECO's setup rounds, with hold at +0.069 ns. It then still had 863 pins over
the 0.5 ns slew limit at ss, led by the write data of the group B macros,
and the ECO's first slew round, after adding 224 cells, stopped in its
incremental global route with GRT-0232 (runs/r20_r32_compact_floorplan.rst).

Repairs at global route
-----------------------

Release 1.0 repairs slew, capacitance and timing on global-route
parasitics inside the global-route step, and the step then reroutes the
changed nets incrementally and repairs antennas. Runs r33 to r40
(runs/r33_r40_compact_global_route_repair.rst) found what stops that on the
derivative:

- The repair itself routes: on run r32's tree-stage database repair_design
  buffers 293 nets (733 slew misses against the 0.4 ns that the 20% margin
  sets) and repair_timing adds 82 hold buffers, and both incremental routes
  end with no g-cell over capacity (runs r31, r33, r39). Run r31 stopped
  after them, in the antenna repair, as runs r33 and r34 did: 592 to 1,182
  diodes on the nets into the macros, whose incremental route left g-cells
  over capacity.
- An incremental route stops on any g-cell left over capacity, new or old,
  unless it allows congestion (run r37), and repair_antennas takes that
  setting as its own option, not from the last global route (run r39).
- The g-cells that stay over capacity lie in the row from 469.2 to 476.1 um
  that holds the south macros' read edge at 470.0 um, where a ``dout1`` pin
  leaves the macro through a g-cell without vertical capacity. The main
  route's result there turns on small changes elsewhere: with buffers
  beside the far macro pins (run r36) 24 tracks stayed over at two such
  g-cells, where run r32's placement had none.

The derivative therefore skips the step's own repair and antenna rounds
and runs the same repairs after the step (``flow/grt_repair.tcl``, the
level's ``POST_GLOBAL_ROUTE_TCL``): repair_design and repair_timing with
the flow's margins, each followed by legalization and an incremental route
that allows congestion and says whether the router left g-cells over
capacity, then release 1.0's antenna repair (five rounds at a 30% ratio
margin) with congestion allowed too. What the router leaves over capacity
goes to the detailed router, which sees the real tracks at the pins, and
``make LEVEL=rdn_compact global-route`` fails the floorplan if a repair's
route leaves any g-cell over. Run r40, on run r32's placement: no g-cell
over capacity after either repair, the antenna repair down from 563
violations to 5 in five rounds (1,549 diodes, 192 jumpers) and 2 nets over
the rule without margin, left to the detailed route's repair, the band's peak at 611 of
974 tracks (62.7%), the pixel input path at +0.276 ns, and setup at -0.115
ns on 20 endpoints at ss, which the post-route ECO's setup rounds are there
to close.

Two other ways were tried and not kept. A buffer beside every macro input
whose driver lies over 100 um away (403 inputs, run r36) removed only 17 of
the 733 slew misses at global route, since most misses are not on macro
pins, and changed the main route's result at the read edge. Placing with
the wire model refitted on the derivative (run r35) put every net at 1.8
times its capacitance to catch the long ones: 10,904 buffers during
placement against 5,047, 69% utilization at the tree stage against 67%, and
setup -0.182 ns there against +0.023 ns.

Wire model
----------

The flow's unit RC per layer (``flow/layer_rc.tcl``) was fitted to
sign-off's extraction on release 1.0 (run r06). ``scripts/correlate_rc.tcl``
fitted it again on the derivative, on run r32's database after the ECO's
setup rounds and sign-off's extraction of it, with 398 sampled nets (60
mostly on each of met1 to met4, the 80 longest and three named ones).

======================  ======  ======  ======  ======
unit RC                 met1    met2    met3    met4
======================  ======  ======  ======  ======
C, flow (fF/um)         0.167   0.143   0.167   0.176
C, r32 fit (fF/um)      0.161   0.158   0.188   0.185
R, flow (ohm/um)        1.665   1.665   0.232   0.232
R, r32 fit (ohm/um)     1.664   1.666   0.233   0.233
======================  ======  ======  ======  ======

Resistance matches within 1%, via3 included (3.27 against 3.29 ohm a
cut). Capacitance moves by -3 to +13% per layer, inside the fit's own
spread (90% of the sampled nets between 0.83 and 1.27 of extraction, rms
residual 14.7 fF), so the layer values are not fitted again. The wire
classes of the placement estimate differ more: the derivative's sample
gives 0.327 fF/um and 2.06 ohm/um per Steiner um for signal wires, against
the flow's 0.180 and 1.07, because its routes run longer against their
Steiner length. The generator first refused to write its file header for
this database, which lay outside the checkout's build folder; with the
database and its extraction linked under ``build/rdn_compact_r32/`` it wrote
the file (header: run r32, ``build/rdn_compact_r32/eco_setup.odb``, md5
e771cb20...). Placing with that file (run r35) over-buffered: the 1.9
factor fits the long nets of the sample, while over all nets of 10 fF or
more the placement estimate is only 15% below extraction (median 0.89), so
every short net was charged 1.8 times its capacitance. The derivative keeps
release 1.0's model, and the long nets are repaired on global-route
parasitics instead (Repairs at global route). The signal wire class stays
an open item.
