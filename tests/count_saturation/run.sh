#!/bin/bash
# COUNT saturation test on the gsu RTL with the plain-write macro models
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/top_bench/count_saturation"
cd "$root"

# build
echo "count_saturation: building into $build"
mkdir -p "$build"
TMPDIR=/tmp verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module count_saturation_tb -Mdir "$build" \
  rtl/gsu_pkg.sv rtl/clock_gate.sv rtl/sram_*.sv rtl/slice_*.sv rtl/gsu_slice.sv rtl/top_*.sv rtl/gsu.sv \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tests/count_saturation/ICGx1_ASAP7_75t_R.sv \
  tests/count_saturation/count_saturation_tb.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "count_saturation: build failed"
  exit 1
}

# run and read the verdict
echo "count_saturation: running"
"$build/Vcount_saturation_tb" | tee "$build/run.log"
if grep -qx "COUNT SATURATION PASS" "$build/run.log" && ! grep -q "FAIL\|MISS" "$build/run.log"; then
  echo "count_saturation: passed"
  exit 0
fi
echo "count_saturation: failed"
exit 1
