Run 14: make signoff on a clean checkout of commit 118c161
==========================================================

One ``make signoff`` on a fresh clone of commit 118c161 with ``build/`` on
an empty folder, started at 17:50:11. It is the first clean run with the
second ECO slew pass, the macro output and multi-load splits, and the
sorted fence members (runs/r12_r13_clean_checkout_runs.rst). The macro
clock pins still got an added ``clkbuf_16`` in this commit. Figures on
paths through the SRAMs, the power and the IR drop are estimates.

===============================  ==========
step                             r14
===============================  ==========
synthesis and floorplan          1 min
placement                        10 min
tree                             3 min
global and detailed route        26 min
post-route ECO (5 rounds)        37 min
final views and GDS              3 min
clean checkout to GDS            80 min
sign-off of ``rdn``              21 min
own checks                       3 min
===============================  ==========

::

  SIGNOFF FAIL rdn (not signed off): 29 passed; failed: record
  fail excepted_endpoints: 1640, recorded as 1674 (within 0.02)

=====================================  ==============  ==============
figure                                 r13             r14
=====================================  ==============  ==============
setup slack, ss (ns)                   +0.199          +0.410
hold slack (ns)                        +0.132          +0.131
pins over 0.5 ns slew, ss              5               0 (worst 0.450)
pins over capacitance                  1               0 (worst 22.7 fF)
port skew, ss                          0.252 ns        0.216 ns
cell area (um2)                        484,373         484,584
power, tt workload (mW)                88.5            88.6
excepted endpoints                     1,654           1,640
global route overflow                  0               0
detailed route violations              0               0
own checks                             clock fails     all pass
=====================================  ==============  ==============

Electrical passed at every corner and mode, and with it every class but
the record. The own clock check passed at ss, tt and ff, with macro ports
from -266 to +420 ps of the register mean at ss (bound 500) and the worst
macro clock pin at 135 ps at tt. The scan shift passed 9 of 9. Its global
and detailed placement equalled that of the CI run of the same commit
(98,127 instances alike).

Run r15, a clean checkout of commit b12f32c, which differs from this flow
only in the post-route ECO, was started at 18:43:32. Its routed database
held the same 533,878 instances as run r14's, alike in name, master and
place (wires were not compared). Run r15 was stopped after routing, when
this record was landed, and run r14's revision B steps were stopped in
their layout step.

The record failed on ``excepted_endpoints`` alone (1,640). Four runs have
now given four counts (1,674, 1,682, 1,654, 1,640), so the record cannot
pass until the count repeats between two clean runs of one flow and is
recorded from one of them. Since placement and routing now repeat, the
count probably moves in the post-route ECO or in sign-off's own reading of
the layout; that was not traced.
