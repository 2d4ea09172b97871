#!/bin/bash
# Spare check and the spare exemption of the tile's scan checks, on released layouts with spares added
# Usage: tests/cases/spare_faults/run.sh [OUT], from the repository, with PLAN, TILE_DEF and TOP_DEF (released
# layouts) to override. TILE_SPARED and TOP_SPARED name layouts that hold their spares already, such as those of
# release 1.2, which then stand in for the released layouts with spares added.

PLAN=${PLAN:-eco/spares.json}
TILE_DEF=${TILE_DEF:-build/fie_tile/10_fill.def}
TOP_DEF=${TOP_DEF:-build/eco/mocoa_fie/final.def}
TILE_SPARED=${TILE_SPARED:-}
TOP_SPARED=${TOP_SPARED:-}
REVISION=${REVISION:-0x010200}
OUT=${1:-build/checks/spares}
CASES=tests/cases/spare_faults
PIN=${PIN:-taskset -c 8-10}
OPENROAD=${OPENROAD:-openroad}
KIT=$FLOW_HOME/platforms/asap7/lef
LEFS="$KIT/asap7sc7p5t_28_R_1x_220121a.lef $KIT/asap7sc7p5t_28_L_1x_220121a.lef $KIT/asap7sc7p5t_28_SL_1x_220121a.lef
  $KIT/fakeram_256x64.lef $KIT/fakeram7_64x256.lef build/fie_tile/views/fie_tile.lef"

passed=0
failed=0

# expect NAME pass|fail PATTERN COMMAND..
# A case passes when the command's exit status and the pattern in its output agree with the expectation.
expect() {
  local name=$1 outcome=$2 pattern=$3
  shift 3
  local log=$OUT/logs/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } || { [ "$outcome" = fail ] && [ $status -ne 0 ]; } \
    && grep -qE -- "$pattern" "$log"; then
    passed=$((passed + 1))
    echo "$name: $([ "$outcome" = pass ] && echo passes || echo fails) as it must: $(grep -E -m 1 -- "$pattern" "$log")"
  else
    failed=$((failed + 1))
    echo "$name: expected to $outcome with '$pattern', exit $status, see $log"
  fi
}

check_spares() {
  local level=$1 def=$2
  shift 2
  python3 scripts/check_spares.py --level "$level" --plan "$PLAN" --def "$def" --lef $LEFS "$@"
}

check_tile() {
  FIE_TILE_CHECK_ROUTED=1 FIE_TILE_CHECK_DEF=$1 $PIN $OPENROAD -no_splash -exit scripts/check_fie_tile.tcl
}

trace() {
  local level=$1 def=$2 out=$3
  mkdir -p "$out"
  SCAN_FLUSH_LEVEL=$level SCAN_FLUSH_DEF=$def SCAN_FLUSH_OUT=$out FIE_TILE_LEF=build/fie_tile/views/fie_tile.lef \
    SCAN_FLUSH_TILE_CHAINS=$OUT/trace/fie_tile/chains.txt $PIN $OPENROAD -no_splash -exit scripts/scan_flush_netlist.tcl
}

mkdir -p "$OUT/logs"
start=$SECONDS

# Layouts with spares, and their faults
for level in fie_tile mocoa_fie; do
  def=$([ $level = fie_tile ] && echo "$TILE_DEF" || echo "$TOP_DEF")
  spared=$([ $level = fie_tile ] && echo "$TILE_SPARED" || echo "$TOP_SPARED")
  if [ -n "$spared" ]; then
    cp "$spared" "$OUT/$level.def"
  else
    expect add_spares_$level pass "cells and .* nets added" python3 $CASES/add_spares.py --level $level --plan "$PLAN" \
      --def "$def" --out "$OUT/$level.def" --lef $LEFS $([ $level = mocoa_fie ] && echo "--revision $REVISION")
  fi
  expect make_faults_$level pass "make_faults $level: " python3 $CASES/make_faults.py --level $level \
    --def "$OUT/$level.def" --plan "$PLAN" --out "$OUT/${level}_faults"
done

# Spare check
T=$OUT/fie_tile_faults
M=$OUT/mocoa_fie_faults
expect spares_fie_tile pass "^SPARES PASS" check_spares fie_tile "$OUT/fie_tile.def"
expect spares_mocoa_fie pass "^SPARES PASS" check_spares mocoa_fie "$OUT/mocoa_fie.def" --revision $REVISION
expect released_fie_tile fail "FAIL kind flop: 0 of" check_spares fie_tile "$TILE_DEF"
for level in fie_tile mocoa_fie; do
  faults=$OUT/${level}_faults
  expect ${level}_renamed_flops fail "FAIL clusters: c03 has flop none" check_spares $level $faults/renamed_flops.def
  expect ${level}_open_input fail "FAIL holding: spare_c02_nand2_1 A is open" check_spares $level $faults/open_input.def
  expect ${level}_merged_ties fail "FAIL holding: tie net spare_c01_lo is driven by 2 outputs" \
    check_spares $level $faults/merged_ties.def
  expect ${level}_tight_plan fail "FAIL reach: .* over 5 um" \
    python3 scripts/check_spares.py --level $level --plan $faults/tight_plan.json --def "$OUT/$level.def" --lef $LEFS
done
expect fie_tile_moved_spare fail "FAIL spread: spare_c05_xor2_1 .* from the flops' centre" check_spares fie_tile $T/moved_spare.def
expect mocoa_fie_moved_spare fail "FAIL macros: spare_c05_xor2_1 over" check_spares mocoa_fie $M/moved_spare.def
expect fie_tile_chained_spare fail "FAIL holding: spare_c04_flop_1 QN drives" check_spares fie_tile $T/chained_spare.def
expect mocoa_fie_revision_polarity fail "FAIL revision: bit 5: u_revision.lo_5 is a TIEHI" \
  check_spares mocoa_fie $M/revision_polarity.def --revision $REVISION
expect mocoa_fie_revision_apart fail "FAIL revision: bit 3: the ties stand" \
  check_spares mocoa_fie $M/revision_apart.def --revision $REVISION
expect mocoa_fie_revision_value fail "FAIL revision: bit 0: u_revision.hi_0 matches" \
  check_spares mocoa_fie "$OUT/mocoa_fie.def" --revision 0x010201
expect mocoa_fie_no_revision fail "FAIL revision: bit 0: no u_revision.hi_0" \
  check_spares mocoa_fie "$TOP_DEF" --revision $REVISION
expect fie_tile_truncated fail "FAIL input: no complete NETS section" check_spares fie_tile $T/truncated.def
expect fie_tile_missing_def fail "FAIL input: cannot read DEF" check_spares fie_tile $OUT/none.def
expect fie_tile_missing_plan fail "FAIL input: cannot read the plan" \
  python3 scripts/check_spares.py --level fie_tile --plan $OUT/none.json --def "$OUT/fie_tile.def" --lef $LEFS
expect fie_tile_wrong_level fail "FAIL input: .* holds fie_tile, not mocoa_fie" check_spares mocoa_fie "$OUT/fie_tile.def"

# Scan checks of the tile and the scan trace of both levels with spare flops
expect check_tile_spares pass "^check_fie_tile: every target met" check_tile "$OUT/fie_tile.def"
expect check_tile_unchained_flop fail "^FAIL chains: .*1 scan flops on no chain" check_tile $T/unchained_flop.def
expect check_tile_renamed_flops fail "^FAIL chains: .*2 scan flops on no chain" check_tile $T/renamed_flops.def
expect check_tile_chained_spare fail "^FAIL chains: .*spare flops on a chain: spare_c04_flop_1" \
  check_tile $T/chained_spare.def
expect trace_fie_tile pass "16 spare flops left out" trace fie_tile "$OUT/fie_tile.def" $OUT/trace/fie_tile
expect trace_fie_tile_unchained_flop fail "^TRACE FAIL 1 scan flops on no chain" \
  trace fie_tile $T/unchained_flop.def $OUT/trace/unchained_flop
expect trace_fie_tile_renamed_flops fail "^TRACE FAIL 2 scan flops on no chain" \
  trace fie_tile $T/renamed_flops.def $OUT/trace/renamed_flops
expect trace_fie_tile_chained_spare fail "^TRACE FAIL spare flops on a chain: spare_c04_flop_1" \
  trace fie_tile $T/chained_spare.def $OUT/trace/chained_spare
expect trace_mocoa_fie pass "66 spare flops left out" trace mocoa_fie "$OUT/mocoa_fie.def" $OUT/trace/mocoa_fie
expect trace_mocoa_fie_renamed_flops fail "^TRACE FAIL 2 scan flops on no chain" \
  trace mocoa_fie $M/renamed_flops.def $OUT/trace/mocoa_fie_renamed_flops

echo "spare cases in $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
