#!/usr/bin/env python3
import argparse
import json
import sys


def judge(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        code = report["exit_code"]
        why = report["why"]
        differences = report["comparison"]["differences"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL no readable report: {path}: {error}")
        return 1

    print(f"{verdict} exit {code}: {why}")

    # DIFFERENCES WITH A WHOLE TRACE
    traces = [difference for difference in differences if difference.get("witness_complete")]
    for difference in traces:
        inputs = ", ".join(f"{name}={value}" for name, value in sorted(difference.get("witness", {}).items()))
        print(f"  {difference['golden']} differs after {difference['frames']} frames ({inputs})")

    if code == 1 and verdict == "NOT-EQUIVALENT" and traces:
        print(f"PASS the designs differ, {len(traces)} traces")
        return 0
    print("FAIL no difference with a trace was found")
    return 1


parser = argparse.ArgumentParser()
parser.add_argument("report")
sys.exit(judge(parser.parse_args().report))
