#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
netlist=${1:-}
out=${2:-}

fail() {
  echo "FAIL cell models: $*"
  exit 1
}

[ -n "$netlist" ] && [ -n "$out" ] || fail "usage: cell_models.sh NETLIST OUT_DIR"
[ -f "$netlist" ] || fail "netlist $netlist not found"
for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not on PATH"
done

lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
shopt -s nullglob
libs=("$lib_dir"/*LVT*SS* "$lib_dir"/*RVT*SS* "$lib_dir"/*SLVT*SS*)
libs=($(printf '%s\n' "${libs[@]}" | sort -u))
shopt -u nullglob
[ "${#libs[@]}" -gt 0 ] || fail "no SS Liberty files in $lib_dir"

rm -rf "$out"
mkdir -p "$out/check"

# LIBERTY FUNCTIONS
# Cells without a plain function (the clock gates) are left out here and modelled below.
read_libs=""
for lib in "${libs[@]}"; do
  read_libs+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$out/yosys.log" -p "$read_libs write_verilog -noattr $out/liberty_cells.v" > /dev/null 2>&1 \
  || fail "yosys could not read the Liberty files, see $out/yosys.log"
[ -s "$out/liberty_cells.v" ] || fail "yosys wrote no cell models"

# CLOCK GATES
for lib in "${libs[@]}"; do
  case $lib in
    *.gz) zcat "$lib" ;;
    *) cat "$lib" ;;
  esac | awk '
    /^[ \t]*cell[ \t]*\(/ { cell = $0; sub(/.*\([ \t]*"?/, "", cell); sub(/"?[ \t]*\).*/, "", cell) }
    /clock_gating_integrated_cell/ { print cell, ($0 ~ /latch_posedge_precontrol/) ? "ok" : "other" }'
done | sort -u > "$out/clock_gates.txt"

: > "$out/icg_cells.v"
while read -r cell kind; do
  [ "$kind" = ok ] || continue
  if grep -q "^module $cell(" "$out/liberty_cells.v"; then
    fail "yosys wrote a model of clock gate $cell"
  fi
  sed "s/ICG_CELL_NAME/$cell/" "$here/icg_cell.v" >> "$out/icg_cells.v"
done < "$out/clock_gates.txt"

cat "$out/liberty_cells.v" "$out/icg_cells.v" > "$out/cells.v"
grep -o '^module [A-Za-z0-9_]*' "$out/cells.v" | cut -d' ' -f2 | sort > "$out/modelled.txt"

# CELLS OF THE NETLIST
# Every instance line of a Yosys or OpenROAD netlist starts with its type.
awk '
  /^module / { name = $2; sub(/\(.*/, "", name); defined[name] = 1; next }
  /^[ \t]+[A-Za-z_\\][^ \t(]*[ \t]+[^ \t]+[ \t]*\(/ && $1 !~ /^(assign|module|input|output|inout|wire|reg)$/ { used[$1] = 1 }
  END { for (c in used) if (!(c in defined)) print c }' "$netlist" \
  | grep -v '^fakeram' | sort > "$out/used.txt"
[ -s "$out/used.txt" ] || fail "no kit cells found in $netlist"

missing=$(comm -23 "$out/used.txt" "$out/modelled.txt")
if [ -n "$missing" ]; then
  fail "no model for $(echo $missing | tr ' ' ',')"
fi

# SEQUENTIAL CELLS
# Each stateful cell that the netlist uses is simulated alone before it is trusted.
checked=0
while read -r cell; do
  body=$(awk -v m="$cell" '$1 == "module" && ($2 == m || index($2, m "(") == 1) { p = 1 } p { print } p && /^endmodule/ { exit }' "$out/cells.v")
  grep -Eq 'assign|always' <<< "$body" || fail "model of $cell is empty"
  grep -q "^$cell " "$out/clock_gates.txt" || grep -q 'always' <<< "$body" || continue

  case $cell in
    ICG*) kind=ICG ;;
    SDFH*) kind=SDF ;;
    DFFHQN*) kind=INVERTED ;;
    DFFHQ*) kind=PLAIN ;;
    DLL*) kind=LOW_LATCH ;;
    DHL*) kind=HIGH_LATCH ;;
    *) fail "no model check for sequential cell $cell" ;;
  esac
  if [[ $kind == INVERTED || $kind == SDF || $kind == PLAIN ]] && ! grep -q 'always @(posedge CLK)' <<< "$body"; then
    fail "model of $cell is not triggered by the rising edge of CLK"
  fi

  iverilog -g2005 -s cell_check_tb -DCELL="$cell" -DKIND_$kind -o "$out/check/$cell.vvp" \
    "$out/cells.v" "$here/cell_check_tb.v" > "$out/check/$cell.log" 2>&1 \
    || fail "cannot compile the check of $cell, see $out/check/$cell.log"
  vvp -n "$out/check/$cell.vvp" >> "$out/check/$cell.log" 2>&1
  if grep -q FAIL "$out/check/$cell.log" || ! grep -q '^PASS' "$out/check/$cell.log"; then
    grep FAIL "$out/check/$cell.log" | sed "s/^FAIL /FAIL $cell: /"
    fail "model of $cell does not behave as its kind"
  fi
  checked=$((checked + 1))
done < "$out/used.txt"

echo "cell models: $(wc -l < "$out/modelled.txt") modules, $(wc -l < "$out/used.txt") cell types used, $checked sequential types checked"
