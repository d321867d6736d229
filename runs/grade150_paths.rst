Release 2.0 worst paths by clock pair
=====================================

``make grade150-paths`` (flow/grade150/pair_paths.tcl) on the final database of run signoff_eighteenth, with the flow's extraction of that database at the slow corner and propagated clocks. Sign-off's own extraction gave the run's figures in runs/signoff_eighteenth.rst, which may differ from these by a few ps. Paths from ports count with the clock that their budget names.

::

   worst setup path by clock pair, 6_final.odb, func mode, slow corner, propagated clocks
   clk_core     clk_core        0.111  u_add_dispatch/port_ringlet[1]$_DFF_P_/Q -> clock_gate_copy_129/GATE
   clk_core     clk_ringlet     0.200  u_ringlet1_bank_release_hold/running$_DFF_PN0_/Q -> u_copy_merge/order_write[3]$_DFF_PN0_/D
   clk_core     clk_cfg         0.182  u_copy_merge/core_run$_DFF_PN0_/Q -> u_cfg_handler/response_data[48]$_DFF_PN0_/D
   clk_ringlet  clk_core        0.173  u_ringlet0_add_buffer/read_run$_DFF_PN0_/Q -> clock_gate_copy_129/GATE
   clk_ringlet  clk_ringlet     0.450  ringlet1_add_ready -> u_ringlet1_add_buffer/read_wrap$_DFFE_PN0P_/D
   clk_ringlet  clk_cfg         5.025  u_access_answer_hold/running$_DFF_PN0_/Q -> u_cfg_handler/cfg_out_data[2]$_DFF_PN0_/D
   clk_cfg      clk_core        1.726  u_cfg_handler/cfg_out_data[3]$_DFF_PN0_/Q -> scan_out[7]
   clk_cfg      clk_ringlet     0.896  u_cfg_handler/station_middle[6]$_DFF_PN0_/Q -> u_ringlet1_lookup/update_value[9]$_DFF_PN0_/D
   clk_cfg      clk_cfg         4.116  cfg_out_ready -> u_cfg_handler/cfg_out_data[2]$_DFF_PN0_/D

The worst path runs into a gate copy's enable. The copy is clocked 0.73 ns before the launching flop, as every gate copy is ahead of its leaves::

   Startpoint: u_add_dispatch/port_ringlet[1]$_DFF_P_
   Endpoint: clock_gate_copy_129
                               2.331    2.331   clock network delay (propagated)
        4    0.041    0.173    0.506    2.837 ^ u_add_dispatch/port_ringlet[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        2    0.068    0.479    0.438    5.290 ^ u_add_dispatch/_1903_/Y (sg13g2_nor2_2)
        1    0.054    0.746    0.681    6.284 v u_ringlet0_add_buffer/_2161_/Y (sg13g2_nand3_1)
        4    0.078    0.125    0.254    7.177 v u_ringlet0_add_buffer/wire4303/X (sg13g2_buf_4)
        8    0.100    0.173    0.322    7.844 ^ fanout5916/X (sg13g2_buf_4)
                      0.184    0.035    7.879 ^ clock_gate_copy_129/GATE (sg13g2_slgcp_1)
                               1.606    8.273   clock network delay (propagated)
                              -0.168    7.990   library setup time
                                        0.111   slack (MET)
