import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="eco_cells.tsv written by the ECO stage")
    args = parser.parse_args()
    names = []
    with open(args.report) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{args.report}:{number}: expected 4 fields, found {len(fields)}")
            name, change = fields[0].replace("\\", ""), fields[1]
            if change not in ("added", "removed", "moved", "resized", "swapped"):
                sys.exit(f"{args.report}:{number}: unknown change {change!r}")
            if change in ("moved", "removed") and name not in names:
                names.append(name)
    if not names:
        sys.exit(f"{args.report}: no moved or removed cell")
    print("except = [")
    for start in range(0, len(names), 8):
        print("  " + ", ".join(f'"{name}"' for name in names[start:start + 8]) + ",")
    print("]")


if __name__ == "__main__":
    main()
