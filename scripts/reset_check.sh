#!/bin/bash
# ===========================================================================
# reset_check.sh
# Directed reset hazard check of the RTL in Icarus
# ===========================================================================
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/reset_check.sh [--patch FILE]..."
  exit 2
}

patches=()
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patches+=("${2:-}"); shift 2 ;;
    *)       usage ;;
  esac
done

out=${RESETS_DIR:-build/checks/resets}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
start=$(date +%s)

# ----------------------------------------------------------------- sources
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -z "$design" ]; then
  echo "resets: no design files in design.json"
  echo "RESETS FAIL"
  exit 1
fi

# A patch given with --patch is applied to copies of the design files, which
# then take their place.
if [ ${#patches[@]} -gt 0 ]; then
  rm -rf "$out/source"
  mkdir -p "$out/source"
  for file in $design; do
    mkdir -p "$out/source/$(dirname "$file")"
    cp "$file" "$out/source/$file"
  done
  for patch in "${patches[@]}"; do
    if ! patch -s -p1 -d "$out/source" < "$patch" > "$out/patch.log" 2>&1; then
      echo "resets: $patch does not apply to the design files (see $out/patch.log)"
      echo "RESETS FAIL"
      exit 1
    fi
    echo "resets: design patched with $patch"
  done
  design=$(for file in $design; do printf '%s ' "$out/source/$file"; done)
fi

models=(-DFUNCTIONAL
  -y "$kit/sg13g2_sram/verilog"
  -l "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  -l "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  -l "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  -l "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")

# ------------------------------------------------------------------- build
if ! timeout 20 iverilog -g2012 -o "$out/resets.vvp" -s ztf_resets_tb "${models[@]}" \
     tests/resets/ztf_resets_tb.sv $design > "$out/build.log" 2>&1; then
  echo "resets: Icarus could not build the bench (see $out/build.log)"
  grep -v 'ifnone with an edge-sensitive path' "$out/build.log" | grep -E 'error|sorry' | sort -u | head -n 20
  echo "RESETS FAIL"
  exit 1
fi

# --------------------------------------------------------------------- run
# The kit's cell models carry edge-sensitive ifnone paths that Icarus
# reports and skips, so only the bench's own lines are shown.
timeout 300 vvp -n "$out/resets.vvp" > "$out/run.log" 2>&1
code=$?
grep '^RESETS MISS' "$out/run.log" | head -n 30
misses=$(grep -c '^RESETS MISS' "$out/run.log")
[ "$misses" -le 30 ] || echo "resets: $misses misses in all, the first 30 shown"
grep '^RESETS case' "$out/run.log"
verdict=$(grep '^RESETS \(PASS\|FAIL\)$' "$out/run.log" | tail -n 1)
echo "resets: $(( $(date +%s) - start )) s, log in $out/run.log"

if [ $code -ne 0 ] || [ "$verdict" != "RESETS PASS" ]; then
  [ -n "$verdict" ] || echo "resets: the simulation ended without a verdict (exit $code)"
  echo "RESETS FAIL"
  exit 1
fi
echo "RESETS PASS"
exit 0
