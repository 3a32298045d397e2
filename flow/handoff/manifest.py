# ============================================================================
# manifest.py : commit and checksums of the hand-off views
# ============================================================================

import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def main():
    folder, out_path = sys.argv[1:3]
    signoff_reports = sys.argv[3:]

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]

    release = os.environ.get("HANDOFF_RELEASE", "")
    lines = [
        "# Stirling-PFE hand-off views",
        f"release {release if release else 'not named'}",
        f"commit  {commit}",
        f"tree    {'clean' if not changed else 'modified, ' + str(len(changed)) + ' paths differ from the commit'}",
    ]
    lines += [f"        {path}" for path in changed]

    # a level's GDS against the one its last sign-off run judged; each
    # argument is LEVEL:BUILD_FOLDER:REPORT
    for entry in signoff_reports:
        level, build, report_path = entry.split(":")
        gds = os.path.join(folder, level, f"{level}.gds")
        if not os.path.exists(report_path):
            lines.append(f"signoff {level}: no sign-off report")
            continue
        with open(report_path) as file:
            report = json.load(file)
        judged = report.get("inputs", {}).get(f"{build}/6_final.gds")
        same = os.path.exists(gds) and judged == sha256(gds)
        lines.append(f"signoff {level}: verdict {report.get('verdict')}, "
                     f"GDS {'equal to' if same else 'differs from'} the one judged")

    lines += ["", f"{'sha256':<64} {'bytes':>12}  file"]
    for root, _, names in sorted(os.walk(folder)):
        for name in sorted(names):
            path = os.path.join(root, name)
            if os.path.abspath(path) == os.path.abspath(out_path):
                continue
            lines.append(f"{sha256(path)} {os.path.getsize(path):>12}  {os.path.relpath(path, folder)}")

    with open(out_path, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
