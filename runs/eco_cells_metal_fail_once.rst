Channel check of a metal-only revision B, each failure seen once
================================================================

From release 1.3, revision B of ``rdn`` is a metal-only ECO on spare cells,
so ``scripts/check_eco_cells.py`` now has a ``--metal-only`` option. With
it, the dump also carries the net on every signal pin of every instance and
port, and the check fails in three cases. The first is any cell that is
added, removed, resized or moved, fill included. The second is a cell with
changed connections outside the ECO region and the macro channels. The
third is a final database in which no cell's connections changed. A tie
cell (a cell with outputs and no inputs) counts as changed when its net
gains or loses pins, even though its own pin stays on that net. A net that
keeps exactly its pins under a new name is listed but not counted. Without
the option the check runs as before, and the derivative's revision B still
uses it that way.

No metal-only database exists yet, so we made test databases by editing
copies of release 1.2's revision A and checked each one against the
original.

Databases
---------

The start database is run r49's ``build/rdn/final.odb`` (md5 0721829a,
commit 63e7c30). The check is commit aed4e89 with this change. Each test
database was written by its own OpenROAD session (``-threads 1``) that
reads the start database, makes its edits and writes it with ``write_db``.
The cells were found by query. The region gate is the first two-input gate
by name inside ``eco_decode``, and the band gate is the first one inside
the box from (2000, 800) to (2400, 1000) um, between the macro rows, where
no channel reaches. The edits are these:

::

  $first disconnect
  $first connect [$second getNet]
  $other setLocation [expr {$x + $site}] $y
  $other swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_2]
  $net rename ${old}_renamed

Results
-------

In the table, R is ``u_linebuf/u_pack_b/_0911_`` (``nand2_8`` in the
region) with pin A moved from ``net17318`` to ``net21476``, its B input's
net. M is ``u_linebuf/u_pack_b/_0917_``, another ``nand2_8`` in the
region.

====  ===============================================  ======================================  ====
case  edit                                             result                                  exit
====  ===============================================  ======================================  ====
a     R                                                PASS, one changed cell, in the region   0
b     R, and the band gate's pin A on another net      FAIL, one cell outside                  1
c     R, and M one site (0.46 um) east                 FAIL, one cell moved                    1
d     R, and M from ``nand2_8`` to ``nand2_2``         FAIL, one cell resized                  1
e     none (written again, md5 unchanged)              FAIL, no cell's connections changed     1
f     R, and a net in the band renamed                 PASS, one net renamed with its pins     0
g     R's pin A on the LO net of a tie in the band     FAIL, the tie cell outside              1
====  ===============================================  ======================================  ====

Case b names the gate in the band:

::

  u_detail/shrink\[2\].u_shrink/_0627_     sky130_fd_sc_hd__nand2_1    2391.54    938.40  OUTSIDE
      A: u_detail/shrink\[2\].u_shrink/_0601_ -> u_detail/_00027_
  u_linebuf/u_pack_b/_0911_                sky130_fd_sc_hd__nand2_8    1459.12    448.80  region eco_decode
      A: u_linebuf/u_pack_b/net17318 -> u_linebuf/u_pack_b/net21476
  cells added 0, removed 0, resized 0, moved 0
  cells with changed connections 2: in the region 1, in the channels 0, outside 1
  FAIL: 1 cells with changed connections outside the region and the channels

Case g counts the tie cell, whose pin did not change:

::

  u_detail/threshold_engine\[0\].u_threshold/root_stage\[1\].previous\[88\]$_SDFF_PP0__10
                                           sky130_fd_sc_hd__conb_1     2481.24   1191.36  OUTSIDE
      LO: net net9, pins gained 1, lost 0

Cases c, d and e:

::

  moved u_linebuf/u_pack_b/_0917_    sky130_fd_sc_hd__nand2_8    1463.72    456.96  1463.26 456.96 R0
  FAIL: 1 cells moved
  resized u_linebuf/u_pack_b/_0917_  sky130_fd_sc_hd__nand2_2    1463.26    456.96  sky130_fd_sc_hd__nand2_8
  FAIL: 1 cells resized
  FAIL: no cell's connections changed, so the final database is not the ECO's

We also ran the option on run r49's own pair, revision A against the
cell-adding revision B (md5 fc70ef83). It fails, as it must. The count of
108 added and 108 removed cells includes the fill laid again around the
ECO, and seven fill cells changed size. It also lists the five
``bank_read_en`` and ``substitute_select`` flops in the region whose D
input moved to an ECO net.

::

  cells added 108, removed 108, resized 7, moved 0
  cells with changed connections 5: in the region 5, in the channels 0, outside 0
  FAIL: 108 cells added; 108 cells removed; 7 cells resized

The dump of each database has 534,176 instances, 165,099 signal pins and
162 ports, and a run takes about 38 s against 17 s without the option. We
read edited copies of the start database's dump with the same parser, and
each of these failed with the line or the counts: no closing line, a dump
cut off in the pins, a pin line without its net field, a pin of an unknown
instance, a pin given twice, an unknown direction, an unknown line kind, a
coordinate that is not a number, and a line after the closing line.

Without the option
------------------

The output without the option is byte for byte the same as that of the
check at aed4e89, on run r49's pair (PASS, and the same as that run's own
``eco_cells.log``) and on the pair of case c (``FAIL: no cell added``).

Not covered
-----------

- No metal-only database was checked, and ``make revb-eco-cells`` was not
  run with the option.
- Macros with changed pins are listed and counted but not failed, because
  their pins face the channels. Ports on another net fail. No test
  exercised either.
- A net that is renamed and also gains or loses pins is compared by name,
  so every pin on it counts as changed.
- Only tie cells count through their net. A driver with inputs whose net
  gains a load, such as a far driver behind the ECO's taps, is not counted.
