#!/usr/bin/env python3
import argparse
import os
import re
import sys

# The set pin of the set flops joins its gate input to met1 through a contact that the kit's
# abstract leaves out. The router dropped its own contact onto the gate input beside it, and the two
# merged into one contact longer than 0.17 um (rule ct.1_b, 44 places in sign-off run s4). The copy
# marks that contact as an obstruction, so the router keeps its contacts clear of it.
HIDDEN_CONTACT = "6.640000 1.445000 6.810000 1.615000"
MASTERS = ["sky130_fd_sc_hd__sdfstp_1", "sky130_fd_sc_hd__sdfstp_2", "sky130_fd_sc_hd__sdfstp_4"]


def add_contact(text, master):
    start = text.find(f"\nMACRO {master}\n")
    end = text.find(f"\nEND {master}\n", start)
    if start < 0 or end < 0:
        raise ValueError(f"{master} not found")
    body = text[start:end]
    pin = re.search(r"\n\s*PIN SET_B\n.*?\n\s*END SET_B\n", body, re.S)
    if not pin or "1.415000 6.870000 1.460000" not in pin.group(0):
        raise ValueError(f"{master}: SET_B is not the pin this copy was written for")
    obs = re.search(r"\n(\s*)OBS\n(.*)$", body, re.S)
    if not obs:
        raise ValueError(f"{master}: no OBS section")
    layer = re.search(r"\n(\s*)LAYER mcon ;\n", obs.group(0))
    if not layer:
        raise ValueError(f"{master}: no mcon layer in OBS")
    indent = layer.group(1) + "  "
    at = start + obs.start() + layer.end()
    return text[:at] + f"{indent}RECT {HIDDEN_CONTACT} ;\n" + text[at:]


def main():
    parser = argparse.ArgumentParser(description="Write a run-time copy of the cell LEF with the set flops' hidden contact.")
    parser.add_argument("--out", required=True, help="folder for the copy")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"))
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    try:
        for master in MASTERS:
            text = add_contact(text, master)
    except ValueError as error:
        sys.exit(f"{args.lef}: {error}")
    os.makedirs(args.out, exist_ok=True)
    target = os.path.join(args.out, os.path.basename(args.lef))
    with open(target + ".new", "w") as handle:
        handle.write(text)
    os.replace(target + ".new", target)
    print(f"{target}: contact obstruction added to {len(MASTERS)} set flops")


if __name__ == "__main__":
    main()
