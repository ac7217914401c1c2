#!/usr/bin/env python3
"""Scale the calibrated SPEF to the slow (max RC) and fast (min RC) corners by the kit's spread."""
import os
import sys

CORNERS = (("slow", "max"), ("typ", "nom"), ("fast", "min"))


def sections(path):
    """Yield (section, fields) for every value line of the RC sections."""
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*D_NET") or line.startswith("*CONN"):
                section = None
            elif section and line[:1].isdigit():
                yield section, line.split()


def totals(path):
    cap = 0.0
    res = 0.0
    lines = 0
    for section, fields in sections(path):
        if len(fields) not in (3, 4):
            sys.exit(f"{path}: cannot read '{' '.join(fields)}'")
        value = float(fields[-1])
        if section == "cap":
            cap += value
        else:
            res += value
        lines += 1
    if not lines or cap <= 0.0 or res <= 0.0:
        sys.exit(f"{path}: no resistance or capacitance read")
    return cap, res


def scale(source, target, cap_factor, res_factor):
    section = None
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*D_NET"):
                section = None
                name, total = line.rsplit(None, 1)
                line = f"{name} {float(total) * cap_factor:.6g}\n"
            elif section and line[:1].isdigit():
                fields = line.split()
                factor = cap_factor if section == "cap" else res_factor
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)


def main():
    spread, out = sys.argv[1:3]
    figures = {rc: totals(os.path.join(spread, f"{rc}.spef")) for rc in ("max", "nom", "min")}
    calibrated = os.path.join(spread, "calibrated.spef")
    base_cap, base_res = totals(calibrated)
    nom_cap, nom_res = figures["nom"]
    for corner, rc in CORNERS:
        cap, res = figures[rc]
        cap_factor = cap / nom_cap
        res_factor = res / nom_res
        target = os.path.join(out, f"{corner}.spef")
        scale(calibrated, target, cap_factor, res_factor)
        print(f"{corner:5s} {rc} RC: capacitance x {cap_factor:.4f}, resistance x {res_factor:.4f} "
              f"of the calibrated extraction ({base_cap * cap_factor:.1f} of {base_cap:.1f} in SPEF units)")
    if not figures["min"][0] < figures["nom"][0] < figures["max"][0]:
        sys.exit("the kit's rules do not order min < nom < max in capacitance")


if __name__ == "__main__":
    main()
