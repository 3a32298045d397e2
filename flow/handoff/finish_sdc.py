# ============================================================================
# finish_sdc.py : written SDC made stand-alone, with reasons
# ============================================================================

import os
import re
import sys

EXCEPTIONS = {"set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay",
              "set_multicycle_path", "set_disable_timing", "set_clock_groups",
              "set_clock_sense", "set_sense"}
# Flags that the writer adds or that only resolve a variable of the project's SDC.
RESOLVED_FLAGS = {"-add_delay", "-clock", "-reference_pin", "-quiet", "-pin_load"}
# Sections in the order of the project's SDC: loads ahead of the budgets.
SECTIONS = [
    ("clocks", {"create_clock", "create_generated_clock", "set_clock_uncertainty",
                "set_propagated_clock", "set_clock_latency", "set_clock_transition"}),
    ("mode", {"set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc"}),
    ("derates", {"set_timing_derate"}),
    ("loads and drivers", {"set_load", "set_driving_cell", "set_input_transition",
                           "set_max_transition", "set_max_capacitance", "set_max_fanout"}),
    ("port budgets", {"set_input_delay", "set_output_delay"}),
    ("exceptions", {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
                    "set_clock_groups", "set_disable_timing", "set_clock_sense", "set_sense"}),
]
QUERY = re.compile(r"\[get_\w+\s+(?:-\w+\s+)*(\{[^}]*\}|[^\]\s]+)\s*\]")
RULE = "# " + "-" * 64


def statements(path, bindings, seen):
    """Commands of an SDC and the files it sources beside it, each with the
    comment block that stands above it or above the command before it."""
    seen.add(os.path.realpath(path))
    found = []
    block = []
    after_command = False
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        stripped = line.strip()
        if not stripped:
            block = []
            after_command = False
            continue
        if stripped.startswith("#"):
            if re.match(r"#\s*[-=]{8,}", stripped):
                block = []
            else:
                if after_command:
                    block = []
                block.append(stripped.lstrip("#").strip())
            after_command = False
            continue
        after_command = True
        words = stripped.split()
        if words[0] == "set" and len(words) == 3 and re.fullmatch(r"[\w.]+", words[2]):
            bindings[words[1]] = words[2]
        if words[0] == "source":
            local = re.search(r"\[info script\]\]\s+(\S+?)\]", stripped)
            if local:
                beside = os.path.join(os.path.dirname(path), local.group(1))
                if os.path.realpath(beside) not in seen:
                    found += statements(beside, bindings, seen)
            continue
        found.append((stripped, list(block)))
    return found


def signature(command_text, bindings):
    """Command name, flags, and the objects it names, each with its flag."""
    def substitute(word):
        return re.sub(r"\$\{?(\w+)\}?", lambda m: bindings.get(m.group(1), m.group(0)), word)

    words = []
    flags = set()
    names = set()
    flag = ""
    for match in re.finditer(QUERY.pattern + r"|\S+", command_text):
        if match.group(1) is not None:
            for name in match.group(1).strip("{}").split():
                name = substitute(name)
                if "$" not in name:
                    names.add((flag, name))
            flag = ""
        elif re.fullmatch(r"-[a-z_]+", match.group(0)):
            flag = match.group(0)
            flags.add(flag)
        else:
            words.append(match.group(0))
            flag = ""
    return words[0], frozenset(flags - RESOLVED_FLAGS), names


def reason_for(line, sources, bindings):
    command, flags, names = signature(line, bindings)
    best = []
    for text, block in sources:
        source_command, source_flags, source_names = signature(text, bindings)
        if source_command == command and source_flags == flags and source_names <= names:
            best.append((len(source_names), block))
    if not best:
        return None
    top = max(count for count, _ in best)
    blocks = {tuple(block) for count, block in best if count == top}
    if len(blocks) != 1:
        return None
    return list(blocks.pop())


def delay_key(line):
    clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
    port = re.search(r"\[get_ports \{([^}\[]+)(?:\[(\d+)\])?\}\]\s*$", line)
    return (line.split()[0], clock.group(1) if clock else "", "-clock_fall" in line,
            port.group(1) if port else "", int(port.group(2)) if port and port.group(2) else -1,
            "-max" in line)


def main():
    raw_path, refs_path, out_path, level, mode, source_path = sys.argv[1:7]

    bindings = {}
    sources = statements(source_path, bindings, set())

    # join continued lines and drop the writer's stamp and titles
    lines = []
    pending = ""
    for line in open(raw_path).read().splitlines():
        if line.endswith("\\"):
            pending += line[:-1].strip() + " "
            continue
        line = (pending + line.strip()).strip()
        pending = ""
        if line and not line.startswith("#") and not line.startswith("current_design"):
            lines.append(line)

    # the kit's library names differ by corner, so drivers name the cell alone
    kept = []
    seen = set()
    for line in lines:
        line = re.sub(r"\s-library\s+\S+", "", line)
        if line not in seen:
            seen.add(line)
            kept.append(line)

    # by section, and the port budgets by clock, interface and bit
    sections = [(title, [line for line in kept if line.split()[0] in commands])
                for title, commands in SECTIONS]
    known = set().union(*(commands for _, commands in SECTIONS))
    sections.append(("other", [line for line in kept if line.split()[0] not in known]))
    sections = [(title, sorted(found, key=delay_key) if title == "port budgets" else found)
                for title, found in sections if found]

    # reference registers
    references = []
    for row in open(refs_path).read().splitlines():
        if row.strip():
            references.append(row.split("\t"))

    problems = []
    body = []
    for title, found in sections:
        body += ["", f"{RULE} {title}"]
        last_reason = None
        for text in found:
            command = text.split()[0]
            if command == "source" or "/opt/" in text or re.search(r"\s/\w", text):
                problems.append(f"machine-specific line: {text[:80]}")
            reason = None
            if command in EXCEPTIONS or command == "set_timing_derate" or "-clock_fall" in text:
                reason = reason_for(text, sources, bindings)
                if command in EXCEPTIONS and not reason:
                    problems.append(f"no reason found in the project's SDC for: {text[:100]}")
            if reason and reason != last_reason:
                body += ([""] if body[-1] != f"{RULE} {title}" else []) + ["# " + part for part in reason]
            elif last_reason and not reason:
                body.append("")
            last_reason = reason
            body.append(text)

    if problems:
        for problem in problems:
            print(f"finish_sdc: {problem}", file=sys.stderr)
        sys.exit(1)

    name = os.path.basename(out_path)
    head = [
        "# " + "=" * 76,
        f"# {name} : {level} constraints of the {mode} mode, stand-alone",
        "# " + "=" * 76,
        "# Written from the signed-off routed database with propagated clocks.",
        "# Times are in ps and capacitances in fF. Each port budget counts from",
        "# the clock arrival at a reference register (-reference_pin), the one",
        "# nearest the mean arrival over the level's own registers. Its arrival",
        "# on the signed-off layout, in ps, was:",
        "#",
    ]
    width = max([len(pin) for pin, *_ in references] + [13])
    head.append(f"#   {'reference pin':<{width}}  {'clock':<10} {'SS':>7} {'TT':>7} {'FF':>7}")
    for pin, clock, slow, typical, fast in references:
        head.append(f"#   {pin:<{width}}  {clock:<10} {slow:>7} {typical:>7} {fast:>7}")
    head += ["", f"current_design {level}"]

    text = "\n".join(head + body) + "\n"
    text = re.sub(r"\n{3,}", "\n\n", text)
    with open(out_path, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
