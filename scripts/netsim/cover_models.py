#!/usr/bin/env python3
import argparse
import re
import sys

MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
CLASS = re.compile(r"^\s*CLASS\s+(\w+)")
PIN = re.compile(r"^\s*PIN\s+(\S+)")
END = re.compile(r"^\s*END\s+(\S+)")


def cover_macros(path):
    """Macros of CLASS COVER in a LEF file, each with its pin names."""
    macros = {}
    name = None
    kind = None
    pins = []
    with open(path) as handle:
        for line in handle:
            match = MACRO.match(line)
            if match:
                name, kind, pins = match.group(1), None, []
                continue
            if name is None:
                continue
            match = CLASS.match(line)
            if match and kind is None:
                kind = match.group(1)
                continue
            match = PIN.match(line)
            if match:
                pins.append(match.group(1))
                continue
            match = END.match(line)
            if match and match.group(1) == name:
                if kind == "COVER":
                    macros[name] = pins
                name = None
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    # Cover cells such as bond pads are metal only, so each pin is a plain inout with nothing behind it.
    lines = []
    try:
        for path in arguments.lef:
            for name, pins in cover_macros(path).items():
                lines.append(f"module {name} ({', '.join(pins)});")
                lines += [f"  inout {pin};" for pin in pins]
                lines += ["endmodule", ""]
                print(f"cover cell {name} with pins {' '.join(pins) or 'none'}")
    except OSError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    if not lines:
        print(f"error: no cover cell in {' '.join(arguments.lef)}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
