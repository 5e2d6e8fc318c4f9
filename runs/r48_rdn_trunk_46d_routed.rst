Run 48: release 1.2's trunk of trial 46d, routed
=================================================

Trial 46d (runs/r46_rdn_trunk_trials.rst, commit 7b7fddc: long trunk nets
cloned before the column and tap chains are measured, and a repeater for
each group of far loads beyond the reach of a chain's last repeater) ran
``make final`` in its trial folder from its tree stage, at eight threads
from 09:03, with the sources of commit 7b7fddc; ``signoff run
signoff/rdn.toml`` followed on its final database, and ``make
revb-layout`` beside it. This is a trial folder, not a clean checkout.

Flow
----

- Global route: no overflow (16.1% of the derated resources).
- Detailed route and antenna repair: no antenna violation left.
- Post-route ECO on sign-off's extraction: setup at ss +0.126 ns before
  the rounds; setup rounds added 30 and 6 cells, slew rounds 64 and 8;
  the finishing round split two nets in its first pass (the wire from bank
  5's gate buffer to its write clock pin's buffer, and a line-buffer data
  net) and one in its second, none of them a tap net of the trunk (run
  r47: five, one of them a trunk net before a single tap); the hold round
  added none.
- Databases (md5): ``routed.odb`` 9f5c3198, ``final.odb`` 0721829a.
- Cells: 884 clock buffers on clock nets, 17 gates, 100 balancing chain
  cells and 163 trunk chain cells (run r47: 149 and 94), 2,352 hold
  buffers (run r47: 2,231).

Own clock check
---------------

``scripts/check_clocks.tcl`` on the final database, one corner a session,
with its own extraction, as ``make targets`` runs it:

======  ==========  ===================  ===================  ==============  ======
corner  mean (ns)   control and scan     register bus (ps,    macro pins      result
                    (ps, bound 300)      bound 485)           (ns)
======  ==========  ===================  ===================  ==============  ======
ss      4.338       -179 to +138         -143                 4.081 to 4.537  pass
tt      2.446       -96                  -85                  2.297 to 2.547  pass
ff      1.664       -73                  -58                  1.561 to 1.735  pass
======  ==========  ===================  ===================  ==============  ======

Run r47's tree failed the check at ss on ``write_address[8]`` at -306 ps;
this tree passes at every corner, the worst port register 179 ps from the
mean at ss (``d1_delay[29]``).

Sign-off
--------

``signoff run signoff/rdn.toml`` on the final database (from the trial's
source folder, outside the project's checkout, so ``lock`` had no
``../shared/lock`` to compare and reported not applicable; the checkout's
``signoff lock`` passes): SIGNOFF FAIL, 28 passed, failed ``record`` alone,
against release 1.0's rows (power 81.39 against 88.55 mW, cell area
465,105 against 484,331 um2, excepted endpoints 1,724 against 1,640).
Every other check passed, ``power`` and the goals included.

========================================  ===========  ===========  ===========
item                                      release 1.0  run r47      run r48
                                          (r45)
========================================  ===========  ===========  ===========
power at the workload (mW, estimate)      88.55        80.58        81.39
clock group (mW)                          18.91        11.08        11.81
combinational group (mW)                  14.57        14.44        14.52
sequential group (mW)                     19.72        19.71        19.71
hold buffers                              2,852        2,231        2,352
hold buffers' power at tt (mW)            1.28         1.18         1.23
setup at ss / hold at ff (ns)             +0.412 /     +0.429 /     +0.405 /
                                          +0.131       +0.104       +0.162
mean insertion ss / tt / ff (ns)          5.738 /      3.909 /      4.422 /
                                          3.174 /      2.159 /      2.438 /
                                          2.101        1.419        1.606
port skew (ns)                            0.215        0.348        0.173
placed cells                              55,390       53,188       53,749
wire length (um)                          2,308,451    2,282,082    2,287,500
DRC violations                            0            0            0
own clock check                           pass         fail at ss   pass
========================================  ===========  ===========  ===========

The tree and its hold repair take the clock group plus the combinational
group's rise over 14.6 mW: 11.81 mW, within the plan's share of 12.3 mW
(finding P1). The goal of 82.0 mW is met by 0.61 mW (estimate, typical-only
SRAM model). The mean insertion at ss, 4.42 ns, is over the plan's aim of
about 4.0 ns: the far-load repeaters and 163 tap chain stages add it.

Record rows. ``signoff run signoff/rdn.toml --record`` and ``signoff run
signoff/rdn_revb.toml --record`` on this run's databases wrote the rows of
``rdn`` and ``rdn_revb`` in runs/signoff.csv, so that the next clean
``make signoff``, which should build the same databases, is judged against
them.

Revision B
----------

``make revb-layout`` on run r48's final database: the same ECO, 43 cells
added, 26 crossbar gates removed, 73 nets rerouted; the repeater script
found no net over its bound and the layer hop no violation at a gate
outside the channels. The channel check passed (43 added, 0 moved, none
outside the channels and the ECO region). ``signoff run
signoff/rdn_revb.toml --record``: 29 passed, ``record`` not applicable
while it records and ``lock`` not applicable outside the checkout;
``frozen`` and the goals passed (81.53 mW against at most 82.0, 43 cells
added, 0 moved), setup +0.406 ns, hold +0.162 ns. The scan shift of
revision B's netlist was still running at the time of this record.

