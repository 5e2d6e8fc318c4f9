Run 44: make signoff of all four levels on a clean checkout of commit 07adaa5
=============================================================================

One ``make signoff`` on a fresh clone of commit 07adaa5 with ``build/`` on
an empty folder, started at 19:11:58, the two outlines side by side at eight
threads each on a 15-core machine. The run did not finish: at about 22:28
the disk filled up (old build folders of earlier runs, trial databases and
this run's own outputs), and every process on the machine ended, among them
this run during the antenna route of the derivative's revision B ECO and a
trial of the next change. ``rdn`` had finished at 22:19:49 with every step
passed ("0 of 7 sign-off steps failed"). Commit 07adaa5 adds the derivative's
balanced bank columns, two buffers per macro clock pin and the finishing
slew round of the post-route ECO (floorplan note of the derivative, clock
tree). Figures on paths through the SRAMs, the power and the IR drop rest
on the SRAMs' typical-only model and are estimates.

Verdicts
--------

::

  SIGNOFF PASS rdn: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rdn_revb: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL rdn_compact (not signed off): 29 passed; failed: record;
    not applicable: frozen, rebuilt, levels, faults
  rdn_compact_revb: not reached (the run stopped during its layout; run
    again, the ECO's antenna session stopped with one violation left)

- ``rdn`` and ``rdn_revb``: every database equalled run r18's byte for byte
  (``routed.odb`` 0a952af0..., ``final.odb`` 21c897bc..., revision B's
  ``final.odb`` 0e92ed0e...), so release 1.0's figures are those of run
  r18, and every own check passed again.
- ``rdn_compact``: every check but ``record`` passed, ``electrical``
  included (19 of 19 items; run r43 had 39 slew misses). ``record`` failed
  on one figure: 1,750 excepted endpoints against the 1,732 that run r43
  recorded. This commit's clock trunk changed the figure. ``signoff run
  signoff/rdn_compact.toml --record`` on this run's databases then gave
  ``SIGNOFF PASS rdn_compact: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record`` and wrote its figures to runs/signoff.csv (1,750
  excepted endpoints, setup +0.207 ns, hold +0.170 ns). The level is still
  not signed off: the own clock check below fails, and a clean run of one
  commit has to pass ``record`` too.
- Own checks of ``rdn_compact``: scan shift (8 chains, 6,282 flops), outline
  (65.2% at the floorplan, 67.5% final), pin edges, latency (39 clocks) and
  IR drop (0.36 and 0.37 mV) pass. ``clocks`` passes at ff and tt and fails
  at ss on the reset synchronizer: ``u_reset_sync/stage1_n`` and
  ``stage2_n`` come 441 ps after the register mean (bound 300), in the
  groups ``pixel input`` and ``control and scan``. Every macro clock pin is
  now within -163 to +211 ps of the register mean (run r43: up to +877).
  Cause: the finishing round put a buffer in front of all loads of two
  root-tree nets, one on each of its passes, so the reset synchronizer's
  branch got two ``clkbuf_16`` more than before.

Timeline
--------

==================================  ==================  ==================
step                                ``rdn``             ``rdn_compact``
==================================  ==================  ==================
synthesis and floorplan             2 min               2 min
placement (one thread)              13 min              14 min
tree                                5 min               4 min
global and detailed route           36 min              39 min
post-route ECO                      48 min, 5 rounds    80 min, 7 rounds
final views and GDS                 4 min               2 min
sign-off of revision A              26 min              19 min
own checks, revision B, its checks  54 min              stopped
whole level                         3 h 8 min           (3 h 16 min when stopped)
==================================  ==================  ==================

Revision B of the derivative
----------------------------

The revision B ECO (``flow/eco_revb.tcl``) on this run's final database
changed 5 endpoints: 45 cells added, 27 removed, 75 nets rerouted, as on
run r43's database. Its antenna session was in its detailed route when the
run stopped. Run again on the same databases in the same checkout (``make
LEVEL=rdn_compact revb-layout``), the antenna session (``flow/eco_antenna.tcl``)
stopped with "antenna violations left after 5 repairs": the crossbar net
``u_linebuf/u_xbar/_0369_`` kept one violation at the pin
``u_linebuf/u_xbar/place13855/A`` after three diodes were added for that
pin (``eco_diode_0``, ``_2``, ``_3``), so revision B has no layout on this
run and was not signed off. On run r43's database the same ECO needed one
diode. The gate is a revision A buffer in the band (``buf_4`` at x 1,754
um, y 778 um), and revision B's cells must stay in the ECO region and the
macro channels, so the session puts each diode at the nearest channel
point, about 220 um from the gate, where it does not protect it; the two
jumper rounds before the diodes did not clear it either. A fix (a layer hop
or a route of the net that reaches the gate from above) is open. The
``signoff run`` that followed read no layout and counts for nothing.

Revision B of r44's derivative again, with the layer hop (r44b). The same
ECO on the same databases, then ``flow/eco_antenna_hop.tcl`` (commit
2785e89): it lifted the 19 guides of ``_0369_`` that reached ``place13855``
on met1 and met2 to met3 and met4 and routed the net again, which cleared
that pin; the antenna session then put one diode beside the tap
``eco_net18411_tap`` in a channel (third round) and ended clean. The GDS
was streamed in the checkout of run r44, and ``signoff run
signoff/rdn_compact_revb.toml --record`` gave ``SIGNOFF FAIL
rdn_compact_revb (not signed off): 29 passed; failed: electrical``. Frozen,
goals (45 cells added, 0 moved), equiv, antenna, DRC, LVS and all 36 items
of slack passed: setup +0.194 ns at ss, hold +0.169 ns at ff, 1,750
excepted endpoints. Electrical failed on one pin,
``u_unpack/eco_330_receive/A`` at 0.580 ns at ss (limit 0.5): the end of the
unpacker's tap chain, about 1,470 um from the west column channel to the
ECO region. The channel check counted 46 added cells (the diode included),
0 moved, 27 removed, none outside the channels. Those figures are
revision B's rows in runs/signoff.csv. Commit 64a29e7 adds
``flow/eco_revb_repeat.tcl``, which puts that pin behind a ``buf_16``
halfway along the chain (eco/README.rst, finishing scripts).

Trial of commit 64a29e7's revision B finishing scripts on the same ECO
result (the flow's commands run by hand in a trial folder): sign-off's
parasitics put ``u_unpack/eco_330_drive_net`` at 0.582 ns at ss, the next
revision B net at 0.366 ns; ``flow/eco_revb_repeat.tcl`` put its load
behind ``eco_repeat_022171`` (``buf_16``) at (741.2, 448.8) um, legalized to
(736.5, 443.4) in the west column channel, and routed both halves; the
layer hop and the antenna session then ran as in r44b (19 guides lifted, one
diode in the third round). The channel check and sign-off of that trial
read the database before the antenna session had written its result (the
copy started too early): 46 added cells there (the ECO's 45 and the
repeater; the session's diode makes 47), 0 moved, 27 removed, none outside
the channels. Sign-off therefore counts only for
what the antenna session does not change: electrical passed 19 of 19
items, slack 36 of 36 and frozen 7 of 7, and antenna failed on the tap net
that the session then fixed. It was stopped during DRC.

Post-route ECO of the derivative
--------------------------------

Setup rounds 34 and 2 cells; slew rounds 21 nets split in the first (33
cells) and 2 nets (2 cells) in the second. The slew rounds left five clock nets:
bank 6's write clock wire (routed round through the column channel of
bank 4 again, as in run r43), bank 3's write clock wire, two root-tree nets
with 11 and 14 antenna diodes, and a column wire at 0.469 ns. The
finishing round split four of them in its first pass (bank 6's and bank
3's wires at the middle, in their column channels, and each root net
before all of its loads) and the first root net once more in its second
pass; it left the column wire, under its 0.48 ns bound. Sign-off then found
no pin over the slew limit.

Worst paths
-----------

Setup at ss and hold at ff in the functional mode, cut by
``scripts/path_excerpt.py``.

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
                                         14.7724   data required time
                                          0.4117   slack (MET)

  Startpoint: u_linebuf/bank_macro[4].u_bank/read_data[9]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_regs/alpha[25]$_SDFF_PP0_
            (rising edge-triggered flip-flop clocked by clk)
  ...
       1    4.2826    0.0257    0.0570    1.8900 ^ u_linebuf/bank_macro[4].u_bank/balance_2_32_022934/X (sky130_fd_sc_hd
       6   28.8638    0.0477    0.0900    1.9800 ^ u_linebuf/bank_macro[4].u_bank/leaf_3422265/X (sky130_fd_sc_hd__clkbu
                      0.0477    0.0010    1.9811 ^ u_linebuf/bank_macro[4].u_bank/read_data[9]$_DFFE_PP_/CLK (sky130_fd_
       2   17.8306    0.1327    0.2768    2.2578 ^ u_linebuf/bank_macro[4].u_bank/read_data[9]$_DFFE_PP_/Q (sky130_fd_sc
                      0.1327    0.0009    2.2588 ^ u_regs/alpha[25]$_SDFF_PP0_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                          2.2588   data arrival time
                                0.0500    2.2593   clock uncertainty
                               -0.0578    2.2015   clock reconvergence pessimism
                               -0.0736    2.1279   library hold time
                                          2.1279   data required time
                                          2.1279   data required time
                                          0.1309   slack (MET)

``rdn_compact``::

  Startpoint: u_unpack/line_row[2]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_detail/window[0].u_variance/approx_step[12]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  ...
       2    5.3654    0.1024    0.1240   13.5123 ^ u_detail/window[0].u_variance/_6671_/Y (sky130_fd_sc_hd__nand2_1)
       2    6.3892    0.2060    0.2219   13.7342 v u_detail/window[0].u_variance/_6676_/Y (sky130_fd_sc_hd__nand3_1)
       4   12.9997    0.2067    0.2685   14.0027 ^ u_detail/window[0].u_variance/_6678_/Y (sky130_fd_sc_hd__nand2_1)
       1    5.4782    0.1387    0.2208   14.2235 v u_detail/window[0].u_variance/_6686_/Y (sky130_fd_sc_hd__o21ai_1)
                      0.1387    0.0002   14.2238 v u_detail/window[0].u_variance/approx_step[12]$_DFF_P_/D (sky130_fd_sc
                                         14.2238   data arrival time
                               -0.3600   14.8443   clock uncertainty
                                0.0394   14.8837   clock reconvergence pessimism
                               -0.4527   14.4309   library setup time
                                         14.4309   data required time
                                         14.4309   data required time
                                          0.2072   slack (MET)

  Startpoint: u_level1/out_approx[8]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_linebuf/u_pack_b/packed_group[68]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk)
  ...
      13  130.5398    0.1109    0.1705    1.0774 ^ trunk_unit2_tap_0/X (sky130_fd_sc_hd__clkbuf_16)
      16   49.9976    0.0738    0.1329    1.2104 ^ trunk_unit2_leaf_5/X (sky130_fd_sc_hd__clkbuf_8)
                      0.0738    0.0012    1.2116 ^ u_level1/out_approx[8]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)
       7   34.2399    0.0812    0.2524    1.4640 ^ u_level1/out_approx[8]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
                      0.0812    0.0007    1.4647 ^ u_linebuf/u_pack_b/packed_group[68]$_DFFE_PP_/D (sky130_fd_sc_hd__sed
                                          1.4647   data arrival time
                                0.0500    1.4399   clock uncertainty
                               -0.0322    1.4077   clock reconvergence pessimism
                               -0.1129    1.2948   library hold time
                                          1.2948   data required time
                                          1.2948   data required time
                                          0.1699   slack (MET)

Global route: overflow and track use
------------------------------------

Neither outline left an overflow in its global route, and the derivative's
repairs after the step left no g-cell over capacity. Track use on each
outline's global-routed database (``scripts/track_use.tcl`` with the
guides), at the worst cut:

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
figure                                     ``rdn`` (r44, r18)  ``rdn_compact``
=========================================  ==================  ==================
die area                                   6,839,543 um2       4,991,561 um2
utilization, cells, taps and macros/core   50.1%               67.5%
placed cells                               55,390              51,817
cell area                                  484,331 um2         455,961 um2
wire length                                2,308,451 um        2,172,161 um
WNS / TNS at ss                            +0.412 / 0 ns       +0.207 / 0 ns
hold at ff                                 +0.131 ns           +0.170 ns
power at the workload                      88.6 mW             79.4 mW
clock power                                18.9 mW             10.2 mW
IR drop, sign-off                          0.345 mV            0.344 mV
IR drop, VDD / VSS (own check)             0.29 / 0.31 mV      0.36 / 0.37 mV
global-route overflow                      0                   0
DRC violations                             0                   0
slew misses at ss (limit 0.5 ns)           0                   0
port skew at ss (sign-off)                 0.215 ns            0.431 ns
=========================================  ==================  ==================

Clock insertion
---------------

Mean clock arrival at the registers from the ``clk`` pin on sign-off's
extraction, and the macro clock pins from the own check, per corner:

======  ===============  ===================  ============================
corner  ``rdn`` (r18)    ``rdn_compact``      derivative's macro clock pins
======  ===============  ===================  ============================
ss      5.74 ns          3.52 ns              3.290 to 3.663 ns
tt      3.17 ns          1.95 ns              1.831 to 2.055 ns
ff      2.10 ns          1.29 ns              1.240 to 1.401 ns
======  ===============  ===================  ============================
