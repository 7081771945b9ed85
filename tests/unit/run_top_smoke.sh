#!/usr/bin/env bash
# Build the top-level smoke bench with Verilator and run one case; exits non-zero on any mismatch.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
case_name=${1:-small}
shift || true
work=${TOP_SMOKE_DIR:-$root/build/control/top_smoke}
mkdir -p "$work"

design=("$root/rtl/shad_rroi_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/shad_rroi_pkg.sv" ] || design+=("$file")
done

verilator --binary --timing -j 0 \
  --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb \
  --Mdir "$work/obj" \
  -o top_smoke_tb \
  "${design[@]}" \
  "$root"/tb/models/*.sv \
  "$root/tests/unit/top_smoke_tb.sv" > "$work/build.log" 2>&1 || { tail -n 30 "$work/build.log"; exit 1; }

"$work/obj/top_smoke_tb" +case="$root/tests/cases/$case_name" "$@"
