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
or together. The specification's "Resets" section says what each one
clears and when each output falls and rises. ``m_axis_tvalid`` falls with
``rst_n``, and ``s_axil_bvalid`` and ``s_axil_rvalid`` with ``axil_rst_n``,
through a gate, so the chip's constraints need a bound on those
port-to-port paths. ``flow/constraints/rdn_func.sdc`` gives one ``clk``
period from ``rst_n``, counting the pixel output budget, and one
``axil_clk`` period from ``axil_rst_n``, counting the bus output budget.

Pixel links
-----------

The input link must deliver every line as 1,280 back-to-back beats with at
least 16 idle clocks between lines, and vertical blanking at least as long
as the specification's "Framing" section requires. ``s_axis_tready`` is high
whenever the block is enabled and out of reset, so the defect-correction
stage never sees back pressure in normal operation. ``LINE_PERIOD`` must be
programmed to the sensor's line period (1,650 clocks for the planned
timing), because the block times the last six output lines from it.

The output link repeats the input timing with a lag of six line periods plus
K clocks. Demosaic can stall it for up to 16 beats in each line with no
loss. A longer stall ends the current line with ``tlast``, drops the rest
of the frame, and sets ``STATUS.OVERFLOW``. Output resumes at the next frame.

Register bus
------------

The register file takes and drives the AXI4-Lite ports on ``axil_clk``,
which is ``clk`` with every second pulse removed, so a bus transfer has two
``clk`` cycles (24.24 ns). The budgets are 12.1 ns input delay and 11.0 ns
output delay, and 0 ns for hold, counted from the register file's mean
clock arrival.

The hand-off Liberty views time these ports against ``clk``. OpenROAD's
``write_timing_model`` gives arcs only against a clock that is defined at a
port, and ``axil_clk`` is defined at the clock gate's output, so the views
are written with the register file on ``clk`` through its gate. Release
1.2's views (run r49) were written before this and have no arc on the bus,
so a chip that uses them times the bus from the budgets above. Views written
by the current hand-off script carry these arcs:

=====================================  =========  =======================================
ports                                  count      arcs
=====================================  =========  =======================================
inputs that reach a register           35         ``setup_rising`` and ``hold_rising``
outputs driven by a register           24         ``rising_edge`` (clock to output)
``axil_rst_n``                         1          ``setup_rising``, as on ``rst_n``
inputs with no load                    22         none (``s_axil_awaddr[1:0]``,
                                                  ``s_axil_araddr[1:0]``,
                                                  ``s_axil_wstrb[3:2]``,
                                                  ``s_axil_wdata[31:16]``)
tied outputs                           17         none (``s_axil_bresp``,
                                                  ``s_axil_rresp`` and 13 bits of
                                                  ``s_axil_rdata[31:16]``)
=====================================  =========  =======================================

An arc against ``clk`` counts from every ``clk`` edge, but the register
file acts only at every second one, where ``axil_clk_en`` has opened its
gate, and the bus master runs on the same divided phase (see Clocks). The
chip therefore gives the bus paths two ``clk`` cycles for setup and checks
hold at the launch edge. With the block placed as ``u_rdn``, for example:

::

  set rdn_bus_inputs [get_pins {u_rdn/s_axil_awaddr* u_rdn/s_axil_awvalid
    u_rdn/s_axil_wdata* u_rdn/s_axil_wstrb* u_rdn/s_axil_wvalid u_rdn/s_axil_bready
    u_rdn/s_axil_araddr* u_rdn/s_axil_arvalid u_rdn/s_axil_rready}]
  set rdn_bus_outputs [get_pins {u_rdn/s_axil_awready u_rdn/s_axil_wready
    u_rdn/s_axil_bresp* u_rdn/s_axil_bvalid u_rdn/s_axil_arready
    u_rdn/s_axil_rdata* u_rdn/s_axil_rresp* u_rdn/s_axil_rvalid}]
  set_multicycle_path 2 -setup -end -to $rdn_bus_inputs
  set_multicycle_path 1 -hold -end -to $rdn_bus_inputs
  set_multicycle_path 2 -setup -start -through $rdn_bus_outputs
  set_multicycle_path 1 -hold -start -through $rdn_bus_outputs

The exception holds because every register that captures a bus input or
drives a bus output is clocked by ``axil_clk`` alone.
``scripts/check_bus_clock.tcl`` checks this on a layout and fails on any bus
path to or from a register on ``clk`` and on any path from a bus input to an
output. On run r49's database it found 177 register pins behind the 35
inputs and 22 registers in front of the 24 outputs, all on ``axil_clk``.

The views carry no on-chip variation, because ``write_timing_model`` sets
the derates aside, and their clock-to-output arcs are late values only. The
worst slack at the budgets above, computed from the views' arcs and taken
from sign-off, on run r49's database:

======  ==================  ==================  ==================  ==================
corner  inputs, setup       inputs, hold        outputs, setup      outputs, hold
        (views, sign-off)   (views, sign-off)   (views, sign-off)   (views, sign-off)
======  ==================  ==================  ==================  ==================
ss      5.918, 5.477 ns     1.876, 1.613 ns     10.888, 10.818 ns   0.951, 0.867 ns
tt      8.776, 8.538 ns     0.950, 0.807 ns     11.846, 11.845 ns   0.458, 0.417 ns
ff      9.839, 9.683 ns     0.591, 0.497 ns     12.201, 12.193 ns   0.274, 0.248 ns
======  ==================  ==================  ==================  ==================

Port by port the views read 0.28 to 0.44 ns more setup slack and 0.26 to
0.33 ns more hold slack than sign-off at the inputs at ss, about the 5%
derate on the data path and on both clock paths, less the reconvergence
pessimism that sign-off removes. At the outputs setup agrees within -0.04
to +0.15 ns. The outputs' hold figure rests on the late clock to output and
reads up to 0.91 ns too high at ss, so the chip should take hold at the bus
master from the 0 ns budget, which sign-off meets with at least 0.248 ns at
ff.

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
These are the same in releases 1.0, 1.1 and 1.2.

Clock tree of release 1.2, the current release. The clock is a trunk
(floorplan note, clock trunk of release 1.2). The registers see ``clk`` at a
mean of 4.422 ns after the pin at ss 1.60 V 100 C, 2.438 ns at tt and 1.606
ns at ff, the macro clock pins see it 4.081 to 4.537 ns after the pin at ss,
and the port skew is 0.173 ns (run r49). ``axil_clk``
arrives 14 ps before that mean at ss and 23 ps before it at tt and ff
(sign-off's timing of run r49's hand-off).

Clock tree of releases 1.0 and 1.1. The clock tree is balanced, so every
register and macro sees ``clk`` at a mean of 5.738 ns after the pin at ss,
3.174 ns at tt and 2.101 ns at ff, the port skew is 0.215 ns, and
``axil_clk`` arrives up to 42 ps before that mean (runs r16 to r18, with the
figures of run r45, which rebuilt the same database byte for byte). Release
1.1 changed only the compact derivative.

In every release the port budgets count from the release's own mean
arrival. The chip's clock tree should therefore reach ``clk`` early by that
amount, or the top-level timing must read the release's timing model, which
includes it. ``axil_clk_en`` is timed at the register file's clock gate,
6.0 ns after ``clk`` at the pin, against the same mean arrival.

Supplies. In every release the block has two supplies, ``VDD`` and ``VSS``
at 1.8 V nominal, and the macros' ``vccd1`` and ``vssd1`` are joined to them
inside. The supply pins are the met5 straps, 1.6 um wide at a pitch of 27.2
um per net, about 67 for each net across the whole block. The chip's grid
must reach every strap, because the block's own met4 straps only join them to
the rows (floorplan note, power grid).

Fill. In every release filler cells are in the GDS and metal fill is not.
The chip assembly must add it, because the platform streams the block's fill
to the wrong layers.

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
