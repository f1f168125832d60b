#!/usr/bin/env python3
"""Probe: a wire of the level above on each input pin of a hardened block's GDS.

The strict antenna check of a block's own GDS sees no wire beyond its pins, so
a gate inside that the level above would reach with no diode joined stays
hidden until the top is checked. This writes a copy of the GDS with a straight
wire on each input pin's own layer, 0.2 um wide and LENGTH um long, running out
from the die edge; scripts/check_antenna.py on the copy then shows such gates.
The pin list comes from scripts/pin_wires.tcl.

    python3 scripts/pin_wires.py BLOCK.gds PINS.txt OUT.gds LENGTH
"""
import sys

import klayout.db as db

# the kit's GDS layer numbers of the routing layers that carry pins
LAYERS = {"Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}
WIDTH_UM = 0.2


def main(gds, pins, out, length_um):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    lines = [line.split() for line in open(pins) if line.strip()]
    if not lines or lines[0][0] != "die" or len(lines) < 2:
        sys.exit(f"pin_wires: {pins} has no die line or no pins")
    x0, y0, x1, y1, dbu_per_um = map(int, lines[0][1:])
    scale = layout.dbu * dbu_per_um  # GDS units per database unit
    length, width = int(length_um * dbu_per_um), int(WIDTH_UM * dbu_per_um)
    for fields in lines[1:]:
        if len(fields) != 6 or fields[1] not in LAYERS:
            sys.exit(f"pin_wires: cannot read {' '.join(fields)!r}")
        name, layer = fields[:2]
        a0, b0, a1, b1 = map(int, fields[2:])
        cx, cy = (a0 + a1) // 2, (b0 + b1) // 2
        if b1 >= y1:
            box = (cx - width // 2, b0, cx + width // 2, y1 + length)
        elif b0 <= y0:
            box = (cx - width // 2, y0 - length, cx + width // 2, b1)
        elif a0 <= x0:
            box = (x0 - length, cy - width // 2, a1, cy + width // 2)
        elif a1 >= x1:
            box = (a0, cy - width // 2, x1 + length, cy + width // 2)
        else:
            sys.exit(f"pin_wires: pin {name} is not on the die edge")
        top.shapes(layout.layer(*LAYERS[layer])).insert(db.Box(*[round(v / scale) for v in box]))
    layout.write(out)
    print(f"pin_wires: {len(lines) - 1} wires of {length_um} um on {gds}, written to {out}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]))
