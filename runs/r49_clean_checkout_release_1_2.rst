Run 49: clean-checkout make signoff of four levels, release 1.2
===============================================================

``make signoff`` on a fresh clone of commit 63e7c30 with ``build/`` on an
empty folder, started at 11:55, the two outlines side by side at eight
threads each; it exited with status 0 after 11,581 s (3 h 13 min), "0 of 2
outlines failed". Commit 63e7c30 builds ``rdn`` with the clock trunk of
trial 46d (runs/r46_rdn_trunk_trials.rst, commit 7b7fddc; later commits
changed records and documents only) and the derivative with release 1.1's
values. ``make handoff-level`` of both outlines followed in the same
checkout, then ``signoff run --release`` on each level, each into a folder
of its own.

Verdicts
--------

======================  ==============================  ====================================
level                   sign-off                        own checks
======================  ==============================  ====================================
``rdn``                 SIGNOFF PASS, 30 passed,        targets 0 of 5 failed (outline,
                        ``record`` included             pins, latency, IR, clocks at ss, tt
                                                        and ff); scan shift 9 of 9
``rdn_revb``            SIGNOFF PASS, 31 passed,        channel check (43 added, 0 moved,
                        ``frozen`` and ``record``       none outside the channels and the
                        included                        ECO region); scan shift 9 of 9
``rdn_compact``         SIGNOFF PASS, 30 passed         targets 0 of 5 failed; scan shift
                                                        9 of 9
``rdn_compact_revb``    SIGNOFF PASS, 31 passed         channel check (46 added, 0 moved);
                                                        scan shift 9 of 9
======================  ==============================  ====================================

``record`` compared ``rdn`` and ``rdn_revb`` with the rows that run r48
wrote (``signoff run --record``) and the derivative with run r45's rows.

Repeat
------

Databases (md5) of this run against run r48 (trial 46d routed in a trial
folder from the sources of commit 7b7fddc) and, for the derivative, run
r45 (release 1.1):

=============================  ==========  ==========  =========
database                       run r49     earlier     equal
=============================  ==========  ==========  =========
``rdn`` placed                 3f848d88    3f848d88    yes (r45)
``rdn`` ``4_cts.odb``          75790ccc    75790ccc    yes (r48)
``rdn`` ``routed.odb``         9f5c3198    9f5c3198    yes (r48)
``rdn`` ``final.odb``          0721829a    0721829a    yes (r48)
``rdn_revb`` ``final.odb``     fc70ef83    fc70ef83    yes (r48)
``rdn_compact`` ``4_cts.odb``  e182680b    e182680b    yes (r45)
``rdn_compact`` routed         5be25575    5be25575    yes (r45)
``rdn_compact`` final          c854600d    c854600d    yes (r45)
``rdn_compact_revb`` final     2b15b174    2b15b174    yes (r45)
=============================  ==========  ==========  =========

Two builds of release 1.2's ``rdn`` at eight threads, one in a trial
folder (r48) and one on a clean clone (r49), gave the same databases, and
the derivative kept release 1.1's.

``rdn``, revision A
-------------------

Sign-off figures: power at the workload 81.39 mW against the goal of at
most 82.0 mW (estimate, typical-only SRAM model; clock group 11.81 mW,
combinational 14.52, sequential 19.71, macros 35.35), setup +0.405 ns at
ss (TNS 0), hold +0.162 ns at ff, no slew, capacitance or fanout miss,
port skew 0.173 ns, IR drop 0.345 mV, DRC, LVS and antenna clean,
53,749 placed cells, 2,287,500 um of wire.

Own clock check (``scripts/check_clocks.tcl``, one corner a session, own
extraction):

======  ==========  ===================  ===================  ==============  ======
corner  mean (ns)   control and scan     register bus (ps,    macro pins      result
                    (ps, bound 300)      bound 485)           (ns)
======  ==========  ===================  ===================  ==============  ======
ss      4.338       -179                 -143                 4.081 to 4.537  pass
tt      2.446       -96                  -85                  2.297 to 2.547  pass
ff      1.664       -73                  -58                  1.561 to 1.735  pass
======  ==========  ===================  ===================  ==============  ======

Worst setup path at ss (sign-off's ``setup.rpt`` of mode ``func``,
``scripts/path_excerpt.py``), the unpacker's gate enable, as in release
1.0:

::

  Startpoint: s_axis_tvalid (input port clocked by clk)
  Endpoint: u_unpack_gate/u_cell
            (rising clock gating-check end-point clocked by clk)
  Path Group: clk
  ...
       1   57.4998    0.1513    0.3767   11.2663 v u_unpack/place20432/X (sky130_fd_sc_hd__buf_4)
       1   97.4915    0.1045    0.3638   11.6300 v u_unpack/place20430/X (sky130_fd_sc_hd__buf_12)
       2   23.6309    0.1359    0.1917   11.8217 ^ u_unpack/_790_/Y (sky130_fd_sc_hd__nand2_4)
       1    3.2657    0.1862    0.2421   12.0638 v u_unpack/_797_/Y (sky130_fd_sc_hd__nand4_1)
       1    9.6627    0.0940    0.5265   12.5903 v _259_/X (sky130_fd_sc_hd__or2_4)
       2  118.1899    0.1226    0.3115   12.9018 v rebuffer25223/X (sky130_fd_sc_hd__buf_12)
      17   35.4525    0.0608    0.3103   13.2121 v wire25193/X (sky130_fd_sc_hd__buf_12)
                      0.0619    0.0064   13.2185 v u_unpack_gate/u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                         13.2185   data arrival time
                               -0.3600   14.0503   clock uncertainty
                                0.0000   14.0503   clock reconvergence pessimism
                               -0.4265   13.6238   library setup time
                                         13.6238   data required time
                                         13.6238   data required time
                                          0.4052   slack (MET)

Worst hold path at ff (``hold.rpt`` of mode ``func``):

::

  Startpoint: u_linebuf/bank_macro[9].u_bank/read_pending$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_inverse/queue[12][5]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk)
  ...
       3   51.0133    0.0529    0.0980    1.3627 ^ trunk_unit3_tap_11/X (sky130_fd_sc_hd__clkbuf_16)
       7   31.6507    0.0512    0.1004    1.4632 ^ trunk_unit3_leaf_87/X (sky130_fd_sc_hd__clkbuf_8)
                      0.0513    0.0013    1.4645 ^ u_linebuf/bank_macro[9].u_bank/read_pending$_DFF_P_/CLK (sky130_fd_sc
       3   44.1554    0.1012    0.2597    1.7241 ^ u_linebuf/bank_macro[9].u_bank/read_pending$_DFF_P_/Q (sky130_fd_sc_h
       1   42.9244    0.0707    0.0988    1.8230 ^ u_inverse/wire21492/X (sky130_fd_sc_hd__buf_6)
                      0.0732    0.0099    1.8329 ^ u_inverse/queue[12][5]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sedfxbp_1)
                                          1.8329   data arrival time
                                0.0500    1.7719   clock uncertainty
                               -0.0389    1.7330   clock reconvergence pessimism
                               -0.0619    1.6711   library hold time
                                          1.6711   data required time
                                          1.6711   data required time
                                          0.1618   slack (MET)

Global route (ORFS report of the flow's global-route step): no overflow,
16.1% of the derated resources.

Before and after
----------------

Release 1.0 is run r45's rebuild of commit 4c02559 (byte-identical to run
r18); release 1.2 is this run's ``rdn``. Power, IR and paths through the
SRAMs rest on the typical-only SRAM model and are estimates.

==========================================  ===================  ===================
item                                        release 1.0 (r45)    release 1.2 (r49)
==========================================  ===================  ===================
power at the workload (sign-off, mW)        88.55                81.39
  clock group                               18.91                11.81
  sequential group                          19.72                19.71
  combinational group                       14.57                14.52
  macros (3 mW each by the configuration)   35.35                35.35
clock power, ss / tt / ff (mW)              15.4 / 18.9 / 21.5   9.6 / 11.8 / 13.4
mean insertion ss / tt / ff (sign-off, ns)  5.738 / 3.174 /      4.422 / 2.438 /
                                            2.101                1.606
spread of the insertion over corners (ns)   3.64                 2.82
macro clock pins at ss (own check, ns)      (run r18: -131 to    4.081 to 4.537
                                            +224 ps of the       (-257 to +199 ps
                                            register mean)       of the mean)
chain cells (balancing, trunk chains)       1,063 / 0            100 / 163
clock buffers on clock nets, clock gates    1,717, 17            884, 17
hold buffers (``dlygate4sd3_1``)            2,852, 1.28 mW (tt)  2,352, 1.23 mW (tt)
placed cells (sign-off)                     55,390               53,749
cell area (um2)                             484,331              465,105
wire length (um)                            2,308,451            2,287,500
WNS / TNS at ss (ns)                        +0.412 / 0           +0.405 / 0
hold at ff (ns)                             +0.131               +0.162
port skew (sign-off, ns)                    0.215                0.173
IR drop VDD / VSS (own check, mV)           0.29 / 0.31          0.29 / 0.30
IR drop (sign-off, mV)                      0.345                0.345
global-route overflow                       0                    0
DRC violations                              0                    0
own clock check, every corner               pass                 pass
==========================================  ===================  ===================

Clock power per corner and the hold buffers' power are from
``scripts/tree_power.tcl`` on the final database with sign-off's
extraction and activity of each corner (hold buffers 0.98, 1.23 and 1.44
mW at ss, tt and ff); at tt it gives sign-off's group figures. Cell counts
are from ``scripts/clock_cells.tcl``. The clock and combinational groups
together take 26.3 mW against 33.5 mW: the tree and its hold repair take
11.81 mW plus no rise of the combinational group over 14.6 mW, within the
plan's share of 12.3 mW (finding P1). The goal of 82.0 mW is met by 0.61
mW; no power recovery stage was needed. The mean insertion at ss, 4.42
ns, is over the plan's aim of about 4.0 ns: the far-load repeaters and 163
tap chain stages add it (run r47's tree, without them, reached 3.91 ns and
missed the own clock check at ss by 6 ps).

Revision B of ``rdn``
---------------------

The same ECO (commit e22bb21's scripts) on this run's routed revision A,
then the two finishing scripts that ``flow/levels/rdn.mk`` names; the
repeater script found no net over its bound and the layer hop no
violation at a gate outside the channels. ``signoff run
signoff/rdn_revb.toml``: SIGNOFF PASS, 31 passed: 43 cells added (at most
150), 0 moved (at most 300), 26 crossbar gates removed, 73 nets rerouted;
power 81.54 mW against the goal of at most 82.0 (estimate), clock group
11.82 mW, setup +0.406 ns, hold +0.162 ns, mean insertion 4.423 ns at ss.

Derivative
----------

``rdn_compact`` (SIGNOFF PASS, 30 passed) and ``rdn_compact_revb``
(SIGNOFF PASS, 31 passed) have run r45's databases, so every sign-off
figure equals run r45's: power 79.36 and 79.50 mW, setup +0.349 and
+0.338 ns, hold +0.144 ns, mean insertion 3.515 ns at ss, 46 cells added
and 0 moved by revision B.

Hand-off views and the interface change
---------------------------------------

``make handoff-level`` for both outlines wrote each level's views, one
Liberty view per corner in a session of its own, without the SDC's
driving cells. ``scripts/compare_liberty.py`` compared ``rdn``'s views
with release 1.0's (run r45's rebuild of 4c02559), at the SDC's 10 fF
load, the later of rise and fall, 77 arcs per corner:

==========================================  ===========  ===========  ===========
arc (1.0 -> 1.2, ns)                        ss           tt           ff
==========================================  ===========  ===========  ===========
``clk`` max clock tree path (insertion)     5.964 ->     3.329 ->     2.200 ->
                                            4.631        2.541        1.693
``clk`` min clock tree path                 5.516 ->     3.045 ->     2.006 ->
                                            4.073        2.242        1.479
``m_axis_tdata[0]`` clock to output         7.507 ->     4.071 ->     2.668 ->
                                            6.316        3.451        2.246
``m_axis_tvalid`` clock to output           6.831 ->     3.701 ->     2.427 ->
                                            5.637        3.073        1.997
pixel outputs, change (15 arcs)             -1.278 to    -0.668 to    -0.451 to
                                            -1.191       -0.621       -0.423
``s_axis_tready`` clock to output           -1.602       -0.881       -0.572
scan outputs, change (8 arcs)               -1.377 to    -0.775 to    -0.521 to
                                            -1.077       -0.616       -0.422
pixel inputs, hold, change (15 arcs)        -2.466 to    -1.294 to    -0.863 to
                                            -0.559       -0.330       -0.185
pixel inputs, setup, change (15 arcs)       +1.171 to    +0.633 to    +0.413 to
                                            +2.538       +1.297       +0.847
==========================================  ===========  ===========  ===========

Every output changes earlier by about the fall of the insertion, and every
input's hold requirement falls with it: a chip balanced to release 1.0
sees ``m_axis_tdata`` 0.42 to 0.45 ns earlier at ff, and its clock
balancing must take release 1.2's insertion (integration notes). The
AXI4-Lite outputs have no arc in either release's views (they are timed
against ``axil_clk``, which the views do not model), so their change is
that of the insertion.

Release runs
------------

``signoff run --release`` on this run's databases of all four levels
(runs/release_r49.rst) passed every check but ``mutants``: the main
testbench alone catches 24 of 30 mutants at each level, under the bar of
26, as at releases 1.0 and 1.1.

Hand-off
--------

``make handoff-level`` of ``rdn`` wrote the views of revision A and
revision B, and that of the derivative its two levels' views from run
r45's databases; both exited with status 0, in 10 min 15 s side by side.
