#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
good=${1:-$root/build/place/srch.def}
chains=${2:-$(dirname "$good")/scan_chains.txt}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp "$(dirname "$good")/srch_settings.json" "$work/"
targets=${FLOORPLAN_TARGETS:-}
reference=${FLOORPLAN_REFERENCE:-}
check="python3 $root/flow/check_floorplan.py --settings $work/srch_settings.json --chains $chains${targets:+ --targets $targets}${reference:+ --order-of $reference}"

# BAD LAYOUTS
# north.def: rpt_valid moved to the north edge. flipped.def: u_sram_a0_s0_b1 turned to R0, so its
# pins face the other centre row.
python3 - "$good" "$work" <<'EOF'
import re
import sys

good, work = sys.argv[1], sys.argv[2]
text = open(good).read()
top = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1))
north, moved = re.subn(r"(- rpt_valid \+ NET rpt_valid .*?\+ (?:FIXED|PLACED) \( -?\d+ )-?\d+( \) )\w+",
                       lambda m: f"{m.group(1)}{top - 100}{m.group(2)}N", text, count=1, flags=re.S)
flipped, turned = re.subn(r"(- u_sram_a0_s0_b1[./]u_macro \S+ \+ FIXED \( -?\d+ -?\d+ \) )FS", r"\1N", text, count=1)
if moved != 1 or turned != 1:
    sys.exit(f"could not make the bad layouts from {good} (pin {moved}, macro {turned})")
open(f"{work}/north.def", "w").write(north)
open(f"{work}/flipped.def", "w").write(flipped)
EOF

# With a layout's own targets: wide.def and tall.def, the die 100 um wider or taller than its slot
# with the core unchanged; reference.def, the reference layout (revision A) held to these targets.
# With a reference: swapped.def, rpt_data[0] and rpt_data[1] in each other's places.
if [ -n "$targets" ]; then
    python3 - "$good" "$work" <<'EOF'
import re
import sys

good, work = sys.argv[1], sys.argv[2]
text = open(good).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
for name, dx, dy in (("wide", 100, 0), ("tall", 0, 100)):
    grown, count = re.subn(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                           lambda m: f"DIEAREA ( {m.group(1)} {m.group(2)} ) "
                                     f"( {int(m.group(3)) + dx * units} {int(m.group(4)) + dy * units} )",
                           text, count=1)
    if count != 1:
        sys.exit(f"could not grow the die of {good}")
    open(f"{work}/{name}.def", "w").write(grown)
EOF
fi
if [ -n "$reference" ]; then
    cp "$reference" "$work/reference.def"
    python3 - "$good" "$work" <<'EOF'
import re
import sys

good, work = sys.argv[1], sys.argv[2]
text = open(good).read()
places = {}
for name in ("rpt_data[0]", "rpt_data[1]"):
    escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
    match = re.search(rf"- (?:{re.escape(name)}|{escaped}) \+ NET .*?\+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \))", text, re.S)
    if not match:
        sys.exit(f"no pin {name} in {good}")
    places[name] = match
first, second = places["rpt_data[0]"], places["rpt_data[1]"]
spans = sorted([(first.span(1), second.group(1)), (second.span(1), first.group(1))], reverse=True)
for (start, end), place in spans:
    text = text[:start] + place + text[end:]
open(f"{work}/swapped.def", "w").write(text)
EOF
fi

# cut.def, unbalanced.def, first_stage.def and, on a routed DEF, hold.def: scan connections edited,
# with the flops chosen from the stitch's chain record
python3 "$root/tests/scan_faults.py" "$good" "$chains" "$work"

# EXPECTED MISSES
# Each fault must turn its own check from PASS on the good layout to FAIL, and fail the whole run.
misses=0
good_status=0
$check "$good" > "$work/good.log" || good_status=$?
if [ "$good_status" -ne 0 ]; then
    echo "MISS: the good layout $good gave exit $good_status"
    misses=$((misses + 1))
else
    echo "ok: $good passes with: $(tail -n 1 "$work/good.log")"
fi
expect() {
    layout=$1
    line=$2
    if ! grep -q "^PASS $line:" "$work/good.log"; then
        echo "MISS: '$line' does not pass on the good layout $good"
        misses=$((misses + 1))
        return
    fi
    status=0
    $check "$work/$layout" > "$work/$layout.log" || status=$?
    if [ "$status" -ne 1 ] || ! grep -q "^FAIL $line:" "$work/$layout.log"; then
        echo "MISS: $layout gave exit $status without 'FAIL $line'"
        misses=$((misses + 1))
        return
    fi
    echo "ok: $layout fails with: $(grep "^FAIL $line:" "$work/$layout.log")"
}
expect north.def "no north pins"
expect north.def "pin sides"
expect flipped.def "upper centre row orientation"
expect cut.def "scan chains continuous"
expect cut.def "scan flops on one chain each"
expect unbalanced.def "clk_core chains balanced"
expect first_stage.def "no chain ends on a first stage"
expect first_stage.def "synchronizer first stages"
if [ -n "$targets" ]; then
    expect wide.def "slot"
    expect tall.def "slot"
fi
if [ -n "$targets" ] && [ -n "$reference" ]; then
    expect reference.def "core size"
    expect reference.def "utilization"
    expect reference.def "slot"
fi
if [ -n "$reference" ]; then
    expect swapped.def "pin order"
fi
if [ -f "$work/hold.def" ]; then
    expect hold.def "scan chains continuous"
fi

if [ "$misses" -ne 0 ]; then
    echo "floorplan fault test: $misses misses"
    exit 1
fi
echo "floorplan fault test: passed"
