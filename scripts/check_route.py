#!/usr/bin/env python3
"""Hold each routed level to no overflow, no router marker or wiring fault, and no negative slack, unless signoff/pending lists it."""

import os
import re
import sys

MODES = ["func", "shift", "capture", "bist"]


def pending_keys():
    keys = set()
    for line in open("signoff/pending"):
        words = line.split()
        if words and words[0].startswith("route/"):
            keys.add(words[0])
    return keys


def first_number(path, pattern):
    for line in open(path):
        match = re.search(pattern, line)
        if match:
            return float(match.group(1))
    raise ValueError(f"{path}: no line matches {pattern!r}")


def figures(root, level):
    build = f"{root}/{level}"
    found = {}
    # Edges over the router's adjusted capacity that still have free tracks
    # are no overflow. The estimate that follows every global route counts
    # the edges short of free tracks, and the summary of the edges over
    # capacity, which some routes leave out, says whether all have free tracks.
    log = open(f"{build}/7_grt.log").read().splitlines()
    summary = [line for line in log if "GRT-9010" in line]
    estimate = [line for line in log if "GRT-9012" in line]
    short = 0
    if estimate:
        match = re.search(r"\b(\d+) gcell edges short of free tracks", estimate[-1])
        if not match:
            raise ValueError(f"{build}/7_grt.log: unread estimate: {estimate[-1]}")
        short = int(match.group(1))
    # The flow says after its last global route whether edges over the
    # adjusted capacity remain, and only then is there a congestion report.
    final = [line for line in log if line.startswith("Global route: ")]
    if not final:
        raise ValueError(f"{build}/7_grt.log: no line on the last global route")
    report = f"{build}/7_grt.congestion.rpt"
    if final[-1] == "Global route: no edge over capacity":
        edges = 0
    elif os.path.exists(report):
        edges = open(report).read().count("violation type:")
    else:
        raise ValueError(f"{report}: missing")
    free = (estimate and short == 0) or (summary and "all have free tracks" in summary[-1])
    if short:
        found["overflow"] = (short, "gcell edges short of free tracks in the global route's estimate")
    elif edges and not free:
        found["overflow"] = (edges, "gcell edges over capacity after global routing")
    else:
        found["overflow"] = (0, f"gcell edges without free tracks after global routing ({edges} over the adjusted capacity)")
    faults = markers = None
    for line in open(f"{build}/8_route.log"):
        match = re.match(r"Routing: (\d+) wiring faults, (\d+) router markers", line)
        if match:
            faults, markers = int(match.group(1)), int(match.group(2))
    if faults is None:
        raise ValueError(f"{build}/8_route.log: no routing summary")
    found["wiring_faults"] = (faults, "wiring faults after detailed routing")
    found["router_markers"] = (markers, "router markers after detailed routing")
    for mode in MODES:
        setup = first_number(f"{build}/final.{mode}.slow.rpt", r"^worst slack max (-?[\d.]+)")
        hold = first_number(f"{build}/final.{mode}.fast.rpt", r"^worst slack min (-?[\d.]+)")
        found[f"setup_{mode}"] = (setup, "ps worst setup slack at the slow corner")
        found[f"hold_{mode}"] = (hold, "ps worst hold slack at the fast corner")
    return found


def main():
    arguments = sys.argv[1:]
    root = "build"
    if arguments[:1] == ["--root"]:
        root, arguments = arguments[1], arguments[2:]
    pending = pending_keys()
    results = []
    for level in arguments:
        try:
            measured = figures(root, level)
        except (OSError, ValueError) as error:
            print(f"FAIL route/{level}: {error}")
            results.append(False)
            continue
        for name, (value, unit) in measured.items():
            key = f"route/{level}/{name}"
            ok = value >= 0 if name.startswith(("setup", "hold")) else value == 0
            listed = key in pending
            pending.discard(key)
            if listed and not ok:
                print(f"OPEN {key}: {value:g} {unit} (listed in signoff/pending)")
                results.append(True)
            elif listed:
                # The router stops at a time limit, so on a faster machine a
                # listed miss can close. The row is then reported for removal.
                print(f"PASS {key}: {value:g} {unit}; signoff/pending still lists it, remove the row")
                results.append(True)
            else:
                print(f"{'PASS' if ok else 'FAIL'} {key}: {value:g} {unit}")
                results.append(ok)
    for key in sorted(pending):
        print(f"FAIL {key}: listed in signoff/pending, but no level measures it")
        results.append(False)
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
