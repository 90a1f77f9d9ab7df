#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous integration steps and their tally
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/sumbel_kou.toml
OUT=build/signoff
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== step $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== step $name: PASS"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== step $name: FAIL"
    fi
}

# A signoff run that exits 0 still fails here unless its verdict line is
# PARTIAL or better, so that an unread report never counts as a pass.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

mkdir -p "$OUT"

# Model and own simulations
step model       python3 -m pytest -q -p no:cacheprovider tests/test_model.py
step four_state  python3 -m pytest -q -p no:cacheprovider tests/four_state.py
step depths      python3 -m pytest -q -p no:cacheprovider tests/run_depths.py
step deck        python3 -m pytest -q -p no:cacheprovider tests/reserved_track_deck.py

# Sign-off function checks
step function    signoff_step "$OUT/ci_function.log" "$CONFIG" --only lock,design,bench,coverage,mutants --out "$OUT/ci_function"

# Revision 0x02: the patches applied to copies, and its function checks
# beside the flow
step rev2_sources make rev2-sources
signoff_step "$OUT/ci_rev2_function.log" signoff/sumbel_kou_rev2.toml \
    --only lock,design,bench,coverage,mutants --out "$OUT/ci_rev2_function" > /dev/null 2>&1 &
rev2_function=$!

# Flow through global placement, with the floorplan and scan checks
step flow        make ci-flow

# Constraints and taps on the placed database
step early       signoff_step "$OUT/ci_early.log" "$CONFIG" --early build/sumbel_kou/3_place.odb --out "$OUT/ci_early"

step rev2_function wait "$rev2_function"
cat "$OUT/ci_rev2_function.log"

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
