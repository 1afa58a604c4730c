#!/usr/bin/env python3
"""Fewest registers on a loop from a net back to itself in a Yosys JSON netlist."""

import argparse
import collections
import json
import sys

CONTROL_PORTS = {"EN", "SRST", "ARST", "CE", "CLR", "SET", "AD", "ALOAD"}


def is_register(cell_type):
    return "ff" in cell_type or cell_type.startswith("$dlatch")


def bit_names(module):
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
    return names


# Edges from each bit to the bits it drives, weight 1 through a register.
# A register's data bit drives only its own output bit; every other input of
# a cell is taken to drive every output, which can only shorten a loop.
def fanout(module):
    edges = collections.defaultdict(list)
    for cell in module["cells"].values():
        directions = cell["port_directions"]
        connections = cell["connections"]
        outputs = [bit for port, bits in connections.items() if directions[port] == "output"
                   for bit in bits if isinstance(bit, int)]
        register = is_register(cell["type"])
        weight = 1 if register else 0
        for port, bits in connections.items():
            if directions[port] != "input" or port == "CLK":
                continue
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if register and port == "D":
                    targets = [connections["Q"][index]]
                elif register and port not in CONTROL_PORTS:
                    continue
                else:
                    targets = outputs
                for target in targets:
                    if isinstance(target, int):
                        edges[bit].append((target, weight))
    return edges


def shortest_loop(module, net):
    start = set(bit for bit in module["netnames"][net]["bits"] if isinstance(bit, int))
    edges = fanout(module)
    distance = {}
    previous = {}
    queue = collections.deque()
    for bit in start:
        for target, weight in edges[bit]:
            if target not in distance or weight < distance[target]:
                distance[target] = weight
                previous[target] = bit
                if weight:
                    queue.append(target)
                else:
                    queue.appendleft(target)
    while queue:
        bit = queue.popleft()
        if bit in start:
            continue
        for target, weight in edges[bit]:
            candidate = distance[bit] + weight
            if target not in distance or candidate < distance[target]:
                distance[target] = candidate
                previous[target] = bit
                if weight:
                    queue.append(target)
                else:
                    queue.appendleft(target)
    ends = [bit for bit in start if bit in distance]
    if not ends:
        return None, []
    end = min(ends, key=lambda bit: distance[bit])

    # Registers along the loop, by the name of the net each one drives
    path = []
    bit = end
    while True:
        before = previous[bit]
        if any(target == bit and weight for target, weight in edges[before]):
            path.append(bit)
        if before in start:
            break
        bit = before
    return distance[end], list(reversed(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--net", required=True)
    options = parser.parse_args()

    with open(options.netlist) as source:
        module = json.load(source)["modules"][options.module]
    if options.net not in module["netnames"]:
        print(f"LOOP FAIL: no net {options.net} in {options.module}")
        return 1
    count, path = shortest_loop(module, options.net)
    if count is None:
        print(f"LOOP FAIL: no path from {options.net} back to itself")
        return 1
    names = bit_names(module)
    hops = " -> ".join([options.net] + [names.get(bit, str(bit)) for bit in path] + [options.net])
    print(f"LOOP registers {count} through {hops}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
