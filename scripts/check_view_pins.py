import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

# LEF and DEF give microns to the nanometre and GDS to a quarter of it, so a pin that is the same
# in all three matches within half a nanometre, and anything larger is a fault.
TOLERANCE_UM = 0.0005
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    failures += not ok


def rect(x1, y1, x2, y2):
    return (round(min(x1, x2), 4), round(min(y1, y2), 4), round(max(x1, x2), 4), round(max(y1, y2), 4))


def same(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def unmatched(shapes, others):
    """The (layer, rect) entries of shapes that no entry of others matches."""
    left = list(others)
    missing = []
    for layer, box in shapes:
        found = next((index for index, (other_layer, other) in enumerate(left)
                      if other_layer == layer and same(box, other)), None)
        if found is None:
            missing.append((layer, box))
        else:
            left.pop(found)
    return missing


# LEF
def read_lef(path, top):
    """{pin: {"direction", "use", "shapes"}}, the macro's size and its obstruction layers."""
    text = open(path).read()
    body = re.search(rf"^\s*MACRO {re.escape(top)}\s*$(.*?)^\s*END {re.escape(top)}\s*$", text, re.M | re.S)
    if not body:
        raise SystemExit(f"FAIL lef: no MACRO {top} in {path}")
    body = body[1]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN ([-\d.]+) ([-\d.]+) ;", body, re.M)
    if not size:
        raise SystemExit(f"FAIL lef: no SIZE in {path}")
    dx, dy = (float(origin[1]), float(origin[2])) if origin else (0.0, 0.0)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                shapes.append((layer, rect(x1 + dx, y1 + dy, x2 + dx, y2 + dy)))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise SystemExit(f"FAIL lef: pin {name} has a {words[0]}, which this check does not read")
        pins[name] = {"direction": direction[1] if direction else None, "use": use[1] if use else "SIGNAL",
                      "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = set(re.findall(r"LAYER (\S+) ;", obstruction[1])) if obstruction else set()
    return pins, (float(size[1]), float(size[2])), blocked


# DEF
def read_def(path):
    """{pin: {"direction", "use", "shapes"}} from the PINS section, and the die's size, in microns."""
    units = 1000.0
    die = None
    section = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = ((max(numbers[0::2]) - min(numbers[0::2])) / units, (max(numbers[1::2]) - min(numbers[1::2])) / units)
            elif line.startswith("PINS "):
                for line in lines:
                    if line.startswith("END PINS"):
                        break
                    section.append(line)
                break
    if die is None or not section:
        raise SystemExit(f"FAIL def: no DIEAREA or PINS in {path}")
    pins = {}
    for statement in " ".join(section).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise SystemExit(f"FAIL def: unread text in PINS: {statement.strip()[:80]}")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = [[]]
        placements = [None]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] == "PORT":
                if ports[-1] or placements[-1]:
                    ports.append([])
                    placements.append(None)
                index += 2
            elif word == "+" and words[index + 1] == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] != "(":
                    index += 1
                x1, y1, x2, y2 = (float(words[index + offset]) for offset in (1, 2, 5, 6))
                ports[-1].append((layer, (x1, y1, x2, y2)))
                index += 8
            elif word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                placements[-1] = (float(words[index + 3]), float(words[index + 4]), words[index + 6])
                index += 7
            elif word == "+" and words[index + 1] == "DIRECTION":
                pin["direction"] = words[index + 2]
                index += 3
            elif word == "+" and words[index + 1] == "USE":
                pin["use"] = words[index + 2]
                index += 3
            elif word == "+" and words[index + 1] in ("NET", "SPECIAL"):
                index += 3 if words[index + 1] == "NET" else 2
            elif word == "+" and words[index + 1] in ("POLYGON", "VIA"):
                raise SystemExit(f"FAIL def: pin {name} has a {words[index + 1]}, which this check does not read")
            else:
                raise SystemExit(f"FAIL def: unread word {word} {words[index + 1] if index + 1 < len(words) else ''} in pin {name}")
        for shapes, placement in zip(ports, placements):
            if shapes and placement is None:
                raise SystemExit(f"FAIL def: pin {name} has a port that is not placed")
            for layer, (x1, y1, x2, y2) in shapes:
                x, y, orientation = placement
                turn = ORIENTATIONS[orientation]
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                pin["shapes"].append((layer, rect((x + ax) / units, (y + ay) / units, (x + bx) / units, (y + by) / units)))
        pins[name] = pin
    return pins, die


# GDS
def read_gds(path, top, technology):
    """{pin: shapes} for the labelled pin shapes of the top cell, {layer: shapes} of the unlabelled
    ones, {label: layers}, and the metal layers drawn anywhere in the hierarchy."""
    mapping = open(technology).read()
    drawn_map, pin_map, label_map = {}, {}, {}
    for name, purpose, layer, kind in re.findall(r"'(\w+)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", mapping):
        {"": drawn_map, ".PIN": pin_map, ".LABEL": label_map}[purpose][name] = (int(layer), int(kind))
    if not pin_map or not label_map:
        raise SystemExit(f"FAIL gds: no pin or label layers in the layer map of {technology}")
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"FAIL gds: no cell {top} in {path}")
    scale = layout.dbu
    named = defaultdict(list)
    unnamed = defaultdict(list)
    labels = defaultdict(set)
    for metal, (number, kind) in pin_map.items():
        if metal not in label_map:
            continue
        pin_index = layout.find_layer(number, kind)
        label_index = layout.find_layer(*label_map[metal])
        boxes = []
        if pin_index is not None:
            for shape in cell.shapes(pin_index).each():
                box = shape.bbox()
                if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
                    raise SystemExit(f"FAIL gds: a pin shape on {metal} is not a rectangle")
                boxes.append([box, None])
        if label_index is not None:
            for shape in cell.shapes(label_index).each():
                if not shape.is_text():
                    continue
                point = db.Point(shape.text.x, shape.text.y)
                holder = next((entry for entry in boxes if entry[0].contains(point)), None)
                labels[shape.text.string].add(metal)
                if holder is not None and holder[1] is None:
                    holder[1] = shape.text.string
        for box, name in boxes:
            entry = (metal, rect(box.left * scale, box.bottom * scale, box.right * scale, box.top * scale))
            (named[name] if name else unnamed[metal]).append(entry)
    drawn = set()
    for metal, (number, kind) in drawn_map.items():
        index = layout.find_layer(number, kind)
        if re.fullmatch(r"M\d+", metal) and index is not None and not cell.begin_shapes_rec(index).at_end():
            drawn.add(metal)
    return named, unnamed, labels, drawn


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology with the GDS layer map")
    parser.add_argument("--supply-layers", required=True, help="layers of the supply pins, such as 'M8 M9'")
    options = parser.parse_args()
    supply_layers = set(options.supply_layers.split())

    lef_pins, size, blocked = read_lef(options.lef, options.top)
    def_pins, die = read_def(options.def_file)
    gds_named, gds_unnamed, gds_labels, drawn = read_gds(options.gds, options.top, options.tech)
    print(f"pins of {options.top}: LEF {len(lef_pins)}, DEF {len(def_pins)}, GDS {len(gds_named)} labelled")

    # OUTLINE AND BLOCKAGE
    verdict("size", same(size, die), f"LEF {size[0]} x {size[1]} um, DEF die {die[0]} x {die[1]} um")
    verdict("blockage", drawn <= blocked,
            f"metal layers drawn in the GDS {sorted(drawn)}, blocked in the LEF {sorted(layer for layer in blocked if re.fullmatch(r'M[0-9]+', layer))}")

    # NAMES AND DIRECTIONS
    only_lef = sorted(set(lef_pins) - set(def_pins))
    only_def = sorted(set(def_pins) - set(lef_pins))
    verdict("names", not only_lef and not only_def, f"{len(only_lef)} pins only in the LEF {only_lef[:5]}, "
            f"{len(only_def)} only in the DEF {only_def[:5]}")
    common = sorted(set(lef_pins) & set(def_pins))
    turned = [name for name in common if lef_pins[name]["direction"] != def_pins[name]["direction"]
              or lef_pins[name]["use"] != def_pins[name]["use"]]
    verdict("directions", not turned, f"{len(turned)} pins differ in direction or use {turned[:5]}")

    # SIGNAL PINS
    signals = [name for name in common if def_pins[name]["use"] not in ("POWER", "GROUND")]
    faults = []
    for name in signals:
        lef_shapes, def_shapes, gds_shapes = lef_pins[name]["shapes"], def_pins[name]["shapes"], gds_named.get(name, [])
        if not lef_shapes:
            faults.append(f"{name} has no shape in the LEF")
        for where, first, second in (("DEF", lef_shapes, def_shapes), ("GDS", lef_shapes, gds_shapes)):
            for layer, box in unmatched(first, second):
                faults.append(f"{name} {layer} {box} of the LEF not in the {where}")
            for layer, box in unmatched(second, first):
                faults.append(f"{name} {layer} {box} of the {where} not in the LEF")
    layers = defaultdict(int)
    for name in signals:
        for layer, _ in lef_pins[name]["shapes"]:
            layers[layer] += 1
    verdict("signal pins", not faults and len(signals) > 0,
            f"{len(signals)} pins, shapes by layer {dict(sorted(layers.items()))}, {len(faults)} faults")
    for fault in faults[:20]:
        print(f"  {fault}")

    # SUPPLY PINS
    supplies = [name for name in common if def_pins[name]["use"] in ("POWER", "GROUND")]
    verdict("supply names", {def_pins[name]["use"] for name in supplies} == {"POWER", "GROUND"},
            f"supply pins {supplies}")
    gds_supply = [entry for entries in gds_unnamed.values() for entry in entries]
    gds_supply += [entry for name in supplies for entry in gds_named.get(name, [])]
    for name in supplies:
        lef_shapes = lef_pins[name]["shapes"]
        def_shapes = [entry for entry in def_pins[name]["shapes"] if entry[0] in supply_layers]
        off_layers = len(def_pins[name]["shapes"]) - len(def_shapes)
        lef_layers = {layer for layer, _ in lef_shapes}
        verdict(f"supply {name} layers", lef_layers == supply_layers,
                f"LEF shapes on {sorted(lef_layers)}, expected {sorted(supply_layers)}; "
                f"{off_layers} DEF shapes on other layers left out by design")
        missing_def = unmatched(lef_shapes, def_shapes)
        extra_def = unmatched(def_shapes, lef_shapes)
        missing_gds = unmatched(lef_shapes, gds_supply)
        labelled = supply_layers <= gds_labels.get(name, set())
        verdict(f"supply {name} shapes", not missing_def and not extra_def and not missing_gds and labelled,
                f"{len(lef_shapes)} LEF shapes, {len(missing_def)} not in the DEF, {len(extra_def)} DEF shapes not in "
                f"the LEF, {len(missing_gds)} not among the GDS pin shapes, GDS labels on {sorted(gds_labels.get(name, set()))}")
        for layer, box in (missing_def + extra_def + missing_gds)[:5]:
            print(f"  {name} {layer} {box}")

    print(f"VIEW PINS CHECK {'FAIL' if failures else 'PASS'}: {options.top}, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
