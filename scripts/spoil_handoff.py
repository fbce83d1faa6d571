#!/usr/bin/env python3
"""Spoiled copies of the hand-off views, for the checks' own tests."""

import argparse
import re
import struct
import sys
from pathlib import Path

TOP = "issue_engine"


def replace_once(text, pattern, replacement, flags=0):
    spoiled, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise ValueError(f"nothing matches {pattern!r}")
    return spoiled


def pin_block(name):
    return rf"(  PIN {re.escape(name)}\n.*?  END {re.escape(name)}\n)"


def lef_edge(text):
    block = re.search(pin_block("dp_action_valid"), text, re.S).group(1)
    left, bottom, right, top = (float(value) for value in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", block).groups())
    moved = re.sub(r"RECT\s+\S+ \S+ \S+ \S+", f"RECT  0 {bottom:g} {right - left:g} {top:g}", block)
    return text.replace(block, moved)


def lef_layer(text):
    block = re.search(pin_block("ahb_haddr[0]"), text, re.S).group(1)
    return text.replace(block, replace_once(block, r"LAYER M6 ;", "LAYER M5 ;"))


def lef_size(text):
    return replace_once(text, r"SIZE (\S+) BY", lambda found: f"SIZE {float(found.group(1)) - 0.054:.3f} BY")


def lef_covered(text):
    return replace_once(text, r"(    LAYER M4 ;\n)(?:     RECT [^\n]*\n)+", r"\1     RECT  0 0 175.986 261.36 ;\n")


def lib_related(text):
    block = re.search(r'(    pin\("mx_frame_start"\) \{\n.*?\n    \}\n)', text, re.S).group(1)
    return text.replace(block, replace_once(block, r'        related_pin : "core_clk";\n', ""))


def lib_setup(text):
    block = re.search(r'(    pin\("mx_frame_start"\) \{\n.*?\n    \}\n)', text, re.S).group(1)
    arcs = block.split("timing()")
    for number, arc in enumerate(arcs):
        if "timing_type : setup_rising" in arc:
            arcs[number] = re.sub(r'values\(([^;]*)\);',
                                  lambda found: "values(" + re.sub(r"-?\d+(?:\.\d+)?",
                                                                    lambda value: f"{float(value.group(0)) + 500:g}",
                                                                    found.group(1)) + ");",
                                  arc, flags=re.S)
    return text.replace(block, "timing()".join(arcs))


def lib_arc_moved(text):
    """Move mx_frame_start's hold arc at the fast corner 400 ps later, past the port-arc tolerance."""
    block = re.search(r'(    pin\("mx_frame_start"\) \{\n.*?\n    \}\n)', text, re.S).group(1)
    arcs = block.split("timing()")
    for number, arc in enumerate(arcs):
        if "timing_type : hold_rising" in arc:
            arcs[number] = re.sub(r'values\(([^;]*)\);',
                                  lambda found: "values(" + re.sub(r"-?\d+(?:\.\d+)?",
                                                                    lambda value: f"{float(value.group(0)) + 400:g}",
                                                                    found.group(1)) + ");",
                                  arc, flags=re.S)
    return text.replace(block, "timing()".join(arcs))


def netlist_withdrawn(text):
    return replace_once(text, r"^ fakeram7_64x256 (\\u_desc_store\.g_copy\[1\])", r" fakeram7_256x256 \1", re.M)


def netlist_nine(text):
    return replace_once(text, r"^ fakeram_256x128 \\u_action_store\.g_bank\[1\]\.g_slice\[3\]\.u_sram\.u_macro .*?\);\n",
                        "", re.M | re.S)


def gds_records(data, start):
    """Offset, type and length of each record from start on."""
    at = start
    while at < len(data):
        length, kind = struct.unpack_from(">HH", data, at)
        if length < 4:
            raise ValueError(f"bad GDS record at {at}")
        yield at, kind >> 8, length
        at += length


def gds_name(text):
    return text.encode() + (b"\0" if len(text) % 2 else b"")


def gds_top(data):
    old = gds_name(TOP)
    record = struct.pack(">HH", 4 + len(old), 0x0606) + old
    if data.count(record) != 1:
        raise ValueError(f"the GDS has {data.count(record)} structures named {TOP}")
    return data.replace(record, struct.pack(">HH", 4 + len(old), 0x0606) + gds_name(TOP[:-1] + "2"))


def gds_label(data):
    name = gds_name("dp_action_valid")
    string = struct.pack(">HH", 4 + len(name), 0x1906) + name
    at = data.find(string)
    if at < 0 or data.find(string, at + 1) >= 0:
        raise ValueError("the GDS has no single label dp_action_valid")

    # Walk from the element's TEXT record through to its ENDEL
    start = data.rfind(struct.pack(">HH", 4, 0x0C00), 0, at)
    records = list(zip(range(12), gds_records(data, start)))
    kinds = [kind for _, (_, kind, _) in records]
    if 0x19 not in kinds or 0x11 not in kinds:
        raise ValueError("the label's element does not parse")
    end_at, _, end_length = records[kinds.index(0x11)][1]
    return data[:start] + data[end_at + end_length:]


CASES = {
    "lef_edge": (f"{TOP}.lef", lef_edge, r"pin dp_action_valid is on the west edge, not the east edge"),
    "lef_layer": (f"{TOP}.lef", lef_layer, r"pin ahb_haddr\[0\] is on M5, not M4 or M6"),
    "lef_size": (f"{TOP}.lef", lef_size, r"SIZE 175\.932 BY 261\.36 is not the die"),
    "lef_covered": (f"{TOP}.lef", lef_covered, r"pin shapes on M4 lie under the obstruction"),
    "gds_top": (f"{TOP}.gds", gds_top, r"the GDS top cell is issue_engin2, not the abstract's issue_engine"),
    "gds_label": (f"{TOP}.gds", gds_label, r"the GDS has no label for 1 pins, first \['dp_action_valid'\]"),
    "lib_related": (f"{TOP}_SS.lib", lib_related, r"a hold_rising arc of mx_frame_start has no related pin"),
    "lib_setup": (f"{TOP}_SS.lib", lib_setup, r"mx_frame_start misses its 611 ps budget"),
    "lib_arc_moved": (f"{TOP}_FF.lib", lib_arc_moved, r"arcs moved by more than .* \(FF hold_rising of mx_frame_start\)"),
    "netlist_withdrawn": (f"{TOP}.v", netlist_withdrawn, r"the netlist instantiates 1 fakeram7_256x256"),
    "netlist_nine": (f"{TOP}.v", netlist_nine, r"the netlist has 9 SRAMs, not 10"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("source", help="folder of the real views")
    parser.add_argument("out", help="folder for the spoiled copy, links to the other views")
    args = parser.parse_args()
    source, out = Path(args.source), Path(args.out)
    name, spoil, expected = CASES[args.case]

    # Link every view but the one to spoil
    out.mkdir(parents=True, exist_ok=True)
    for view in source.iterdir():
        target = out / view.name
        if target.is_symlink() or target.exists():
            target.unlink()
        if view.name != name:
            target.symlink_to(view.resolve())

    # Write the spoiled view and the failure that the check must give
    if name.endswith(".gds"):
        (out / name).write_bytes(spoil((source / name).read_bytes()))
    else:
        (out / name).write_text(spoil((source / name).read_text()))
    (out.parent / f"{args.case}.expected").write_text(expected + "\n")
    print(f"spoil_handoff: {args.case}, spoiled {name} in {out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
