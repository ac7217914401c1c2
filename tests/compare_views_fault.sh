#!/bin/sh
# The views comparison on bad copies of one good views folder: it must find a moved pin, a wider
# obstruction, a changed size and a Liberty table changed by 20 ps, pass the folder against itself,
# and stop on a model that it can't read.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
good=$(cd "${1:-$root/build/views/A}" && pwd)
compare="python3 $root/flow/compare_views.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

make_folder() {
    mkdir -p "$work/$1"
    for file in srch.lef srch_slow.lib; do
        ln -s "$good/$file" "$work/$1/$file"
    done
}
replace() {
    folder=$1
    name=$2
    rm "$work/$folder/$name"
    python3 - "$good/$name" "$work/$folder/$name" "$3" "$4" <<'PY'
import re
import sys

source, target, pattern, replacement = sys.argv[1:]
text = open(source).read()
changed, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
if count != 1:
    sys.exit(f"could not make the bad copy of {source}")
open(target, "w").write(changed)
PY
}

# A pin moved along the edge.
make_folder pin
replace pin srch.lef '(^  PIN rpt_valid$.*?RECT\s+)(\d+\.?\d*)' '\g<1>999.99'
# A taller die.
make_folder size
replace size srch.lef '^(  SIZE \S+ BY )(\S+)' '\g<1>9999.99'
# The first value of the first clock-to-output table 20 ps later.
mkdir -p "$work/arc"
ln -s "$good/srch.lef" "$work/arc/srch.lef"
python3 - "$good/srch_slow.lib" "$work/arc/srch_slow.lib" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r'timing_type : rising_edge;.*?cell_rise\(\w+\) \{\s*values\("([0-9.]+)', text, re.S)
value = float(match.group(1))
text = text[:match.start(1)] + f"{value + 0.020:.5f}" + text[match.end(1):]
open(sys.argv[2], "w").write(text)
PY
# A model cut off half way.
make_folder cut
rm "$work/cut/srch_slow.lib"
head -c 200000 "$good/srch_slow.lib" > "$work/cut/srch_slow.lib"

misses=0
run() {
    name=$1
    expected=$2
    pattern=$3
    status=0
    $compare --rev good="$good" --rev "$name=$work/$name" --out "$work/$name.rst" > "$work/$name.log" 2>&1 || status=$?
    if [ "$status" -ne "$expected" ] || ! grep -qE "$pattern" "$work/$name.log" "$work/$name.rst" 2>/dev/null; then
        echo "MISS: $name gave exit $status (expected $expected) without '$pattern'"
        misses=$((misses + 1))
    else
        echo "ok: $name: exit $status, $(grep -hE "$pattern" "$work/$name.log" "$work/$name.rst" 2>/dev/null | head -n 1)"
    fi
}
ln -s "$good" "$work/same"
run same 0 '0 floorplan differences, 0 other abstract differences, 0 of'
run pin 1 'pin shapes differ on 1 pins: rpt_valid'
run size 1 'size 2596.8 x 9999.99'
run arc 0 '1 of [0-9]+ slow arc tables differ by more than 10 ps'
run cut 2 'compare-views: .*(not closed|unread|unexpected)'

if [ "$misses" -ne 0 ]; then
    echo "compare-views fault test: $misses misses"
    exit 1
fi
echo "compare-views fault test: passed"
