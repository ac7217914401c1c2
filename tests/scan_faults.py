#!/usr/bin/env python3
import re
import sys

good, record, work = sys.argv[1:4]
text = open(good).read()

# NETS SECTION
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
head_line = text.index("\n", start + 1) + 1
statements = re.split(r"\n(?=\s*- )", text[head_line:end])
before, after = text[:head_line], text[end:]


def connections(statement):
    head = re.split(r"\s\+\s", statement, 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


net_of = {}
for index, statement in enumerate(statements):
    for pair in connections(statement):
        net_of[pair] = index

masters = dict(re.findall(r"^\s*- (\S+) (sg13g2_\w+)", text[:start], flags=re.M))


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def detach(edits, owner, pin):
    index = net_of[(owner, pin)]
    statement = edits.get(index, statements[index])
    edits[index] = statement.replace(f" ( {owner} {pin} )", "", 1)
    if edits[index] == statement:
        sys.exit(f"could not take {owner} {pin} off its net in {good}")


def attach(edits, index, owner, pin):
    statement = edits.get(index, statements[index])
    edits[index] = re.sub(r"^(\s*- \S+)", lambda match: f"{match.group(1)} ( {owner} {pin} )", statement, count=1)


def write(name, edits, head=None):
    body = "\n".join(edits.get(index, statement) for index, statement in enumerate(statements))
    with open(f"{work}/{name}", "w") as out:
        out.write(head or before)
        out.write(body)
        out.write(after)


# Chains from the stitch's record, in DEF spelling
chains = {}
for line in open(record):
    chain, _, flop = line.split()
    chains.setdefault(int(chain), []).append(escape(flop.replace("\\", "")))

for chain in (0, 1, 3):
    if len(chains.get(chain, [])) < 4:
        sys.exit(f"chain {chain} of {record} is too short to build the bad layouts")
    for flop in chains[chain]:
        if (flop, "SCD") not in net_of or (flop, "Q") not in net_of:
            sys.exit(f"{flop} of {record} has no SCD or Q connection in {good}")

# cut.def: a flop in the middle of chain 3 loses its scan data connection
flop = chains[3][len(chains[3]) // 2]
edits = {}
detach(edits, flop, "SCD")
write("cut.def", edits)
print(f"cut.def: {flop} SCD taken off its net (chain 3)")

# unbalanced.def: a flop of chain 1 moves into chain 0, which leaves 782 and 779 flops
position = len(chains[1]) // 2
previous, moved, following = chains[1][position - 1:position + 2]
host, guest = chains[0][len(chains[0]) // 2:len(chains[0]) // 2 + 2]
edits = {}
detach(edits, moved, "SCD")
detach(edits, following, "SCD")
attach(edits, net_of[(previous, "Q")], following, "SCD")
detach(edits, guest, "SCD")
attach(edits, net_of[(host, "Q")], moved, "SCD")
attach(edits, net_of[(moved, "Q")], guest, "SCD")
write("unbalanced.def", edits)
print(f"unbalanced.def: {moved} moved from chain 1 to chain 0 between {host} and {guest}")

# first_stage.def: the first stage of u_peer_core becomes a scan flop at the end of chain 0
# Synthesis names the flop after its register and cell type, so it is found by its prefix.
stages = sorted(name for name in masters if name.startswith("u_peer_core.first_stage$"))
stage = stages[0] if len(stages) == 1 else "u_peer_core.first_stage"
if masters.get(stage) != "sg13g2_dfrbpq_1" or ("u_scan_out_0", "A") not in net_of:
    sys.exit(f"{stage} or u_scan_out_0 not found as expected in {good}")
edits = {}
gate_net = net_of[("u_scan_out_0", "A")]
detach(edits, "u_scan_out_0", "A")
attach(edits, gate_net, stage, "SCD")
attach(edits, net_of[(stage, "Q")], "u_scan_out_0", "A")
swapped = before.replace(f"- {stage} sg13g2_dfrbpq_1 ", f"- {stage} sg13g2_sdfrbpq_1 ", 1)
if swapped == before:
    sys.exit(f"could not swap {stage} in {good}")
write("first_stage.def", edits, swapped)
print(f"first_stage.def: {stage} swapped to a scan flop after the last flop of chain 0")

# hold.def: a hold delay cell on a scan link loses its scan data load. Only a routed DEF has them.
held = [(owner, pin) for (owner, pin), index in net_of.items() if pin == "SCD"
        and any(masters.get(driver, "").startswith("sg13g2_dlygate") and driver_pin == "X"
                for driver, driver_pin in connections(statements[index]))]
if held:
    owner, _ = sorted(held)[0]
    edits = {}
    detach(edits, owner, "SCD")
    write("hold.def", edits)
    print(f"hold.def: {owner} SCD off the hold delay cell that drives it")
else:
    print("hold.def: not made, no hold delay cell drives a scan data pin in this DEF")
