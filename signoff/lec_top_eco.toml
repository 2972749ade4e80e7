include = "signoff/lec_top.limits.toml"
design = "designs/lec_top_eco.json"

# the ECO on the signed-off top: the AXI slave answers a table write that a
# core reset meets as the lanes leave it
[files]
synth = "build/lec_top_eco/1_synth.v"
def = "build/lec_top_eco/final.def"
gds = "build/lec_top_eco/final.gds"

[frozen]
start = "build/lec_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_axi_slave.taken*"]
reason = "an ECO on the routed top, which keeps its outline, pins, partitions and clock tree; the slave's one new flop is a new sink on the AXI clock's tree"

# fewer than 5% of the top's cells may be added, removed, resized or moved
[[goal]]
figure = "eco_touched_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 0.05

[[mode]]
name = "func"
sdc = ["constraints/lec_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lec_top_shift.sdc"]

# hardened partitions
[[macro]]
name = "lec_density"
lef = "build/lec_density/views/lec_density.lef"
gds = "build/lec_density/final.gds"
lib = { slow = "build/lec_density/views/lec_density_SS.lib", typical = "build/lec_density/views/lec_density_TT.lib", fast = "build/lec_density/views/lec_density_FF.lib" }

[[macro]]
name = "lec_lane"
lef = "build/lec_lane_eco/views/lec_lane.lef"
gds = "build/lec_lane_eco/final.gds"
lib = { slow = "build/lec_lane_eco/views/lec_lane_SS.lib", typical = "build/lec_lane_eco/views/lec_lane_TT.lib", fast = "build/lec_lane_eco/views/lec_lane_FF.lib" }
report = "build/signoff/lec_lane_eco/report.json"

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

# scan ports in func, at the share of the period that shift gives them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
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
