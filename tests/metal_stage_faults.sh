#!/bin/sh
# Both own checks of the metal stage must fail on a bad copy of its result: the cell check on a DEF
# with one cell moved by a site, the masks check on a GDS with one box added on Metal5.
python=$1
start=$2
final=$3
work=$4
masks=$5
mkdir -p "$work"
failed=0

# CELLS
rename=$(sed -n 's/^flop: \([^ ]*\) as \([^ ]*\),.*/\1=\2/p' "$final/../stage/edit/edits.txt")
awk 'BEGIN { done = 0 }
	/^COMPONENTS / { inside = 1 }
	/^END COMPONENTS/ { inside = 0 }
	inside && !done && /\+ PLACED \( [0-9]+ [0-9]+ \)/ {
		match($0, /\+ PLACED \( [0-9]+/)
		x = substr($0, RSTART + 11, RLENGTH - 11) + 480
		sub(/\+ PLACED \( [0-9]+/, "+ PLACED ( " x)
		done = 1
	}
	{ print }' "$final/srch.def" > "$work/moved.def"
if cmp -s "$final/srch.def" "$work/moved.def"; then
	echo "MISS: no cell was moved in the bad DEF"
	failed=1
elif python3 flow/cells_unchanged.py "$start/srch.def" "$work/moved.def" --rename "$rename" > "$work/cells.log"; then
	echo "MISS: the cell check passed a DEF with a moved cell"
	failed=1
else
	echo "cell check: failed on a moved cell as it must ($(grep FAIL "$work/cells.log"))"
fi

# MASKS
"$python" - "$final/srch.gds" "$work/metal5.gds" <<'PY'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
layer = layout.layer(67, 0)
layout.top_cell().shapes(layer).insert(kdb.Box(0, 0, 2000, 2000))
layout.write(sys.argv[2])
PY
if "$python" flow/mask_count.py "$start/srch.gds" "$work/metal5.gds" --allow "$masks" > "$work/masks.log"; then
	echo "MISS: the masks check passed a GDS with a box on Metal5"
	failed=1
else
	echo "masks check: failed on a box on Metal5 as it must ($(grep FAIL "$work/masks.log"))"
fi
exit $failed
