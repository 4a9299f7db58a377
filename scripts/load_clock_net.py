#!/usr/bin/env python3
"""Copy a SPEF with extra capacitance on one clock net, as a bad input for the skew check."""

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    names = {}
    nets = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("*NAME_MAP"):
            index += 1
            while index < len(lines) and not lines[index].startswith("*PORTS") and not lines[index].startswith("*D_NET"):
                fields = lines[index].split()
                if len(fields) == 2:
                    names[fields[0]] = plain(fields[1])
                index += 1
            continue
        if line.startswith("*D_NET"):
            net = {"line": index, "name": names.get(line.split()[1], plain(line.split()[1])), "pins": []}
            index += 1
            while index < len(lines) and not lines[index].startswith("*CAP"):
                fields = lines[index].split()
                if len(fields) >= 3 and fields[0] == "*I":
                    reference, pin = fields[1].rsplit(":", 1)
                    instance = names.get(reference, plain(reference))
                    net["pins"].append((instance, pin, fields[2], fields[1]))
                index += 1
            nets.append(net)
            continue
        index += 1
    return lines, nets


def find_net(nets, instance, pin):
    for net in nets:
        for other_instance, other_pin, direction, reference in net["pins"]:
            if other_instance == instance and other_pin == pin:
                return net
    sys.exit(f"no net on {instance}/{pin}")


def capture_clock_net(nets, instance, pin):
    # Walk forward from the output pin through buffers and inverters to the
    # first instance with a CLK pin, and return the net on that pin.
    clock_nets = {}
    output_nets = {}
    for net in nets:
        for other_instance, other_pin, direction, reference in net["pins"]:
            if other_pin == "CLK" and direction == "I":
                clock_nets[other_instance] = net
            if direction == "O":
                output_nets.setdefault(other_instance, []).append(net)
    front = [find_net(nets, instance, pin)]
    for _ in range(6):
        following = []
        for net in front:
            for load_instance, load_pin, direction, reference in net["pins"]:
                if direction != "I":
                    continue
                if load_instance in clock_nets:
                    print(f"first register after {instance}/{pin}: {load_instance}/{load_pin}")
                    return clock_nets[load_instance]
                following.extend(output_nets.get(load_instance, []))
        front = following
    sys.exit(f"no register within six cells of {instance}/{pin}")


def add_capacitance(lines, net, extra):
    driver = [reference for instance, pin, direction, reference in net["pins"] if direction == "O"]
    if not driver:
        sys.exit(f"net {net['name']} has no driver in the SPEF")
    header = lines[net["line"]].split()
    lines[net["line"]] = f"{header[0]} {header[1]} {float(header[2]) + extra:.6g}"
    index = net["line"]
    while not lines[index].startswith("*CAP"):
        index += 1
    index += 1
    while not lines[index].startswith("*"):
        fields = lines[index].split()
        if len(fields) == 3 and fields[1] == driver[0]:
            lines[index] = f"{fields[0]} {fields[1]} {float(fields[2]) + extra:.6g}"
            return driver[0]
        index += 1
    sys.exit(f"no ground capacitance at the driver of {net['name']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--add-pf", type=float, required=True, help="capacitance added at the net's driver")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--pin", help="INSTANCE/PIN on the clock net to load")
    target.add_argument("--capture-of", help="INSTANCE/PIN whose first register gets its clock net loaded")
    arguments = parser.parse_args()

    lines, nets = read_spef(arguments.spef)
    if not nets:
        sys.exit(f"no nets in {arguments.spef}")
    if arguments.pin:
        instance, pin = arguments.pin.rsplit("/", 1)
        net = find_net(nets, instance, pin)
    else:
        instance, pin = arguments.capture_of.rsplit("/", 1)
        net = capture_clock_net(nets, instance, pin)
    driver = add_capacitance(lines, net, arguments.add_pf)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"added {arguments.add_pf} pF on {net['name']} at its driver {driver}")


if __name__ == "__main__":
    main()
