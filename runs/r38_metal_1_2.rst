r38: metal 1.2 on the ECO revision of r37
==========================================

``make signoff`` at b12dfba made the metal revision on round 1 of r37
(``eco/metal.tcl``), and its whole sign-off ran with ``--record`` at ``-j 4``
from 80b57de, side by side with the ECO revision's.

The stage used 17 spares, 11 of them in the cluster, and routed 41 nets
again, with no router violation. It added, moved, resized or removed no cell.
Each bit's credit loads moved to an AND2 (a NAND2 for bits 3, 8 and 9, where
an inverter feeds both paths), selected by the QN of
``u_ctx_engine.entry[0][2]`` through a spare BUFx4::

   spare spare_c_and2_3 AND2x2_ASAP7_75t_L at 210.28 46.03:
     A=u_ctx_engine.payload_length\[13\] (31.1 um), B=u_ctx_engine.no_credit_n (0.3 um),
     Y=u_ctx_engine.credit_length\[13\] (5.0 um)
   spare spare_g078_buf_0 BUFx4_ASAP7_75t_L at 204.36 42.26:
     A=_001891_ (35.4 um), Y=u_ctx_engine.no_credit_n (32.3 um)
   spares used 17, nets rerouted 41

The distances are to the nearest pin of each net. The inputs come from 1.6 to
42.3 um away, the gates' outputs reach
their loads within 11.7 um, and the select buffer's output runs 32.3 um. The new wires total 167 um
(``runs/layout_metal_r38.png``). On the flow's own extraction the worst
credit end, ``write_word[27]``, keeps +17.9 ps at SS, and on sign-off's
extraction of the trial +25.3 ps (r37).

``SIGNOFF PASS palmas_toe_metal: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record``. The own scripts and the port register check passed
(+27.8 ps at SS against 42.0).

::

   func, setup at SS: +3.7 ps, group core_clk
     from u_flow_lookup.queue_read[1]$_DFFE_PP_
     to   u_flow_lookup.res[18]$_DFFE_PP_
   func, hold at FF: +3.0 ps, group core_clk
     from u_flow_lookup.key_wdata_address[99]$_DFF_P_
     to   u_flow_lookup.g_way[2].u_key_addr.u_macro

   frozen  base_layers, pins, pin_order, outline, layer/M8, layer/M9: 0 changes
   bench   run/test=mixed_no_credit, fragments_no_credit, commands_no_credit: BENCH PASS
   rtl     749 of 749 outputs proved equal to the RTL (the patched RTL)

.. table:: Metal 1.2 before and after, sign-off's figures

   ================================== ================ ================
   Figure                             r35              r38
   ================================== ================ ================
   spares used, nets routed again     17, 38           17, 41
   setup at SS                        -21.8 ps         +3.7 ps
   hold at FF, both modes             +2.5 ps          +3.0 ps
   port registers from mean, SS       55.4 ps          27.0 ps (limit 42.0)
   power of the sustained run         160.9 mW         161.9 mW
   coverage, lines and branches       99.7%, 99.2%     99.7%, 99.2%
   mutants caught                     27/30, 19/20     27/30, 19/20
   DRC markers, router violations     0, 0             0, 0
   verdict                            FAIL: slack,     PASS, 29 checks
                                      clocks
   ================================== ================ ================

The stage's own count of rerouted nets (41) was not compared with sign-off's
count. The hand-off views were not written in this run.
