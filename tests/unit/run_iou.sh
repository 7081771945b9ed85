#!/usr/bin/env bash
# Build and run the iou_unit bench with Verilator; exits non-zero on any mismatch.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${IOU_SIM_DIR:-$root/build/iou/sim}
mkdir -p "$work"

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
