#!/usr/bin/env python3
"""Counts the standard cells of a netlist or DEF by the class that put them there."""

import re
import sys

# instance name prefixes that OpenROAD gives the cells it adds, in the order
# they are tried
ADDED = [
    ("hold buffers", ("hold", "eco_hold")),
    ("clock tree", ("clkbuf", "clkload", "clkinv", "delaybuf", "clknet")),
    ("port buffers", ("input", "output")),
    ("repair buffers", ("gain", "split", "rebuffer", "wire", "max_", "place", "load_slew", "fanout",
                        "buffer", "dont_touch", "rebuf", "sizeup", "eco_slew")),
    ("ties", ("tie",)),
]
SEQUENTIAL = ("SDFH", "DFFH", "DFFL", "DHL", "DLL", "ICG", "ASYNC")


def classify(name, master):
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("FILLER", "DECAP")):
        return "fillers"
    if master.startswith("TIE"):
        return "ties"
    if master.startswith("fake") or master == "rps_slice":
        return "macros"
    if master.startswith(SEQUENTIAL):
        return "flops and clock gates"
    if master.startswith(("BUF", "HB", "INV")):
        # the flow's own cells are named at the top level, by their purpose
        leaf = re.split(r"(?<!\\)/", name)[-1]
        for label, prefixes in ADDED:
            if leaf.startswith(prefixes):
                return label
        return "synthesis buffers and inverters"
    return "logic"


def read_def(path):
    cells = []
    inside = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            if inside and line.lstrip().startswith("-"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if not match:
                    raise ValueError(f"{path}:{number}: unreadable component line")
                cells.append((match.group(1), match.group(2)))
    raise ValueError(f"{path}: no complete COMPONENTS section")


def read_verilog(path):
    """Leaf cells of the top module, with submodules expanded by path."""
    modules = {}
    current = None
    pattern = re.compile(r"^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    with open(path) as text:
        for line in text:
            header = re.match(r"^\s*module\s+(\S+?)\s*\(", line)
            if header:
                current = modules.setdefault(header.group(1), [])
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            match = pattern.match(line)
            if match and current is not None and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                current.append((match.group(2), match.group(1)))
    if not modules:
        raise ValueError(f"{path}: no module")
    tops = [name for name in ("rps_top", "rps_slice") if name in modules]
    if not tops:
        raise ValueError(f"{path}: neither rps_top nor rps_slice is defined")

    def expand(module, prefix):
        for name, master in modules[module]:
            if master in modules:
                yield from expand(master, prefix + name + "/")
            else:
                yield prefix + name, master

    cells = list(expand(tops[0], ""))
    if not any("ASAP7" in master for _, master in cells):
        raise ValueError(f"{path}: no ASAP7 cell instance found")
    return cells


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: cell_classes.py NETLIST_OR_DEF ...")
    order = ["logic", "synthesis buffers and inverters", "flops and clock gates", "ties", "taps",
             "port buffers", "repair buffers", "hold buffers", "clock tree", "macros"]
    columns = []
    for path in sys.argv[1:]:
        try:
            cells = read_def(path) if path.endswith(".def") else read_verilog(path)
        except (OSError, ValueError) as error:
            sys.exit(f"cell_classes: {error}")
        counts = {}
        for name, master in cells:
            label = classify(name, master)
            counts[label] = counts.get(label, 0) + 1
        unknown = set(counts) - set(order) - {"fillers"}
        if unknown:
            sys.exit(f"cell_classes: {path}: unexpected classes {sorted(unknown)}")
        columns.append((path, counts))
    print("class".ljust(34) + "".join(f"{index:>12}" for index in range(1, len(columns) + 1)))
    for label in order + ["total without fillers"]:
        row = []
        for _, counts in columns:
            if label == "total without fillers":
                row.append(sum(value for key, value in counts.items() if key not in ("fillers", "macros")))
            else:
                row.append(counts.get(label, 0))
        print(label.ljust(34) + "".join(f"{value:>12,}" for value in row))
    for index, (path, _) in enumerate(columns, 1):
        print(f"{index}: {path}")


main()
