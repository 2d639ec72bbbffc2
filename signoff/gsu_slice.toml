include = "signoff/gsu_slice.limits.toml"
design = "designs/gsu_slice.json"

[files]
synth = "build/gsu_slice/synth.v"
odb = "build/gsu_slice/final.odb"
gds = "build/gsu_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/gsu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsu_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped before placement and the two chains are stitched after it"

# Bus plan: each lane is register to register across one channel, so each side keeps 399 ps
# of the 858.9 ps left after uncertainty and the channel crossing takes 61 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Reset and scan come from the top's south pins along the centre channel: its 300 ps plus 200 ps of route
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
