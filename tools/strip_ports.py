#!/usr/bin/env python3
import re
import sys


def strip(text, top, ports):
    header = re.compile(r"(module\s+%s\s*\()(.*?)(\)\s*;)" % re.escape(top), re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"no module {top}")
    names = [name.strip() for name in found.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"no port {' '.join(missing)} on {top}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:found.start(2)] + kept + text[found.end(2):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: strip_ports.py IN OUT TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, ports))


if __name__ == "__main__":
    main()
