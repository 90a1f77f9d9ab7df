#!/usr/bin/env bash
# ============================================================================
# prove.sh
# Run writer mutant proofs and their set-up checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 1 ]; then
    echo "usage: formal/prove.sh OUT_DIR" >&2
    exit 2
fi

for tool in sby yosys yosys-abc yices-smt2 python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "prove: $tool not found" >&2
        exit 1
    fi
done

mkdir -p "$1/copies" || exit 1
OUT=$(cd "$1" && pwd)
export KOU_FORMAL_COPIES=$OUT/copies

# ============================================================================
# Mutated copies
# ============================================================================

# Each edit must match exactly one place in the RTL
derive() {
    python3 - "$@" <<'PYTHON'
import sys
source, destination, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"prove: {old!r} found {text.count(old)} times in {source}")
open(destination, "w").write(text.replace(old, new))
PYTHON
}

derive rtl/kou_run_writer.v "$KOU_FORMAL_COPIES/kou_run_writer_stuck_high.v" \
    "assign copy_ready_next = ~drain_valid_next[1];" \
    "assign copy_ready_next = 1'b1;" || exit 1
derive rtl/kou_run_writer.v "$KOU_FORMAL_COPIES/kou_run_writer_stuck_low.v" \
    "assign copy_ready_next = ~drain_valid_next[1];" \
    "assign copy_ready_next = 1'b0;" || exit 1
derive rtl/kou_parser.v "$KOU_FORMAL_COPIES/kou_parser_open_port.v" \
    "wire closed_next = port_batch_end | (port_closed & ~ingest_release);" \
    "wire closed_next = port_closed & ~ingest_release;" || exit 1

# ============================================================================
# Runs
# ============================================================================

passed=0
missed=0

# NAME SBY_FILE TASK EXPECTED [ASSERTION]
# EXPECTED lists the accepted statuses. A FAIL, and an UNKNOWN from a failed
# induction step, must name ASSERTION.
run() {
    local name=$1 config=$2 task=$3 expected=$4 assertion=${5:-}
    local workdir=$OUT/$name
    local status=ERROR depth hit where=

    # The sby time limit ends the task first. This one only catches a hang.
    local start=$SECONDS
    timeout 900 sby -j 2 -f -d "$workdir" "$config" "$task" > "$OUT/$name.log" 2>&1
    local seconds=$((SECONDS - start))

    if [ -r "$workdir/status" ]; then
        read -r status _ < "$workdir/status"
    fi
    depth=$(sed -n 's/^depth //p' "$workdir/config.sby" 2> /dev/null)
    hit=$(sed -n 's/.*summary: *failed assertion \([^ ]*\) at .*/\1/p' "$workdir/logfile.txt" 2> /dev/null | head -n 1)

    case $status in
        PASS)
            where="k-induction, depth $depth" ;;
        FAIL)
            where="$hit, step $(sed -n 's/.*summary: *failed assertion .* step \([0-9]*\).*/\1/p' \
                "$workdir/logfile.txt" | head -n 1)" ;;
        UNKNOWN)
            where="$hit, induction fails at depth $depth" ;;
    esac

    local verdict=no
    if [[ " $expected " == *" $status "* ]]; then
        verdict=yes
        if [ -n "$assertion" ] && [ "$status" != PASS ] && [ "$hit" != "$assertion" ]; then
            verdict=no
        fi
    fi

    printf '%-14s %-8s expected %-13s %-4s %4d s  %s\n' \
        "$name" "$status" "${expected// /|}" "$verdict" "$seconds" "$where" | tee -a "$OUT/summary.txt"
    if [ "$verdict" = yes ]; then
        passed=$((passed + 1))
    else
        missed=$((missed + 1))
    fi
}

: > "$OUT/summary.txt"

# Step 1, then its set-up check
run flush_case    formal/kou_flush_case.sby   prove         PASS
run open_port     formal/kou_flush_case.sby   open_port     FAIL "kou_flush_case.flush_case_unreachable"

# Step 2, then its set-up checks
run mutant_equiv  formal/kou_mutant_equiv.sby prove         PASS
run no_assumption formal/kou_mutant_equiv.sby no_assumption "UNKNOWN FAIL" "kou_mutant_equiv.copies_agree"
run stuck_low     formal/kou_mutant_equiv.sby stuck_low     FAIL "kou_mutant_equiv.copies_agree"

echo "prove: $passed as expected, $missed not" | tee -a "$OUT/summary.txt"
[ "$missed" -eq 0 ]
