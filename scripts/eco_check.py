#!/usr/bin/env python3
import argparse
import sys


class CheckError(Exception):
    pass


# DEF READING
# Only the outline, the components and the pins are read. A record runs from
# its "-" to its ";", over as many lines as it takes.
def read_def(path):
    layout = {"die": None, "components": {}, "pins": {}}
    section = None
    record = []
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] == "DIEAREA":
                    layout["die"] = " ".join(tokens[1:])
                elif tokens[0] in ("COMPONENTS", "PINS"):
                    section = tokens[0]
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                section = None
                continue
            record.extend(tokens)
            if record[-1] != ";":
                continue
            if record[0] == "-":
                if section == "COMPONENTS":
                    layout["components"][record[1]] = component(record)
                else:
                    layout["pins"][record[1]] = " ".join(record[2:])
            record = []
    if layout["die"] is None or not layout["components"] or not layout["pins"]:
        raise CheckError(f"{path} has no outline, components or pins")
    return layout


def component(record):
    place = None
    for index, token in enumerate(record):
        if token in ("PLACED", "FIXED", "FIRM", "COVER") and index + 5 < len(record):
            place = " ".join([token] + record[index + 2:index + 4] + [record[index + 5]])
    return record[2], place


def read_banned(path):
    with open(path) as handle:
        cells = {line.split("\t")[0].strip() for line in handle if line.strip()}
    if not cells:
        raise CheckError(f"{path} lists no banned cell")
    return cells


# CHECKS
def check(args):
    banned = read_banned(args.banned)
    frozen = read_def(args.frozen)
    eco = read_def(args.eco)
    failures = []

    found = {}
    for name, (master, place) in eco["components"].items():
        if master in banned:
            found[master] = found.get(master, 0) + 1
    count = sum(found.values())
    if count:
        worst = ", ".join(f"{master} {number}" for master, number in sorted(found.items(), key=lambda item: -item[1])[:5])
        failures.append(f"banned {count} instances ({worst})")
    print(f"banned instances  {count}")

    macros = 0
    for name, (master, place) in frozen["components"].items():
        if master not in args.macro:
            continue
        macros += 1
        if name not in eco["components"]:
            failures.append(f"macro {name} is missing")
        elif eco["components"][name] != (master, place):
            failures.append(f"macro {name} moved from {place} to {eco['components'][name][1]}")
    if macros == 0:
        raise CheckError(f"{args.frozen} has no instance of {' '.join(args.macro)}")
    print(f"macros compared   {macros}")

    for name, shape in frozen["pins"].items():
        if eco["pins"].get(name) != shape:
            failures.append(f"pin {name} differs")
    for name in eco["pins"]:
        if name not in frozen["pins"]:
            failures.append(f"pin {name} is new")
    print(f"pins compared     {len(frozen['pins'])}")

    if eco["die"] != frozen["die"]:
        failures.append(f"outline {eco['die']} against {frozen['die']}")

    if args.changes:
        write_changes(frozen, eco, args.changes)

    for failure in failures[:20]:
        print(f"ECO CHECK FAIL {failure}")
    if len(failures) > 20:
        print(f"ECO CHECK FAIL and {len(failures) - 20} more")
    return not failures


# The instances that the ECO added or gave another master, one name a line,
# for the picture that marks them.
# Fill, decap and tap cells are left out: the router's fill is redone around every change.
def write_changes(frozen, eco, path):
    def logic(layout):
        return {name: master for name, (master, place) in layout["components"].items()
                if not any(word in master.upper() for word in ("FILL", "DECAP", "TAPCELL"))}
    before, after = logic(frozen), logic(eco)
    added = [name for name in after if name not in before]
    swapped = [name for name, master in after.items() if name in before and before[name] != master]
    removed = [name for name in before if name not in after]
    with open(path, "w") as handle:
        for name in sorted(added + swapped):
            handle.write(name + "\n")
    print(f"changes           {len(added)} added, {len(swapped)} with another master, {len(removed)} removed")


def main():
    parser = argparse.ArgumentParser(description="Check an ECO's layout against its frozen start.")
    parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--banned", required=True, help="banned_cells.tsv of the updated kit")
    parser.add_argument("--macro", action="append", required=True, help="master of a macro that must not move")
    parser.add_argument("--changes", help="file to write the added and re-mastered instances to")
    args = parser.parse_args()
    if check(args):
        print(f"ECO CHECK PASS {args.eco}")
        return 0
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"ECO CHECK FAIL {error}")
        sys.exit(1)
