#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor

SCALED_LAYERS = (1, 2, 3, 4)
SCALE = 1.10
REQUIRED_VTS = ("LVT", "RVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
RULES = ("slvt_flop", "slvt_latch", "slvt_clock_gate", "aoi_weakest", "oai_weakest")

LIBRARY_NAME = re.compile(
    r"^asap7sc7p5t_(?P<family>[A-Z0-9]+)_(?P<vt>LVT|RVT|SLVT|SRAM)_(?P<corner>SS|TT|FF)_nldm_\w+\.lib(\.gz)?$")
CELL_HEADER = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)[ \t]*\{[^\n]*\n', re.M)
DRIVE = re.compile(r"^(?P<function>AOI\d+|OAI\d+)x(?P<fraction>p?)(?P<whole>\d+)(?:p(?P<part>\d+))?$")


class KitError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    if path.endswith(".gz"):
        # A fixed mtime keeps the compressed copies identical from run to run.
        with open(path, "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", mtime=0) as handle:
            handle.write(text.encode())
    else:
        with open(path, "w") as handle:
            handle.write(text)


# LIBERTY
def cell_kind(body):
    if re.search(r"^\s*clock_gating_integrated_cell\s*:", body, re.M):
        return "clock_gate"
    if re.search(r"^\s*ff(_bank)?\s*\(", body, re.M):
        return "flop"
    if re.search(r"^\s*latch(_bank)?\s*\(", body, re.M):
        return "latch"
    return "logic"


def scan_library(path):
    text = read_text(path)
    headers = list(CELL_HEADER.finditer(text))
    cells = []
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        cells.append((header.group(1), cell_kind(text[header.end():end])))
    return cells


def mark_library(job):
    source, target, banned = job
    text = read_text(source)
    marked = []

    def mark(header):
        if header.group(1) not in banned:
            return header.group(0)
        marked.append(header.group(1))
        indent = re.match(r"[ \t]*", header.group(0)).group(0)
        return header.group(0) + indent + "  dont_use : true ;\n"

    text = CELL_HEADER.sub(mark, text)
    write_text(target, text)
    return target, marked


def base_name(cell):
    return cell.split("_ASAP7_")[0]


def drive_of(cell):
    match = DRIVE.match(base_name(cell))
    if not match:
        return None, None
    if match.group("fraction"):
        drive = float("0." + match.group("whole"))
    else:
        drive = float(match.group("whole") + "." + (match.group("part") or "0"))
    return match.group("function"), drive


def find_libraries(library_dir):
    found = {}
    for name in sorted(os.listdir(library_dir)):
        match = LIBRARY_NAME.match(name)
        if match:
            found[name] = (match.group("family"), match.group("vt"), match.group("corner"))
    if not found:
        raise KitError(f"no standard-cell Liberty file in {library_dir}")
    for vt in REQUIRED_VTS:
        for corner in CORNERS:
            if not any(key[1:] == (vt, corner) for key in found.values()):
                raise KitError(f"no {vt} Liberty file for corner {corner} in {library_dir}")
    return found


def choose_bans(libraries, cells_by_library):
    bans = {}
    per_corner = {}
    for name, (family, vt, corner) in libraries.items():
        for cell, kind in cells_by_library[name]:
            rule = None
            if vt == "SLVT" and kind == "flop":
                rule = "slvt_flop"
            elif vt == "SLVT" and kind == "latch":
                rule = "slvt_latch"
            elif vt == "SLVT" and kind == "clock_gate":
                rule = "slvt_clock_gate"
            elif vt == "SLVT" and re.match(r"(DFF|SDF)", cell):
                raise KitError(f"{cell} in {name} is named as a flop but has no ff group")
            if rule:
                per_corner.setdefault((vt, corner), set()).add(cell)
                bans[cell] = (rule, vt, cell.replace("_ASAP7_75t_SL", "_ASAP7_75t_L"))

    # Weakest drive of each AND-OR-invert and OR-AND-invert function, per Vt and corner.
    drives = {}
    for name, (family, vt, corner) in libraries.items():
        for cell, kind in cells_by_library[name]:
            function, drive = drive_of(cell)
            if function:
                drives.setdefault((vt, corner, function), set()).add((drive, cell))
    for (vt, corner, function), offered in drives.items():
        offered = sorted(offered)
        if len(offered) > 1 and offered[0][0] == offered[1][0]:
            raise KitError(f"{function} in {vt} {corner} has two cells of the weakest drive")
        cell = offered[0][1]
        per_corner.setdefault((vt, corner), set()).add(cell)
        replacement = offered[1][1] if len(offered) > 1 else "-"
        bans[cell] = (function[:3].lower() + "_weakest", vt, replacement)

    # Every corner of a Vt must ban the same cells.
    vts = sorted({vt for vt, corner in per_corner})
    for vt in vts:
        sets = [per_corner.get((vt, corner), set()) for corner in CORNERS]
        if any(cells != sets[0] for cells in sets):
            raise KitError(f"the banned {vt} cells differ between corners {CORNERS}")

    # An SLVT sequential cell is replaced by its LVT twin, which the kit must offer.
    available = {cell for cells in cells_by_library.values() for cell, kind in cells}
    for cell, (rule, vt, replacement) in bans.items():
        if replacement != "-" and replacement not in available:
            raise KitError(f"{cell} has no replacement {replacement} in the kit")

    for rule in RULES:
        if not any(found == rule for found, vt, replacement in bans.values()):
            raise KitError(f"ban rule {rule} matches no cell")
    for vt in sorted({vt for family, vt, corner in libraries.values()}):
        for rule in ("aoi_weakest", "oai_weakest"):
            if not any(found == rule and found_vt == vt for found, found_vt, replacement in bans.values()):
                raise KitError(f"ban rule {rule} matches no {vt} cell")
    return bans


# EXTRACTION RULES
# A row of a capacitance table is: spacing, coupling to neighbours on the
# table's own layer, fringe to the layers above and below (or the diagonal
# neighbour), and resistance. Coupling scales when the own layer is M1-M4, and
# fringe when the own layer or the layer below is. RESOVER tables hold no
# capacitance and stay as they are.
TABLE = re.compile(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER)(?: (\d+))?(?: UNDER (\d+))?$")


def number(value):
    return f"{value:.6g}"


def scale_rules(text):
    out = []
    layer = below = None
    scale_coupling = scale_fringe = False
    in_table = False
    counts = {"tables": 0, "values": 0}
    tables_by_layer = {}
    layer_count = None
    for line in text.split("\n"):
        stripped = line.strip()
        match = re.match(r"^LayerCount (\d+)$", stripped)
        if match:
            layer_count = int(match.group(1))
        if stripped.startswith("Metal "):
            in_table = False
            match = TABLE.match(stripped)
            if match and match.group(3) is not None:
                layer = int(match.group(1))
                kind = match.group(2)
                other = int(match.group(3))
                below = other if kind == "OVER" else None
                own = layer in SCALED_LAYERS
                scale_coupling = own
                scale_fringe = own or (below in SCALED_LAYERS)
            else:
                layer = None
                scale_coupling = scale_fringe = False
            out.append(line)
            continue
        if stripped.startswith("DIST count"):
            in_table = layer is not None
            rows = int(stripped.split()[2])
            if in_table and rows > 0:
                tables_by_layer[layer] = tables_by_layer.get(layer, 0) + 1
                if scale_coupling or scale_fringe:
                    counts["tables"] += 1
            out.append(line)
            continue
        if stripped == "END DIST":
            in_table = False
            out.append(line)
            continue
        if in_table and stripped:
            fields = stripped.split()
            if len(fields) != 4:
                raise KitError(f"rules: a table row of Metal {layer} has {len(fields)} fields: {stripped}")
            values = [float(field) for field in fields]
            for column, wanted in ((1, scale_coupling), (2, scale_fringe)):
                if wanted and values[column] != 0.0:
                    fields[column] = number(values[column] * SCALE)
                    counts["values"] += 1
            out.append(" ".join(fields))
            continue
        out.append(line)

    if layer_count is None:
        raise KitError("rules: no LayerCount line, so the file is not OpenRCX rules")
    for wanted in SCALED_LAYERS:
        if tables_by_layer.get(wanted, 0) == 0:
            raise KitError(f"rules: layer M{wanted} has no capacitance table")
    return "\n".join(out), counts


# ROUTER LAYER RC
def read_layer_rc(text):
    layers = {}
    for match in re.finditer(r"^set_layer_rc\s+-layer\s+(M\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)",
                             text, re.M):
        layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return layers


def scale_layer_rc(text, wire_ratio):
    layers = read_layer_rc(text)
    for wanted in SCALED_LAYERS:
        if f"M{wanted}" not in layers:
            raise KitError(f"setRC: no set_layer_rc -capacitance for M{wanted}")

    def layer_line(match):
        if int(match.group(2)) not in SCALED_LAYERS:
            return match.group(0)
        return f"{match.group(1)}{float(match.group(3)) * SCALE:.5E}"

    text = re.sub(r"^(set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)",
                  layer_line, text, flags=re.M)

    def wire_line(match):
        ratio = wire_ratio[match.group(2)]
        return f"{match.group(1)}{float(match.group(3)) * ratio:.5E}"

    text, replaced = re.subn(r"^(set_wire_rc\s+-(signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)",
                             wire_line, text, flags=re.M)
    if replaced != 2:
        raise KitError("setRC: expected one set_wire_rc line each for -signal and -clock")
    return text


# LAYER MIX
# Routed length per layer of the signal and clock nets of a DEF, to weight the
# averaged wire RC that placement and repair use before routing.
def layer_mix(path, weight, mix):
    in_nets = False
    net_lengths = {}
    use = "signal"
    layer = None
    previous = None
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "NETS" and not in_nets:
                in_nets = True
                continue
            if not in_nets:
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == "NETS":
                break
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "-":
                    net_lengths, use, layer, previous = {}, "signal", None, None
                elif token == "USE" and index + 1 < len(tokens):
                    use = "clock" if tokens[index + 1] == "CLOCK" else "signal"
                    index += 1
                elif token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD") and index + 1 < len(tokens):
                    layer = tokens[index + 1]
                    previous = None
                    index += 1
                elif token == "RECT":
                    index += 5
                elif token == "VIRTUAL":
                    previous = None
                    index += 4
                    continue
                elif token == "(" and layer is not None and index + 2 < len(tokens):
                    x, y = tokens[index + 1], tokens[index + 2]
                    if previous is None:
                        point = (float(x), float(y))
                    else:
                        point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                        length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                        net_lengths[layer] = net_lengths.get(layer, 0.0) + length
                    previous = point
                    while index < len(tokens) and tokens[index] != ")":
                        index += 1
                elif token == ";":
                    for name, length in net_lengths.items():
                        mix[use][name] = mix[use].get(name, 0.0) + weight * length
                    net_lengths, layer, previous = {}, None, None
                elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "SOURCE", "WEIGHT"):
                    index += 2
                    continue
                index += 1
    if not mix["signal"]:
        raise KitError(f"{path} has no routed signal net")


def wire_ratios(layers, mix):
    ratios = {}
    for use in ("signal", "clock"):
        before = after = 0.0
        for name, length in mix.get(use, {}).items():
            if name not in layers:
                continue
            capacitance = layers[name][1]
            before += length * capacitance
            after += length * capacitance * (SCALE if int(name[1:]) in SCALED_LAYERS else 1.0)
        ratios[use] = after / before if before > 0 else SCALE
    return ratios


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Write the updated kit: banned cells and M1-M4 capacitance.")
    parser.add_argument("--platform", required=True, help="installed platform folder")
    parser.add_argument("--out", required=True, help="folder for the updated kit")
    parser.add_argument("--mix", action="append", default=[], metavar="DEF[:COPIES]",
                        help="routed layout whose layer mix weights the averaged wire RC")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    library_dir = os.path.join(args.platform, "lib", "NLDM")
    rules_path = os.path.join(args.platform, "rcx_patterns.rules")
    setrc_path = os.path.join(args.platform, "setRC.tcl")
    for path in (library_dir, rules_path, setrc_path):
        if not os.path.exists(path):
            raise KitError(f"{path} does not exist")
    mixes = []
    for entry in args.mix:
        path, _, copies = entry.partition(":")
        if not os.path.isfile(path):
            raise KitError(f"layout {path} does not exist")
        mixes.append((path, int(copies or 1)))

    # Capacitance, checked before the slow Liberty work.
    rules_text, rule_counts = scale_rules(read_text(rules_path))
    setrc_text = read_text(setrc_path)
    layers = read_layer_rc(setrc_text)
    mix = {"signal": {}, "clock": {}}
    for path, copies in mixes:
        layer_mix(path, copies, mix)
    ratios = wire_ratios(layers, mix) if mixes else {"signal": SCALE, "clock": SCALE}
    setrc_out = scale_layer_rc(setrc_text, ratios)

    # Cells
    libraries = find_libraries(library_dir)
    names = list(libraries)
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        scanned = list(pool.map(scan_library, [os.path.join(library_dir, name) for name in names]))
    cells_by_library = dict(zip(names, scanned))
    bans = choose_bans(libraries, cells_by_library)

    # Outputs
    out_lib = os.path.join(args.out, "lib", "NLDM")
    if os.path.isdir(out_lib):
        shutil.rmtree(out_lib)
    os.makedirs(out_lib)
    jobs = []
    for name in sorted(os.listdir(library_dir)):
        source = os.path.join(library_dir, name)
        target = os.path.join(out_lib, name)
        if name in libraries and any(cell in bans for cell, kind in cells_by_library[name]):
            jobs.append((source, target, {cell for cell, kind in cells_by_library[name] if cell in bans}))
        elif name.endswith((".lib", ".lib.gz")):
            shutil.copyfile(source, target)
    marked_total = 0
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for target, marked in pool.map(mark_library, jobs):
            wanted = {cell for cell, kind in cells_by_library[os.path.basename(target)] if cell in bans}
            if set(marked) != wanted:
                raise KitError(f"{target}: marked {len(marked)} cells of {len(wanted)}")
            marked_total += len(marked)

    write_text(os.path.join(args.out, "rcx_patterns.rules"), rules_text)
    write_text(os.path.join(args.out, "setRC.tcl"), setrc_out)

    with open(os.path.join(args.out, "banned_cells.txt"), "w") as handle:
        for cell in sorted(bans):
            handle.write(cell + "\n")
    with open(os.path.join(args.out, "banned_cells.tsv"), "w") as handle:
        for cell in sorted(bans):
            handle.write(cell + "\t" + "\t".join(bans[cell]) + "\n")

    vts = sorted({vt for rule, vt, replacement in bans.values()})
    lines = ["Banned cells by rule and Vt", ""]
    lines.append(f"{'rule':<18}" + "".join(f"{vt:>7}" for vt in vts) + f"{'all':>7}")
    for rule in RULES:
        row = [sum(1 for found, vt, replacement in bans.values() if found == rule and vt == wanted) for wanted in vts]
        lines.append(f"{rule:<18}" + "".join(f"{count:>7}" for count in row) + f"{sum(row):>7}")
    lines.append(f"{'all':<18}" + "".join(
        f"{sum(1 for found, vt, replacement in bans.values() if vt == wanted):>7}" for wanted in vts) + f"{len(bans):>7}")
    lines.append("")
    alone = sorted({base_name(cell) for cell, (rule, vt, replacement) in bans.items() if replacement == "-"})
    lines.append(f"Offered at one drive only, so without a replacement in the kit ({len(alone)} in each Vt): " +
                 ", ".join(alone) + ".")
    lines.append("SLVT sequential cells are replaced by their LVT twins, and the weakest AOI and OAI cells by the "
                 "next drive of the same function and Vt (banned_cells.tsv).")
    lines.append(f"Liberty files {len(libraries)}, of which {len(jobs)} hold banned cells; "
                 f"{marked_total} cell entries marked dont_use over all corners.")
    lines.append(f"Extraction rules: {rule_counts['values']} capacitance values in "
                 f"{rule_counts['tables']} tables scaled by {SCALE:.2f}.")
    lines.append("Router layer RC: capacitance of " + ", ".join(f"M{layer}" for layer in SCALED_LAYERS) +
                 f" scaled by {SCALE:.2f}.")
    if mixes:
        lines.append("Averaged wire capacitance weighted by the routed layer mix of " +
                     ", ".join(f"{os.path.basename(os.path.dirname(path))} x{copies}" for path, copies in mixes) + ":")
        for use in ("signal", "clock"):
            total = sum(mix[use].values()) or 1.0
            shares = ", ".join(f"{name} {100 * length / total:.1f}%" for name, length in sorted(mix[use].items()))
            lines.append(f"  {use}: x{ratios[use]:.4f} ({shares})")
    else:
        lines.append(f"Averaged wire capacitance scaled by {SCALE:.2f}, since no layout was given for the layer mix.")
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary)
    sys.stdout.write(summary)


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"KIT ERROR {error}", file=sys.stderr)
        sys.exit(1)
