Run 18: make signoff on a clean checkout of commit e85a7c6
==========================================================

One ``make signoff`` on a fresh clone of commit e85a7c6 with ``build/`` on
an empty folder, started at 22:12:00 and run alone at eight threads. The
commit renewed the record from run r17 and emptied the pending list, and
its flow equals that of runs r16 and r17 (runs/r16_r17_repeat_runs.rst).
Figures on paths through the SRAMs, the power and the IR drop are
estimates.

=================================  ===========
step                               r18
=================================  ===========
synthesis and floorplan            1 min
placement                          11 min
tree                               3 min
global and detailed route          30 min
post-route ECO (5 rounds)          40 min
final views and GDS                3 min
clean checkout to GDS              88 min
sign-off of ``rdn``                21 min
own checks                         5 min
revision B ECO to GDS              10 min
sign-off of ``rdn_revb``           25 min
revision B's own checks            2 min
whole run                          150 min
=================================  ===========

::

  SIGNOFF PASS rdn: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rdn_revb: 31 passed; not applicable: rebuilt, levels, faults
  0 of 7 sign-off steps failed
  exit 0 after 8980 s

Every database equalled run r16's and r17's byte for byte (floorplan,
placed, routed, each ECO round, and both final databases), so the figures
are those of run r16's record: setup +0.412 ns and hold +0.131 ns for
revision A, +0.402 ns and +0.131 ns for revision B, no slew, capacitance or
fanout miss, DRC and LVS clean at both levels, 1,640 excepted endpoints.

The own checks passed: outline (47.9% at the floorplan, 50.1% routed, die
1.993:1), pin edges, latency (39 clocks), IR share (0.29 mV and 0.31 mV
with the platform's extraction), port and macro clocks at ss, tt and ff
(macro ports -131 to +224 ps of the register mean at ss, worst macro clock
pin 136 ps at tt), and the scan shift (9 of 9) on both revisions'
netlists. Revision B's channel check found its 43 added cells inside the
ECO region and the macro channels, none moved and 26 removed.

``signoff run --release`` was run on this run's databases after it ended,
as on run r17's (runs/release_r17.rst), and fails ``mutants`` at both
levels.
