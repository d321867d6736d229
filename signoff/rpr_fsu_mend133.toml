include = "signoff/rpr_fsu.limits.toml"
design = "eco/mend150/design_133.json"
patience = 4

# release 2.1's layout (variant mend150, built at the 150 MHz grade's clocks) judged at
# the 133.3 MHz grade's clocks, constraints and limits
[vars]
variant = "mend150"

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

# release 1.4's targets, those of the 133.3 MHz grade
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

# release 1.4's fault, the patch that removes its status write term, built into the
# grade's own copy of the sources
[[fault]]
patch = "tests/faults/status_term_removed.patch"
build = "make mend150-source"
fails = "bench"

# each mend without its key line: the waiting cross write cleared by the domain clear,
# and a new copy that waits for the cut copy's end
[[fault]]
patch = "tests/faults/window_pending_cleared.patch"
build = "make mend150-source"
fails = "bench"

[[fault]]
patch = "tests/faults/cut_copy_waits.patch"
build = "make mend150-source"
fails = "bench"
