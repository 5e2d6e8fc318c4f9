Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second review of the plan added the
cases S1 to S5, S6 came up in the search for a mutant's test, C1 to C3
cover the compact derivative (see the floorplan note of the derivative), and
P1 to P3 the power recovery of release 1.2 (floorplan note, clock trunk of
release 1.2), and M1 to M5 the spare cells and the metal-only revision B
(floorplan note, spare cells; ECO notes, metal-only layout), which are not
in the current build and run at commit cc9033f. Each row gives the failing
case, its severity, the fix now in the specification, and
the test or run that covers it. Test names are bench runs (``+test=...``) or
project scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 4,095 sample among zeros gives d1 = 3,071, which a 12-bit signed
       line saturates, and rounding a1 and d1 separately breaks the identity
       (taps 1, 0, 1, 0 give 2 for an input of 1).
     - high
     - Approximations are rounded integers and details are taken against
       them. Group C stores y1 = a1 + s(d1), which fits 12 bits unsigned.
     - bench ``identity``; model check ``identity``
   * - R2
     - Level-1 data for column c is written to group C before the output
       sum has read the old row at c, so every output adds the newest row's
       detail.
     - medium
     - Every group reads one packed group ahead of its write, into a holding
       register. The specification gives each group's lead.
     - bench ``rows``
   * - R3
     - Group B written on flush lines overwrites a1 of rows H-4 and H-3,
       which the revision B mirror needs at row time H+4.
     - high
     - No group is written in flush lines 3 to 6 (see S4 for lines 1 and 2).
     - bench ``edges`` (revision B case in the revision B bench); the
       white-box bench's bank schedule check (``check_line``), which
       counts every bank's writes in each row time against the access
       schedule, in both revisions
   * - R4
     - Shadows and sticky bits on ``axil_clk`` miss a one-cycle core event on
       the other phase, in every frame.
     - high
     - Shadows and sticky bits are on ``clk``. AXI4-Lite writes reach the
       core as two-cycle pulses.
     - bench ``framing`` and ``config`` (events and ``tuser`` on both phases)
   * - R5
     - A divider reset by the AXI4-Lite reset stops its own synchronizer's
       clock, or restarts on the wrong edge and eats the 12.1 ns input
       budget.
     - medium
     - The system's divider drives ``axil_clk_en``, which gates ``clk``. No
       reset stops ``axil_clk``.
     - bench ``resets`` and ``shift``; timing of ``axil_clk_en`` against
       ``clk``
   * - R6
     - Dropping a beat under back pressure changes an offered beat, which
       AXI4-Stream forbids.
     - medium
     - A 19-entry output FIFO holds each offered beat, so stalls that add
       up to 16 clocks within one line lose nothing (overflow rule in S5).
     - bench ``stalls`` with a protocol assertion and a 16-clock stall in
       mid line that must not overflow
   * - R7
     - Levels 2 and 3 use the pixel noise variance, so fine texture at level
       2 is erased.
     - medium
     - A fixed gain per level (3/4, 3/16, 1/32), derived in the specification.
     - model check ``gains``; bench ``noise``
   * - R8
     - Clock pins of a macro draw 4.56 mW at 82.5 MHz against the 3 mW
       assumed.
     - low
     - Each bank has its own clock gate, open only while a port is selected.
     - sign-off ``power`` and ``ir`` at the workload, with each macro at
       the configured 3 mW (estimates): runs r18 and r19 for release 1.0
       (88.6 mW, 0.345 mV), run r45 for the derivative (79.4 mW, 0.344
       mV) and runs r48 and r49 for release 1.2 (81.39 mW, 0.345 mV); the
       white-box bench fails a bank clocked with neither port selected
   * - R9
     - The latency margin is 3 clocks, not 8, and an unstaggered schedule
       makes level 3 wait for an engine.
     - low
     - Budget of 41 clocks, engines at a fixed latency, staggered refresh
       phases.
     - bench ``workload`` prints and checks ``latency_extra_clocks``
   * - R10
     - Revision B cannot mirror at the first rows with ten banks.
     - medium
     - None within ten banks. Revision B mirrors only at the last rows, where
       a tap reaches past the frame.
     - bench ``edges`` for both revisions; model check ``revisions``
   * - R11
     - The utilization convention decides the outline.
     - low
     - Cells, taps and macros over the core, as the placer reports it.
     - floorplan check at every placement
   * - S1
     - The final sum leaves 0 to 4,095 (a near-white pixel gives 4,105,
       which wraps to 9 in 12 bits).
     - high
     - The sum is kept signed and saturated to 0 to 4,095.
     - bench ``saturate``; model check ``ranges``
   * - S2
     - A status clear that lasts two core cycles erases an event in the first
       of them.
     - medium
     - The clear acts in one core cycle, marked by a ``clk`` register of
       ``axil_clk_en``. A simultaneous event wins.
     - bench ``framing`` (events in each cycle of the clear)
   * - S3
     - An asynchronously asserted reset in one domain changes crossing data
       inside the other domain's setup window.
     - medium
     - Reset assertion and release are both synchronized, and every register
       is reset synchronously. Only the valids also follow their domain's
       reset pin: ``m_axis_tvalid`` follows ``rst_n``, and ``bvalid`` and
       ``rvalid`` follow ``axil_rst_n``, so that each is low throughout a
       reset of its domain. They are outputs alone, so no register sees a
       pin.
     - bench ``resets`` (each reset alone, in each cycle of a transfer,
       ``m_axis_tvalid`` low at every ``clk`` edge while ``rst_n`` is low,
       and ``bvalid`` and ``rvalid`` low at every ``axil_clk`` edge while
       ``axil_rst_n`` is low); unit bench of the register file (response
       valids low while the pin is low, readies low from the second edge);
       sign-off ``crossings``
   * - S4
     - Writing nothing in flush lines loses a1 and y1 of the last two rows,
       which appear only in flush lines 1 and 2.
     - high
     - Groups B and C are written in flush lines 1 and 2, and no group in
       lines 3 to 6.
     - bench ``edges`` and ``workload`` (last rows against the model)
   * - S5
     - A full FIFO cannot keep every ``tlast`` and ``tuser`` through a long
       stall.
     - medium
     - A beat that finds fewer than two free entries is written with
       ``tlast``, the rest of the frame is dropped, and output resumes at a
       ``tuser`` that finds two free entries.
     - bench ``stalls`` (long stall)
   * - S6
     - ``CTRL.ENABLE`` is cleared in the first columns of an output row and
       a new frame starts less than 37 clocks after that row time began.
       The new frame's row time 0 selects bank 8 of group C without reading
       it, so the old row's drained pixels use a stale capture (3 to 11 of
       11 to 23 drained pixels came out as 0 in a simulation of an identity
       frame). Found while looking for a test of mutant 11, which changes
       only that capture.
     - low
     - Clearing ``CTRL.ENABLE`` abandons the frame at the ``clk`` edge
       that takes the ``CTRL`` write. The output ends with the pixel whose
       column came one clock earlier, a row cut short gets no ``tlast``
       and its pixels are unspecified, and the next output beat is the
       next frame's ``tuser`` beat (specification, configuration and
       status).
     - none, because no test can expect these pixels (mutant 11
       survives)
   * - C1
     - A band sized by cell density alone (about 350 um at 5.0 mm2) has
       about 824 horizontal tracks after the flow's layer derating, against
       about 2,160 in release 1.0, while every west-to-east bus keeps its
       full length.
     - high
     - The derivative's band is sized by its horizontal tracks. The
       derivation gave 427.8 um (1,007 tracks), with one 6.9 um tile taken
       from each outer channel; that outline kept overflowing at the read
       edges (runs r22 to r29), so the derivative keeps release 1.0's 45 um
       outer channels and a band of 414.0 um (974 tracks). It passes at
       global route with no overflow and a peak of at most 80% of the
       derated tracks per vertical cut.
     - ``scripts/track_use.tcl`` on run r18 (band peak 737 of 2,159 at
       global route) and on the derivative's global route (runs r20 to
       r40; run r32: peak 610 of 974, run r40: 611, no overflow; clean
       runs r44 and r45, the same global route: 607 of 974, no overflow)
   * - C2
     - The pixel input path (``s_axis_tvalid`` to the unpacker's gate
       enable, +0.412 ns at ss in release 1.0 over about 1.3 mm) has no
       margin for a longer route, and the only placement fix tried, a
       region by the west pins, overflowed global routing by about 1,418
       tracks.
     - high
     - The overflow came from members moved to one corner of the region
       and packed there. The derivative spreads the unpacker, its gate and
       the gate's enable cone over a box by the west pins, in the global
       placer's order, at the resizer step.
     - the region rebuilt on run r18's placement (1,675 tracks moved to the
       corner, 0 spread); the path's slack at global route of the
       derivative (run r32: +0.221 ns at ss; run r40, after the repairs at
       global route: +0.276 ns; a trial of run r44's tree at global route:
       +1.015 ns); sign-off of run r45: worst setup at ss +0.349 ns, on a
       path from the unpacker to the detail path, not on the pixel input
   * - C3
     - The floorplan settings are hashed into ``rdn``'s stages, so a
       per-level edit reruns release 1.0 and can change its databases.
     - medium
     - The derivative's settings live in a file of its own
       (``flow/levels/rdn_compact.mk``) that sets only variables the Tcl
       reads. No file hashed into ``rdn``'s stages changes.
     - run r19, a clean rebuild of ``rdn``, and run r44, a clean
       ``make signoff`` of all four levels side by side: ``routed.odb``,
       ``final.odb`` and revision B's ``final.odb`` against the checksums of
       runs r16 to r18 (equal in both), and run r45, the release run of
       1.1, which added the derivative's revision B finishing scripts as a
       level setting (equal again)
   * - P1
     - A budget on the clock group alone can be met while the block misses
       82.0 mW: the other groups took 69.7 mW in run r18, and the hold
       repair of a shorter, less balanced tree (about 2,200 buffers at the
       derivative's tree stage, about 1.5 mW) lands in the combinational
       group, so a tree at 11.5 mW passes while the block reports about
       82.7 mW.
     - high
     - The block is judged on its total power at the workload in
       sign-off's ``power`` (the locked goal ``power_mw`` of at most 82.0
       mW). The tree and its hold repair share about 12.3 mW: the clock
       group plus any rise of the combinational group over 14.6 mW. Each
       trial is read by group and by instance at the tree stage, with its
       hold buffers counted.
     - run r46 (tree stage, ``scripts/tree_power.tcl``: clock group 11.4
       mW, combinational 13.9 mW against 13.9 for release 1.0's tree
       stage, 2,195 hold buffers at 1.19 mW); run r47, sign-off ``power``
       of ``rdn``: 80.58 mW, clock 11.08 mW, combinational 14.44 mW (under
       14.6), 2,231 hold buffers at 1.18 mW (release 1.0: 2,852 at 1.28
       mW); trial 46d's tree, 0.9 mW more in the clock group at the tree
       stage, routed in run r48; run r49, release 1.2's clean ``make
       signoff``: 81.39 mW (goal at most 82.0), clock 11.81 mW,
       combinational 14.52 mW, 2,352 hold buffers at 1.23 mW, and 81.54 mW
       at revision B
   * - P2
     - A mean insertion that falls from 5.74 to about 4.0 ns at ss (2.10 to
       about 1.5 ns at ff) passes every block check, which counts from the
       register mean, but a chip balanced for release 1.0 sees
       ``m_axis_tdata`` and the AXI4-Lite outputs change earlier.
     - high
     - The new insertion is an interface change: the integration notes and
       the release notes of 1.2 give it per corner beside release 1.0's,
       and the hand-off Liberty views carry it per corner.
     - own clock check (``scripts/check_clocks.tcl``) at ss, tt and ff in
       run r47 (mean insertion 3.819, 2.163, 1.474 ns on its extraction;
       sign-off 3.909, 2.159, 1.419 against 5.738, 3.174, 2.101);
       ``scripts/compare_liberty.py`` on the hand-off views of run r47
       against those of release 1.0 (run r45's rebuild), in the run's
       record; run r49, release 1.2: own clock check passes at ss, tt and
       ff, mean insertion 4.422, 2.438 and 1.606 ns on sign-off's
       extraction, and its hand-off views compared with release 1.0's
       (``clk`` max clock tree path 5.964 to 4.631 ns at ss, pixel outputs
       0.42 to 0.45 ns earlier at ff), in its record, the integration notes
       and release notes 1.2
   * - P3
     - The derivative's clock stage runs ``flow/clock_trunk.tcl``, so the
       first edit for release 1.2 changes the released derivative while
       its settings stay the same.
     - medium
     - Each release is rebuilt from its own commit (1.0 from 4c02559, 1.1
       from 64a29e7). Every value of the trunk that depends on the outline
       comes from the level's settings, with no default in the script, and
       the derivative's settings give release 1.1's values (tap balancing
       off).
     - run r46 (the derivative's clock stage from run r45's placement:
       ``4_cts.odb`` equal to run r45's, with the scripts of commits
       4e7157e and 7b7fddc); run r47, a clean ``make signoff`` of all four
       levels: the derivative's clock-stage, routed and final databases
       equal run r45's (e182680b, 5be25575, c854600d) and both derivative
       levels signed off again; run r49, release 1.2's clean ``make
       signoff``: the same four checksums (revision B 2b15b174) and both
       derivative levels signed off
   * - M1
     - A used spare output needs a new mcon, so revision B changes more
       than met1 to met4.
     - high
     - Every spare output gets the router's contact at its access point and
       a met1 pad before detailed routing, as the special wiring of a
       one-pin net, and blockages keep other wires off it until the last
       routing round. ``rdn_revb``'s ``[frozen]`` holds li1, mcon, via4 and
       met5. The metal-only routing gives each changed pin its revision A
       contact as a met1 block pin and puts the contact back in the splice.
     - run r50 (trials 50a to 50g; on trial 50g's routed database the
       ECO's own check found li1, mcon, via4 and met5 unchanged, 557
       contacts kept on 532 pins); sign-off ``frozen`` with li1, mcon, via4
       and met5 held passed on trial 50g's final database (11 of 11
       items); not yet in a release run
   * - M2
     - Layer hops alone cannot fix this ECO's antenna violations.
     - high
     - Every unchanged net, clock nets included, is held as special wiring
       while the changed nets are routed, so no held wire moves. Spare
       diodes stand in every group. The finishing session checks the
       routed nets' antennas and fails on a violation left.
     - run r50 (trial 50g: 53,543 held nets unchanged by the check of
       ``flow/eco_metal_check.tcl``, the far tap's long net given a spare
       diode at its receiving buffer, no antenna violation left); layer
       hops and further diode rounds are not written, and sign-off
       ``antenna`` of the metal-only ``rdn_revb`` not yet run
   * - M3
     - No spare stands where the ECO's far-driver taps belong.
     - high
     - A mouth group with two ``buf_16`` and a ``buf_2`` stands at the
       band-edge mouth of every channel, and the floorplan check holds the
       ECO area's stock to twice the mapped need.
     - CI floorplan check (``spare stock``, ``spare places``); run r50: the
       trial ECO's far tap took a ``buf_2`` and a ``buf_16`` 18.6 and 14.9
       um from the tap point at the bus channel's north mouth
   * - M4
     - One shared spare gate breaks the channel rule and the power margin.
     - medium
     - The ECO region's flops have a gate of their own in the region, the
       band's four gates at channel mouths. Each gate's enable is the Q of
       the spare flop of its own group, D tied low, so it closes at the
       first edge; tied straight low, STA took the gated clock for a
       constant and left the spare flops' scan successors unconstrained.
     - run r50 (trials 50b to 50d: tree power 50.8 mW against 51.3 for run
       r49's tree, estimate; own clock check with the spare flops' clock
       pins reported); the tree builder moved four band gates out of their
       channels in trial 50d, and the gates are now held FIRM before the
       tree (checked on the tree command alone); sign-off ``power`` not
       yet run
   * - M5
     - Spare flops with tied scan enables break every chain.
     - medium
     - Each spare flop has only D tied and its scan enable on ``scan_en``,
       and the spares are made before the chains are stitched, never at a
       chain's end.
     - CI floorplan check (``spare flops``); run r50; the scan shift test
       of the released netlists not yet run
