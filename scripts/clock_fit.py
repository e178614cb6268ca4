#!/usr/bin/env python3
"""Clock arrival fit between two stages"""

import argparse
import sys

import numpy


def read_arrivals(path):
    arrivals = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"clock fit: {path}:{number}: cannot parse '{line.rstrip()}'")
            arrivals[fields[1]] = float(fields[0])
    if not arrivals:
        sys.exit(f"clock fit: {path} holds no arrival")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Fit each sink's later clock arrival against its earlier one")
    parser.add_argument("earlier", help="arrivals at the earlier stage (clock script's CLOCK_ARRIVALS file)")
    parser.add_argument("later", help="arrivals at the later stage")
    args = parser.parse_args()

    # Pair the sinks by name
    earlier = read_arrivals(args.earlier)
    later = read_arrivals(args.later)
    missing = sorted(set(earlier) ^ set(later))
    if missing:
        sys.exit(f"clock fit: {len(missing)} sinks in one file only, for example {missing[0]}")
    names = sorted(earlier)
    x = numpy.array([earlier[name] for name in names])
    y = numpy.array([later[name] for name in names])
    print(f"clock fit: {len(names)} sinks paired")

    # Fit and report the scatter
    slope, offset = numpy.polyfit(x, y, 1)
    residual = y - (slope * x + offset)
    print(f"clock fit: later = {slope:.3f} x earlier + {offset:.3f} ns")
    print(f"clock fit: residual {residual.std():.3f} ns standard deviation, {residual.min():+.3f} to {residual.max():+.3f} ns")
    print(f"clock fit: spread {x.max() - x.min():.3f} ns earlier, {y.max() - y.min():.3f} ns later")
    print(f"clock fit: latest {x.max():.3f} ns earlier, {y.max():.3f} ns later")
    worst = numpy.argsort(residual)
    shown = list(worst) if len(worst) <= 6 else list(worst[:3]) + list(worst[-3:])
    for index in shown:
        print(f"clock fit:   {residual[index]:+.3f} ns {names[index]} ({x[index]:.3f} to {y[index]:.3f} ns)")


if __name__ == "__main__":
    main()
