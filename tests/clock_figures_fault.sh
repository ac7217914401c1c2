#!/bin/sh
set -eu

layout=$1
database=$2
spef_dir=$3
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$root"
export SRCH_SDC=constraints/srch_func.sdc
misses=0

# $1: case name, $2: database, $3: SPEF folder, $4: limits. Sets status and leaves the log in $work.
figures() {
    status=0
    SRCH_IN=$2 SRCH_SPEF_DIR=$3 SRCH_CLOCK_LIMITS=$4 $layout -log "$work/$1.log" flow/clock_figures.tcl > /dev/null || status=$?
}

# $1: case name, $2: line that the log must hold.
expect_fail() {
    if [ "$status" -eq 0 ] || ! grep -q "^clock figures: FAIL" "$work/$1.log" || ! grep -q -- "$2" "$work/$1.log"; then
        echo "MISS: $1 gave exit $status without \"$2\""
        misses=$((misses + 1))
    else
        echo "$1: failed as it must"
        grep -m 3 -- "$2" "$work/$1.log"
    fi
}

# GOOD INPUT
# The routed layout must pass the real limits, or a failure below would prove nothing.
figures good "$database" "$spef_dir" "3.0 0.6"
if [ "$status" -ne 0 ] || ! grep -q "^clock figures: PASS" "$work/good.log"; then
    echo "MISS: the layout $database does not pass the limits 3.0 and 0.6 ns (exit $status)"
    exit 1
fi
echo "good: passed"

# LOWERED LIMIT
# A skew limit of 0.1 ns lies under every corner's skew.
figures skew "$database" "$spef_dir" "3.0 0.1"
expect_fail skew "^FAIL \(slow\|typ\|fast\) *clk_core"
failed=$(grep -c "^FAIL [a-z]* *clk_core" "$work/skew.log" || true)
if [ "$failed" -ne 3 ]; then
    echo "MISS: a skew limit of 0.1 ns failed $failed corners, not 3"
    misses=$((misses + 1))
fi

# CUT BRANCH
# One leaf buffer of the clk_core tree loses its input, so its flops get no clock.
cat > "$work/cut.tcl" <<TCL
read_db $database
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_leaf_* [\$inst getName]]} {
    puts "cut: [\$inst getName]"
    \$inst setDoNotTouch 0
    [\$inst findITerm A] disconnect
    break
  }
}
write_db $work/cut.odb
TCL
$layout -log "$work/cut_write.log" "$work/cut.tcl" > /dev/null || { tail -n 5 "$work/cut_write.log"; exit 1; }
grep "^cut:" "$work/cut_write.log"
figures cut "$work/cut.odb" "$spef_dir" "3.0 0.6"
expect_fail cut "clock pins reached by no clock"

# EMPTY REGION
# The flops of the west corridor are moved 2,000 um east, so the corridor holds no clock pin.
cat > "$work/empty.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
set west 1e12
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    set west [expr {min(\$west, [[\$inst getBBox] xMin])}]
  }
}
foreach inst [\$block getInsts] {
  lassign [\$inst getLocation] x y
  if {[[\$inst getMaster] isSequential] && \$x < \$west} {
    \$inst setLocation [expr {\$x + 2000 * [\$block getDbUnitsPerMicron]}] \$y
    puts "moved: [\$inst getName]"
  }
}
write_db $work/empty.odb
TCL
$layout -log "$work/empty_write.log" "$work/empty.tcl" > /dev/null || { tail -n 5 "$work/empty_write.log"; exit 1; }
echo "moved $(grep -c "^moved:" "$work/empty_write.log") flops out of the west corridor"
figures empty "$work/empty.odb" "$spef_dir" "3.0 0.6"
expect_fail empty "region west corridor *no clk_core clock pin"

# ONE SPEF FOR EVERY CORNER
# The slow SPEF read at all three corners gives equal clock wire capacitance.
mkdir "$work/same"
for corner in slow typ fast; do
    ln -s "$(realpath "$spef_dir/slow.spef")" "$work/same/$corner.spef"
done
figures same "$database" "$work/same" "3.0 0.6"
expect_fail same "^FAIL wire capacitance"

# MISSING SPEF
mkdir "$work/missing"
ln -s "$(realpath "$spef_dir/slow.spef")" "$work/missing/slow.spef"
ln -s "$(realpath "$spef_dir/fast.spef")" "$work/missing/fast.spef"
figures missing "$database" "$work/missing" "3.0 0.6"
expect_fail missing "typ.spef is missing"

if [ "$misses" -ne 0 ]; then
    echo "clock figures fault test: $misses misses"
    exit 1
fi
echo "clock figures fault test: passed"
