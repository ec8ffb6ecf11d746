#!/usr/bin/env bash
# Technology set-up

set -euo pipefail

withdrawn=RM_IHPSG13_1P_512x64_c2_bm_bist
kept=RM_IHPSG13_1P_256x64_c2_bm_bist
source_platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
source_sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram
target=${1:-build/platform/ihp-sg13g2}

fail() {
  echo "setup_platform: $*" >&2
  exit 1
}

# Check the sources
[ -f "$source_platform/config.mk" ] || fail "no platform at $source_platform"
[ -d "$source_sram" ] || fail "no SRAM library at $source_sram"

# Copy the platform afresh
echo "setup_platform: copying $source_platform to $target"
rm -rf "$target"
mkdir -p "$(dirname "$target")"
cp -a "$source_platform" "$target"

# Drop every view of the withdrawn macro
dropped=0
for view in "$target"/{lib,lef,gds,verilog,cdl}/"$withdrawn"*; do
  [ -e "$view" ] || continue
  echo "setup_platform: dropped ${view#"$target"/}"
  rm -f "$view"
  dropped=$((dropped + 1))
done
[ "$dropped" -gt 0 ] || echo "setup_platform: the platform holds no view of $withdrawn"

# Drop the withdrawn macro from lists in the platform's own text files
while IFS= read -r listing; do
  grep -v -- "$withdrawn" "$listing" > "$listing.new" || true
  mv "$listing.new" "$listing"
  echo "setup_platform: removed $withdrawn from ${listing#"$target"/}"
done < <(grep -rlI -- "$withdrawn" "$target" || true)

# Add the views of the 256x64 macro that the platform lacks
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C; do
  views+=("lib/${kept}_$corner.lib")
done
views+=("lef/$kept.lef" "gds/$kept.gds" "verilog/$kept.v" "cdl/$kept.cdl")
for view in "${views[@]}"; do
  if [ -f "$target/$view" ]; then
    echo "setup_platform: kept the platform's $view"
  else
    [ -f "$source_sram/$view" ] || fail "no $view in $source_sram"
    cp "$source_sram/$view" "$target/$view"
    echo "setup_platform: added $view from the PDK"
  fi
done

# Check the result
if leftover=$(find "$target" -name "$withdrawn*" | grep .); then
  fail "views of $withdrawn are left: $leftover"
fi
if leftover=$(grep -rlI -- "$withdrawn" "$target"); then
  fail "$withdrawn is still named in: $leftover"
fi
echo "setup_platform: done, $target has no $withdrawn and every view of $kept"
