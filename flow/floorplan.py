#!/usr/bin/env python3
"""Outline, macro places and keep-outs of tbe and tbe_split."""

import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_Y = 0.42
# die margin around the core, whole sites and rows
MARGIN_X = 10.08
MARGIN_Y = 11.34

SRAM_2P = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_48 = "RM_IHPSG13_1P_256x48_c2_bm_bist"
SRAM_64 = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the partition's core, for its cells near 55%
SPLIT_CORE = (1150.0, 620.0)

# The top's core holds its cells and macros at 47%, at 2:1 (IHP has no tap
# cells). The cell area is that of the synthesised top.
TOP_CELL_AREA = 1334010.0
UTILISATION = 0.47

# Global placement target density. At the top's 0.62, 4,279 of the sort
# unit's cells spread into the lane channel south of the southern AET row,
# walled in there by SRAMs and the partition, and its nets detoured through
# the 77 um corridor east of that row (record R16). At 0.70, 3,579 still went
# there, and the global route overflowed in that channel (record R17).
DENSITY = {"tbe": 0.62, "tbe_split": 0.65}

# West and east columns and the corridors between the columns. The corridor
# west of the middle column also takes the north and south pins. The middle
# column takes the rest of the width. The east column is one strap pitch
# wider than the partition, since the partition's strap slot can lie up to
# a pitch east of the column's edge.
WEST = 725.0
EAST = 1250.0
CORRIDORS = (55.0, 40.0)

# The middle column's centre band holds the scheduler in its west part and
# the sort unit in its east part. The rows above and below it face the lane
# channels, which take the rest of the height.
CENTRE_BAND = 680.0

# East column: the elastic buffer's banks stand one above the other in the
# north part, each pair facing its own channel, and tbe_split takes the
# south part. Edges without pins abut: the flow lifts every blockage for
# fenced global placement (flow/fences.tcl), and with the banks 30 um apart
# the placer put packer cells in the gap between their keep-outs, which the
# legaliser then moved to both sides of two banks (record R14).
BANK_GAP = 0.0

# The partition's VSS straps must continue the top's, so it sits on the
# strap pitch of flow/pdn.tcl.
STRAP_PITCH = 75.6

# keep-out around every macro, and the wider one on the side of its pins
HALO = 10.0
PIN_HALO = 20.0

# Fences for global placement (flow/fences.tcl). Left free, the placer split
# the scheduler in two, its token store and cut table beside the loader and
# the rest between the southern AET rows. Its fence spans the west corridor
# at the height of the centre band, between the loader and the AET, and its
# cells (u_sched with u_cuts and u_tokens, 321,800 um2 placed) fill it to
# 55%, which leaves room for the buffers of timing repair.
SCHED_CELL_AREA = 321800.0
FENCE_FILL = 0.55

# The registers that capture an SRAM's outputs are placed before global
# placement in a strip of this many rows in front of its pin edge, just
# beyond the keep-out, each next to its own pin.
READ_ROWS = 3


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def core_size(level):
    if level == "tbe_split":
        width, height = SPLIT_CORE
        return snap(width, SITE_WIDTH), snap(height, ROW_HEIGHT)
    macros = sum(count * macro_size(master)[0] * macro_size(master)[1] for master, count in TOP_MACROS.items())
    height = snap(math.sqrt((TOP_CELL_AREA + macros) / UTILISATION / 2), ROW_HEIGHT)
    return snap(2 * height, SITE_WIDTH), height


TOP_MACROS = {SRAM_2P: 2, SRAM_48: 8, SRAM_64: 4, "tbe_split": 1}


def middle_width():
    width = core_size("tbe")[0] - WEST - sum(CORRIDORS) - EAST
    needed = 2 * macro_size(SRAM_48)[0] + 40.0
    if width < needed:
        sys.exit(f"floorplan: the middle column is {width:.1f} um wide and needs {needed:.1f}")
    return width


def die_size(level):
    width, height = core_size(level)
    return width + 2 * MARGIN_X, height + 2 * MARGIN_Y


def macro_size(master):
    if master == "tbe_split":
        # the hardened view once it exists, else the partition's own rule
        view = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                            "build/flow/tbe_split/views/tbe_split.lef")
        if os.path.exists(view):
            with open(view) as lef:
                match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
            return float(match.group(1)), float(match.group(2))
        return die_size("tbe_split")
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    with open(os.path.join(sram_dir, master + ".lef")) as lef:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    return float(match.group(1)), float(match.group(2))


def path(*levels):
    """Pattern on a hierarchical name: the levels in order, with any levels
    (generate blocks, wrappers) between them."""
    return r"[/.](?:.*[/.])?".join(levels)


def slots_tbe():
    """(master, name pattern, x, y, orientation) in core coordinates."""
    width, height = core_size("tbe")
    west, middle = WEST, middle_width()
    middle_x = west + CORRIDORS[0]
    slots = []

    # west column: input FIFO at the north and south edges, loader between
    fifo_width, fifo_height = macro_size(SRAM_2P)
    x = (west - fifo_width) / 2
    slots.append((SRAM_2P, path("u_loader", "u_fifo_lo", "u_macro"), x, height - fifo_height, "R0"))
    slots.append((SRAM_2P, path("u_loader", "u_fifo_hi", "u_macro"), x, 0.0, "MX"))

    # The middle column holds four macro rows. Rows 0 and 1 face the channel
    # between them, as do rows 2 and 3, with the centre band between rows 1
    # and 2.
    row_height = macro_size(SRAM_48)[1]
    channel = (height - 4 * row_height - CENTRE_BAND) / 2
    rows = [
        (height - row_height, "R0"),
        (height - 2 * row_height - channel, "MX"),
        (row_height + channel, "R0"),
        (0.0, "MX"),
    ]

    # AET: side and lane pick the row. The low and high halves sit side by
    # side at the west end of the middle column, their keep-outs touching,
    # so that the gap through the inner rows lies at its east end, next to
    # the partition (record R18: with the high halves at the east end the
    # southern rows walled off the lane channel where the sort unit spills).
    aet_width = macro_size(SRAM_48)[0]
    for side in range(2):
        for lane in range(2):
            y, orientation = rows[2 * side + lane]
            for half, x in (("lo", middle_x), ("hi", middle_x + aet_width + 2 * HALO)):
                pattern = path("u_aet", f"u_side{side}_lane{lane}_{half}", "u_macro")
                slots.append((SRAM_48, pattern, x, y, orientation))

    # tbe_split in the south of the east column, on the strap pitch in die
    # coordinates. Its west edge faces the sort unit and the scheduler, its
    # north edge the packer.
    east_x = width - EAST
    split_width, split_height = macro_size("tbe_split")
    x = math.ceil((MARGIN_X + east_x) / STRAP_PITCH) * STRAP_PITCH - MARGIN_X
    if x + split_width > width:
        sys.exit("floorplan: tbe_split does not fit in the east column")
    slots.append(("tbe_split", r"u_split", x, 0.0, "R0"))

    # Elastic buffer above it, flush with the east edge. Bank 0 is at the
    # north edge, bank 1 below it, and each bank's halves face the channel
    # between them. The column keeps its vertical tracks west of the banks.
    x = width - macro_size(SRAM_64)[0]
    for bank, y, orientation in eb_rows(height, split_height):
        for half in ("lo", "hi"):
            pattern = path("u_pack", f"u_eb_bank{bank}_{half}", "u_macro")
            slots.append((SRAM_64, pattern, x, y[half], orientation[half]))
    return slots


def clock_gap_centre():
    """Core x of the middle of the gap between the AET's high halves and
    tbe_split, where clk_core enters."""
    slots = slots_tbe()
    aet_east = max(x + macro_size(m)[0] for m, p, x, _, _ in slots if m == SRAM_48) + HALO
    split_west = [x for m, _, x, _, _ in slots if m == "tbe_split"][0] - HALO
    return round((aet_east + split_west) / 2, 1)


def eb_rows(height, split_height):
    """(bank, {half: y}, {half: orientation}) of the elastic buffer."""
    eb_height = macro_size(SRAM_64)[1]
    bottom = split_height + BANK_GAP
    channel = (height - bottom - 4 * eb_height - BANK_GAP) / 2
    return [
        (0, {"lo": height - eb_height, "hi": height - 2 * eb_height - channel}, {"lo": "R0", "hi": "MX"}),
        (1, {"lo": bottom + eb_height + channel, "hi": bottom}, {"lo": "R0", "hi": "MX"}),
    ]


def pocket():
    """Box in core coordinates east of tbe_split and below the lowest bank,
    closed on every side: the partition's strap pitch keeps the partition
    42 um short of the east edge (slots_tbe)."""
    width = core_size("tbe")[0]
    split_x = [x for master, _, x, _, _ in slots_tbe() if master == "tbe_split"][0]
    split_width, split_height = macro_size("tbe_split")
    lowest = eb_rows(core_size("tbe")[1], split_height)[1][1]["hi"]
    return (split_x + split_width, 0.0, width, lowest)


def east_channel():
    """Span of the lower elastic-buffer channel, in core coordinates."""
    rows = eb_rows(core_size("tbe")[1], macro_size("tbe_split")[1])
    lower = rows[1][1]
    return lower["hi"] + macro_size(SRAM_64)[1], lower["lo"]


def slots_tbe_split():
    width, height = core_size("tbe_split")
    queue_width, queue_height = macro_size(SRAM_2P)
    x = (width - queue_width) / 2
    return [
        (SRAM_2P, path("u_queue_even", "u_macro"), x, height - queue_height, "R0"),
        (SRAM_2P, path("u_queue_odd", "u_macro"), x, 0.0, "MX"),
    ]


SLOTS = {"tbe": slots_tbe, "tbe_split": slots_tbe_split}


def fences_tbe():
    """Unit fences (name, cell prefix, box) and read strips (master, macro
    pattern, box), boxes in core coordinates."""
    height = core_size("tbe")[1]
    row_height = macro_size(SRAM_48)[1]
    channel = (height - 4 * row_height - CENTRE_BAND) / 2
    bottom = math.ceil((2 * row_height + channel + HALO) / ROW_HEIGHT) * ROW_HEIGHT
    top = math.floor((height - 2 * row_height - channel - HALO) / ROW_HEIGHT) * ROW_HEIGHT
    sched_width = SCHED_CELL_AREA / FENCE_FILL / (top - bottom)
    centre = WEST + CORRIDORS[0] / 2
    units = [("sched", "u_sched/", (snap(centre - sched_width / 2, SITE_WIDTH), bottom,
                                    snap(centre + sched_width / 2, SITE_WIDTH), top))]

    reads = []
    depth = READ_ROWS * ROW_HEIGHT
    for master, pattern, x, y, orientation in slots_tbe():
        if master == "tbe_split":
            continue
        macro_width, macro_height = macro_size(master)
        if orientation == "R0":
            strip_top = math.floor((y - PIN_HALO) / ROW_HEIGHT) * ROW_HEIGHT
            box = (x, strip_top - depth, x + macro_width, strip_top)
        else:
            strip_bottom = math.ceil((y + macro_height + PIN_HALO) / ROW_HEIGHT) * ROW_HEIGHT
            box = (x, strip_bottom, x + macro_width, strip_bottom + depth)
        reads.append((master, pattern, box))
    return units, reads


def write_fences(level, path):
    units, reads = fences_tbe() if level == "tbe" else ([], [])

    def die(box):
        x1, y1, x2, y2 = box
        return f"{x1 + MARGIN_X:.3f} {y1 + MARGIN_Y:.3f} {x2 + MARGIN_X:.3f} {y2 + MARGIN_Y:.3f}"

    lines = [f"# generated by flow/floorplan.py for {level}", "", "set unit_fences {"]
    lines += [f"    {{{name} {prefix} {die(box)}}}" for name, prefix, box in units]
    lines += ["}", "set read_strips {"]
    lines += [f"    {{{master} {{{pattern}}} {die(box)}}}" for master, pattern, box in reads]
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def north_gap():
    """Die x span of the APB and power pins: 400 um in the middle of the north
    edge's gap between the AET's high halves and the elastic buffer's bank
    0, where no macro stands at the edge. The register file, the power
    controller and the pins' buffers are placed in the open space below it;
    in the 55 um west corridor, between two macros, the register file and
    its 85 port nets overflowed the global route (record R12)."""
    slots = slots_tbe()
    aet_east = max(x + macro_size(m)[0] for m, _, x, _, _ in slots if m == SRAM_48) + HALO
    eb_west = min(x for m, _, x, _, _ in slots if m == SRAM_64) - HALO
    centre = MARGIN_X + (aet_east + eb_west) / 2
    return centre - 200.0, centre + 200.0


def pins_tbe():
    """(side, span start, span end, port patterns) along the die edge."""
    width, height = die_size("tbe")
    corridor = (MARGIN_X + WEST, MARGIN_X + WEST + CORRIDORS[0])
    middle = height / 2
    # the clock enters in the gap between the AET rows and the partition
    centre = MARGIN_X + clock_gap_centre()
    # the output stream leaves from the lower channel of the elastic buffer
    channel_bottom, channel_top = east_channel()
    return [
        ("west", middle - 150, middle + 150, "s_axis_*"),
        ("east", MARGIN_Y + channel_bottom + 20, MARGIN_Y + channel_top - 20, "m_axis_*"),
        ("north", *north_gap(), "clk_apb rst_apb_n apb_* pwr_*"),
        ("south", centre - 5, centre + 5, "clk_core"),
        ("south", *corridor, "rst_core_n scan_*"),
    ]


def pins_tbe_split():
    # The sort unit lies north-west of the partition, the scheduler and the
    # power controller west and the packer north. The sorted records enter
    # and the verdicts leave at the north edge west of the queue macro, the
    # corner nearest the centre band. On the west edge the records' pins
    # faced the lane channel south of the southern AET row, and the sort
    # unit's output stage followed them there, so that its paths crossed the
    # row three times (record R12).
    width, height = die_size("tbe_split")
    queue_x = MARGIN_X + (SPLIT_CORE[0] - macro_size(SRAM_2P)[0]) / 2
    return [
        ("west", MARGIN_Y, height / 3, "clk_core rst_sync_n iq_* sp_idle scan_*"),
        ("north", MARGIN_X, queue_x - HALO, "vd_* xs_*"),
    ]


PINS = {"tbe": pins_tbe, "tbe_split": pins_tbe_split}


def halo(master, orientation):
    """Keep-out on the left, bottom, right and top, wider on the pin side."""
    below = PIN_HALO if orientation == "R0" and master != "tbe_split" else HALO
    above = PIN_HALO if orientation == "MX" and master != "tbe_split" else HALO
    return HALO, below, HALO, above


def write_tcl(level, path):
    lines = [
        f"# generated by flow/floorplan.py for {level}",
        "",
        "# Macros go exactly where given: snapped to put a few pins on the tracks,",
        "# a macro at the core's edge would stand out of it. The keep-out is",
        "# clipped to the core.",
        "proc place_slot {master pattern x y orientation halo} {",
        "    set found {}",
        "    foreach inst [[ord::get_db_block] getInsts] {",
        "        if {[[$inst getMaster] getName] eq $master && [regexp \"^$pattern\\$\" [$inst getName]]} {",
        "            lappend found [$inst getName]",
        "        }",
        "    }",
        "    if {[llength $found] != 1} {",
        "        error \"floorplan: $master $pattern matches [llength $found] instances\"",
        "    }",
        "    place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orientation -exact",
        "    set block [ord::get_db_block]",
        "    set box [[$block findInst [lindex $found 0]] getBBox]",
        "    set core [$block getCoreArea]",
        "    lassign [lmap value $halo {ord::microns_to_dbu $value}] left bottom right top",
        "    odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $left)}] \\",
        "        [expr {max([$core yMin], [$box yMin] - $bottom)}] [expr {min([$core xMax], [$box xMax] + $right)}] \\",
        "        [expr {min([$core yMax], [$box yMax] + $top)}]",
        "}",
        "",
        "# macros",
    ]
    slots = SLOTS[level]()
    for master, pattern, x, y, orientation in slots:
        keep = " ".join(f"{value:g}" for value in halo(master, orientation))
        lines.append(f"place_slot {master} {{{pattern}}} {x + MARGIN_X:.3f} {y + MARGIN_Y:.3f} {orientation} {{{keep}}}")
    if level == "tbe":
        lines += ["", "# no cells in the pocket that macros close on every side"]
        x1, y1, x2, y2 = pocket()
        box = " ".join(f"[ord::microns_to_dbu {value + margin:.3f}]"
                       for value, margin in ((x1, MARGIN_X), (y1, MARGIN_Y), (x2, MARGIN_X), (y2, MARGIN_Y)))
        lines.append(f"odb::dbBlockage_create [ord::get_db_block] {box}")
    lines += [
        "",
        "# Every macro is placed above. The flow's macro placer would still reject the",
        "# floorplan by an area estimate of its own (MPL-0065), so it is skipped.",
        "proc rtl_macro_placer {args} {",
        "    puts \"floorplan: macros placed by flow/floorplan.py\"",
        "}",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_pins(level, path):
    lines = [f"# generated by flow/floorplan.py for {level}", "", "set pin_groups {"]
    for side, start, end, patterns in PINS[level]():
        lines.append(f"    {{{side} {start:.3f} {end:.3f} {{{patterns}}}}}")
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(SLOTS))
    parser.add_argument("--core", action="store_true", help="print the core area")
    parser.add_argument("--die", action="store_true", help="print the die area")
    parser.add_argument("--density", action="store_true", help="print the placement density")
    parser.add_argument("--tcl", help="write the macro placement")
    parser.add_argument("--pins", help="write the pin groups")
    parser.add_argument("--outline", help="write core, die and density")
    parser.add_argument("--fences", help="write the global placement fences")
    args = parser.parse_args()
    width, height = core_size(args.level)
    if args.core:
        print(f"{MARGIN_X} {MARGIN_Y} {MARGIN_X + width:.3f} {MARGIN_Y + height:.3f}")
    if args.die:
        die_width, die_height = die_size(args.level)
        print(f"0 0 {die_width:.3f} {die_height:.3f}")
    if args.density:
        print(DENSITY[args.level])
    if args.tcl:
        write_tcl(args.level, args.tcl)
    if args.pins:
        write_pins(args.level, args.pins)
    if args.fences:
        write_fences(args.level, args.fences)
    if args.outline:
        die_width, die_height = die_size(args.level)
        with open(args.outline, "w") as out:
            out.write(f"core {MARGIN_X} {MARGIN_Y} {MARGIN_X + width:.3f} {MARGIN_Y + height:.3f}\n"
                      f"die 0 0 {die_width:.3f} {die_height:.3f}\ndensity {DENSITY[args.level]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
