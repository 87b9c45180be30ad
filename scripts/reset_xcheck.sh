#!/usr/bin/env bash
# Reset X check
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
design=${1:-rtl}
name=$(basename "$design")
out=build/scripts/reset_xcheck/${name%.*}
mkdir -p "$out"

fail() {
  echo "RESET XCHECK FAIL: $*"
  exit 1
}

# Check the tools and the kit's cell models
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    tests/reset_xcheck_tb.sv sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv; do
  [ -f "$file" ] || fail "missing $file"
done

# Collect the design: the RTL of design.json, or a netlist with the kit's cells in every threshold voltage
if [ "$design" = rtl ]; then
  mapfile -t sources < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
  [ "${#sources[@]}" -gt 0 ] || fail "no RTL files in design.json"
  sources+=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
  echo "reset_xcheck: RTL from design.json (${#sources[@]} files with the ICG and inverter models)"
else
  [ -f "$design" ] || fail "missing $design"
  netlist=$design
  if [[ "$design" == *.odb ]]; then
    command -v openroad >/dev/null || fail "openroad not found"
    netlist=$out/netlist.v
    echo "reset_xcheck: writing $netlist from $design"
    echo "read_db $design
write_verilog $netlist" | openroad -exit -no_init -threads 1 >"$out/write_verilog.log" 2>&1 ||
      fail "write_verilog failed, see $out/write_verilog.log"
  fi

  # Add the kit's cells in every threshold voltage
  scripts/cell_models.sh "$out/cells" >"$out/cells.txt" || fail "cell models could not be written"
  mapfile -t sources <"$out/cells.txt"
  sources=("$netlist" "${sources[@]}")
  echo "reset_xcheck: netlist $netlist with the kit's cell models in R, L and SL"
fi

# Build the bench
echo "reset_xcheck: compiling with Icarus"
iverilog -g2012 -o "$out/reset_xcheck.vvp" -s reset_xcheck_tb \
  tests/reset_xcheck_tb.sv sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv "${sources[@]}" \
  >"$out/compile.log" 2>&1 || fail "compilation failed, see $out/compile.log"

# Run it
echo "reset_xcheck: simulating"
timeout 600 vvp -n "$out/reset_xcheck.vvp" >"$out/run.log" 2>&1
status=$?
grep '^reset_xcheck:' "$out/run.log"
verdict=$(grep -E '^RESET XCHECK (PASS|FAIL)' "$out/run.log" | tail -n 1)
[ "$status" -eq 0 ] || fail "simulation exited with status $status, see $out/run.log"
[ -n "$verdict" ] || fail "no verdict in $out/run.log"
echo "$verdict"
[[ "$verdict" == "RESET XCHECK PASS"* ]]
