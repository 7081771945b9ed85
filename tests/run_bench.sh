#!/usr/bin/env bash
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
mkdir -p "$BUILD/logs"

# BUILD
# DESIGN_FILES can replace the RTL list, for example with a netlist and its cell models.
if [ -n "${DESIGN_FILES:-}" ]; then
  read -r -a design <<< "$DESIGN_FILES"
else
  design=(rtl/shad_rroi_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/shad_rroi_pkg.sv ] || design+=("$file")
  done
  design+=(tb/models/*.sv)
fi

echo "building with ${#design[@]} design files"
if ! verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module shad_rroi_tb -Mdir "$BUILD/obj" \
    "${design[@]}" "${TB_FILES[@]}" > "$BUILD/logs/build.log" 2>&1; then
  tail -n 30 "$BUILD/logs/build.log"
  echo "build failed, see $BUILD/logs/build.log"
  exit 1
fi

# RUNS
# Arguments pick the runs whose plusargs contain them; EXTRA_PLUSARGS goes to every run.
failed=0
ran=0
total=0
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
  total=$(echo "$total + $seconds" | bc)
  ran=$((ran + 1))

  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  verdict=pass
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || \
     grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-40s %-5s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$last"
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
printf 'total run time %.2f s for %d runs\n' "$total" "$ran"

# BENCH ENTRY DRAFT
# Written only after the whole list ran, so that its time budget is a measured one.
if [ "$ran" -eq "${#RUNS[@]}" ] && [ -z "${DESIGN_FILES:-}${EXTRA_PLUSARGS:-}" ]; then
  budget=$(echo "$total * 2 + 1" | bc | cut -d. -f1)
  [ "$budget" -gt 40 ] && budget=40
  {
    printf '{\n  "top": "shad_rroi_tb",\n  "files": ['
    sep=""
    for file in "${TB_FILES[@]}"; do printf '%s"%s"' "$sep" "$file"; sep=", "; done
    printf '],\n  "inc": [],\n  "data": ["tests/cases"],\n  "timescale": "1ns/1ps",\n  "seconds": %s,\n  "plusargs": [\n' "$budget"
    for i in "${!RUNS[@]}"; do
      sep=","
      [ "$i" -eq $((${#RUNS[@]} - 1)) ] && sep=""
      printf '    "%s"%s\n' "${RUNS[$i]}" "$sep"
    done
    printf '  ]\n}\n'
  } > "$BUILD/bench_entry.json"
fi

if [ "$failed" -ne 0 ]; then
  echo "$failed of $ran runs failed"
  exit 1
fi
echo "all $ran runs passed"
