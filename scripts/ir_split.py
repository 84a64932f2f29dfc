#!/usr/bin/env python3
"""Split the static drop of one supply net by level, from runs that take the levels above as ideal."""
import argparse
import csv
import pathlib


def read_drops(path, supply):
    with open(path) as table:
        rows = list(csv.reader(table))[1:]
    return {(row[0].replace("\\", ""), row[1]): abs(supply - float(row[5])) for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("net")
    parser.add_argument("levels", nargs="+", help="level names, top first, as the runs were made")
    args = parser.parse_args()
    supply = 0.7 if args.net == "VDD" else 0.0

    runs = [read_drops(args.folder / ("%s_%02d.voltage.csv" % (args.net, index)), supply)
            for index in range(len(args.levels) + 1)]
    base = runs[0]
    if not base:
        raise SystemExit("no instance voltages in the first run")
    memory = [key for key in base if key[0].endswith("u_ram")]
    cells = sorted((key for key in base if not key[0].endswith("u_ram")), key=base.get)
    points = [("worst", max(base, key=base.get)), ("worst memory", max(memory, key=base.get)),
              ("worst cell", cells[-1]), ("median cell", cells[len(cells) // 2])]

    print("%-12s" % "level" + "".join("%16s" % name for name, _ in points))
    print("%-12s" % "instance" + "".join("%16s" % key[0][-15:] for _, key in points))
    for index, level in enumerate(args.levels):
        print("%-12s" % level + "".join("%16.2f" % (1e3 * (runs[index][key] - runs[index + 1][key]))
                                        for _, key in points))
    print("%-12s" % "total mV" + "".join("%16.2f" % (1e3 * base[key]) for _, key in points))


if __name__ == "__main__":
    main()
