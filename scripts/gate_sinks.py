"""Place of each clock gate against the registers that it clocks.

usage: gate_sinks.py DEF [CELL]

Follows each gate's output net through the clock tree's buffers to the
clock pins that it reaches, and prints for each gate the count of sinks,
the distance from the gate to their centroid and the largest distance to a
sink, in um. Exits 1 if the DEF holds no such gate or a gate reaches no
sink.
"""

import collections
import re
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    cell = sys.argv[2] if len(sys.argv) == 3 else "sg13g2_slgcp_1"
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    place = {}
    master = {}
    for name, kind, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                       components, re.M):
        place[name] = (int(x) / units, int(y) / units)
        master[name] = kind
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    driven = {}
    loads = collections.defaultdict(list)
    for net, body in re.findall(r"^\s*- (\S+)(.*?);", nets, re.M | re.S):
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0]):
            if pin in ("X", "GCLK"):
                driven[instance] = net
            elif instance != "PIN":
                loads[net].append((instance, pin))
    gates = sorted(name for name, kind in master.items() if kind == cell)
    if not gates:
        sys.exit(f"gate_sinks: no {cell} in {sys.argv[1]}")

    print(f"gate_sinks: {len(gates)} gates of {cell}")
    spreads = []
    for gate in gates:
        sinks = []
        frontier = [driven[gate]]
        while frontier:
            net = frontier.pop()
            for instance, pin in loads[net]:
                if master[instance].startswith("sg13g2_buf") and instance.startswith("clk"):
                    frontier.append(driven[instance])
                else:
                    sinks.append(instance)
        if not sinks:
            sys.exit(f"gate_sinks: {gate} reaches no sink")
        centre_x = sum(place[sink][0] for sink in sinks) / len(sinks)
        centre_y = sum(place[sink][1] for sink in sinks) / len(sinks)
        gx, gy = place[gate]
        to_centre = abs(gx - centre_x) + abs(gy - centre_y)
        farthest = max(abs(gx - place[sink][0]) + abs(gy - place[sink][1]) for sink in sinks)
        spreads.append(to_centre)
        print(f"{gate:48s} {len(sinks):5d} sinks, {to_centre:7.1f} um to their centroid, {farthest:7.1f} um to the farthest")
    spreads.sort()
    print(f"gate_sinks: median {spreads[len(spreads) // 2]:.1f} um, largest {spreads[-1]:.1f} um from a gate to its sinks' centroid")


if __name__ == "__main__":
    main()
