Release notes 1.0
=================

Release 1.0 delivers the raw-domain denoiser ``rdn`` as one hard block in
sky130hd, in two revisions that differ only in how the vertical lifting taps
treat the last rows of a frame (specification, transform). Revision A
repeats the edge row, revision B mirrors about the frame edge. Revision B is
a functional ECO on the routed revision A database, so both have the same
outline, pins, macros, clock tree and power grid. The car maker's
image-quality approval decides which one ships.

Both revisions are signed off. The figures below come from run r18, one
``make signoff`` on a fresh clone of commit e85a7c6 that rebuilt both
revisions to GDS, the ECO included, and gave ``SIGNOFF PASS rdn`` and
``SIGNOFF PASS rdn_revb``. The hand-off views come from run r17, a clean
run of commit 77939c5 whose databases are byte for byte those of run r18
(runs/r16_r17_repeat_runs.rst). ``signoff run --release`` does not pass
(see open items).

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

Revision A, from run r18:

==================================  ==============================  ===========================
target                              specification                   measured
==================================  ==============================  ===========================
throughput                          one pixel per clock             100%
latency beyond six lines            at most 45 clocks, fixed        39 clocks, constant
setup, ss 1.60 V 100 C, 5% OCV      no violation                    +0.412 ns (estimate)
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

Revision B, the ECO on run r18's revision A database:

==================================  ==============================  ===========================
target                              specification                   measured
==================================  ==============================  ===========================
cells added                         at most 150                     43
cells moved                         at most 300                     0
cells outside the crossbar          none                            none
cells in the macro channels         all                             all
nets rerouted                       (none)                          73
equivalence with its netlist        pass                            pass
setup and hold                      no violation                    +0.402 ns, +0.131 ns
slew and capacitance                Liberty and SDC limits          none over
DRC, LVS, antenna                   clean                           clean
bench, with ``edges_b``             every run passes                12 of 12
==================================  ==============================  ===========================

Open items
----------

- ``signoff run --release`` fails at both levels on ``mutants`` alone.
  At a release the white-box testbench does not count, and the main
  testbench by itself catches 24 of 30 mutants (bar 26). Survivors 5, 16
  and 20 hold a clock gate open, whose registers keep their values through
  the extra edges. Survivor 11 clears a capture bit one clock after the
  word has been taken. Survivors 21 and 27 add bank reads whose data no
  output uses. Port-by-port logs of each mutant and the design matched
  over six testbench runs and a stress case, and sign-off's own proof left
  them undecided, also with ``patience`` set to 10. No port-level test
  found so far tells these mutants apart, so the release bar stays unmet.
  The release runs used run r17's and run r18's databases with the same
  result. Revision A's gave 23 of 30, because the proof of mutant 12
  stayed undecided in them (runs/release_r17.rst).
- Mutant 11 survives the white-box testbench too, for the reason above.
- Metal fill is left to chip assembly, because the platform streams fill
  to the wrong layers.
