#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_pin import NetlistError, instances, reference, statements  # noqa: E402

MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
MODEL_PORT = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)
BRANCH_NET = "reset_branch"

# Buffers, inverters and hold delay cells pass the reset on, as do the test multiplexers on their
# data inputs. A test multiplexer is any multiplexer selected by the test mode port, because the
# layout's changes can add copies of one under names of their own.
PASSING_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INPUT_PAD = re.compile(r"^sg13g2_IOPad(In|InOut)")
RESET_PINS = {"RESET_B", "SET_B"}
LATCH_CELL = re.compile(r"^sg13g2_dl[hl]")


def cell_pins(paths):
    """Pin directions of every cell model as {cell: {pin: direction}}."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODEL_MODULE.finditer(text):
            pins = {}
            for port in MODEL_PORT.finditer(match.group(3)):
                for name in port.group(2).split(","):
                    name = name.strip().split()[-1] if name.strip() else ""
                    if name:
                        pins[name] = port.group(1)
            cells[match.group(1)] = pins
    return cells


def nets_of(connection):
    """The single nets of a connection, a concatenation split into its parts; constants left out."""
    found = []
    for part in connection.strip("{} ").split(","):
        part = part.strip()
        if not part or re.match(r"^\d", part):
            continue
        if part.startswith("\\"):
            found.append(part.split()[0])
        else:
            found.append(part.replace(" ", ""))
    return found


def module_header_end(text, module):
    for holder, statement in statements(text):
        if holder == module and statement[0][1] == "module":
            return statement[-1][3]
    raise NetlistError(f"no module {module} in the netlist")


def port_directions(text, module):
    for holder, statement in statements(text):
        if holder != module or statement[0][1] not in ("input", "output", "inout"):
            continue
        direction = statement[0][1]
        for kind, value, _, _ in statement[1:]:
            if kind in ("name", "escaped") and value not in ("wire", "logic", "reg"):
                yield value, direction


def pin_delay(seed, instance, pin, most):
    digest = hashlib.sha256(f"{seed}/{instance}/{pin}".encode()).digest()
    fraction = int.from_bytes(digest[:8], "big") / float(1 << 64)
    return round(fraction * most, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell models, for their pin directions")
    parser.add_argument("--root-instance", required=True, help="regular expression on instance names")
    parser.add_argument("--root-pin", required=True)
    parser.add_argument("--test-mode-port", required=True)
    parser.add_argument("--macro-reset", action="append", default=[], metavar="MODULE:PIN",
                        help="a macro whose PIN is cleared by the reset counts as cleared itself")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-delay-ns", type=float, default=1.0)
    parser.add_argument("--sets", type=int, default=1, help="sets of delays, from seeds counted up")
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--include-out", required=True)
    parser.add_argument("--list-out")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
        models = cell_pins(arguments.cells)
        macro_resets = defaultdict(set)
        for item in arguments.macro_reset:
            module, _, pin = item.partition(":")
            macro_resets[module].add(pin)

        # CONNECTIVITY
        cells = list(instances(text, arguments.module))
        loads = defaultdict(list)
        driven = set()
        for index, (cell, name, pins) in enumerate(cells):
            directions = models.get(cell)
            for pin, (connection, _, _) in pins.items():
                for net in nets_of(connection):
                    if directions is None or directions.get(pin) in ("input", "inout"):
                        loads[net].append((index, pin))
                    elif directions.get(pin) == "output":
                        driven.add(net)
        for name, direction in port_directions(text, arguments.module):
            if direction == "input":
                driven.add(name)

        def outputs(index):
            cell, _, pins = cells[index]
            directions = models.get(cell)
            found = []
            for pin, (connection, _, _) in pins.items():
                nets = nets_of(connection)
                if directions is None:
                    found += [net for net in nets if net not in driven and net.split("[")[0] not in driven]
                elif directions.get(pin) == "output":
                    found += nets
            return found

        root_pattern = re.compile(arguments.root_instance)
        roots = [index for index, (_, name, _) in enumerate(cells) if root_pattern.search(name)]
        if len(roots) != 1:
            raise NetlistError(f"{len(roots)} instances match {arguments.root_instance}")
        root_cell, root_name, root_pins = cells[roots[0]]
        if arguments.root_pin not in root_pins:
            raise NetlistError(f"instance {root_name} ({root_cell}) has no pin {arguments.root_pin}")
        root_net = nets_of(root_pins[arguments.root_pin][0])[0]

        # TEST MODE
        test_mode = set()
        pending = [arguments.test_mode_port]
        while pending:
            net = pending.pop()
            if net in test_mode:
                continue
            test_mode.add(net)
            for index, pin in loads[net]:
                if PASSING_CELL.match(cells[index][0]) or INPUT_PAD.match(cells[index][0]):
                    pending += outputs(index)

        def test_mux(index, pin):
            cell, _, pins = cells[index]
            return (cell.startswith("sg13g2_mux2") and pin in ("A0", "A1") and "S" in pins
                    and set(nets_of(pins["S"][0])) <= test_mode)

        # NETS THAT THE RESET CLEARS
        # The tree holds the root and what the passing cells make of it. Every register or macro
        # that it clears adds its outputs, and their own passing cells, as further sources.
        tree = set()
        sources = set()
        cleared = set()
        passing = set()
        pending = [(root_net, True)]
        while pending:
            net, on_tree = pending.pop()
            if net in sources:
                continue
            sources.add(net)
            if on_tree:
                tree.add(net)
            for index, pin in loads[net]:
                cell, name, _ = cells[index]
                if cell not in models:
                    if pin in macro_resets.get(cell, ()) and index not in cleared:
                        cleared.add(index)
                        pending += [(output, False) for output in outputs(index)]
                    continue
                if PASSING_CELL.match(cell) or test_mux(index, pin):
                    passing.add((index, pin))
                    pending += [(output, on_tree) for output in outputs(index)]
                elif pin in RESET_PINS and index not in cleared:
                    cleared.add(index)
                    pending += [(output, False) for output in outputs(index)]

        # DATA PINS ON THOSE NETS
        branches = []
        for net in sorted(sources):
            for index, pin in loads[net]:
                cell, name, pins = cells[index]
                directions = models.get(cell)
                if directions is None or directions.get(pin) != "input" or (index, pin) in passing:
                    continue
                if pin in RESET_PINS or pin == "CLK":
                    continue
                if LATCH_CELL.match(cell) and pin in ("GATE", "GATE_N"):
                    continue
                if "output" not in directions.values():
                    continue
                branches.append((net, index, pin))
        if not branches:
            raise NetlistError(f"no data pin is driven from {root_net}")
        if re.search(rf"\b{BRANCH_NET}\b", text):
            raise NetlistError(f"the netlist already has a net named {BRANCH_NET}")

        # NETLIST WITH THE PINS DETACHED
        edits = []
        for number, (net, index, pin) in enumerate(branches):
            _, start, end = cells[index][2][pin]
            edits.append((start, end, f"{BRANCH_NET}[{number}]"))
        header = module_header_end(text, arguments.module)
        edits.append((header, header, f"\n  wire [{len(branches) - 1}:0] {BRANCH_NET};"))
        edits.sort()
        parts = []
        position = 0
        for start, end, replacement in edits:
            parts.append(text[position:start])
            parts.append(replacement)
            position = end
        parts.append(text[position:])
        with open(arguments.netlist_out, "w") as handle:
            handle.write("".join(parts))

        # DELAYED COPIES
        # Each set of delays takes the seed plus its number, and the testbench picks the set.
        delays = [[pin_delay(arguments.seed + number, cells[index][1], pin, arguments.max_delay_ns)
                   for number in range(arguments.sets)] for _, index, pin in branches]
        by_net = defaultdict(list)
        for number, (net, _, _) in enumerate(branches):
            by_net[net].append(number)
        scope = arguments.scope
        most = max(max(pin) for pin in delays)
        lines = [f"`define RESET_ROOT_NET {scope}.{reference(root_net)}",
                 f"`define RESET_ROOT_NAME \"{root_name}/{arguments.root_pin}\"",
                 f"localparam int RESET_BRANCHES = {len(branches)};",
                 f"localparam int RESET_BRANCH_SETS = {arguments.sets};",
                 f"localparam int RESET_BRANCH_SEED = {arguments.seed};",
                 f"localparam real RESET_BRANCH_MAX_NS = {most:.3f};",
                 f"logic [{len(branches) - 1}:0] reset_branch_delayed;",
                 f"real reset_branch_delay [{arguments.sets}][{len(branches)}];",
                 "int reset_branch_set;",
                 "",
                 "initial begin"]
        for number, pin in enumerate(delays):
            lines.append("  " + " ".join(f"reset_branch_delay[{set_number}][{number}] = {delay:.3f};"
                                         for set_number, delay in enumerate(pin)))
        lines += [f"  force {scope}.{BRANCH_NET}[{number}] = reset_branch_delayed[{number}];"
                  for number in range(len(branches))]
        lines += ["end", ""]
        for net, numbers in by_net.items():
            path = f"{scope}.{reference(net)}"
            lines.append(f"always @({path})" + (" begin" if len(numbers) > 1 else ""))
            for number in numbers:
                lines.append(f"  reset_branch_delayed[{number}] <= "
                             f"#(reset_branch_delay[reset_branch_set][{number}]) {path};")
            if len(numbers) > 1:
                lines.append("end")
        lines.append("")
        with open(arguments.include_out, "w") as handle:
            handle.write("\n".join(lines))
        if arguments.list_out:
            with open(arguments.list_out, "w") as handle:
                for number, (net, index, pin) in enumerate(branches):
                    handle.write(f"{number} {' '.join(f'{delay:.3f}' for delay in delays[number])} "
                                 f"{cells[index][1]}/{pin} ({cells[index][0]}) {net.lstrip(chr(92))}\n")
    except (OSError, NetlistError, IndexError) as error:
        kind = "netlist ends inside an instance" if isinstance(error, IndexError) else str(error)
        print(f"error: {arguments.netlist}: {kind}", file=sys.stderr)
        return 1

    tree_cells = sum(1 for index in cleared if cells[index][0] in models)
    print(f"reset root {root_name}/{arguments.root_pin} drives net {root_net.lstrip(chr(92))}")
    print(f"{len(tree)} nets on the reset tree, {tree_cells} cells and "
          f"{len(cleared) - tree_cells} macros cleared by it, {len(sources)} nets cleared in all")
    print(f"{len(branches)} data pins on {len(by_net)} of those nets, {arguments.sets} sets of delays "
          f"from 0 to {most:.3f} ns, seeds from {arguments.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
