#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
package=$root/rtl/shad_rroi_pkg.sv
cases=$root/tests/cases/sampler
work=${SAMPLER_BUILD:-$root/build/sampler/unit}

# Another lane count builds from a copy of the package, with its own cases.
if [ $# -gt 0 ]; then
  work=$work/lanes$1
  mkdir -p "$work"
  sed -E "s/(localparam int LANES = )[0-9]+/\1$1/" "$package" > "$work/shad_rroi_pkg.sv"
  package=$work/shad_rroi_pkg.sv
  cases=$work/cases
fi
mkdir -p "$work"

python3 "$root/tests/unit/gen_sampler_vectors.py" --package "$package" --out "$cases"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module sampler_tb -Mdir "$work/obj" -o sampler_tb \
  "$package" \
  "$root"/tb/models/*.sv \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_256x64.sv" \
  "$root/rtl/feature_tile.sv" \
  "$root/rtl/crop_scheduler.sv" \
  "$root/rtl/grid_generator.sv" \
  "$root/rtl/bank_arbiter.sv" \
  "$root/rtl/bilinear_lane.sv" \
  "$root/rtl/bin_accumulator.sv" \
  "$root/rtl/crop_output.sv" \
  "$root/rtl/sampler.sv" \
  "$root/tests/unit/sampler_tb.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

failed=0
for case_dir in "$cases"/*/; do
  name=$(basename "$case_dir")
  if "$work/obj/sampler_tb" +case="$case_dir" > "$work/$name.log" 2>&1; then
    echo "PASS $name: $(grep -E 'pass cycles|crop beats' "$work/$name.log" | tr '\n' ' ')"
  else
    echo "FAIL $name"
    grep -m 20 -E "ERROR|Error|error" "$work/$name.log" || tail -20 "$work/$name.log"
    failed=$((failed + 1))
  fi
done
exit "$failed"
