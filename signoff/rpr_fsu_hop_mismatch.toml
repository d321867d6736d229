include = "signoff/rpr_fsu.limits.toml"
design = "eco/design.json"
patience = 4

# the flow variant of the ECO
[vars]
variant = "hop_mismatch"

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
start = "build/flow/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 changes the hop_mismatch count alone, as an ECO on release 1.0's routed database, so pins, outline, clock trees and the placement of every cell of release 1.0 stay as they are"

# The netlist change is one AND gate for each ringlet, and the nets that it touches
# are its two inputs and its output in each ringlet.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6

# the mutant that removes the ECO's new term
[[fault]]
patch = "tests/faults/hop_term_removed.patch"
build = "make eco-source"
fails = "bench"
