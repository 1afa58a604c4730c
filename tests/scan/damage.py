#!/usr/bin/env python3
"""Damaged copies of a good bank netlist, which the scan shift check must reject."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Level, read_netlist  # noqa: E402


def reconnect(text, instance, pin, net):
    """Text with one pin of one instance moved to another net or constant."""
    name = re.escape("\\" + instance + " ") if re.search(r"[^A-Za-z0-9_]", instance) else re.escape(instance) + r"\s"
    header = re.search(r"^ \w+ " + name, text, re.M)
    if not header:
        sys.exit(f"damage: no instance {instance}")
    end = text.index(";", header.end())
    body = text[header.start():end]
    net_text = net if net.startswith("1'b") or not re.search(r"[^A-Za-z0-9_]", net) else "\\" + net + " "
    changed, count = re.subn(r"\." + pin + r"\((\\\S+ |[^()]+)\)", lambda match: f".{pin}({net_text})", body)
    if count != 1:
        sys.exit(f"damage: {instance} has no pin {pin}")
    return text[:header.start()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--skip", required=True, help="netlist whose chain 1 skips its 101st flop")
    parser.add_argument("--scan-enable-low", required=True, help="netlist with chain 2's 501st flop out of shift")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    bank = Level(read_netlist(args.netlist)["ere_bank"], {})
    bank.trace_all()

    # The SI of the flop after the skipped one takes the skipped flop's own SI net
    flops = bank.chains[1]["flops"]
    skipped, follower = flops[100], flops[101]
    with open(args.skip, "w") as handle:
        handle.write(reconnect(text, follower, "SI", bank.pins[skipped]["SI"]))
    print(f"damage: {follower} SI moved to {bank.pins[skipped]['SI']}, past {skipped}")

    # Scan enable tied low, which no SI or QN connection shows
    target = bank.chains[2]["flops"][500]
    with open(args.scan_enable_low, "w") as handle:
        handle.write(reconnect(text, target, "SE", "1'b0"))
    print(f"damage: {target} SE tied low")


if __name__ == "__main__":
    main()
