#!/usr/bin/env python3
"""Write a placeholder LEF of scg_sector from its outline, for chip floorplanning."""

import argparse
import re
import sys

# PORTS
# Inputs and configuration on the west edge, records, status and scan outputs
# on the east edge, as in the partition's port table.
WEST_PINS = [
    ("core_clk", 1, "INPUT"),
    ("core_rst_n", 1, "INPUT"),
    ("sector_id", 2, "INPUT"),
    ("cell_valid", 1, "INPUT"),
    ("cell_first", 1, "INPUT"),
    ("cell_data", 16, "INPUT"),
    ("cfg_req", 1, "INPUT"),
    ("cfg_write", 1, "INPUT"),
    ("cfg_fill", 1, "INPUT"),
    ("cfg_addr", 9, "INPUT"),
    ("cfg_wdata", 16, "INPUT"),
    ("cfg_ack", 1, "OUTPUT"),
    ("cfg_rdata", 16, "OUTPUT"),
    ("scan_en", 1, "INPUT"),
    ("test_mode", 1, "INPUT"),
    ("scan_in", 3, "INPUT"),
]
EAST_PINS = [
    ("rec_valid", 1, "OUTPUT"),
    ("rec_data", 32, "OUTPUT"),
    ("rec_slice", 1, "OUTPUT"),
    ("rec_slice_end", 1, "OUTPUT"),
    ("stat_short", 1, "OUTPUT"),
    ("stat_long", 1, "OUTPUT"),
    ("stat_drop", 1, "OUTPUT"),
    ("scan_out", 3, "OUTPUT"),
]

SIGNAL_LAYER = "Metal3"
SIGNAL_PITCH = 0.42
PIN_WIDTH = 0.30
PIN_DEPTH = 1.00
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"


def ports_from_verilog(path, module):
    # Outputs go east, except the configuration replies, which return west.
    text = open(path).read()
    match = re.search(rf"\bmodule\s+{module}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise ValueError(f"module {module} not found in {path}")
    west, east = [], []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+);",
            match.group(2), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in (n.strip() for n in names.split(",") if n.strip()):
            port = (name, width, direction.upper())
            if direction == "output" and not name.startswith("cfg_"):
                east.append(port)
            else:
                west.append(port)
    if not west or not east:
        raise ValueError(f"module {module} in {path} has no ports on one edge")
    return west, east


def expand(pins):
    bits = []
    for name, width, direction in pins:
        if width == 1:
            bits.append((name, direction))
        else:
            bits.extend((f"{name}[{index}]", direction) for index in range(width))
    return bits


def edge_rows(count, height, pin_step):
    # center the pin column on the edge, on the horizontal track grid
    span = (count - 1) * pin_step
    first = round((height - span) / 2 / SIGNAL_PITCH) * SIGNAL_PITCH
    return [first + index * pin_step for index in range(count)]


def rect(x0, y0, x1, y1):
    return f"RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


def write_lef(args, out):
    width, height = args.width, args.height
    pin_step = args.pin_tracks * SIGNAL_PITCH
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {args.name}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {args.name} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    west, east = WEST_PINS, EAST_PINS
    if args.verilog:
        west, east = ports_from_verilog(args.verilog, args.name)
    for side, pins in (("west", west), ("east", east)):
        bits = expand(pins)
        rows = edge_rows(len(bits), height, pin_step)
        if rows[0] < 0 or rows[-1] + PIN_WIDTH > height:
            raise ValueError(f"{len(bits)} {side} pins do not fit on a {height} um edge")
        x0, x1 = (0.0, PIN_DEPTH) if side == "west" else (width - PIN_DEPTH, width)
        for (bit, direction), y in zip(bits, rows):
            lines += [
                f"  PIN {bit}",
                f"    DIRECTION {direction} ;",
                "    USE CLOCK ;" if bit == "core_clk" else "    USE SIGNAL ;",
                "    PORT",
                f"      LAYER {SIGNAL_LAYER} ;",
                f"        {rect(x0, y - PIN_WIDTH / 2, x1, y + PIN_WIDTH / 2)}",
                "    END",
                f"  END {bit}",
            ]

    # SUPPLY STRAPS
    straps = {"VDD": [], "VSS": []}
    x = args.strap_offset
    net = "VDD"
    while x + args.strap_width <= width - args.strap_offset / 2:
        straps[net].append(x)
        net = "VSS" if net == "VDD" else "VDD"
        x += args.strap_pitch / 2
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for x in straps[net]:
            lines += [
                "    PORT",
                f"      LAYER {SUPPLY_LAYER} ;",
                f"        {rect(x, args.strap_inset, x + args.strap_width, height - args.strap_inset)}",
                "    END",
            ]
        lines.append(f"  END {net}")

    # OBSTRUCTIONS
    # Metal3 leaves the pin columns open so that the top's wires reach the pins.
    lines.append("  OBS")
    for layer in OBSTRUCTED_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        if layer == SIGNAL_LAYER:
            lines.append(f"      {rect(PIN_DEPTH + 1.0, 0, width - PIN_DEPTH - 1.0, height)}")
        else:
            lines.append(f"      {rect(0, 0, width, height)}")
    lines += ["  END", f"END {args.name}", "", "END LIBRARY", ""]
    out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", default="scg_sector")
    parser.add_argument("--width", type=float, required=True, help="outline width in um")
    parser.add_argument("--height", type=float, required=True, help="outline height in um")
    parser.add_argument("--pin-tracks", type=int, default=4, help="Metal3 tracks between pins")
    parser.add_argument("--strap-width", type=float, default=10.0)
    parser.add_argument("--strap-pitch", type=float, default=100.0, help="VDD to VDD pitch in um")
    parser.add_argument("--strap-offset", type=float, default=20.0)
    parser.add_argument("--strap-inset", type=float, default=2.0)
    parser.add_argument("--verilog", help="netlist or RTL of the partition, for its ports")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if args.width <= 0 or args.height <= 0:
        parser.error("width and height must be positive")
    try:
        with open(args.output, "w") as out:
            write_lef(args, out)
    except (OSError, ValueError) as error:
        sys.exit(f"error: {error}")


if __name__ == "__main__":
    main()
