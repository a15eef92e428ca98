#!/usr/bin/env python3
"""Move the enable of one copied clock gate to another gate's enable in a copy of a netlist.

The copy keeps its clock and output, so only the enable that its flops see is wrong, which an
equivalence check that takes copies of clock gates must report as a difference.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--copy-prefix", default="clk_gate_copy_")
    args = parser.parse_args()
    text = open(args.netlist).read()

    # buffers between an enable and its source
    source = {}
    gates = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if BUFFER.match(cell) and "A" in pins and "X" in pins:
            source[pins["X"]] = pins["A"]
        if "__sdlclkp_" in cell and "GATE" in pins:
            gates.append((name, pins["GATE"], match))

    def root(net):
        seen = set()
        while net in source and net not in seen:
            seen.add(net)
            net = source[net]
        return net

    copies = [gate for gate in gates if gate[0].startswith(args.copy_prefix)]
    if not copies:
        sys.exit(f"no clock gate named {args.copy_prefix}* in {args.netlist}")
    name, enable, match = copies[0]
    donors = [gate for gate in gates
              if not gate[0].startswith(args.copy_prefix) and root(gate[1]) != root(enable)]
    if not donors:
        sys.exit(f"no gate with another enable than {name}")
    donor_name, donor_enable, _ = donors[0]

    body = match.group(0)
    changed = body.replace(f".GATE({enable})", f".GATE({donor_enable})", 1)
    if changed == body:
        sys.exit(f"enable pin of {name} not found")
    sys.stdout.write(text[:match.start()] + changed + text[match.end():])
    print(f"{name}: enable {enable} (from {root(enable)}) replaced by {donor_enable} of {donor_name} "
          f"(from {root(donor_enable)})", file=sys.stderr)


if __name__ == "__main__":
    main()
