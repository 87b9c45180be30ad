#!/usr/bin/env bash
# Shiraz-WDB testbench runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# Take the sources and runs from design.json when it is there
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
  mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
  mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
else
  rtl=(sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv $(ls rtl/*.sv))
  bench=(tb/wdb_ref_model.sv tb/shiraz_wdb_tb.sv)
  runs=("+test=workload" "+test=random +seed=1" "+test=collisions" "+test=errors" "+test=backpressure"
        "+test=registers" "+test=resets" "+test=random +seed=2" "+test=random +seed=3" "+test=random +seed=4"
        "+test=resets +seed=2" "+test=backpressure +seed=2")
fi

# Add the SRAM models when the design list leaves them to the sign-off configuration
for model in sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv; do
  case " ${rtl[*]} " in
    *" $model "*) ;;
    *) rtl=("$model" "${rtl[@]}") ;;
  esac
done
for f in "${rtl[@]}" "${bench[@]}" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"; do
  if [ ! -f "$f" ]; then
    echo "run.sh: missing $f"
    exit 1
  fi
done

# Build once
echo "run.sh: building shiraz_wdb_tb with Verilator"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module shiraz_wdb_tb -Mdir "$build/obj" -o Vshiraz_wdb_tb \
    -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -A3 '%Error' "$build/build.log" | head -40
  echo "run.sh: build failed, see $build/build.log"
  exit 1
fi

# Run every entry from the project root
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9=,_-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/Vshiraz_wdb_tb" $run +period_ns=0.8333 > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v now="$(date +%s.%N)" 'BEGIN { print now - start }')
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf 'run.sh: %-26s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [ "$verdict" = FAIL ]; then
    grep -m 10 -e 'BENCH FAIL' -e '%Error' -e 'Assertion' "$log" | sed 's/^/    /'
  fi
done
printf 'run.sh: %.1f s of runs\n' "$(awk -v start="$total_start" -v now="$(date +%s.%N)" 'BEGIN { print now - start }')"
printf 'bench: %d passed, %d failed\n' "$(( ${#runs[@]} - failed ))" "$failed"
[ $failed -eq 0 ]
