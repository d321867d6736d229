include = "signoff/rpr_fsu.limits.toml"
design = "eco/status_write/design.json"
patience = 4

# the flow variant of release 1.4, a metal-only ECO on release 1.3's final database
[vars]
variant = "status_write"

[[mode]]
name = "func"
sdc = ["flow/rpr_fsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rpr_fsu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/rpr_fsu_capture.sdc"]

[timing]
max_fanout = 8

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# reset and test ports in functional mode
[[timing.port]]
name = ["rst_n", "rst_core_n", "scan_clk", "test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["rst_ringlet_n"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["rst_cfg_n"]
modes = ["func"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = ["clock_phase*"]
modes = ["func"]
output_ns = [0.0, 3.4]

# every port in scan shift and capture
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[files]
synth = "build/flow/results/ihp-sg13g2/rpr_fsu/$variant/1_2_yosys.v"
odb = "build/flow/$variant/6_final.odb"
gds = "build/flow/$variant/6_final.gds"

[frozen]
start = "build/flow/planned/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "release 1.4 refuses a write to the read-only status register by a metal-only change on release 1.3's routed database, made with its spare gates and routed on Metal1 to Metal4, so every cell, the clock trees, the pins and the masks from Via4 up stay as release 1.3 made them"

# a metal-only change: spare gates are rewired, and no cell is added, removed, moved
# or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the changed nets of the ECO's edit report: four new nets, five that gain a load (one
# of them also loses one) and nine spare ties that lose a load
[[goal]]
figure = "nets_rerouted"
max = 18

# release 1.3's targets
[[goal]]
figure = "cell_area_um2"
max = 845000

[[goal]]
figure = "power_mw"
max = 46.0

[[goal]]
figure = "clock_power_mw"
max = 10.0

[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "hold_slack_ns"
min = 0.030

# the mutant that removes release 1.4's new term
[[fault]]
patch = "tests/faults/status_term_removed.patch"
build = "make status-write-source"
fails = "bench"
