#!/usr/bin/env bash
# Scan flush
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
database=${1:-${DATABASE:-build/flow/results/asap7/shiraz_wdb/base/6_final.odb}}
name=$(basename "$database")
out=build/scripts/scan_flush/${name%.*}
mkdir -p "$out"

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in openroad iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "$database" tests/scan_flush_tb.sv flow/scan_trace.tcl sim/fakeregfile_128x64.sv \
    sim/fakeregfile_64x64.sv; do
  [ -f "$file" ] || fail "missing $file"
done

# Trace the chains and write the netlist
echo "scan_flush: tracing the chains of $database"
SCAN_DB=$database SCAN_OUT=$out timeout 600 openroad -exit -no_init -threads 1 scripts/scan_chains.tcl \
  >"$out/trace.log" 2>&1
status=$?
grep '^scan_chains:' "$out/trace.log"
[ "$status" -eq 0 ] || fail "chain trace failed, see $out/trace.log"
plusargs=()
while read -r chain length inverting clock; do
  plusargs+=("+length$chain=$length" "+inverting$chain=$inverting")
done < <(grep -v '^#' "$out/chains.txt")
[ "${#plusargs[@]}" -eq 18 ] || fail "chains.txt lists $((${#plusargs[@]} / 2)) chains, not 9"

# Build the bench with the kit's cells
echo "scan_flush: compiling with Icarus"
scripts/cell_models.sh "$out/cells" >"$out/cells.txt" || fail "cell models could not be written"
mapfile -t cells <"$out/cells.txt"
iverilog -g2012 -o "$out/scan_flush.vvp" -s scan_flush_tb \
  tests/scan_flush_tb.sv sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv "$out/netlist.v" "${cells[@]}" \
  >"$out/compile.log" 2>&1 || fail "compilation failed, see $out/compile.log"

# Shift
echo "scan_flush: simulating the shift at 10 ns on both clocks"
timeout 1800 vvp -n "$out/scan_flush.vvp" "${plusargs[@]}" >"$out/run.log" 2>&1
status=$?
grep '^scan_flush:' "$out/run.log"
verdict=$(grep -E '^SCAN FLUSH (PASS|FAIL)' "$out/run.log" | tail -n 1)
[ "$status" -eq 0 ] || fail "simulation exited with status $status, see $out/run.log"
[ -n "$verdict" ] || fail "no verdict in $out/run.log"
echo "$verdict"
[[ "$verdict" == "SCAN FLUSH PASS"* ]]
