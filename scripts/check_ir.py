#!/usr/bin/env python3
"""Hold the static IR drop of each level and case to its share of the supply."""

import argparse
import re
import sys
import tomllib

HEADER = re.compile(r"level (\w+) case (\w+) supply ([\d.]+) V activity ([\d.]+) scale ([\d.]+)$")
POWER = re.compile(r"power cells ([\d.]+) mW macros ([\d.]+) mW \((\d+)\) total ([\d.]+) mW$")
NET = re.compile(r"net (\w+) sources (\d+) pins (\d+) worst ([\d.]+) mV ([\d.]+) % at (.+)$")
DATABASE = re.compile(r"database (\S+) parasitics (\S+)$")
RAILS = ("VDD", "VSS")


def read_report(path):
    """The figures of one run of the drop analysis, or the reason it cannot be read."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, f"no report ({error.strerror})"
    run = {"nets": {}}
    for line in lines:
        if found := HEADER.match(line):
            run["level"], run["case"] = found.group(1), found.group(2)
            run["supply"] = float(found.group(3))
            run["activity"] = float(found.group(4))
        elif found := POWER.match(line):
            run["power"] = float(found.group(4))
        elif found := NET.match(line):
            run["nets"][found.group(1)] = (float(found.group(4)), found.group(6))
        elif found := DATABASE.match(line):
            run["database"] = found.group(1)
        else:
            return None, f"unreadable line: {line}"
    missing = [key for key in ("level", "power", "database") if key not in run]
    missing += [rail for rail in RAILS if rail not in run["nets"]]
    if missing:
        return None, f"no {', '.join(missing)} in the report"
    return run, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--no-pending", action="store_true", help="ignore signoff/pending")
    args = parser.parse_args()

    pending = set()
    if not args.no_pending:
        for line in open("signoff/pending"):
            words = line.split()
            if words and words[0].startswith("ir/"):
                pending.add(words[0])

    results = []
    for path in args.reports:
        run, problem = read_report(path)
        if problem:
            print(f"FAIL {path}: {problem}")
            results.append(False)
            continue
        key = f"ir/{run['level']}/{run['case']}"
        limits = tomllib.load(open(f"signoff/{run['level']}.limits.toml", "rb"))
        limit = limits["limits"]["ir_drop_pct"]
        budget = run["supply"] * limit * 10
        worst = max(run["nets"][rail][0] for rail in RAILS)
        ok = worst <= budget
        drops = ", ".join(f"{rail} {run['nets'][rail][0]:.2f} mV" for rail in RAILS)
        place = max(run["nets"].values())[1]
        detail = (f"{drops} ({100 * worst / 1e3 / run['supply']:.2f}% of {run['supply']} V),"
                  f" at most {limit}% ({budget:.2f} mV), {run['power']:.1f} mW, worst at {place}, from {run['database']}")
        listed = key in pending
        pending.discard(key)
        if listed and not ok:
            print(f"OPEN {key}: {detail} (listed in signoff/pending)")
            results.append(True)
        elif listed:
            print(f"FAIL {key}: passes, but signoff/pending still lists it: {detail}")
            results.append(False)
        else:
            print(f"{'PASS' if ok else 'FAIL'} {key}: {detail}")
            results.append(ok)

    for key in sorted(pending):
        print(f"FAIL pending: signoff/pending lists {key}, which names no run here")
        results.append(False)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
