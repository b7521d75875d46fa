#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def statements(text):
    # a netlist from the layout has one statement per ';', and endmodule stands alone
    start = 0
    for match in re.finditer(r";|\bendmodule\b", text):
        end = match.end()
        yield text[start:end]
        start = end
    yield text[start:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--remove-master", action="append", default=[])
    parser.add_argument("--remove-instance", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    kept = []
    counts = {"ports": 0, "instances": 0, "assigns": 0}
    for statement in statements(text):
        body = "\n".join(line for line in statement.strip().splitlines() if not line.lstrip().startswith("//"))
        words = body.split()

        if body.startswith("module "):
            for port in args.remove_port:
                body, found = re.subn(r",\s*" + re.escape(port) + r"(?=\s*\))|(?<=\()\s*" + re.escape(port) + r"\s*,", "", body)
                counts["ports"] += found
            kept.append(body)
            continue

        if words and words[0] in ("input", "output", "inout"):
            if words[-1].rstrip(";") in args.remove_port:
                continue

        if words and words[0] == "assign":
            target = re.match(r"assign\s+(\\\S+|[A-Za-z_][\w$]*)", body).group(1)
            if target in args.remove_port:
                counts["assigns"] += 1
                continue

        if len(words) >= 2 and words[0] not in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
            master, instance = words[0], words[1]
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.remove_master) or \
               any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.remove_instance):
                counts["instances"] += 1
                continue

        kept.append(body)

    missing = [port for port in args.remove_port if not re.search(r"\b(output|input|inout)\b[^;]*\b" + re.escape(port) + r"\s*;", text)]
    if missing or counts["ports"] != len(args.remove_port):
        sys.exit(f"netlist copy: ports not found in {args.netlist}: {' '.join(args.remove_port)}")

    with open(args.output, "w") as target:
        target.write("\n".join(kept) + "\n")
    print(f"netlist copy: {counts['ports']} ports, {counts['assigns']} assigns and {counts['instances']} instances removed")


if __name__ == "__main__":
    main()
