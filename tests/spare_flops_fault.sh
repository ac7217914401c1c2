#!/bin/sh
# Spare flip-flops with every input tied are left out of the clock figures, the scan targets and the
# shift run. One spare flop with an input no longer tied must count again, and fail each check.
set -eu

layout=$1
folder=$2
spef_dir=$3
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$root"
export SRCH_SDC=${SRCH_SDC:-constraints/srch_func.sdc}
misses=0
spare=$(grep -m 1 -oE '^ *sg13g2_sdf[a-z0-9_]+ spare_[a-z0-9_]+' "$folder/srch.v" | awk '{print $2}')
test -n "$spare" || { echo "MISS: no spare flip-flop in $folder/srch.v"; exit 1; }
echo "spare flip-flop: $spare"

# CLOCK FIGURES
# The spare's D pin is moved off its tie cell onto a net of its own, so its clock pin counts as a
# sink that no clock reaches.
cat > "$work/untie.tcl" <<TCL
read_db $folder/srch.odb
set block [ord::get_db_block]
set inst [\$block findInst $spare]
\$inst setDoNotTouch 0
[\$inst findITerm D] disconnect
[\$inst findITerm D] connect [odb::dbNet_create \$block spare_fault_d]
write_db $work/untied.odb
TCL
$layout -log "$work/untie.log" "$work/untie.tcl" > /dev/null
status=0
SRCH_IN=$work/untied.odb SRCH_SPEF_DIR=$spef_dir $layout -log "$work/figures.log" flow/clock_figures.tcl > /dev/null || status=$?
if [ "$status" -ne 0 ] && grep -q "clock pins reached by no clock, such as $spare/CLK" "$work/figures.log"; then
    echo "clock figures: failed on the untied spare as they must"
else
    echo "MISS: clock figures gave exit $status on the untied spare"
    misses=$((misses + 1))
fi

# SCAN TARGETS
# The spare's D connection is taken out of the DEF, so the pin floats.
sed -e "s/ ( $spare D )//" "$folder/srch.def" > "$work/untied.def"
cp "$folder/srch_settings.json" "$work/"
status=0
python3 flow/check_floorplan.py "$work/untied.def" --chains "$folder/scan_chains.txt" > "$work/floorplan.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] && grep -E "^FAIL register clocks" "$work/floorplan.log" | grep -q "$spare"; then
    echo "scan targets: failed on the untied spare as they must"
    grep -E "^FAIL (register clocks|scan flops on one chain)" "$work/floorplan.log" | cut -c1-160
else
    echo "MISS: the floorplan and scan check gave exit $status on the untied spare"
    grep -E "^FAIL" "$work/floorplan.log" | cut -c1-160 || true
    misses=$((misses + 1))
fi

# SHIFT RUN
# The spare's D pin is joined to a net that no tie cell drives, so the shift run counts it as a scan
# flop that no chain holds.
python3 - "$folder/srch.v" "$spare" <<'PY'
import re
import sys
sys.path.insert(0, "tests/scan_shift")
from scan_shift import scan_flops

text = open(sys.argv[1]).read()
spare = sys.argv[2]
before = len(scan_flops(text))
start = text.index(f" {spare} (")
end = text.index(");", start)
body = re.sub(r"\.D\((.*?)\)", ".D(spare_fault_d)", text[start:end], count=1)
after = len(scan_flops(text[:start] + body + text[end:]))
if after != before + 1:
    print(f"MISS: the shift run counted {after} scan flops with the untied spare, {before} without")
    sys.exit(1)
print(f"shift run: the untied spare counts as a scan flop ({before} -> {after}), so the chains no longer hold every one")
PY
[ $? -eq 0 ] || misses=$((misses + 1))

if [ "$misses" -ne 0 ]; then
    echo "spare flops fault: $misses misses"
    exit 1
fi
echo "spare flops fault: every check failed as it must"
