#!/usr/bin/env python3
"""Compare the size and the pins of two abstracts of a block, and fail if they differ."""
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r'^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$', text, re.M | re.S)
    if not macro:
        sys.exit('%s: no MACRO' % path)
    body = macro.group(2)
    header = []
    for keyword in ('CLASS', 'ORIGIN', 'FOREIGN', 'SIZE', 'SYMMETRY'):
        header += [line.strip() for line in body.splitlines() if line.strip().startswith(keyword + ' ')]
    pins = []
    antennas = {}
    for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, re.M | re.S):
        lines = [line.strip() for line in pin.group(2).splitlines() if line.strip()]
        pins.append((pin.group(1), [line for line in lines if not line.startswith('ANTENNA')]))
        antennas[pin.group(1)] = [line for line in lines if line.startswith('ANTENNA')]
    if not pins:
        sys.exit('%s: no PIN' % path)
    return macro.group(1), header, pins, antennas


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: eco_pins.py START.lef NEW.lef')
    start = read_abstract(sys.argv[1])
    new = read_abstract(sys.argv[2])
    faults = []
    if start[0] != new[0]:
        faults.append('macro %s against %s' % (new[0], start[0]))
    if start[1] != new[1]:
        faults.append('size or origin: %s against %s' % (new[1], start[1]))
    if [name for name, _ in start[2]] != [name for name, _ in new[2]]:
        faults.append('pin names or order differ')
    for (name, lines), (_, new_lines) in zip(start[2], new[2]):
        if lines != new_lines:
            faults.append('pin %s differs' % name)
    for name, lines in start[3].items():
        if new[3].get(name) != lines:
            print('note: antenna figures of pin %s changed: %s' % (name, ' '.join(new[3].get(name) or [])))
    for fault in faults[:20]:
        print(fault)
    if faults:
        sys.exit('%s: %d differences in size and pins from %s' % (sys.argv[2], len(faults), sys.argv[1]))
    print('%s: size, origin and %d pins in order as in %s' % (sys.argv[2], len(new[2]), sys.argv[1]))


if __name__ == '__main__':
    main()
