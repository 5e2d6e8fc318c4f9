Hand-off views of run r17, both revisions
=========================================

``make handoff`` ran in run r17's clean checkout (commit 77939c5) after its
``make signoff``, on the final databases of both revisions
(``build/rdn/views/handoff`` and ``build/revb/views/handoff``). Run r18,
which signed off both revisions, built the same databases byte for byte
(runs/r18_clean_checkout.rst), so these are the release's views.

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

Each timing model is written in a session with its corner alone. The first
delay arc reads 5.52 ns in the slow model, 3.05 ns in the typical one and
2.01 ns in the fast one (revision B: 5.51, 3.04 and 2.00 ns), so the fast
view does not carry the slow delays.

Worst path of each report and its slack (ns)::

    revision A
    setup_func_ss.rpt   s_axis_tvalid -> u_unpack_gate/u_cell (gating check)    0.4117
    setup_shift_ss.rpt  rst_n -> s_axis_tready                                  9.3531
    hold_func_ff.rpt    u_linebuf/bank_macro[4].u_bank/read_data[9]
                        -> u_regs/alpha[25]                                     0.1309
    hold_shift_ff.rpt   the same path                                           0.1309
    ir_VDD.log          Worstcase IR drop: 3.45e-04 V   Percentage drop : 0.02 %
    ir_VSS.log          Worstcase IR drop: 2.33e-04 V   Percentage drop : 0.01 %

    revision B
    setup_func_ss.rpt   s_axis_tvalid -> u_unpack_gate/u_cell (gating check)    0.4022
    setup_shift_ss.rpt  rst_n -> s_axis_tready                                  9.3362
    hold_func_ff.rpt    u_linebuf/bank_macro[4].u_bank/read_data[9]
                        -> u_regs/alpha[25]                                     0.1314
    hold_shift_ff.rpt   the same path                                           0.1314
    ir_VDD.log          Worstcase IR drop: 3.45e-04 V   Percentage drop : 0.02 %
    ir_VSS.log          Worstcase IR drop: 2.33e-04 V   Percentage drop : 0.01 %

The IR figures assume the workload's power at tt (88.6 mW) and the SRAMs'
typical-only model, so they are estimates. The views were not read back
into a top level.
