#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[().,;{}\[\]:#=]|\S")
DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "supply0", "supply1", "tri")


class NetlistError(Exception):
    pass


# PARSING
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"`[a-z_]+[^\n]*", " ", text)


def tokens_of(text):
    return [match.group(0) for match in TOKEN.finditer(text)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule", "endprimitive"):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_range(tokens, position):
    """Return (msb, lsb, next position) for a [m:l] at position, or (None, None, position)."""
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] != ":" or tokens[position + 4] != "]":
            raise NetlistError("unparsed range: " + " ".join(tokens[position:position + 6]))
        return int(tokens[position + 1]), int(tokens[position + 3]), position + 5
    return None, None, position


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name -> (direction, msb, lsb)
        self.port_order = []
        self.instances = []    # (cell, name, {pin bit: net})
        self.aliases = []      # (target net, source net)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def direction(self, pin):
        name = pin.split("[")[0]
        if name not in self.ports:
            return None
        return self.ports[name][0]


def parse_declaration(module, statement):
    """Port directions from ANSI or non-ANSI declarations; wires are skipped."""
    keyword = statement[0]
    if keyword not in DIRECTIONS:
        return
    position = 1
    msb = lsb = None
    while position < len(statement):
        token = statement[position]
        if token in DIRECTIONS:
            keyword = token
            msb = lsb = None
            position += 1
        elif token in ("wire", "reg", "logic", "signed"):
            position += 1
        elif token == "[":
            msb, lsb, position = parse_range(statement, position)
        elif token in (",", ")"):
            position += 1
        else:
            name = plain(token)
            if name not in module.port_order:
                module.port_order.append(name)
            module.ports[name] = (keyword, msb, lsb)
            position += 1


def parse_expression(tokens, position):
    """Return (list of net bits, MSB first, next position) for a connection expression."""
    if tokens[position] == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position)
            bits.extend(part)
        return bits, position + 1
    if tokens[position] == ")":
        return [], position
    token = tokens[position]
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        base = token.split("'")[1][0].lower()
        digits = token.split("'")[1][1:].replace("_", "")
        if base != "b":
            value = int(digits, {"h": 16, "d": 10, "o": 8}[base])
            digits = format(value, "0%db" % width)
        digits = digits.rjust(width, digits[0] if digits[0] in "xXzZ" else "0")
        return ["1'b" + digit for digit in digits[-width:]], position + 1
    name = plain(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] == "]":
            return ["%s[%s]" % (name, tokens[position + 1])], position + 3
        msb, lsb, position = parse_range(tokens, position)
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)], position
    return [name], position


def parse_instance(module, statement, library):
    cell = statement[0]
    position = 1
    if statement[position] == "#":
        raise NetlistError("parameterized instance of %s is not expected in a netlist" % cell)
    name = plain(statement[position])
    position += 1
    if statement[position] != "(" or statement[-1] != ")":
        raise NetlistError("unparsed statement: " + " ".join(statement[:12]))
    position += 1
    connections = {}
    while position < len(statement) - 1:
        token = statement[position]
        if token == ",":
            position += 1
            continue
        if token != ".":
            raise NetlistError("instance %s: only named connections are read, found '%s'" % (name, token))
        pin = plain(statement[position + 1])
        if statement[position + 2] != "(":
            raise NetlistError("instance %s: unparsed connection of %s" % (name, pin))
        bits, position = parse_expression(statement, position + 3)
        if statement[position] != ")":
            raise NetlistError("instance %s: unparsed connection of %s" % (name, pin))
        position += 1
        if not bits:
            continue
        master = master_of(library, cell)
        if master is not None and pin in master.ports and master.ports[pin][1] is not None:
            pin_bits = master.port_bits(pin)
            if len(pin_bits) != len(bits):
                raise NetlistError("instance %s: %d bits on %d-bit pin %s" % (name, len(bits), len(pin_bits), pin))
            connections.update(zip(pin_bits, bits))
        elif len(bits) == 1:
            connections[pin] = bits[0]
        else:
            raise NetlistError("instance %s: bus on pin %s of unknown cell %s" % (name, pin, cell))
    module.instances.append((cell, name, connections))


def parse_file(path, library, with_instances):
    """Add every module of a Verilog file to library; instances are read only when asked for."""
    text = strip_comments(Path(path).read_text(errors="replace"))
    module = None
    in_primitive = False
    statements = []
    for statement in split_statements(tokens_of(text)):
        if not statement:
            continue
        head = statement[0]
        if in_primitive:
            in_primitive = head != "endprimitive"
            continue
        if head == "primitive":
            in_primitive = True
        elif head == "module":
            module = Module(plain(statement[1]))
            library[module.name] = module
            position = 2
            if statement[position] == "#":
                depth = 0
                while True:
                    depth += {"(": 1, ")": -1}.get(statement[position], 0)
                    position += 1
                    if depth == 0 and statement[position - 1] == ")":
                        break
            ansi = [index for index, token in enumerate(statement) if token in DIRECTIONS]
            if ansi:
                parse_declaration(module, statement[ansi[0]:])
            elif position < len(statement):
                for token in statement[position:]:
                    if token not in "(),":
                        module.port_order.append(plain(token))
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in DECLARATIONS:
            parse_declaration(module, statement)
        elif with_instances:
            statements.append((module, statement))
    for module, statement in statements:
        if statement[0] == "assign":
            if "=" not in statement:
                raise NetlistError("unparsed assign: " + " ".join(statement))
            split = statement.index("=")
            target, _ = parse_expression(statement, 1)
            source, _ = parse_expression(statement, split + 1)
            if len(target) != len(source):
                raise NetlistError("assign of unequal widths: " + " ".join(statement))
            module.aliases.extend(zip(target, source))
        elif statement[0] in ("specify", "initial", "always", "reg", "logic", "parameter"):
            raise NetlistError("behavioural statement in a netlist: " + " ".join(statement[:8]))
        else:
            parse_instance(module, statement, library)


def master_of(library, cell):
    """The cell's model, or that of its RVT twin, since the threshold flavours share pins and function."""
    if cell in library:
        return library[cell]
    return library.get(re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell))


# CONNECTIVITY
class Design:
    """One module's nets with their drivers, over the directions the library gives."""

    def __init__(self, module, library):
        self.driver = {}
        self.instances = {}
        for bit_port in (bit for port in module.port_order for bit in module.port_bits(port)):
            if module.direction(bit_port) == "input":
                self.driver[bit_port] = ("port", bit_port, None)
        for cell, name, connections in module.instances:
            master = master_of(library, cell)
            if master is None:
                raise NetlistError("no model gives the pins of %s (instance %s)" % (cell, name))
            self.instances[name] = (cell, connections)
            for pin, net in connections.items():
                direction = master.direction(pin)
                if direction is None:
                    raise NetlistError("%s has no pin %s (instance %s)" % (cell, pin, name))
                if direction == "output":
                    if net in self.driver:
                        raise NetlistError("net %s has two drivers: %s and %s" % (net, self.driver[net][1], name))
                    self.driver[net] = ("cell", name, pin)
        for target, source in module.aliases:
            self.driver[target] = ("alias", source, None)

    def source(self, net):
        return self.driver.get(net)


def kind_of(cell):
    if re.match(r"^(BUF|HB)", cell):
        return "buffer"
    if re.match(r"^(INV|CKINV)", cell):
        return "inverter"
    if re.match(r"^SDFH", cell):
        return "flop"
    if re.match(r"^DLL", cell):
        return "lockup"
    return "other"


def trace_to_port(design, net, through_clock_gates=False):
    """Follow a net back through buffers (and clock gates when asked) to an input port."""
    inversions = 0
    for _ in range(256):
        if net.startswith("1'b"):
            return None, inversions, "constant " + net
        origin = design.source(net)
        if origin is None:
            return None, inversions, "undriven net " + net
        if origin[0] == "port":
            return origin[1], inversions, None
        if origin[0] == "alias":
            net = origin[1]
            continue
        cell, connections = design.instances[origin[1]]
        kind = kind_of(cell)
        if kind in ("buffer", "inverter"):
            inversions += kind == "inverter"
            net = connections["A"]
        elif through_clock_gates and cell.startswith("ICG"):
            net = connections["CLK"]
        else:
            return None, inversions, "%s %s" % (cell, origin[1])
    return None, inversions, "more than 256 cells deep at " + net


def trace_chains(design, count, blocks):
    """Trace every chain back from scan_out[k] to scan_in[k]; blocks maps a hard macro to its own chains."""
    chains = []
    chained = {}
    problems = []
    for chain in range(count):
        record = {"chain": chain, "flops": 0, "own_flops": 0, "inversions": 0, "buffers": 0,
                  "lockups": 0, "lockup_names": [], "blocks": [], "clocks": set(), "order": []}
        net = "scan_out[%d]" % chain
        visited = set()
        while True:
            if net is None:
                problems.append("chain %d: broken, an open pin after %d flops from scan_out" % (chain, record["flops"]))
                break
            if net in visited:
                problems.append("chain %d: loop at net %s" % (chain, net))
                break
            visited.add(net)
            if net.startswith("1'b"):
                problems.append("chain %d: broken, reaches constant %s after %d flops from scan_out"
                                % (chain, net, record["flops"]))
                break
            origin = design.source(net)
            if origin is None:
                problems.append("chain %d: broken, net %s has no driver" % (chain, net))
                break
            if origin[0] == "port":
                if origin[1] != "scan_in[%d]" % chain:
                    problems.append("chain %d: reaches input port %s instead of scan_in[%d]"
                                    % (chain, origin[1], chain))
                record["start"] = origin[1]
                break
            if origin[0] == "alias":
                net = origin[1]
                continue
            name, pin = origin[1], origin[2]
            cell, connections = design.instances[name]
            kind = kind_of(cell)
            if cell in blocks:
                match = re.match(r"^scan_out\[(\d+)\]$", pin)
                if not match:
                    problems.append("chain %d: broken, reaches pin %s of %s" % (chain, pin, name))
                    break
                inner = blocks[cell][int(match.group(1))]
                record["flops"] += inner["flops"]
                record["inversions"] += inner["inversions"]
                record["blocks"].append("%s/%d" % (name, int(match.group(1))))
                enable, inversions, failure = trace_to_port(design, connections["scan_en"])
                if enable != "scan_en" or inversions % 2:
                    problems.append("chain %d: scan_en of %s comes from %s" % (chain, name, failure or enable))
                net = connections.get("scan_in[%s]" % match.group(1))
            elif kind in ("buffer", "inverter"):
                record["buffers"] += kind == "buffer"
                record["inversions"] += kind == "inverter"
                net = connections.get("A")
            elif kind == "flop":
                if name in chained:
                    problems.append("chain %d: flop %s is already on chain %d" % (chain, name, chained[name]))
                    break
                chained[name] = chain
                record["flops"] += 1
                record["own_flops"] += 1
                record["inversions"] += 1
                record["order"].append(name)
                clock, _, failure = trace_to_port(design, connections["CLK"], through_clock_gates=True)
                record["clocks"].add(clock or "unknown (%s)" % failure)
                enable, inversions, failure = trace_to_port(design, connections["SE"])
                if enable != "scan_en" or inversions % 2:
                    problems.append("chain %d: SE of %s comes from %s" % (chain, name, failure or enable))
                net = connections.get("SI")
            elif kind == "lockup":
                record["lockups"] += 1
                record["lockup_names"].append(name)
                clock, _, failure = trace_to_port(design, connections["CLK"], through_clock_gates=True)
                record["clocks"].add(clock or "unknown (%s)" % failure)
                net = connections.get("D")
            else:
                problems.append("chain %d: broken at %s %s (pin %s) after %d flops from scan_out"
                                % (chain, cell, name, pin, record["flops"]))
                break
        record["order"].reverse()
        record["blocks"].reverse()
        record["parity"] = record["inversions"] % 2
        if record["flops"] == 0:
            problems.append("chain %d: no flop between scan_in and scan_out" % chain)
        if len(record["clocks"]) > 1:
            problems.append("chain %d: flops on more than one clock: %s" % (chain, ", ".join(sorted(record["clocks"]))))
        chains.append(record)

    # Flops outside every chain, and clock gates that scan_en does not open.
    for name, (cell, connections) in design.instances.items():
        if kind_of(cell) == "flop" and name not in chained:
            problems.append("flop %s is on no chain" % name)
        if cell.startswith("ICG"):
            enable, inversions, failure = trace_to_port(design, connections.get("SE", "1'b0"))
            if enable != "scan_en" or inversions % 2:
                problems.append("clock gate %s: SE comes from %s" % (name, failure or enable))
    return chains, problems


# OUTPUTS
def bench_include(module, chains, clocks):
    lines = ["localparam int CHAINS = %d;" % len(chains),
             "localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(c["flops"]) for c in chains),
             "localparam bit INVERT [CHAINS] = '{%s};" % ", ".join(str(c["parity"]) for c in chains),
             "localparam int MAX_LENGTH = %d;" % max(c["flops"] for c in chains),
             ""]
    connections = []
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        if port in clocks:
            value = "shift_clock"
        elif port == "scan_en":
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif re.match(r".*rst_n$", port):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))
    lines.append("`define SCAN_DUT \\")
    lines.append("  %s dut ( \\" % module.name)
    lines.append(", \\\n".join(connections) + ");")
    return "\n".join(lines) + "\n"


def report(module_name, chains, problems, non_scan):
    lines = ["%s: %d chains" % (module_name, len(chains)),
             "%-6s %-10s %7s %7s %-24s %8s %8s %8s %6s" % ("chain", "clock", "length", "own", "blocks",
                                                           "lockups", "buffers", "inverts", "parity")]
    for c in chains:
        lines.append("%-6d %-10s %7d %7d %-24s %8d %8d %8d %6d" % (
            c["chain"], ",".join(sorted(c["clocks"])) or "-", c["flops"], c["own_flops"],
            " ".join(c["blocks"]) or "-", c["lockups"], c["buffers"], c["inversions"], c["parity"]))
    for cell, name in non_scan:
        lines.append("non-scan sequential cell: %s (%s)" % (name, cell))
    for problem in problems:
        lines.append("FAIL " + problem)
    lines.append("TRACE %s" % ("FAIL" if problems else "PASS"))
    return "\n".join(lines) + "\n"


def load_blocks(paths, library):
    """Trace each hard macro's own chains, and add its module to the library."""
    blocks = {}
    for path in paths:
        block_library = dict(library)
        parse_file(path, block_library, with_instances=True)
        for name, module in block_library.items():
            if name not in library and module.instances:
                design = Design(module, block_library)
                count = len(module.port_bits("scan_out"))
                block_chains, block_problems = trace_chains(design, count, {})
                if block_problems:
                    raise NetlistError("block %s has broken chains: %s" % (name, block_problems[0]))
                blocks[name] = block_chains
                library[name] = module
    return blocks


def command_trace(arguments):
    library = {}
    for path in arguments.models:
        parse_file(path, library, with_instances=False)
    blocks = load_blocks(arguments.block, library)
    parse_file(arguments.netlist, library, with_instances=True)
    module = library[arguments.top]
    design = Design(module, library)
    count = len(module.port_bits("scan_out"))
    chains, problems = trace_chains(design, count, blocks)
    lockups = {name for c in chains for name in c["lockup_names"]}
    non_scan = [(cell, name) for cell, name, _ in module.instances
                if re.match(r"^(DFF|SDFL|DHL|DLL)", cell) and name not in lockups]
    text = report(arguments.top, chains, problems, non_scan)
    if arguments.report:
        Path(arguments.report).write_text(text)
    sys.stdout.write(text)
    if arguments.include:
        clocks = [port for port in module.port_order if re.match(r"^(clk|.*_clk)$", port)]
        Path(arguments.include).write_text(bench_include(module, chains, clocks))
    return 1 if problems else 0


def command_break(arguments):
    """Rewire the SI pin of one flop, found by tracing, in a copy of the netlist."""
    library = {}
    for path in arguments.models:
        parse_file(path, library, with_instances=False)
    blocks = load_blocks(arguments.block, library)
    parse_file(arguments.netlist, library, with_instances=True)
    module = library[arguments.top]
    design = Design(module, library)
    chains, problems = trace_chains(design, len(module.port_bits("scan_out")), blocks)
    if problems:
        raise NetlistError("the netlist to break is already broken: " + problems[0])
    order = chains[arguments.chain]["order"]
    if not (arguments.mode == "skip") <= arguments.position < len(order):
        raise NetlistError("chain %d has no flop %d to break" % (arguments.chain, arguments.position))
    victim = order[arguments.position]
    if arguments.mode == "tie":
        replacement = "1'b0"
    elif arguments.mode == "open":
        replacement = ""
    else:
        replacement = design.instances[order[arguments.position - 1]][1]["SI"]
    text = Path(arguments.netlist).read_text()
    escaped = "\\" + victim + " " if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", victim) else victim + " "
    start = text.find(" " + escaped)
    if start < 0:
        raise NetlistError("instance %s not found in the text" % victim)
    end = text.index(";", start)
    statement = text[start:end]
    rewired, replaced = re.subn(r"\.SI\((\\\S+ |[^)]*)\)", ".SI(%s)" % replacement.replace("\\", r"\\"), statement)
    if replaced != 1:
        raise NetlistError("SI of %s not found" % victim)
    Path(arguments.out).write_text(text[:start] + rewired + text[end:])
    print("chain %d: SI of flop %d (%s) now %s" % (arguments.chain, arguments.position, victim,
                                                    "on " + replacement if replacement else "open"))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist, or break one for a self-test.")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("--top", required=True)
    trace.add_argument("--models", nargs="+", default=[], help="Verilog files that give cell pin directions")
    trace.add_argument("--block", action="append", default=[], help="netlist of a hard macro with chains of its own")
    trace.add_argument("--report")
    trace.add_argument("--include", help="testbench include to write")
    broken = commands.add_parser("break")
    broken.add_argument("netlist")
    broken.add_argument("--top", required=True)
    broken.add_argument("--models", nargs="+", default=[])
    broken.add_argument("--block", action="append", default=[])
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--position", type=int, required=True)
    broken.add_argument("--mode", choices=("tie", "open", "skip"), required=True)
    broken.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return command_trace(arguments) if arguments.command == "trace" else command_break(arguments)
    except (NetlistError, KeyError, IndexError, ValueError) as error:
        print("TRACE FAIL %s: %s" % (type(error).__name__, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
