#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=$(cd "${1:-$repo}" && pwd)
out=${2:-$repo/build/wrap}
jobs=8

# TOOLS AND MODELS
for tool in verilator make python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL bench-wrap: $tool not found"
    exit 1
  fi
done

if [[ -z "${PDK_ROOT:-}" ]]; then
  echo "FAIL bench-wrap: PDK_ROOT is not set"
  exit 1
fi
# The kit cells of the RTL have models of their own here, and the SRAMs take the kit's
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$repo/tests/wrap/kit_cells.sv"
  "$repo/tb/iopad_analog_model.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$repo/design.json")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$repo/design.json")
if [[ ${#rtl[@]} -eq 0 || ${#bench[@]} -eq 0 ]]; then
  echo "FAIL bench-wrap: design.json names no RTL or no bench files"
  exit 1
fi
sources=("${models[@]}" "${rtl[@]/#/$rtl_root/}" "${bench[@]/#/$repo/}")
for file in "${sources[@]}"; do
  if [[ ! -f "$file" ]]; then
    echo "FAIL bench-wrap: missing $file"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
     -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
     --top-module dochart_arx_tb --Mdir "$out/obj" -o bench -O1 -CFLAGS -O1 --output-split 5000 --output-split-cfuncs 1000 \
     --build-jobs "$jobs" -I"$repo/tb" -I"$rtl_root/rtl" "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL bench-wrap: the bench did not build, see $out/build.log"
  exit 1
fi

# RUN
status=0
cd "$repo"
timeout 600 "$out/obj/bench" +verilator+seed+1 +test=count_wrap +period_ns=8.51 > "$out/run.log" 2>&1 || status=$?
grep -E "^(BENCH|[0-9.]+ ns: (users|user 0|skip packets))" "$out/run.log" | head -20 || true
last=$(grep -v -e '^$' -e '^- ' -e '^SIGNOFF' "$out/run.log" | tail -1)
if [[ $status -ne 0 || "$last" != "BENCH PASS" ]] || grep -q "BENCH FAIL" "$out/run.log"; then
  echo "FAIL bench-wrap: count_wrap did not pass (exit $status), see $out/run.log"
  exit 1
fi
echo "PASS bench-wrap: count_wrap"
