Run 11: slew round of the post-route ECO
=========================================

Run r10 signed off open on ``electrical`` alone: 10 pins over the 0.5 ns
slew limit at ss after both ECO setup rounds. The own clock check also
failed on 18 macro clock pins over 150 ps at tt. This run tried the new
``slew`` round of ``flow/eco.tcl`` on run r10's ECO database
(``eco_setup.odb`` and its extraction), then the hold round, the final
stage and sign-off, in scratch folders outside the build. Two variants
ran: trial 1 with the net splits only, trial 2 (commit 50cc1a9) with the
macro clock buffers as well.

Cause
-----

Reading the extraction of each remaining pin showed three causes that
repair_design cannot see on its Steiner estimates:

============================================  ==========  ============  ======
pin (run r10, ss)                             slew (ns)   cause         diodes
============================================  ==========  ============  ======
``u_linebuf/wire26157/A``                     1.006       detour        0
bank 2 ``addr0[5]``                           0.658       diodes        44
bank 0 ``addr1[7]``                           0.630       diodes        56
bank 0 ``addr0[1]``                           0.576       long net      11
bank 1 ``din0[2]``                            0.535       long net      11
bank 1 ``addr1[2]``                           0.510       diodes        52
``u_regs/_2818_/B``                           0.508       long net      1
bank 1 ``din0[22]``                           0.504       long net      0
============================================  ==========  ============  ======

The detour is a ``clkbuf_16`` to ``buf_16`` net whose cells are 543 um
apart, routed over 1.85 mm (0.337 pF). The diodes come from the antenna
repair at global and detailed routing, which adds 11 at a time to a
macro-pin net and does not clear it (GRT-0243 "Unable to repair antennas on
net with diodes"). The round's method is in the floorplan note, section
Post-route ECO.

Results
-------

::

  ECO slew: 29 nets split
  ECO slew: clock pin u_linebuf/bank_macro\[0\].u_bank/u_macro/clk0 at 0.395 ns gets a buffer, 66 diodes moved
  ECO slew: 9 macro clock pins buffered
  ECO slew 1: 54 cells added, 83 nets to route again

=====================================  ==========  ==========  ==========
figure                                 run r10     trial 1     trial 2
=====================================  ==========  ==========  ==========
pins over 0.5 ns, ss                   10          0           0
worst slew, ss (ns)                    1.006       0.444       0.444
setup slack, ss (ns)                   +0.375      +0.375      +0.375
hold slack, ff (ns)                    +0.175      +0.175      +0.175
cell area (um2)                        482,291     483,115     not read
clock pins over 150 ps, tt (own)       18          not run     0
worst macro clock pin, tt (ps)         242         not run     137
largest macro clock offset, ss (ps)    +224        not run     +468
sign-off classes run                   all         all         4 of 32
=====================================  ==========  ==========  ==========

Trial 1's full sign-off passed every class but ``electrical``, which
failed only because its pending row had nothing left to cover (29 passed,
DRC, LVS and record among them). Trial 2 ran ``parasitics``,
``electrical``, ``slack`` and ``clocks`` (all clean besides the stale
pending row) and the own clock check at ss, tt and ff (every rule
passing). Its DRC, LVS and antenna were not run here; the clean-checkout
run that follows covers them. A ``clkbuf_8`` at the clock pins left bank
0's ``clk0`` at 206 ps at tt behind its 66 diodes, so the round uses a
``clkbuf_16``.

The clock buffers add about 0.3 ns to each ``clk0`` latency at ss. Bank
2's port is then 468 ps from the register mean against the own check's
500 ps, which leaves little margin.

Worst paths of trial 1
----------------------

Setup at ss, functional mode (+0.375 ns), ``s_axis_tvalid`` to the
unpacker's clock gate::

  5.5000   11.4476 v input external delay
  0.3133   11.8695 v wire22223/X (sky130_fd_sc_hd__buf_4)
  0.4094   12.2789 v wire4415/X (sky130_fd_sc_hd__buf_4)
  0.4549   12.7338 v u_unpack/place20430/X (sky130_fd_sc_hd__buf_12)
  0.1719   12.9057 ^ u_unpack/_790_/Y (sky130_fd_sc_hd__nand2_8)
  0.2201   13.1258 v u_unpack/_797_/Y (sky130_fd_sc_hd__nand4_1)
  0.6269   13.7527 v _259_/X (sky130_fd_sc_hd__or2_4)
  0.3427   14.0954 v u_unpack_gate/wire26077/X (sky130_fd_sc_hd__clkbuf_8)
  0.2845   14.3798 v u_unpack_gate/wire26076/X (sky130_fd_sc_hd__buf_8)
  0.0124   14.3923 v u_unpack_gate/u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
           14.3923   data arrival time
           14.7670   data required time

Hold at ff, functional mode (+0.175 ns)::

  Startpoint: u_detail/noise_model[0].scale_parity$_DFF_P_
  Endpoint: u_detail/noise_model[0].product_parity$_DFF_P_
  0.0021    1.9601 ^ u_detail/noise_model[0].scale_parity$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
  0.2184    2.1784 ^ u_detail/noise_model[0].scale_parity$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
  0.0009    2.1793 ^ u_detail/noise_model[0].product_parity$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
            2.1793   data arrival time
            2.0040   data required time
