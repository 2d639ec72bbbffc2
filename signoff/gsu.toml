include = "signoff/gsu.limits.toml"
design = "designs/gsu.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[files]
synth = "build/gsu/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/gsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsu_shift.sdc"]

# The slice is placed eight times from one abstract; its views are written from its own layout, one corner per session
[[macro]]
name = "gsu_slice"
lef = "build/gsu_slice/abstract/gsu_slice.lef"
lib = { slow = "build/gsu_slice/abstract/gsu_slice_SS.lib", typical = "build/gsu_slice/abstract/gsu_slice_TT.lib", fast = "build/gsu_slice/abstract/gsu_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped before placement and the top's sixteen segments are stitched after it"
