CI time
=======

The README says that CI stays within 20 minutes, but no record had timed it
since release 1.2 moved the steps that need no placement beside ``rdn``'s
placement. We ran ``.ci/run`` twice on fresh clones of commit aed4e89, the
head after release 1.2, each with ``build/`` linked to an empty folder. The
environment was cleared to ``HOME``, ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``
and ``PYTHON_EXE`` (``env -i``), and ``/usr/bin/time -v`` measured the
whole run. NumPy and ``patch`` were already installed, so ``.ci/run`` went
straight to ``make ci``. Both runs passed every step:

::

  === ci-place passed in 643 s
  === ci-early passed in 101 s
  ...
  9 passed, 0 failed
  Elapsed (wall clock) time (h:mm:ss or m:ss): 12:47.81
  Exit status: 0

Both placements gave run r49's placed database (md5 3f848d88).

=========================  ==========  ==========  ==========================
step                       run 1 (s)   run 2 (s)   runs
=========================  ==========  ==========  ==========================
``ci-place``               643         696         in the foreground
``ci-early``               101         103         after ``ci-place``
``ci-floorplan``           5           4           after ``ci-early``
``ci-scan``                18          19          after ``ci-floorplan``
``ci-model``               2           2           beside the placement
``ci-xprop``               11          12          beside the placement
``ci-signoff``             92          111         beside the placement
``ci-revb``                70          69          beside the placement
``ci-compact-floorplan``   57          60          beside the placement
whole run (wall clock)     767         822         12 min 48 s, 13 min 42 s
=========================  ==========  ==========  ==========================

The four foreground steps set the time, and the five steps beside them
finish within the first five minutes. Most of it is the placement of
``rdn``, which runs on one thread: global placement took 423 and 435 s,
resizing 61 and 70 s, detailed placement 54 and 63 s, synthesis 26 and 31
s, and the flow checks on the placed database in three modes 42 and 45 s.
The early sign-off on the placed database is the next largest step.

CI therefore takes about 13 to 14 minutes, 6 to 7 minutes under the aim.
The machine (15 cores) was shared with other jobs in both runs. During run
1, up to three OpenROAD sessions of our own at four threads ran as well.
During run 2 the one-minute load average, sampled every 30 s, was 4.5 to
15 (median 6.8). No run was made on an idle machine, and the time on a
runner with fewer cores was not measured.

Spare cells (commit 6d3ceed)
----------------------------

With the spare cells of release 1.3, ``rdn``'s placement makes 1,038 more
cells and the floorplan check judges them. One run of ``.ci/run`` on a
fresh clone of commit 6d3ceed, cleared the same way, passed every step in
13 min 1 s (``ci-place`` 657 s, ``ci-early`` 101 s, ``ci-floorplan`` 5 s,
``ci-scan`` 17 s; beside them ``ci-signoff`` 106 s, ``ci-revb`` 67 s,
``ci-compact-floorplan`` 57 s). A trial of revision A's detailed routing
ran at eight threads on the same machine during it.

A second run, on a fresh clone of commit 3746595 (the spare gates' enables
on their groups' flops and the other changes of run r50), passed every step
in 12 min 36 s (``ci-place`` 632 s, ``ci-early`` 100 s, ``ci-floorplan`` 6
s, ``ci-scan`` 17 s).

Output FIFO and bus reset repair (commit 4bc11d4)
-------------------------------------------------

One run of ``.ci/run`` on a fresh clone of commit 4bc11d4 (19-entry output
FIFO, bus outputs gated by ``axil_rst_n``, ``rdn`` without spare cells),
with an empty ``HOME``, passed every step (9 passed) in 31 min 30 s
(``ci-place`` 1,244 s, ``ci-early`` 450 s, ``ci-floorplan`` 29 s,
``ci-scan`` 165 s; beside them ``ci-signoff`` 130 s, ``ci-revb`` 113 s,
``ci-compact-floorplan`` 76 s). It ran at ``nice`` 10 beside a whole ``make
signoff`` of both outlines (run r51, two OpenROAD sessions at eight
threads each, load average about 14 on 15 cores), so its time is not that
of a free machine. ``mutants`` gave 80.0% by the main testbench alone, as
before the repair.

Release 1.3 with the stream valid repair
----------------------------------------

One run of ``.ci/run`` on a fresh clone of commit 2214f92 (``m_axis_tvalid``
gated by ``rst_n``), with an empty ``HOME``, passed every step (9 passed)
in 17 min 11 s (``ci-place`` 879 s, ``ci-early`` 115 s, ``ci-floorplan``
6 s, ``ci-scan`` 29 s; beside them ``ci-model`` 2 s, ``ci-xprop`` 14 s,
``ci-signoff`` 118 s, ``ci-revb`` 104 s, ``ci-compact-floorplan`` 89 s).
It ran beside the derivative's ECO of run r55b (one OpenROAD session at
eight threads).
