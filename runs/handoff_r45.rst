Hand-off views of run r45, all four levels
==========================================

``make handoff`` ran in run r45's clean checkout (commit 64a29e7) right
after its ``make signoff``, as its two halves side by side (``make
LEVEL=rdn handoff-level`` and ``make LEVEL=rdn_compact handoff-level``,
each revision A then revision B), from 04:11:50 to 04:26:21; both ended
with status 0. The views are in ``build/<level>/views/handoff`` for
``rdn``, ``revb``, ``rdn_compact`` and ``rdn_compact_revb``, with the files
of runs/handoff_r17.rst: GDS and routed database (no metal fill), abstract
LEF, netlists without and with supply pins, a Liberty model for ss, tt and
ff (each written in a session with its corner alone), sign-off's SPEF for
each corner, the SDC of each mode, and sign-off's setup at ss, hold at ff
and IR reports. Release 1.0's databases equal run r18's, so its views are
those of runs r17 and r18 again.

Each LEF has 162 signal pins. Pin centres from the LEFs:

=================  ============================  ============================
edge, layer        ``rdn``, ``rdn_revb``          ``rdn_compact``, ``_revb``
=================  ============================  ============================
die                3,692.42 x 1,852.32 um        3,692.42 x 1,351.84 um
north, met2 (104)  x 1,441.87 to 1,536.63 um     x 1,441.87 to 1,536.63 um
west, met3 (28)    y 891.82 to 965.26 um         y 640.22 to 713.66 um
east, met3 (28)    y 891.82 to 965.26 um         y 640.22 to 713.66 um
=================  ============================  ============================

The first delay arc of each timing model (ns):

======================  ======  =======  ======
level                   slow    typical  fast
======================  ======  =======  ======
``rdn``                 5.516   3.045    2.006
``rdn_revb``            5.515   3.039    2.002
``rdn_compact``         2.997   1.645    1.081
``rdn_compact_revb``    2.997   1.645    1.081
======================  ======  =======  ======

The fast views do not carry the slow delays. The derivative's first arc
is 2.52 ns shorter at ss than release 1.0's; its mean clock insertion is
2.22 ns shorter.

Worst path of each report and its slack (ns), as
``scripts/path_excerpt.py`` picks it::

    rdn_compact
    setup_func_ss.rpt   u_unpack/line_row[2] -> u_detail/window[0].u_variance/approx_step[12]  0.3494
    setup_shift_ss.rpt  rst_n -> s_axis_tready                                                 9.8023
    hold_func_ff.rpt    detail_hold[4] -> u_detail/window[1].u_variance/approx_line[14][0]     0.1442
    hold_shift_ff.rpt   the same path                                                          0.1442
    ir_VDD.log          Worstcase IR drop: 3.42e-04 V   Percentage drop : 0.02 %
    ir_VSS.log          Worstcase IR drop: 3.44e-04 V   Percentage drop : 0.02 %

    rdn_compact_revb
    setup_func_ss.rpt   u_unpack/line_row[2] -> u_detail/window[0].u_variance/approx_step[12]  0.3380
    setup_shift_ss.rpt  rst_n -> s_axis_tready                                                 9.8091
    hold_func_ff.rpt    detail_hold[4] -> u_detail/window[1].u_variance/approx_line[14][0]     0.1442
    hold_shift_ff.rpt   the same path                                                          0.1442
    ir_VDD.log          Worstcase IR drop: 3.42e-04 V   Percentage drop : 0.02 %
    ir_VSS.log          Worstcase IR drop: 3.44e-04 V   Percentage drop : 0.02 %

    rdn and rdn_revb: as runs/handoff_r17.rst (setup 0.4117 and 0.4022,
    hold 0.1309 and 0.1314, IR 0.345 and 0.233 mV)

The IR figures assume the workload's power at tt (79.4 mW for the
derivative) and the SRAMs' typical-only model, so they are estimates. The
views were not read back into a top level.
