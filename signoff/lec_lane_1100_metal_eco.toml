# release 1.3 of the grade: the LIMIT register, wired on the spare cells of
# the routed lane of release 1.2 in the routing layers alone
include = "signoff/lec_lane_1100.limits.toml"
design = "designs/lec_lane_1100_metal_eco.json"

[files]
synth = "build/grade_1100/lec_lane_metal_eco/1_synth.v"
def = "build/grade_1100/lec_lane_metal_eco/final.def"
gds = "build/grade_1100/lec_lane_metal_eco/final.gds"

[frozen]
start = "build/grade_1100/lec_lane/final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
reason = "a metal-only change: every cell, the fill, the pins, the outline and the clock tree stay as in release 1.2, and spare cells take the new logic"

# no cell added, removed, moved or resized
[[goal]]
figure = "metal_eco_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "metal_eco_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "metal_eco_cells_moved"
value = "cells_moved"
max = 0

[[goal]]
figure = "metal_eco_cells_resized"
value = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/lec_lane_func.sdc"]
vars = { CLOCK_PERIOD_PS = "909" }

# the grade's period in shift too, where it bounds the resets as in func
[[mode]]
name = "shift"
sdc = ["constraints/lec_lane_shift.sdc"]
vars = { CLOCK_PERIOD_PS = "909" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout; the RTL ties scan_out low"

# port budgets derived in doc/timing_budgets.rst
[[timing.port]]
name = ["shot_*", "map_*", "rb_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]", "rb_wdata[31]"]
reason = "no lane register is wider than the 28 bits of a CD table entry"
