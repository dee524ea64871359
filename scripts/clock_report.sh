#!/usr/bin/env bash
# ----------------------------------------------------------------------
# clock_report.sh    Clock report of a database, or of its damaged copy
# ----------------------------------------------------------------------

set -uo pipefail

fail() {
    echo "clock-report: FAIL: $*" >&2
    exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd) || fail "cannot find the checkout"
work=${CLOCK_WORK:-$root/build/checks/clock_report}
threads=${CLOCK_THREADS:-2}

damage=
if [ "${1:-}" = "--bad" ]; then
    damage=$root/tests/cases/clock_bad/damage.tcl
    shift
fi
database=${1:-$root/build/flow/results/asap7/prax/base/4_cts.odb}
spef=${2:-}

# Tools and inputs
command -v openroad >/dev/null || fail "openroad not found"
command -v timeout >/dev/null || fail "timeout not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$database" ] || fail "no database $database"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no parasitics $spef"
[ -z "$damage" ] || [ -f "$damage" ] || fail "$damage missing"

mkdir -p "$work" || fail "cannot make $work"
name=$(basename "$database" .odb)
[ -z "$damage" ] || name=${name}_bad
report=$work/$name.txt
rm -f "$report" "$work/$name.log"

# Report
CLOCK_DB=$database CLOCK_SDC=$root/constraints/prax_func.sdc CLOCK_SPEF=$spef CLOCK_REPORT=$report \
    CLOCK_DAMAGE=$damage TMPDIR=/tmp \
    timeout 1800 openroad -no_init -no_splash -exit -threads "$threads" "$root/scripts/clock_report.tcl" \
    >"$work/$name.log" 2>&1
status=$?
[ -f "$report" ] && cat "$report"
[ $status -ne 124 ] || fail "openroad timed out, see $work/$name.log"
[ -s "$report" ] || fail "openroad exited with $status and wrote no report, see $work/$name.log"
verdict=$(tail -n 1 "$report")

# The damaged copy must fail on the delayed SRAM, whatever else fails
if [ -n "$damage" ]; then
    [ $status -ne 0 ] && [ "$verdict" = "CLOCK REPORT FAIL" ] || fail "the damaged copy was not refused"
    grep -q '^FAIL  sram u_bank_3.u_macro .* beyond' "$report" || fail "the delayed u_bank_3 clock pin went unnoticed"
    echo "clock-report: PASS (damaged copy of $database refused)"
    exit 0
fi

[ $status -eq 0 ] && [ "$verdict" = "CLOCK REPORT PASS" ] || fail "see $report"
echo "clock-report: PASS ($database)"
