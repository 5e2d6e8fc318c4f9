Hand-off views of run r10, revision A
=====================================

The hand-off stage ran on run r10's final database after its sign-off, in
the same build (``build/rdn/views/handoff``). Revision B's views were not
written, because its layout did not build on run r10's database.

==============================  ==============================================
file                            contents
==============================  ==============================================
``rdn.gds``, ``rdn.odb``        the routed block, no metal fill
``rdn.lef``                     abstract, 162 pins
``rdn.v``, ``rdn_pg.v``         netlist without and with supply pins
``lib/rdn_slow.lib``            ss, 1.60 V, 100 C: 162 pins, 77 timing arcs
``lib/rdn_typical.lib``         tt, 1.80 V, 25 C, one session
``lib/rdn_fast.lib``            ff, 1.95 V, -40 C, one session
``spef/rdn_<corner>.spef``      sign-off's extraction, one for each corner
``rdn_func.sdc``,               the constraints of each mode
``rdn_shift.sdc``
``reports/``                    sign-off's setup at ss and hold at ff for each
                                mode, and its IR report for each rail
==============================  ==============================================

Worst path of each report and its slack::

    setup_func_ss.rpt   s_axis_tvalid -> u_unpack_gate/u_cell (gating check)    0.3754 slack (MET)
    setup_shift_ss.rpt  rst_n -> s_axis_tready                                  9.3520 slack (MET)
    hold_func_ff.rpt    u_detail/noise_model[0].scale_parity
                        -> u_detail/noise_model[0].product_parity                0.1753 slack (MET)
    hold_shift_ff.rpt   the same path                                           0.1753 slack (MET)

    ir_VDD.log   Worstcase IR drop: 3.45e-04 V   Percentage drop : 0.02 %
    ir_VSS.log   Worstcase IR drop: 2.33e-04 V   Percentage drop : 0.01 %

The IR figures assume the workload's power at tt (88.3 mW) and the SRAMs'
typical-only model, so they are estimates.
