#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_pin  # noqa: E402

PORT_BIT = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?$")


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
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        with open(arguments.netlist) as handle:
            ports = netlist_pin.ports(handle.read(), arguments.top)
        for _, scan_in, scan_out, _ in chains:
            check_port(scan_in, "input", ports)
            check_port(scan_out, "output", ports)
        write_harness(arguments, chains, ports)
    except (OSError, DescriptionError, netlist_pin.NetlistError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    print(f"{len(chains)} chains from {arguments.chains}, longest {max(chain[3] for chain in chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
