#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: signoff_verdict.py REPORT_JSON")
        return 2
    path = sys.argv[1]
    try:
        with open(path) as handle:
            report = json.load(handle)
        name = report["name"]
        verdict = report["verdict"]
        not_run = report["not_run"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"signoff_verdict: no verdict in {path}: {error!r}")
        return 1

    # OPEN and PARTIAL exit 0 from the command itself, so they are refused here
    if verdict != "PASS" or not_run:
        left_out = f", not run: {', '.join(not_run)}" if not_run else ""
        print(f"signoff_verdict: {name} is SIGNOFF {verdict}, not signed off{left_out}")
        return 1
    print(f"signoff_verdict: {name} is SIGNOFF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
