#!/usr/bin/env python3
"""Approved ASAP7 cell list and don't-use list, from the installed Liberty files."""

import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
NAME = re.compile(
    r"^(?P<base>[A-Za-z0-9]+?)x(?P<drive>\d*p\d+|\d+)(?P<tail>[A-Za-z]*)"
    r"_ASAP7_75t_(?P<flavour>R|L|SL)$")


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, "rt", errors="replace")


def read_liberty(path):
    """Cells of one Liberty file: {name: {"inputs": [...], "functions": {pin: text}, "sequential": bool}}."""
    cells = {}
    depth = 0
    cell = None
    pin = None
    cell_depth = pin_depth = None
    with open_text(path) as lines:
        for line in lines:
            text = line.strip()
            if cell is None:
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)
                if match and depth == 1:
                    cell = {"inputs": [], "functions": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
            elif pin is None:
                match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)
                if match and depth == cell_depth + 1:
                    pin = {"name": match.group(1)}
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text) or \
                        text.startswith("clock_gating_integrated_cell"):
                    cell["sequential"] = True
            else:
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match:
                    pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if pin.get("direction") == "input":
                    cell["inputs"].append(pin["name"])
                elif pin.get("direction") == "output" and "function" in pin:
                    cell["functions"][pin["name"]] = pin["function"]
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


class Expression:
    """Liberty function text: ! and ' for not, * & or space for and, ^ for xor, + | for or."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&^+|()]", text)
        self.position = 0

    def parse(self):
        tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"unexpected {self.tokens[self.position]!r}")
        return tree

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            tree = ("not", [self.parse_not()])
        elif self.peek() == "(":
            self.take()
            tree = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis")
        else:
            token = self.take()
            if token is None:
                raise ValueError("expression ends early")
            tree = ("const", bool(int(token))) if token in ("0", "1") else ("pin", token)
        while self.peek() == "'":
            self.take()
            tree = ("not", [tree])
        return tree


def evaluate(tree, values):
    kind, argument = tree
    if kind == "pin":
        return values[argument]
    if kind == "const":
        return argument
    results = [evaluate(child, values) for child in argument]
    if kind == "not":
        return not results[0]
    if kind == "and":
        return all(results)
    if kind == "or":
        return any(results)
    return sum(results) % 2 == 1


def truth_table(function, inputs):
    tree = Expression(function).parse()
    return [evaluate(tree, dict(zip(inputs, bits)))
            for bits in itertools.product([False, True], repeat=len(inputs))]


def pin_groups(inputs):
    """Inputs by leading letter: A1 A2 A3 B C gives {A: [A1, A2, A3], B: [B], C: [C]}."""
    groups = {}
    for name in inputs:
        groups.setdefault(re.match(r"[A-Za-z]+", name).group(0), []).append(name)
    return groups


def check_family(name, base, cell):
    """Input count of a NAND or NOR, term sizes of an AOI or OAI, both from the pins and proved on the function."""
    gate = re.fullmatch(r"(NAND|NOR)(\d)", base)
    complex_gate = re.fullmatch(r"(AOI|OAI)(\d+)", base)
    if not gate and not complex_gate:
        return {}
    inputs = cell["inputs"]
    functions = list(cell["functions"].values())
    if len(functions) != 1:
        raise ValueError(f"{name}: expected one output function, found {len(functions)}")
    table = truth_table(functions[0], inputs)
    combinations = list(itertools.product([False, True], repeat=len(inputs)))
    if gate:
        if len(inputs) != int(gate.group(2)):
            raise ValueError(f"{name}: name says {gate.group(2)} inputs, Liberty has {len(inputs)}")
        combine = all if gate.group(1) == "NAND" else any
        expected = [not combine(bits) for bits in combinations]
        if table != expected:
            raise ValueError(f"{name}: function is not a {gate.group(1)}")
        return {"inputs": len(inputs)}
    groups = pin_groups(inputs)
    sizes = [len(pins) for pins in groups.values()]
    if sorted(sizes) != sorted(int(digit) for digit in complex_gate.group(2)):
        raise ValueError(f"{name}: name's terms {complex_gate.group(2)} differ from the pins {sizes}")
    inner, outer = (all, any) if complex_gate.group(1) == "AOI" else (any, all)
    expected = []
    for bits in combinations:
        values = dict(zip(inputs, bits))
        expected.append(not outer(inner(values[pin] for pin in pins) for pins in groups.values()))
    if table != expected:
        raise ValueError(f"{name}: function is not an {complex_gate.group(1)} of terms {sizes}")
    return {"terms": sizes}


def verdict(name, cell):
    match = NAME.match(name)
    if not match:
        return None
    base = match.group("base")
    drive_text = match.group("drive")
    whole, _, fraction = drive_text.partition("p")
    drive = int(whole or 0) + (float("0." + fraction) if fraction else 0.0)
    if ("xp" in name) != (drive < 1.0):
        raise ValueError(f"{name}: drive {drive} disagrees with the name")
    family = check_family(name, base, cell)
    reasons = []
    if drive < 1.0:
        reasons.append(f"drive x{drive_text} below x1")
    if family.get("inputs", 0) >= 4:
        reasons.append(f"{family['inputs']}-input {re.match('[A-Z]+', base).group(0)}")
    if family.get("terms") and max(family["terms"]) >= 3:
        sizes = ",".join(str(size) for size in family["terms"])
        reasons.append(f"{base[:3]} with a three-input term ({sizes})")
    return "; ".join(reasons)


def physical_cells(lef_dir, flavour_tag):
    """Tap, fill and decap cells of one flavour's LEF (CLASS CORE SPACER or WELLTAP)."""
    found = {}
    lefs = sorted(lef_dir.glob(f"asap7sc7p5t_*_{flavour_tag}_1x_*.lef"))
    if not lefs:
        raise FileNotFoundError(f"no cell LEF for flavour {flavour_tag} in {lef_dir}")
    for lef in lefs:
        macro = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro and words[1:3] in (["CORE", "SPACER"], ["CORE", "WELLTAP"]):
                found[macro] = "tap" if words[2] == "WELLTAP" else "decap" if "DECAP" in macro else "fill"
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7"
    parser.add_argument("--lib-dir", type=Path, default=platform / "lib/NLDM")
    parser.add_argument("--lef-dir", type=Path, default=platform / "lef")
    parser.add_argument("--out", type=Path, default=Path("build/cells"))
    args = parser.parse_args()
    if not args.lib_dir.is_dir() or not args.lef_dir.is_dir():
        sys.exit(f"cell_list: no kit views at {args.lib_dir} and {args.lef_dir}; set FLOW_HOME or name them")

    cells = {}
    sources = {}
    for flavour, tag in FLAVOURS.items():
        files = sorted(path for path in args.lib_dir.iterdir()
                       if re.search(rf"_{flavour}_(SS|TT|FF)_.*\.lib(\.gz)?$", path.name))
        if not files:
            sys.exit(f"cell_list: no {flavour} Liberty file in {args.lib_dir}")
        for path in files:
            for name, cell in read_liberty(path).items():
                if not name.endswith(f"_ASAP7_75t_{tag}"):
                    sys.exit(f"cell_list: {name} in {path.name} is not of flavour {flavour}")
                known = cells.setdefault(name, cell)
                if known["inputs"] != cell["inputs"] or known["functions"] != cell["functions"]:
                    sys.exit(f"cell_list: {name} differs between {sources[name]} and {path.name}")
                sources.setdefault(name, path.name)

    approved, removed, rows = [], [], []
    for name in sorted(cells):
        try:
            reason = verdict(name, cells[name])
        except ValueError as error:
            sys.exit(f"cell_list: {error}")
        if reason is None:
            sys.exit(f"cell_list: {name} has no drive in its name, so no rule can judge it")
        (removed if reason else approved).append(name)
        flavour = name.rsplit("_", 1)[1]
        rows.append((name, flavour, "dont_use" if reason else "approved", reason or "-"))

    physical = {}
    for tag in FLAVOURS.values():
        for name, kind in physical_cells(args.lef_dir, tag).items():
            if name in cells:
                sys.exit(f"cell_list: {name} is both a Liberty cell and a {kind} cell")
            physical[name] = kind

    args.out.mkdir(parents=True, exist_ok=True)
    header = "# Generated by flow/cells/cell_list.py from the kit's RVT, LVT and SLVT views\n"
    (args.out / "approved.txt").write_text(header + "".join(f"{name}\n" for name in approved))
    (args.out / "dont_use.txt").write_text(header + "".join(f"{name}\n" for name in removed))
    (args.out / "physical.txt").write_text(
        header + "".join(f"{name} {physical[name]}\n" for name in sorted(physical)))
    (args.out / "cells.tsv").write_text(
        header + "cell\tflavour\tverdict\treason\n" + "".join("\t".join(row) + "\n" for row in rows))

    for tag in FLAVOURS.values():
        suffix = f"_ASAP7_75t_{tag}"
        kept = sum(name.endswith(suffix) for name in approved)
        dropped = sum(name.endswith(suffix) for name in removed)
        print(f"cell_list: flavour {tag:2}  approved {kept:4}  don't use {dropped:4}")
    print(f"cell_list: {len(approved)} approved, {len(removed)} don't use, "
          f"{len(physical)} tap, fill and decap cells listed apart, in {args.out}")


if __name__ == "__main__":
    main()
