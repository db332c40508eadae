#!/usr/bin/env python3
"""Bins the markers of an OpenROAD detailed-route DRC report (-output_drc)."""

import argparse
import collections
import math
import re
import struct
import sys
import zlib

import numpy


class ReportError(Exception):
    pass


TYPE_LINE = re.compile(r"^violation type: (\S.*?)\s*$")
SOURCES_LINE = re.compile(r"^\s+srcs:(.*)$")
BOX_LINE = re.compile(
    r"^\s+bbox = \(\s*(-?\d+(?:\.\d+)?),\s*(-?\d+(?:\.\d+)?)\s*\) - "
    r"\(\s*(-?\d+(?:\.\d+)?),\s*(-?\d+(?:\.\d+)?)\s*\) on Layer (\S+)\s*$")
SOURCE_KINDS = ("net", "inst", "iterm", "bterm", "obs")
FILL = ("FILLER", "DECAP")
PIN_REACH = 5.0

Marker = collections.namedtuple("Marker", "rule sources x0 y0 x1 y1 layer")


def read_report(path):
    markers = []
    state = "type"
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if state == "type":
                match = TYPE_LINE.match(line)
                if not match:
                    raise ReportError(f"{where}: expected 'violation type:', read {line!r}")
                rule = match.group(1)
                state = "sources"
            elif state == "sources":
                match = SOURCES_LINE.match(line)
                if not match:
                    raise ReportError(f"{where}: expected 'srcs:', read {line!r}")
                sources = []
                for token in match.group(1).split():
                    kind, colon, name = token.partition(":")
                    if not colon or kind not in SOURCE_KINDS or not name:
                        raise ReportError(f"{where}: source {token!r} is not one of {', '.join(SOURCE_KINDS)}")
                    sources.append((kind, name))
                state = "box"
            else:
                match = BOX_LINE.match(line)
                if not match:
                    raise ReportError(f"{where}: expected 'bbox = (x, y) - (x, y) on Layer L', read {line!r}")
                x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
                if x1 < x0 or y1 < y0:
                    raise ReportError(f"{where}: box has its corners swapped")
                markers.append(Marker(rule, sources, x0, y0, x1, y1, match.group(5)))
                state = "type"
    if state != "type":
        raise ReportError(f"{path}: ends inside a violation")
    if not markers:
        raise ReportError(f"{path}: holds no violation")
    return markers


# instances

Instance = collections.namedtuple("Instance", "name master kind x0 y0 x1 y1")


def read_instances(path):
    instances = {}
    with open(path) as listing:
        header = listing.readline().rstrip("\n").split("\t")
        if header != ["name", "master", "type", "x0", "y0", "x1", "y1"]:
            raise ReportError(f"{path}: not an instance list from route_density.tcl")
        for number, line in enumerate(listing, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ReportError(f"{path}:{number}: expected 7 fields, read {len(fields)}")
            name, master, kind = fields[:3]
            try:
                box = [float(value) for value in fields[3:]]
            except ValueError:
                raise ReportError(f"{path}:{number}: unreadable box") from None
            instances[name] = Instance(name, master, kind, *box)
    if not instances:
        raise ReportError(f"{path}: no instances")
    return instances


def read_macro_pins(path):
    pins = []
    with open(path) as listing:
        header = listing.readline().rstrip("\n").split("\t")
        if header != ["instance", "pin", "layer", "x0", "y0", "x1", "y1"]:
            raise ReportError(f"{path}: not a macro pin list from route_density.tcl")
        for number, line in enumerate(listing, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ReportError(f"{path}:{number}: expected 7 fields, read {len(fields)}")
            pins.append((fields[0], fields[1], fields[2], *(float(value) for value in fields[3:])))
    return pins


def read_def(path, lef_paths):
    sizes = {}
    kinds = {}
    for lef_path in lef_paths:
        macro = None
        with open(lef_path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and macro not in kinds:
                    kinds[macro] = "_".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    instances = {}
    with open(path) as design:
        text = design.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise ReportError(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(match.group(1))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ReportError(f"{path}: no COMPONENTS section")
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise ReportError(f"{path}: COMPONENTS {section.group(1)} announced, {len(entries)} read")
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$", re.S)
    placement = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for entry in entries:
        match = component.match(entry)
        if not match:
            raise ReportError(f"{path}: unreadable component {entry.strip()[:80]!r}")
        name, master, rest = match.groups()
        place = placement.search(rest)
        width, height = sizes.get(master, (0.0, 0.0))
        if place:
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
        else:
            x = y = math.nan
        kind = kinds.get(master, "UNKNOWN")
        instances[name] = Instance(name, master, "BLOCK" if kind.startswith("BLOCK") else kind,
                                   x, y, x + width, y + height)
    return instances


def read_die(path):
    with open(path) as design:
        for line in design:
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                return match
            if line.startswith("COMPONENTS"):
                break
    raise ReportError(f"{path}: no DIEAREA before COMPONENTS")


# master classes

CLOCK_TREE = ("clkbuf_", "clkload", "delaybuf_", "cts_")
DRIVE = re.compile(r"^(.*?)(?:x\d+[a-z]*|xp\d+)(?:_ASAP7_\w+)$")


def function_of(master):
    match = DRIVE.match(master)
    if match:
        return match.group(1)
    return re.sub(r"_ASAP7_\w+$", "", master)


def origin_of(instance):
    leaf = instance.name.rsplit("/", 1)[-1]
    if instance.kind.startswith("BLOCK"):
        return "macro"
    if instance.kind == "CORE_WELLTAP":
        return "tap or row end"
    if instance.kind.startswith("CORE_TIE") or function_of(instance.master).startswith("TIE"):
        return "tie"
    if re.fullmatch(r"hold\d+", leaf):
        return "hold buffer"
    if re.fullmatch(r"gain\d+", leaf):
        return "gain buffer"
    if re.fullmatch(r"(input|output)\d+", leaf):
        return "port buffer"
    if re.fullmatch(r"(wire|rebuffer|split|load_slew|max_length|fanout|place)\d+", leaf):
        return "other repair buffer"
    if instance.name.startswith(CLOCK_TREE) or leaf.startswith(CLOCK_TREE) or function_of(instance.master) == "ICG":
        return "clock tree"
    if "$_" in leaf or function_of(instance.master).startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    return "logic"


def module_of(name, depth):
    if name.startswith(CLOCK_TREE):
        return "(clock tree)"
    parts = re.split(r"(?<!\\)/", name)
    if len(parts) > 1:
        return "/".join(parts[:min(depth, len(parts) - 1)])
    if "." in name and not name.startswith("_"):
        return name.split(".", 1)[0]
    return "(top level)"


# geometry

class Buckets:
    def __init__(self, instances, size=2.0):
        self.size = size
        self.table = collections.defaultdict(list)
        for instance in instances:
            if math.isnan(instance.x0) or instance.x1 <= instance.x0:
                continue
            for i in range(int(instance.x0 // size), int(instance.x1 // size) + 1):
                for j in range(int(instance.y0 // size), int(instance.y1 // size) + 1):
                    self.table[i, j].append(instance)

    def overlapping(self, x0, y0, x1, y1):
        found = {}
        for i in range(int(x0 // self.size), int(x1 // self.size) + 1):
            for j in range(int(y0 // self.size), int(y1 // self.size) + 1):
                for instance in self.table.get((i, j), ()):
                    if instance.x0 <= x1 and instance.x1 >= x0 and instance.y0 <= y1 and instance.y1 >= y0:
                        found[instance.name] = instance
        return list(found.values())


def read_density(path):
    with open(path) as table:
        header = table.readline().strip().split(",")
        if header[:4] != ["x0", "y0", "x1", "y1"]:
            raise ReportError(f"{path}: not a bin table from route_density.tcl")
        rows = []
        for number, line in enumerate(table, 2):
            fields = line.strip().split(",")
            if len(fields) != len(header):
                raise ReportError(f"{path}:{number}: expected {len(header)} fields, read {len(fields)}")
            try:
                rows.append([float(value) if value != "" else math.nan for value in fields])
            except ValueError:
                raise ReportError(f"{path}:{number}: unreadable number") from None
    if not rows:
        raise ReportError(f"{path}: no bins")
    return header, numpy.array(rows)


# png

RAMP = numpy.array([(0, 0, 0), (60, 15, 110), (180, 40, 90), (240, 120, 30), (250, 230, 90), (255, 255, 255)], float)


def colours(values, top):
    scaled = numpy.clip(numpy.nan_to_num(values / top if top > 0 else values * 0), 0, 1) * (len(RAMP) - 1)
    low = numpy.floor(scaled).astype(int).clip(0, len(RAMP) - 2)
    fraction = (scaled - low)[..., None]
    image = RAMP[low] * (1 - fraction) + RAMP[low + 1] * fraction
    image[numpy.isnan(values)] = (40, 80, 40)
    return image.astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def heat_map(path, grid, bin_size, die, macros, top=None):
    columns, rows = grid.shape
    scale = max(2, min(40, int(900 / max(columns, rows))))
    top = top if top is not None else numpy.nanmax(grid)
    tiles = colours(grid.T[::-1], top)
    image = numpy.repeat(numpy.repeat(tiles, scale, axis=0), scale, axis=1)
    pixels = scale / bin_size
    height = image.shape[0]
    for macro in macros:
        left = int((macro.x0 - die[0]) * pixels)
        right = min(image.shape[1] - 1, int((macro.x1 - die[0]) * pixels))
        bottom = min(height - 1, height - 1 - int((macro.y0 - die[1]) * pixels))
        upper = max(0, height - 1 - int((macro.y1 - die[1]) * pixels))
        image[upper:bottom + 1, left] = image[upper:bottom + 1, right] = (0, 220, 255)
        image[upper, left:right + 1] = image[bottom, left:right + 1] = (0, 220, 255)
    write_png(path, image)
    return top


# tables

def ranked(counter, limit=None):
    return sorted(counter.items(), key=lambda item: (-item[1], str(item[0])))[:limit]


def summary(counter, limit):
    total = sum(counter.values())
    if not total:
        return "-"
    return ", ".join(f"{key} {100 * value / total:.0f}%" for key, value in ranked(counter, limit))


def ranks(values):
    order = numpy.argsort(values, kind="stable")
    result = numpy.empty(len(values))
    result[order] = numpy.arange(len(values))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--instances", help="instance list written by route_density.tcl (INSTANCES)")
    parser.add_argument("--macro-pins", help="macro pin list written by route_density.tcl (MACRO_PINS)")
    parser.add_argument("--def", dest="def_path", help="DEF for instance masters, when no instance list is given")
    parser.add_argument("--lef", action="append", default=[], help="LEF for cell sizes with --def")
    parser.add_argument("--clock-nets", help="clock net list written by route_density.tcl (CLOCK_NETS)")
    parser.add_argument("--density", help="bin table written by route_density.tcl (CSV)")
    parser.add_argument("--png", help="heat map of markers per bin")
    parser.add_argument("--scale", type=float, help="count drawn white in the heat map")
    parser.add_argument("--region", action="append", default=[], metavar="NAME=X0,Y0,X1,Y1",
                        help="area in um to count markers in, repeatable")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels for the module table")
    parser.add_argument("--worst", type=int, default=15)
    parser.add_argument("--masters", type=int, default=25)
    options = parser.parse_args()
    if options.bin <= 0:
        parser.error("--bin must be positive")

    regions = []
    for text in options.region:
        name, equals, box = text.partition("=")
        try:
            corners = [float(value) for value in box.split(",")]
        except ValueError:
            corners = []
        if not equals or len(corners) != 4 or corners[2] <= corners[0] or corners[3] <= corners[1]:
            parser.error(f"--region {text!r} is not NAME=X0,Y0,X1,Y1")
        regions.append((name, *corners))

    markers = read_report(options.report)
    if options.instances:
        instances = read_instances(options.instances)
        origin = "instance list " + options.instances
    elif options.def_path:
        instances = read_def(options.def_path, options.lef)
        unsized = {instance.master for instance in instances.values() if instance.x1 <= instance.x0}
        origin = f"DEF {options.def_path} ({len(unsized)} masters without a LEF size, never counted as under a marker)"
    else:
        raise ReportError("give --instances or --def for the masters")
    macro_pins = read_macro_pins(options.macro_pins) if options.macro_pins else []
    clock_nets = set()
    if options.clock_nets:
        with open(options.clock_nets) as listing:
            clock_nets = {line.strip() for line in listing if line.strip()}
        if not clock_nets:
            raise ReportError(f"{options.clock_nets}: no clock nets")

    # die and bins
    density_header = density = None
    if options.density:
        density_header, density = read_density(options.density)
        die = (density[:, 0].min(), density[:, 1].min(), density[:, 2].max(), density[:, 3].max())
        steps = numpy.unique(numpy.round(density[:, 2] - density[:, 0], 3))
        if abs(steps.max() - options.bin) > 1e-3:
            raise ReportError(f"{options.density}: bins of {steps.max()} um, --bin is {options.bin}")
    elif options.def_path:
        match = read_die(options.def_path)
        units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", open(options.def_path).read(), re.M).group(1))
        die = tuple(int(value) / units for value in match.groups())
    else:
        placed = [instance for instance in instances.values() if not math.isnan(instance.x0)]
        die = (min(i.x0 for i in placed), min(i.y0 for i in placed), max(i.x1 for i in placed), max(i.y1 for i in placed))
    columns = int(math.ceil((die[2] - die[0]) / options.bin - 1e-9))
    rows = int(math.ceil((die[3] - die[1]) / options.bin - 1e-9))

    def bin_of(x, y):
        i = min(columns - 1, max(0, int((x - die[0]) // options.bin)))
        j = min(rows - 1, max(0, int((y - die[1]) // options.bin)))
        return i, j

    # markers against instances
    buckets = Buckets(instances.values())
    macros = [instance for instance in instances.values() if instance.kind.startswith("BLOCK")]
    masters_in_design = collections.Counter(instance.master for instance in instances.values())
    origins_in_design = collections.Counter(origin_of(instance) for instance in instances.values()
                                            if not instance.master.startswith(FILL))
    modules_in_design = collections.Counter(module_of(instance.name, options.depth) for instance in instances.values()
                                            if not instance.master.startswith(FILL))
    module_under = collections.Counter()
    grid = numpy.zeros((columns, rows))
    by_bin = collections.defaultdict(lambda: {"rules": collections.Counter(), "classes": collections.Counter(),
                                              "origins": collections.Counter()})
    layer_rule = collections.Counter()
    named = collections.Counter()
    under = collections.Counter()
    origin_under = collections.Counter()
    touched = collections.defaultdict(set)
    origin_touched = collections.defaultdict(set)
    missing = set()
    outside = 0
    over_cells = 0
    bare = collections.Counter()
    spans = collections.defaultdict(lambda: [0, 0, 0])
    near_pins = collections.Counter()
    pin_buckets = collections.defaultdict(list)
    for pin in macro_pins:
        for i in range(int(pin[3] // 2), int(pin[5] // 2) + 1):
            for j in range(int(pin[4] // 2), int(pin[6] // 2) + 1):
                pin_buckets[i, j].append(pin)
    for marker in markers:
        x, y = (marker.x0 + marker.x1) / 2, (marker.y0 + marker.y1) / 2
        if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
            outside += 1
        key = bin_of(x, y)
        grid[key] += 1
        record = by_bin[key]
        record["rules"][f"{marker.layer} {marker.rule}"] += 1
        layer_rule[marker.layer, marker.rule] += 1
        for kind, name in marker.sources:
            if kind in ("inst", "iterm"):
                name = name.rsplit("/", 1)[0] if kind == "iterm" else name
                if name in instances:
                    named[instances[name].master] += 1
                else:
                    missing.add(name)
        cells = [instance for instance in buckets.overlapping(marker.x0, marker.y0, marker.x1, marker.y1)
                 if not instance.master.startswith(FILL)]
        inside = [instance for instance in cells if not instance.kind.startswith("BLOCK") and instance.x0 < marker.x1
                  and instance.x1 > marker.x0 and instance.y0 < marker.y1 and instance.y1 > marker.y0]
        spans[marker.layer, marker.rule][min(len(inside), 2)] += 1
        if cells:
            over_cells += 1
        else:
            bare[marker.layer] += 1
        for master in {instance.master for instance in cells}:
            under[master] += 1
            record["classes"][function_of(master)] += 1
        for instance in cells:
            touched[instance.master].add(instance.name)
            origin_touched[origin_of(instance)].add(instance.name)
        for module in {module_of(instance.name, options.depth) for instance in cells}:
            module_under[module] += 1
        for kind in {origin_of(instance) for instance in cells}:
            origin_under[kind] += 1
            record["origins"][kind] += 1
        close = set()
        for i in range(int((marker.x0 - PIN_REACH) // 2), int((marker.x1 + PIN_REACH) // 2) + 1):
            for j in range(int((marker.y0 - PIN_REACH) // 2), int((marker.y1 + PIN_REACH) // 2) + 1):
                for pin in pin_buckets.get((i, j), ()):
                    dx = max(pin[3] - marker.x1, marker.x0 - pin[5], 0)
                    dy = max(pin[4] - marker.y1, marker.y0 - pin[6], 0)
                    if math.hypot(dx, dy) <= PIN_REACH:
                        close.add(pin[0])
        for macro in close:
            near_pins[macro] += 1

    # report
    total = len(markers)
    print(f"report {options.report}: {total} markers, bins of {options.bin:g} um, "
          f"{columns} x {rows} bins over die ({die[0]:g}, {die[1]:g}) - ({die[2]:g}, {die[3]:g})")
    print(f"masters from {origin}: {len(instances)} instances, {len(macros)} macros")
    print(f"markers over a placed cell or macro {over_cells} ({100 * over_cells / total:.1f}%), "
          f"outside the die {outside}")
    print("markers over no cell by layer: " + ", ".join(f"{layer} {count}" for layer, count in ranked(bare)))
    if clock_nets:
        nets = {name for marker in markers for kind, name in marker.sources if kind == "net"}
        clocked = collections.Counter(marker.layer for marker in markers
                                      if any(kind == "net" and name in clock_nets for kind, name in marker.sources))
        print(f"markers with a clock net among their sources {sum(clocked.values())}: "
              + ", ".join(f"{layer} {count}" for layer, count in ranked(clocked, 6))
              + f" ({len(nets & clock_nets)} of {len(clock_nets)} clock nets and {len(nets)} nets named)")
    named_total = sum(1 for marker in markers for kind, _ in marker.sources if kind in ("inst", "iterm"))
    print(f"instance sources {named_total}, of them not in the instance list {len(missing)} distinct names")
    for name in sorted(missing)[:5]:
        print(f"  not found: {name}")

    columns_density = {}
    if density is not None:
        columns_density = {name: index for index, name in enumerate(density_header)}
        lookup = {}
        for row in density:
            lookup[bin_of(row[0] + options.bin / 2, row[1] + options.bin / 2)] = row
        if len(lookup) != columns * rows:
            raise ReportError(f"{options.density}: {len(lookup)} bins, the report's grid has {columns * rows}")

    def metric(key, name):
        return lookup[key][columns_density[name]] if name in columns_density else math.nan

    print()
    print(f"worst {options.worst} bins")
    heading = f"{'bin (um)':>15} {'markers':>7}"
    if density is not None:
        heading += f" {'density':>7} {'pins/um2':>8} {'M2 load':>7} {'M3 load':>7} {'M2 full':>7} {'M3 full':>7} {'macro pins':>10}"
    print(heading + "  rules / cell functions / cell origins")
    for key, count in ranked({key: grid[key] for key in by_bin}, options.worst):
        record = by_bin[key]
        line = f"{die[0] + key[0] * options.bin:>7g},{die[1] + key[1] * options.bin:<7g} {int(count):>7}"
        if density is not None:
            line += (f" {metric(key, 'density'):>7.2f} {metric(key, 'pin_density'):>8.2f}"
                     f" {metric(key, 'M2_load'):>7.2f} {metric(key, 'M3_load'):>7.2f}"
                     f" {metric(key, 'M2_full'):>7.2f} {metric(key, 'M3_full'):>7.2f}"
                     f" {metric(key, 'macro_pins'):>10.0f}")
        print(line)
        print(f"{'':>24}{summary(record['rules'], 4)}")
        print(f"{'':>24}{summary(record['classes'], 5)}")
        print(f"{'':>24}{summary(record['origins'], 4)}")
        if macros:
            x = die[0] + (key[0] + 0.5) * options.bin
            y = die[1] + (key[1] + 0.5) * options.bin
            gap, name = min((math.hypot(max(m.x0 - x, x - m.x1, 0), max(m.y0 - y, y - m.y1, 0)), m.name) for m in macros)
            print(f"{'':>24}bin centre {gap:.1f} um from {name}")

    print()
    print("markers by layer and rule")
    layers = sorted({layer for layer, _ in layer_rule}, key=lambda name: (name[0] != "M", int(re.sub(r"\D", "", name) or 0)))
    rule_totals = collections.Counter()
    for (layer, rule), count in layer_rule.items():
        rule_totals[rule] += count
    rules = [rule for rule, _ in ranked(rule_totals)]
    print(f"{'rule':<24}" + "".join(f"{layer:>7}" for layer in layers) + f"{'total':>8}")
    for rule in rules:
        print(f"{rule:<24}" + "".join(f"{layer_rule[layer, rule]:>7}" for layer in layers)
              + f"{sum(layer_rule[layer, rule] for layer in layers):>8}")
    print(f"{'total':<24}" + "".join(f"{sum(layer_rule[layer, rule] for rule in rules):>7}" for layer in layers) + f"{total:>8}")

    print()
    print("standard cells that each marker overlaps, for the ten largest layer and rule groups")
    print(f"{'layer rule':<30}{'markers':>8}{'none':>7}{'one':>7}{'two or more':>12}")
    for (layer, rule), count in ranked(layer_rule, 10):
        none, one, more = spans[layer, rule]
        print(f"{layer + ' ' + rule:<30}{count:>8}{none:>7}{one:>7}{more:>12}")

    print()
    print("markers by cell origin (a marker counts once for each origin among the cells it overlaps)")
    print(f"{'origin':<22}{'instances':>10}{'markers':>9}{'per 100':>9}{'cells hit':>10}{'hit %':>7}")
    for kind, _ in ranked(origins_in_design):
        count = origin_under[kind]
        instances_of = origins_in_design[kind]
        print(f"{kind:<22}{instances_of:>10}{count:>9}{100 * count / instances_of:>9.1f}"
              f"{len(origin_touched[kind]):>10}{100 * len(origin_touched[kind]) / instances_of:>7.1f}")

    print()
    print(f"markers by module ({options.depth} level{'s' if options.depth > 1 else ''} of the instance names)")
    print(f"{'module':<40}{'instances':>10}{'markers':>9}{'per 100':>9}")
    for module, count in ranked(module_under, options.masters):
        print(f"{module:<40}{modules_in_design[module]:>10}{count:>9}{100 * count / modules_in_design[module]:>9.1f}")

    print()
    print(f"markers by master, first {options.masters} by markers per instance among masters with 20 or more instances")
    print(f"{'master':<28}{'instances':>10}{'named':>7}{'under':>7}{'per 100':>9}{'cells hit':>10}{'hit %':>7}")
    eligible = {master: under[master] / masters_in_design[master] for master in under
                if masters_in_design[master] >= 20 or master in {m.master for m in macros}}
    for master, _ in ranked(eligible, options.masters):
        instances_of = masters_in_design[master]
        print(f"{master:<28}{instances_of:>10}{named[master]:>7}{under[master]:>7}"
              f"{100 * under[master] / instances_of:>9.1f}{len(touched[master]):>10}"
              f"{100 * len(touched[master]) / instances_of:>7.1f}")
    print("(named: markers that give the instance among their sources; under: markers whose box touches the cell)")

    print()
    print("markers by cell function")
    functions = collections.Counter()
    function_instances = collections.Counter()
    for master, count in under.items():
        functions[function_of(master)] += count
    for master, count in masters_in_design.items():
        function_instances[function_of(master)] += count
    print(f"{'function':<24}{'instances':>10}{'markers':>9}{'per 100':>9}")
    for function, count in ranked(functions, options.masters):
        print(f"{function:<24}{function_instances[function]:>10}{count:>9}{100 * count / function_instances[function]:>9.1f}")

    if macro_pins:
        print()
        print("markers within 5 um of a macro pin")
        pin_count = collections.Counter(pin[0] for pin in macro_pins)
        for macro in sorted(pin_count):
            print(f"  {macro}: {near_pins[macro]} markers, {pin_count[macro]} connected pins")

    if regions:
        print()
        print("markers by region (metrics over the bins whose centre lies inside)")
        print(f"{'region':<16}{'area um2':>9}{'markers':>8}{'per 1000 um2':>13}{'density':>8}{'pins/um2':>9}{'M2 load':>8}"
              "  rules / cell functions")
        for name, x0, y0, x1, y1 in regions:
            inside = [marker for marker in markers if x0 <= (marker.x0 + marker.x1) / 2 < x1 and y0 <= (marker.y0 + marker.y1) / 2 < y1]
            area = (x1 - x0) * (y1 - y0)
            line = f"{name:<16}{area:>9.0f}{len(inside):>8}{1000 * len(inside) / area:>13.1f}"
            if density is not None:
                keys = [key for key in lookup if x0 <= die[0] + (key[0] + 0.5) * options.bin < x1
                        and y0 <= die[1] + (key[1] + 0.5) * options.bin < y1]
                site = sum(metric(key, "site_area") for key in keys)
                cell = sum(metric(key, "cell_area") + metric(key, "tap_area") for key in keys)
                pins = sum(metric(key, "cell_pins") + metric(key, "macro_pins") for key in keys)
                usage = sum(metric(key, "M2_usage") for key in keys)
                capacity = sum(metric(key, "M2_capacity") for key in keys)
                covered = len(keys) * options.bin ** 2
                line += (f"{cell / site if site else math.nan:>8.2f}{pins / covered if covered else math.nan:>9.2f}"
                         f"{usage / capacity if capacity else math.nan:>8.2f}")
            rules = collections.Counter(f"{marker.layer} {marker.rule}" for marker in inside)
            functions = collections.Counter()
            for marker in inside:
                for master in {instance.master for instance in buckets.overlapping(marker.x0, marker.y0, marker.x1, marker.y1)}:
                    functions[function_of(master)] += 1
            print(line + "  " + summary(rules, 3))
            print(f"{'':>16}{'':>54}{summary(functions, 4)}")

    if density is not None:
        print()
        print("markers against the bin metrics (bins with placement sites only)")
        keys = [key for key in lookup if not math.isnan(metric(key, "density"))]
        counts = numpy.array([grid[key] for key in keys])
        print(f"{'metric':<16}{'rank corr':>10}   markers per bin in quartiles of the metric (lowest first)")
        names = ["density", "pin_density", "cell_pins", "macro_pins"]
        names += [name for name in density_header if name.endswith(("_load", "_full", "_overflow")) and
                  not numpy.all(numpy.isnan(density[:, columns_density[name]]))]
        for name in names:
            values = numpy.array([metric(key, name) for key in keys])
            usable = ~numpy.isnan(values)
            if usable.sum() < 8 or numpy.nanstd(values) == 0:
                print(f"{name:<16}{'-':>10}   constant or too few bins")
                continue
            correlation = numpy.corrcoef(ranks(values[usable]), ranks(counts[usable]))[0, 1]
            # Metrics that are zero in most bins (macro pins) fall back to zero against the rest.
            edges = numpy.unique(numpy.quantile(values[usable], [0.25, 0.5, 0.75]))
            groups = numpy.searchsorted(edges, values[usable], side="left")
            means = [counts[usable][groups == group].mean() if numpy.any(groups == group) else math.nan
                     for group in range(len(edges) + 1)]
            print(f"{name:<16}{correlation:>10.2f}   " + "  ".join(f"{mean:7.1f}" if not math.isnan(mean) else f"{'-':>7}" for mean in means)
                  + "   (edges " + ", ".join(f"{edge:.3g}" for edge in edges) + ")")

    if options.png:
        top = heat_map(options.png, grid, options.bin, die, macros, options.scale)
        print()
        print(f"heat map {options.png}: black 0, white {top:g} or more markers per bin, macros in cyan")
        if density is not None:
            stem = options.png[:-4] if options.png.endswith(".png") else options.png
            for name, limit in (("density", 1.0), ("pin_density", None), ("M2_load", 1.0), ("M3_load", 1.0)):
                if name not in columns_density:
                    continue
                values = numpy.zeros((columns, rows))
                for key in lookup:
                    values[key] = metric(key, name)
                path = f"{stem}_{name}.png"
                drawn = heat_map(path, values, options.bin, die, macros, limit)
                print(f"map {path}: white {drawn:g}, green no sites")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError) as error:
        print(f"route_markers: {error}", file=sys.stderr)
        sys.exit(1)
