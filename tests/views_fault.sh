#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
good=$(cd "${1:-$root/build/views/A}" && pwd)
check="python3 $root/flow/check_views.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BAD VIEW FOLDERS
# Each folder links the good views and replaces one of them by a bad copy.
make_folder() {
    mkdir -p "$work/$1"
    for file in "$good"/*; do
        ln -s "$file" "$work/$1/$(basename "$file")"
    done
}
replace() {
    folder=$1
    name=$2
    rm "$work/$folder/$name"
    python3 - "$good/$name" "$work/$folder/$name" "$3" "$4" <<'EOF'
import re
import sys

source, target, pattern, replacement = sys.argv[1:]
text = open(source).read()
changed, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
if count != 1:
    sys.exit(f"could not make the bad copy of {source}")
open(target, "w").write(changed)
EOF
}

make_folder empty
rm "$work/empty/srch_typ.lib"
: > "$work/empty/srch_typ.lib"

make_folder lef_pin
replace lef_pin srch.lef '^  PIN rpt_valid$.*?^  END rpt_valid\n' ''

make_folder lef_supply
replace lef_supply srch.lef '(^  PIN VDD$.*?LAYER )TopMetal1' '\1Metal5'

# An abstract with a hole in one layer's obstruction, as one written from the routed shapes alone.
make_folder lef_obs
replace lef_obs srch.lef '(^    LAYER Metal4 ;\n\s*RECT\s+)0 0 ' '\g<1>0 20 '

make_folder lib_port
replace lib_port srch_slow.lib '^\s*pin\("paddr\[3\]"\) \{' '    pin("paddr_3") {'

# The slow model stands in for the fast one, as when a model is written with several corners loaded.
make_folder corners
rm "$work/corners/srch_fast.lib"
cp "$good/srch_slow.lib" "$work/corners/srch_fast.lib"

make_folder sdc_source
replace sdc_source srch_func.sdc '^current_design srch$' 'current_design srch\nsource /opt/signoff/sdc.tcl'

# The shift SDC reads back with a different port time.
make_folder readback
rm "$work/readback/reports"
cp -r "$good/reports" "$work/readback/reports"
sed -i '0,/^report_arrival slow /s/^\(report_arrival slow .* r \)[0-9.]*/\19.9999/' "$work/readback/reports/srch_shift_readback.txt"
if cmp -s "$good/reports/srch_shift_readback.txt" "$work/readback/reports/srch_shift_readback.txt"; then
    echo "could not make the bad read-back summary"
    exit 1
fi

# EXPECTED MISSES
# Each fault must turn its own check from PASS on the good views to FAIL, and fail the whole run.
misses=0
$check "$good" > "$work/good.log" || true
expect() {
    folder=$1
    line=$2
    if ! grep -q "^PASS $line:" "$work/good.log"; then
        echo "MISS: '$line' does not pass on the good views $good"
        misses=$((misses + 1))
        return
    fi
    status=0
    $check "$work/$folder" > "$work/$folder.log" || status=$?
    if [ "$status" -ne 1 ] || ! grep -q "^FAIL $line:" "$work/$folder.log"; then
        echo "MISS: $folder gave exit $status without 'FAIL $line'"
        misses=$((misses + 1))
        return
    fi
    echo "ok: $folder fails with: $(grep "^FAIL $line:" "$work/$folder.log")"
}
expect empty "every view present"
expect lef_pin "LEF pins"
expect lef_supply "LEF supply pins"
expect lef_obs "LEF obstructions"
expect lib_port "Liberty slow ports"
expect corners "clock-to-output by corner"
expect sdc_source "SDC func"
expect readback "SDC shift"

if [ "$misses" -ne 0 ]; then
    echo "views fault test: $misses misses"
    exit 1
fi
echo "views fault test: passed"
