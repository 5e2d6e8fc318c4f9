Run 46: clock trunk trials on release 1.0's placement (release 1.2)
====================================================================

Release 1.2 rebuilds ``rdn`` with the derivative's clock trunk
(``flow/clock_trunk.tcl``) in place of release 1.0's tree and balancing.
Each trial ran ``make cts`` in a folder of its own, from the placed database
of run r45's ``rdn`` (release 1.0's placement, rebuilt byte for byte), with
the stamps of the earlier stages renewed by hand so that only the clock
stage ran; the trial of run 46b then ran ``make global-route``. Both trials
are judged at the tree stage on parasitics estimated from placement:

- power at the workload by ``scripts/tree_power.tcl`` (typical corner, the
  per-pin activity of run r45's sign-off of ``rdn``, pins of new cells
  propagated from their drivers; standard cells only, since the flow's macro
  view has no power tables; an estimate);
- the own clock check ``scripts/check_clocks.tcl`` at ss, tt and ff, one
  corner a session;
- the worst setup path at ss and the worst hold path at ff by
  ``scripts/tree_paths.tcl``, one corner a session, excerpts by
  ``scripts/path_excerpt.py``;
- cell counts read from the databases.

Release 1.0's tree stage (run r45's ``4_cts.odb`` of ``rdn``) was judged the
same way, as the reference.

Trial 46a: the derivative's trunk values
----------------------------------------

Commit 4e7157e's ``flow/clock_trunk.tcl`` with release 1.1's values (taps
within 500 um, branches within 1,200 um, a repeater every 500 um on a trunk
wire, 750 um on a column wire, 800 um between a bank gate's buffer and its
pin's buffer) and no tap balancing. The unit gates went to x = 1,493.4 um,
y = 928.9 um (the band's middle below the ``clk`` pin), the line-buffer gate
to x = 1,839.6 um. 20 repeaters on 17 nets; the columns' bank gates came
within 0.08 ns of each other after 5 chain stages; release 1.0's balancing
then added 81 chains (175 cells) to a target of 3.717 ns.

The own clock check failed at ss and tt: the scan and control port
registers spread from 3.670 to 4.287 ns at ss, and
``u_detail/side_line[18][3]``, a scan register at the east edge, came 525 ps
after the register mean (303 ps at tt; bound 300). Its clock passes two
repeaters between the detail unit's branch buffer at the gate and its tap
1.8 mm east; a tap near the gate passes none. On a 918 um band the unit's
taps lie up to 2.3 mm (Manhattan) from the gate, so the registers of one
unit spread over 0.6 ns. The tree's repair added 1,654 hold buffers.

Trial 46b: taps balanced within each unit
-----------------------------------------

The same trunk with ``RDN_TRUNK_TAP_BALANCE = 1`` (commit 4e7157e,
``flow/levels/rdn.mk``): the mean arrival at each tap's loads is brought to
the latest tap of its unit by a chain of ``clkbuf_4`` ahead of the tap, in
two passes. 88 stages ahead of the taps; the taps of each unit then lie
within 0.23 ns (detail unit 3.056 to 3.273 ns at the leaves' inputs). The
macros then came before the line-buffer registers, and the trunk put one
stage ahead of the bank branches; release 1.0's balancing added 83 chains
to a target of 3.948 ns. The tree's repair added 489 hold buffers.

The own clock check passed at ss, tt and ff.

Tree stage against release 1.0's
--------------------------------

===========================================  ================  ==========  ==========
item (tree stage, placement estimate)        release 1.0 tree  trial 46a   trial 46b
===========================================  ================  ==========  ==========
mean register latency, ss / tt / ff (ns)     5.902 / 3.343 /   3.761 /     3.971 /
                                             2.284             2.140 /     2.251 /
                                                               1.462       1.535
macro clock pins at ss (ns)                  5.783 to 6.199    3.678 to    3.906 to
                                                               3.996       4.222
own clock check, ss / tt / ff                pass / fail       fail /      pass /
                                             (slew) / pass     fail /      pass /
                                                               pass        pass
control and scan at ss, worst (ps, bound     -175              +525        +157
300)
chain cells (balancing, trunk chains)        1,063             180         243
clock buffers and inverters on clock nets    1,717             752         815
clock gates                                  17                17          17
hold buffers (``dlygate4sd3_1``)             2,724             2,102       2,195
sequential group (mW, tt)                    19.8              19.8        19.8
combinational group (mW, tt)                 13.9              13.8        13.9
clock group (mW, tt)                         19.2              11.2        11.4
standard cells, total (mW, tt)               52.9              44.8        45.1
worst setup slack at ss (ns)                 --                -0.031      +0.048
worst hold slack at ff (ns)                  --                +0.198      +0.191
===========================================  ================  ==========  ==========

Release 1.0's tree stage has clock-pin slew misses at tt (20 macro
``clk0`` pins up to 175 ps), as its floorplan note records; its post-route
ECO cleared them. The hold buffers of trial 46b cost 1.19 mW at tt against
1.27 mW for release 1.0's tree stage. Release 1.0 signed off at 88.6 mW
(run r18), of which the standard cells' groups were 53.2 mW; the estimate
for the same figure with trial 46b's tree is 88.6 - (52.9 - 45.1) = 80.8
mW, 1.2 mW under the goal of 82.0 mW (estimate, typical-only SRAM model).

Worst setup path at ss, trial 46b (``scripts/tree_paths.tcl``; trial 46a
has the same path at -0.031 ns)::

  Startpoint: s_axis_tvalid (input port clocked by clk)
  Endpoint: u_unpack_gate/u_cell
            (rising clock gating-check end-point clocked by clk)
  ...
     0.024    0.138    0.195   11.578 ^ u_unpack/_790_/Y (sky130_fd_sc_hd__nand2_4)
              0.138    0.002   11.580 ^ u_unpack/_797_/B (sky130_fd_sc_hd__nand4_1)
     0.002    0.170    0.219   11.799 v u_unpack/_797_/Y (sky130_fd_sc_hd__nand4_1)
              0.170    0.000   11.799 v _259_/B (sky130_fd_sc_hd__or2_2)
     0.122    0.592    1.212   13.011 v _259_/X (sky130_fd_sc_hd__or2_2)
              0.597    0.047   13.058 v u_unpack_gate/u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
                               13.058   data arrival time
                      -0.360   13.726   clock uncertainty
                      -0.621   13.106   library setup time
                               13.106   data required time
                                0.048   slack (MET)

The unpacker gate's enable from the pixel port is the worst path in both
trials: its last ``or2_2`` drives 0.12 pF at 0.59 ns of slew. It is the path
that release 1.0 kept the gate beside its enable logic for; the trunk keeps
the gate where placement put it (``RDN_TRUNK_KEEP``).

Worst hold path at ff, trial 46b::

  Startpoint: u_linebuf/bank_macro[4].u_bank/read_data[9]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_regs/alpha[25]$_SDFF_PP0_
            (rising edge-triggered flip-flop clocked by clk)
  ...
                       0.000    0.000   clock clk (rise edge)
                       1.354    1.354   clock network delay (propagated)
              0.056    0.000    1.354 ^ u_linebuf/bank_macro[4].u_bank/read_data[9]$_DFFE_PP_/CLK
     0.023    0.165    0.302    1.656 ^ u_linebuf/bank_macro[4].u_bank/read_data[9]$_DFFE_PP_/Q
              0.165    0.001    1.657 ^ u_regs/alpha[25]$_SDFF_PP0_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                1.657   data arrival time
                       0.050    1.582   clock uncertainty
                      -0.039    1.544   clock reconvergence pessimism
                      -0.078    1.466   library hold time
                                1.466   data required time
                                0.191   slack (MET)

Trial 46a's worst hold path is a scan shift path in the variance window
(``approx_line[4][11]`` to ``approx_step[2]``) at +0.198 ns. Both sit at the
flow's hold margin of 0.2 ns.

Clock path to the farthest macro pin, trial 46b (``scripts/clock_stages.tcl``,
ss, placement estimate): bank 8's ``clk0``, 3,976 um of wire, 4.006 ns; the
latest macro pin is bank 4's ``clk0`` at 4.170 ns behind three chain stages
of the middle column (2,602 um). The floorplan note gives the stages.

Global route, trial 46b
-----------------------

``make global-route`` on the tree stage of trial 46b: no overflow (met1
21.4%, met2 19.8%, met3 14.8%, met4 7.2% of the derated resources), the
band's peak at 731 of 2,159 horizontal tracks per cut (33.9%, bound 80%;
clock wires at most 44 in a cut), setup +0.078 ns at ss on global-route
parasitics with no endpoint under zero, the pixel input path at +0.203 ns
(bound +0.20). The repairs after the route resized 592 cells, added 254
buffers and 39 hold buffers.

Trials 46c to 46e: after run r47
--------------------------------

Run r47 (runs/r47_clean_checkout_four_levels.rst) routed trial 46b's tree.
Sign-off passed every check but ``record`` at 80.6 mW, and the own clock
check failed at ss on one register 306 ps before the register mean. Its
record gives the two causes: release 1.0's balancing cloned trunk nets
over 0.45 ns of slew after the tap chains had been measured
(``trunk_repeater_8``, 0.71 ns, six taps up to 1.3 mm away), and the
post-route finishing round split one of the clones' nets before a single
tap (+0.6 ns to bank 1's read-capture registers). Three trees followed, on
the same placement, judged at the tree stage as above.

=====================================  ==========  ==========  ==========
item (tree stage, placement estimate)  trial 46c   trial 46d   trial 46e
=====================================  ==========  ==========  ==========
far loads                              a chain     a repeater  a repeater
                                       per group   per group   per group,
                                       from the    beyond the  one hop up
                                       driver      last        to twice
                                                   repeater    the reach
drivers cloned before the chains       no          yes         yes
trunk repeaters                        76          73          49
tap chain stages                       106         155         122
hold buffers from the tree's repair    1,593       1,464       --
mean register latency at ss (ns)       4.265       4.436       --
control and scan at ss (ps, bound      +308        +244        --
300)
own clock check, ss / tt / ff          fail /      pass /      --
                                       pass /      pass /
                                       pass        pass
clock group (mW, tt)                   12.3        12.3        --
standard cells, total (mW, tt)         46.0        46.0        --
worst setup slack at ss (ns), flow     +0.234      +0.040      --
setup ss / hold ff, one corner (ns)    --          +0.488 /    --
                                                   +0.195
=====================================  ==========  ==========  ==========

- Trial 46c gave every group of far loads (within a box of the reach) a
  chain of its own from the net's driver, with the first repeater at the
  group's centre: 76 repeaters, chains side by side along the same path,
  and the own clock check failed at ss on ``u_pack_c/read_address[4]``.
- Trial 46d (commit 7b7fddc) keeps the shared chain and gives a repeater
  only to each group that the chain's last repeater would drive beyond the
  reach (chained to it where the group's centre is still beyond the
  reach), and clones long trunk nets (``flow/clock_clone.tcl``, release
  1.0's rule of 0.45 ns) before the column and tap chains are measured. Two
  root nets were cloned there and none afterwards. The own clock check
  passed at every corner; the clock group rose by 0.9 mW over trial 46b and
  the mean insertion by 0.47 ns. At global route: no overflow, the band's
  peak at 733 of 2,159 tracks (33.9%), setup -0.102 ns at ss on the pixel
  input path (the unpacker gate's enable, which the later insertion
  tightens), which the post-route ECO's setup rounds repair. Its detailed
  route and ECO are run r48.
- Trial 46e drove each group's repeater on a single wire up to twice the
  reach. The cloning before the chains then cloned a column buffer, which
  put a sixth input on the line-buffer gate's net, and the trunk stopped
  at its own check of the column inputs ("6 column inputs on the
  line-buffer gate's net, 5 columns"). Not pursued.

The derivative's clock stage
----------------------------

``make LEVEL=rdn_compact cts`` with the same script and
``flow/levels/rdn_compact.mk`` (release 1.1's values named, tap balancing
off), from run r45's placed database of the derivative: ``4_cts.odb`` has
md5 e182680b981cfe87ee356f06234ebd65, equal to run r45's, with commit
4e7157e's script and again with commit 7b7fddc's (cloning and far-load
groups off in the derivative's settings). Finding P3's run on the full flow
is run r47.
