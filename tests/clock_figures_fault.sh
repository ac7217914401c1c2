#!/bin/sh
set -eu

layout=$1
final=$2
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$root"
export SRCH_IN=$final/srch.odb SRCH_SPEF=$final/srch.spef SRCH_SDC=constraints/srch_func.sdc

# GOOD LIMITS
# The routed layout must pass the real limits, or a failure below would prove nothing.
status=0
SRCH_CLOCK_LIMITS="3.0 0.6" $layout -log "$work/good.log" flow/clock_figures.tcl > /dev/null || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^clock figures: PASS" "$work/good.log"; then
    echo "MISS: the layout in $final does not pass the limits 3.0 and 0.6 ns (exit $status)"
    exit 1
fi

# BAD LIMIT
# A skew limit of 0.1 ns lies under every corner's skew, so each corner must fail and the script
# must exit non-zero.
status=0
SRCH_CLOCK_LIMITS="3.0 0.1" $layout -log "$work/bad.log" flow/clock_figures.tcl > /dev/null || status=$?
failed=$(grep -c "^FAIL " "$work/bad.log" || true)
if [ "$status" -eq 0 ] || [ "$failed" -ne 3 ] || ! grep -q "^clock figures: FAIL" "$work/bad.log"; then
    echo "MISS: a skew limit of 0.1 ns gave exit $status and $failed failing corners"
    exit 1
fi
grep "^FAIL " "$work/bad.log"
echo "clock figures fault test: passed"
