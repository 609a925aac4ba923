#!/usr/bin/env python3
"""Hold a placed mariner_scg DEF, and optionally the partition's DEF, to the floorplan targets."""

import argparse
import re
import sys

# TARGETS
PORT_SIDES = {
    "west": [f"rx_data[{bit}]" for bit in range(16)] + ["rx_valid", "rx_slice_start", "rx_clk"],
    "east": [f"tx_data[{bit}]" for bit in range(16)] + ["tx_valid", "tx_slice_start", "tx_clk"],
    "north": ["clk_a", "clk_b", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso",
              "rst_n", "test_mode", "scan_en"],
}
SUPPLY_NETS = {"VDD", "VSS", "IOVDD", "IOVSS"}
SUPPLY_PADS = {"sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"}
INPUT_PAD = "sg13g2_IOPadIn"
OUTPUT_PAD = "sg13g2_IOPadOut30mA"
BOND_PAD = "bondpad_70x70"
PARTITION = "scg_sector"
PARTITION_COUNT = 4
PARTITION_ORIENTATION = "N"
WEST_STRIP_UM = 150.0
EAST_STRIP_UM = 330.0
STRIP_TOLERANCE_UM = 2.0
CHANNEL_MAX_UM = 40.0
UTILIZATION_TARGET_PCT = 52.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]
PARTITION_SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
EXCLUDED_FROM_UTILIZATION = re.compile(r"^sg13g2_(fill|decap)")
FLOW_SETTINGS = {"signal_layers": "Metal1-Metal5", "supply_top_layer": "TopMetal2"}


class InputError(Exception):
    pass


# LEF
def read_lef(path, macros, sites):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for match in re.finditer(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
        body = match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
        if not size or not kind:
            raise InputError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            layers = re.findall(r"LAYER\s+(\S+)\s*;", pin.group(2))
            rects = [tuple(map(float, r)) for r in
                     re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
            use = re.search(r"USE\s+(\S+)\s*;", pin.group(2))
            pins[pin.group(1)] = {"layers": set(layers), "rects": rects,
                                  "use": use.group(1) if use else "SIGNAL"}
        macros[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                  "class": kind.group(1), "pins": pins}


# DEF
def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        raise InputError(f"no {section} section")
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"path": path, "die": tuple(int(v) / scale for v in die.groups())}

    design["rows"] = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))

    design["components"] = {}
    for statement in def_statements(text, "COMPONENTS"):
        tokens = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design["components"][tokens[1]] = {
            "master": tokens[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for statement in def_statements(text, "PINS"):
        tokens = statement.split()
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        design["pins"][tokens[1]] = {"net": tokens[4] if len(tokens) > 4 and tokens[3] == "NET" else None,
                                      "layers": layers}

    design["nets"] = {}
    design["net_layers"] = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        head = statement.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["net_layers"][name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))

    design["special_layers"] = set()
    if re.search(r"^SPECIALNETS", text, re.M):
        # Pad nets joined by abutment are special nets, so their connections count too.
        for statement in def_statements(text, "SPECIALNETS"):
            name = statement.split()[1]
            head = statement.split("+")[0]
            design["nets"].setdefault(name, []).extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    return design


def box(component, macros):
    master = macros.get(component["master"])
    if master is None:
        raise InputError(f"no LEF for master {component['master']}")
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def facing_side(rect, die):
    distances = {"west": rect[0] - die[0], "east": die[2] - rect[2],
                 "south": rect[1] - die[1], "north": die[3] - rect[3]}
    return min(distances, key=distances.get)


def is_std_cell(master):
    return master is not None and master["class"].startswith("CORE")


# CHIP CHECKS
def check_chip(design, macros, report):
    die = design["die"]
    components = design["components"]
    for name, component in components.items():
        if component["status"] == "UNPLACED":
            report.fail(f"{name} is not placed")
    boxes = {name: box(component, macros) for name, component in components.items()
             if component["status"] != "UNPLACED"}

    # pad of each port
    pad_cells = {name for name, component in components.items()
                 if macros[component["master"]]["class"].startswith("PAD")
                 and "SPACER" not in macros[component["master"]]["class"]}
    wanted = {port: side for side, ports in PORT_SIDES.items() for port in ports}
    for port in design["pins"]:
        if port in SUPPLY_NETS:
            continue
        if port not in wanted:
            report.fail(f"port {port} has no side in the targets")
            continue
        net = design["pins"][port]["net"] or port
        pads = [inst for inst, pin in design["nets"].get(net, []) if inst in pad_cells and pin == "pad"]
        if len(pads) != 1:
            report.fail(f"port {port} reaches {len(pads)} pad cells, expected 1")
            continue
        pad = pads[0]
        master = components[pad]["master"]
        expected = OUTPUT_PAD if wanted[port] == "east" or port == "spi_miso" else INPUT_PAD
        if master != expected:
            report.fail(f"port {port} is on {master}, expected {expected}")
        side = facing_side(boxes[pad], die)
        if side != wanted[port]:
            report.fail(f"port {port} pad {pad} is on the {side} side, expected {wanted[port]}")
        else:
            report.ok(f"port {port}: {side}")
    for port in wanted:
        if port not in design["pins"]:
            report.fail(f"port {port} is missing from the layout")

    # supply pads on every side
    sides = {}
    for pad in pad_cells:
        sides.setdefault(facing_side(boxes[pad], die), []).append(components[pad]["master"])
    for side in ("west", "east", "north", "south"):
        for master in sorted(SUPPLY_PADS):
            count = sides.get(side, []).count(master)
            if count == 0:
                report.fail(f"{side} side has no {master}")
            else:
                report.ok(f"{side} side: {count} {master}")

    # bond pads and fillers
    bond_pads = [boxes[name] for name, component in components.items() if component["master"] == BOND_PAD]
    ring = [name for name, component in components.items()
            if macros[component["master"]]["class"].startswith("PAD")]
    for pad in sorted(pad_cells):
        outer = boxes[pad]
        side = facing_side(outer, die)
        found = 0
        for bond in bond_pads:
            if side == "west":
                outside = abs(bond[2] - outer[0]) < 0.5 and bond[1] >= outer[1] and bond[3] <= outer[3]
            elif side == "east":
                outside = abs(bond[0] - outer[2]) < 0.5 and bond[1] >= outer[1] and bond[3] <= outer[3]
            elif side == "south":
                outside = abs(bond[3] - outer[1]) < 0.5 and bond[0] >= outer[0] and bond[2] <= outer[2]
            else:
                outside = abs(bond[1] - outer[3]) < 0.5 and bond[0] >= outer[0] and bond[2] <= outer[2]
            found += outside
        if found != 1:
            report.fail(f"pad {pad} has {found} bond pads outside it, expected 1")
        if components[pad]["master"] in SUPPLY_PADS:
            for other in pad_cells - {pad}:
                grown = (outer[0] - 0.5, outer[1] - 0.5, outer[2] + 0.5, outer[3] + 0.5)
                if overlap(grown, boxes[other]):
                    report.fail(f"supply pad {pad} abuts pad {other} with no filler between")
    if bond_pads and len(bond_pads) == len(pad_cells):
        report.ok(f"{len(bond_pads)} bond pads for {len(pad_cells)} pad cells")
    elif len(bond_pads) != len(pad_cells):
        report.fail(f"{len(bond_pads)} bond pads for {len(pad_cells)} pad cells")
    for side in ("west", "east", "north", "south"):
        spans = sorted((b[1], b[3]) if side in ("west", "east") else (b[0], b[2])
                       for b in (boxes[name] for name in ring) if facing_side(b, die) == side)
        gaps = [(a[1], b[0]) for a, b in zip(spans, spans[1:]) if b[0] - a[1] > 1e-3]
        if gaps:
            report.fail(f"{side} pad row has {len(gaps)} gaps, the first at {gaps[0][0]:.2f} um")

    # partitions
    partitions = sorted((name for name, component in components.items()
                         if component["master"] == PARTITION), key=lambda name: -boxes[name][1])
    if len(partitions) != PARTITION_COUNT:
        report.fail(f"{len(partitions)} partitions placed, expected {PARTITION_COUNT}")
        return
    for name in partitions:
        component = components[name]
        if component["orient"] != PARTITION_ORIENTATION:
            report.fail(f"{name} orientation {component['orient']}, expected {PARTITION_ORIENTATION}")
        if component["status"] not in ("FIXED", "FIRM"):
            report.fail(f"{name} is {component['status']}, expected fixed")
    report.ok(f"partitions {', '.join(partitions)} north to south, all {PARTITION_ORIENTATION}")

    # strips and channels
    rows = design["rows"]
    if not rows:
        raise InputError("no rows in the chip DEF")
    core_x0 = min(row[1] for row in rows)
    core_x1 = max(row[1] + row[3] for row in rows)
    stack_x0 = min(boxes[name][0] for name in partitions)
    stack_x1 = max(boxes[name][2] for name in partitions)
    west = stack_x0 - core_x0
    east = core_x1 - stack_x1
    for label, value, target in (("west", west, WEST_STRIP_UM), ("east", east, EAST_STRIP_UM)):
        if abs(value - target) > STRIP_TOLERANCE_UM:
            report.fail(f"{label} strip {value:.2f} um, target {target:.0f} +- {STRIP_TOLERANCE_UM:.0f}")
        else:
            report.ok(f"{label} strip {value:.2f} um (target {target:.0f})")
    channels = []
    for upper, lower in zip(partitions, partitions[1:]):
        gap = boxes[upper][1] - boxes[lower][3]
        channels.append((stack_x0, boxes[lower][3], stack_x1, boxes[upper][1]))
        if gap <= 0 or gap > CHANNEL_MAX_UM + 1e-6:
            report.fail(f"channel {lower}-{upper} {gap:.2f} um, limit {CHANNEL_MAX_UM:.0f}")
        else:
            report.ok(f"channel {lower}-{upper} {gap:.2f} um")
    cells = [name for name, component in components.items()
             if is_std_cell(macros[component["master"]]) and name in boxes]
    in_channels = [name for name in cells if any(overlap(boxes[name], channel) for channel in channels)]
    over_partitions = [name for name in cells
                       if any(overlap(boxes[name], boxes[partition]) for partition in partitions)]
    if in_channels:
        report.fail(f"{len(in_channels)} cells in channels, such as {in_channels[0]}")
    if over_partitions:
        report.fail(f"{len(over_partitions)} cells over partitions, such as {over_partitions[0]}")
    if not in_channels and not over_partitions:
        report.ok(f"{len(cells)} top cells, none in a channel or over a partition")

    # routing layers
    for net, layers in design["net_layers"].items():
        above = layers - set(SIGNAL_LAYERS)
        if above:
            report.fail(f"net {net} is routed on {', '.join(sorted(above))}")
    above = design["special_layers"] - set(CHIP_SUPPLY_LAYERS)
    if above:
        report.fail(f"supply wiring on {', '.join(sorted(above))}")
    for port, pin in design["pins"].items():
        if port in SUPPLY_NETS:
            continue
        if pin["layers"] and set(pin["layers"]) != {"TopMetal2"}:
            report.fail(f"port {port} pin on {pin['layers']}, expected TopMetal2 on its bond pad")
    report.ok("routing layers: signals Metal1-Metal5, supplies up to TopMetal2")


# PARTITION CHECKS
def check_partition(design, macros, sites, tolerance, report):
    rows = design["rows"]
    if not rows:
        raise InputError(f"{design['path']}: no rows")
    height = {site: size[1] for site, size in sites.items()}
    if any(row[0] not in height for row in rows):
        raise InputError(f"{design['path']}: a row's site is in no LEF")
    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] for r in rows), max(r[2] + height[r[0]] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise InputError(f"no LEF for master {component['master']}")
        if EXCLUDED_FROM_UTILIZATION.match(component["master"]):
            continue
        if master["class"].startswith("CORE") or master["class"].startswith("BLOCK"):
            area += master["width"] * master["height"]
    utilization = 100.0 * area / core_area
    line = (f"partition utilization {utilization:.1f}% (cells and macros {area:.0f} um2 "
            f"over core {core_area:.0f} um2), target {UTILIZATION_TARGET_PCT:.0f}%")
    if abs(utilization - UTILIZATION_TARGET_PCT) > tolerance:
        report.fail(line)
    else:
        report.ok(line)

    # SRAM pins face the middle band
    middle = (core[1] + core[3]) / 2
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        rects = [r for pin in master["pins"].values() if pin["use"] == "SIGNAL" for r in pin["rects"]]
        if not rects:
            continue
        pin_y = sum((r[1] + r[3]) / 2 for r in rects) / len(rects)
        pins_low = pin_y < master["height"] / 2
        flipped = component["orient"] in ("S", "FS")
        if component["orient"] not in ("N", "S", "FN", "FS"):
            report.fail(f"macro {name} orientation {component['orient']}, expected an upright one")
            continue
        facing_down = pins_low != flipped
        below_middle = component["y"] + master["height"] / 2 < middle
        if facing_down == below_middle:
            report.fail(f"macro {name} ({component['orient']}) has its pins facing away from the middle band")
    for net, layers in design["net_layers"].items():
        above = layers - set(SIGNAL_LAYERS)
        if above:
            report.fail(f"partition net {net} is routed on {', '.join(sorted(above))}")
    above = design["special_layers"] - set(PARTITION_SUPPLY_LAYERS)
    if above:
        report.fail(f"partition supply wiring on {', '.join(sorted(above))}")
    report.ok("partition macro orientation and routing layers checked")


# FLOW SETTINGS
def check_settings(path, report):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for name, value in FLOW_SETTINGS.items():
        match = re.search(rf"^set\s+{name}\s+(\S+)", text, re.M)
        if not match:
            raise InputError(f"{path}: no setting {name}")
        if match.group(1) != value:
            report.fail(f"setting {name} is {match.group(1)}, expected {value}")
        else:
            report.ok(f"setting {name} {value}")


class Report:
    def __init__(self, verbose):
        self.failures = []
        self.verbose = verbose

    def ok(self, line):
        if self.verbose:
            print(f"ok    {line}")

    def fail(self, line):
        self.failures.append(line)
        print(f"FAIL  {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="chip_def", required=True, help="placed chip DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--settings", required=True, help="the chip flow's settings.tcl")
    parser.add_argument("--partition-def", help="placed or final partition DEF")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="points around the target")
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()

    report = Report(args.verbose)
    macros, sites = {}, {}
    try:
        for path in args.lef:
            read_lef(path, macros, sites)
        check_settings(args.settings, report)
        check_chip(read_def(args.chip_def), macros, report)
        if args.partition_def:
            check_partition(read_def(args.partition_def), macros, sites, args.utilization_tolerance, report)
        else:
            report.fail("partition utilization not checked: no partition DEF given")
    except (InputError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR {type(error).__name__}: {error}")
        print("floorplan check: could not run")
        return 2
    if report.failures:
        print(f"floorplan check: {len(report.failures)} violations")
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
