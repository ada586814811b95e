#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=$(cd "${1:-$repo}" && pwd)
out=${2:-$repo/build/fourstate}

# TOOLS AND MODELS
for tool in iverilog vvp yosys python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL reset-x: $tool not found"
    exit 1
  fi
done

if [[ -z "${PDK_ROOT:-}" ]]; then
  echo "FAIL reset-x: PDK_ROOT is not set"
  exit 1
fi
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$lib/sg13g2_io/verilog/sg13g2_io.v"
  "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$repo/design.json")
if [[ ${#rtl[@]} -eq 0 ]]; then
  echo "FAIL reset-x: no RTL files in design.json"
  exit 1
fi

bench=("$repo/tests/fourstate/reset_x_tb.sv" "$repo/tb/arx_pll_model.sv")
for file in "${models[@]}" "${bench[@]}" "${rtl[@]/#/$rtl_root/}"; do
  if [[ ! -f "$file" ]]; then
    echo "FAIL reset-x: missing $file"
    exit 1
  fi
done

mkdir -p "$out"

# FARROW RESAMPLER
# Icarus rejects the whole-subarray assignments of the resampler's rings
# (window[stage] <= window[stage - 1]), so that module is elaborated by yosys and
# simulated from its written-out Verilog. Its registers keep their resets.
yosys -q -l "$out/farrow_resampler.log" -p "read_slang $rtl_root/rtl/farrow_resampler.sv $rtl_root/rtl/rotation_table.sv --top farrow_resampler; proc; opt_clean; write_verilog -noattr $out/farrow_resampler.v"

sources=()
for file in "${rtl[@]}"; do
  if [[ "$file" == rtl/farrow_resampler.sv ]]; then
    sources+=("$out/farrow_resampler.v")
  else
    sources+=("$rtl_root/$file")
  fi
done

# COMPILE
# The kit's cell models give many "sorry" notes on their specify blocks, which
# Icarus ignores without -gspecify, so the log is kept rather than printed.
if ! iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb "${models[@]}" "${bench[@]}" "${sources[@]}" > "$out/iverilog.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$out/iverilog.log" || true
  echo "FAIL reset-x: iverilog failed, see $out/iverilog.log"
  exit 1
fi

# SIMULATE
status=0
for mode in func bypass; do
  if timeout 120 vvp -n "$out/reset_x.vvp" "+mode=$mode" > "$out/$mode.log" 2>&1 && grep -q "^PASS reset-x $mode" "$out/$mode.log"; then
    grep "^PASS" "$out/$mode.log"
  else
    grep -E "^(FAIL|reset-x)" "$out/$mode.log" || tail -5 "$out/$mode.log"
    echo "FAIL reset-x $mode, see $out/$mode.log"
    status=1
  fi
done
exit $status
