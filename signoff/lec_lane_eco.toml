include = "signoff/lec_lane.limits.toml"
design = "designs/lec_lane_eco.json"

[files]
synth = "build/lec_lane_eco/1_synth.v"
def = "build/lec_lane_eco/final.def"
gds = "build/lec_lane_eco/final.gds"

# the late change on the signed-off lane: outline, pins, macros and the
# clock tree stay, and the limit flops join the tree as new sinks
[frozen]
start = "build/lec_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_limit*"]
reason = "the edge-bias limit is an ECO on the routed lane, which keeps its outline, pins, macros and clock tree; its 15 limit flops are new sinks on the bias register's branch"

# fewer than 5% of the lane's cells may be added, removed, resized or moved
[[goal]]
figure = "eco_touched_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 0.05

[[mode]]
name = "func"
sdc = ["constraints/lec_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lec_lane_shift.sdc"]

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
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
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
