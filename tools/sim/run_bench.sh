#!/usr/bin/env bash
# Top-level testbench runs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: tools/sim/run_bench.sh [--verilator] [--design FILE] [--out DIR] [--seed N] [TEST ...]" >&2
  echo "  runs the bench entries of the design file, or those whose +test= is listed" >&2
  echo "  Poppy by default, --verilator builds the bench as sign-off does" >&2
  exit 2
}

simulator=poppy
design=designs/swc_top.json
out=
seed_override=
tests=()
while [ $# -gt 0 ]; do
  case "$1" in
    --verilator) simulator=verilator ;;
    --design) design=$2; shift ;;
    --out) out=$2; shift ;;
    --seed) seed_override=$2; shift ;;
    -*) usage ;;
    *) tests+=("$1") ;;
  esac
  shift
done

if [ ! -f "$design" ]; then
  echo "FAIL: $design not found" >&2
  exit 1
fi

# Read files, runs and the first clock's period from the design description
out=${out:-build/tb/$simulator}
mkdir -p "$out"
python3 - "$design" "$out" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
out = sys.argv[2]
bench = design["bench"]
with open(f"{out}/files.f", "w") as handle:
    for path in design["files"] + bench["files"]:
        handle.write(path + "\n")
with open(f"{out}/runs.txt", "w") as handle:
    for entry in bench["plusargs"]:
        handle.write(entry + "\n")
with open(f"{out}/period.txt", "w") as handle:
    handle.write(str(design["clocks"][0]["period_ns"]) + "\n")
with open(f"{out}/top.txt", "w") as handle:
    handle.write(design["top"] + "\n")
EOF
period=$(cat "$out/period.txt")
top=$(cat "$out/top.txt")

# Kit models for the SRAM macro and the clock-gate cell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit_models=("$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
            "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
for model in "${kit_models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "FAIL: kit model $model not found" >&2
    exit 1
  fi
done

if [ "$simulator" = verilator ]; then
  echo "building the bench in Verilator"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module swc_tb \
      -Mdir "$out/obj" -f "$out/files.f" "${kit_models[@]}" > "$out/build.log" 2>&1; then
    echo "FAIL: Verilator build, see $out/build.log"
    exit 1
  fi
fi

# Run each selected entry
failures=0
runs=0
start_all=$(date +%s.%N)
while IFS= read -r entry; do
  name=$(echo "$entry" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  if [ ${#tests[@]} -gt 0 ] && ! printf '%s\n' "${tests[@]}" | grep -qx "$name"; then
    continue
  fi
  if [ -n "$seed_override" ]; then
    entry=$(echo "$entry" | sed 's/+seed=[0-9]*//')" +seed=$seed_override"
  fi
  label=$(echo "$entry" | tr -s ' ' | sed 's/^ //; s/ $//' | tr -d '+' | tr ' ' ',')
  log="$out/$label.log"
  runs=$((runs + 1))
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if [ "$simulator" = verilator ]; then
    timeout 300 "$out/obj/Vswc_tb" $entry "+period_ns=$period" > "$log" 2>&1 || true
  else
    seed=$(echo "$entry" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    # Start the design from the state that the run asks of Verilator, since Poppy ignores
    # +verilator+ arguments and would start it unknown instead.
    rand_reset=$(echo "$entry" | sed -n 's/.*+verilator+rand+reset+\([0-9]\).*/\1/p')
    rand_seed=$(echo "$entry" | sed -n 's/.*+verilator+seed+\([0-9]*\).*/\1/p')
    start_state=()
    case "$rand_reset" in
      1) start_state=(--two-state=1 --two-state-module "$top") ;;
      2) start_state=(--two-state="random:${rand_seed:-1}" --two-state-module "$top") ;;
    esac
    timeout 1200 poppy sim --threads 1 -nospecify -f "$out/files.f" "${kit_models[@]}" --top swc_tb \
      --seed "${seed:-1}" "${start_state[@]}" $entry "+period_ns=$period" > "$log" 2>&1 || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -E '^(BENCH PASS|BENCH FAIL)' "$log" | tail -1 || true)
  figures=$(grep -E '^FIGURE (read_|cycles)' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-28s PASS %6.1f s  %s\n' "$label" "$seconds" "$figures"
  else
    printf '%-28s FAIL %6.1f s  %s\n' "$label" "$seconds" "$figures"
    grep -m 5 -E '^ERROR' "$log" | cut -c 1-300 | sed 's/^/    /' || true
    failures=$((failures + 1))
  fi
done < "$out/runs.txt"

total=$(echo "$(date +%s.%N) - $start_all" | bc)
if [ "$runs" -eq 0 ]; then
  echo "FAIL: no run selected"
  exit 1
fi
printf '%d runs, %d failed, %.1f s\n' "$runs" "$failures" "$total"
[ "$failures" -eq 0 ]
