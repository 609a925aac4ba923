#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg"}


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"line {line}: unexpected character {match.group()!r}")
        yield kind, match.group(), match.start(), match.end()


def statements(text):
    """Statements of the netlist as token lists, each with the module that holds it."""
    module = None
    current = []
    for token in tokens(text):
        kind, value = token[0], token[1]
        if kind == "name" and value == "endmodule" and not current:
            module = None
            continue
        current.append(token)
        if value == ";":
            if current[0][1] == "module":
                module = bare(current[1][1])
            yield module, current
            current = []
    if current:
        raise NetlistError("netlist ends inside a statement")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def instances(text, module):
    """Cell instances of one module: (cell, name, {pin: (text, start, end)})."""
    found_module = False
    for holder, statement in statements(text):
        if holder != module:
            continue
        found_module = True
        if statement[0][1] in KEYWORDS or len(statement) < 4:
            continue
        if statement[0][0] not in ("name", "escaped"):
            continue
        position = 1
        if statement[position][1] == "#":
            depth = 0
            position += 1
            while True:
                value = statement[position][1]
                depth += value == "("
                depth -= value == ")"
                position += 1
                if depth == 0:
                    break
        cell = statement[0][1]
        name = bare(statement[position][1])
        position += 1
        if statement[position][1] != "(":
            continue
        pins = {}
        position += 1
        while statement[position][1] == ".":
            pin = bare(statement[position + 1][1])
            if statement[position + 2][1] != "(":
                raise NetlistError(f"instance {name}: pin {pin} without a connection")
            depth = 1
            first = position + 3
            last = first
            while depth:
                value = statement[last][1]
                depth += value == "("
                depth -= value == ")"
                last += 1
            connection = statement[first:last - 1]
            if connection:
                pins[pin] = (" ".join(t[1] for t in connection), connection[0][2], connection[-1][3])
            else:
                pins[pin] = ("", statement[last - 1][2], statement[last - 1][2])
            position = last
            if statement[position][1] == ",":
                position += 1
        yield cell, name, pins
    if not found_module:
        raise NetlistError(f"no module {module} in the netlist")


def ports(text, module):
    """Ports of one module as {name: (direction, msb, lsb)}, with msb and lsb None for a scalar."""
    found = {}
    for holder, statement in statements(text):
        if holder != module or statement[0][1] not in ("module", "input", "output", "inout"):
            continue
        direction = None
        width = (None, None)
        position = 0
        while position < len(statement):
            value = statement[position][1]
            if value in ("input", "output", "inout"):
                direction = value
                width = (None, None)
            elif value == "[" and direction:
                close = position + 4
                if statement[position + 2][1] != ":" or statement[close][1] != "]":
                    raise NetlistError(f"module {module}: unreadable port range")
                width = (int(statement[position + 1][1]), int(statement[position + 3][1]))
                position = close
            elif statement[position][0] in ("name", "escaped") and direction and value not in ("wire", "logic", "reg"):
                found[bare(value)] = (direction, *width)
            position += 1
    if not found:
        raise NetlistError(f"no ports of module {module} in the netlist")
    return found


def find_pin(text, module, pattern, pin, cell=None):
    regex = re.compile(pattern)
    matches = [(c, n, p) for c, n, p in instances(text, module)
               if regex.search(n) and (cell is None or c == cell)]
    if not matches:
        raise NetlistError(f"no instance of {module} matches {pattern}")
    if len(matches) > 1:
        names = ", ".join(n for _, n, _ in matches[:5])
        raise NetlistError(f"{len(matches)} instances match {pattern}: {names}")
    cell_name, name, pins = matches[0]
    if pin not in pins or not pins[pin][0]:
        raise NetlistError(f"instance {name} ({cell_name}) has no connection on pin {pin}")
    return cell_name, name, pins[pin]


def reference(net):
    """The net as it is written after a hierarchical path."""
    if net.startswith("\\"):
        return net + " "
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\s*\[\s*\d+\s*\])?", net):
        raise NetlistError(f"connection {net!r} is no single net")
    return net.replace(" ", "")


def probe(arguments, text):
    lines = []
    for label, pattern, pin, cell in ((arguments.label, arguments.instance, arguments.pin, arguments.cell),
                                      (arguments.second_label, arguments.second_instance, arguments.second_pin,
                                       arguments.second_cell)):
        if label is None:
            continue
        cell_name, name, (net, _, _) = find_pin(text, arguments.module, pattern, pin, cell)
        path = f"{arguments.scope}.{reference(net)}"
        print(f"{label}: {name}/{pin} ({cell_name}) drives net {net}")
        lines.append(f"`define CLOCK_{label}_NET {path}")
        lines.append(f"`define CLOCK_{label}_NAME \"{name}/{pin} net {net.replace(chr(92), '')}\"")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def tie(arguments, text):
    cell_name, name, (net, start, end) = find_pin(text, arguments.module, arguments.instance, arguments.pin,
                                                  arguments.cell)
    value = "1'b1" if arguments.value == "1" else "1'b0"
    print(f"tied {name}/{arguments.pin} ({cell_name}) to {value}, was {net}")
    with open(arguments.output, "w") as handle:
        handle.write(text[:start] + value + text[end:])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    probe_parser = commands.add_parser("probe", help="write the hierarchical names of clock nets")
    probe_parser.add_argument("--netlist", required=True)
    probe_parser.add_argument("--module", required=True)
    probe_parser.add_argument("--scope", required=True)
    probe_parser.add_argument("--label", required=True)
    probe_parser.add_argument("--instance", required=True, help="regular expression on instance names")
    probe_parser.add_argument("--pin", required=True)
    probe_parser.add_argument("--cell")
    probe_parser.add_argument("--second-label")
    probe_parser.add_argument("--second-instance")
    probe_parser.add_argument("--second-pin")
    probe_parser.add_argument("--second-cell")
    probe_parser.add_argument("-o", "--output", required=True)

    tie_parser = commands.add_parser("tie", help="copy the netlist with one pin tied to a constant")
    tie_parser.add_argument("--netlist", required=True)
    tie_parser.add_argument("--module", required=True)
    tie_parser.add_argument("--instance", required=True)
    tie_parser.add_argument("--pin", required=True)
    tie_parser.add_argument("--cell")
    tie_parser.add_argument("--value", choices=("0", "1"), required=True)
    tie_parser.add_argument("-o", "--output", required=True)

    arguments = parser.parse_args()
    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
        if arguments.command == "probe":
            probe(arguments, text)
        else:
            tie(arguments, text)
    except (OSError, NetlistError, IndexError) as error:
        kind = "netlist ends inside an instance" if isinstance(error, IndexError) else str(error)
        print(f"error: {arguments.netlist}: {kind}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
