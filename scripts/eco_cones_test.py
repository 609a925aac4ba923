#!/usr/bin/env python3
"""Bad and good inputs for the cone proof of scripts/eco_cones.py (--prove).

Two small netlists of the kit's cells: register r_rare takes x in the old one
and x XOR (the AND of 20 inputs) in the new one, a difference that the
script's 512 random patterns miss; register r_same takes AND(p, q) in the old
one and NOT(NAND(p, q)) in the new one, equal by another structure. The proof
must list r_rare and only r_rare, and must fail where the solver is missing
or answers anything but sat or unsat.
"""
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402

HEAD = '''module top (clk, rst_n, a, x, p, q);
  input clk;
  input rst_n;
  input [19:0] a;
  input x;
  input p;
  input q;
'''


def netlist(new):
    lines = [HEAD]
    if new:
        level = ['a[%d]' % bit for bit in range(20)]
        count = 0
        while len(level) > 1:
            following = []
            for index in range(0, len(level) - 1, 2):
                net = 'and_%d' % count
                lines.append('  wire %s;\n  sg13g2_and2_1 g_and_%d (.A(%s), .B(%s), .X(%s));\n'
                             % (net, count, level[index], level[index + 1], net))
                following.append(net)
                count += 1
            if len(level) % 2:
                following.append(level[-1])
            level = following
        lines.append('  wire d_rare;\n  sg13g2_xor2_1 g_xor (.A(x), .B(%s), .X(d_rare));\n' % level[0])
        lines.append('  wire n_pq;\n  wire d_same;\n  sg13g2_nand2_1 g_nand (.A(p), .B(q), .Y(n_pq));\n'
                     '  sg13g2_inv_1 g_inv (.A(n_pq), .Y(d_same));\n')
    else:
        lines.append('  wire d_rare;\n  sg13g2_buf_1 g_buf (.A(x), .X(d_rare));\n')
        lines.append('  wire d_same;\n  sg13g2_and2_1 g_pq (.A(p), .B(q), .X(d_same));\n')
    for name, net in (('r_rare', 'd_rare'), ('r_same', 'd_same')):
        lines.append('  sg13g2_dfrbpq_1 %s (.CLK(clk), .D(%s), .RESET_B(rst_n), .Q());\n' % (name, net))
    lines.append('endmodule\n')
    return ''.join(lines)


def run(folder, lib, solver):
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'eco_cones.py'),
               '--old', os.path.join(folder, 'old.v'), '--new', os.path.join(folder, 'new.v'), '--prove',
               '--solver', solver, '--lib', lib, '--edits', os.path.join(folder, 'edits.tcl'),
               '--report', os.path.join(folder, 'endpoints.txt')]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', required=True, help="the kit's slow Liberty")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, new in (('old.v', False), ('new.v', True)):
        with open(os.path.join(args.out, name), 'w') as out:
            out.write(netlist(new))
    failures = 0

    # The random patterns alone do not tell r_rare apart.
    cells = eco_cones.read_liberty([args.lib])
    old = eco_cones.Design(os.path.join(args.out, 'old.v'), cells)
    new = eco_cones.Design(os.path.join(args.out, 'new.v'), cells)
    if old.values()['d_rare'] != new.values()['d_rare']:
        print('FAIL the random patterns tell r_rare apart, so this case does not test the proof')
        failures += 1

    result = run(args.out, args.lib, 'z3')
    listed = open(os.path.join(args.out, 'endpoints.txt')).read() if result.returncode == 0 else ''
    if result.returncode != 0:
        print('FAIL the proof did not run: %s' % (result.stdout + result.stderr)[-300:])
        failures += 1
    elif '  differs r_rare D' not in listed.splitlines() or 'r_same' in listed:
        print('FAIL the proof listed:\n' + listed)
        failures += 1
    else:
        print('pass: the proof lists r_rare D and not r_same')

    for solver, text in (('no-such-solver', 'is not installed'), ('/bin/echo', 'did not settle')):
        result = run(args.out, args.lib, solver)
        if result.returncode == 0 or text not in result.stdout + result.stderr:
            print('FAIL solver %s: exit %d, expected "%s"' % (solver, result.returncode, text))
            failures += 1
        else:
            print('pass: solver %s is refused (%s)' % (solver, text))
    print('ECO CONES TEST %s' % ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
