# the 1.1 GHz speed grade: the density partition laid out afresh
include = "signoff/lec_density_1100.limits.toml"
design = "designs/lec_density_1100.json"

[files]
synth = "build/grade_1100/lec_density/1_synth.v"
def = "build/grade_1100/lec_density/final.def"
gds = "build/grade_1100/lec_density/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lec_density_func.sdc"]
vars = { CLOCK_PERIOD_PS = "909" }

# the grade's period in shift too, where it bounds the resets as in func
[[mode]]
name = "shift"
sdc = ["constraints/lec_density_shift.sdc"]
vars = { CLOCK_PERIOD_PS = "909" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# not in this partition, but the top's bench that tests it simulates the lanes' table too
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
name = ["map_*", "rb_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["pass1_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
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
names = [
  "pass1_data[0]", "pass1_data[1]", "pass1_data[2]", "pass1_data[3]", "pass1_data[42]",
  "pass1_data[43]", "pass1_data[64]", "pass1_data[65]", "pass1_data[66]", "pass1_data[67]",
  "pass1_data[106]", "pass1_data[107]", "pass1_data[128]", "pass1_data[129]", "pass1_data[130]",
  "pass1_data[131]", "pass1_data[170]", "pass1_data[171]", "pass1_data[192]", "pass1_data[193]",
  "pass1_data[194]", "pass1_data[195]", "pass1_data[234]", "pass1_data[235]"
]
reason = "binning ignores the shape code of each slot and the top bits of y, which the row (cy >> G) mod 8 never reaches"

[[allow]]
what = "unread_input"
names = [
  "rb_wdata[16]", "rb_wdata[17]", "rb_wdata[18]", "rb_wdata[19]", "rb_wdata[20]", "rb_wdata[21]",
  "rb_wdata[22]", "rb_wdata[23]", "rb_wdata[24]", "rb_wdata[25]", "rb_wdata[26]", "rb_wdata[27]",
  "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]", "rb_wdata[31]"
]
reason = "no density register is wider than 16 bits"

# the partition at its own ports, where the map port's beat order shows
[[extra_bench]]
top = "lec_density_tb"
files = ["build/eco_src/tb/cells/ICGx1_ASAP7_75t_R.sv", "build/eco_src/model/lec_model_pkg.sv", "build/eco_src/tb/lec_tb_pkg.sv", "build/eco_src/tb/lec_density_tb.sv"]
plusargs = ["+test=order +seed=1", "+test=dense +seed=2", "+test=reset +seed=3"]
