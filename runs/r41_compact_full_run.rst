Run 41: the derivative to GDS and sign-off
==========================================

``make LEVEL=rdn_compact final`` in ``build/rdn_compact`` from synthesis,
with the settings of commit 2c81f83 (the repairs at global route of runs
r33 to r40), eight threads and one for placement, from 13:17 to 14:45. Then
``signoff run signoff/rdn_compact.toml --record``, revision B's layout
(``make LEVEL=rdn_compact revb-layout``) and ``signoff run
signoff/rdn_compact_revb.toml --record`` side by side, and the own checks.
The own checks started as ``make LEVEL=rdn_compact scan-shift targets
revb-eco-cells revb-scan-shift``; an edit of ``flow/clock_trunk.tcl`` made
during that make changed the tree stage's hash and the make started to
rebuild from the tree, so it was stopped in global routing, and the checks
that had not run (pins, IR, clocks and revision B's two) ran by hand with
the recipes' own commands on run r41's databases, which that rebuild had
not reached.

Flow
----

- Placement byte for byte equal to run r32's (``placed.odb``), and the
  routed database equal to run r40's (md5 565df21f...): the trial and the
  make give the same layout.
- Global route: no overflow; both repairs' routes left no g-cell over
  capacity; the band's peak 611 of 974 tracks (62.7%). Detailed route: no
  violation, antennas clean after the router's repair.
- Post-route ECO: setup rounds 23 and 3 cells; slew rounds 23 nets split
  (36 cells) and 5 nets (7 cells), where run r32's first slew round needed
  180 nets and 224 cells and stopped; hold round 3 buffers. Final database
  md5 5bf096ba....

Sign-off
--------

::

  SIGNOFF FAIL rdn_compact (not signed off): 28 passed; failed: electrical;
    not applicable: frozen, rebuilt, levels, faults, record

- slack: setup +0.376 ns at ss, hold +0.166 ns at ff, both modes.
- electrical: 104 pins over the 0.5 ns slew limit at ss (5 at tt), the worst
  1.075 ns at ``u_linebuf/u_pack_b/eco_slew2_122133/A`` and 1.070 ns at
  ``u_linebuf/u_xbar/_0906_/Y``. Most are on the derivative's clock trunk,
  which the post-route ECO leaves alone: the branch buffers at the band's
  centre drive taps and bank gates up to 1.8 mm away on one wire (up to
  1.0 ns), and the bank gates' outputs reach 0.60 to 0.66 ns after the ECO
  moved each write clock pin's buffer from the band edge to the pin. Two
  misses are data nets whose second ECO slew round buffer was placed far
  from its loads.
- drc, lvs, antenna, routing, ir, clocks, power and the rest pass.

The figures were written to runs/signoff.csv with ``--record``.

Own checks
----------

================  ======  ===================================================================
check             result  figures
================  ======  ===================================================================
scan shift        pass    8 chains of 785 to 786 flops, 6,282 scan flops
outline           pass    65.2% at the floorplan, 67.5% final, die 2.731:1
pin edges         pass    160 signal ports, none on the south edge
latency           pass    39 clocks, constant over 40,960 beats (limit 45)
IR drop           pass    VDD 0.41 mV, VSS 0.41 mV (limit 3% of 1.60 V)
clocks            fail    at ss: bank 8's clocks 576 ps after the register mean (bound 500);
                          read capture of banks 6, 8 and 9 clocked 525 to 712 ps before
                          ``clk1``; fast and typical pass
================  ======  ===================================================================

Macro clock pins at ss came out from 3.124 to 3.631 ns, the east banks
latest (bank 8: 3.592 and 3.631 ns), behind the same long trunk wires.

Revision B
----------

The ECO (``flow/eco_revb.tcl``) on run r41's final database changed 5
endpoints: 45 cells added, 27 removed, none moved, 75 nets rerouted, every
added cell in the macro channels or the ECO region
(``scripts/check_eco_cells.py``: pass); setup +0.085 ns and hold +0.154 ns
in the ECO's own timing. Its scan netlist shifts through every chain.
``signoff run signoff/rdn_compact_revb.toml``: frozen, equiv and lvs pass,
electrical fails as in revision A, so it is not signed off either.

Worst paths
-----------

Setup at ss and hold at ff from sign-off's functional mode, cut by
``scripts/path_excerpt.py``:

::

  Startpoint: u_unpack/line_row[1]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_detail/window[0].u_variance/approx_step[12]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  ...
       2    5.6752    0.1907    0.2093   13.3454 v u_detail/window[0].u_variance/_6676_/Y (sky130_fd_sc_hd__nand3_1)
       4   13.2654    0.2103    0.2636   13.6090 ^ u_detail/window[0].u_variance/_6678_/Y (sky130_fd_sc_hd__nand2_1)
       1    5.7915    0.1434    0.2270   13.8360 v u_detail/window[0].u_variance/_6686_/Y (sky130_fd_sc_hd__o21ai_1)
                      0.1434    0.0003   13.8363 v u_detail/window[0].u_variance/approx_step[12]$_DFF_P_/D (sky130_fd_sc
                                         13.8363   data arrival time
                               -0.3600   14.6281   clock uncertainty
                                0.0385   14.6666   clock reconvergence pessimism
                               -0.4544   14.2122   library setup time
                                         14.2122   data required time
                                          0.3760   slack (MET)

  Startpoint: d1_delay[8]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_linebuf/u_pack_b/holding[56]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk)
  ...
      12  126.0463    0.1078    0.1795    0.9223 ^ trunk_unit2_tap_0/X (sky130_fd_sc_hd__clkbuf_16)
      16   57.9109    0.0834    0.1392    1.0615 ^ trunk_unit2_leaf_7/X (sky130_fd_sc_hd__clkbuf_8)
       2   15.1573    0.1120    0.2460    1.3086 ^ d1_delay[8]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                      0.1120    0.0004    1.3090 ^ u_linebuf/u_pack_b/holding[56]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sedfxb
                                          1.3090   data arrival time
                                0.0500    1.2380   clock uncertainty
                               -0.0276    1.2104   clock reconvergence pessimism
                               -0.0674    1.1430   library hold time
                                          1.1430   data required time
                                          0.1660   slack (MET)

Global route: overflow and track use
------------------------------------

No overflow in the main route, and none left by the repairs after it. Track
use on run r40's global-routed database, which gave this run's routed
database byte for byte (``scripts/track_use.tcl``), at the worst cut:

==================================  ======  ========  ===
span                                wires   capacity  use
==================================  ======  ========  ===
band, horizontal (414.00 um)        611     974       63%
outer channel north, horizontal     57      108       53%
outer channel south, horizontal     51      113       45%
bus channel, vertical, south row    175     233       75%
column channels, vertical (3 to 4)  49      66        74%
==================================  ======  ========  ===

Against release 1.0
-------------------

Release 1.0's figures are run r19's (equal to run r18's), the derivative's
run r41's; the power, IR drop and paths through the SRAMs rest on their
typical-only model and are estimates.

=========================================  ==================  ==================
figure                                     ``rdn`` (r19)       ``rdn_compact``
=========================================  ==================  ==================
die area                                   6,839,543 um2       4,991,561 um2
utilization, cells, taps and macros/core   50.1%               67.5%
utilization, cells/area beside macros      12.3%               21.8%
placed cells                               55,390              51,727
wire length                                2,308,451 um        2,184,206 um
WNS / TNS at ss                            +0.412 / 0 ns       +0.376 / 0 ns
hold at ff                                 +0.131 ns           +0.166 ns
power at the workload                      88.6 mW             79.1 mW
clock power                                18.9 mW             9.9 mW
IR drop, VDD / VSS (own check)             0.345 / 0.233 mV    0.41 / 0.41 mV
global-route overflow                      0                   0
DRC violations                             0                   0
slew misses at ss (limit 0.5 ns)           0                   104
=========================================  ==================  ==================

Clock insertion
---------------

Mean clock arrival at the registers from the ``clk`` pin, sign-off's
figures per corner:

======  ===============  ===================
corner  ``rdn`` (r19)    ``rdn_compact``
======  ===============  ===================
ss      5.74 ns          3.14 ns
tt      3.17 ns          1.73 ns
ff      2.10 ns          1.15 ns
======  ===============  ===================

The spread across corners is 1.99 ns for the derivative against 3.64 ns
for release 1.0, and the aim of 3.5 ns at ss is met. The clock tree and
gates hold 654 cells against 2,138 (``scripts/unit_picture.py`` on each
final database).
