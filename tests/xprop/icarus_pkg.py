#!/usr/bin/env python3
"""Rewrite unpacked array parameters of a package as functions for Icarus.

Icarus 13 supports neither unpacked nor packed array parameters, so each
``localparam logic [W-1:0] NAME [N] = '{...};`` becomes a function NAME_row(i)
and every NAME[i] or NAME[i][j] a call. The values are not changed.
"""

import re
import sys

DECLARATION = re.compile(
    r"localparam\s+logic\s+\[(\d+):0\]\s+(\w+)\s*\[\s*\w+\s*\]\s*=\s*'\{(.*?)\};", re.S)


def rewrite(text):
    for width, name, body in DECLARATION.findall(text):
        values = [v.strip() for v in body.replace("\n", " ").split(",") if v.strip()]
        bits = int(width) + 1
        cases = "".join(f"      {i}: return {v};\n" for i, v in enumerate(values))
        functions = (
            f"function automatic logic [{width}:0] {name}_row(input int i);\n"
            f"    case (i)\n{cases}      default: return {bits}'d0;\n    endcase\n  endfunction\n\n"
            f"  function automatic logic {name}_bit(input int i, input int j);\n"
            f"    logic [{width}:0] row;\n    row = {name}_row(i);\n    return row[j];\n"
            f"  endfunction")
        declaration = DECLARATION.search(text)
        while declaration.group(2) != name:
            declaration = DECLARATION.search(text, declaration.end())
        text = text[:declaration.start()] + functions + text[declaration.end():]
        text = re.sub(rf"\b{name}\[([^\]]+)\]\[([^\]]+)\]", rf"{name}_bit(\1, \2)", text)
        text = re.sub(rf"\b{name}\[([^\]]+)\]", rf"{name}_row(\1)", text)
    return text


if __name__ == "__main__":
    with open(sys.argv[1]) as source:
        sys.stdout.write(rewrite(source.read()))
