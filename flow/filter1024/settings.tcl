# Settings of the filter1024 variant (release 3.0) that differ from the grade150
# variant's (flow/grade150/settings.tcl, read first).

# floorplan
set core_width 1433.76
set core_height 2007.18
set die_area_limit 3060000.0

# macros
# bands from north to south, each a list of {pattern master orientation}
set macro_bands {
  {{*ringlet0_lookup*station_table* RM_IHPSG13_1P_256x64_c2_bm_bist R0}
   {*ringlet0_lookup*window* RM_IHPSG13_1P_256x32_c2_bm_bist MX}}
  {{*ringlet0_copy_bank_low* RM_IHPSG13_2P_256x32_c2_bm_bist R0}
   {*ringlet0_copy_bank_high* RM_IHPSG13_2P_256x32_c2_bm_bist MX}}
  {{*group_filter* RM_IHPSG13_1P_1024x32_c2_bm_bist R0}}
  {{*ringlet1_copy_bank_high* RM_IHPSG13_2P_256x32_c2_bm_bist R0}
   {*ringlet1_copy_bank_low* RM_IHPSG13_2P_256x32_c2_bm_bist MX}}
  {{*ringlet1_lookup*window* RM_IHPSG13_1P_256x32_c2_bm_bist R0}
   {*ringlet1_lookup*station_table* RM_IHPSG13_1P_256x64_c2_bm_bist MX}}
}

# clock plan
# The split keeps release 1.3's place in the column, 397.6 um east of its west side.
set clock_plan_split_x 728.8
