Release notes 1.0
=================

Release 1.0 delivers the raw-domain denoiser ``rdn`` as one hard block in
sky130hd, in two revisions that differ only in how the vertical lifting taps
treat the last rows of a frame (specification, transform). Revision A
repeats the edge row, revision B mirrors about the frame edge. Revision B is
a functional ECO on the routed revision A database, so both have the same
outline, pins, macros, clock tree and power grid. The car maker's
image-quality approval decides which one ships.

Neither revision is signed off. Revision A's figures below come from run
r14, one ``make signoff`` on a fresh clone of commit 118c161, and revision
B's from run r13, the same kind of run on commit e22bb21. The open items and
their causes are listed at the end.

Deliverables
------------

``make handoff`` writes each revision's views from its routed database and
sign-off's own extraction and reports (integration notes, hand-off):

==============================  ================================================
item                            files
==============================  ================================================
layout                          ``rdn.gds`` (no metal fill), ``rdn.odb``
abstract                        ``rdn.lef``
netlists                        ``rdn.v``, ``rdn_pg.v`` (with supply pins)
timing models                   ``lib/rdn_slow.lib``, ``lib/rdn_typical.lib``,
                                ``lib/rdn_fast.lib``, one session a corner
parasitics                      ``spef/rdn_<corner>.spef``, sign-off's extraction
constraints                     ``rdn_func.sdc``, ``rdn_shift.sdc``
reports                         setup at ss and hold at ff for each mode, IR
                                drop for each rail
==============================  ================================================

Revision A's folder is ``build/rdn/views/handoff`` and revision B's is
``build/revb/views/handoff``. The documents are the specification, the
interface, the integration notes, the floorplan note and the design review.

Figures
-------

Revision A, from run r14:

==================================  ==============================  ===========================
target                              specification                   measured
==================================  ==============================  ===========================
throughput                          one pixel per clock             100%
latency beyond six lines            at most 45 clocks, fixed        39 clocks, constant
setup, ss 1.60 V 100 C, 5% OCV      no violation                    +0.410 ns (estimate)
hold, every corner and mode         no violation                    +0.131 ns
clock-pin slew at tt                150 ps                          none over, macros included
slew and capacitance                Liberty and SDC limits          none over
die area                            6,830,000 to 6,850,000 um2      6,839,543 um2
static IR drop per rail             3%                              0.019% VDD, 0.013% VSS
                                                                    (estimate)
power at the workload, tt           (none)                          88.6 mW (estimate)
DRC, LVS, antenna                   clean                           clean
equivalence, RTL comparison         pass                            pass
scan                                eight chains                    6,282 flops, all shift
==================================  ==============================  ===========================

Revision B, from the ECO on run r13's database:

==================================  ==============================  ===========================
target                              specification                   measured
==================================  ==============================  ===========================
cells added                         at most 150                     43
cells moved                         at most 300                     0
cells outside the crossbar          none                            none
cells in the macro channels         all                             all
equivalence with its netlist        pass                            pass
setup and hold                      no violation                    +0.199 ns, +0.132 ns
slew and capacitance                Liberty and SDC limits          revision A's misses only
                                                                    (open)
DRC, LVS, antenna                   clean                           clean
bench, with ``edges_b``             every run passes                12 of 12
==================================  ==============================  ===========================

Open items
----------

Every open item stands in ``signoff/pending`` with its figure, and the
README gives its cause and next step. In short:

- ``record``, both revisions: the count of excepted endpoints differed
  between four clean runs (1,674, 1,682, 1,654, 1,640). Placement now
  repeats between clean runs, but the count still moved after it, for a
  cause not yet traced.
- ``electrical``, revision B: revision A's misses of run r13, whose flow
  run r14 has since mended for revision A.
- Mutant 11 survives, because its only route to a port is a drain whose
  value the specification leaves open (design review S6).
- Metal fill is left to chip assembly.
- The hand-off views of both revisions come from run r13 (runs/handoff_r13.rst),
  whose layouts are not signed off.

``signoff run --release`` was not run, because neither level passes.
