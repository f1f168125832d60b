# Runs under openroad -python, which provides odb. A DEF is read with the kit's technology LEF.

import argparse
import os
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
DATABASE = ROOT / "build/flow/tbe/results/ihp-sg13g2/tbe/base/2_floorplan.odb"
RAILS = ("VDD", "VDD_SW", "VSS")
LAYER = "TopMetal1"
PLACES = ("centre", "south-west", "south-east", "north-west", "north-east")


class TapError(Exception):
    pass


def load(path):
    if not Path(path).is_file():
        raise TapError(f"missing database {path}")
    db = odb.dbDatabase.create()
    if str(path).endswith(".def"):
        tech = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
        odb.read_lef(db, str(tech))
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise TapError(f"no block in {path}")
    return db.getChip().getBlock()


# Block pins count as the net's wires, as in sign-off. The top carries VDD_SW
# only as the pins that repeat the partition's straps.
def straps(block, name):
    net = block.findNet(name)
    if net is None:
        raise TapError(f"no net {name}")
    boxes = set()
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == LAYER:
                boxes.add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == LAYER:
                    boxes.add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        raise TapError(f"{name} has no {LAYER} wire")
    return sorted(boxes)


def distance(x, y, box):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return dx * dx + dy * dy


# The centre and the centres of the quadrants of the extent of the net's
# straps, each moved onto the centre line of the nearest strap and kept half
# a width inside its ends.
def taps(boxes):
    left = min(box[0] for box in boxes)
    low = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    high = max(box[3] for box in boxes)
    width = right - left
    height = high - low
    targets = [(left + width // 2, low + height // 2),
               (left + width // 4, low + height // 4), (right - width // 4, low + height // 4),
               (left + width // 4, high - height // 4), (right - width // 4, high - height // 4)]
    points = []
    for x, y in targets:
        box = min(boxes, key=lambda box: (distance(x, y, box), box))
        half = min(box[2] - box[0], box[3] - box[1]) // 2
        if box[3] - box[1] >= box[2] - box[0]:
            points.append(((box[0] + box[2]) // 2, min(max(y, box[1] + half), box[3] - half)))
        else:
            points.append((min(max(x, box[0] + half), box[2] - half), (box[1] + box[3]) // 2))
    return points


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# every point on a strap of its own net, five distinct points a rail
def check(block, sources):
    units = block.getDbUnitsPerMicron()
    errors = []
    for name in RAILS:
        points = sources.get(name, [])
        boxes = straps(block, name)
        seen = set()
        for point in points:
            layer, x, y = point[0], round(point[1] * units), round(point[2] * units)
            if layer != LAYER or not any(inside(x, y, box) for box in boxes):
                errors.append(f"{name} {point} lies on no {LAYER} wire of {name}")
            seen.add((layer, x, y))
        if len(seen) != len(PLACES):
            errors.append(f"{name} has {len(seen)} distinct points, expected {len(PLACES)}")
    if errors:
        raise TapError("; ".join(errors))


def generate(block):
    units = block.getDbUnitsPerMicron()
    sources = {}
    for name in RAILS:
        sources[name] = [[LAYER, x / units, y / units] for x, y in taps(straps(block, name))]
    check(block, sources)
    lines = ["# generated from the top's floorplan by scripts/power_taps.py (make power-taps)",
             "[power]"]
    for name in RAILS:
        lines.append(f"sources.{name} = [")
        for (layer, x, y), place in zip(sources[name], PLACES):
            lines.append(f'    ["{layer}", {x}, {y}],  # {place}')
        lines.append("]")
    return "\n".join(lines) + "\n"


def run(args):
    try:
        block = load(args.db)
        if args.check:
            with open(args.check, "rb") as stream:
                check(block, tomllib.load(stream).get("power", {}).get("sources", {}))
            print(f"TAPS {args.check} on the wires of {', '.join(RAILS)}")
        else:
            text = generate(block)
            if args.out:
                Path(args.out).write_text(text)
                print(f"TAPS wrote {args.out}")
            else:
                print(text, end="")
    except (TapError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"TAPS error {error}")
        print("TAPS FAIL")
        return 1
    print("TAPS PASS")
    return 0


# The good floorplan must give taps that pass. Every other floorplan must be
# refused, and every hand-written set of taps must fail on the good floorplan.
def selftest(args):
    cases = Path(args.selftest)
    good = cases / "power_taps_good.def"
    runs = [("good", argparse.Namespace(db=str(good), check=None, out=None), 0)]
    runs += [(path.name, argparse.Namespace(db=str(path), check=None, out=None), 1)
             for path in sorted(cases.glob("power_taps_*.def")) if path != good]
    runs += [(path.name, argparse.Namespace(db=str(good), check=str(path), out=None), 1)
             for path in sorted(cases.glob("power_taps_*.toml"))]
    passed = len(runs) > 2
    for name, case, expected in runs:
        result = run(case)
        ok = (result != 0) == bool(expected)
        print(f"TAPS selftest {name} {'rejected' if result else 'accepted'} {'PASS' if ok else 'FAIL'}")
        passed &= ok
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default=str(DATABASE), help="the top's floorplan database after the grid, or a DEF")
    parser.add_argument("--out", help="file for the [power] table; standard output without it")
    parser.add_argument("--check", help="a configuration whose power.sources are checked against --db")
    parser.add_argument("--selftest", help="folder of hand-written cases, see selftest()")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
