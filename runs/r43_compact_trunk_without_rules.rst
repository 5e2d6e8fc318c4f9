Run 43: the derivative with the trunk's repeaters and no tree rules
===================================================================

Commit dd7a287: ``flow/clock_trunk.tcl`` as in run r42 (repeaters every
500 um on trunk wires, a buffer beside each write clock pin), and the tree
builder's non-default rules taken off its 21 nets after the tree is built.
``make LEVEL=rdn_compact final`` in ``build/rdn_compact`` from the tree
stage on run r41's placement, eight threads, 16:08 to 17:24; then
``signoff run signoff/rdn_compact.toml --record``, revision B's layout and
sign-off, ``make LEVEL=rdn_compact scan-shift targets`` and revision B's
two own checks.

Flow
----

- Tree stage: 22 repeaters on 14 nets; no net kept a non-default rule.
- Global route: no overflow, none left by the repairs after it (357
  buffers, 44 hold buffers); antenna repair 573 violations down in five
  rounds, 1,656 diodes.
- Detailed route: no violation, no antenna left.
- Post-route ECO: setup +0.102 ns at ss on sign-off's extraction before
  it; setup rounds 55 and 0 cells; slew rounds 20 nets (32 cells) and 4 nets
  (5 cells); hold round none. Every incremental route ended. Final database
  md5 5e954bb0....

Sign-off
--------

::

  SIGNOFF FAIL rdn_compact (not signed off): 28 passed; failed: electrical;
    not applicable: frozen, rebuilt, levels, faults, record

- slack: setup +0.245 ns at ss, hold +0.170 ns at ff.
- electrical: 39 pins over the 0.5 ns slew limit at ss (run r41: 104), 3 at
  tt. The worst, 1.064 ns, is one data net in the variance window 1
  (``_4970_/Y`` to the second ECO slew round's buffer, with an antenna
  diode). The others are clock nets: the gate outputs of banks 5 and 9 to
  their two macro buffers (0.62 and 0.65 ns), bank 6's write clock chain
  (0.59 and 0.62 ns), and a balancing buffer's net that carries 22 antenna
  diodes (0.53 ns). The gate nets stay under the 500 um repeater reach.
- drc, lvs, antenna, clocks, ir, power and the rest pass. Figures recorded
  in runs/signoff.csv.

Own checks
----------

Scan shift (8 chains, 6,282 flops), outline (65.2% at the floorplan, 67.6%
final), pin edges, latency (39 clocks) and IR drop (0.36 mV a rail) pass.
The clock check fails at ss on the macros: bank 6 798 ps, bank 8 716 ps and
bank 9 877 ps after the register mean (bound 500). The write clock pins now
sit one buffer behind the read clock pins (``clk0`` 0.24 to 0.79 ns after
``clk1``), and the east columns behind the repeaters; the read capture
misses of run r41 are gone. Fast and typical pass.

Revision B
----------

The ECO on run r43's final database changed 5 endpoints: 45 cells added and one
antenna diode after it, 27 removed, none moved, 75 nets rerouted, every added cell in the macro
channels or the ECO region (``scripts/check_eco_cells.py``: pass), setup
+0.055 ns and hold +0.158 ns in the ECO's own timing; its netlist shifts
through every chain. ``signoff run signoff/rdn_compact_revb.toml
--record``:

::

  SIGNOFF FAIL rdn_compact_revb (not signed off): 29 passed; failed: electrical;
    not applicable: rebuilt, levels, faults, record

frozen, equiv, goals, drc and lvs pass; ``electrical`` fails on the same 39
pins as revision A.

Worst paths
-----------

Setup at ss and hold at ff from sign-off's functional mode, cut by
``scripts/path_excerpt.py``:

::

  Startpoint: u_detail/window[1].u_variance/detail_line[17][12]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_detail/window[1].u_variance/square_old[20]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  ...
       1    9.2823    0.3471    0.2509   13.5144 ^ u_detail/window[1].u_variance/_5041_/Y (sky130_fd_sc_hd__o21ai_1)
       2    9.0707    0.0914    0.3429   13.8573 ^ u_detail/window[1].u_variance/place11514/X (sky130_fd_sc_hd__buf_2)
       2    8.5891    0.2540    0.2575   14.1148 v u_detail/window[1].u_variance/_5239_/Y (sky130_fd_sc_hd__nand3_1)
       1    6.3403    0.1596    0.2180   14.3328 ^ u_detail/window[1].u_variance/_5255_/Y (sky130_fd_sc_hd__nand2_1)
       1    2.8657    0.0792    0.1384   14.4712 v u_detail/window[1].u_variance/_5258_/Y (sky130_fd_sc_hd__nand2_1)
                      0.0792    0.0001   14.4713 v u_detail/window[1].u_variance/square_old[20]$_DFF_P_/D (sky130_fd_sc_
                                         14.4713   data arrival time
                               -0.3600   14.8606   clock uncertainty
                                0.2893   15.1499   clock reconvergence pessimism
                               -0.4340   14.7160   library setup time
                                         14.7160   data required time
                                         14.7160   data required time
                                          0.2447   slack (MET)

  Startpoint: u_level2/two_dimensional.history[2][0]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_linebuf/bank_macro[3].u_bank/read_data[7]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk)
  ...
       3  139.8058    0.1181    0.1542    0.9155 ^ trunk_repeater_719296/X (sky130_fd_sc_hd__clkbuf_16)
      12  136.2540    0.1153    0.1726    1.0881 ^ trunk_unit2_tap_1/X (sky130_fd_sc_hd__clkbuf_16)
      16   53.0211    0.0778    0.1373    1.2254 ^ trunk_unit2_leaf_13/X (sky130_fd_sc_hd__clkbuf_8)
                      0.0780    0.0029    1.2283 ^ u_level2/two_dimensional.history[2][0]$_DFFE_PP_/CLK (sky130_fd_sc_hd
       2   11.7557    0.0927    0.2569    1.4852 ^ u_level2/two_dimensional.history[2][0]$_DFFE_PP_/Q (sky130_fd_sc_hd__
                      0.0927    0.0004    1.4856 ^ u_linebuf/bank_macro[3].u_bank/read_data[7]$_DFFE_PP_/SCD (sky130_fd_
                                          1.4856   data arrival time
                                0.0500    1.4091   clock uncertainty
                               -0.0282    1.3808   clock reconvergence pessimism
                               -0.0653    1.3155   library hold time
                                          1.3155   data required time
                                          1.3155   data required time
                                          0.1701   slack (MET)

Against release 1.0 and run r41
-------------------------------

=========================================  ===============  ===============  ===============
figure                                     ``rdn`` (r19)    r41              r43
=========================================  ===============  ===============  ===============
die area (um2)                             6,839,543        4,991,561        4,991,561
utilization, cells, taps and macros/core   50.1%            67.5%            67.6%
utilization, cells/area beside macros      12.3%            21.8%            21.9%
wire length (um)                           2,308,451        2,184,206        2,176,820
WNS / TNS at ss (ns)                       +0.412 / 0       +0.376 / 0       +0.245 / 0
hold at ff (ns)                            +0.131           +0.166           +0.170
power at the workload (mW)                 88.6             79.1             79.5
clock power (mW)                           18.9             9.9              10.2
IR drop, sign-off (mV)                     0.345            0.370            0.344
global-route overflow                      0                0                0
DRC violations                             0                0                0
slew misses at ss                          0                104              39
mean clock arrival ss / tt / ff (ns)       5.74/3.17/2.10   3.14/1.73/1.15   3.48/1.92/1.27
=========================================  ===============  ===============  ===============

The power, IR drop and SRAM paths rest on the SRAMs' typical-only model and
are estimates. The repeaters cost 0.34 ns of insertion at ss, which stays
under the aim of 3.5 ns.
