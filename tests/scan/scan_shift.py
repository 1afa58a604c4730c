#!/usr/bin/env python3
"""Scan shift simulation of every chain of a placed or final netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
FLAVOURS = ("L", "R", "SL")
MARGIN = 64

SCAN_FLOP = re.compile(r"^SDFH[LH]?x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67|CKBUF\w*)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\d+|INVxp\d+|CKINV\w*)_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_")
FLOP = re.compile(r"^(SDFH|SDFL|DFFH|DFFL)\w*_ASAP7_75t_")


class TraceError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


def tokenize(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, comment, mark = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("mark", mark)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, msb, lsb) or (direction, None, None)
        self.port_order = []
        self.buses = {}       # declared vectors, name -> (msb, lsb)
        self.instances = {}   # name -> (cell, {pin bit: net})
        self.aliases = []     # (left, right) pairs from assign


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokenize(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise TraceError("netlist ends early")
        if value is not None and token[1] != value:
            raise TraceError(f"netlist: expected {value!r}, found {token[1]!r} at token {self.position}")
        self.position += 1
        return token[1]

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def reference(self, module):
        """One net reference, expanded to a list of bit names."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result.extend(self.reference(module))
                if self.take() == "}":
                    return result
        if kind == "num":
            self.take()
            return [None]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                return bits(name, first, second)
            self.take("]")
            return [f"{name}[{first}]"]
        if name in module.buses:
            return bits(name, *module.buses[name])
        return [name]

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.take("(")
            while self.take() != ")":
                pass
            self.take(";")
            while True:
                keyword = self.take()
                if keyword == "endmodule":
                    break
                if keyword in ("input", "output", "inout", "wire"):
                    msb, lsb = self.range()
                    while True:
                        name = self.take()
                        if msb is not None:
                            module.buses[name] = (msb, lsb)
                        if keyword != "wire":
                            module.ports[name] = (keyword, msb, lsb)
                            module.port_order.append(name)
                        if self.take() == ";":
                            break
                elif keyword == "assign":
                    left = self.reference(module)
                    self.take("=")
                    right = self.reference(module)
                    self.take(";")
                    module.aliases.extend(zip(left, right))
                else:
                    cell, name = keyword, self.take()
                    pins = {}
                    self.take("(")
                    while self.peek()[1] != ")":
                        self.take(".")
                        pin = self.take()
                        self.take("(")
                        nets = self.reference(module) if self.peek()[1] != ")" else []
                        self.take(")")
                        pins[pin] = nets
                        if self.peek()[1] == ",":
                            self.take(",")
                    self.take(")")
                    self.take(";")
                    module.instances[name] = (cell, pins)
            result[module.name] = module
        return result


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


# Chain tracing

class Level:
    """A module with its connectivity, and the blocks below it."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.connections = {}        # net -> [(instance, pin bit)], drivers included
        self.pins = {}         # instance -> {pin bit: net}
        self.alias = {}
        for left, right in module.aliases:
            if left and right:
                self.alias.setdefault(right, []).append(left)
        for name, (cell, pins) in module.instances.items():
            expanded = {}
            for pin, nets in pins.items():
                if cell in blocks:
                    port = blocks[cell].module.ports.get(pin)
                    if port is None:
                        raise TraceError(f"{name}: {cell} has no port {pin}")
                    pin_bits = bits(pin, port[1], port[2])
                    if len(pin_bits) != len(nets):
                        raise TraceError(f"{name}: {pin} has {len(nets)} nets for {len(pin_bits)} bits")
                else:
                    pin_bits = [pin] if len(nets) == 1 else bits(pin, len(nets) - 1, 0)
                for pin_bit, net in zip(pin_bits, nets):
                    if net is None:
                        continue
                    expanded[pin_bit] = net
                    self.connections.setdefault(net, []).append((name, pin_bit))
            self.pins[name] = expanded
        self.outputs = set()
        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "output":
                self.outputs.update(bits(port, msb, lsb))
        self.chains = {}

    def cell(self, instance):
        return self.module.instances[instance][0]

    def port_bits(self, port):
        direction, msb, lsb = self.module.ports[port]
        return bits(port, msb, lsb)

    def next_sinks(self, net):
        """Scan inputs and chain outputs reached from a net through buffers and inverters."""
        sinks = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out"):
                sinks.append(("port", current, parity))
            for other in self.alias.get(current, []):
                pending.append((other, parity))
            for instance, pin in self.connections.get(current, []):
                cell = self.cell(instance)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    sinks.append(("flop", instance, parity))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    sinks.append(("block", (instance, pin), parity))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.pins[instance].get("Y")
                    if output is not None:
                        pending.append((output, parity ^ bool(INVERTER.match(cell))))
        return sinks

    def trace(self, chain):
        """Flops, inversions and the block chains on the way from scan_in[chain]."""
        net = f"scan_in[{chain}]"
        if net not in self.connections and net not in self.alias:
            raise TraceError(f"scan_in[{chain}] drives nothing")
        length, parity, flops, blocks = 0, 0, [], []
        visited = set()
        while True:
            sinks = self.next_sinks(net)
            if not sinks:
                raise TraceError(f"net {net} after {length} flops reaches no scan input")
            if len(sinks) > 1:
                names = ", ".join(str(sink[1]) for sink in sinks[:4])
                raise TraceError(f"net {net} after {length} flops feeds {len(sinks)} scan inputs ({names})")
            kind, target, path_parity = sinks[0]
            parity ^= path_parity
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise TraceError(f"chain ends at {target} after {length} flops")
                return {"length": length, "parity": parity, "flops": flops, "blocks": blocks}
            if target in visited:
                raise TraceError(f"chain loops back to {target}")
            visited.add(target)
            if kind == "flop":
                flops.append(target)
                length += 1
                parity ^= 1
                net = self.pins[target].get("QN")
                if net is None:
                    raise TraceError(f"{target} has no QN net")
            else:
                instance, pin = target
                block = self.blocks[self.cell(instance)]
                inner = int(pin[len("scan_in["):-1])
                if inner not in block.chains or "error" in block.chains[inner]:
                    raise TraceError(f"{instance} chain {inner} did not trace")
                found = block.chains[inner]
                length += found["length"]
                parity ^= found["parity"]
                blocks.append((instance, inner))
                net = self.pins[instance].get(f"scan_out[{inner}]")
                if net is None:
                    raise TraceError(f"{instance} scan_out[{inner}] is open")

    def trace_all(self):
        for chain_bit in self.port_bits("scan_in"):
            chain = int(chain_bit[len("scan_in["):-1])
            try:
                self.chains[chain] = self.trace(chain)
            except TraceError as error:
                self.chains[chain] = {"error": str(error)}

    def clock_root(self, net):
        """The port behind a clock net, through buffers, inverters and clock gates."""
        for _ in range(200):
            if net in self.module.ports:
                return net
            driver = None
            for instance, pin in self.connections.get(net, []):
                cell = self.cell(instance)
                if pin == "Y" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    driver = self.pins[instance].get("A")
                elif pin == "GCLK" and CLOCK_GATE.match(cell):
                    driver = self.pins[instance].get("CLK")
            if driver is None:
                return None
            net = driver
        return None

    def chain_clocks(self, chain):
        """Clock ports of the flops of a chain, those inside blocks included."""
        found = self.chains[chain]
        roots = set()
        for flop in found["flops"]:
            roots.add(self.clock_root(self.pins[flop].get("CLK")))
        for instance, inner in found["blocks"]:
            block = self.blocks[self.cell(instance)]
            for port in block.chain_clocks(inner):
                net = self.pins[instance].get(port) if port else None
                roots.add(self.clock_root(net) if net else None)
        return roots

    def clock_ports(self):
        roots = set()
        for name, (cell, pins) in self.module.instances.items():
            if FLOP.match(cell):
                roots.add(self.clock_root(self.pins[name].get("CLK")))
            elif cell in self.blocks:
                block = self.blocks[cell]
                for port in block.clock_ports():
                    roots.add(self.clock_root(self.pins[name].get(port)))
        roots.discard(None)
        return roots


def planned_clocks(level):
    """Chain to clock, from the scan_chains setting of the level's placement."""
    path = os.path.join(ROOT, "flow", level, "place.tcl")
    with open(path) as handle:
        match = re.search(r"^set scan_chains \{(.*)\}\s*$", handle.read(), re.M)
    if not match:
        raise TraceError(f"no scan_chains setting in {os.path.relpath(path, ROOT)}")
    plan = {}
    for clock, chains in re.findall(r"(\w+) \{([\d ]+)\}", match.group(1)):
        for chain in chains.split():
            plan[int(chain)] = clock
    return plan


# Simulation

def cell_library(work):
    """Kit models of the combinational cells, copied under each flavour's name."""
    source = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    files = []
    for model in KIT_MODELS:
        path = os.path.join(source, model)
        if not os.path.isfile(path):
            raise TraceError(f"missing cell model {path}")
        with open(path) as handle:
            text = handle.read()
        for flavour in FLAVOURS:
            target = os.path.join(folder, f"{flavour}_{model}")
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(target)
    return files


def write_bench(path, top, clocks, width, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "",
             "  reg scan_clock = 1'b0;",
             f"  reg [{width - 1}:0] chain_in;",
             f"  wire [{width - 1}:0] chain_out;",
             f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
             f"  reg [{width - 1}:0] observed [0:{cycles - 1}];",
             "  integer cycle;", ""]
    connections = []
    for port in top.module.port_order:
        direction, msb, lsb = top.module.ports[port]
        if port in clocks:
            connections.append(f".{port}(scan_clock)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f".{port}(chain_in)")
        elif port == "scan_out":
            connections.append(f".{port}(chain_out)")
        elif direction == "input":
            size = 1 if msb is None else abs(msb - lsb) + 1
            connections.append(f".{port}({size}'d0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top.module.name} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines += ["  );", "",
              "  // Shift: new bit while the clock is low, sample before the rising edge",
              "  initial begin",
              '    $readmemb("pattern.mem", pattern);',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      chain_in = pattern[cycle];",
              "      #2.5 observed[cycle] = chain_out;",
              "      #2.5 scan_clock = 1'b1;",
              "      #5 scan_clock = 1'b0;",
              "    end",
              '    $writememb("observed.mem", observed);',
              f'    $display("shift done after %0d cycles", {cycles});',
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log, timeout, cwd):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def simulate(args, top, sources, clocks, width, cycles, patterns):
    work = args.work
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(width))) + "\n")
    bench = os.path.join(work, "scan_shift_tb.sv")
    write_bench(bench, top, clocks, width, cycles)
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Mdir", objects, "-o", "scan_shift",
               bench, os.path.join(HERE, "cells.v"), args.sram_model] + sources + cell_library(work)
    start = time.time()
    status = run(command, os.path.join(work, "build.log"), args.build_timeout, work)
    print(f"{args.level}: built in {time.time() - start:.0f} s", flush=True)
    if status != 0:
        raise TraceError("verilator build " + ("timed out" if status is None else f"failed (exit {status})")
                         + f", see {os.path.join(work, 'build.log')}")
    output = os.path.join(work, "observed.mem")
    if os.path.exists(output):
        os.remove(output)
    start = time.time()
    status = run([os.path.join(objects, "scan_shift")], os.path.join(work, "run.log"), args.run_timeout, work)
    print(f"{args.level}: shifted {cycles} cycles in {time.time() - start:.1f} s", flush=True)
    with open(os.path.join(work, "run.log")) as handle:
        finished = f"shift done after {cycles} cycles" in handle.read()
    if status != 0 or not finished or not os.path.exists(output):
        raise TraceError("simulation " + ("timed out" if status is None else "did not finish")
                         + f", see {os.path.join(work, 'run.log')}")
    with open(output) as handle:
        rows = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    if len(rows) != cycles or any(len(row) != width or set(row) - {"0", "1"} for row in rows):
        raise TraceError(f"unreadable output {output}")
    return {chain: [int(row[width - 1 - chain]) for row in rows] for chain in range(width)}


def measured_delay(sent, received, parity, limit):
    """The one delay at which the output matches the input, if any."""
    for delay in range(limit):
        if all(received[cycle] == sent[cycle - delay] ^ parity for cycle in range(delay, len(received))):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("ere_bank", "ere"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bank-netlist", help="the bank's netlist, needed for the top")
    parser.add_argument("--work", required=True, help="folder for the bench and the build")
    parser.add_argument("--sram-model", default=os.path.join(ROOT, "sim", "fakeram7_256x34.v"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=1200)
    parser.add_argument("--run-timeout", type=int, default=300)
    args = parser.parse_args()
    for name in ("netlist", "bank_netlist", "work", "sram_model"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))

    try:
        inputs = [args.netlist, args.sram_model] + ([args.bank_netlist] if args.level == "ere" else [])
        if args.level == "ere" and not args.bank_netlist:
            raise TraceError("the top needs --bank-netlist")
        for path in inputs:
            if not os.path.isfile(path):
                raise TraceError(f"missing input {path}")
        if shutil.which("verilator") is None:
            raise TraceError("verilator is missing")

        # Trace
        blocks = {}
        sources = [args.netlist]
        if args.level == "ere":
            bank_modules = read_netlist(args.bank_netlist)
            if "ere_bank" not in bank_modules:
                raise TraceError(f"no module ere_bank in {args.bank_netlist}")
            bank = Level(bank_modules["ere_bank"], {})
            bank.trace_all()
            blocks["ere_bank"] = bank
            sources.append(args.bank_netlist)
        modules = read_netlist(args.netlist)
        if args.level not in modules:
            raise TraceError(f"no module {args.level} in {args.netlist}")
        top = Level(modules[args.level], blocks)
        for port in ("scan_en", "scan_in", "scan_out"):
            if port not in top.module.ports:
                raise TraceError(f"{args.level} has no port {port}")
        top.trace_all()
        clocks = top.clock_ports()
        if not clocks:
            raise TraceError("no clock port reaches a flop")
        plan = planned_clocks(args.level)
    except TraceError as error:
        print(f"FAIL {args.level}: {error}")
        print("FIGURE scan_chains_passed 0 of 0")
        return 1

    # Chain rules that the netlist alone shows
    width = len(top.port_bits("scan_in"))
    problems = {}
    for chain, found in top.chains.items():
        if "error" in found:
            problems[chain] = found["error"]
            continue
        roots = top.chain_clocks(chain)
        if None in roots:
            problems[chain] = "a flop's clock reaches no port"
        elif len(roots) > 1:
            problems[chain] = "chain crosses clocks " + " ".join(sorted(roots))
        elif chain in plan and roots != {plan[chain]}:
            problems[chain] = f"chain on {roots.pop()}, planned on {plan[chain]}"
        elif args.level == "ere" and chain >= 4:
            bank = (chain - 4) // 4
            expected = [(f"gen_bank[{bank}].u_bank", (chain - 4) % 4)]
            if found["blocks"] != expected:
                problems[chain] = "chain passes " + (" ".join(f"{name} chain {inner}" for name, inner in found["blocks"])
                                                    or "no bank") + f", not gen_bank[{bank}].u_bank"
        elif found["blocks"]:
            problems[chain] = "chain of the top's own passes a bank"
    chained = set()
    for found in top.chains.values():
        chained.update(found.get("flops", []))
    loose = [name for name, (cell, pins) in top.module.instances.items()
             if SCAN_FLOP.match(cell) and name not in chained]

    # Shift
    lengths = [found["length"] for found in top.chains.values() if "error" not in found]
    cycles = (max(lengths) if lengths else 0) + MARGIN
    generator = random.Random(args.seed)
    patterns = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in range(width)}
    try:
        observed = simulate(args, top, sources, clocks, width, cycles, patterns)
    except TraceError as error:
        print(f"FAIL {args.level}: {error}")
        observed = None

    # Verdict per chain
    passed = 0
    for chain in range(width):
        found = top.chains.get(chain, {"error": "no such chain"})
        length = found.get("length", "?")
        if chain in problems:
            verdict = f"FAIL {problems[chain]}"
        elif observed is None:
            verdict = "FAIL not simulated"
        else:
            sent, received, parity = patterns[chain], observed[chain], found["parity"]
            errors = sum(received[cycle] != sent[cycle - length] ^ parity for cycle in range(length, cycles))
            if errors == 0:
                verdict = "PASS"
                passed += 1
            else:
                delay = measured_delay(sent, received, parity, cycles - MARGIN // 2)
                other = measured_delay(sent, received, parity ^ 1, cycles - MARGIN // 2)
                if delay is not None:
                    seen = f"output is the input delayed by {delay}"
                elif other is not None:
                    seen = f"output is the input delayed by {other} with the other parity"
                else:
                    seen = "output matches the input at no delay"
                verdict = f"FAIL {errors} of {cycles - length} bits differ, {seen}"
        inversion = "" if "parity" not in found else (" inverting" if found["parity"] else " non-inverting")
        print(f"{args.level} chain {chain} length {length}{inversion} {verdict}")
    if loose:
        print(f"FAIL {args.level}: {len(loose)} scan flops on no chain, such as {loose[0]}")
    print(f"FIGURE scan_chains_passed {passed} of {width}")
    return 0 if passed == width and not loose and observed is not None else 1


if __name__ == "__main__":
    sys.exit(main())
