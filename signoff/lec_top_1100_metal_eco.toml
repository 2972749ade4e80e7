# release 1.3 of the grade: the top of release 1.2 as it stands, merged
# again with the lane whose LIMIT register is wired on its spare cells
include = "signoff/lec_top_1100.limits.toml"
design = "designs/lec_top_1100_metal_eco.json"

[files]
synth = "build/grade_1100/lec_top/1_synth.v"
def = "build/grade_1100/lec_top_metal_eco/final.def"
gds = "build/grade_1100/lec_top_metal_eco/final.gds"

# The top's own layout is release 1.2's, so its DEF would be its own start,
# which the command refuses; the netlist is compared instead, and the masks
# check holds the cells' places.
[frozen]
start = "build/grade_1100/lec_top/final.v"
keep = ["netlist", "ports"]
reason = "the top's own layout does not change; only its GDS takes the changed lane"

# no cell added, removed or resized
[[goal]]
figure = "metal_eco_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "metal_eco_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "metal_eco_cells_resized"
value = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/lec_top_func.sdc"]
vars = { CLOCK_PERIOD_PS = "909", SCAN_BUDGET_PS = "150" }

# the grade's period in shift too, where it bounds the resets as in func
[[mode]]
name = "shift"
sdc = ["constraints/lec_top_shift.sdc"]
vars = { CLOCK_PERIOD_PS = "909", SCAN_BUDGET_PS = "150" }

# hardened partitions
[[macro]]
name = "lec_density"
lef = "build/grade_1100/lec_density/views/lec_density.lef"
gds = "build/grade_1100/lec_density/final.gds"
lib = { slow = "build/grade_1100/lec_density/views/lec_density_SS.lib", typical = "build/grade_1100/lec_density/views/lec_density_TT.lib", fast = "build/grade_1100/lec_density/views/lec_density_FF.lib" }
report = "build/grade_1100/signoff/lec_density/report.json"

[[macro]]
name = "lec_lane"
lef = "build/grade_1100/lec_lane_metal_eco/views/lec_lane.lef"
gds = "build/grade_1100/lec_lane_metal_eco/final.gds"
lib = { slow = "build/grade_1100/lec_lane_metal_eco/views/lec_lane_SS.lib", typical = "build/grade_1100/lec_lane_metal_eco/views/lec_lane_TT.lib", fast = "build/grade_1100/lec_lane_metal_eco/views/lec_lane_FF.lib" }
report = "build/grade_1100/signoff/lec_lane_metal_eco/report.json"

# memories inside the partitions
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
reason = "scan flops are swapped in and stitched during layout; the RTL ties the top's own scan_out bits low"

# scan ports in func, with the grade's budget derived in doc/timing_budgets.rst
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer in lec_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers are kept out of the scan chains, so shift leaves them as in func"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word aligned, so the slave ignores the byte offset within a word"
