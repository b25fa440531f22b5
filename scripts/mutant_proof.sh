#!/bin/bash
# ===========================================================================
# mutant_proof.sh
# Sequential equivalence of a mutant with its RTL
# ===========================================================================
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/mutant_proof.sh [--reset-edges N] PATCH..."
  exit 2
}

edges=2
patches=()
while [ $# -gt 0 ]; do
  case $1 in
    --reset-edges) edges=${2:-}; shift 2 ;;
    -*)            usage ;;
    *)             patches+=("$1"); shift ;;
  esac
done
[ ${#patches[@]} -gt 0 ] || usage
[[ "$edges" =~ ^[1-9]$ ]] || usage

root=$(pwd)
out=$(realpath -m "${MUTANT_PROOF_DIR:-build/checks/mutant_proof}")
harness=tests/mutants/ztf_mutant_proof.sv
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$out"
failed=0

for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work/source"
  start=$(date +%s)

  # ------------------------------------------------------------- mutant
  file=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$patch" | head -n 1)
  module=$(basename "$file" .sv)
  if [ -z "$file" ] || [[ " $design " != *" $file "* ]]; then
    echo "PROOF $name: FAIL, the patch names no design file"
    failed=$((failed + 1))
    continue
  fi
  mkdir -p "$work/source/$(dirname "$file")"
  cp "$file" "$work/source/$file"
  if ! patch -s -p1 -d "$work/source" < "$patch" > "$work/patch.log" 2>&1; then
    echo "PROOF $name: FAIL, the patch does not apply to $file (see $work/patch.log)"
    failed=$((failed + 1))
    continue
  fi
  mutant=$work/${module}_mutant.sv
  sed -e "s/^module $module\b/module ${module}_mutant/" "$work/source/$file" > "$mutant"

  # ---------------------------------------------------------------- miter
  # Latch clock gates become clock enables, the engine reset is taken per
  # cycle, because the synchronizer changes it only at clk edges, and the
  # cut macro outputs become free inputs. Every register starts at zero.
  cat > "$work/miter.ys" <<EOF
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_slang --top ${module}_proof -G RESET_EDGES=$edges $design $mutant $harness
hierarchy -top ${module}_proof
proc
memory
flatten
delete t:RM_IHPSG13_*
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
async2sync
formalff -clk2ff
delete -port w:clk
connect -set clk 1'b0
setundef -undriven -expose
setundef -zero -init
select -assert-none t:\$adff t:\$dff t:\$dffe t:\$adffe t:\$aldff t:\$aldffe
techmap
opt -fast
aigmap
opt_clean
stat
write_aiger -zinit -map $work/miter.map $work/miter.aig
EOF
  if ! timeout 300 yosys -q -l "$work/yosys.log" -s "$work/miter.ys" > /dev/null 2>&1; then
    echo "PROOF $name: FAIL, Yosys could not build the miter (see $work/yosys.log)"
    grep -i -E 'error' "$work/yosys.log" | head -n 5
    failed=$((failed + 1))
    continue
  fi

  # ---------------------------------------------------------------- prove
  # A bounded search over 60 cycles comes first, because a difference that
  # needs a whole pass through the store lies deeper than dprove searches.
  # ABC writes an undecided miter into its working folder.
  cd "$work"
  timeout 120 yosys-abc -c "read_aiger miter.aig; strash; bmc3 -F 60 -T 20" > bmc.log 2>&1
  frame=$(grep -o 'asserted in frame [0-9]*' bmc.log | head -n 1 | grep -o '[0-9]*$')
  if [ -z "$frame" ]; then
    timeout 600 yosys-abc -c "read_aiger miter.aig; strash; dprove -v" > abc.log 2>&1
    code=$?
    verdict=$(grep -i -E '^Networks are ' abc.log | tail -n 1)
    frame=$(grep -o 'asserted in frame [0-9]*' abc.log | head -n 1 | grep -o '[0-9]*$')
  else
    code=0
    verdict="Networks are not equivalent."
  fi
  cd "$root"
  seconds=$(( $(date +%s) - start ))
  case $verdict in
    "Networks are equivalent."*)
      echo "PROOF $name: EQUIVALENT with $edges reset edges, $seconds s" ;;
    "Networks are not equivalent."*)
      echo "PROOF $name: FAIL, not equivalent, the outputs differ in frame $frame ($seconds s)"
      failed=$((failed + 1)) ;;
    *)
      echo "PROOF $name: FAIL, undecided (exit $code, $seconds s, see $work/abc.log)"
      failed=$((failed + 1)) ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "PROOF FAIL: $failed of ${#patches[@]}"
  exit 1
fi
echo "PROOF PASS: ${#patches[@]} equivalent"
exit 0
