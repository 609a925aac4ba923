#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import textwrap

SIDES = ("west", "north", "east", "south")
SWAPPED = {"E", "W", "FE", "FW"}


class PinoutError(Exception):
    pass


# LEF
def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": (), "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = tuple(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# DEF
def def_sections(path):
    # Yields (section, statement) for every statement of the sections we read.
    wanted = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"}
    header = []
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted:
                    section = words[0]
                    statement = []
                else:
                    header.append(line)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield section, " ".join(statement)
                statement = []
    yield "HEADER", "".join(header)


def connections(statement):
    # Connections come before the first '+' of a net statement.
    head = statement.split(" + ", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "special": {}}
    for section, statement in def_sections(path):
        if section == "HEADER":
            units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", statement)
            die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            design = re.search(r"^DESIGN\s+(\S+)", statement, re.M)
            if not units or not die or not design:
                raise PinoutError(f"{path}: no DESIGN, UNITS or DIEAREA line")
            layout["design"] = design.group(1)
            layout["dbu"] = int(units.group(1))
            layout["die"] = tuple(int(value) for value in die.groups())
        elif section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            if match and place:
                layout["components"][match.group(1)] = {
                    "master": match.group(2),
                    "origin": (int(place.group(1)), int(place.group(2))),
                    "orient": place.group(3),
                }
        elif section == "PINS":
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            if not match:
                continue
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            shapes = re.findall(r"LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            places = re.findall(r"(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            layout["pins"][match.group(1)] = {
                "net": match.group(2),
                "direction": direction.group(1) if direction else "",
                "use": use.group(1) if use else "SIGNAL",
                "shapes": shapes,
                "places": places,
            }
        elif section in ("NETS", "SPECIALNETS"):
            match = re.match(r"\s*-\s+(\S+)", statement)
            if match:
                use = re.search(r"\+\s+USE\s+(\S+)", statement)
                key = "nets" if section == "NETS" else "special"
                layout[key][match.group(1)] = {
                    "connections": connections(statement),
                    "use": use.group(1) if use else "SIGNAL",
                }
    return layout


# GEOMETRY
def box(component, masters, dbu):
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise PinoutError(f"no LEF size for {component['master']}")
    width, height = (round(size * dbu) for size in master["size"])
    if component["orient"] in SWAPPED:
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def side_of(cell, die):
    distances = {
        "west": cell[0] - die[0],
        "south": cell[1] - die[1],
        "east": die[2] - cell[2],
        "north": die[3] - cell[3],
    }
    return min(distances, key=distances.get)


def along(cell, side):
    # Position along the row: south to north on the west and east, west to east on the north and south.
    return (cell[1] + cell[3]) / 2 if side in ("west", "east") else (cell[0] + cell[2]) / 2


def outward_gap(outer, inner, side):
    if side == "west":
        return inner[0] - outer[2]
    if side == "east":
        return outer[0] - inner[2]
    if side == "south":
        return inner[1] - outer[3]
    return outer[1] - inner[3]


def pair_bond_pads(pads, bond_pads, die):
    # Each bond pad sits just outside its pad cell, within the pad's span along the row.
    pairs = {}
    for pad, cell in pads.items():
        side = side_of(cell, die)
        low, high = (cell[1], cell[3]) if side in ("west", "east") else (cell[0], cell[2])
        candidates = []
        for bond, bond_box in bond_pads.items():
            centre = along(bond_box, side)
            gap = outward_gap(bond_box, cell, side)
            if low <= centre <= high and gap >= 0:
                candidates.append((gap, bond))
        if candidates:
            pairs[pad] = min(candidates)[1]
    claimed = {}
    for pad, bond in pairs.items():
        if bond in claimed:
            raise PinoutError(f"bond pad {bond} lies outside both {claimed[bond]} and {pad}")
        claimed[bond] = pad
    return pairs


# PINOUT
def build_rows(layout, masters):
    dbu = layout["dbu"]
    die = layout["die"]
    components = layout["components"]
    pads = {}
    bond_pads = {}
    for name, component in components.items():
        master_class = masters.get(component["master"], {}).get("class", ())
        if master_class[:1] == ("PAD",) and master_class[1:2] != ("SPACER",):
            pads[name] = box(component, masters, dbu)
        elif master_class[:1] == ("COVER",):
            bond_pads[name] = box(component, masters, dbu)
    if not pads:
        raise PinoutError("the layout holds no pad cell")

    pairs = pair_bond_pads(pads, bond_pads, die)
    errors = [f"pad {pad} has no bond pad outside it" for pad in sorted(pads) if pad not in pairs]

    # Signal ports, each on one pad cell's pad pin and one bond pad.
    rows = []
    port_pads = {}
    for port, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        members = []
        for key in ("nets", "special"):
            if pin["net"] in layout[key]:
                members += layout[key][pin["net"]]["connections"]
        members = sorted(set(members))
        on_pads = [inst for inst, term in members if inst in pads and term == "pad"]
        on_bonds = [inst for inst, term in members if inst in bond_pads]
        if len(on_pads) != 1:
            errors.append(f"port {port} has {'no' if not on_pads else len(on_pads)} pad cell on its net")
            continue
        if len(on_bonds) != 1:
            errors.append(f"port {port} has {'no' if not on_bonds else len(on_bonds)} bond pad on its net")
            continue
        pad = on_pads[0]
        if pairs.get(pad) != on_bonds[0]:
            errors.append(f"port {port}: bond pad {on_bonds[0]} on its net is not the one outside {pad}")
            continue
        bond_box = bond_pads[on_bonds[0]]
        for x, y in pin["places"]:
            if not (bond_box[0] <= int(x) <= bond_box[2] and bond_box[1] <= int(y) <= bond_box[3]):
                errors.append(f"port {port}: pin at ({int(x) / dbu:g}, {int(y) / dbu:g}) is off its bond pad")
        port_pads[pad] = (port, pin["direction"].lower())

    # Supply pads take the net of their bond pad.
    bond_net = {}
    for net_name, net in layout["special"].items():
        if net["use"] not in ("POWER", "GROUND"):
            continue
        for inst, term in net["connections"]:
            if inst in bond_pads:
                bond_net[inst] = (net_name, net["use"])
    for pad in sorted(pads):
        if pad in port_pads or pad not in pairs:
            continue
        if pairs[pad] not in bond_net:
            errors.append(f"pad {pad} carries no port and its bond pad no supply net")
            continue
        net_name, use = bond_net[pairs[pad]]
        port_pads[pad] = (net_name, use.lower())

    if errors:
        raise PinoutError("\n".join(errors))

    order = {side: sorted((pad for pad in pads if side_of(pads[pad], die) == side),
                          key=lambda pad: along(pads[pad], side)) for side in SIDES}
    for side in SIDES:
        for index, pad in enumerate(order[side], start=1):
            bond_box = bond_pads[pairs[pad]]
            name, direction = port_pads[pad]
            rows.append({
                "side": side,
                "order": index,
                "name": name,
                "direction": direction,
                "cell": components[pad]["master"],
                "instance": pad,
                "bond_master": components[pairs[pad]]["master"],
                "x": ((bond_box[0] + bond_box[2]) / 2 - die[0]) / dbu,
                "y": ((bond_box[1] + bond_box[3]) / 2 - die[1]) / dbu,
            })
    return rows


# OUTPUT
def csv_table(header, body):
    lines = [".. csv-table::", "   :header: " + ", ".join(f'"{cell}"' for cell in header), ""]
    for row in body:
        lines.append("   " + ", ".join(f'"{cell}"' for cell in row))
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(text, width=79, break_on_hyphens=False)


def render(rows, layout, masters, def_label, digest):
    die = layout["die"]
    dbu = layout["dbu"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    supplies = sorted({row["name"] for row in rows if row["direction"] in ("power", "ground")},
                      key=lambda net: (net.startswith("IO"), net))
    bond_sizes = sorted({masters[row["bond_master"]]["size"] for row in rows})
    bond_size = " and ".join(f"{size[0]:g} x {size[1]:g} um" for size in bond_sizes)
    layers = sorted({shape[0] for pin in layout["pins"].values() if pin["use"] == "SIGNAL"
                     for shape in pin["shapes"]})

    counts = []
    for side in SIDES + ("total",):
        picked = [row for row in rows if side in ("total", row["side"])]
        signal = sum(row["direction"] not in ("power", "ground") for row in picked)
        cells = [side.capitalize(), signal]
        cells += [sum(row["name"] == net for row in picked) for net in supplies]
        cells.append(len(picked))
        counts.append(cells)

    pads = [[row["side"], row["order"], row["name"], row["direction"], row["cell"],
             f"{row['x']:.2f}", f"{row['y']:.2f}"] for row in rows]

    parts = [
        f".. Generated by scripts/pinout.py from {def_label}. Edit the script, not this file.",
        "",
        "Pinout",
        "======",
        "",
        paragraph(f"The die of {layout['design']} is {width:,.0f} x {height:,.0f} um. It has "
                  f"{len(rows)} pads, each with a {bond_size} bond pad just outside its pad cell, "
                  f"which carries the port's pin on {', '.join(layers)}. Coordinates are the bond "
                  "pad centres in um, from the south-west corner of the die as seen from above. "
                  "Pads are counted along each side from south to north on the west and east "
                  "sides, and from west to east on the north and south sides."),
        "",
        paragraph(f"This page is generated by scripts/pinout.py from the routed layout "
                  f"{def_label} (sha256 {digest[:16]}), and must be generated again whenever "
                  "the pad ring or the bond pads move."),
        "",
        "Pads per side",
        "-------------",
        "",
        csv_table(["Side", "Signal"] + supplies + ["Pads"], counts),
        "",
        "Pads",
        "----",
        "",
        csv_table(["Side", "Order", "Name", "Direction", "Pad cell", "Bond pad x", "Bond pad y"], pads),
        "",
    ]
    return "\n".join(parts)


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")
    return [os.path.join(platform, "sg13g2_io.lef"), os.path.join(platform, "bondpad_70x70.lef")]


def main():
    parser = argparse.ArgumentParser(description="Write the chip's pinout table from its routed DEF.")
    parser.add_argument("def_file", help="routed chip DEF")
    parser.add_argument("--lef", action="append", help="LEF of the pad and bond pad cells (default: the platform's)")
    parser.add_argument("-o", "--output", help="RST file to write (default: standard output)")
    arguments = parser.parse_args()

    lefs = arguments.lef or default_lefs()
    try:
        for path in [arguments.def_file] + lefs:
            if not os.path.isfile(path):
                raise PinoutError(f"missing file {path}")
        masters = read_masters(lefs)
        layout = read_def(arguments.def_file)
        rows = build_rows(layout, masters)
    except PinoutError as error:
        print(f"PINOUT FAIL {error}", file=sys.stderr)
        return 1

    with open(arguments.def_file, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    text = render(rows, layout, masters, os.path.relpath(arguments.def_file), digest)
    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    signals = sum(row["direction"] not in ("power", "ground") for row in rows)
    print(f"PINOUT PASS {len(rows)} pads, {signals} ports", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
