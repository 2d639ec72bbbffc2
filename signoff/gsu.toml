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
odb = "build/gsu/final.odb"
gds = "build/gsu/final.gds"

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
gds = "build/gsu_slice/final.gds"
report = "build/gsu_slice/signoff-full/report.json"

[[inserted]]
hold = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped before placement and the top's sixteen segments are stitched after it; stitching drives each slice's scan_in from the end of a top segment where the RTL ties it, and a slice reads scan_in only while its scan_en is high, so the slices' scan inputs are held too"

# Feed points of the drop analysis: the M9 straps under each 16 um bump pad, on a 50 um pitch
# per rail, as make top-bumps writes them from the grid (build/gsu/bumps.toml). Write them
# again here when the die or the M9 straps move.
[power]
sources.VDD = [
  ["M9", 30.000, 19.000],
  ["M9", 30.000, 25.000],
  ["M9", 30.000, 31.000],
  ["M9", 22.000, 19.000],
  ["M9", 22.000, 25.000],
  ["M9", 22.000, 31.000],
  ["M9", 30.000, 69.000],
  ["M9", 30.000, 75.000],
  ["M9", 30.000, 81.000],
  ["M9", 22.000, 69.000],
  ["M9", 22.000, 75.000],
  ["M9", 22.000, 81.000],
  ["M9", 30.000, 119.000],
  ["M9", 30.000, 125.000],
  ["M9", 30.000, 131.000],
  ["M9", 22.000, 119.000],
  ["M9", 22.000, 125.000],
  ["M9", 22.000, 131.000],
  ["M9", 30.000, 169.000],
  ["M9", 30.000, 175.000],
  ["M9", 30.000, 181.000],
  ["M9", 22.000, 169.000],
  ["M9", 22.000, 175.000],
  ["M9", 22.000, 181.000],
  ["M9", 30.000, 219.000],
  ["M9", 30.000, 225.000],
  ["M9", 30.000, 231.000],
  ["M9", 22.000, 219.000],
  ["M9", 22.000, 225.000],
  ["M9", 22.000, 231.000],
  ["M9", 78.000, 19.000],
  ["M9", 78.000, 25.000],
  ["M9", 78.000, 31.000],
  ["M9", 70.000, 19.000],
  ["M9", 70.000, 25.000],
  ["M9", 70.000, 31.000],
  ["M9", 78.000, 69.000],
  ["M9", 78.000, 75.000],
  ["M9", 78.000, 81.000],
  ["M9", 70.000, 69.000],
  ["M9", 70.000, 75.000],
  ["M9", 70.000, 81.000],
  ["M9", 78.000, 119.000],
  ["M9", 78.000, 125.000],
  ["M9", 78.000, 131.000],
  ["M9", 70.000, 119.000],
  ["M9", 70.000, 125.000],
  ["M9", 70.000, 131.000],
  ["M9", 78.000, 169.000],
  ["M9", 78.000, 175.000],
  ["M9", 78.000, 181.000],
  ["M9", 70.000, 169.000],
  ["M9", 70.000, 175.000],
  ["M9", 70.000, 181.000],
  ["M9", 78.000, 219.000],
  ["M9", 78.000, 225.000],
  ["M9", 78.000, 231.000],
  ["M9", 70.000, 219.000],
  ["M9", 70.000, 225.000],
  ["M9", 70.000, 231.000],
  ["M9", 126.000, 19.000],
  ["M9", 126.000, 25.000],
  ["M9", 126.000, 31.000],
  ["M9", 118.000, 19.000],
  ["M9", 118.000, 25.000],
  ["M9", 118.000, 31.000],
  ["M9", 126.000, 69.000],
  ["M9", 126.000, 75.000],
  ["M9", 126.000, 81.000],
  ["M9", 118.000, 69.000],
  ["M9", 118.000, 75.000],
  ["M9", 118.000, 81.000],
  ["M9", 126.000, 119.000],
  ["M9", 126.000, 125.000],
  ["M9", 126.000, 131.000],
  ["M9", 118.000, 119.000],
  ["M9", 118.000, 125.000],
  ["M9", 118.000, 131.000],
  ["M9", 126.000, 169.000],
  ["M9", 126.000, 175.000],
  ["M9", 126.000, 181.000],
  ["M9", 118.000, 169.000],
  ["M9", 118.000, 175.000],
  ["M9", 118.000, 181.000],
  ["M9", 126.000, 219.000],
  ["M9", 126.000, 225.000],
  ["M9", 126.000, 231.000],
  ["M9", 118.000, 219.000],
  ["M9", 118.000, 225.000],
  ["M9", 118.000, 231.000],
  ["M9", 182.000, 19.000],
  ["M9", 182.000, 25.000],
  ["M9", 182.000, 31.000],
  ["M9", 174.000, 19.000],
  ["M9", 174.000, 25.000],
  ["M9", 174.000, 31.000],
  ["M9", 182.000, 69.000],
  ["M9", 182.000, 75.000],
  ["M9", 182.000, 81.000],
  ["M9", 174.000, 69.000],
  ["M9", 174.000, 75.000],
  ["M9", 174.000, 81.000],
  ["M9", 182.000, 119.000],
  ["M9", 182.000, 125.000],
  ["M9", 182.000, 131.000],
  ["M9", 174.000, 119.000],
  ["M9", 174.000, 125.000],
  ["M9", 174.000, 131.000],
  ["M9", 182.000, 169.000],
  ["M9", 182.000, 175.000],
  ["M9", 182.000, 181.000],
  ["M9", 174.000, 169.000],
  ["M9", 174.000, 175.000],
  ["M9", 174.000, 181.000],
  ["M9", 182.000, 219.000],
  ["M9", 182.000, 225.000],
  ["M9", 182.000, 231.000],
  ["M9", 174.000, 219.000],
  ["M9", 174.000, 225.000],
  ["M9", 174.000, 231.000],
  ["M9", 230.000, 19.000],
  ["M9", 230.000, 25.000],
  ["M9", 230.000, 31.000],
  ["M9", 222.000, 19.000],
  ["M9", 222.000, 25.000],
  ["M9", 222.000, 31.000],
  ["M9", 230.000, 69.000],
  ["M9", 230.000, 75.000],
  ["M9", 230.000, 81.000],
  ["M9", 222.000, 69.000],
  ["M9", 222.000, 75.000],
  ["M9", 222.000, 81.000],
  ["M9", 230.000, 119.000],
  ["M9", 230.000, 125.000],
  ["M9", 230.000, 131.000],
  ["M9", 222.000, 119.000],
  ["M9", 222.000, 125.000],
  ["M9", 222.000, 131.000],
  ["M9", 230.000, 169.000],
  ["M9", 230.000, 175.000],
  ["M9", 230.000, 181.000],
  ["M9", 222.000, 169.000],
  ["M9", 222.000, 175.000],
  ["M9", 222.000, 181.000],
  ["M9", 230.000, 219.000],
  ["M9", 230.000, 225.000],
  ["M9", 230.000, 231.000],
  ["M9", 222.000, 219.000],
  ["M9", 222.000, 225.000],
  ["M9", 222.000, 231.000],
  ["M9", 278.000, 19.000],
  ["M9", 278.000, 25.000],
  ["M9", 278.000, 31.000],
  ["M9", 270.000, 19.000],
  ["M9", 270.000, 25.000],
  ["M9", 270.000, 31.000],
  ["M9", 278.000, 69.000],
  ["M9", 278.000, 75.000],
  ["M9", 278.000, 81.000],
  ["M9", 270.000, 69.000],
  ["M9", 270.000, 75.000],
  ["M9", 270.000, 81.000],
  ["M9", 278.000, 119.000],
  ["M9", 278.000, 125.000],
  ["M9", 278.000, 131.000],
  ["M9", 270.000, 119.000],
  ["M9", 270.000, 125.000],
  ["M9", 270.000, 131.000],
  ["M9", 278.000, 169.000],
  ["M9", 278.000, 175.000],
  ["M9", 278.000, 181.000],
  ["M9", 270.000, 169.000],
  ["M9", 270.000, 175.000],
  ["M9", 270.000, 181.000],
  ["M9", 278.000, 219.000],
  ["M9", 278.000, 225.000],
  ["M9", 278.000, 231.000],
  ["M9", 270.000, 219.000],
  ["M9", 270.000, 225.000],
  ["M9", 270.000, 231.000],
  ["M9", 326.000, 19.000],
  ["M9", 326.000, 25.000],
  ["M9", 326.000, 31.000],
  ["M9", 318.000, 19.000],
  ["M9", 318.000, 25.000],
  ["M9", 318.000, 31.000],
  ["M9", 326.000, 69.000],
  ["M9", 326.000, 75.000],
  ["M9", 326.000, 81.000],
  ["M9", 318.000, 69.000],
  ["M9", 318.000, 75.000],
  ["M9", 318.000, 81.000],
  ["M9", 326.000, 119.000],
  ["M9", 326.000, 125.000],
  ["M9", 326.000, 131.000],
  ["M9", 318.000, 119.000],
  ["M9", 318.000, 125.000],
  ["M9", 318.000, 131.000],
  ["M9", 326.000, 169.000],
  ["M9", 326.000, 175.000],
  ["M9", 326.000, 181.000],
  ["M9", 318.000, 169.000],
  ["M9", 318.000, 175.000],
  ["M9", 318.000, 181.000],
  ["M9", 326.000, 219.000],
  ["M9", 326.000, 225.000],
  ["M9", 326.000, 231.000],
  ["M9", 318.000, 219.000],
  ["M9", 318.000, 225.000],
  ["M9", 318.000, 231.000],
  ["M9", 382.000, 19.000],
  ["M9", 382.000, 25.000],
  ["M9", 382.000, 31.000],
  ["M9", 374.000, 19.000],
  ["M9", 374.000, 25.000],
  ["M9", 374.000, 31.000],
  ["M9", 382.000, 69.000],
  ["M9", 382.000, 75.000],
  ["M9", 382.000, 81.000],
  ["M9", 374.000, 69.000],
  ["M9", 374.000, 75.000],
  ["M9", 374.000, 81.000],
  ["M9", 382.000, 119.000],
  ["M9", 382.000, 125.000],
  ["M9", 382.000, 131.000],
  ["M9", 374.000, 119.000],
  ["M9", 374.000, 125.000],
  ["M9", 374.000, 131.000],
  ["M9", 382.000, 169.000],
  ["M9", 382.000, 175.000],
  ["M9", 382.000, 181.000],
  ["M9", 374.000, 169.000],
  ["M9", 374.000, 175.000],
  ["M9", 374.000, 181.000],
  ["M9", 382.000, 219.000],
  ["M9", 382.000, 225.000],
  ["M9", 382.000, 231.000],
  ["M9", 374.000, 219.000],
  ["M9", 374.000, 225.000],
  ["M9", 374.000, 231.000],
  ["M9", 430.000, 19.000],
  ["M9", 430.000, 25.000],
  ["M9", 430.000, 31.000],
  ["M9", 422.000, 19.000],
  ["M9", 422.000, 25.000],
  ["M9", 422.000, 31.000],
  ["M9", 430.000, 69.000],
  ["M9", 430.000, 75.000],
  ["M9", 430.000, 81.000],
  ["M9", 422.000, 69.000],
  ["M9", 422.000, 75.000],
  ["M9", 422.000, 81.000],
  ["M9", 430.000, 119.000],
  ["M9", 430.000, 125.000],
  ["M9", 430.000, 131.000],
  ["M9", 422.000, 119.000],
  ["M9", 422.000, 125.000],
  ["M9", 422.000, 131.000],
  ["M9", 430.000, 169.000],
  ["M9", 430.000, 175.000],
  ["M9", 430.000, 181.000],
  ["M9", 422.000, 169.000],
  ["M9", 422.000, 175.000],
  ["M9", 422.000, 181.000],
  ["M9", 430.000, 219.000],
  ["M9", 430.000, 225.000],
  ["M9", 430.000, 231.000],
  ["M9", 422.000, 219.000],
  ["M9", 422.000, 225.000],
  ["M9", 422.000, 231.000],
  ["M9", 478.000, 19.000],
  ["M9", 478.000, 25.000],
  ["M9", 478.000, 31.000],
  ["M9", 470.000, 19.000],
  ["M9", 470.000, 25.000],
  ["M9", 470.000, 31.000],
  ["M9", 478.000, 69.000],
  ["M9", 478.000, 75.000],
  ["M9", 478.000, 81.000],
  ["M9", 470.000, 69.000],
  ["M9", 470.000, 75.000],
  ["M9", 470.000, 81.000],
  ["M9", 478.000, 119.000],
  ["M9", 478.000, 125.000],
  ["M9", 478.000, 131.000],
  ["M9", 470.000, 119.000],
  ["M9", 470.000, 125.000],
  ["M9", 470.000, 131.000],
  ["M9", 478.000, 169.000],
  ["M9", 478.000, 175.000],
  ["M9", 478.000, 181.000],
  ["M9", 470.000, 169.000],
  ["M9", 470.000, 175.000],
  ["M9", 470.000, 181.000],
  ["M9", 478.000, 219.000],
  ["M9", 478.000, 225.000],
  ["M9", 478.000, 231.000],
  ["M9", 470.000, 219.000],
  ["M9", 470.000, 225.000],
  ["M9", 470.000, 231.000],
  ["M9", 526.000, 19.000],
  ["M9", 526.000, 25.000],
  ["M9", 526.000, 31.000],
  ["M9", 518.000, 19.000],
  ["M9", 518.000, 25.000],
  ["M9", 518.000, 31.000],
  ["M9", 526.000, 69.000],
  ["M9", 526.000, 75.000],
  ["M9", 526.000, 81.000],
  ["M9", 518.000, 69.000],
  ["M9", 518.000, 75.000],
  ["M9", 518.000, 81.000],
  ["M9", 526.000, 119.000],
  ["M9", 526.000, 125.000],
  ["M9", 526.000, 131.000],
  ["M9", 518.000, 119.000],
  ["M9", 518.000, 125.000],
  ["M9", 518.000, 131.000],
  ["M9", 526.000, 169.000],
  ["M9", 526.000, 175.000],
  ["M9", 526.000, 181.000],
  ["M9", 518.000, 169.000],
  ["M9", 518.000, 175.000],
  ["M9", 518.000, 181.000],
  ["M9", 526.000, 219.000],
  ["M9", 526.000, 225.000],
  ["M9", 526.000, 231.000],
  ["M9", 518.000, 219.000],
  ["M9", 518.000, 225.000],
  ["M9", 518.000, 231.000],
]
sources.VSS = [
  ["M9", 50.000, 44.000],
  ["M9", 50.000, 50.000],
  ["M9", 50.000, 56.000],
  ["M9", 50.000, 94.000],
  ["M9", 50.000, 100.000],
  ["M9", 50.000, 106.000],
  ["M9", 50.000, 144.000],
  ["M9", 50.000, 150.000],
  ["M9", 50.000, 156.000],
  ["M9", 50.000, 194.000],
  ["M9", 50.000, 200.000],
  ["M9", 50.000, 206.000],
  ["M9", 50.000, 244.000],
  ["M9", 50.000, 250.000],
  ["M9", 50.000, 256.000],
  ["M9", 106.000, 44.000],
  ["M9", 106.000, 50.000],
  ["M9", 106.000, 56.000],
  ["M9", 98.000, 44.000],
  ["M9", 98.000, 50.000],
  ["M9", 98.000, 56.000],
  ["M9", 106.000, 94.000],
  ["M9", 106.000, 100.000],
  ["M9", 106.000, 106.000],
  ["M9", 98.000, 94.000],
  ["M9", 98.000, 100.000],
  ["M9", 98.000, 106.000],
  ["M9", 106.000, 144.000],
  ["M9", 106.000, 150.000],
  ["M9", 106.000, 156.000],
  ["M9", 98.000, 144.000],
  ["M9", 98.000, 150.000],
  ["M9", 98.000, 156.000],
  ["M9", 106.000, 194.000],
  ["M9", 106.000, 200.000],
  ["M9", 106.000, 206.000],
  ["M9", 98.000, 194.000],
  ["M9", 98.000, 200.000],
  ["M9", 98.000, 206.000],
  ["M9", 106.000, 244.000],
  ["M9", 106.000, 250.000],
  ["M9", 106.000, 256.000],
  ["M9", 98.000, 244.000],
  ["M9", 98.000, 250.000],
  ["M9", 98.000, 256.000],
  ["M9", 154.000, 44.000],
  ["M9", 154.000, 50.000],
  ["M9", 154.000, 56.000],
  ["M9", 146.000, 44.000],
  ["M9", 146.000, 50.000],
  ["M9", 146.000, 56.000],
  ["M9", 154.000, 94.000],
  ["M9", 154.000, 100.000],
  ["M9", 154.000, 106.000],
  ["M9", 146.000, 94.000],
  ["M9", 146.000, 100.000],
  ["M9", 146.000, 106.000],
  ["M9", 154.000, 144.000],
  ["M9", 154.000, 150.000],
  ["M9", 154.000, 156.000],
  ["M9", 146.000, 144.000],
  ["M9", 146.000, 150.000],
  ["M9", 146.000, 156.000],
  ["M9", 154.000, 194.000],
  ["M9", 154.000, 200.000],
  ["M9", 154.000, 206.000],
  ["M9", 146.000, 194.000],
  ["M9", 146.000, 200.000],
  ["M9", 146.000, 206.000],
  ["M9", 154.000, 244.000],
  ["M9", 154.000, 250.000],
  ["M9", 154.000, 256.000],
  ["M9", 146.000, 244.000],
  ["M9", 146.000, 250.000],
  ["M9", 146.000, 256.000],
  ["M9", 202.000, 44.000],
  ["M9", 202.000, 50.000],
  ["M9", 202.000, 56.000],
  ["M9", 194.000, 44.000],
  ["M9", 194.000, 50.000],
  ["M9", 194.000, 56.000],
  ["M9", 202.000, 94.000],
  ["M9", 202.000, 100.000],
  ["M9", 202.000, 106.000],
  ["M9", 194.000, 94.000],
  ["M9", 194.000, 100.000],
  ["M9", 194.000, 106.000],
  ["M9", 202.000, 144.000],
  ["M9", 202.000, 150.000],
  ["M9", 202.000, 156.000],
  ["M9", 194.000, 144.000],
  ["M9", 194.000, 150.000],
  ["M9", 194.000, 156.000],
  ["M9", 202.000, 194.000],
  ["M9", 202.000, 200.000],
  ["M9", 202.000, 206.000],
  ["M9", 194.000, 194.000],
  ["M9", 194.000, 200.000],
  ["M9", 194.000, 206.000],
  ["M9", 202.000, 244.000],
  ["M9", 202.000, 250.000],
  ["M9", 202.000, 256.000],
  ["M9", 194.000, 244.000],
  ["M9", 194.000, 250.000],
  ["M9", 194.000, 256.000],
  ["M9", 250.000, 44.000],
  ["M9", 250.000, 50.000],
  ["M9", 250.000, 56.000],
  ["M9", 250.000, 94.000],
  ["M9", 250.000, 100.000],
  ["M9", 250.000, 106.000],
  ["M9", 250.000, 144.000],
  ["M9", 250.000, 150.000],
  ["M9", 250.000, 156.000],
  ["M9", 250.000, 194.000],
  ["M9", 250.000, 200.000],
  ["M9", 250.000, 206.000],
  ["M9", 250.000, 244.000],
  ["M9", 250.000, 250.000],
  ["M9", 250.000, 256.000],
  ["M9", 306.000, 44.000],
  ["M9", 306.000, 50.000],
  ["M9", 306.000, 56.000],
  ["M9", 298.000, 44.000],
  ["M9", 298.000, 50.000],
  ["M9", 298.000, 56.000],
  ["M9", 306.000, 94.000],
  ["M9", 306.000, 100.000],
  ["M9", 306.000, 106.000],
  ["M9", 298.000, 94.000],
  ["M9", 298.000, 100.000],
  ["M9", 298.000, 106.000],
  ["M9", 306.000, 144.000],
  ["M9", 306.000, 150.000],
  ["M9", 306.000, 156.000],
  ["M9", 298.000, 144.000],
  ["M9", 298.000, 150.000],
  ["M9", 298.000, 156.000],
  ["M9", 306.000, 194.000],
  ["M9", 306.000, 200.000],
  ["M9", 306.000, 206.000],
  ["M9", 298.000, 194.000],
  ["M9", 298.000, 200.000],
  ["M9", 298.000, 206.000],
  ["M9", 306.000, 244.000],
  ["M9", 306.000, 250.000],
  ["M9", 306.000, 256.000],
  ["M9", 298.000, 244.000],
  ["M9", 298.000, 250.000],
  ["M9", 298.000, 256.000],
  ["M9", 354.000, 44.000],
  ["M9", 354.000, 50.000],
  ["M9", 354.000, 56.000],
  ["M9", 346.000, 44.000],
  ["M9", 346.000, 50.000],
  ["M9", 346.000, 56.000],
  ["M9", 354.000, 94.000],
  ["M9", 354.000, 100.000],
  ["M9", 354.000, 106.000],
  ["M9", 346.000, 94.000],
  ["M9", 346.000, 100.000],
  ["M9", 346.000, 106.000],
  ["M9", 354.000, 144.000],
  ["M9", 354.000, 150.000],
  ["M9", 354.000, 156.000],
  ["M9", 346.000, 144.000],
  ["M9", 346.000, 150.000],
  ["M9", 346.000, 156.000],
  ["M9", 354.000, 194.000],
  ["M9", 354.000, 200.000],
  ["M9", 354.000, 206.000],
  ["M9", 346.000, 194.000],
  ["M9", 346.000, 200.000],
  ["M9", 346.000, 206.000],
  ["M9", 354.000, 244.000],
  ["M9", 354.000, 250.000],
  ["M9", 354.000, 256.000],
  ["M9", 346.000, 244.000],
  ["M9", 346.000, 250.000],
  ["M9", 346.000, 256.000],
  ["M9", 402.000, 44.000],
  ["M9", 402.000, 50.000],
  ["M9", 402.000, 56.000],
  ["M9", 394.000, 44.000],
  ["M9", 394.000, 50.000],
  ["M9", 394.000, 56.000],
  ["M9", 402.000, 94.000],
  ["M9", 402.000, 100.000],
  ["M9", 402.000, 106.000],
  ["M9", 394.000, 94.000],
  ["M9", 394.000, 100.000],
  ["M9", 394.000, 106.000],
  ["M9", 402.000, 144.000],
  ["M9", 402.000, 150.000],
  ["M9", 402.000, 156.000],
  ["M9", 394.000, 144.000],
  ["M9", 394.000, 150.000],
  ["M9", 394.000, 156.000],
  ["M9", 402.000, 194.000],
  ["M9", 402.000, 200.000],
  ["M9", 402.000, 206.000],
  ["M9", 394.000, 194.000],
  ["M9", 394.000, 200.000],
  ["M9", 394.000, 206.000],
  ["M9", 402.000, 244.000],
  ["M9", 402.000, 250.000],
  ["M9", 402.000, 256.000],
  ["M9", 394.000, 244.000],
  ["M9", 394.000, 250.000],
  ["M9", 394.000, 256.000],
  ["M9", 450.000, 44.000],
  ["M9", 450.000, 50.000],
  ["M9", 450.000, 56.000],
  ["M9", 450.000, 94.000],
  ["M9", 450.000, 100.000],
  ["M9", 450.000, 106.000],
  ["M9", 450.000, 144.000],
  ["M9", 450.000, 150.000],
  ["M9", 450.000, 156.000],
  ["M9", 450.000, 194.000],
  ["M9", 450.000, 200.000],
  ["M9", 450.000, 206.000],
  ["M9", 450.000, 244.000],
  ["M9", 450.000, 250.000],
  ["M9", 450.000, 256.000],
  ["M9", 506.000, 44.000],
  ["M9", 506.000, 50.000],
  ["M9", 506.000, 56.000],
  ["M9", 498.000, 44.000],
  ["M9", 498.000, 50.000],
  ["M9", 498.000, 56.000],
  ["M9", 506.000, 94.000],
  ["M9", 506.000, 100.000],
  ["M9", 506.000, 106.000],
  ["M9", 498.000, 94.000],
  ["M9", 498.000, 100.000],
  ["M9", 498.000, 106.000],
  ["M9", 506.000, 144.000],
  ["M9", 506.000, 150.000],
  ["M9", 506.000, 156.000],
  ["M9", 498.000, 144.000],
  ["M9", 498.000, 150.000],
  ["M9", 498.000, 156.000],
  ["M9", 506.000, 194.000],
  ["M9", 506.000, 200.000],
  ["M9", 506.000, 206.000],
  ["M9", 498.000, 194.000],
  ["M9", 498.000, 200.000],
  ["M9", 498.000, 206.000],
  ["M9", 506.000, 244.000],
  ["M9", 506.000, 250.000],
  ["M9", 506.000, 256.000],
  ["M9", 498.000, 244.000],
  ["M9", 498.000, 250.000],
  ["M9", 498.000, 256.000],
]
