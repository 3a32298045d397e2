# ============================================================================
# compare.py : hand-off timing check against the sign-off figures
# ============================================================================

import argparse
import csv
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--names", nargs="*", default=[])
    parser.add_argument("--summary")
    arguments = parser.parse_args()
    names = dict(entry.split("=", 1) for entry in arguments.names)

    signoff = {}
    with open(arguments.runs) as file:
        for row in csv.DictReader(file):
            signoff[(row["name"], row["figure"])] = float(row["value"]) * 1000

    lines = []
    failures = 0

    def verdict(passed, text):
        nonlocal failures
        lines.append(("PASS " if passed else "FAIL ") + text)
        failures += not passed

    # every session: read cleanly, fully constrained, with a result
    results = {}
    for level in arguments.levels:
        for mode in arguments.modes:
            for corner in ("SS", "FF"):
                stem = os.path.join(arguments.dir, f"{level}.{mode}.{corner}")
                name = f"{level} {mode:<8} {corner}"
                if not os.path.exists(stem + ".log"):
                    verdict(False, f"{name} no log of the session")
                    continue
                log = open(stem + ".log").read()
                found = re.search(r"^check: result \S+ \S+ \S+ setup (\S+) hold (\S+)$", log, re.M)
                complaints = [line for line in log.splitlines() if re.match(r"(Warning|Error)", line)]
                setup_report = open(stem + ".setup").read().strip() if os.path.exists(stem + ".setup") else None
                if not found:
                    verdict(False, f"{name} the session ended without a result")
                if complaints:
                    verdict(False, f"{name} {len(complaints)} warnings or errors, first: {complaints[0]}")
                if setup_report is None:
                    verdict(False, f"{name} no check_setup report")
                elif setup_report:
                    summary = "; ".join(line for line in setup_report.splitlines() if line.startswith("Warning"))
                    verdict(False, f"{name} check_setup: {summary}")
                if found and not complaints and setup_report == "":
                    verdict(True, f"{name} read cleanly, every endpoint constrained")
                if found:
                    results[(level, mode, corner)] = (float(found.group(1)), float(found.group(2)))

    # worst setup at SS and hold at FF against sign-off
    table = [f"{'level':<14} {'figure':<12} {'hand-off':>9} {'sign-off':>9} {'difference':>10}"]
    for level in arguments.levels:
        for figure, corner, column, key in (("setup at SS", "SS", 0, "setup_slack_ns"),
                                            ("hold at FF", "FF", 1, "hold_slack_ns")):
            values = [results[(level, mode, corner)][column] for mode in arguments.modes
                      if (level, mode, corner) in results]
            record = names.get(level, level)
            if len(values) != len(arguments.modes) or (record, key) not in signoff:
                verdict(False, f"{level} {figure}: missing modes or sign-off figure")
                continue
            worst = min(values)
            reference = signoff[(record, key)]
            difference = worst - reference
            table.append(f"{level:<14} {figure:<12} {worst:9.3f} {reference:9.3f} {difference:+10.3f}")
            verdict(abs(difference) <= arguments.tolerance,
                    f"{level} {figure} {worst:.3f} ps, sign-off {reference:.3f} ps, "
                    f"difference {difference:+.3f} ps, tolerance {arguments.tolerance:g} ps")

    text = "\n".join(lines + [""] + table) + "\n"
    text += f"hand-off check: {'FAIL' if failures else 'PASS'}\n"
    print(text, end="")
    if arguments.summary:
        with open(arguments.summary, "w") as file:
            file.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
