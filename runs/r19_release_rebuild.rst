Run 19: release 1.0 rebuilt by the levelled Makefile
====================================================

A fresh clone of commit f5a2036 with ``build/`` on an empty folder ran
``make LEVEL=rdn signoff-level``, release 1.0's whole sign-off (flow to GDS,
``signoff run``, own checks, revision B), alone at eight threads from
05:29. The commit added the compact derivative's levels to the Makefile
and its own settings file, and left every file that is hashed into
``rdn``'s stages as it was. The run checks that this did not change release
1.0 (design review C3).

=============================  ==================  ==================
database                       runs r16 to r18     run r19
=============================  ==================  ==================
``floorplan.odb``              ``e14cab8b...``     ``e14cab8b...``
``placed.odb``                 ``3f848d88...``     ``3f848d88...``
``routed.odb``                 ``0a952af0...``     ``0a952af0...``
``final.odb``, revision A      ``21c897bc...``     ``21c897bc...``
``final.odb``, revision B      ``0e92ed0e...``     ``0e92ed0e...``
=============================  ==================  ==================

Every database equals run r18's byte for byte, so the figures of run r18
stand for release 1.0 (setup +0.412 ns, hold +0.131 ns for revision A).

::

  SIGNOFF PASS rdn: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rdn_revb: 31 passed; not applicable: rebuilt, levels, faults
  targets: 0 of 5 checks failed

The own checks of commit f5a2036 ran. The later changes to
``scripts/check_outline.tcl`` and ``scripts/check_floorplan.tcl`` (core
against ``RDN_CORE_UM``, die against the level's area goal, outer channels
against their setting) were run on run r18's databases and passed with the
same verdicts, but not inside this run.

Worst paths
-----------

The worst setup path at ss and the worst hold path at ff, from
``signoff run signoff/rdn.toml`` of this run (functional mode), cut by
``scripts/path_excerpt.py``. Release 1.0's setup limit is the pixel input
path into the unpacker's clock gate.

::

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

Global route
------------

Global routing ended without overflow after its extra rounds. Track use on
the global-routed database (``scripts/track_use.tcl``), at the worst cut:

==================================  ======  ========  ===
span                                wires   capacity  use
==================================  ======  ========  ===
band, horizontal (917.70 um)        737     2,159     34%
outer channel north, horizontal     59      100       59%
outer channel south, horizontal     51      113       45%
bus channel, vertical, south row    128     233       55%
column channels, vertical           45      66        68%
==================================  ======  ========  ===
