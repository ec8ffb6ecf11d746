#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: tools/sim/xcheck.sh [--design FILE] [--rtl DIR] [--out DIR]" >&2
  echo "  --rtl DIR takes the design files from DIR instead of their own folders" >&2
  echo "  --out DIR writes the file list and log there (build/tb/xcheck by default)" >&2
  exit 2
}

design=designs/swc_top.json
rtl_dir=
out=build/tb/xcheck
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$2; shift ;;
    --rtl) rtl_dir=$2; shift ;;
    --out) out=$2; shift ;;
    *) usage ;;
  esac
  shift
done

if [ ! -f "$design" ]; then
  echo "XCHECK FAIL: $design not found" >&2
  exit 1
fi

mkdir -p "$out"

# List the design files, from another folder when asked
python3 - "$design" "$rtl_dir" > "$out/files.f" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
for path in design["files"]:
    if sys.argv[2]:
        path = os.path.join(sys.argv[2], os.path.basename(path))
    print(path)
EOF

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for model in "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$cells/sg13g2_stdcell.v"; do
  if [ ! -f "$model" ]; then
    echo "XCHECK FAIL: kit model $model not found" >&2
    exit 1
  fi
done

# Simulate in four states from an unknown start
echo "four-state simulation of swc_top from unknown registers"
status=0
timeout 600 poppy sim --threads 2 -nospecify -f "$out/files.f" tb/swc_xcheck_tb.sv \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" --top swc_xcheck_tb --seed 1 \
  > "$out/xcheck.log" 2>&1 || status=$?
grep -v '^$' "$out/xcheck.log" | tail -12
if [ "$status" -ne 0 ] || ! tail -5 "$out/xcheck.log" | grep -q '^XCHECK PASS'; then
  echo "XCHECK FAIL (simulator exit $status), see $out/xcheck.log"
  exit 1
fi
echo "XCHECK PASS"
