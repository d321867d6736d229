Release 2.0 worst paths by clock pair
=====================================

``make grade150-paths`` (flow/grade150/pair_paths.tcl) on the final database of run signoff_twentieth (release 2.0), with the flow's extraction of that database at the slow corner and propagated clocks. Sign-off's own extraction gave the run's figures in runs/signoff_twentieth.rst, which may differ from these by a few ps. Paths from ports count with the clock that their budget names.

::

   worst setup path by clock pair, 6_final.odb, func mode, slow corner, propagated clocks
   clk_core     clk_core        0.104  u_add_dispatch/port_ringlet[1]$_DFF_P_/Q -> clock_gate_copy_129/GATE
   clk_core     clk_ringlet     0.209  u_ringlet1_bank_release_hold/running$_DFF_PN0_/Q -> u_copy_merge/order_write[3]$_DFF_PN0_/D
   clk_core     clk_cfg         0.196  u_copy_merge/core_run$_DFF_PN0_/Q -> u_cfg_handler/response_data[48]$_DFF_PN0_/D
   clk_ringlet  clk_core        0.116  u_ringlet0_add_buffer/read_run$_DFF_PN0_/Q -> clock_gate_copy_129/GATE
   clk_ringlet  clk_ringlet     0.453  ringlet1_add_ready -> u_ringlet1_add_buffer/read_wrap$_DFFE_PN0P_/D
   clk_ringlet  clk_cfg         4.984  u_access_answer_hold/running$_DFF_PN0_/Q -> u_cfg_handler/cfg_out_data[2]$_DFF_PN0_/D
   clk_cfg      clk_core        1.725  u_cfg_handler/cfg_out_data[3]$_DFF_PN0_/Q -> scan_out[7]
   clk_cfg      clk_ringlet     0.883  u_cfg_handler/station_middle[6]$_DFF_PN0_/Q -> u_ringlet1_lookup/update_value[9]$_DFF_PN0_/D
   clk_cfg      clk_cfg         4.116  cfg_out_ready -> u_cfg_handler/cfg_out_data[2]$_DFF_PN0_/D

The worst path runs into a gate copy's enable. The copy is clocked 0.73 ns before the launching flop, as every gate copy is ahead of its leaves (excerpt of ``report_checks -format full_clock_expanded`` on the same database and extraction)::

   Startpoint: u_add_dispatch/port_ringlet[1]$_DFF_P_
   Endpoint: clock_gate_copy_129
                   0.108    0.003    2.330 ^ u_add_dispatch/port_ringlet[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        4    0.038    0.162    0.496    2.827 ^ u_add_dispatch/port_ringlet[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        2    0.071    0.495    0.452    5.291 ^ u_add_dispatch/_1903_/Y (sg13g2_nor2_2)
        1    0.054    0.746    0.680    6.290 v u_ringlet0_add_buffer/_2161_/Y (sg13g2_nand3_1)
        4    0.078    0.125    0.254    7.183 v u_ringlet0_add_buffer/wire4303/X (sg13g2_buf_4)
        8    0.099    0.173    0.321    7.849 ^ fanout5916/X (sg13g2_buf_4)
                      0.184    0.035    7.884 ^ clock_gate_copy_129/GATE (sg13g2_slgcp_1)
                      0.070    0.006    8.272 ^ clock_gate_copy_129/CLK (sg13g2_slgcp_1)
                              -0.200    8.072   clock uncertainty
                               0.085    8.157   clock reconvergence pessimism
                              -0.168    7.989   library setup time
                                        0.104   slack (MET)

The same enable is the worst path from ``clk_ringlet`` (+0.116 ns, +0.173 ns in run signoff_eighteenth). Its launch flop ``u_ringlet0_add_buffer/read_run`` hangs below ``clock_ringlet_east_north_trunk``, whose trunk net the spare keep-out route routed again round the spare gates in its way (runs/spare_keepout.rst). The launch clock reaches that flop at 2.389 ns; its arrival in run signoff_eighteenth was not read, so how much of the 0.057 ns the trunk took is not known.
