#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--check", action="append", required=True, help="check to summarize, in this order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as file:
            report = json.load(file)
        lines = [f"Sign-off run {report['name']} on {report['top']}: {report['verdict']} "
                 f"(signoff {report['version']})"]
        if report.get("not_run"):
            lines.append(f"Not run: {', '.join(report['not_run'])}")
        for name in args.check:
            check = report["checks"].get(name)
            if check is None or "status" not in check:
                print(f"FAIL summary: the run has no result for the check {name}")
                return 1
            lines += ["", f"{name}: {check['status']}"]
            for item in check.get("items", []):
                lines.append(f"  {item['status']:<5} {item['name']}: {item.get('text', '')}")
            for note in check.get("notes", []):
                lines.append(f"  note: {note}")
            for figure, entry in check.get("figures", {}).items():
                value = entry.get("value")
                shown = f"{value:.6g}" if isinstance(value, (int, float)) else str(value)
                lines.append(f"  figure {figure} = {shown}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL summary: {args.report} cannot be read ({error})")
        return 1

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
