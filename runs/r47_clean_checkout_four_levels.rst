Run 47: clean-checkout make signoff of four levels, release 1.2's first tree
==============================================================================

``make signoff`` on a fresh clone of commit 04f56d2 with ``build/`` on an
empty folder, started at 06:17, the two outlines side by side; it exited
with status 2 after 13,192 s (3 h 40 min), "1 of 2 outlines failed"
(``rdn``). Commit
04f56d2 builds ``rdn`` with the clock trunk of trial 46b
(runs/r46_rdn_trunk_trials.rst) and the derivative with release 1.1's
values. A second build of ``rdn`` in the working checkout's ``build/``, from
run r45's placed database through the revision B layout (started 06:25),
repeated the run at the same thread count.

Repeat. Both builds gave the same databases (md5): ``4_cts.odb`` bf96f6fb,
``routed.odb`` a42efee4, ``final.odb`` ff3edf16, revision B's ``final.odb``
dbd3ce65. The placed database equals run r45's (3f848d88), so release
1.0's floorplan and placement came out unchanged.

``rdn`` (release 1.2's first tree)
-----------------------------------

- ``signoff run signoff/rdn.toml``: SIGNOFF FAIL, 29 passed, failed
  ``record`` alone. Its items that failed compare this tree with release
  1.0's rows of runs/signoff.csv: power 80.577 mW against 88.552 (within
  1.77), cell area 461,449 against 484,331 um2, excepted endpoints 1,658
  against 1,640. Every other check passed, ``power`` and the goals
  included: 80.58 mW against the goal of at most 82.0 mW (estimate), setup
  +0.429 ns at ss, hold +0.104 ns at ff, DRC, LVS and antenna clean, no
  slew miss, port skew 0.348 ns. The same run on the repeat's databases
  gave the same verdict and figures.
- Own checks: scan shift 9 of 9; outline 49.7% routed, die 1.993:1; pin
  edges; latency 39 clocks; IR drop VDD 0.29 mV, VSS 0.30 mV; clocks pass
  at tt and ff and fail at ss (below). ``targets``: 1 of 5 checks failed.
- Mean insertion on sign-off's extraction: 3.909 ns at ss, 2.159 at tt,
  1.419 at ff (release 1.0: 5.738, 3.174, 2.101). The plan's aim was about
  4.0 ns at ss. The farthest macro clock pin (bank 8's ``clk0``, 3,976 um
  of wire at the tree stage) arrives at 4.006 ns at the tree stage.
- The level is not signed off.

Derivative
----------

- ``rdn_compact``: SIGNOFF PASS, 30 passed, ``record`` included; own checks
  all pass (targets 0 of 5 failed, scan shift 9 of 9). Its clock-stage,
  routed and final databases equal run r45's (md5 e182680b, 5be25575,
  c854600d), and every sign-off figure equals run r45's but the RTL
  simulation's run time: power 79.36 mW, setup +0.349 ns, hold +0.144 ns,
  mean insertion 3.515 ns at ss. Commit 04f56d2's trunk script takes the
  outline's values from the settings, and the derivative's settings give
  release 1.1's (finding P3).
- ``rdn_compact_revb``: SIGNOFF PASS, 31 passed; the channel check (47 added
  with the antenna diode, 0 moved, 27 removed, none outside the channels)
  and scan shift pass; its final database equals run r45's (md5 2b15b174).

Own clock check of ``rdn`` at ss
--------------------------------

The check fails at ss on one port register, by 6 ps:

========================  =====  =====  =====  =====  ======  =====
group (clk, ss)           regs   min    mean   max    offset  bound
========================  =====  =====  =====  =====  ======  =====
pixel input               17     3.694  3.742  3.829  -125    300
pixel output              237    3.799  3.931  3.989  +170    300
control and scan          18     3.513  3.744  4.111  -306    300
register bus (axil_clk)   178    3.549  3.894  3.927  -343    485
========================  =====  =====  =====  =====  ======  =====

The mean register latency is 3.819 ns at ss (own extraction); the worst
register is ``u_linebuf/u_pack_a/write_address[8]``, the first flop of a
scan chain at the west edge. At tt and ff the check passes (control and
scan +191 and +136 ps). Macro clock pins: 3.628 to 4.066 ns at ss, bank 1's
read-capture registers 444 to 482 ps after its ``clk1`` (bound 500). On
sign-off's slow extraction, read by the same script with
``RDN_SPEF_SLOW``, the control group's worst is bank 1's ``read_data[0]``
at +320 ps and the capture registers of bank 1 come 506 ps after ``clk1``.

Cause, from the clock paths on sign-off's extraction
(``u_linebuf/bank_macro[1].u_bank/read_data[0]`` at 4.440 ns,
``u_linebuf/bank_macro[0].u_bank/read_data[0]`` at 3.939 ns, the same line
buffer branch and repeaters up to ``trunk_repeater_8`` at 2.80 ns):

- After the trunk's tap chains were measured, release 1.0's balancing
  cloned eight clock drivers whose wire loaded them past 0.45 ns of slew,
  among them ``trunk_repeater_8`` (0.713 ns, 3 of 6 loads moved) and the
  line buffer's second branch (0.771 ns). The taps that kept the original
  driver became faster than the chains had allowed for; the tap of
  ``write_address[8]`` (``trunk_unit3_tap_0``) got no chain and arrives
  early.
- The post-route ECO's finishing round (``flow/eco_finish.tcl``) found the
  net of ``trunk_repeater_8`` over 0.45 ns at ss on sign-off's extraction,
  with its loads 1.2 to 1.3 mm away, and split it before one load with a
  ``clkbuf_16`` (``eco_finish1_425091``, +0.60 ns), the tap chain of bank
  1's capture registers.

Both come from trunk nets whose last repeater drives loads far apart: on
the 918 um band the far loads of one branch spread over 860 um, where the
derivative's band is 414 um high. Trials 46c to 46e address them
(runs/r46_rdn_trunk_trials.rst), and run r48 routes trial 46d.

Before and after
----------------

Release 1.0 is run r45's rebuild of commit 4c02559 (byte-identical to run
r18); release 1.2's figures are this run's ``rdn``. Power, IR and paths
through the SRAMs rest on the typical-only SRAM model and are estimates.

==========================================  ===================  ===================
item                                        release 1.0 (r45)    this run (r47)
==========================================  ===================  ===================
power at the workload (sign-off, mW)        88.55                80.58
  clock group                               18.91                11.08
  sequential group                          19.72                19.71
  combinational group                       14.57                14.44
  macros (3 mW each by the configuration)   35.35                35.35
clock power, ss / tt / ff (mW)              15.4 / 18.9 / 21.5   9.0 / 11.1 / 12.5
mean insertion ss / tt / ff (sign-off, ns)  5.738 / 3.174 /      3.909 / 2.159 /
                                            2.101                1.419
spread of the insertion over corners (ns)   3.64                 2.49
chain cells (balancing, trunk chains)       1,063 / 0            149 / 94
clock buffers on clock nets, clock gates    1,717, 17            819, 17
hold buffers (``dlygate4sd3_1``)            2,852, 1.28 mW (tt)  2,231, 1.18 mW (tt)
placed cells (sign-off)                     55,390               53,188
cell area (um2)                             484,331              461,449
wire length (um)                            2,308,451            2,282,082
WNS / TNS at ss (ns)                        +0.412 / 0           +0.429 / 0
hold at ff (ns)                             +0.131               +0.104
port skew (sign-off, ns)                    0.215                0.348
IR drop VDD / VSS (own check, mV)           0.29 / 0.31          0.29 / 0.30
IR drop (sign-off, mV)                      0.345                0.345
global-route overflow                       0                    0
DRC violations                              0                    0
own clock check at ss                       pass                 fail (-306 ps)
==========================================  ===================  ===================

Clock power per corner and the hold buffers' power are from
``scripts/tree_power.tcl`` on the final database with sign-off's
extraction and activity for each corner; at tt it gives sign-off's group
figures. The clock and combinational groups together take 25.5 mW against
33.5 mW: the tree and its hold repair stay 8.0 mW under release 1.0's and
3.2 mW under the plan's share of 12.3 + 14.6 mW (finding P1).

Revision B of ``rdn``
---------------------

The same ECO (commit e22bb21's scripts) on this run's routed revision A,
then the two finishing scripts that ``flow/levels/rdn.mk`` names: the
repeater script found no net over its bound and the layer hop no antenna
violation, so both left the database as the ECO wrote it.

- ``signoff run signoff/rdn_revb.toml``: SIGNOFF FAIL, 30 passed, failed
  ``record`` alone, on the same three figures as revision A (power 80.721
  against 88.696 mW, cell area, excepted endpoints 1,658 against 1,640).
  ``frozen`` and the goals passed: 43 cells added (at most 150), 0 moved
  (at most 300), 26 crossbar gates removed, 0 changes to ports, pins,
  outline, placement and clock tree; power 80.72 mW against the goal of at
  most 82.0 (estimate); setup +0.429 ns, hold +0.104 ns.
- Own checks: the channel check (``scripts/check_eco_cells.py``) passed,
  43 added, 0 moved, none outside the channels and the ECO region; scan
  shift of revision B's netlist passed.
- The level is not signed off.

Hand-off views and the interface change
---------------------------------------

``make handoff-level`` for both outlines in this run's checkout wrote each
level's views, one Liberty view per corner in a session of its own.
``scripts/compare_liberty.py`` compared ``rdn``'s views with release 1.0's
(run r45's rebuild), at the SDC's 10 fF load, the later of rise and fall:

==========================================  ===========  ===========  ===========
arc (1.0 -> run r47, ns)                    ss           tt           ff
==========================================  ===========  ===========  ===========
``clk`` max clock tree path (insertion)     5.964 ->     3.329 ->     2.200 ->
                                            4.229        2.354        1.545
``clk`` min clock tree path                 5.516 ->     3.045 ->     2.006 ->
                                            3.597        2.005        1.306
``m_axis_tdata[0]`` clock to output         7.507 ->     4.071 ->     2.668 ->
                                            5.702        3.102        2.019
``m_axis_tvalid`` clock to output           6.831 ->     3.701 ->     2.427 ->
                                            5.164        2.816        1.831
pixel outputs, change (15 arcs)             -1.891 to    -1.014 to    -0.678 to
                                            -1.668       -0.885       -0.596
``s_axis_tready`` clock to output           -3.091       -1.658       -1.114
scan outputs, change (8 arcs)               -1.960 to    -1.083 to    -0.728 to
                                            -1.755       -0.961       -0.644
pixel inputs, hold, change (15 arcs)        -1.926 to    -1.036 to    -0.691 to
                                            -0.675       -0.394       -0.258
==========================================  ===========  ===========  ===========

Every output changes earlier by about the fall of the insertion, and every
input's hold requirement falls with it; a chip balanced to release 1.0
would see ``m_axis_tdata`` 0.60 to 0.68 ns earlier at ff. The AXI4-Lite
outputs have no arc in either release's views (they are timed against
``axil_clk``, the register file's gated clock, which the views do not
model), so their change is that of the insertion (integration notes).
The figures change with the tree that release 1.2 takes.
