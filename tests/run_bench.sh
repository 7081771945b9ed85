#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs every entry of RUNS.
# Usage: tests/run_bench.sh [RUN_FILTER...]   (a filter is a substring of the plusargs)
# DESIGN_FILES replaces the RTL file list, EXTRA_PLUSARGS is added to every run.
set -u
cd "$(dirname "$0")/.."

RUNS=(
  "+test=workload"
  "+test=mixed"
  "+test=mixed +backpressure +seed=1"
  "+test=small +backpressure +seed=2"
  "+test=registers"
  "+test=reset_core +seed=3"
  "+test=reset_core +backpressure +seed=4"
  "+test=reset_both +seed=5"
  "+test=reset_cfg +backpressure +seed=6"
  "+test=sweep_core +seed=7"
  "+test=sweep_cfg +seed=8"
  "+test=sweep_both +seed=9"
)
PERIOD_NS=1.0
BUILD=build/tb
TB_FILES=(tb/shad_rroi_tb.sv)

if [ -n "${DESIGN_FILES:-}" ]; then
  read -r -a design <<< "$DESIGN_FILES"
else
  design=(rtl/shad_rroi_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/shad_rroi_pkg.sv ] || design+=("$file")
  done
  design+=(tb/models/*.sv)
fi

mkdir -p "$BUILD/logs"

# BENCH ENTRY DRAFT
{
  printf '{\n  "top": "shad_rroi_tb",\n  "files": ['
  sep=""
  for file in "${TB_FILES[@]}"; do printf '%s"%s"' "$sep" "$file"; sep=", "; done
  printf '],\n  "inc": [],\n  "data": ["tests/cases"],\n  "seconds": 40,\n  "plusargs": [\n'
  for i in "${!RUNS[@]}"; do
    sep=","; [ "$i" -eq $((${#RUNS[@]} - 1)) ] && sep=""
    printf '    "%s"%s\n' "${RUNS[$i]}" "$sep"
  done
  printf '  ]\n}\n'
} > "$BUILD/bench_entry.json"

# BUILD
echo "building with ${#design[@]} design files"
if ! verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style \
    --top-module shad_rroi_tb -Mdir "$BUILD/obj" \
    "${design[@]}" "${TB_FILES[@]}" > "$BUILD/logs/build.log" 2>&1; then
  tail -n 30 "$BUILD/logs/build.log"
  echo "build failed, see $BUILD/logs/build.log"
  exit 1
fi

# RUNS
failed=0
total_start=$(date +%s.%N)
for run in "${RUNS[@]}"; do
  if [ $# -gt 0 ]; then
    selected=0
    for filter in "$@"; do [[ "$run" == *"$filter"* ]] && selected=1; done
    [ "$selected" -eq 1 ] || continue
  fi
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$BUILD/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj/Vshad_rroi_tb" $run ${EXTRA_PLUSARGS:-} "+period_ns=$PERIOD_NS" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  verdict=pass
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || \
     grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-45s %-5s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$last"
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'total run time %.2f s\n' "$total"

if [ "$failed" -ne 0 ]; then
  echo "$failed runs failed"
  exit 1
fi
echo "all runs passed"
