Integration notes
=================

The denoiser is delivered as one hard block, ``rdn``, with its routed
database, GDS, LEF, Liberty, netlist, SPEF and SDC for each revision. This
page lists what the chip around it must provide.

Clocks
------

``clk`` is the pixel clock, 82.5 MHz. ``axil_clk_en`` comes from the same
divider that clocks the AXI4-Lite master at 41.25 MHz. It must be high in
every second ``clk`` cycle, in the cycle that ends at the master's rising
edge, and it is budgeted at 6.0 ns after ``clk`` at the block's pin. The
block gates ``clk`` with it to make its own ``axil_clk``, so the master and
the register file share one phase. The divider must not be reset by either
of the block's resets.

In the shift mode the scan clock comes in on ``clk`` at 25 MHz with
``test_mode`` and ``scan_en`` high. ``axil_clk_en`` is then ignored.

Resets
------

``rst_n`` and ``axil_rst_n`` are asynchronous and may be driven from any
source. Each must stay low for at least its minimum length (4 ``clk`` cycles
and 4 ``axil_clk`` cycles, with the clock running). They may be applied alone
or together. The specification's "Resets" section says what each one clears.

Pixel links
-----------

The input link must deliver every line as 1,280 back-to-back beats with at
least 16 idle clocks between lines, and vertical blanking of at least six
line periods plus 45 clocks. ``s_axis_tready`` is high whenever the block is
enabled and out of reset, so the defect-correction stage never sees back
pressure in normal operation. ``LINE_PERIOD`` must be programmed to the
sensor's line period (1,650 clocks for the planned timing), because the
block times the last six output lines from it.

The output link repeats the input timing with a lag of six line periods plus
K clocks. Demosaic can stall it for up to 16 beats with no loss. A longer
stall ends the current line with ``tlast``, drops the rest of the frame, and
sets ``STATUS.OVERFLOW``. Output resumes at the next frame.

Software
--------

After reset, program ``FRAME_ROWS``, ``LINE_PERIOD`` and the eight noise
registers, then set ``CTRL.ENABLE``. The noise registers hold the sensor's
noise model per Bayer plane (variance = alpha + beta x mean, alpha in 1/16
DN^2 and beta in 1/4096 DN). With all of them at zero the block passes raw
data through unchanged, with the same lag. Changes take effect at the next
frame. ``STATUS`` collects framing errors and overflows until they are
cleared by writing ones.

Physical
--------

The block is a rectangle with its pins on the north, west and east edges and
none on the south edge, which faces the pad ring. Signals use met1 to met4.
The power grid is on met4 and met5 and is joined from the top level on met5.
The floorplan document gives the outline, pin order and macro placement.

The clock tree inside the block is balanced, so every register and macro
sees ``clk`` at a mean of 5.74 ns after the pin at ss 1.60 V 100 C, 3.17 ns
at tt and 2.10 ns at ff (runs r16 to r18), and ``axil_clk`` up to 42 ps before it. The
port budgets count from that mean arrival, so the chip's clock tree should
reach ``clk`` early by the same amount, or the top-level timing must read
the block's timing model, which includes it. ``axil_clk_en`` is timed at
the register file's clock gate, 6.0 ns after ``clk`` at the pin, against
that same mean arrival.

Supplies. The block has two supplies, ``VDD`` and ``VSS`` at 1.8 V
nominal, and the macros' ``vccd1`` and ``vssd1`` are joined to them inside.
The supply pins are the met5 straps, 1.6 um wide at a pitch of 27.2 um per
net, about 67 for each net across the whole block. The chip's grid must
reach every strap, because the block's own met4 straps only join them to
the rows (floorplan note, power grid).

Fill. Filler cells are in the GDS, metal fill is not, and the chip assembly
must add it, because the platform streams the block's fill to the wrong
layers.

Revisions
---------

Two revisions are delivered. They differ only in how the vertical lifting
taps treat the last rows of a frame (specification, transform): revision A
repeats the edge row, revision B mirrors about the frame edge. Revision B is
a functional ECO on the routed revision A database, so both have the same
outline, pins, macro places, clock tree and power grid, and the same LEF
abstract and supply pins. The chip can take either GDS without other
changes. Their netlists, timing models and SPEF differ in the group B
bank-select decode only.

Compact derivative
------------------

``rdn_compact`` is the same block in a smaller die, with revision B as
``rdn_compact_revb``. Its ports, their order, layers and edges, the clocks,
modes, port budgets and supplies are those above. What differs for the chip
is the outline, the pins' positions along the west and east edges, the
number of supply straps and the clock insertion.

=============================  ==========================  ==========================
item                           ``rdn``                     ``rdn_compact``
=============================  ==========================  ==========================
die                            3,692.42 x 1,852.32 um      3,692.42 x 1,351.84 um
north pins (met2, y at edge)   x 1,441.87 to 1,536.63 um   x 1,441.87 to 1,536.63 um
west pins (met3, x = 0)        y 891.82 to 965.26 um       y 640.22 to 713.66 um
east pins (met3, at the edge)  y 891.82 to 965.26 um       y 640.22 to 713.66 um
supply straps on met5          67 ``VDD``, 68 ``VSS``      49 ``VDD``, 49 ``VSS``
=============================  ==========================  ==========================

Pin coordinates are pin centres from the placed databases (run r18 for
``rdn``, run r32 for the derivative), and the hand-off LEFs of run r45 give
the same figures (runs/handoff_r45.rst). The west and east pins keep their
order and their 2.72 um pitch, centred on the middle of the derivative's
band. The met5 straps keep their 1.6 um width and 27.2 um pitch.

The derivative's tree hangs the macro branches and the unit gates off the
clock input (floorplan note of the derivative, clock tree), so its clock
insertion is shorter. On the final layouts and sign-off's extraction, the
mean clock arrival at the registers after the ``clk`` pin is:

======  ===============  ===============  ===============  ===============
corner  ``rdn`` (r19)    compact, r43     compact, r44     compact, r45
======  ===============  ===============  ===============  ===============
ss      5.74 ns          3.48 ns          3.52 ns          3.52 ns
tt      3.17 ns          1.92 ns          1.95 ns          1.95 ns
ff      2.10 ns          1.27 ns          1.29 ns          1.29 ns
======  ===============  ===============  ===============  ===============

Run r45 (commit 64a29e7) is the derivative's signed-off layout, the
release run of 1.1: 3.515, 1.946 and 1.288 ns. The chip brings ``clk``
early by these amounts; across corners they differ by 2.23 ns, against
3.64 ns for release 1.0. ``axil_clk`` arrives 3.41, 1.87 and 1.23 ns after
its pin, and the macro clock pins arrive 3.29 to 3.66 ns after the ``clk``
pin at ss (1.83 to 2.06 at tt, 1.24 to 1.40 at ff, on the platform's
extraction). Revision B of the derivative adds no clock cell: 3.516 ns at
ss. Run r41's tree (3.14 ns at ss) left 104 pins over the slew limit; run
r43 added repeaters on the trunk's long wires (0.34 ns at ss), and run r44
balanced the bank columns.

Release 1.2: clock insertion of ``rdn``
---------------------------------------

From release 1.2 on, ``rdn`` keeps its outline, pins, placement and port
budgets, but its clock is a trunk like the derivative's (floorplan note,
clock trunk of release 1.2), and the clock insertion is shorter. This is an
interface change. The port budgets count from the mean arrival at the
registers, so every block check still holds, but a chip whose clock tree
was balanced to release 1.0's insertion sees ``m_axis_tdata``, the other
outputs and the AXI4-Lite outputs change earlier, by the difference below,
and can miss hold at the next block (demosaic). The chip's clock balancing
must take the new insertion, and the hand-off Liberty views carry it per
corner (``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``).

Mean clock arrival at the registers after the ``clk`` pin, on the final
layouts and sign-off's extraction:

======  ==================  ==================  ==========
corner  release 1.0 (r45)   release 1.2 (r49)   change
======  ==================  ==================  ==========
ss      5.738 ns            4.422 ns            -1.316 ns
tt      3.174 ns            2.438 ns            -0.736 ns
ff      2.101 ns            1.606 ns            -0.495 ns
======  ==================  ==================  ==========

Across corners release 1.2's insertion spreads over 2.82 ns, against 3.64
ns for release 1.0. Revision B adds no clock cell (4.423 ns at ss). In the
hand-off Liberty views the ``clk`` max clock tree path falls from 5.964 to
4.631 ns at ss, 3.329 to 2.541 at tt and 2.200 to 1.693 at ff; the pixel
outputs change 1.19 to 1.28, 0.62 to 0.67 and 0.42 to 0.45 ns earlier, and
the pixel inputs' hold requirements fall by 0.19 to 0.86 ns at ff (run
r49's record, ``scripts/compare_liberty.py``). Release 1.2's first tree
(run r47, 3.909, 2.159 and 1.419 ns) missed the own clock check at ss by 6
ps and was not released. A chip that integrates release 1.0 or 1.1 keeps
their insertion; one that moves to release 1.2 balances its clock to the
figures above.

Hand-off
--------

``make handoff`` writes the views of revision A into
``build/rdn/views/handoff`` and those of revision B into
``build/revb/views/handoff``, and the derivative's into
``build/rdn_compact/views/handoff`` and ``build/rdn_compact_revb/views/handoff``
(run r45: runs/handoff_r45.rst), from the routed database and from sign-off's
own extraction and reports. Each folder holds the GDS and routed database,
the netlist with and without supply pins, an abstract LEF, a SPEF for each
corner (sign-off's extraction), a Liberty timing model for each corner, each
written in a session with only that corner loaded, the SDC of both modes,
and sign-off's setup reports at ss and hold reports at ff for each mode and
its IR report for each rail. The timing models are written without the
SDC's driving cells, because the chip's own drivers time the ports. They
use the macros' typical view at every corner, so the paths through the line
buffers are estimates.
