#!/usr/bin/env python3
"""Edit list of a metal-only ECO"""

import argparse
import json
import re
import sys

NAME = re.compile(r"^\S+$")


def fail(message):
    print("eco edits: %s" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Check an ECO edit list and write it as tab-separated lines")
    parser.add_argument("edits", help="JSON edit list")
    parser.add_argument("output", help="tab-separated list for the layout session")
    args = parser.parse_args()

    with open(args.edits) as stream:
        edits = json.load(stream)
    if not isinstance(edits, dict) or set(edits) - {"connect", "nets"}:
        fail("%s holds keys other than connect and nets" % args.edits)
    connections = edits.get("connect", [])
    nets = edits.get("nets", [])
    if not connections:
        fail("%s connects no pin" % args.edits)

    # Check every name
    for entry in connections:
        if not (isinstance(entry, list) and len(entry) == 3 and all(isinstance(word, str) and NAME.match(word) for word in entry)):
            fail("connection %r is not [instance, pin, net]" % (entry,))
    for net in nets:
        if not (isinstance(net, str) and NAME.match(net)):
            fail("net %r is not a name" % (net,))
    if len(set(nets)) != len(nets):
        fail("a new net is listed twice")

    # Refuse a pin that is given two nets
    pins = {}
    for instance, pin, net in connections:
        if (instance, pin) in pins and pins[(instance, pin)] != net:
            fail("%s/%s is connected to %s and to %s" % (instance, pin, pins[(instance, pin)], net))
        pins[(instance, pin)] = net

    # Write one line an edit
    with open(args.output, "w") as stream:
        for net in nets:
            stream.write("net\t%s\n" % net)
        for (instance, pin), net in pins.items():
            stream.write("connect\t%s\t%s\t%s\n" % (instance, pin, net))
    print("eco edits: %d connections, %d new nets, from %s" % (len(pins), len(nets), args.edits))


if __name__ == "__main__":
    main()
