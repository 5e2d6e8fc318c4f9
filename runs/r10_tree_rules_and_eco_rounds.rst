Run 10: tree rules, driver clones and two ECO setup rounds
==========================================================

This run rebuilt revision A from placement to GDS in the working build with
the flow of commit 3c9f03d. Placement, the tree, routing and the first ECO
round ran with the flow files of commit f9606d3, which differ only in the
later ECO rounds (see below). Synthesis and the floorplan gave the same databases as run
r08. Sign-off then ran on the final database.

Placement
---------

Two runs of global placement on the same database at eight threads put
cells up to 26 um apart, and the scan chains, which are stitched on the
global placement, followed. The record of run r08 failed on that
(``excepted_endpoints`` 1,656 against 1,658). At one thread three runs in
three folders gave the same global placement (672 to 704 s, against 483 to
604 s at eight). Placement now runs on one thread. The detailed placer still
varies between runs (32 um of HPWL, about a fifth of the cells moved by a
few sites), so later figures can move within the record's tolerances.

Clock tree
----------

Run r08's electrical and clock misses came from the tree. Its upper net
``clknet_1_1_0_clk`` also clocked the line-buffer gate, so the global router
treated it as a leaf net and routed it with 796 um of met1 (0.65 ns at ss),
the clk port drove 0.8 mm to the root buffer (0.57 ns), and two unpacker
leaf nets ran 0.75 and 1.3 mm from their buffer to the pixel input
registers (the 14 clock pins over 150 ps at tt). The tree script now
buffers ``clk`` beside its pin, takes registers and unit gates off the nets
that also feed the tree, splits leaf nets that span more than 500 um with
their driver, clones the driver of an upper net whose worst load slew is
over 0.45 ns at ss, and brings the unpacker's nets to its latest one before
the group is balanced at its gate (floorplan note, Clock tree).

===================================  ======================================
tree step (run r10)                  result
===================================  ======================================
leaf clusters                        54 ``clkbuf_8`` on 24 nets
driver clones                        ``clknet_1_1_0_clk`` (0.651 ns),
                                     ``clknet_4_1_0_linebuf_clk`` (0.489 ns)
unpacker nets                        7 and 5 chains
balance passes                       152, 151 and 54 chains
global route                         no overflow, 3,029,914 um
detailed route                       no violation
===================================  ======================================

Three trials on the way did not work and are not in the flow. Without run
r08's clustering of the root's and line buffer's leaf nets, global routing
overflowed at the ``dout1`` pins of the south macros (54 to 61). With the
clone bound at 0.35 ns, seven line-buffer nets were cloned and global
routing overflowed at the same pins (48). With the unpacker's nets balanced
one by one after its gate, the gate's clock came 0.46 ns early for the
gating check on its enable.

Post-route ECO
--------------

The ECO session now loads the platform's dont-use list (it had not), keeps
the four smallest buffers out of the setup rounds, and runs a second setup
round on a new extraction. In its first round it sets up the placement
estimate before it reads the SPEF, so that the nets that repair makes are
not bare. In the second round that mix stopped the resizer (``EST-0104
inconsistent parasitics state``), so later rounds read the SPEF alone, and
the second and hold rounds were run again by hand from the first round's
database with that script, which is the script of the commit.

======================  ==================================================
round                   result (run r10)
======================  ==================================================
start (routed)          setup +0.215 ns at ss, 71 slew misses in the
                        round's view
setup, first            27 resized, 20 buffers, 110 nets routed again
setup, second           33 misses at the 0.45 ns target, 4 buffers, 8 nets
hold                    no hold miss at ff, nothing added
======================  ==================================================

Sign-off
--------

``signoff run signoff/rdn.toml --record`` ran on the final database in
27 minutes, while the revision B stage and the project's own checks shared
the machine, and wrote this run's figures to ``runs/signoff.csv``::

    SIGNOFF OPEN rdn (not signed off): 28 passed; open: electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Clocks now passes at every corner and in both modes, and electrical is the
one open class. Capacitance and fanout pass in it, and slew misses on
10 pins at ss and 1 at tt. DRC (21.5 minutes), LVS, antenna, equiv, rtl,
gatesim, mutants (29 of 30, control 20 of 20), crossings, IR and the goals
pass.

==================================  ============  ============
figure                              run r08       run r10
==================================  ============  ============
worst setup slack (ss, func)        +0.253 ns     +0.375 ns
worst hold slack (ff)               +0.138 ns     +0.175 ns
clock-pin slew at tt (worst)        294 ps        122 ps
clock pins over 150 ps at tt        14            0
port skew (worst, ss)               0.368 ns      0.228 ns
pins over 0.5 ns slew (ss)          141           10
pins over capacitance (ss)          1             0
worst slew (ss)                     3.16 ns       1.006 ns
cell area                           481,173 um2   482,291 um2
wire length                         2,306,044 um  2,306,550 um
power (workload, tt, estimate)      87.7 mW       88.3 mW
==================================  ============  ============

Worst setup path at ss (func), the clock tree's stages left out::

    Startpoint: s_axis_tvalid (input port clocked by clk)
    Endpoint: u_unpack_gate/u_cell (clock gating check)
                              5.5000   11.4441 v input external delay
      0.3134   11.8661 v wire22223/X (buf_4)
      0.4094   12.2755 v wire4415/X (buf_4)
      0.4549   12.7304 v u_unpack/place20430/X (buf_12)
      0.1719   12.9023 ^ u_unpack/_790_/Y (nand2_8)
      0.2201   13.1224 v u_unpack/_797_/Y (nand4_1)
      0.6269   13.7493 v _259_/X (or2_4)
      0.2845   14.3764 v u_unpack_gate/wire26076/X (buf_8)
      0.0124   14.3889 v u_unpack_gate/u_cell/GATE (sdlclkp_4)
               15.5582 ^ u_unpack_gate/u_cell/CLK
      uncertainty -0.36, setup -0.434, required 14.7642
                                        0.3754   slack (MET)

Worst hold path at ff (func)::

    Startpoint: u_detail/noise_model[0].scale_parity$_DFF_P_
    Endpoint: u_detail/noise_model[0].product_parity$_DFF_P_
                    1.9589 ^ .../scale_parity$_DFF_P_/CLK (sdfxtp_2)
      0.2184        2.1773 ^ .../scale_parity$_DFF_P_/Q
      0.0009        2.1782 ^ .../product_parity$_DFF_P_/D (sdfxtp_1)
                    2.1715 ^ .../product_parity$_DFF_P_/CLK
      uncertainty 0.05, pessimism -0.1767, hold -0.0419
      required 2.0028
                                        0.1753   slack (MET)

The worst slew is ``u_linebuf/wire26157/A`` (1.006 ns at ss): a
``clkbuf_16`` drives a ``buf_16`` 543 um away, but the router took the net
1.85 mm over met1 to met3 (0.337 pF, 2.2 kOhm), and the ECO's
``repair_design``, which buffers on Steiner estimates, left it in both
rounds. The other nine are 0.50 to 0.66 ns on inputs of banks 0 to 2 and
one ``u_regs`` net.

The project's own checks: the scan shift passed through all eight chains
of the final netlist (9 passed, 0 failed), and outline (50.0%, 1.993:1),
pin edges, latency (K = 39) and IR share passed. The clock check passed at
every port group and macro at ss, tt and ff (pixel input and reset
synchronizer +273 ps from the mean at ss, against 300 ps and run r08's
327 and 302 ps) but failed on clock-pin slew at tt on the platform's own
extraction: 18 of 6,322 pins over 150 ps, all macro clock pins (worst
242 ps at bank 0's ``clk0``), which sign-off's clock check does not count
(122 ps worst over its 6,282 register pins).

Revision B
----------

The revision B stage first did not build on this database. The ECO itself
placed and routed, but its antenna session did not converge: in every
round the detailed router moved ``clknet_leaf_111_linebuf_clk``, the clock
leaf net of the bank 5 and bank 7 gates, which the ECO never touched, and
broke the antenna rule at those gates. The gates lie outside the macro
channels, so the session's diodes go to the nearest channel point, and
they did not bring the net under the rule. In the first attempt one diode
was legalized out of the channels and the session stopped on that. With
new cells put back into the channels (commit ef26dac) it placed 8 diodes in
5 rounds and stopped with ``antenna violations left after 5 repairs``.

The session now inserts jumpers (``repair_antennas -jumper_only``) in its
first two rounds, which adds no cell, and its own diodes after that
(commit c09b5e7). ``make revb-layout`` then built: the clock leaf net was
clean after the two jumper rounds, and one diode in the channels cleared
an ECO tap net.

==================================  ==================================
figure (revision B on run r10)      value
==================================  ==================================
changed endpoints                   5
cells added                         78 (77 of the ECO, 1 diode)
cells moved, removed                0, 28
cells outside the channels          none (scripts/check_eco_cells.py)
nets routed again                   115
antenna session                     3 rounds (2 jumper rounds, 1 diode)
changed endpoints, setup at ss      +3.32 ns (ECO session's own view)
changed endpoints, hold at ff       +0.55 ns (ECO session's own view)
scan shift on its netlist           9 passed, 0 failed
==================================  ==================================

``signoff run signoff/rdn_revb.toml --record`` then ran on it (25 minutes)
and wrote revision B's row of ``runs/signoff.csv``::

    SIGNOFF FAIL rdn_revb (not signed off): 28 passed; failed: frozen;
    open: electrical; not applicable: rebuilt, levels, faults, record

Setup +0.377 ns at ss and hold +0.175 ns, equiv, rtl, gatesim, DRC, LVS,
antenna, clocks and the goals (78 cells added, none moved) pass. Frozen
fails on one change outside the crossbar: the ECO's sweep of dead gates
removed ``wire26552``, a revision A buffer whose only loads were in the old
group B decode. Electrical is open with 53 pins over 0.5 ns at ss, the
worst (1.018 ns) at the ECO's copied gates ``eco_806`` and ``eco_588``,
above revision A's own 10.
