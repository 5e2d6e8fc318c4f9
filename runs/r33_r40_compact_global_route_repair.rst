Runs 33 to 40: the derivative's repairs at global route
=======================================================

Run r32 (runs/r20_r32_compact_floorplan.rst) routed the derivative without
the global-route step's repair and left 863 pins over the 0.5 ns slew limit
at ss on sign-off's extraction, too many for the post-route ECO, whose first
slew round stopped with GRT-0232. These runs looked for a way to repair on
global-route parasitics that the step's incremental routes can carry. Each
ran the global-route step (``do-5_1_grt``) in a folder of its own with the
ORFS arguments of ``flow/levels/rdn_compact.mk`` and one change on the
command line, from run r32's tree-stage database, or from a new placement
where the change was in placement (runs r35 and r36). Eight threads for
routing, one for placement. The changes were working-tree edits; those that
were kept are in the commit that follows this record.

.. table:: Global route of the derivative with repairs (``GRT-0232``: incremental route stopped on congestion)

    ====  ===================================================================  ==================================================
    run   change from run r32                                                  result
    ====  ===================================================================  ==================================================
    r33   the step's repair on; its antenna rounds off, release 1.0's          repair 373 buffers and 82 hold buffers, routed;
          margin hook (``flow/antenna.tcl``) on                                margin repair 563 violations, 1,182 diodes, GRT-0232
    r34   the step's repair and antenna rounds on, margin hook off             356 violations, 592 diodes, GRT-0232 (as run r31)
    r35   placement with the wire model refitted on run r32 (signal wires      not routed: 10,904 placement buffers against 5,047,
          0.327 fF/um and 2.06 ohm/um per Steiner um, against 0.180, 1.07)     69% against 67% at the tree, setup -0.182 ns there
                                                                               against +0.023 ns
    r36   a buffer beside each macro input whose driver is over 100 um away    main route 24 tracks over (two g-cells of bank 3's
          (403 inputs), placed and legalized with the rest                     read edge with no vertical capacity): GRT-0116
    r37   r36 with congestion allowed in the step's main route                 repair 716 slew misses, 352 buffers; the step's
                                                                               incremental route then stopped (GRT-0116)
    r38   r36 with layer adjustments 0.45, 0.35, 0.1 on met1 to met3           10 tracks over, one g-cell of bank 3's read edge
          in place of 0.6, 0.45, 0.2
    r39   the step's repair and antenna rounds off, the same repairs in a      repairs routed with no g-cell over capacity;
          hook after the step, congestion allowed in its incremental routes    margin repair 563 violations, 1,182 diodes, then
          (``flow/grt_repair.tcl``)                                            GRT-0232 in the antenna repair's own route
    r40   r39 with congestion allowed in the antenna repair                    routed; detail-routed with no violation (below)
    ====  ===================================================================  ==================================================

Findings
--------

- The step's repair itself routes. In runs r31, r33 and r39 repair_design
  on global-route parasitics buffered 293 nets (733 slew misses at the
  0.4 ns target that the 20% margin sets) and repair_timing added 82 hold
  buffers, and each incremental route after them ended with no g-cell over
  capacity. What stopped runs r31, r33 and r34 was the antenna repair that
  follows: 592 to 1,182 diodes on nets into the macros, and an incremental
  route of every net they touch.
- An incremental route fails on any overflow left in the design, new or
  old, unless it allows congestion: run r37's main route had 24 tracks over
  at two g-cells, and the next incremental route, after repairs elsewhere,
  stopped on them. repair_antennas routes with its own setting, so
  ``global_route -allow_congestion`` before it does not carry over (run r39);
  it takes ``-allow_congestion`` itself (run r40).
- The g-cells left over capacity in runs r36 to r38 lie on the south
  macros' read edge, in the g-cell row from 469.2 to 476.1 um that holds the
  edge at 470.0 um, where a ``dout1`` pin leaves the macro and the g-cell
  has no vertical capacity. The main route's result there changes with
  small changes elsewhere (runs r32 and r36 differ only in the buffers at
  the far macro pins), so a floorplan with no overflow in the main route
  cannot be relied on to stay so after a change; the repairs after it
  therefore allow congestion and leave what is left to the detailed router.
- Buffers beside the far macro pins (run r36) took only 17 of the 733 slew
  misses at global route away: most misses are not on the macro pins. The
  refitted wire model (run r35) puts every net at 1.8 times its capacitance
  to reach the long ones, and so over-buffers the short ones. Neither was
  kept.

Run r40
-------

Run r40 is the configuration the derivative keeps (``flow/grt_repair.tcl``
as committed, with ``SKIP_INCREMENTAL_REPAIR`` = 1 and no
``MAX_REPAIR_ANTENNAS_ITER_GRT``), on run r32's tree-stage database:

- main route: no overflow after its extra rounds, as in run r32;
- repair_design: 733 slew misses, 373 buffers in 293 nets; repair_timing:
  82 hold buffers; neither incremental route left a g-cell over capacity
  (the router wrote no congestion report);
- antenna repair at a 30% ratio margin: 563, 58, 14, 6 and 5 violations in
  its five rounds, 1,549 diodes and 192 jumpers; 2 nets still over the rule
  without margin;
- ``scripts/track_use.tcl``: band peak 611 of 974 tracks per cut (62.7%,
  bound 80%); ``scripts/grt_timing.tcl``: setup -0.115 ns at ss on 20
  endpoints (total -1.230 ns), pixel input ``s_axis_tvalid`` +0.276 ns
  (bound +0.2 ns);
- detailed route (ORFS ``do-5_2_route``, eight threads, 26 min): 0
  violations after the router's iterations, then its antenna repair found
  35 violations, and after two rounds none; wire length 2,187,681 um.

The judgement at global route misses only setup, by 0.115 ns, which is the
post-route ECO's work in release 1.0 too. Run r41 repeats this from
synthesis through ``make LEVEL=rdn_compact final``.
