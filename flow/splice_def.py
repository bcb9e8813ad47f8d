#!/usr/bin/env python3
"""Net splice of a metal-only ECO"""

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
ROUTE_LAYER = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)")
VIA = re.compile(r"\)\s+([A-Za-z]\S*)(?:\s+[NSEWF]+)?\s*(?=$|NEW|;|\+)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print("splice_def: %s" % message)
    sys.exit(1)


def read_def(path):
    """Split a DEF into the text around its NETS section and the net entries"""
    with open(path) as stream:
        lines = stream.readlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        fail("%s has no NETS section" % path)
    nets = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if name is None:
            if not match:
                fail("%s: unreadable line in NETS: %s" % (path, line.strip()))
            name = match.group(1)
            if name in nets:
                fail("%s: net %s given twice" % (path, name))
            nets[name] = []
            order.append(name)
        nets[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    if name is not None:
        fail("%s: net %s has no end" % (path, name))
    return lines[:start], nets, order, lines[end:]


def sections(head):
    """Sections of the text ahead of NETS by their first word"""
    found = {}
    current = "HEADER"
    for line in head:
        word = line.split(None, 1)[0] if line.strip() else ""
        if word in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES"):
            current = word
        found.setdefault(current, []).append(line)
        if line.startswith("END ") and line.split()[1] == current:
            current = "HEADER"
    return found


def wiring(entry):
    """Wire length in um by metal layer, and via counts by via name, of one net"""
    lengths = {}
    vias = {}
    layer = None
    for line in entry:
        for segment in re.split(r"(?=\b(?:ROUTED|FIXED|COVER|NEW)\s)", line):
            match = ROUTE_LAYER.match(segment)
            if not match:
                continue
            layer = match.group(1)
            points = []
            for x, y in POINT.findall(segment):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
            lengths[layer] = lengths.get(layer, 0.0) + length / 1000.0
            for via in VIA.findall(segment):
                if via != "RECT":
                    vias[via] = vias.get(via, 0) + 1
            if "RECT" in segment:
                lengths.setdefault(layer, 0.0)
    return lengths, vias


def routing_stack(lef):
    """Routing and cut layers of a technology LEF, from the bottom up"""
    stack = []
    name = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if line.startswith("LAYER ") and len(words) >= 2:
                name = words[1]
            elif name and words[:1] == ["TYPE"] and words[1].rstrip(";") in ("ROUTING", "CUT"):
                stack.append(name)
            elif name and words[:2] == ["END", name]:
                name = None
    return [layer for layer in stack[stack.index("Metal1"):]] if "Metal1" in stack else stack


def segments(entry):
    """Wire, patch and via items of one net, each as written after ROUTED or NEW"""
    items = set()
    for line in entry:
        for segment in re.split(r"(?=\b(?:ROUTED|FIXED|COVER|NEW)\s)", line):
            match = ROUTE_LAYER.match(segment)
            if match:
                items.add(" ".join(segment[match.start(1):].replace(";", " ").split()))
    return items


def layers_of_item(item, stack):
    """Layers that a wiring item draws on: a via draws its cut and both metals"""
    words = item.split()
    layer = words[0]
    via = VIA.search(item)
    if not via or via.group(1) == "RECT":
        return {layer}
    cut = layer_of_via(via.group(1))
    if cut not in stack:
        return {layer, cut}
    index = stack.index(cut)
    return set(stack[max(0, index - 1):index + 2])


def layer_of_via(name):
    match = re.match(r"^((?:Top)?Via\d)", name)
    return match.group(1) if match else name


def splice(args):
    head, base, order, tail = read_def(args.base)
    routed_head, routed, _, _ = read_def(args.routed)
    with open(args.touched) as stream:
        touched = [line.strip() for line in stream if line.strip()]

    # Check that the route changed no cell, pin or supply wire
    base_sections = sections(head)
    routed_sections = sections(routed_head)
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if base_sections.get(name) != routed_sections.get(name):
            fail("the routed DEF's %s differ from the base's" % name)

    # Replace the touched nets, and append the new ones
    for name in touched:
        if name not in routed:
            fail("touched net %s is missing from %s" % (name, args.routed))
    new = [name for name in touched if name not in base]
    nets = dict(base)
    for name in touched:
        nets[name] = routed[name]
    order = order + new
    with open(args.output, "w") as stream:
        stream.writelines(head)
        stream.write("NETS %d ;\n" % len(order))
        for name in order:
            stream.writelines(nets[name])
        stream.writelines(tail)
    print("splice: %d nets replaced, %d added, %d held, written to %s"
          % (len(touched) - len(new), len(new), len(order) - len(touched), args.output))


def compare(args):
    head, base, _, tail = read_def(args.base)
    final_head, final, _, final_tail = read_def(args.final)
    with open(args.touched) as stream:
        touched = [line.strip() for line in stream if line.strip()]

    # Every section but the nets must be equal
    base_sections = sections(head)
    final_sections = sections(final_head)
    faults = []
    for name in sorted(set(base_sections) | set(final_sections)):
        if base_sections.get(name) != final_sections.get(name):
            faults.append("section %s differs" % name)
    if tail != final_tail:
        faults.append("the text after NETS differs")

    # Every net outside the touched ones must keep its entry
    for name in sorted(set(base) | set(final)):
        if name in touched:
            if name not in final:
                faults.append("touched net %s is missing" % name)
            continue
        if base.get(name) != final.get(name):
            faults.append("net %s differs" % name)
    for fault in faults[:20]:
        print("compare: %s" % fault)
    if faults:
        fail("%d differences outside the touched nets" % len(faults))

    # Find each edited pin's former net
    edited = []
    with open(args.edits) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "connect":
                instance, pin, net = fields[1:4]
                pattern = re.compile(r"\(\s*%s\s+%s\s*\)" % (re.escape(instance), re.escape(pin)))
                former = [name for name in touched if name in base and pattern.search("".join(base[name]))]
                edited.append((instance, pin, former[0] if former else "(open)", net))

    # Report the touched nets' wiring before and after
    # A layer counts as changed where an item of wiring on it was added or
    # removed, so a wire that the router cut in two counts too.
    stack = routing_stack(args.lef)
    rows = []
    used = set()
    totals = {"before": {}, "after": {}}
    for name in touched:
        before = base.get(name, [])
        after = final[name]
        for item in segments(before) ^ segments(after):
            used.update(layers_of_item(item, stack))
        for side, entry in (("before", before), ("after", after)):
            lengths, vias = wiring(entry)
            for layer, length in lengths.items():
                totals[side][layer] = totals[side].get(layer, 0.0) + length
            drawn = set(lengths) | {layer_of_via(via) for via in vias}
            rows.append((name, side, sum(lengths.values()), sum(vias.values()),
                         " ".join(layer for layer in stack if layer in drawn)))
    changed = [layer for layer in stack if layer in used]
    unknown = sorted(used - set(stack))
    if unknown:
        fail("layers %s are not in %s" % (" ".join(unknown), args.lef))
    held = [layer for layer in stack if layer not in used]
    with open(args.report, "w") as stream:
        stream.write("Pins reconnected: %d on %d cells\n\n" % (len(edited), len({entry[0] for entry in edited})))
        stream.write("%-40s %-6s %-40s %s\n" % ("cell", "pin", "from", "to"))
        for instance, pin, former, net in edited:
            stream.write("%-40s %-6s %-40s %s\n" % (instance, pin, former, net))
        stream.write("\nNets rerouted: %d (every cell, pin and other net as in %s)\n\n" % (len(touched), args.base))
        stream.write("%-40s %-6s %10s %6s  %s\n" % ("net", "wiring", "length_um", "vias", "layers"))
        for name, side, length, count, used_layers in rows:
            stream.write("%-40s %-6s %10.1f %6d  %s\n" % (name, side, length, count, used_layers))
        stream.write("\nLayers with wiring added or removed: %s\n" % " ".join(changed))
        stream.write("Layers held unchanged: %s\n" % " ".join(held))
        for side in ("before", "after"):
            stream.write("Wire length %s: %s\n" % (side, " ".join(
                "%s %.1f um" % (layer, length) for layer, length in sorted(totals[side].items()))))
    with open(args.report) as stream:
        sys.stdout.write(stream.read())
    print("compare: only the %d touched nets differ from %s" % (len(touched), args.base))


def plant(args):
    head, nets, order, tail = read_def(args.final)
    with open(args.touched) as stream:
        touched = {line.strip() for line in stream if line.strip()}

    # Move the first point of the first held net's wiring by one track
    for name in order:
        if name in touched:
            continue
        for index, line in enumerate(nets[name]):
            match = re.search(r"ROUTED\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)", line)
            if match:
                moved = "%s%d%s" % (line[:match.start(2)], int(match.group(2)) + 420, line[match.end(2):])
                nets[name] = nets[name][:index] + [moved] + nets[name][index + 1:]
                break
        else:
            continue
        break
    else:
        fail("no held net with wiring in %s" % args.final)
    with open(args.output, "w") as stream:
        stream.writelines(head)
        stream.write("NETS %d ;\n" % len(order))
        for net in order:
            stream.writelines(nets[net])
        stream.writelines(tail)
    print("plant: moved the wiring of held net %s in %s" % (name, args.output))


def main():
    parser = argparse.ArgumentParser(description="Splice an ECO's routed nets into a DEF, or compare the result")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice", help="replace the touched nets of BASE with those of ROUTED")
    command.add_argument("base")
    command.add_argument("routed")
    command.add_argument("touched", help="file of touched net names, one a line")
    command.add_argument("output")
    command = commands.add_parser("compare", help="check that FINAL differs from BASE in touched nets alone")
    command.add_argument("base")
    command.add_argument("final")
    command.add_argument("touched")
    command.add_argument("report", help="report of the touched nets' wiring")
    command.add_argument("--edits", required=True, help="tab-separated edit list")
    command.add_argument("--lef", required=True, help="technology LEF, for the layer stack")
    command = commands.add_parser("plant", help="move one held net's wire in a copy of FINAL")
    command.add_argument("final")
    command.add_argument("touched")
    command.add_argument("output")
    args = parser.parse_args()
    {"splice": splice, "compare": compare, "plant": plant}[args.command](args)


if __name__ == "__main__":
    main()
