#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

# File name patterns in the hand-off folder, with how each is made and whether it comes from the layout or the
# sign-off run. The groups of a pattern and the layout's file stem (STEM) fill the description.
KINDS = [
    (r"henc\.gds", "layout", "copy of STEM.gds (macros are empty cells, as in the kit)"),
    (r"henc\.v", "layout", "copy of STEM.v, the routed netlist"),
    (r"henc\.lef", "layout",
     "abstract written by the router from STEM.odb (flow/handoff.tcl), every layer in use blocked over "
     "the die except the keep-out on the layers that hold nothing of the block there"),
    (r"henc_(SS|TT|FF)\.lib", "layout and sign-off run",
     r"timing view at \1, written by the router in a session of its own from STEM.odb, the sign-off run's "
     r"\1 parasitics and constraints/henc_handoff.sdc (no driving cell on the clock ports)"),
    (r"henc_(SS|TT|FF)\.spef", "sign-off run", r"copy of the sign-off run's parasitics/\1.spef"),
    (r"henc_(func|shift)\.sdc", "layout and sign-off run",
     r"constraints/henc_\1.sdc as read by the router on STEM.odb with the SS parasitics, written out "
     r"flat with the port budgets against their reference registers"),
    (r"henc_spares\.csv", "layout", "spare map written by scripts/spare_map.py from STEM.def"),
    (r"check_views\.txt", "this hand-off", "output of scripts/check_handoff_views.py on the LEF and the three "
     "timing views"),
    (r"reports/timing/(\w+)/(\w+)/(\w+)\.rpt", "sign-off run", r"copy of the sign-off run's timing/\1/\2/\3.rpt"),
    (r"reports/ir/(\w+)\.log", "sign-off run", r"copy of the sign-off run's static IR report ir/\1.log"),
    (r"reports/timing_summary\.txt", "sign-off run",
     "slack, clock, electrical and parasitics checks of the sign-off run's report.json"),
    (r"reports/ir_summary\.txt", "sign-off run", "IR drop and supply grid checks of the sign-off run's report.json"),
    (r"reports/reset_arcs\.txt", "this hand-off",
     "fall of tok_ready and out_valid behind their reset pins, as each timing view's session timed it"),
    (r"logs/(\S+)\.log", "this hand-off", r"log of the router session that wrote \1"),
]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit(sources):
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", *sources], capture_output=True,
                                 text=True, check=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit (no git checkout)"
    changed = [line[3:] for line in changed if line.strip()]
    return head + (f", with local changes to {', '.join(changed)}" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder of one revision")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--layout", required=True, help="layout path without extension, as in STEM.gds")
    parser.add_argument("--signoff", required=True, help="folder of the full sign-off run on that layout")
    parser.add_argument("--source", action="append", default=[], help="project file that makes the views")
    parser.add_argument("--absent", action="append", default=[], metavar="FILE=REASON")
    args = parser.parse_args()

    faults = []
    try:
        with open(os.path.join(args.signoff, "report.json")) as file:
            report = json.load(file)
        judged = set(report["inputs"].values())
        verdict, version = report["verdict"], report["version"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL manifest: the sign-off report cannot be read ({error})")
        return 1
    report_time = datetime.datetime.fromtimestamp(os.path.getmtime(os.path.join(args.signoff, "report.json")))

    # LAYOUT AGAINST THE SIGN-OFF RUN
    stem = os.path.basename(args.layout)
    layout_sums = {}
    for extension in ("gds", "def"):
        path = f"{args.layout}.{extension}"
        try:
            layout_sums[extension] = digest(path)
        except OSError as error:
            faults.append(f"{path} cannot be read ({error})")
            continue
        if layout_sums[extension] not in judged:
            faults.append(f"{path} is not the file that the sign-off run in {args.signoff} judged")

    # FILES
    rows = []
    for folder, _, names in os.walk(args.dir):
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, args.dir)
            if relative == "MANIFEST.txt" or relative.endswith(".new"):
                continue
            size = os.path.getsize(path)
            if size == 0:
                faults.append(f"{relative} is empty")
            for pattern, source, how in KINDS:
                match = re.fullmatch(pattern, relative)
                if match:
                    rows.append((relative, size, match.expand(how).replace("STEM", stem), source))
                    break
            else:
                faults.append(f"{relative} is of no known kind")
    if not rows:
        faults.append(f"{args.dir} holds no files")
    if faults:
        for fault in faults:
            print(f"FAIL manifest: {fault}")
        return 1
    rows.sort(key=lambda row: (row[0].count("/"), row[0]))

    lines = [
        f"henc hand-off, revision {args.revision}",
        "",
        f"Layout: {os.path.abspath(os.path.dirname(args.layout))}",
        f"  {stem}.gds sha256 {layout_sums['gds']}",
        f"  {stem}.def sha256 {layout_sums['def']}",
        "  Both are the files that the sign-off run below judged.",
        f"Sign-off run: {os.path.abspath(args.signoff)}, signoff {version}, verdict {verdict}, "
        f"report written {report_time:%Y-%m-%d %H:%M}",
        f"Views made by the project at commit {commit(args.source)}",
        "",
    ]
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'File':<{width}}  {'Bytes':>11}  From                      How it was made")
    for relative, size, how, source in rows:
        lines.append(f"{relative:<{width}}  {size:>11}  {source:<24}  {how}")
    spefs = sorted(row[0] for row in rows if row[0].endswith(".spef"))
    if len(spefs) > 1 and len({digest(os.path.join(args.dir, name)) for name in spefs}) == 1:
        lines += ["", f"{', '.join(spefs)} are the same file. The sign-off run extracts every corner with the "
                  "kit's one set of extraction rules."]
    if args.absent:
        lines += ["", "Not built:"]
        for entry in args.absent:
            name, _, reason = entry.partition("=")
            lines.append(f"  {name}: {reason}")
    with open(os.path.join(args.dir, "MANIFEST.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"MANIFEST {len(rows)} files, sign-off verdict {verdict}" + (f", {len(args.absent)} not built"
                                                                       if args.absent else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
