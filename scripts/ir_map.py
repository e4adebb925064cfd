#!/usr/bin/env python3
"""Static IR drop map from sign-off's per-pin voltages (ir/NET.voltage.csv), written as a PPM image.

Each pixel is the worst drop among the cell pins that fall in it, in percent of the supply, on a scale from
0 to the given full-scale percentage (blue through green and yellow to red); pixels with no pin stay black.
"""
import argparse
import csv
import sys


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 170, 90)), (0.66, (230, 210, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("output")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is the voltage itself")
    parser.add_argument("--pixel", type=float, default=1.0, help="pixel size in um")
    parser.add_argument("--full-scale", type=float, default=1.0, help="drop in percent shown as red")
    arguments = parser.parse_args()

    points = []
    with open(arguments.csv) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if arguments.ground else arguments.supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / arguments.supply))
    if not points:
        sys.exit(f"no pin voltages in {arguments.csv}")

    width = int(max(x for x, _, _ in points) / arguments.pixel) + 1
    height = int(max(y for _, y, _ in points) / arguments.pixel) + 1
    worst = {}
    for x, y, drop in points:
        key = (int(x / arguments.pixel), int(y / arguments.pixel))
        worst[key] = max(worst.get(key, 0.0), drop)

    with open(arguments.output, "wb") as image:
        image.write(f"P6 {width} {height} 255\n".encode())
        for row in range(height - 1, -1, -1):
            line = bytearray()
            for column in range(width):
                drop = worst.get((column, row))
                line.extend((0, 0, 0) if drop is None else colour(drop / arguments.full_scale))
            image.write(bytes(line))
    peak = max(drop for _, _, drop in points)
    print(f"{arguments.csv}: {len(points)} pins, worst drop {peak:.3f}% of {arguments.supply} V, "
          f"{width} x {height} pixels of {arguments.pixel} um, red at {arguments.full_scale}%")


if __name__ == "__main__":
    main()
