Hand-off views of run r13, both revisions
=========================================

``make handoff`` ran in run r13's clean checkout (commit e22bb21) after its
``make signoff``, on the final databases of both revisions
(``build/rdn/views/handoff`` and ``build/revb/views/handoff``). Neither
revision is signed off (runs/r12_r13_clean_checkout_runs.rst), so these
views are for integration trials only.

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

Each timing model is written in a session with its corner alone. The
first delay arc of the file reads 5.49 ns in the slow model and 1.99 ns in
the fast one, so the fast view does not carry the slow delays.

Worst path of each report and its slack::

    revision A
    setup_func_ss.rpt   s_axis_tvalid -> u_unpack_gate/u_cell (gating check)    0.1989
    setup_shift_ss.rpt  rst_n -> s_axis_tready                                  9.2267
    hold_func_ff.rpt    u_linebuf/u_xbar/bank_write_en[6]
                        -> bank 6 macro (csb0)                                   0.1316
    hold_shift_ff.rpt   the same path                                           0.1316
    ir_VDD.log          Worstcase IR drop: 3.45e-04 V   Percentage drop : 0.02 %
    ir_VSS.log          Worstcase IR drop: 2.33e-04 V   Percentage drop : 0.01 %

    revision B
    setup_func_ss.rpt   s_axis_tvalid -> u_unpack_gate/u_cell (gating check)    0.1993
    setup_shift_ss.rpt  rst_n -> s_axis_tready                                  9.2135
    hold_func_ff.rpt    u_linebuf/u_xbar/bank_write_en[6]
                        -> bank 6 macro (csb0)                                   0.1321
    hold_shift_ff.rpt   the same path                                           0.1321
    ir_VDD.log          Worstcase IR drop: 3.45e-04 V   Percentage drop : 0.02 %
    ir_VSS.log          Worstcase IR drop: 2.33e-04 V   Percentage drop : 0.01 %

The IR figures assume the workload's power at tt (88.5 mW) and the SRAMs'
typical-only model, so they are estimates.
