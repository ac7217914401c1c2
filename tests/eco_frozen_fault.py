#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "flow", "eco_frozen.py")
CHECKS = ["macros", "outline", "pins", "power grid", "clock tree"]


# BAD LAYOUTS
# Each edit of the ECO's DEF must fail its own check of the frozen design, and no other.
def shift_first(text, pattern, label):
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"could not make the {label} case")
    value = int(match.group(2)) + 480
    return text[:match.start(2)] + str(value) + text[match.end(2):]


def moved_macro(text):
    return shift_first(text, r"^(\s*- u_sram_\S+ RM_IHPSG13\S+ \+ (?:FIXED|FIRM|PLACED) \( )(-?\d+)", "macro")


def moved_outline(text):
    return shift_first(text, r"^(DIEAREA \( -?\d+ -?\d+ \) \( )(-?\d+)", "outline")


def moved_pin(text):
    return shift_first(text, r"^(\s*- rpt_valid \+ NET rpt_valid[^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+)", "pin")


def moved_stripe(text):
    start = text.index("SPECIALNETS")
    match = re.search(r"(\+ SHAPE STRIPE \( )(-?\d+)", text[start:])
    if not match:
        sys.exit("could not make the grid case")
    position = start + match.start(2)
    end = start + match.end(2)
    return text[:position] + str(int(match.group(2)) + 480) + text[end:]


def moved_clock_buffer(text):
    return shift_first(text, r"^(\s*- clkbuf_leaf_\S+ sg13g2_buf_\d+ [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)", "clock buffer")


# An old flop leaves its leaf net for another leaf net.
def moved_flop_clock(text):
    nets = text.index("\nNETS ")
    leaves = list(re.finditer(r"^    - (clknet_leaf_\S+) ((?:\( \S+ \S+ \) ?)+)", text[nets:], re.M))
    first, second = leaves[0], leaves[1]
    flop = re.search(r"\( (\S+) CLK \)", first.group(2))
    if not flop or "eco_test" in flop.group(1):
        sys.exit("could not make the clock case")
    pin = flop.group(0)
    head = text[:nets]
    body = text[nets:]
    body = body[:first.start(2)] + first.group(2).replace(pin + " ", "", 1).replace(pin, "", 1) + body[first.end(2):]
    second = re.search(r"^    - " + re.escape(second.group(1)) + r" ", body, re.M)
    body = body[:second.end()] + pin + " " + body[second.end():]
    return head + body


CASES = [("macros", moved_macro), ("outline", moved_outline), ("pins", moved_pin), ("power grid", moved_stripe),
         ("clock tree", moved_clock_buffer), ("clock tree", moved_flop_clock)]


def run(start, changed):
    result = subprocess.run([sys.executable, CHECK, start, changed], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    start, changed = sys.argv[1], sys.argv[2]
    misses = 0
    status, output = run(start, changed)
    if status != 0:
        print(f"MISS: the ECO's own DEF does not pass (exit {status})\n{output}")
        sys.exit(1)
    print("good: passes")
    text = open(changed).read()
    with tempfile.TemporaryDirectory() as work:
        for check, make in CASES:
            path = os.path.join(work, f"{make.__name__}.def")
            with open(path, "w") as handle:
                handle.write(make(text))
            status, output = run(start, path)
            failed = [name for name in CHECKS if f"FAIL {name}:" in output]
            if status == 0 or failed != [check]:
                print(f"MISS: {make.__name__} gave exit {status}, failed {failed}, not [{check}]")
                misses += 1
            else:
                line = next(line for line in output.splitlines() if line.startswith(f"FAIL {check}"))
                print(f"{make.__name__}: failed as it must ({line})")
    if misses:
        print(f"frozen check fault test: {misses} misses")
        sys.exit(1)
    print("frozen check fault test: passed")


if __name__ == "__main__":
    main()
