#!/usr/bin/env bash
# ============================================================================
# ci.sh : the checks of every landing, with a closing count
# ============================================================================

set -uo pipefail

THREADS=${THREADS:-5}
OUT=build/ci
mkdir -p "$OUT"

passed=0
failed=0
failures=()

# Each check runs to its end; a failure is counted and the next one starts
check() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -25 "$OUT/$name.log"
  fi
}

# A sign-off run passes only on its verdict line
verdict() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log" && ! grep -Eq '^(FAIL|ERROR) ' "$log"
}

# Model
check model_self_check   python3 model/sap_model.py check
# The committed vectors must be what the model writes today
golden() {
  mkdir -p "$OUT/golden"
  python3 tests/cases/gen_golden.py --out "$OUT/golden" || return 1
  for file in "$OUT"/golden/*.hex; do
    cmp "$file" "tests/cases/$(basename "$file")" || return 1
  done
}

check golden_vectors     golden

# Function at both levels, side by side with the flow checks below, since
# they share no file and take most of the time
background() {
  local name=$1
  shift
  ( start=$SECONDS
    if "$@" > "$OUT/$name.log" 2>&1; then status=PASS; else status=FAIL; fi
    echo "$status $((SECONDS - start))" > "$OUT/$name.status" ) &
}

collect() {
  local name=$1
  echo "=== $name"
  if [ ! -f "$OUT/$name.status" ]; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (no result)"
    return
  fi
  read -r status seconds < "$OUT/$name.status"
  echo "$status $name ($seconds s)"
  if [ "$status" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 "$OUT/$name.log"
  fi
}

rm -f "$OUT"/*.status
background function_sap_top    verdict "$OUT/function_sap_top.txt" signoff/sap_top.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$OUT/signoff_sap_top"
background function_sap_sector verdict "$OUT/function_sap_sector.txt" signoff/sap_sector.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$OUT/signoff_sap_sector"

# Partition flow through global placement, equivalence and own checks
check flow_sap_sector     make ci-flow BLOCK=sap_sector THREADS="$THREADS"
check floorplan_bad_input make check-floorplan-fails BLOCK=sap_sector
check floorplan_top_bad   make check-floorplan-top-fails

# Top placed on the partition's abstract, and its floorplan check
top_flow() {
  make abstract THREADS="$THREADS" || return 1
  make place BLOCK=sap_top THREADS="$THREADS"
}

check flow_sap_top        top_flow
check floorplan_sap_top   make check-floorplan BLOCK=sap_top THREADS="$THREADS"

# The withdrawn shape at every level
check withdrawn_sap_sector python3 scripts/withdrawn_count.py build/sap_sector/3_place.def
check withdrawn_sap_top    python3 scripts/withdrawn_count.py build/sap_top/3_place.def

# Scan shift through every chain of both levels' placed netlists, and the
# four-state run after reset, each with its failing case
check scan_shift          make scan-shift SECTOR_NETLIST=build/sap_sector/3_place.v TOP_NETLIST=build/sap_top/3_place.v
check scan_shift_bad      make scan-shift-fails SECTOR_NETLIST=build/sap_sector/3_place.v
check fourstate           make fourstate
check fourstate_bad       make fourstate-fails

# Strict antenna deck on its failing case (the top itself: make antenna-strict)
check antenna_strict_bad  make antenna-strict-fails

# Constraints of every level
check early_sap_sector    verdict "$OUT/early_sap_sector.txt" signoff/sap_sector.toml --early build/sap_sector/3_place.def -j "$THREADS" --out "$OUT/early_sap_sector"
check early_sap_top       verdict "$OUT/early_sap_top.txt" signoff/sap_top.toml --early build/sap_top/3_place.def -j "$THREADS" --out "$OUT/early_sap_top"

# Series read latency on every bench run, and on its five-cycle variant,
# which the scoreboard alone passes; the variant's read stages
check series_latency      make series-latency-fails THREADS="$THREADS"
check series_stages_bad   make series-stages-fails THREADS="$THREADS"

# Every memory's enables on every bench run, and on the three variants that
# change only enables, which the scoreboard alone passes
check memory_enables      make memory-enables-fails THREADS="$THREADS"

# The withdrawn shape in a GDS, and scan chain tracing, on their failing cases
check withdrawn_gds_bad   make withdrawn-gds-fails
check scan_chains_bad     make handoff-chains-fails

# Hand-off constraints that source a script or name a missing pin, and a
# manifest whose layout changed
check handoff_sdc_bad     make handoff-sdc-fails THREADS="$THREADS"
check manifest_bad        make handoff-compare-fails

# The handover case passes on the RTL and fails on the comparison by
# quality alone, which release 1.0.1 made
check handover_case      make handover-case handover-case-fails THREADS="$THREADS"

# A two-lane sector at full input keeps 64 soundings a ping, and fails with
# the gate step pushing into a full queue
check lanes2_queue       make lanes2-queue lanes2-queue-fails THREADS="$THREADS"

# The registers before the beam tables' pins clear at a clock edge, and the
# synchronizers of release 2.0, which cleared them at once, fail
check reset_edge         make reset-edge reset-edge-fails THREADS="$THREADS"

wait
collect function_sap_top
collect function_sap_sector

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
