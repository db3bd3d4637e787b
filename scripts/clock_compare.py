#!/usr/bin/env python3
import argparse
import csv
import sys


def load(path):
    arrivals = {}
    nets = {}
    drivers = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            try:
                arrival = float(row["arrival_ps"])
            except ValueError:
                sys.exit(f"clock_compare: no arrival at {row['pin']} in {path}")
            if abs(arrival) > 1e9:
                continue
            arrivals[row["pin"]] = arrival
            nets[row["pin"]] = row["net"]
            if row["direction"] == "output":
                drivers[row["net"]] = row["pin"]
    if not arrivals:
        sys.exit(f"clock_compare: {path} holds no arrival")
    return arrivals, nets, drivers


def percentiles(values):
    ordered = sorted(values)
    return tuple(ordered[int(fraction * (len(ordered) - 1))] for fraction in (0.01, 0.5, 0.99))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("global_route")
    parser.add_argument("routed")
    parser.add_argument("--trunk", default="clock_trunk", help="name part of the trunk's nets")
    parser.add_argument("--rows", type=int, default=12)
    args = parser.parse_args()

    before, nets, drivers = load(args.global_route)
    after, _, _ = load(args.routed)
    masters = {}
    with open(args.routed, newline="") as stream:
        for row in csv.DictReader(stream):
            masters[row["pin"]] = row["master"]

    # WIRES
    # A wire's delay is its sink's arrival less its driver's, in each view.
    wire_change = {}
    for pin, net in nets.items():
        driver = drivers.get(net)
        if driver is None or pin == driver or pin not in after or driver not in after:
            continue
        wire_change[pin] = (after[pin] - after[driver]) - (before[pin] - before[driver])

    # CELLS
    # A clock cell's delay is its output's arrival less its input's.
    cell_change = {}
    for net, driver in drivers.items():
        instance = driver.rsplit("/", 1)[0]
        for name in ("A", "CLK"):
            source = f"{instance}/{name}"
            if source in before and source in after and driver in after:
                cell_change[driver] = (after[driver] - after[source]) - (before[driver] - before[source])
                break

    # REGISTERS
    # Each register's change is split along its path into trunk wires, other wires and cells.
    registers = [pin for pin in after if pin in before and masters.get(pin, "").startswith("SDFH")]
    if not registers:
        sys.exit("clock_compare: no register clock pin in both views")
    split = {}
    for pin in registers:
        trunk = other = cells = 0.0
        sink = pin
        for _ in range(100):
            net = nets.get(sink)
            driver = drivers.get(net)
            if driver is None:
                break
            change = wire_change.get(sink, 0.0)
            if args.trunk in net:
                trunk += change
            else:
                other += change
            cells += cell_change.get(driver, 0.0)
            instance = driver.rsplit("/", 1)[0]
            sink = next((f"{instance}/{name}" for name in ("A", "CLK") if f"{instance}/{name}" in nets), None)
            if sink is None:
                break
        split[pin] = (trunk, other, cells)

    def line(label, values):
        low, middle, high = percentiles(values)
        print(f"{label:<44} {low:9.1f} {middle:9.1f} {high:9.1f} {high - low:9.1f}")

    print(f"Register clock pins in both views: {len(registers)}")
    print(f"{'ps at SS':<44} {'1%':>9} {'50%':>9} {'99%':>9} {'spread':>9}")
    line("arrival on the global routes", [before[pin] for pin in registers])
    line("arrival on the detailed routes", [after[pin] for pin in registers])
    line("change", [after[pin] - before[pin] for pin in registers])
    line("  of it on the trunk's wires", [split[pin][0] for pin in registers])
    line("  on other clock wires", [split[pin][1] for pin in registers])
    line("  in clock cells", [split[pin][2] for pin in registers])
    line("detailed routes less the trunk wires' change", [after[pin] - split[pin][0] for pin in registers])

    print(f"\nWires that changed most (of {len(wire_change)}), ps at SS:")
    print(f"{'global':>8} {'detailed':>9} {'change':>8}  net -> sink")
    ranked = sorted(wire_change.items(), key=lambda item: -abs(item[1]))
    shown = set()
    for pin, change in ranked:
        net = nets[pin]
        if net in shown:
            continue
        shown.add(net)
        driver = drivers[net]
        print(f"{before[pin] - before[driver]:8.1f} {after[pin] - after[driver]:9.1f} {change:8.1f}  {net} -> {pin}")
        if len(shown) == args.rows:
            break


if __name__ == "__main__":
    main()
