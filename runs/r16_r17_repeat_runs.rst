Runs 16 and 17: two clean checkouts of commit 77939c5 side by side
===================================================================

Runs r16 and r17 were two ``make signoff`` runs on separate fresh clones of
commit 77939c5, each with ``build/`` on an empty folder, started together
at 19:55 and run side by side at eight threads each. The commit holds the
flow of commit b12f32c, which moves each macro's ``clk0`` leaf buffer
beside its pin. The aim was to see whether the flow now repeats exactly, so
that the record can be renewed from one run and pass in the next. Figures
on paths through the SRAMs, the power and the IR drop are estimates.

Repeatability
-------------

Every database that the two runs wrote was byte for byte the same, from
placement to the final layout of both revisions. Revision A's GDS files
have the same size, and all 1,356 bytes that differ lie in the BGNLIB and
BGNSTR records, which hold the time of writing. The sign-off extraction of
the routed database differs only in the SPEF ``*DATE`` line.

==============================  ================================  =========
database                        r16 and r17 (md5)                 same
==============================  ================================  =========
``routed.odb``                  ``0a952af0...``, also run r14's   yes
``eco_setup1.odb``              ``89030233...``, also run r14's   yes
``eco_slew.odb``                ``d358dabf...``                   yes
``final.odb``, revision A       ``21c897bc...``                   yes
``final.odb``, revision B       ``0e92ed0e...``                   yes
==============================  ================================  =========

Both runs measured 1,640 excepted endpoints at both levels, as run r14 did.
Runs r12 and r13 (1,682 and 1,654) placed their fence members in a
different order (runs/r12_r13_clean_checkout_runs.rst), and that order was
fixed in commit 118c161, so placement was the cause of the moving count.
The record was then renewed with ``signoff run ... --record`` on run r17's
databases for each level, which left no pending row.

Revision A
----------

=================================  ===========
step                               r16
=================================  ===========
synthesis and floorplan            1 min
placement                          11 min
tree                               3 min
global and detailed route          28 min
post-route ECO (5 rounds)          41 min
final views and GDS                2 min
clean checkout to GDS              86 min
sign-off of ``rdn``                22 min
own checks                         5 min
=================================  ===========

::

  SIGNOFF OPEN rdn (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults
  fail excepted_endpoints: 1640, recorded as 1674 (within 0.02) [open: ...]

=====================================  ==============  ==============
figure                                 r14             r16 and r17
=====================================  ==============  ==============
setup slack, ss (ns)                   +0.410          +0.412
hold slack, ff (ns)                    +0.131          +0.131
pins over 0.5 ns slew, ss              0               0 (worst 0.450)
pins over capacitance                  0               0 (worst 22.7 fF)
port skew, ss                          0.216 ns        0.215 ns
macro ports from the register mean     -266 to +420    -131 to +224
at ss (ps, bound 500)
worst macro clock pin, tt              135 ps          136 ps
cell area (um2)                        484,584         484,331
power, tt workload (mW)                88.6            88.6
excepted endpoints                     1,640           1,640
own checks                             all pass        all pass
=====================================  ==============  ==============

Moving the ``clk0`` leaf buffer instead of adding one narrowed the macro
ports' offsets from the register mean at ss to -131 to +224 ps. The scan
shift passed 9 of 9, and the outline, pin edge, latency, IR and clock
checks passed at every corner.

Revision B
----------

The revision B ECO of commit e22bb21 ran on each run's final revision A
database in 10 minutes. Its sign-off failed only because the two pending
rows of run r13 (``rdn_revb:electrical``, ``rdn_revb:record``) no longer
had anything under them, and sign-off fails a row that covers nothing.

::

  SIGNOFF FAIL rdn_revb (not signed off): 29 passed; failed: electrical; open: record
  fail pending/*: nothing fails under the pending row rdn_revb:electrical: remove the row

====================================  ===============  ===============
figure                                revision A       revision B
====================================  ===============  ===============
cells placed                          55,390           55,407
cells added / moved / removed         (none)           43 / 0 / 26
nets rerouted                         (none)           73
setup slack, ss (ns)                  +0.412           +0.402
hold slack, ff (ns)                   +0.131           +0.131
DRC markers                           0                0
pins over slew or capacitance         0                0
excepted endpoints                    1,640            1,640
power, tt workload (mW)               88.6             88.7
====================================  ===============  ===============

Frozen, the cell goals, equiv, rtl, DRC, LVS and antenna passed. The own
channel check placed all 43 added cells in the ECO region or a macro
channel, and the scan shift on revision B's netlist passed 9 of 9. Both
pending rows were removed together with the record's renewal.

Not checked
-----------

Revision B's GDS files were not compared. The wires were compared only
through the databases' checksums.
