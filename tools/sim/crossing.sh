#!/usr/bin/env bash
# ENABLE and RF_SLOT crossing sweep
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: tools/sim/crossing.sh [--rtl DIR] [--out DIR] [--seed N]" >&2
  echo "  --rtl DIR takes the design files from DIR instead of rtl/" >&2
  exit 2
}

rtl_dir=rtl
out=build/tb/crossing
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift ;;
    --out) out=$2; shift ;;
    --seed) seed=$2; shift ;;
    *) usage ;;
  esac
  shift
done

fail() {
  echo "$1"
  echo "CROSSING FAIL"
  exit 1
}

# Collect the units, the bench and the kit models
mkdir -p "$out" || fail "cannot make $out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=()
for name in swc_pkg swc_sync swc_clock_gate swc_sram_256x64 swc_refill_staging swc_cdc; do
  files+=("$rtl_dir/$name.sv")
done
files+=(tb/swc_crossing_tb.sv
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
printf '%s\n' "${files[@]}" > "$out/files.f"

# Sweep in the simulator, printing its progress as it comes
echo "crossing sweep of $rtl_dir/swc_cdc.sv, log in $out/crossing.log"
start=$(date +%s)
timeout 1800 poppy sim --threads 1 -nospecify -f "$out/files.f" --top swc_crossing_tb --seed "$seed" \
  2>&1 | tee "$out/crossing.log" | grep --line-buffered -E '^(RF_SLOT|random|ERROR|[0-9]+ (cases|errors)|BENCH)'
status=${PIPESTATUS[0]}
echo "simulator exit $status after $(( $(date +%s) - start )) s"

if [ "$status" -eq 124 ]; then
  fail "time-out after 1800 s"
fi
if [ "$status" -ne 0 ] || [ "$(grep -E '^BENCH (PASS|FAIL)' "$out/crossing.log" | tail -1)" != "BENCH PASS" ]; then
  fail "sweep failed, see $out/crossing.log"
fi
echo "CROSSING PASS"
