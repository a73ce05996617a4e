#!/usr/bin/env python3
"""Set the routing settings of a placed nextpnr netlist before it is routed."""
import argparse
import json
import sys


def as_bits(value):
    return format(value, "032b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="netlist written by nextpnr after placement")
    parser.add_argument("output", help="netlist to route")
    parser.add_argument("--router", default="router2")
    parser.add_argument("--timing-driven", type=int, choices=(0, 1), required=True)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="further nextpnr setting, such as router2/bbMargin/x=6")
    arguments = parser.parse_args()

    with open(arguments.placed) as source:
        netlist = json.load(source)

    # Find the top module that nextpnr wrote its settings into
    tops = [module for module in netlist["modules"].values() if "settings" in module]
    if len(tops) != 1:
        sys.exit(f"route_settings: expected one module with settings, found {len(tops)}")
    settings = tops[0]["settings"]
    for name in ("place", "router", "timing_driven"):
        if name not in settings:
            sys.exit(f"route_settings: setting '{name}' missing, is this a placed netlist?")
    if settings["place"] != as_bits(1):
        sys.exit("route_settings: the netlist is not placed")

    # nextpnr takes the settings of the netlist over its command line
    settings["router"] = arguments.router
    settings["timing_driven"] = as_bits(arguments.timing_driven)
    for item in arguments.set:
        name, separator, value = item.partition("=")
        if not separator or not name:
            sys.exit(f"route_settings: cannot read setting '{item}'")
        settings[name] = value

    with open(arguments.output, "w") as out:
        json.dump(netlist, out)
    print(f"route_settings: router {arguments.router}, timing-driven {arguments.timing_driven}, "
          f"{len(arguments.set)} further settings")


if __name__ == "__main__":
    main()
