#!/usr/bin/env bash
# eqcheck proof of a netlist against the RTL

set -euo pipefail

usage="tools/equiv.sh [--remove-port PORT]... [--hold PORT=VALUE]... TOP NETLIST STAGES WORK_DIR 'CLOCKS' 'BLACK_BOXES' SOURCES..."
remove_ports=()
holds=()
while [ $# -gt 0 ]; do
  case $1 in
    --remove-port) [ $# -ge 2 ] || { echo "usage: $usage" >&2; exit 2; }; remove_ports+=("$2"); shift 2 ;;
    --hold) [[ ${2:-} == *=[01] ]] || { echo "usage: $usage" >&2; exit 2; }; holds+=("$2"); shift 2 ;;
    --*) echo "usage: $usage" >&2; exit 2 ;;
    *) break ;;
  esac
done
[ $# -ge 7 ] || { echo "usage: $usage" >&2; exit 2; }
top=$1
netlist=$2
stages=$3
work=$4
clocks=$5
blackboxes=$6
shift 6

for input in "$netlist" "$stages" "$@"; do
  [ -e "$input" ] || { echo "equiv: missing input $input" >&2; exit 1; }
done
platform=$(realpath "${PLATFORM_DIR:?PLATFORM_DIR is not set}")
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib")

# Lay the inputs one folder below a real path, since eqcheck refuses links and inputs beside its job
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
work=$(realpath "$work")
cp "$netlist" "$work/net/netlist.v"
cp -r "$stages" "$work/net/stages"

# Write the reference from the RTL
echo "equiv: writing the reference of $top"
box_options=()
for module in $blackboxes; do
  box_options+=(--blackbox "$module")
done
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
port_options=()
for port in "${remove_ports[@]}"; do
  port_options+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${lib_options[@]}" "${box_options[@]}" "${port_options[@]}" --threads "${NUM_CORES:-4}" \
  -o "$work/ref/ref.v" --findings "$work/ref/findings.txt" "$@" > "$work/ref/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref/ref.log"; exit 1; }

# Write the job
quoted() {
  local out=() word
  for word in "$@"; do
    out+=("'$word'")
  done
  local IFS=,
  echo "[${out[*]}]"
}
# Several clocks and the clock gates make the rule on control pulses refuse the job, so it is off.
# Glitches and crossings are left to the sign-off checks.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/netlist.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "${libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
control_rule: off
clock: $(quoted $clocks)
hints: ['net/stages']
threads: ${NUM_CORES:-4}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Hold the inputs that select test behaviour, such as scan shift
if [ ${#holds[@]} -gt 0 ]; then
  pairs=()
  for hold in "${holds[@]}"; do
    pairs+=("'${hold%=*}': ${hold#*=}")
  done
  (IFS=,; echo "constants: {${pairs[*]}}") >> "$work/job.yaml"
fi

# Prove
echo "equiv: proving $netlist against the RTL of $top"
status=0
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -h "Verdict" "$work/eqcheck.out" || tail -n 5 "$work/eqcheck.out"
if [ "$status" -ne 0 ]; then
  echo "equiv: FAIL, eqcheck ended with $status (only 0 is a proof)"
  exit 1
fi
echo "equiv: PASS"
