#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${IOU_SIM_DIR:-$root/build/iou/sim}
mkdir -p "$work"

# The committed vectors must be what the model writes today.
python3 "$root/model/gen_iou_vectors.py" --out "$work/cases"
if ! diff -q "$work/cases/pairs.hex" "$root/tests/cases/iou/pairs.hex" > /dev/null; then
  echo "tests/cases/iou is stale: run model/gen_iou_vectors.py" >&2
  exit 1
fi

verilator --binary --timing -j 0 \
  --timescale 1ns/1ps \
  -Wno-UNOPTFLAT \
  --top-module iou_unit_tb \
  --Mdir "$work/obj" \
  -o iou_unit_tb \
  "$root/rtl/shad_rroi_pkg.sv" \
  "$root/rtl/iou_tables.sv" \
  "$root/rtl/iou_carry_save.sv" \
  "$root/rtl/iou_booth_tree.sv" \
  "$root/rtl/iou_unit.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/tb/models/ICGx2_ASAP7_75t_L.sv" \
  "$root/tests/unit/iou_unit_tb.sv"

"$work/obj/iou_unit_tb" +cases="$root/tests/cases/iou" "$@"
