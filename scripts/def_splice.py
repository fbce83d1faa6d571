#!/usr/bin/env python3
# Changed nets' new routes into the layout, for a metal-only ECO

import argparse
import sys


def fail(message):
    print(f"def_splice: FAIL {message}")
    sys.exit(1)


def nets_section(lines, path):
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        fail(f"no NETS section in {path}")
    entries = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = []
    if current:
        fail(f"a net entry in {path} does not end with ';'")
    return start, end, entries


def name_of(entry):
    words = entry[0].split()
    if len(words) < 2 or words[0] != "-":
        fail(f"cannot read a net entry: {entry[0].strip()}")
    return words[1]


def pins_of(entry):
    """Connections of an entry, as written before its first '+'."""
    text = " ".join(line.strip() for line in entry)
    head = text.split("+", 1)[0]
    return sorted(head.replace("(", " ( ").replace(")", " ) ").split()[2:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="the layout with the changed nets unrouted")
    parser.add_argument("routed", help="the scratch layout with the changed nets routed")
    parser.add_argument("nets", help="file with the changed nets, one a line")
    parser.add_argument("def_out")
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    with open(args.layout) as handle:
        layout = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()

    start, end, entries = nets_section(layout, args.layout)
    _, _, routed_entries = nets_section(routed, args.routed)
    new_routes = {name_of(entry): entry for entry in routed_entries}

    # Take each changed net's entry from the scratch layout
    spliced = 0
    out_entries = []
    for entry in entries:
        name = name_of(entry)
        if name in changed:
            if name not in new_routes:
                fail(f"net {name} is not in {args.routed}")
            new = new_routes[name]
            if pins_of(new) != pins_of(entry):
                fail(f"net {name} has other connections in {args.routed}")
            connections = len(pins_of(entry)) // 4
            if connections > 1 and not any("+ ROUTED" in line for line in new):
                fail(f"net {name} was not routed")
            out_entries.append(new)
            spliced += 1
        else:
            out_entries.append(entry)
    if spliced != len(changed):
        fail(f"{len(changed) - spliced} changed nets are not in {args.layout}")

    out = layout[:start + 1]
    for entry in out_entries:
        out.extend(entry)
    out.extend(layout[end:])
    with open(args.def_out, "w") as handle:
        handle.writelines(out)
    print(f"def_splice: {spliced} changed nets take their new routes, every other net keeps its own")


if __name__ == "__main__":
    main()
