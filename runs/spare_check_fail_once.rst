Spare-cell section of the floorplan check, seen to fail
=======================================================

``scripts/check_floorplan.tcl`` now judges the spare cells of release 1.3
on the placed database of a level whose settings name them
(``RDN_SPARE_TCL``). It holds every group to its stock as
``flow/spares.tcl`` makes it, the ECO area to twice the mapped need of
revision B (``RDN_SPARE_NEED``), and the spares to their places,
``dont_touch``, tie-low nets, scan connections and one-pin output nets. At
the floorplan stage the section is reported as not judged, and at a level
without spares as not required.

We ran it on a placement of ``rdn`` with spares, made in a trial folder from
commit aed4e89 with release 1.3's spare-cell changes in the working tree
(``placed.odb`` md5 4702a42d, ``floorplan.odb`` e14cab8b), through make at
four threads::

    make LEVEL=rdn BUILD=TRIAL OPENROAD="openroad -exit -no_init -threads 4" ci-floorplan

Result on the good database
---------------------------

All 22 checks pass. The spare lines::

    PASS: spare settings (40 groups, 5 gates, need of 10 types)
    PASS: spare groups (40 groups, each with its tie and its full stock, 21 flops sized up)
    spare cells: 1038 in 40 groups and 5 gates, 450 of them in the grid (0.93% of 48518 standard cells)
    PASS: spare places (ECO region, channel 2 below it, 11 mouths within 20 um of the band edge, grid in the band)
    PASS: spare stock (ECO area against twice the mapped need: nand2_2 88 (26), nor2_2 44 (12),
      inv_2 44 (4), a21oi_2 44 (12), o21ai_2 44 (4), mux2_1 22 (2), buf_2 33 (2), buf_4 44 (12),
      buf_8 22 (10), buf_16 22 (2))
    PASS: spare dont_touch (993 cells fixed, 45 flops and gates free)
    PASS: spare ties (1678 inputs on their groups' low nets, each driven by its own conb_1)
    PASS: spare flops (40 flops on scan_en and in the chains, clocked by the spare gates)
    PASS: spare gates (5 gates on scan_en and clocked, in the ECO region or a channel)
    PASS: spare outputs (873 outputs on one-pin nets)

Two things in this placement shaped the check. Placement's repair sized up
21 of the 40 spare flops (13 to ``sdfxtp_2`` and 8 to ``sdfxtp_4``),
because they are left free for the tree builder and some drive long scan
hops. They keep their names, so the check accepts any drive of
``sdfxtp`` for a spare flop and counts the resized ones. Repair also
buffered ``scan_en``, and the scan enable of ``spare_grid5_0_sdfxtp_1_0``
sits behind 22 buffers, so the trace back to the port follows buffers
until it meets a net twice rather than to a fixed depth. The section's
first version failed on both.

The mouth groups begin 4.9 to 10.3 um from the band edge.

Bad copies
----------

Each bad copy is the good database with one fault, written into a folder of
its own with the floorplan database beside it. The faults were made in
OpenROAD by odb calls. Note that odb refuses to disconnect a pin of a
``dont_touch`` cell or net (ODB-0372), so the flag was cleared around each
edit and set again. For example, the input fault::

    read_db placed.odb
    set block [ord::get_db_block]
    set inst [$block findInst spare_eco0_nand2_2_1]
    set low [$block findNet spare_eco0_low]
    set other [$block findNet spare_eco1_low]
    foreach object [list $inst $low $other] { $object setDoNotTouch 0 }
    [$inst findITerm B] disconnect
    [$inst findITerm B] connect $other
    foreach object [list $inst $low $other] { $object setDoNotTouch 1 }
    write_db bad_input/placed.odb

The check was then run on each copy as above. Every copy failed with exit
status 2 from make and exactly one FAIL line, the other 21 checks passing.

====================  ========================================  =================================================
copy                  fault                                     result
====================  ========================================  =================================================
good                  none                                      22 passed, 0 failed
``bad_input``         ``spare_eco0_nand2_2_1/B`` moved to       ``FAIL: spare ties (spare_eco0_nand2_2_1/B is on
                      ``spare_eco1_low``                        spare_eco1_low; spare_eco1_low also holds
                                                                spare_eco0_nand2_2_1/B)``
``bad_dont_touch``    ``dont_touch`` cleared on                 ``FAIL: spare dont_touch (spare_mouth3n_buf_16_0
                      ``spare_mouth3n_buf_16_0``                is not dont_touch)``
``bad_scan_enable``   ``spare_eco0_sdfxtp_1_0/SCE`` moved from  ``FAIL: spare flops (spare_eco0_sdfxtp_1_0/SCE is
                      the buffered ``scan_en`` to               on spare_eco0_low)``
                      ``spare_eco0_low``
``bad_missing``       ``spare_mouth0s_buf_16_1`` and its        ``FAIL: spare groups (spare_mouth0s_buf_16_1
                      output net destroyed                      missing)``
``bad_output_net``    output net of                             ``FAIL: spare outputs (spare_channel5_buf_8_0_X
                      ``spare_channel5_buf_8_0`` destroyed      missing)``
====================  ========================================  =================================================

An unparsed setting fails too. On the good database with
``RDN_SPARE_NEED="nand2_2 13 nor2_2"`` on make's command line the check
gave ``FAIL: spare settings (RDN_SPARE_NEED is "nand2_2 13 nor2_2")`` and
``FAIL: spare stock (no mapped need)``, and with ``RDN_SPARE_NEED="buf_16
12"`` it gave ``FAIL: spare stock (buf_16 22, need twice 12)``.

Gate enables
------------

Each spare clock gate later took its enable from the Q of the spare flop of
its own group (D on the group's tie low), because an enable tied straight
low made the gated clock a constant in STA. The check was changed to
follow the enable back through placement's buffers to that flop. On the
placed database of trials 50d to 50g it gives 22 passed. A copy with
``spare_gate_eco/GATE`` moved onto ``spare_eco0_low`` gave ``FAIL: spare
ties (spare_gate_eco/GATE is on spare_eco0_low, not the Q of
spare_eco0_sdfxtp_1_0)``, 21 passed and exit status 1.

Other levels and stages
-----------------------

A floorplan database of the derivative from an earlier build was checked
at the floorplan stage with ``rdn_compact``'s settings exported by
hand (``ci-floorplan-stage`` would have rebuilt the floorplan first). It
passes as before, 10 passed and 0 failed, and its output differs from the
previous check's only by the line ``NOT REQUIRED: spare cells (the level
has none)``. The same holds for its placed database (13 passed). The
floorplan database of the ``rdn`` trial gives ``NOT JUDGED: spare cells
(made by the placement stage)`` and 10 passed.

Not checked
-----------

The check was not run inside ``make ci``, and no CI placement of ``rdn``
with spares has been judged by it yet. It reads the placed database only,
so the met1 stubs of the spare outputs, which are made before detailed
routing, are not judged here. The mouth test is a proxy for the ECO's tap
rule (a group within 20 um of the band edge in the right channel), not a
check that every tap point of revision B has a spare within reach.
