# ============================================================================
# scan_order.py : scan chain order of a level, checked on its netlist
# ============================================================================

import argparse
import gzip
import re
import sys

LIBERTY_ITEM = re.compile(
    r'\bcell\s*\(\s*"?([^)"\s]+)"?\s*\)'
    r'|\b(?:pin|bus)\s*\(\s*"?([^)"\s]+)"?\s*\)'
    r'|\b(direction|function|state_function|clocked_on|enable|clock_gate_clock_pin'
    r'|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class ChainBreak(Exception):
    pass


# ---------------------------------------------------------------- cell library
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clocked_on = None
        self.enable = None
        self.gate_clock = None
        self.gating = False

    def output(self, pin):
        return self.pins.get(re.sub(r"\[\d+\]$", "", pin)) == "output"

    def follower(self):
        """(input pin, inverting) for a buffer, an inverter or a clock gate."""
        if self.gating:
            return self.gate_clock, False
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        if len(outputs) != 1 or len(inputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
        if function == inputs[0]:
            return inputs[0], False
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return inputs[0], True
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group(1):
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                pin = None
            elif match.group(2) and cell:
                pin = match.group(2)
            elif match.group(3) and cell:
                key, value = match.group(3), match.group(4).strip()
                if key == "direction" and pin:
                    cell.pins[pin] = value
                elif key in ("function", "state_function") and pin:
                    cell.functions[pin] = value
                elif key == "clocked_on":
                    cell.clocked_on = value
                elif key == "enable":
                    cell.enable = value
                elif key == "clock_gate_clock_pin" and pin and value == "true":
                    cell.gate_clock = pin
                elif key == "clock_gating_integrated_cell":
                    cell.gating = True
    return cells


# ---------------------------------------------------------------- netlist
class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}


def read_netlist(path, cells, blocks):
    """A flat gate-level module. blocks maps a block's name to its netlist,
    for the directions of its pins."""
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", file.read(), flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                if take() == "}":
                    return bits
        if re.fullmatch(r"\d+'.*", token):
            return ["const"]
        base = name(token)
        if tokens[position] == "[":
            take()
            index = take()
            take()
            return [f"{base}[{index}]"]
        if base in netlist.ranges:
            high, low = netlist.ranges[base]
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        return [base]

    while position < len(tokens):
        token = take()
        if token == "module":
            netlist.module = name(take())
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            bounds = None
            if tokens[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                bounds = (high, low)
            names = []
            while True:
                names.append(name(take()))
                if take() == ";":
                    break
            for entry in names:
                if bounds:
                    netlist.ranges[entry] = bounds
                if token != "wire":
                    netlist.ports[entry] = token
        elif token == "endmodule":
            break
        else:
            master = name(token)
            instance = name(take())
            pins = {}
            take()
            while tokens[position] != ")":
                if tokens[position] == ",":
                    take()
                    continue
                take()
                pin = take()
                take()
                bits = [] if tokens[position] == ")" else expression()
                take()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            take()
            take()
            netlist.instances[instance] = (master, pins)

    for port, direction in netlist.ports.items():
        if direction == "input":
            if port in netlist.ranges:
                high, low = netlist.ranges[port]
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.drivers[f"{port}[{bit}]"] = (None, f"{port}[{bit}]")
            else:
                netlist.drivers[port] = (None, port)
    for instance, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net == "const":
                continue
            if master in cells:
                driving = cells[master].output(pin)
            elif master in blocks:
                driving = blocks[master].ports.get(re.sub(r"\[\d+\]$", "", pin)) == "output"
            else:
                raise ChainBreak(f"{path}: no library view of {master} ({instance})")
            if driving:
                netlist.drivers[net] = (instance, pin)
    return netlist


# ---------------------------------------------------------------- tracing
def source(netlist, cells, net):
    """The cell pin or port that drives net through buffers and inverters."""
    for _ in range(1000):
        if net not in netlist.drivers:
            return None
        instance, pin = netlist.drivers[net]
        if instance is None:
            return ("port", pin)
        master = netlist.instances[instance][0]
        follower = cells[master].follower() if master in cells else None
        if not follower or cells[master].gating:
            return (instance, pin)
        net = netlist.instances[instance][1][follower[0]]
    raise ChainBreak(f"loop behind net {net}")


def clock_inversions(netlist, cells, instance, pin):
    """Port reached from a clock pin and the number of inversions on the way."""
    net = netlist.instances[instance][1][pin]
    inversions = 0
    for _ in range(1000):
        if net not in netlist.drivers:
            raise ChainBreak(f"{instance}/{pin}: clock net {net} has no driver")
        driver, out = netlist.drivers[net]
        if driver is None:
            return out, inversions
        master = netlist.instances[driver][0]
        follower = cells[master].follower() if master in cells else None
        if not follower:
            raise ChainBreak(f"{instance}/{pin}: clock passes {driver} ({master})")
        inversions += follower[1]
        net = netlist.instances[driver][1][follower[0]]
    raise ChainBreak(f"{instance}/{pin}: clock loop")


def scan_pins(cell):
    """Scan input and data output of a scan flop or a lockup latch."""
    if "SI" in cell.pins:
        data_in = "SI"
    elif "D" in cell.pins:
        data_in = "D"
    else:
        return None
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(outputs) != 1:
        return None
    return data_in, outputs[0]


def describe(cell, inversions):
    """Kind and clock column of a cell whose clock pin sees the pin's clock
    after the given number of inversions."""
    flipped = inversions % 2 == 1
    if cell.clocked_on:
        falling = cell.clocked_on.replace(" ", "").startswith("!")
        return "flop", "fall" if falling != flipped else "rise"
    if cell.enable:
        low = cell.enable.replace(" ", "").startswith("!")
        return "latch", "open_low" if low != flipped else "open_high"
    raise ChainBreak(f"{cell.name} is neither a flop nor a latch")


def link(netlist, cells, expected, instance, pin, counter):
    """One link of a chain: the pin must be driven by expected."""
    net = netlist.instances[instance][1].get(pin) if instance else pin
    found = source(netlist, cells, net) if net else None
    counter[0] += 1
    if found != expected:
        place = f"{instance}/{pin}" if instance else pin
        raise ChainBreak(f"{place} is driven by {found}, the chain order expects {expected}")


# ---------------------------------------------------------------- chains
def segment(netlist, cells, names, lockup, entry, counter):
    """Cells of one segment from entry (the driver of its first SI) to its
    lockup latch, each checked against the netlist. Returns the entries and
    the latch's output."""
    entries = []
    for instance in names + [lockup]:
        if instance not in netlist.instances:
            raise ChainBreak(f"{instance} is not in the netlist")
        master = netlist.instances[instance][0]
        pins = scan_pins(cells[master]) if master in cells else None
        if not pins:
            raise ChainBreak(f"{instance} ({master}) is not a scan cell")
        link(netlist, cells, entry, instance, pins[0], counter)
        port, inversions = clock_inversions(netlist, cells, instance, "CLK")
        entries.append((instance, master, port, inversions))
        entry = (instance, pins[1])
    return entries, entry


def read_chain_file(path):
    rows = []
    with open(path) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                rows.append(line.replace("\\", "").split())
    return rows


def partition_chains(netlist, cells, chain_file, in_port, out_port):
    segments = {}
    for row in read_chain_file(chain_file):
        segments.setdefault(int(row[0]), []).append((int(row[1]), row[2]))
    counter = [0]
    chains = {}
    for index in sorted(segments):
        names = [name for _, name in sorted(segments[index])]
        entries, last = segment(netlist, cells, names, f"scan_lockup_{index}",
                                ("port", f"{in_port}[{index}]"), counter)
        link(netlist, cells, last, None, f"{out_port}[{index}]", counter)
        chains[index] = entries
    return chains, counter[0]


def engine_chains(netlist, cells, chain_file, partition, partition_chains_found,
                  in_port, out_port, clock_port):
    head = {}
    tail = {}
    for row in read_chain_file(chain_file):
        (head if row[1] == "head" else tail).setdefault(int(row[0]), []).append((int(row[2]), row[3]))
    blocks = sorted(instance for instance, (master, _) in netlist.instances.items()
                    if master == partition)

    # every scan input pin of every partition, by the cell pin that drives it
    feeds = {}
    for block in blocks:
        for pin in netlist.instances[block][1]:
            match = re.fullmatch(rf"{in_port}\[(\d+)\]", pin)
            if match:
                found = source(netlist, cells, netlist.instances[block][1][pin])
                feeds.setdefault(found, []).append((block, int(match.group(1))))

    block_clock = {}
    for block in blocks:
        port, inversions = clock_inversions(netlist, cells, block, clock_port)
        block_clock[block] = (port, inversions)

    counter = [0]
    chains = {}
    passes = {}
    for index in sorted(head):
        names = [name for _, name in sorted(head[index])]
        entries, last = segment(netlist, cells, names, f"scan_head_lockup_{index}",
                                ("port", f"{in_port}[{index}]"), counter)
        visited = []
        while last in feeds:
            if len(feeds[last]) != 1:
                raise ChainBreak(f"{last} feeds {len(feeds[last])} partition scan inputs")
            block, inner = feeds[last][0]
            counter[0] += 1
            port, outer = block_clock[block]
            for instance, master, inner_port, inversions in partition_chains_found[inner]:
                if inner_port != clock_port:
                    raise ChainBreak(f"{block}/{instance} is clocked from {inner_port}")
                entries.append((f"{block}/{instance}", master, port, inversions + outer))
            visited.append(block)
            last = (block, f"{out_port}[{inner}]")
        if sorted(visited) != blocks:
            raise ChainBreak(f"chain {index} passes {visited}, not every partition once")
        names = [name for _, name in sorted(tail.get(index, []))]
        more, last = segment(netlist, cells, names, f"scan_tail_lockup_{index}", last, counter)
        entries += more
        link(netlist, cells, last, None, f"{out_port}[{index}]", counter)
        chains[index] = entries
        passes[index] = visited
    return chains, passes, counter[0]


# ---------------------------------------------------------------- output
def span(counts):
    low, high = min(counts.values()), max(counts.values())
    return f"{low:,}" if low == high else f"{low:,} to {high:,}"


def write_order(path, level, clock_port, chains, cells, notes):
    flops = {index: sum(1 for entry in entries if cells[entry[1]].clocked_on)
             for index, entries in chains.items()}
    latches = {index: len(entries) - flops[index] for index, entries in chains.items()}
    lines = [
        f"# {level} scan chain order: {len(chains)} chains, each from scan_in[i] to scan_out[i]",
        "# Columns: chain, position (0 is the cell next to scan_in), instance with its",
        "# full path, cell, kind and clock. A flop captures on the rising (rise) or",
        f"# falling (fall) edge of {clock_port} at the {level} pin. A lockup latch is",
        f"# transparent while {clock_port} at that pin is low (open_low) or high (open_high).",
        "# Every flop shifts out of QN, so the shifted data inverts at each flop.",
        f"# Lengths: {span(flops)} flops and {span(latches)} lockup latches a chain.",
    ]
    lines += [f"# {note}" for note in notes]
    lines.append("chain position instance cell kind clock")
    for index in sorted(chains):
        for position, (instance, master, port, inversions) in enumerate(chains[index]):
            if port != clock_port:
                raise ChainBreak(f"{instance} is clocked from {port}, not {clock_port}")
            kind, clock = describe(cells[master], inversions)
            lines.append(f"{index} {position} {instance} {master} {kind} {clock}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    in_port, out_port, clock_port = "scan_in", "scan_out", "core_clk"
    cells = read_liberty(arguments.liberty)
    try:
        if arguments.partition_netlist:
            inner = read_netlist(arguments.partition_netlist, cells, {})
            inner_chains, inner_links = partition_chains(inner, cells, arguments.partition_chains,
                                                         in_port, out_port)
            top = read_netlist(arguments.netlist, cells, {inner.module: inner})
            chains, passes, links = engine_chains(top, cells, arguments.chains, inner.module,
                                                  inner_chains, in_port, out_port, clock_port)
            orders = {tuple(visited) for visited in passes.values()}
            if len(orders) == 1:
                order = orders.pop()
                notes = [f"Every chain passes {order[0]} to {order[-1]} in that order."
                         if list(order) == sorted(order) else f"Every chain passes {' '.join(order)}."]
            else:
                notes = ["The chains pass the partitions in different orders."]
            notes += [f"Checked on the netlists: {links:,} links of the top and {inner_links:,} of the",
                      "partition, which all its instances share, with no break."]
            summary = f"{links} links of {arguments.level} and {inner_links} of {inner.module}"
        else:
            netlist = read_netlist(arguments.netlist, cells, {})
            chains, links = partition_chains(netlist, cells, arguments.chains, in_port, out_port)
            notes = [f"Checked on the netlist: {links:,} links, no break."]
            summary = f"{links} links of {arguments.level}"
        write_order(arguments.out, arguments.level, clock_port, chains, cells, notes)
    except ChainBreak as problem:
        print(f"scan order: FAIL {arguments.level}: {problem}", file=sys.stderr)
        sys.exit(1)
    print(f"scan order: PASS {arguments.level}, {len(chains)} chains, {summary} checked")


if __name__ == "__main__":
    main()
