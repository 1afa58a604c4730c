#!/usr/bin/env python3
"""Instances of a netlist or database against the approved cell list, with the share of each Vt flavour."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "assign", "parameter", "localparam", "supply0",
    "supply1", "tri", "tri0", "tri1", "wand", "wor", "defparam", "initial", "always", "genvar", "integer",
    "specify", "function", "task", "real", "time", "event",
}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|\S")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_list(path):
    if not path.is_file():
        sys.exit(f"check_cells: missing list {path}")
    names = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            names.add(line.split()[0])
    if not names:
        sys.exit(f"check_cells: {path} lists no cell")
    return names


def strip_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def verilog_modules(path):
    """{module: [(cell type, instance name)]} of a structural Verilog netlist."""
    modules = {}
    tokens = TOKEN.findall(strip_verilog(path.read_text(errors="replace")))
    index = 0
    current = None
    statement = []
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if current is None:
            if token == "module":
                current = tokens[index].lstrip("\\")
                modules[current] = []
                while index < len(tokens) and tokens[index] != ";":
                    index += 1
                index += 1
            continue
        if token == "endmodule":
            current = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] not in KEYWORDS and "(" in statement:
            position = 1
            if statement[position] == "#":
                depth = 0
                position += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(statement[position], 0)
                    position += 1
                    if depth == 0:
                        break
            modules[current].append((statement[0].lstrip("\\"), statement[position].lstrip("\\")))
        statement = []
    if current is not None:
        sys.exit(f"check_cells: {path} ends inside module {current}")
    return modules


def database_modules(path):
    """One flat module of an OpenROAD database, read with openroad."""
    script = (
        "read_db $::env(CHECK_CELLS_DB)\n"
        "puts \"BLOCK [[ord::get_db_block] getName]\"\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "  puts \"INSTANCE [[$inst getMaster] getName] [$inst getName]\"\n"
        "}\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", handle.name],
            env=dict(os.environ, CHECK_CELLS_DB=str(path)), capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"check_cells: openroad could not read {path}: {error}")
    finally:
        os.unlink(handle.name)
    if result.returncode != 0:
        sys.exit(f"check_cells: openroad failed on {path}:\n{result.stdout}{result.stderr}")
    blocks = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("BLOCK ")]
    if not blocks:
        sys.exit(f"check_cells: openroad found no block in {path}")
    block = blocks[0]
    instances = [tuple(line.split()[1:3]) for line in result.stdout.splitlines() if line.startswith("INSTANCE ")]
    return {block: instances}, block


def flatten(modules, top):
    """Leaf cells below top, each counted once per placed copy, by cell and by module."""
    cells = Counter()
    by_module = {}
    copies = Counter({top: 1})
    order = []

    def visit(name, trail):
        if name in trail:
            sys.exit(f"check_cells: module {name} instantiates itself")
        if name in order:
            return
        for cell, _ in modules[name]:
            if cell in modules:
                visit(cell, trail + [name])
        order.append(name)

    visit(top, [])
    for name in reversed(order):
        own = Counter(cell for cell, _ in modules[name] if cell not in modules)
        by_module[name] = own
        for cell, count in own.items():
            cells[cell] += count * copies[name]
        for cell, _ in modules[name]:
            if cell in modules:
                copies[cell] += copies[name]
    return cells, by_module, copies


def kind(cell, physical, macros):
    if cell in macros:
        return "macro"
    if cell in physical:
        return "physical"
    base = cell.split("_ASAP7_")[0]
    if base.startswith(("DFF", "SDF")):
        return "flop"
    if base.startswith(("DHL", "DLL")):
        return "latch"
    if base.startswith("ICG"):
        return "icg"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("TIE"):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="structural Verilog (.v) or OpenROAD database (.odb)")
    parser.add_argument("--cells", type=Path, default=Path("build/cells"),
                        help="folder with approved.txt and physical.txt")
    parser.add_argument("--top", help="top module of a netlist; default: the one that nothing instantiates")
    parser.add_argument("--macro", action="append", default=[], help="macro or hardened block allowed as is")
    parser.add_argument("--slvt-max", type=float, help="fail when SLVT exceeds this share of cells, in percent")
    parser.add_argument("--modules", action="store_true", help="print the cells of each module")
    args = parser.parse_args()

    approved = read_list(args.cells / "approved.txt")
    physical = read_list(args.cells / "physical.txt")
    macros = set(args.macro)
    if not args.design.is_file():
        sys.exit(f"check_cells: missing design {args.design}")
    if args.design.suffix == ".odb":
        modules, top = database_modules(args.design)
    else:
        modules = verilog_modules(args.design)
        used = {cell for instances in modules.values() for cell, _ in instances}
        tops = [name for name in modules if name not in used]
        top = args.top or (tops[0] if len(tops) == 1 else None)
        if top is None:
            sys.exit(f"check_cells: name the top with --top, candidates: {' '.join(tops) or 'none'}")
        if top not in modules:
            sys.exit(f"check_cells: no module {top} in {args.design}")
    cells, by_module, copies = flatten(modules, top)
    if not cells:
        sys.exit(f"check_cells: {args.design} holds no cell")

    failed = False
    outside = {cell: count for cell, count in cells.items()
               if cell not in approved and cell not in physical and cell not in macros}
    for cell, count in sorted(outside.items()):
        places = [f"{module}/{name}" for module, instances in modules.items()
                  for kind_name, name in instances if kind_name == cell][:3]
        print(f"check_cells: FAIL {count} instance(s) of {cell}, not approved, e.g. {' '.join(places)}")
        failed = True

    flavours = Counter()
    kinds = Counter()
    for cell, count in cells.items():
        kinds[kind(cell, physical, macros)] += count
        match = FLAVOUR.search(cell)
        if match and cell not in physical:
            flavours[match.group(1)] += count
    standard = sum(flavours.values())
    print(f"check_cells: {args.design} top {top}: {sum(cells.values())} instances, {standard} standard cells "
          f"(tap, fill, decap and macros aside)")
    print("check_cells: " + ", ".join(f"{name} {kinds[name]}" for name in
                                      ("logic", "buffer", "tie", "flop", "latch", "icg", "macro", "physical")))
    for flavour in ("R", "L", "SL"):
        share = 100.0 * flavours[flavour] / standard if standard else 0.0
        print(f"check_cells: flavour {flavour:2} {flavours[flavour]:8} instances {share:6.2f}%")
    if args.slvt_max is not None:
        share = 100.0 * flavours["SL"] / standard if standard else 0.0
        if share > args.slvt_max:
            print(f"check_cells: FAIL SLVT is {share:.2f}% of standard cells, above {args.slvt_max:g}%")
            failed = True
        else:
            print(f"check_cells: SLVT {share:.2f}% is within {args.slvt_max:g}%")

    if args.modules:
        print(f"check_cells: {'module':40} {'copies':>6} {'cells':>7} {'logic':>7} {'buffer':>7} "
              f"{'flop':>6} {'icg':>5} {'macro':>5}")
        for name in sorted(by_module, key=lambda module: -sum(by_module[module].values()) * copies[module]):
            own = Counter()
            for cell, count in by_module[name].items():
                own[kind(cell, physical, macros)] += count
            print(f"check_cells: {name[:40]:40} {copies[name]:6} {sum(own.values()):7} {own['logic']:7} "
                  f"{own['buffer']:7} {own['flop']:6} {own['icg']:5} {own['macro']:5}")

    if failed:
        print(f"check_cells: FAIL {args.design}")
        sys.exit(1)
    print(f"check_cells: PASS {args.design}")


if __name__ == "__main__":
    main()
