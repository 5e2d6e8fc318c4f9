Runs 12 and 13: make signoff on clean checkouts
===============================================

Both runs were one ``make signoff`` on a fresh clone with ``build/`` on an
empty folder, at eight threads and one thread for placement. Run r12 ran
commit 50cc1a9, the revision A flow with the first ECO slew round. Run r13
ran commit e22bb21, which differs from it only in the revision B ECO and in
sign-off's records and pending rows, so its revision A part is the same
flow. Figures on paths through the SRAMs, the power and the IR drop rest on
the SRAMs' typical-only model and are estimates.

===============================  ====================  ====================
step                             r12 (50cc1a9)         r13 (e22bb21)
===============================  ====================  ====================
start                            15:17:44              16:05:53
synthesis and floorplan          1 min                 1 min
placement                        13 min                11 min
tree                             3 min                 3 min
global and detailed route        30 min                32 min
post-route ECO                   34 min                31 min
final views and GDS              3 min                 3 min
clean checkout to GDS            84 min                81 min
sign-off of ``rdn``              22 min                22 min
own checks                       1 min                 2 min
===============================  ====================  ====================

Run r12's revision B steps were stopped during their DRC, once run r13 had
started with the revision B ECO of commit e22bb21. Run r13's revision B
steps are reported below.

Verdicts
--------

::

  r12: SIGNOFF FAIL rdn (not signed off): 28 passed; failed: electrical, record
  r13: SIGNOFF FAIL rdn (not signed off): 28 passed; failed: electrical, record

=====================================  ==============  ==============  ==============
figure                                 r10 (record)    r12             r13
=====================================  ==============  ==============  ==============
setup slack, ss (ns)                   +0.375          +0.066          +0.199
hold slack (ns)                        +0.175          +0.128          +0.132
pins over 0.5 ns slew, ss              10              0               5
pins over capacitance                  0               1 (49.6 fF)     1 (38.3 fF)
clock-pin slew, tt (registers)         122 ps          123 ps          125 ps
port skew, ss                          0.228 ns        0.232 ns        0.252 ns
cell area (um2)                        482,291         483,957         484,373
power, tt workload (mW)                88.3            88.7            88.5
IR drop VDD / VSS (mV)                 0.345 / 0.233   0.345 / 0.233   0.345 / 0.233
timed endpoints                        29,524          29,528          29,514
excepted endpoints                     1,674           1,682           1,654
mutants (all / control)                29/30, 20/20    29/30, 20/20    29/30, 20/20
DRC, LVS, antenna                      clean           clean           clean
=====================================  ==============  ==============  ==============

Every other class passed in both runs: equiv, rtl (6,360 of 6,393
registers proved, the rest on random cycles), gatesim, crossings, clocks,
slack, power, IR, routing, DRC and LVS. Run r12's own checks all passed,
the clock check among them (worst macro clock pin 135 ps at tt, macro
ports from -360 to +358 ps of the register mean at ss against 500 ps), so
the macro clock buffers of the ECO slew round closed that check on a clean
build. The scan shift passed 9 of 9 in both runs.

Electrical
----------

Run r12 missed on one pin: bank 9's ``dout1[24]`` at 49.6 fF against the
macro's 27.56 fF. Its net runs from the pin to a ``clkbuf_2`` 35 um away,
but the router took it east along met3 for 152 um, up on met4 and back for
117 um, because the met3 tracks along the macro's edge were taken. Run r13
missed the same way on bank 7's ``dout1[27]`` (38.3 fF) and on five pins of
two-load nets at up to 0.73 ns, which the slew round of that commit skipped
because it split single-load nets only. Commit 118c161 adds a buffer 10 um
out from any macro output over 90% of its limit, splits slow loads of any
net, and runs the slew round a second time on a new extraction. Run on run
r13's ECO database, that second pass cleared every electrical item at
every corner (setup +0.199 ns and hold +0.132 ns before the hold round).
It has not yet run on a clean checkout.

Record
------

The record check failed on ``excepted_endpoints`` in both runs (1,682 and
1,654 against run r10's 1,674) and in run r12 also on setup slack (0.066
against 0.375 ns, tolerance 0.242 ns). The two runs had the same global
placement, cell for cell, but their detailed placements differed in 20,378
cells. Their resized databases were equal in every cell's name, master,
orientation and place and in the order of cells and nets, but the fence
groups listed their members in different orders. From each of the two
resized databases the legalizer placed 11 cells of the ECO region
differently, and the placement optimizer spread that to 20,378 cells. With
each group's members sorted by name before legalization (commit 118c161)
the two databases gave the same detailed placement. Two clean clones of
that commit, the CI run and run r14, then placed all 98,127 instances
alike in name, master, place and orientation. Sign-off's exception
audit lists scan-in pins among the endpoints that the exceptions reach, but
why their count differs between two runs with the same global placement
and scan chains was not traced. Whether the later stages repeat once
placement does is not yet shown, and the record cannot pass on a clean
checkout until two runs of one flow agree.

After run r13
-------------

The flow after run r13 moves the macros' ``clk0`` leaf buffers beside their
pins rather than adding a buffer there (floorplan note, Post-route ECO). It
ran on run r13's ``eco_setup`` database through both slew passes, the hold
round and the final stage, in a scratch folder, followed by sign-off's
``parasitics``, ``electrical``, ``slack`` and ``clocks`` and the own clock
check. DRC, LVS and the rest were not run on that trial.

=====================================  ==============  ==============
figure                                 run r13         trial
=====================================  ==============  ==============
pins over 0.5 ns slew, ss              5               0
pins over capacitance                  1               0
setup slack, ss (ns)                   +0.199          +0.196
hold slack (ns)                        +0.132          +0.112
worst macro clock pin, tt (ps)         136             138
macro port offsets at ss (ps)          -303 to +506    -171 to +364
own clock check                        fails           passes
=====================================  ==============  ==============

Worst paths of run r13
----------------------

Setup at ss, functional mode (+0.199 ns), ``s_axis_tvalid`` to the
unpacker's clock gate, as in runs r10 and r12, with four port buffers on
the 1.3 mm from the west pins::

  5.5000   11.5722 v input external delay
  0.1070   11.6792 v s_axis_tvalid (in)
  0.3169   11.9961 v wire22223/X (sky130_fd_sc_hd__buf_4)
  0.2719   12.2680 v wire4415/X (sky130_fd_sc_hd__buf_6)
  0.2909   12.5589 v u_unpack/place20432/X (sky130_fd_sc_hd__buf_8)
  0.3489   12.9078 v u_unpack/place20430/X (sky130_fd_sc_hd__buf_12)
  0.1989   13.1067 ^ u_unpack/_790_/Y (sky130_fd_sc_hd__nand2_4)
  0.2296   13.3363 v u_unpack/_797_/Y (sky130_fd_sc_hd__nand4_1)
  0.6375   13.9738 v _259_/X (sky130_fd_sc_hd__or2_4)
  0.3107   14.2845 v u_unpack_gate/wire26219/X (sky130_fd_sc_hd__buf_6)
  0.2832   14.5677 v u_unpack_gate/wire26218/X (sky130_fd_sc_hd__buf_8)
  0.0143   14.5820 v u_unpack_gate/u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)

Hold at ff, both modes (+0.132 ns), bank 6's write enable to its port 0
chip select. The ECO's buffer at the ``clk0`` pin makes the port's clock
later, which took the worst hold slack from +0.175 ns in run r10 to this
path::

  0.0008    1.9747 ^ u_linebuf/u_xbar/bank_write_en[6]$_SDFF_PP0_/CLK (sky130_fd_sc_hd__sdfxtp_4)
  0.2283    2.2029 ^ u_linebuf/u_xbar/bank_write_en[6]$_SDFF_PP0_/Q (sky130_fd_sc_hd__sdfxtp_4)
  0.0353    2.2382 v u_linebuf/bank_macro[6].u_bank/_5_/Y (sky130_fd_sc_hd__inv_6)
  0.1012    2.3395 v u_linebuf/bank_macro[6].u_bank/place17350/X (sky130_fd_sc_hd__buf_12)
  0.0263    2.3658 v u_linebuf/bank_macro[6].u_bank/u_macro/csb0 (sky130_sram_2kbyte_1rw1r_32x512_8)
