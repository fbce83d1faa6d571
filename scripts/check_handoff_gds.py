# Hand-off GDS check

import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_handoff import SRAMS, TOP, WITHDRAWN, lef_macro  # noqa: E402
from pathlib import Path  # noqa: E402


def say(text):
    print(f"check_handoff_gds: {text}", flush=True)


def layer_map(technology):
    """Metal layer and datatype of each LEF layer's drawing, pins and labels."""
    text = Path(technology).read_text()
    lefdef = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not lefdef:
        raise ValueError(f"{technology} has no LEF/DEF layer map")
    found = {}
    for name, layer, datatype in re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", lefdef.group(1)):
        found[name] = (int(layer), int(datatype))
    return found


def main():
    views = Path(folder)
    failures = []
    macro = lef_macro(views / f"{TOP}.lef")
    mapping = layer_map(os.path.join(platform, "KLayout", "asap7.lyt"))

    # Read the layout
    layout = db.Layout()
    layout.read(str(views / f"{TOP}.gds"))
    tops = layout.top_cells()
    say(f"{TOP}.gds: database unit {layout.dbu} um, top cells {' '.join(cell.name for cell in tops)}")
    if len(tops) != 1:
        failures.append(f"the GDS has {len(tops)} top cells, not one")
    top = tops[0]
    if top.name != macro["name"]:
        failures.append(f"the GDS top cell is {top.name}, not the abstract's {macro['name']}")

    # Compare the outline with the abstract's SIZE, in database units
    width, height = (round(value / layout.dbu) for value in macro["size"])
    box = top.bbox()
    say(f"top cell spans ({box.left}, {box.bottom}) to ({box.right}, {box.top}), abstract {width} x {height} units")
    if (box.left, box.bottom, box.right, box.top) != (0, 0, width, height):
        failures.append(f"the GDS top cell spans {top.dbbox()}, not the abstract's 0 0 {macro['size'][0]} "
                        f"{macro['size'][1]}")
    outline_layer = layout.find_layer(*mapping["DIEAREA"])
    outline = db.Box()
    if outline_layer is not None:
        for shape in top.shapes(outline_layer).each():
            outline += shape.bbox()
    if outline != db.Box(0, 0, width, height):
        failures.append(f"the GDS outline on {mapping['DIEAREA']} is {outline}, not 0 0 {width} {height}")
    else:
        say(f"outline on layer {mapping['DIEAREA'][0]}/{mapping['DIEAREA'][1]} equals the abstract's SIZE")

    # Compare the labels on pin layers with the abstract's pins
    labels = {}
    metals = sorted({name.split(".")[0] for name in mapping if name.endswith(".LABEL") and name.startswith("M")})
    for metal in metals:
        for purpose in (".LABEL", ".PIN"):
            index = layout.find_layer(*mapping[metal + purpose])
            if index is None:
                continue
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.setdefault(shape.text.string, []).append((metal, shape.text.x, shape.text.y))
    pins = macro["pins"]
    missing = sorted(set(pins) - set(labels))
    extra = sorted(set(labels) - set(pins))
    say(f"{sum(len(found) for found in labels.values())} labels on pin layers name {len(labels)} nets, "
        f"the abstract has {len(pins)} pins")
    if missing:
        failures.append(f"the GDS has no label for {len(missing)} pins, first {missing[:5]}")
    if extra:
        failures.append(f"the GDS labels {len(extra)} nets that are no pins, first {extra[:5]}")

    # Check that each label sits on a shape of its pin, on the pin's metal
    astray = []
    for name in sorted(set(pins) & set(labels)):
        shapes = [(layer, db.Box(*(round(value / layout.dbu) for value in rect))) for layer, rect in pins[name]["rects"]]
        for metal, x, y in labels[name]:
            if not any(layer == metal and shape.contains(db.Point(x, y)) for layer, shape in shapes):
                astray.append(f"{name} on {metal} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f})")
    if astray:
        failures.append(f"{len(astray)} labels lie on no shape of their pin, first {astray[:3]}")

    # Count the SRAMs in the layout
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("fakeram"):
            counts[name] = counts.get(name, 0) + instance.size()
    nested = sorted({layout.cell(child).name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
                     for child in cell.each_child_cell() if layout.cell(child).name.startswith("fakeram")})
    say(f"SRAMs in the top cell: {', '.join(f'{count} {name}' for name, count in sorted(counts.items())) or 'none'}")
    if nested:
        failures.append(f"the GDS holds SRAM cells {nested} below the top cell")
    if layout.has_cell(WITHDRAWN):
        failures.append(f"the GDS holds the withdrawn {WITHDRAWN}")
    for name, count in SRAMS.items():
        if counts.get(name, 0) != count:
            failures.append(f"the GDS places {counts.get(name, 0)} {name}, not {count}")
    if sum(counts.values()) != sum(SRAMS.values()):
        failures.append(f"the GDS places {sum(counts.values())} SRAMs, not {sum(SRAMS.values())}")

    for failure in failures:
        say(f"FAIL, {failure}")
    say("PASS" if not failures else f"{len(failures)} failures")
    return 1 if failures else 0


try:
    status = main()
except (OSError, ValueError, KeyError, RuntimeError) as error:
    say(f"FAIL, could not check the GDS: {error!r}")
    status = 1
sys.exit(status)
