#!/usr/bin/env python3
import argparse
import collections
import re
import sys


class DefError(Exception):
    pass


# The router extends both ends of a special box of shape type NONE by half its
# width and truncates every other type, so held wiring is given a type.
HELD_SHAPE = "COREWIRE"

UNSUPPORTED = {"VIRTUAL", "MASK", "STYLE", "SHIELDNET", "NOSHIELD", "SHIELD",
               "VPIN", "SUBNET", "XTALK", "FREQUENCY", "ORIGINAL", "PATTERN",
               "ESTCAP", "PROPERTY", "SYNTHESIZED", "MUSTJOIN"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT"}
WIRE_TYPES = {"ROUTED", "FIXED", "COVER"}


class Tech:
    def __init__(self, path):
        self.layers = {}
        self.vias = {}
        self.rules = collections.defaultdict(dict)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "layer" and len(fields) == 5:
                    name, width, wrong_way, direction = fields[1:]
                    self.layers[name] = (int(width), int(wrong_way), direction)
                elif fields[0] == "via" and len(fields) == 4:
                    self.vias[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "rule" and len(fields) == 4:
                    self.rules[fields[1]][fields[2]] = int(fields[3])
                else:
                    raise DefError(f"{path}:{number}: line not understood: {line.strip()}")
        if not self.layers:
            raise DefError(f"{path}: no routing layer")


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.options = []
        self.rule = None
        self.wiring = []

    def pins(self):
        return len(self.connections)


def tokenize(text, where):
    tokens = text.split()
    for token in tokens:
        if len(token) > 1 and ("(" in token or ")" in token or ";" in token):
            raise DefError(f"{where}: token not understood: {token}")
    return tokens


# offsets of the header, body and end of SPECIALNETS and NETS
def split_sections(text, path):
    sections = {}
    for key in ("SPECIALNETS", "NETS"):
        start = re.search(rf"^{key} (\d+) ;\n", text, re.M)
        end = re.search(rf"^END {key}\n", text, re.M)
        if (start is None) != (end is None):
            raise DefError(f"{path}: {key} section without its end")
        if start:
            sections[key] = (start.start(), start.end(), end.start(), end.end(), int(start.group(1)))
    if "NETS" not in sections:
        raise DefError(f"{path}: no NETS section")
    return sections


def entries(tokens, where):
    result = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "-":
            raise DefError(f"{where}: expected '-' at token {index}, found {tokens[index]}")
        end = tokens.index(";", index)
        result.append(tokens[index + 1:end])
        index = end + 1
    return result


def parse_net(fields, tech, where):
    net = Net(fields[0])
    where = f"{where}, net {net.name}"
    index = 1
    while index < len(fields) and fields[index] == "(":
        if index + 3 >= len(fields) or fields[index + 3] != ")":
            raise DefError(f"{where}: connection not understood: {' '.join(fields[index:index + 6])}")
        net.connections.append((fields[index + 1], fields[index + 2]))
        index += 4
    while index < len(fields):
        if fields[index] != "+" or index + 1 >= len(fields):
            raise DefError(f"{where}: expected '+', found {' '.join(fields[index:index + 3])}")
        keyword = fields[index + 1]
        if keyword in NET_OPTIONS:
            value = fields[index + 2]
            net.options.append((keyword, value))
            if keyword == "NONDEFAULTRULE":
                net.rule = value
            index += 3
        elif keyword in WIRE_TYPES:
            end = index + 2
            while end < len(fields) and fields[end] != "+":
                end += 1
            net.wiring.append((keyword, parse_wiring(fields[index + 2:end], tech, where)))
            index = end
        else:
            raise DefError(f"{where}: net option + {keyword} not supported")
    return net


def parse_wiring(fields, tech, where):
    paths = []
    index = 0
    while index < len(fields):
        layer = fields[index]
        if layer not in tech.layers:
            raise DefError(f"{where}: no routing layer {layer}")
        index += 1
        taper = None
        if index < len(fields) and fields[index] == "TAPER":
            taper = ("TAPER",)
            index += 1
        elif index < len(fields) and fields[index] == "TAPERRULE":
            taper = ("TAPERRULE", fields[index + 1])
            index += 2
        items = []
        while index < len(fields) and fields[index] != "NEW":
            token = fields[index]
            if token == "(":
                end = fields.index(")", index)
                values = fields[index + 1:end]
                if len(values) not in (2, 3):
                    raise DefError(f"{where}: point not understood: ( {' '.join(values)} )")
                items.append(("point",) + tuple(values))
                index = end + 1
            elif token == "RECT":
                if fields[index + 1] != "(" or fields[index + 6] != ")":
                    raise DefError(f"{where}: RECT not understood")
                items.append(("rect",) + tuple(int(value) for value in fields[index + 2:index + 6]))
                index += 7
            elif token in UNSUPPORTED or token in ORIENTATIONS:
                raise DefError(f"{where}: {token} in wiring not supported")
            elif token in tech.vias:
                items.append(("via", token))
                index += 1
            else:
                raise DefError(f"{where}: wiring token not understood: {token}")
        paths.append((layer, taper, resolve_points(items, where)))
        if index < len(fields):
            index += 1
    return paths


def resolve_points(items, where):
    resolved = []
    previous = None
    for item in items:
        if item[0] != "point":
            resolved.append(item)
            continue
        values = item[1:]
        if previous is None and "*" in values[:2]:
            raise DefError(f"{where}: first point with '*'")
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
        previous = (x, y)
        resolved.append(("point", x, y, extension))
    return resolved


# half width of a path under a rule, None on the layer's own width
def rule_half_width(tech, layer, taper, net_rule, where):
    rule = net_rule
    if taper and taper[0] == "TAPER":
        rule = None
    elif taper:
        rule = taper[1]
    if rule is None:
        return None
    if rule not in tech.rules or layer not in tech.rules[rule]:
        raise DefError(f"{where}: rule {rule} has no width on {layer}")
    return tech.rules[rule][layer] >> 1


# rectangles and vias of regular wiring, as the database decodes them
def shapes(net, tech, where):
    where = f"{where}, net {net.name}"
    result = []
    for _wire_type, paths in net.wiring:
        for layer, taper, items in paths:
            width, wrong_way, direction = tech.layers[layer]
            rule_half = rule_half_width(tech, layer, taper, net.rule, where)
            if not items or items[0][0] != "point":
                raise DefError(f"{where}: path on {layer} does not start with a point")
            point = items[0]
            ended = False
            for item in items[1:]:
                if ended:
                    raise DefError(f"{where}: path on {layer} goes on after a via")
                if item[0] == "point":
                    result.append(segment(layer, point, item, width, wrong_way, direction,
                                          rule_half, where))
                    point = item
                elif item[0] == "via":
                    bottom, top = tech.vias[item[1]]
                    if layer not in (bottom, top):
                        raise DefError(f"{where}: via {item[1]} does not touch {layer}")
                    result.append(("V", item[1], point[1], point[2]))
                    ended = True
                else:
                    _, dx1, dy1, dx2, dy2 = item
                    x, y = point[1], point[2]
                    result.append(("R", layer, x + dx1, y + dy1, x + dx2, y + dy2))
            if len(items) == 1:
                raise DefError(f"{where}: path on {layer} with a single point and no shape")
    return result


def segment(layer, start, end, width, wrong_way, direction, rule_half, where):
    _, x1, y1, ext1 = start
    _, x2, y2, ext2 = end
    if (x1, y1) == (x2, y2):
        raise DefError(f"{where}: zero-length segment on {layer} at ({x1} {y1})")
    if x1 != x2 and y1 != y2:
        raise DefError(f"{where}: diagonal segment on {layer}")
    if rule_half is not None:
        half = extension = rule_half
    else:
        extension = width >> 1
        along = "HORIZONTAL" if y1 == y2 else "VERTICAL"
        half = (width if along == direction else wrong_way) >> 1
    if (x1, y1) > (x2, y2):
        x1, y1, ext1, x2, y2, ext2 = x2, y2, ext2, x1, y1, ext1
    low = extension if ext1 is None else ext1
    high = extension if ext2 is None else ext2
    if y1 == y2:
        return ("R", layer, x1 - low, y1 - half, x2 + high, y1 + half)
    return ("R", layer, x1 - half, y1 - low, x1 + half, y2 + high)


def read_def(path, tech):
    with open(path) as handle:
        text = handle.read()
    sections = split_sections(text, path)
    nets = {}
    _, body, end, _, count = sections["NETS"]
    fields = entries(tokenize(text[body:end], f"{path} NETS"), f"{path} NETS")
    if len(fields) != count:
        raise DefError(f"{path}: NETS says {count} nets, holds {len(fields)}")
    for entry in fields:
        net = parse_net(entry, tech, path)
        if net.name in nets:
            raise DefError(f"{path}: net {net.name} twice in NETS")
        nets[net.name] = net
    special = {}
    if "SPECIALNETS" in sections:
        _, body, end, _, count = sections["SPECIALNETS"]
        special_text = text[body:end]
        for entry in entries(tokenize(special_text, f"{path} SPECIALNETS"), f"{path} SPECIALNETS"):
            special[entry[0]] = entry
    return text, sections, nets, special


# new cells change a supply net's connections, never its wiring
def special_wiring(entry):
    index = 1
    while index < len(entry) and entry[index] == "(":
        index = entry.index(")", index) + 1
    return entry[index:]


# A special path has flush ends and an even width, so a rectangle that is odd
# in both directions is held as two overlapping boxes.
def special_path(layer, box):
    xl, yl, xh, yh = box
    dx, dy = xh - xl, yh - yl
    if dy % 2 == 0 and (dx % 2 or dx >= dy):
        return [f"{layer} {dy} + SHAPE {HELD_SHAPE} ( {xl} {yl + dy // 2} ) ( {xh} {yl + dy // 2} )"]
    if dx % 2 == 0:
        return [f"{layer} {dx} + SHAPE {HELD_SHAPE} ( {xl + dx // 2} {yl} ) ( {xl + dx // 2} {yh} )"]
    if dy < 3:
        raise DefError(f"rectangle on {layer} {box} too thin for special wiring")
    paths = []
    for low in (yl, yl + 1):
        middle = low + (dy - 1) // 2
        paths.append(f"{layer} {dy - 1} + SHAPE {HELD_SHAPE} ( {xl} {middle} ) ( {xh} {middle} )")
    return paths


def net_header(net):
    parts = [f"    - {net.name}"]
    parts += [f"( {instance} {pin} )" for instance, pin in net.connections]
    parts += [f"+ {keyword} {value}" for keyword, value in net.options]
    return " ".join(parts) + " ;\n"


def hold(args):
    tech = Tech(args.tech)
    text, sections, nets, special = read_def(args.def_file, tech)
    held_entries = []
    boxes = []
    route = []
    for name, net in nets.items():
        if name in special:
            if net.wiring:
                raise DefError(f"{args.def_file}: special net {name} has regular wiring")
            continue
        if not net.wiring:
            route.append(f"{name} {net.pins()}\n")
            continue
        paths = []
        for shape in shapes(net, tech, args.def_file):
            if shape[0] == "V":
                bottom, _top = tech.vias[shape[1]]
                paths.append(f"{bottom} 0 + SHAPE {HELD_SHAPE} ( {shape[2]} {shape[3]} ) {shape[1]}")
            else:
                paths += special_path(shape[1], shape[2:])
        held_entries.append(f"    - {name}\n      + FIXED " + "\n      NEW ".join(paths) + " ;\n")
        boxes.append(f"{name} {len(paths)}\n")

    _, body, end, _, _ = sections["NETS"]
    nets_text = f"NETS {len(nets)} ;\n" + "".join(net_header(net) for net in nets.values())
    if "SPECIALNETS" in sections:
        start, body_start, end_start, end_end, count = sections["SPECIALNETS"]
        special_text = (f"SPECIALNETS {count + len(held_entries)} ;\n" + text[body_start:end_start]
                        + "".join(held_entries) + "END SPECIALNETS\n")
        head = text[:start]
        middle = text[end_end:sections["NETS"][0]]
    else:
        special_text = (f"SPECIALNETS {len(held_entries)} ;\n" + "".join(held_entries)
                        + "END SPECIALNETS\n")
        head = text[:sections["NETS"][0]]
        middle = ""
    tail = text[sections["NETS"][3]:]
    with open(args.out, "w") as handle:
        handle.write(head + special_text + middle + nets_text + "END NETS\n" + tail)
    with open(args.boxes, "w") as handle:
        handle.writelines(boxes)
    with open(args.route, "w") as handle:
        handle.writelines(route)
    print(f"eco_def hold: {len(held_entries)} nets held as special wiring, "
          f"{sum(int(line.split()[-1]) for line in boxes)} boxes, {len(route)} nets to route")


def read_route(path):
    route = {}
    with open(path) as handle:
        for line in handle:
            name, pins = line.rsplit(" ", 1)
            route[name] = int(pins)
    return route


def splice(args):
    tech = Tech(args.tech)
    _, _, nets, special = read_def(args.routed, tech)
    route = read_route(args.route)
    steps = []
    for name in route:
        if name not in nets or name in special:
            raise DefError(f"{args.routed}: net {name} to route is missing or special")
        net = nets[name]
        if not net.wiring:
            continue
        shapes(net, tech, args.routed)
        steps.append(f"net {name}\n")
        for wire_type, paths in net.wiring:
            steps.append(f"wire {wire_type}\n")
            for layer, taper, items in paths:
                steps.append(" ".join(("path", layer) + (taper or ())) + "\n")
                for item in items:
                    if item[0] == "point":
                        values = item[1:3] if item[3] is None else item[1:]
                        steps.append("point " + " ".join(str(value) for value in values) + "\n")
                    else:
                        steps.append(" ".join(str(value) for value in item) + "\n")
    with open(args.out, "w") as handle:
        handle.writelines(steps)
    print(f"eco_def splice: wiring of {sum(1 for step in steps if step.startswith('net '))} nets")


def compare(args):
    tech = Tech(args.tech)
    _, _, base, base_special = read_def(args.base, tech)
    _, _, routed, _ = read_def(args.routed, tech)
    _, _, final, final_special = read_def(args.final, tech)
    route = read_route(args.route)
    misses = []

    for name in sorted(set(base_special) | set(final_special)):
        if name not in base_special or name not in final_special:
            misses.append(f"special net {name} is only on one side")
        elif special_wiring(base_special[name]) != special_wiring(final_special[name]):
            misses.append(f"special net {name}: wiring differs from the base")

    held = held_shapes = removed = 0
    for name, net in base.items():
        if not net.wiring or name in route:
            continue
        if name not in final:
            removed += 1
            continue
        before = collections.Counter(shapes(net, tech, args.base))
        after = collections.Counter(shapes(final[name], tech, args.final))
        held += 1
        held_shapes += sum(before.values())
        if before != after:
            misses.append(f"held net {name}: {sum(before.values())} shapes in the base, "
                          f"{sum(after.values())} after the splice, "
                          f"{sum((before - after).values())} lost, {sum((after - before).values())} new")

    rerouted = rerouted_shapes = 0
    for name, pins in route.items():
        if name not in final:
            misses.append(f"net {name} to route is missing after the splice")
            continue
        expected = collections.Counter(shapes(routed[name], tech, args.routed)) if name in routed else None
        after = collections.Counter(shapes(final[name], tech, args.final))
        if expected is None or expected != after:
            misses.append(f"net {name}: spliced wiring differs from the scratch route")
        if pins >= 2 and not after:
            misses.append(f"net {name} with {pins} pins is unrouted")
        if after:
            rerouted += 1
            rerouted_shapes += sum(after.values())

    for name, net in final.items():
        if name not in base and name not in route:
            misses.append(f"net {name} is new and was not routed")

    print(f"held nets {held} with {held_shapes} shapes, rerouted nets {rerouted} with "
          f"{rerouted_shapes} shapes, removed nets {removed}, differences {len(misses)}")
    for miss in misses[:20]:
        print(f"  {miss}")
    if misses:
        raise DefError(f"{len(misses)} differences between the spliced wiring and its sources")


# nets whose wiring enters one of the boxes: a path's rectangle that overlaps
# it, or a via whose point lies within the via's reach of it (the largest distance from
# a via's point to the edge of its metal, which the caller gives)
def enter(args):
    tech = Tech(args.tech)
    _text, _sections, nets, _special = read_def(args.def_file, tech)
    for x1, y1, x2, y2 in args.box:
        if x1 >= x2 or y1 >= y2:
            raise DefError(f"empty box {x1} {y1} {x2} {y2}")
    reach = args.via_reach
    names = []
    for name, net in nets.items():
        for shape in shapes(net, tech, args.def_file):
            if shape[0] == "V":
                xl, yl, xh, yh = shape[2] - reach, shape[3] - reach, shape[2] + reach, shape[3] + reach
            else:
                xl, yl, xh, yh = shape[2:6]
            if any(xl < x2 and xh > x1 and yl < y2 and yh > y1 for x1, y1, x2, y2 in args.box):
                names.append(name)
                break
    for name in names:
        print(name)


def main():
    parser = argparse.ArgumentParser(description="DEF steps of flow/eco_route.tcl")
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("hold", help="held nets to special wiring, and the nets to route")
    step.add_argument("--tech", required=True)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--boxes", required=True, help="special boxes of each held net")
    step.add_argument("--route", required=True, help="nets to route, with their pins")
    step.set_defaults(run=hold)

    step = steps.add_parser("splice", help="the routed nets' wiring as wire encoder steps")
    step.add_argument("--tech", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--route", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=splice)

    step = steps.add_parser("compare", help="spliced wiring against the base and the scratch route")
    step.add_argument("--tech", required=True)
    step.add_argument("--base", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--final", required=True)
    step.add_argument("--route", required=True)
    step.set_defaults(run=compare)

    step = steps.add_parser("enter", help="nets whose wiring enters one of the boxes (DEF units)")
    step.add_argument("--tech", required=True)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--box", required=True, nargs=4, type=int, action="append", metavar=("X1", "Y1", "X2", "Y2"))
    step.add_argument("--via-reach", required=True, type=int, help="DEF units from a via's point to its metal's edge")
    step.set_defaults(run=enter)

    args = parser.parse_args()
    try:
        args.run(args)
    except (DefError, ValueError, IndexError) as error:
        print(f"eco_def {args.step}: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
