Run 45: make signoff of all four levels on a clean checkout of commit 64a29e7
=============================================================================

One ``make signoff`` on a fresh clone of commit 64a29e7 with ``build/`` on
an empty folder, started at 00:53:18, the two outlines side by side at
eight threads each on a 15-core machine (placement at one thread). This is
the release run of 1.1. Commit 64a29e7 adds to run r44's commit the
derivative's finishing round that buffers only the far group of a clock
net's slow loads (0b6c0f2) and revision B's finishing scripts: a repeater
on the ECO's slow nets and a layer hop for antenna violations at gates
outside the channels (eco/README.rst, finishing scripts). Figures on paths
through the SRAMs, the power and the IR drop rest on the SRAMs'
typical-only model and are estimates.

Verdicts
--------

::

  SIGNOFF PASS rdn: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rdn_revb: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS rdn_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rdn_compact_revb: 31 passed; not applicable: rebuilt, levels, faults

"0 of 7 sign-off steps failed" at each outline, "0 of 2 outlines failed",
and ``make signoff`` ended with status 0 after 11,912 s (3 h 19 min).

- ``rdn`` and ``rdn_revb``: ``routed.odb`` (0a952af0...), ``final.odb``
  (21c897bc...) and revision B's ``final.odb`` (0e92ed0e...) have run r18's
  md5 checksums, so release 1.0's figures are those of run r18 again; "0 of
  7 sign-off steps failed" (sign-off of both revisions, scan shift, the own
  checks, revision B's channel check and scan shift).
- ``rdn_compact``: every check passed, ``record`` included (18 of 18
  figures within 2% of run r44's, 1,750 excepted endpoints as recorded).
  Its ``routed.odb`` and every post-route ECO database up to the last slew
  round have run r44's md5 checksums (``routed.odb`` 68ca6617...,
  ``eco_slew.odb`` 257356ed...), and both finishing passes gave the
  databases of the trial on r44's last slew database (``eco_finish1.odb``
  a7c5991a..., ``eco_finish.odb`` c854600d...). Own checks: scan shift (9
  passed: 6,282 flops in 8 chains), outline (65.2% at the floorplan, 67.5%
  final, 2.731:1), pin edges, latency (39 clocks), IR drop (VDD 0.36 mV,
  VSS 0.37 mV) and clocks at ss, tt and ff ("targets: 0 of 5 checks
  failed"): at ss the reset synchronizer's group ``pixel input`` is -216 ps
  and ``control and scan`` -285 ps from the register mean (bound 300; run
  r44: +441), the macro clock pins -158 to +216 ps (bound 500), and at tt
  no clock pin is over 150 ps.
- ``rdn_compact_revb``: every check passed, frozen (7 of 7), goals (46
  cells added, 0 moved, at most 150 and 300), electrical (19 of 19),
  antenna, DRC, LVS and ``record`` (18 of 18 against the figures of r44b)
  included: setup +0.338 ns at ss, hold +0.144 ns at ff, power 79.5 mW.
  Revision B's own checks: the channel check counts 47 added cells (the
  ECO's 45, the repeater and the antenna session's diode), 0 moved, 27
  removed, none outside the channels, and its netlist shifts through every
  chain (9 passed).

Timeline
--------

==================================  ==================  ==================
step                                ``rdn``             ``rdn_compact``
==================================  ==================  ==================
synthesis and floorplan             2 min               2 min
placement (one thread)              14 min              14 min
tree                                4 min               4 min
global and detailed route           39 min              43 min
post-route ECO                      47 min, 5 rounds    66 min, 7 rounds
final views and GDS                 3 min               2 min
sign-off of revision A              25 min              17 min
own checks                          5 min               4 min
revision B layout                   11 min              27 min
sign-off of revision B, its checks  27 min              18 min
whole level                         2 h 58 min          3 h 18 min
==================================  ==================  ==================

Revision B of the derivative
----------------------------

The revision B ECO (``flow/eco_revb.tcl``) changed 5 endpoints, added 45
cells, removed 27 and rerouted 75 nets, as on run r44's database. The
finishing scripts then ran, each on sign-off's parasitics of the result
before it:

- ``flow/eco_revb_repeat.tcl`` read ``u_unpack/eco_330_drive_net`` at
  0.590 ns at ss (the next revision B net, ``u_linebuf/u_xbar/eco_013``,
  at 0.383 ns) and put its load behind ``eco_repeat_022168``
  (``buf_16``) at (741.2, 448.8) um, in the west column channel;
- ``flow/eco_antenna_hop.tcl`` lifted 19 guides of
  ``u_linebuf/u_xbar/_0369_`` that reached ``place13855/A`` on met1 and
  met2 to met3 and met4 and routed the net again, with no violation left
  outside the channels;
- the antenna session (``flow/eco_antenna.tcl``) put one diode beside the
  tap ``eco_net18411_tap`` in a channel in its third round and ended clean.

Sign-off then passed all 31 checks. The added cells stand in the column
channels and the ECO region: sign-off's ``goals`` counts 46 (the diode is
not counted there), the channel check 47.

Worst paths
-----------

Setup at ss and hold at ff in the functional mode, cut by
``scripts/path_excerpt.py`` from this run's sign-off reports.

``rdn`` (as run r18)::

  Startpoint: s_axis_tvalid (input port clocked by clk)
  Endpoint: u_unpack_gate/u_cell
            (rising clock gating-check end-point clocked by clk)
  Path Group: clk
  ...
       1    3.4584    0.1910    0.2338   13.1116 v u_unpack/_797_/Y (sky130_fd_sc_hd__nand4_1)
       1   31.5109    0.1427    0.6379   13.7495 v _259_/X (sky130_fd_sc_hd__or2_4)
       1   42.1327    0.0862    0.3086   14.0581 v u_unpack_gate/wire26140/X (sky130_fd_sc_hd__buf_6)
       1   50.6949    0.0836    0.2866   14.3447 v u_unpack_gate/wire26139/X (sky130_fd_sc_hd__buf_8)
                      0.0882    0.0160   14.3607 v u_unpack_gate/u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                         14.3607   data arrival time
                               -0.3600   15.2077   clock uncertainty
                                0.0000   15.2077   clock reconvergence pessimism
                               -0.4353   14.7724   library setup time
                                         14.7724   data required time
                                          0.4117   slack (MET)

  Startpoint: u_linebuf/bank_macro[4].u_bank/read_data[9]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_regs/alpha[25]$_SDFF_PP0_
            (rising edge-triggered flip-flop clocked by clk)
  ...
       6   28.8638    0.0477    0.0900    1.9800 ^ u_linebuf/bank_macro[4].u_bank/leaf_3422265/X (sky130_fd_sc_hd__clkbu
                      0.0477    0.0010    1.9811 ^ u_linebuf/bank_macro[4].u_bank/read_data[9]$_DFFE_PP_/CLK (sky130_fd_
       2   17.8306    0.1327    0.2768    2.2578 ^ u_linebuf/bank_macro[4].u_bank/read_data[9]$_DFFE_PP_/Q (sky130_fd_sc
                      0.1327    0.0009    2.2588 ^ u_regs/alpha[25]$_SDFF_PP0_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                          2.2588   data arrival time
                                0.0500    2.2593   clock uncertainty
                               -0.0578    2.2015   clock reconvergence pessimism
                               -0.0736    2.1279   library hold time
                                          2.1279   data required time
                                          0.1309   slack (MET)

``rdn_compact``::

  Startpoint: u_unpack/line_row[2]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_detail/window[0].u_variance/approx_step[12]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  ...
       2    5.3654    0.1024    0.1240   13.3701 ^ u_detail/window[0].u_variance/_6671_/Y (sky130_fd_sc_hd__nand2_1)
       2    6.3892    0.2060    0.2219   13.5920 v u_detail/window[0].u_variance/_6676_/Y (sky130_fd_sc_hd__nand3_1)
       4   12.9997    0.2067    0.2685   13.8605 ^ u_detail/window[0].u_variance/_6678_/Y (sky130_fd_sc_hd__nand2_1)
       1    5.4782    0.1387    0.2208   14.0813 v u_detail/window[0].u_variance/_6686_/Y (sky130_fd_sc_hd__o21ai_1)
                      0.1387    0.0002   14.0816 v u_detail/window[0].u_variance/approx_step[12]$_DFF_P_/D
                                         14.0816   data arrival time
                               -0.3600   14.8443   clock uncertainty
                                0.0394   14.8837   clock reconvergence pessimism
                               -0.4527   14.4309   library setup time
                                         14.4309   data required time
                                          0.3494   slack (MET)

  Startpoint: detail_hold[4]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_detail/window[1].u_variance/approx_line[14][0]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  ...
       9   29.0075    0.0479    0.0911    1.1333 ^ leaf_319318/X (sky130_fd_sc_hd__clkbuf_8)
                      0.0479    0.0007    1.1340 ^ detail_hold[4]$_SDFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
       4   12.2629    0.0922    0.2243    1.3583 ^ detail_hold[4]$_SDFFE_PP0P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                      0.0922    0.0001    1.3584 ^ u_detail/window[1].u_variance/approx_line[14][0]$_DFF_P_/SCD
                                          1.3584   data arrival time
                                0.0500    1.2976   clock uncertainty
                               -0.0157    1.2819   clock reconvergence pessimism
                               -0.0677    1.2142   library hold time
                                          1.2142   data required time
                                          0.1442   slack (MET)

The worst setup path is the one of run r44 with 142 ps more slack: the
data arrives as before (the same cells, delays and slews), and the capture
register's clock arrives later. Run r44's finishing round had put a
buffer ahead of the loads of two root-tree nets; this run's round buffers
only the far group. Hold at ff fell from +0.170 to +0.144 ns on a path whose
launch register ``detail_hold[4]`` sits on a leaf below the root.

Global route: overflow and track use
------------------------------------

Both outlines' ``routed.odb`` equal run r44's, and so does everything
before them, global routing included. Neither outline left an overflow,
and track use at the worst cut is run r44's (``scripts/track_use.tcl`` on
the guides of the global-routed database):

==================================  ===================  ===================
span                                ``rdn``              ``rdn_compact``
==================================  ===================  ===================
band, horizontal                    737 of 2,159 (34%)   607 of 974 (62%)
outer channel north, horizontal     59 of 100 (59%)      56 of 108 (52%)
outer channel south, horizontal     51 of 113 (45%)      57 of 113 (50%)
bus channel, vertical, busier row   128 of 233 (55%)     179 of 233 (76%)
column channels, vertical, busiest  45 of 66 (68%)       50 of 66 (75%)
==================================  ===================  ===================

Against release 1.0
-------------------

=========================================  ==================  ==================
figure                                     ``rdn`` (r45, r18)  ``rdn_compact``
=========================================  ==================  ==================
die area                                   6,839,543 um2       4,991,561 um2
utilization, cells, taps and macros/core   50.1%               67.5%
cell area / (core - macro area)            12.3%               21.8%
placed cells                               55,390              51,813
cell area                                  484,331 um2         455,914 um2
wire length                                2,308,451 um        2,171,471 um
WNS / TNS at ss                            +0.412 / 0 ns       +0.349 / 0 ns
hold at ff                                 +0.131 ns           +0.144 ns
power at the workload                      88.6 mW             79.4 mW
clock power                                18.9 mW             10.2 mW
IR drop, sign-off                          0.345 mV            0.344 mV
IR drop, VDD / VSS (own check)             0.29 / 0.31 mV      0.36 / 0.37 mV
global-route overflow                      0                   0
DRC violations                             0                   0
slew misses at ss (limit 0.5 ns)           0                   0
port skew at ss (sign-off)                 0.215 ns            0.300 ns
=========================================  ==================  ==================

Cell area over the core less the macro area: 21.8% in the derivative
(455,914 of 2,091,199 um2) against 12.3% in release 1.0 (484,331 of
3,933,656 um2).

Clock insertion
---------------

Mean clock arrival at the registers from the ``clk`` pin on sign-off's
extraction, and the macro clock pins from the own check (platform
extraction), per corner:

======  ===============  ===================  ============================
corner  ``rdn`` (r18)    ``rdn_compact``      derivative's macro clock pins
======  ===============  ===================  ============================
ss      5.74 ns          3.52 ns (3.515)      3.290 to 3.663 ns
tt      3.17 ns          1.95 ns (1.946)      1.831 to 2.055 ns
ff      2.10 ns          1.29 ns (1.288)      1.240 to 1.401 ns
======  ===============  ===================  ============================

The aim of 3.5 ns at ss is missed by 15 ps. Across corners the mean
arrival spreads over 2.23 ns (3.64 ns in release 1.0). Clock power is
10.17 mW against release 1.0's 18.9 mW. Cells of the clock buffer,
inverter and gate kinds in the final databases: 973 in the derivative
(540 of its trunk, 156 in balancing chains, 17 clock gates) against 2,187
in release 1.0 (1,063 in balancing chains, 17 clock gates).
