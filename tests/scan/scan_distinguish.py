#!/usr/bin/env python3
# ============================================================================
# scan_distinguish.py : diagnosis loads that tell two stuck-cell candidates apart
# ============================================================================
"""Loads that separate two stuck-cell candidates of one chain, by SAT.

scan_distinguish.py --json NETLIST.json ?--export "FILES" --macros "MODELS"?
                    --top MODULE --map CHAIN_MAP --stimulus STIMULUS
                    --chain C --level L --candidates "P1 P2 ..."
                    --captures "1 2 4 8" --longest N --out PATTERNS ?--seconds S?

Position 0 of a chain lies next to scan_in, and every flop inverts once. A
stuck cell at S with the level L at scan_out loads each cell P >= S with
c(P) = L ^ ((last - P) % 2) at its QN and holds c(S) itself. After the
captures, unload position P shows the cell when P > S and c(P) otherwise.
Signals have two rails (known 1, known 0), so that macro outputs, latches
outside clock gates and flops outside the chains stay unknown, as in the
simulator. "Not separated" holds only for that model and K captures.
"""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import tempfile
import time


def fail(text):
    print(f"FAIL  scan_distinguish: {text}")
    sys.exit(1)


# ---------------------------------------------------------------- CNF
class Cnf:
    """Clauses over literals; literal 1 is true."""

    def __init__(self):
        self.count = 1
        self.clauses = [[1]]
        self.cache = {}

    def new(self):
        self.count += 1
        return self.count

    def conj(self, literals):
        terms = set()
        for literal in literals:
            if literal == -1:
                return -1
            if literal == 1:
                continue
            if -literal in terms:
                return -1
            terms.add(literal)
        if not terms:
            return 1
        if len(terms) == 1:
            return next(iter(terms))
        key = tuple(sorted(terms))
        if key in self.cache:
            return self.cache[key]
        out = self.new()
        for literal in key:
            self.clauses.append([-out, literal])
        self.clauses.append([out] + [-literal for literal in key])
        self.cache[key] = out
        return out

    def disj(self, literals):
        return -self.conj([-literal for literal in literals])


TRUE = (1, -1)      # (known 1, known 0)
FALSE = (-1, 1)
UNKNOWN = (-1, -1)


def rails(cnf, one, zero):
    """A signal's two rails; a signal is never known 1 and known 0 at once,
    which the clause tells the solver."""
    if one != -zero and abs(one) != 1 and abs(zero) != 1:
        cnf.clauses.append([-one, -zero])
    return (one, zero)


def t_and(cnf, a, b):
    return rails(cnf, cnf.conj([a[0], b[0]]), cnf.disj([a[1], b[1]]))


def t_or(cnf, a, b):
    return rails(cnf, cnf.disj([a[0], b[0]]), cnf.conj([a[1], b[1]]))


def t_not(a):
    return (a[1], a[0])


def t_hold(cnf, enable, d, q):
    """Flop with an enable: enable ? d : q, both known and equal wins."""
    if enable == TRUE:
        return d
    one = cnf.disj([cnf.conj([enable[0], d[0]]), cnf.conj([enable[1], q[0]]), cnf.conj([d[0], q[0]])])
    zero = cnf.disj([cnf.conj([enable[0], d[1]]), cnf.conj([enable[1], q[1]]), cnf.conj([d[1], q[1]])])
    return rails(cnf, one, zero)


def t_differ(cnf, a, b):
    if a == b:
        return -1
    return cnf.disj([cnf.conj([a[0], b[1]]), cnf.conj([a[1], b[0]])])


def difference_cone(netlist, enables, sources, captures):
    """Flops whose value may differ between the two copies after the last
    capture: the stuck cells and the cells loaded differently, carried
    through the gates and flops of each capture."""
    fanout = {}
    for out, (_, ins) in netlist.gates.items():
        for bit in ins:
            fanout.setdefault(bit, []).append(out)
    for q, (_, d) in netlist.flops.items():
        fanout.setdefault(d, []).append(q)
        if enables.get(q) is not None:
            fanout.setdefault(enables[q], []).append(q)
    state = set(sources)
    for _ in range(captures):
        reached = set(state)
        frontier = list(state)
        following = set(sources)
        while frontier:
            bit = frontier.pop()
            for out in fanout.get(bit, ()):
                if out in netlist.flops:
                    following.add(out)
                elif out not in reached:
                    reached.add(out)
                    frontier.append(out)
        state = following | {q for q in state if q in netlist.flops}
    return state


# ---------------------------------------------------------------- netlist
class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"].get(top)
        if module is None:
            fail(f"{path}: no module {top}")
        self.inputs = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                self.inputs[name] = port["bits"]
        self.names = {name: net["bits"] for name, net in module["netnames"].items()}
        self.gates = {}       # output bit -> (type, inputs)
        self.flops = {}       # Q bit -> (clock bit, D bit)
        self.latches = {}     # Q bit -> (enable bit, D bit, active level)
        self.unknown = set()  # macro outputs
        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind in ("$_AND_", "$_OR_"):
                self.gates[pins["Y"][0]] = (kind, (pins["A"][0], pins["B"][0]))
            elif kind == "$_NOT_":
                self.gates[pins["Y"][0]] = (kind, (pins["A"][0],))
            elif kind == "$_DFF_P_":
                self.flops[pins["Q"][0]] = (pins["C"][0], pins["D"][0])
            elif kind in ("$_DLATCH_N_", "$_DLATCH_P_"):
                self.latches[pins["Q"][0]] = (pins["E"][0], pins["D"][0], kind == "$_DLATCH_P_")
            elif kind == "$scopeinfo":
                continue
            elif "port_directions" in cell:
                for pin, direction in cell["port_directions"].items():
                    if direction == "output":
                        self.unknown.update(bit for bit in pins[pin] if isinstance(bit, int))
            else:
                fail(f"cell {name} of type {kind} is not a single-bit gate, flop, latch or black box")

    def bit(self, name):
        bits = self.names.get(name)
        if bits is None or len(bits) != 1:
            fail(f"no single-bit net {name}")
        return bits[0]


def clock_enables(netlist, clock):
    """Each flop's clock: the clock port or a clock gate on it (an AND of
    the clock and a latch open while the clock is low). Returns Q -> enable
    bit or None for an ungated flop."""
    enables = {}
    gate_latches = set()
    for q, (c, _) in netlist.flops.items():
        if c == clock:
            enables[q] = None
            continue
        gate = netlist.gates.get(c)
        if gate and gate[0] == "$_AND_" and clock in gate[1]:
            other = gate[1][0] if gate[1][1] == clock else gate[1][1]
            latch = netlist.latches.get(other)
            if latch and latch[0] == clock and not latch[2]:
                enables[q] = latch[1]
                gate_latches.add(other)
                continue
        fail(f"flop with Q bit {q}: clock is neither the clock port nor a clock gate on it")
    return enables, gate_latches


# ---------------------------------------------------------------- model
class Pair:
    """Two copies of the design over K capture cycles, stuck at A and at B."""

    def __init__(self, netlist, enables, gate_latches, chains, failing, level, a, b,
                 captures, fixed, stimulus_bits):
        self.n = netlist
        self.enables = enables
        self.cnf = Cnf()
        self.captures = captures
        last = len(chains[failing]) - 1
        self.const = lambda p: TRUE if (level ^ ((last - p) % 2)) else FALSE
        self.chains = chains
        self.failing = failing
        self.a, self.b = a, b
        self.stuck = {0: chains[failing][a], 1: chains[failing][b]}
        self.fixed = fixed
        self.stimulus_bits = stimulus_bits
        self.load_vars = {}
        self.input_vars = {}
        self.values = {}
        chain_flops = {q for chain in chains for q in chain}
        self.outside = set(netlist.flops) - chain_flops
        self.sources_unknown = netlist.unknown | (set(netlist.latches) - gate_latches)

    def load(self, q):
        if q not in self.load_vars:
            self.load_vars[q] = self.cnf.new()
        v = self.load_vars[q]
        return (v, -v)

    def initial(self, copy, q):
        if q in self.outside:
            return UNKNOWN
        chain, position = self.where[q]
        if chain == self.failing:
            s = self.a if copy == 0 else self.b
            if position >= s:
                return self.const(position)
        return self.load(q)

    def pin(self, frame, bit):
        if bit in ("0", "1"):
            return TRUE if bit == "1" else FALSE
        if not isinstance(bit, int):
            return UNKNOWN
        if bit in self.fixed:
            return self.fixed[bit]
        if bit in self.stimulus_bits:
            key = (frame, bit)
            if key not in self.input_vars:
                self.input_vars[key] = self.cnf.new()
            v = self.input_vars[key]
            return (v, -v)
        return UNKNOWN

    def value(self, copy, frame, bit):
        """Rails of a bit in a copy at a capture cycle (frame K: after the last)."""
        key = (copy, frame, bit)
        if key in self.values:
            return self.values[key]
        stack = [(copy, frame, bit)]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            c, f, x = top
            missing = []
            result = None
            if not isinstance(x, int) or x in self.n.inputs_bits:
                result = self.pin(f, x)
            elif x in self.sources_unknown:
                result = UNKNOWN
            elif x == self.stuck[c]:
                position = self.a if c == 0 else self.b
                result = self.const(position)
            elif x in self.n.flops:
                if f == 0:
                    result = self.initial(c, x)
                else:
                    d = self.n.flops[x][1]
                    enable = self.enables[x]
                    needed = [(c, f - 1, d), (c, f - 1, x)] + ([(c, f - 1, enable)] if enable is not None else [])
                    missing = [k for k in needed if k not in self.values]
                    if not missing:
                        e = TRUE if enable is None else self.values[(c, f - 1, enable)]
                        result = t_hold(self.cnf, e, self.values[(c, f - 1, d)], self.values[(c, f - 1, x)])
            elif x in self.n.gates:
                kind, ins = self.n.gates[x]
                needed = [(c, f, i) for i in ins]
                missing = [k for k in needed if k not in self.values]
                if not missing:
                    vals = [self.values[k] for k in needed]
                    if kind == "$_AND_":
                        result = t_and(self.cnf, vals[0], vals[1])
                    elif kind == "$_OR_":
                        result = t_or(self.cnf, vals[0], vals[1])
                    else:
                        result = t_not(vals[0])
            else:
                result = UNKNOWN
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            # Copies share every literal that the stuck cells cannot reach.
            self.values[top] = result
        return self.values[key]


def tcl_list(line):
    """Words of a Tcl list row: braced words, or words with backslash escapes."""
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        if line[index] == "{":
            depth = 1
            end = index + 1
            while depth:
                if end >= len(line):
                    fail(f"unbalanced braces in '{line.strip()}'")
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                end += 1
            words.append(line[index + 1:end - 1])
            index = end
            continue
        word = ""
        while index < len(line) and not line[index].isspace():
            if line[index] == "\\" and index + 1 < len(line):
                index += 1
            word += line[index]
            index += 1
        words.append(word)
    return words


def build_where(chains):
    where = {}
    for chain, cells in enumerate(chains):
        for position, q in enumerate(cells):
            where[q] = (chain, position)
    return where


def solve(cnf, workdir, seconds):
    """Two solvers side by side on one CNF: z3, which gives the model of a
    satisfiable problem, and ABC's Satoko, which often
    proves an unsatisfiable one faster. Returns the model, None when
    unsatisfiable, or "undecided" when neither answered in time."""
    path = os.path.join(workdir, "pair.cnf")
    with open(path, "w") as handle:
        handle.write(f"p cnf {cnf.count} {len(cnf.clauses)}\n")
        for clause in cnf.clauses:
            handle.write(" ".join(map(str, clause)) + " 0\n")
    commands = {
        "z3": ["z3", "-dimacs", f"-T:{seconds}", path],
        "satoko": ["yosys-abc", "-c", f"&satoko {path}"],
    }
    processes = {}
    outputs = {}
    for name, command in commands.items():
        try:
            processes[name] = subprocess.Popen(command, stdout=open(os.path.join(workdir, name + ".out"), "w"),
                                               stderr=subprocess.STDOUT, cwd=workdir)
        except OSError as error:
            fail(f"solver {command[0]}: {error}")
    deadline = time.time() + seconds + 5
    answer = "undecided"
    try:
        while processes and time.time() < deadline:
            for name, process in list(processes.items()):
                if process.poll() is None:
                    continue
                del processes[name]
                with open(os.path.join(workdir, name + ".out")) as handle:
                    outputs[name] = handle.read()
                words = outputs[name].split()
                if name == "satoko":
                    if "UNSATISFIABLE" in words:
                        return None
                    continue
                if "UNSATISFIABLE" in [word.upper() for word in words[:3]] or (words and words[0] == "unsat"):
                    return None
                if words[:2] == ["s", "SATISFIABLE"] or (words and words[0] == "sat"):
                    model = set()
                    for word in words[2:]:
                        if word.lstrip("-").isdigit() and word != "0":
                            model.add(int(word))
                    return model
                if words and words[0] not in ("timeout", "unknown"):
                    fail(f"z3 answered '{' '.join(words[:4])}', neither sat, unsat nor a time-out")
            time.sleep(0.2)
    finally:
        for process in processes.values():
            process.kill()
            process.wait()
    return answer


# ---------------------------------------------------------------- export
def macro_stubs(paths):
    """Black-box modules with the ports of each macro model."""
    stubs = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
            ports = []
            for port in re.finditer(r"(input|output)\s+(?:logic\s+|wire\s+)?(\[[^\]]+\]\s*)?(\w+)", match.group(2)):
                ports.append(f"{port.group(1)} {port.group(2) or ''}{port.group(3)}")
            if not ports:
                fail(f"{path}: module {match.group(1)} has no ports")
            stubs.append(f"(* blackbox *) module {match.group(1)}({', '.join(ports)}); endmodule")
    if len(stubs) < len(paths):
        fail(f"no module found in one of {' '.join(paths)}")
    return "\n".join(stubs) + "\n"


def export(json_path, files, macros, top):
    """Flatten the netlist to single-bit gates with the synthesis tool."""
    folder = os.path.dirname(os.path.abspath(json_path))
    stubs = os.path.join(folder, "macro_stubs.v")
    with open(stubs, "w") as handle:
        handle.write(macro_stubs(macros))
    lines = []
    for path in files:
        if path in macros:
            continue
        lines.append(f"read_verilog {'-sv ' if path.endswith('.sv') else ''}{os.path.abspath(path)}")
    lines.append(f"read_verilog {stubs}")
    lines += [f"hierarchy -top {top}", "proc", "flatten", "opt_clean", "techmap", "opt_clean",
              f"write_json {os.path.abspath(json_path)}.new"]
    script = os.path.join(folder, "export.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log = os.path.join(folder, "export.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script],
                            env=dict(os.environ, TMPDIR="/tmp"), capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(json_path + ".new"):
        fail(f"netlist export failed (exit {result.returncode}), see {log}")
    os.replace(json_path + ".new", json_path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--json", required=True, help="flattened netlist, written first when absent")
    parser.add_argument("--export", default="", help="cell models and netlists for the export")
    parser.add_argument("--macros", default="", help="macro models, read as black boxes")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--level", type=int, required=True)
    parser.add_argument("--candidates", required=True)
    parser.add_argument("--captures", default="1 2 4 8 16")
    parser.add_argument("--longest", type=int, required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--fixed", default="scan_en=0 test_mode=1 core_rst_n=1")
    parser.add_argument("--seconds", type=int, default=300, help="solver time for each pair and count")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    if not os.path.exists(args.json):
        if not args.export:
            fail(f"no {args.json} and nothing to export it from")
        export(args.json, args.export.split(), args.macros.split(), args.top)
        print(f"      netlist flattened for the solver in {time.time() - started:.0f} s")
    netlist = Netlist(args.json, args.top)
    netlist.inputs_bits = {bit for bits in netlist.inputs.values() for bit in bits}
    if args.clock not in netlist.inputs:
        fail(f"no clock port {args.clock}")
    enables, gate_latches = clock_enables(netlist, netlist.inputs[args.clock][0])

    # Chains from the bench's map: "chain position part instance", where a
    # partition part names the instance's scope in the engine.
    cells = {}
    with open(args.map) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = tcl_list(line)
            if len(fields) != 4:
                fail(f"{args.map}: bad row '{line.strip()}'")
            chain, position, part, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
            scope = part + "." if part.startswith("u_partition_") else ""
            q = netlist.bit(f"{scope}{instance}.QN")
            if q not in netlist.flops:
                fail(f"{instance}: QN is not a flop output")
            cells.setdefault(chain, {})[position] = q
    chains = [[cells[c][p] for p in range(len(cells[c]))] for c in sorted(cells)]
    if args.chain >= len(chains):
        fail(f"no chain {args.chain}")

    # Stimulus: "name width lsb" rows from the bench, in its vector.
    stimulus = {}
    width = 0
    with open(args.stimulus) as handle:
        for line in handle:
            name, bits, lsb = line.split()
            bits, lsb = int(bits), int(lsb)
            ports = netlist.inputs.get(name)
            if ports is None or len(ports) != bits:
                fail(f"stimulus port {name} ({bits} bits) not in {args.top}")
            for index, bit in enumerate(ports):
                stimulus[bit] = lsb + index
            width = max(width, lsb + bits)
    fixed = {}
    for item in args.fixed.split():
        name, value = item.split("=")
        if name in netlist.inputs:
            fixed[netlist.inputs[name][0]] = TRUE if value == "1" else FALSE

    positions = sorted(int(p) for p in args.candidates.split())
    rng = random.Random(args.seed)
    where = build_where(chains)
    patterns = []
    for first, second in zip(positions, positions[1:]):
        found = None
        for captures in [int(k) for k in args.captures.split()]:
            pair = Pair(netlist, enables, gate_latches, chains, args.chain, args.level,
                        first, second, captures, fixed, stimulus)
            pair.where = where
            differ = []
            sources = chains[args.chain][first:second + 1]
            cone = difference_cone(netlist, enables, sources, captures)
            for chain, cells_of in enumerate(chains):
                for position, q in enumerate(cells_of):
                    if chain == args.chain and position <= first:
                        continue
                    if q not in cone and not (chain == args.chain and position <= second):
                        continue
                    seen = []
                    for copy, s in ((0, first), (1, second)):
                        if chain == args.chain and position <= s:
                            seen.append(pair.const(position))
                        else:
                            seen.append(pair.value(copy, captures, q))
                    differ.append(t_differ(pair.cnf, seen[0], seen[1]))
            goal = pair.cnf.disj(differ)
            pair.cnf.clauses.append([goal])
            with tempfile.TemporaryDirectory() as workdir:
                model = solve(pair.cnf, workdir, args.seconds)
            answer = ("not separated" if model is None else
                      f"undecided in {args.seconds} s" if model == "undecided" else "separated")
            print(f"      pair {first} and {second}, {captures} captures: {len(cone)} flops may differ, "
                  f"{pair.cnf.count} variables, {len(pair.cnf.clauses)} clauses, {answer}", flush=True)
            if model == "undecided":
                break
            if model is not None:
                found = (pair, model, captures)
                break
        if found is None:
            continue
        pair, model, captures = found

        def bit_of(var):
            if var in model:
                return 1
            if -var in model:
                return 0
            return rng.randint(0, 1)

        # Loads: QN at position P = bit shifted in at step m - P, inverted once
        # per flop up to and including P.
        rows = [["0"] * len(chains) for _ in range(args.longest)]
        for chain, cells_of in enumerate(chains):
            for position, q in enumerate(cells_of):
                value = bit_of(pair.load_vars[q]) if q in pair.load_vars else rng.randint(0, 1)
                if chain == args.chain and position >= first:
                    value = rng.randint(0, 1)
                    if q in pair.load_vars:
                        value = bit_of(pair.load_vars[q])
                step = args.longest - 1 - position
                rows[step][len(chains) - 1 - chain] = str(value ^ ((position + 1) % 2))
        inputs = []
        for frame in range(captures):
            vector = ["0"] * width
            for bit, index in stimulus.items():
                key = (frame, bit)
                value = bit_of(pair.input_vars[key]) if key in pair.input_vars else rng.randint(0, 1)
                vector[width - 1 - index] = str(value)
            inputs.append("".join(vector))
        patterns.append((first, second, captures, ["".join(row) for row in rows], inputs))

    with open(args.out, "w") as handle:
        handle.write(f"# generated by tests/scan/scan_distinguish.py for chain {args.chain}, "
                     f"candidates {' '.join(map(str, positions))}; do not edit\n")
        for first, second, captures, rows, inputs in patterns:
            handle.write(f"pattern {captures} {first} {second}\n")
            for row in rows:
                handle.write(f"load {row}\n")
            for vector in inputs:
                handle.write(f"capture {vector}\n")
    print(f"      {len(patterns)} distinguishing loads of {len(positions) - 1} neighbouring pairs "
          f"in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
