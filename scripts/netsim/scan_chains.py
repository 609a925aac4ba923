#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_pin  # noqa: E402

PORT_BIT = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?$")

# Cells on a scan path, each with the pin that takes the chain's data. The scan output mux takes
# it on A1, and a scan flop is one shift cycle.
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "p2c"}
SCAN_PATH_CELLS = (
    (re.compile(r"sg13g2_sdf"), "SCD", 1),
    (re.compile(r"sg13g2_dllr"), "D", 0),
    (re.compile(r"sg13g2_(buf|inv|dlygate)"), "A", 0),
    (re.compile(r"sg13g2_mux2"), "A1", 0),
)


class DescriptionError(Exception):
    pass


def read_chains(path):
    if not os.path.isfile(path):
        raise DescriptionError(f"no chain description: {path}")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 4 or not fields[3].isdigit() or int(fields[3]) < 1:
                raise DescriptionError(f"{path}:{number}: expected 'name scan_in scan_out length', got {line.strip()!r}")
            chains.append((fields[0], fields[1], fields[2], int(fields[3])))
    if not chains:
        raise DescriptionError(f"{path}: no chains listed")
    for column, what in ((0, "name"), (1, "scan input"), (2, "scan output")):
        values = [chain[column] for chain in chains]
        repeated = sorted({value for value in values if values.count(value) > 1})
        if repeated:
            raise DescriptionError(f"{path}: {what} listed twice: {', '.join(repeated)}")
    return chains


class Module:
    """Drivers of the nets of one module, with bus pins of submodule instances split into bits."""

    def __init__(self, text, name, submodules):
        self.name = name
        self.ports = netlist_pin.ports(text, name)
        self.drivers = {}
        self.instances = {}
        self.pads = {}
        for cell, instance, pins in netlist_pin.instances(text, name):
            connections = {}
            for pin, (connection, _, _) in pins.items():
                nets = [net.replace(" ", "") for net in connection.strip("{} ").split(",")]
                if cell in submodules and len(nets) > 1:
                    _, msb, lsb = submodules[cell].ports[pin]
                    step = -1 if msb >= lsb else 1
                    for offset, net in enumerate(nets):
                        connections[f"{pin}[{msb + step * offset}]"] = net
                else:
                    connections[pin] = nets[0]
            self.instances[instance] = (cell, connections)
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if cell in submodules:
                    output = submodules[cell].ports[base][0] == "output"
                else:
                    output = pin in OUTPUT_PINS
                if output and net:
                    self.drivers[net] = (instance, pin)
                if pin == "pad" and cell.startswith("sg13g2_IOPad"):
                    self.pads[net] = instance

    def is_input(self, net):
        match = PORT_BIT.match(net)
        return bool(match) and match.group(1) in self.ports and self.ports[match.group(1)][0] == "input"


def count_flops(top, modules, scan_in, scan_out):
    """Scan flops between two ports of the top, found by walking back from the scan output."""
    module = modules[top]
    stack = []
    net = scan_out
    if net in module.pads:
        net = module.instances[module.pads[net]][1].get("c2p", "")
    flops = 0
    for _ in range(1000000):
        if module.is_input(net):
            if not stack:
                if net == scan_in:
                    return flops
                raise DescriptionError(f"the chain to {scan_out} reaches input {net}, not {scan_in}")
            module, instance = stack.pop()
            net = module.instances[instance][1].get(net, "")
            continue
        if net not in module.drivers:
            raise DescriptionError(f"the chain to {scan_out} meets {net or 'an open pin'} in {module.name}, "
                                   "which nothing drives")
        instance, pin = module.drivers[net]
        cell, connections = module.instances[instance]
        if cell in modules:
            stack.append((module, instance))
            module = modules[cell]
            net = pin
            continue
        if cell.startswith("sg13g2_IOPadIn"):
            if stack or connections.get("pad") != scan_in:
                raise DescriptionError(f"the chain to {scan_out} starts at the pad of {connections.get('pad')}, "
                                       f"not {scan_in}")
            return flops
        for pattern, data_pin, cycles in SCAN_PATH_CELLS:
            if pattern.match(cell):
                flops += cycles
                net = connections.get(data_pin, "")
                break
        else:
            raise DescriptionError(f"the chain to {scan_out} meets {instance} ({cell}), which is no scan path cell")
    raise DescriptionError(f"the chain to {scan_out} does not end")


def check_port(port, direction, ports):
    match = PORT_BIT.match(port)
    if not match:
        raise DescriptionError(f"port {port!r} is not a name or a name with one bit index")
    name, index = match.group(1), match.group(2)
    if name not in ports:
        raise DescriptionError(f"port {name} is not a port of the netlist's top")
    port_direction, msb, lsb = ports[name]
    if port_direction != direction:
        raise DescriptionError(f"port {name} is an {port_direction}, the chain needs an {direction}")
    if (index is None) != (msb is None):
        raise DescriptionError(f"port {port} does not match the width of {name}")
    if index is not None and not min(msb, lsb) <= int(index) <= max(msb, lsb):
        raise DescriptionError(f"port {port} lies outside {name}[{msb}:{lsb}]")


def parse_setting(text, ports):
    name, _, value = text.partition("=")
    if name not in ports or ports[name][0] != "input" or ports[name][1] is not None or value not in ("0", "1"):
        raise DescriptionError(f"setting {text!r} is not a scalar input set to 0 or 1")
    return name, value


def write_harness(arguments, chains, ports):
    settings = dict(parse_setting(text, ports) for text in arguments.set)
    if arguments.clock not in ports or ports[arguments.clock][0] != "input":
        raise DescriptionError(f"shift clock {arguments.clock} is not an input of the netlist's top")
    driven = {PORT_BIT.match(chain[1]).group(1) for chain in chains}
    if arguments.clock in driven or driven & set(settings):
        raise DescriptionError("a scan input is also the shift clock or a held input")
    if arguments.expect is not None and len(chains) != arguments.expect:
        raise DescriptionError(f"{len(chains)} chains listed, {arguments.expect} expected")

    def quoted(values):
        return ", ".join(f'"{value}"' for value in values)

    def declaration(name):
        _, msb, lsb = ports[name]
        return f"logic [{msb}:{lsb}] {name};" if msb is not None else f"logic {name};"

    lines = [
        f"localparam int    CHAINS = {len(chains)};",
        f"localparam int    LONGEST = {max(chain[3] for chain in chains)};",
        f"localparam int    SEED = {arguments.seed};",
        f"localparam real   HALF_PERIOD_NS = {arguments.period_ns / 2.0};",
        f"localparam string NAME [CHAINS] = '{{{quoted(chain[0] for chain in chains)}}};",
        f"localparam string SCAN_IN [CHAINS] = '{{{quoted(chain[1] for chain in chains)}}};",
        f"localparam string SCAN_OUT [CHAINS] = '{{{quoted(chain[2] for chain in chains)}}};",
        f"localparam int    LENGTH [CHAINS] = '{{{', '.join(str(chain[3]) for chain in chains)}}};",
        "",
        "logic shift_clock = 1'b0;",
    ]
    lines += [declaration(name) for name in ports if name != arguments.clock]
    lines += ["", f"{arguments.top} dut ("]
    connections = [f"  .{name} ({'shift_clock' if name == arguments.clock else name})" for name in ports]
    lines += [",\n".join(connections), ");", ""]

    # Inputs other than the clock, the scan inputs and the held ones are driven to 0.
    lines += ["function automatic void hold_inputs();"]
    for name, (direction, msb, _) in ports.items():
        if direction == "input" and name != arguments.clock:
            value = settings.get(name, "0")
            lines.append(f"  {name} = {value if msb is None else chr(39) + value};")
    lines += ["endfunction", ""]

    lines += ["function automatic void drive_scan_in(input logic [CHAINS-1:0] bits);"]
    lines += [f"  {chain[1]} = bits[{index}];" for index, chain in enumerate(chains)]
    lines += ["endfunction", ""]

    lines += ["function automatic logic [CHAINS-1:0] sample_scan_out();", "  logic [CHAINS-1:0] bits;"]
    lines += [f"  bits[{index}] = {chain[2]};" for index, chain in enumerate(chains)]
    lines += ["  return bits;", "endfunction", ""]

    text = "\n".join(lines)
    with open(arguments.output, "w") as handle:
        handle.write(text)


# Each scan flop must add one shift cycle. A falling-edge flop behind a rising-edge flop loads that
# flop's bit half a cycle later and adds none, so its chain fails here or in the simulation.
def check_flop_counts(arguments, chains):
    modules = {}
    for entry in arguments.module_netlist:
        name, _, path = entry.partition("=")
        with open(path) as handle:
            modules[name] = Module(handle.read(), name, {})
    with open(arguments.netlist) as handle:
        modules[arguments.top] = Module(handle.read(), arguments.top, modules)
    wrong = []
    counted = []
    for name, scan_in, scan_out, length in chains:
        flops = count_flops(arguments.top, modules, scan_in, scan_out)
        print(f"{name}: {flops} scan flops, {length} shift cycles listed")
        counted.append(f"{name} {scan_in} {scan_out} {flops}")
        if flops != length:
            wrong.append(f"{name} lists {length} shift cycles for {flops} scan flops")
    if arguments.write_counted:
        with open(arguments.write_counted, "w") as handle:
            handle.write("\n".join(counted) + "\n")
    elif wrong:
        raise DescriptionError("every scan flop must add a shift cycle: " + ", ".join(wrong))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain description, one 'name scan_in scan_out length' a line")
    parser.add_argument("--netlist", required=True, help="netlist that holds the top module")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True, help="shift clock input")
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--set", action="append", default=[], metavar="INPUT=VALUE", help="input held during shift")
    parser.add_argument("--expect", type=int, help="number of chains the design must have")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count-flops", action="store_true",
                        help="require each length to equal the scan flops that the chain passes in the netlists")
    parser.add_argument("--write-counted", metavar="FILE",
                        help="with --count-flops, write the list with the counted lengths instead of failing on them")
    parser.add_argument("--module-netlist", action="append", default=[], metavar="MODULE=FILE",
                        help="netlist of a submodule that chains pass through")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        with open(arguments.netlist) as handle:
            ports = netlist_pin.ports(handle.read(), arguments.top)
        for _, scan_in, scan_out, _ in chains:
            check_port(scan_in, "input", ports)
            check_port(scan_out, "output", ports)
        if arguments.count_flops:
            check_flop_counts(arguments, chains)
        write_harness(arguments, chains, ports)
    except (OSError, DescriptionError, netlist_pin.NetlistError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    print(f"{len(chains)} chains from {arguments.chains}, longest {max(chain[3] for chain in chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
