#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

UTILIZATION = 0.62
SLVT_SHARE = 0.28
UTILIZATION_PLACED = (0.60, 0.70)
ESCAPE_CHANNEL = (3.0, 4.0)
LOGIC_IN_FRONT = 10.0
CHAINS = {"wfst_lane": 8, "wfst_cluster": 64}
CHAIN_SPREAD = 0.03
STITCH = 40.0
PIN_DEPTH = 0.5
UTILIZATION_ROUNDING = 0.005
CHANNEL_MAX = 12.0
ASPECT_RATIO = (1.6, 1.8)
HOLD_SHARE = 0.07
HOLD_BUFFER = re.compile(r"hold\d+$")


def read_lefs(paths):
    """Size, class and signal pin boxes of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        use = "SIGNAL"
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "block": False, "pins": []}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "RECT" and pin and use == "SIGNAL":
                masters[name]["pins"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    """Die, components, pins and supply pin layers of a DEF file."""
    design = {"components": [], "pins": {}, "supply_layers": set(), "nets": {}}
    section = None
    pin = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in re.findall(r"-?\d+", line)]
            design["die"] = numbers
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS"):
            section = None
        elif section == "NETS":
            statement += line
            if line.rstrip().endswith(";"):
                name = statement.split()[1]
                # the connections come before any wiring of a routed net
                connections = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE)\b", statement)[0]
                design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                statement = ""
        elif section == "COMPONENTS":
            statement += line
            if line.rstrip().endswith(";"):
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if found:
                    name, master, _, x, y, orient = found.groups()
                    design["components"].append((name, master, float(x), float(y), orient))
                statement = ""
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "layer": None, "box": None, "at": None,
                       "supply": "SPECIAL" in words}
                design["pins"][words[1]] = pin
            elif "LAYER" in words and pin:
                pin["layer"] = words[words.index("LAYER") + 1]
                pin["box"] = [float(w) for w in re.findall(r"-?\d+", line.split("LAYER")[1])]
                if pin["supply"]:
                    design["supply_layers"].add(pin["layer"])
            elif words[0] == "+" and words[1] in ("FIXED", "PLACED") and pin:
                pin["at"] = [float(w) for w in re.findall(r"-?\d+", line)][:2]
    dbu = design["dbu"]
    design["die"] = [v / dbu for v in design["die"]]
    design["components"] = [(n, m, x / dbu, y / dbu, o) for n, m, x, y, o in design["components"]]
    for pin in design["pins"].values():
        if pin["at"]:
            pin["at"] = [v / dbu for v in pin["at"]]
    return design


def read_settings(level):
    """Scalar settings of the level's flow scripts (set NAME VALUE)."""
    settings = {}
    for path in sorted(glob.glob(f"flow/{level}/*.tcl")):
        for line in open(path):
            found = re.match(r"\s*set\s+(\w+)\s+([^\s{}\[\]]+)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def matches(pin_name, patterns):
    """A port or one bit of a bus against the order file's patterns, name[a:b] among them."""
    bus = re.sub(r"\[\d+\]$", "", pin_name)
    bit = re.search(r"\[(\d+)\]$", pin_name)
    for pattern in patterns:
        if pattern == pin_name:
            return True
        ranged = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
        if ranged:
            if bit and bus == ranged.group(1) and int(ranged.group(2)) <= int(bit.group(1)) <= int(ranged.group(3)):
                return True
        elif fnmatch.fnmatchcase(bus, pattern) or fnmatch.fnmatchcase(pin_name, pattern):
            return True
    return False


def placed_box(master, x, y, orient):
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(master, orient):
    """The edge of the placed macro that holds its signal pins, or None."""
    width, height = master["size"]
    sides = set()
    for x1, y1, x2, y2 in master["pins"]:
        if x1 <= 0.05:
            sides.add("west")
        elif x2 >= width - 0.05:
            sides.add("east")
        elif y1 <= 0.05:
            sides.add("south")
        elif y2 >= height - 0.05:
            sides.add("north")
    if len(sides) != 1:
        return None
    side = sides.pop()
    flip = {"N": {}, "FN": {"west": "east", "east": "west"},
            "FS": {"north": "south", "south": "north"},
            "S": {"west": "east", "east": "west", "north": "south", "south": "north"}}
    return flip.get(orient, {}).get(side, side)


def gap_in_front(box, side, others, die):
    """Distance from a macro's pin edge to the next macro or to the die edge."""
    x1, y1, x2, y2 = box
    nearest_macro = None
    for o1, p1, o2, p2 in others:
        across = (p1 < y2 and p2 > y1) if side in ("west", "east") else (o1 < x2 and o2 > x1)
        if not across:
            continue
        gap = {"west": x1 - o2, "east": o1 - x2, "south": y1 - p2, "north": p1 - y2}[side]
        if gap >= -1e-6 and (nearest_macro is None or gap < nearest_macro):
            nearest_macro = gap
    to_die = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}[side]
    return nearest_macro, to_die


def clock_roots(design):
    """The clock port behind each flop's CLK pin, through buffers, inverters and clock gates."""
    net_of = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN" or pin in ("Y", "GCLK"):
                drivers[net] = (inst, pin)
    roots = {}
    for name, master, *_ in design["components"]:
        if not master.startswith(("DFF", "SDF")):
            continue
        net = net_of.get((name, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            inst, pin = driver
            if inst == "PIN":
                roots[name] = pin
                break
            net = net_of.get((inst, "A" if pin == "Y" else "CLK"))
    return roots


def trace_chains(design, masters):
    """Follow SI from each scan_in port: chains, faults, long stitches, flops per segment."""
    place = {n: (x, y) for n, m, x, y, o in design["components"]}
    kind = {n: m for n, m, *_ in design["components"]}
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    chains = 0
    faults = []
    long_stitches = []
    lengths = []
    for port in sorted(p for p in design["pins"] if p.startswith("scan_in[")):
        net = net_of.get(("PIN", port))
        length = 0
        last = None
        while net is not None:
            # the next chain member, through any buffers that repair put on the way
            loads = []
            ends = []
            frontier = [net]
            seen = set()
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for i, p in design["nets"][current]:
                    if i == "PIN":
                        if p.startswith("scan_out"):
                            ends.append(p)
                    elif kind[i].startswith(("BUF", "HB", "INV")) and p == "A":
                        frontier.append(net_of.get((i, "Y")))
                    elif (p == "SI" and kind[i].startswith("SDFH")) or (p == "D" and kind[i].startswith("DLL")) \
                            or (masters[kind[i]]["block"] and p.startswith("scan_in")):
                        loads.append((i, p))
                frontier = [f for f in frontier if f is not None]
            if ends and not loads:
                chains += 1
                break
            if len(loads) + len(ends) != 1:
                faults.append(f"{port} forks or stops after {length} flops")
                break
            inst, pin = loads[0]
            if masters[kind[inst]]["block"]:
                net = net_of.get((inst, pin.replace("scan_in", "scan_out")))
                last = None
                continue
            if kind[inst].startswith("DLL"):
                net = net_of.get((inst, "Q"))
                last = None
                continue
            if last is not None:
                distance = abs(place[inst][0] - place[last][0]) + abs(place[inst][1] - place[last][1])
                if distance > STITCH:
                    long_stitches.append(f"{last} to {inst}, {distance:.0f} um")
            length += 1
            last = inst
            net = net_of.get((inst, "QN"))
        lengths.append(length)
    return chains, faults, long_stitches, lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["wfst_lane", "wfst_cluster"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of the cells and macros")
    parser.add_argument("--floorplan-def", help="the level's floorplan DEF, by default 2_floorplan.def beside def_file")
    parser.add_argument("--no-pending", action="store_true", help="ignore signoff/pending, for a check on a bad input")
    args = parser.parse_args()

    results = []
    pending = set() if args.no_pending else read_pending(args.level)

    # A miss listed in signoff/pending stays open and is printed, and a
    # listed check that passes fails, so that its row is removed.
    def check(name, ok, detail):
        key = f"floorplan/{args.level}/{name.replace(' ', '_')}"
        listed = key in pending
        pending.discard(key)
        if listed and not ok:
            print(f"OPEN {name}: {detail} (listed in signoff/pending)")
            results.append(True)
        elif listed:
            print(f"FAIL {name}: passes, but signoff/pending still lists {key}")
            results.append(False)
        else:
            print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
            results.append(ok)

    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.level)
    limits = tomllib.load(open(f"signoff/{args.level}.limits.toml", "rb"))
    die = design["die"]

    unknown = sorted({m for _, m, *_ in design["components"] if m not in masters})
    check("views", not unknown, f"{len(unknown)} masters without a LEF" + (f", such as {unknown[0]}" if unknown else ""))
    if unknown:
        return finish(results)

    macros = [(n, m, x, y, o) for n, m, x, y, o in design["components"] if masters[m]["block"]]
    boxes = {n: placed_box(masters[m], x, y, o) for n, m, x, y, o in macros}
    middle = (die[0] + die[2]) / 2

    # utilization of a lane, against its core
    if args.level == "wfst_lane":
        check("utilization setting", abs(float(settings.get("utilization", 0)) - UTILIZATION) < 1e-6,
              f"floorplan sizes the lane at {settings.get('utilization')}, target {UTILIZATION}")
        margin = float(settings.get("core_margin", 0))
        core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
        used = sum(masters[m]["size"][0] * masters[m]["size"][1] for _, m, *_ in design["components"]
                   if not m.startswith(("FILLER", "DECAP")))
        low, high = UTILIZATION_PLACED
        check("utilization placed", low <= used / core <= high,
              f"{100 * used / core:.1f}% of the core, allowed {100 * low:.0f} to {100 * high:.0f}%")

        # The floorplan counts the scan flops before the swap and rounds the
        # core side up to two rows, so it may land just under the target.
        floorplan_def = args.floorplan_def or os.path.join(os.path.dirname(args.def_file), "2_floorplan.def")
        try:
            sized = floorplan_utilization(floorplan_def, masters, margin)
            check("utilization floorplan",
                  UTILIZATION - UTILIZATION_ROUNDING <= sized <= UTILIZATION + 1e-6,
                  f"{100 * sized:.2f}% of the core in {floorplan_def}, target {100 * UTILIZATION:.0f}%"
                  f" less at most {100 * UTILIZATION_ROUNDING:.1f}% for rounding")
        except (OSError, KeyError, TypeError) as error:
            check("utilization floorplan", False, f"cannot read {floorplan_def}: {error}")

    # halos: no cell within the halo of a macro
    halo = float(settings.get("macro_halo", 0))
    check("halo setting", halo >= 1.0, f"macro halo {halo} um")
    intruders = []
    for name, master, x, y, orient in design["components"]:
        if masters[master]["block"]:
            continue
        cx1, cy1, cx2, cy2 = placed_box(masters[master], x, y, orient)
        for macro, (x1, y1, x2, y2) in boxes.items():
            if cx1 < x2 + halo - 1e-6 and cx2 > x1 - halo + 1e-6 and cy1 < y2 + halo - 1e-6 and cy2 > y1 - halo + 1e-6:
                intruders.append((name, macro))
                break
    check("keep-outs", not intruders, f"{len(intruders)} cells inside a macro's halo"
          + (f", such as {intruders[0][0]} at {intruders[0][1]}" if intruders else ""))

    # macro orientation and what each pin edge faces
    wrong = []
    blocked = []
    for name, master, x, y, orient in macros:
        box = boxes[name]
        side = pin_edge(masters[master], orient)
        if args.level == "wfst_lane":
            want = "east" if (box[0] + box[2]) / 2 < middle else "west"
            want_orient = "FN" if want == "east" else "N"
        else:
            want, want_orient = "south", "N"
        if orient != want_orient or side != want:
            wrong.append(f"{name} {orient} (pins {side})")
        others = [b for n, b in boxes.items() if n != name]
        to_macro, to_die = gap_in_front(box, side or want, others, die)
        if to_macro is not None and not (ESCAPE_CHANNEL[0] <= to_macro):
            blocked.append(f"{name}: {to_macro:.2f} um to the next macro")
        elif to_macro is None and to_die < LOGIC_IN_FRONT:
            blocked.append(f"{name}: {to_die:.2f} um to the die edge")
    check("macro orientation", not wrong, f"{len(macros)} macros, {len(wrong)} turned away from the logic"
          + (f": {', '.join(wrong[:3])}" if wrong else ""))
    check("pin edges", not blocked, f"{len(blocked)} pin edges face neither logic nor an escape channel"
          + (f": {'; '.join(blocked[:3])}" if blocked else ""))
    channel = float(settings.get("escape_channel", ESCAPE_CHANNEL[0])) if args.level == "wfst_lane" else None
    if channel is not None:
        check("escape channel setting", ESCAPE_CHANNEL[0] <= channel <= ESCAPE_CHANNEL[1],
              f"{channel} um, target {ESCAPE_CHANNEL[0]} to {ESCAPE_CHANNEL[1]} um")

    # outline and channels of the top
    if args.level == "wfst_cluster":
        width, height = die[2] - die[0], die[3] - die[1]
        ratio = max(width, height) / min(width, height)
        low, high = ASPECT_RATIO
        check("aspect ratio", low <= ratio <= high,
              f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1, allowed {low} to {high}")
        channels = lane_channels(list(boxes.items()))
        wide = [(gap, text) for gap, text in channels if gap > CHANNEL_MAX + 1e-6]
        widest = max(channels, default=None)
        check("channel widths", bool(channels) and not wide,
              f"{len(channels)} channels between lanes" + (f", widest {widest[0]:.3f} um ({widest[1]})" if widest else "")
              + f", at most {CHANNEL_MAX:.0f} um" + (f"; {len(wide)} wider" if wide else ""))

    # pin sides and order, from the order file
    order = []
    for line in open(f"flow/pins/{args.level}.order"):
        words = line.split("#")[0].split()
        if not words or words[0] == "span":
            continue
        place = words[1] if words[1] == "centre" or re.fullmatch(r"[0-9.]+-[0-9.]+", words[1]) else "open"
        patterns = words[1:] if place == "open" else words[2:]
        order.append((words[0], place, patterns))
    signal_pins = {n: p for n, p in design["pins"].items() if not p["supply"]}
    edges = {}
    misplaced = []
    for pin_name, pin in signal_pins.items():
        for edge, place, patterns in order:
            if matches(pin_name, patterns):
                edges[pin_name] = (edge, place)
                break
        x, y = pin["at"]
        actual = ("south" if y <= die[1] + PIN_DEPTH else "north" if y >= die[3] - PIN_DEPTH
                  else "west" if x <= die[0] + PIN_DEPTH else "east" if x >= die[2] - PIN_DEPTH else "inside")
        listed = edges.get(pin_name, (None, None))
        along = x if actual in ("south", "north") else y
        length = die[2] - die[0] if actual in ("south", "north") else die[3] - die[1]
        if listed[0] != actual:
            misplaced.append(f"{pin_name} on {actual}, listed {listed[0]}")
        elif listed[1] not in ("open", "centre"):
            low, high = (float(v) * length for v in listed[1].split("-"))
            if not low <= along <= high:
                misplaced.append(f"{pin_name} at {along:.1f} um, outside {listed[1]} of the edge")
    check("pin sides", not misplaced, f"{len(signal_pins)} pins, {len(misplaced)} off their edge or stretch"
          + (f": {'; '.join(misplaced[:3])}" if misplaced else ""))
    out_of_order = 0
    for kind in ("open", "centre"):
        last = None
        for edge, place, patterns in order:
            if edge != "south" or place != kind:
                continue
            group = [n for n in signal_pins if edges.get(n) == (edge, place) and matches(n, patterns)]
            if not group:
                continue
            low = min(signal_pins[n]["at"][0] for n in group)
            high = max(signal_pins[n]["at"][0] for n in group)
            if last is not None and low < last:
                out_of_order += 1
            last = high
    check("south pin order", out_of_order == 0, f"{out_of_order} groups out of the order file's sequence")

    # routing and supply layers
    top_layer = limits["routing"]["top_layer"]
    signal_layers = settings.get("signal_layers", "")
    check("signal layers", signal_layers.endswith("-" + top_layer),
          f"flow routes signals on {signal_layers}, the limit is {top_layer}")
    level_of = lambda layer: int(layer[1:]) if layer.startswith("M") else 99
    high_pins = [n for n, p in signal_pins.items() if level_of(p["layer"]) > level_of(top_layer)]
    check("pin layers", not high_pins, f"{len(high_pins)} signal pins above {top_layer}")
    supply = limits["routing"]["top_supply_layer"]
    check("supply pins", design["supply_layers"] == {supply},
          f"supply pins on {', '.join(sorted(design['supply_layers'])) or 'no layer'}, the limit is {supply}")

    # scan: every plain rising-edge flop swapped, but for those the flow keeps out
    level_file = open(f"flow/{args.level}/level.tcl").read()
    exclude = re.findall(r"\S+", re.search(r"set scan_exclude \{([^}]*)\}", level_file).group(1))
    scan_clocks = re.findall(r"\S+", re.search(r"set scan_clocks \{([^}]*)\}", level_file).group(1))
    roots = clock_roots(design)
    plain = [n for n, m, *_ in design["components"]
             if m.startswith("DFFHQN") and roots.get(n) in scan_clocks
             and not any(fnmatch.fnmatchcase(n.replace("\\", ""), p) for p in exclude)]
    scan = [n for n, m, *_ in design["components"] if m.startswith("SDFH")]
    check("scan flops", not plain and bool(scan), f"{len(scan)} scan flops, {len(plain)} plain flops left"
          + (f", such as {plain[0]}" if plain else ""))
    # threshold mix of the standard cells, taps, fillers and decaps aside
    cells = [m for _, m, *_ in design["components"] if not masters[m]["block"] and not m.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    check("SLVT share", slvt <= SLVT_SHARE * len(cells),
          f"{slvt} of {len(cells)} cells ({100 * slvt / max(len(cells), 1):.1f}%), at most {100 * SLVT_SHARE:.0f}%")

    # hold buffers, by the names that hold repair gives the cells it inserts
    area = lambda m: masters[m]["size"][0] * masters[m]["size"][1]
    counted = [(n, m) for n, m, *_ in design["components"]
               if not masters[m]["block"] and not m.startswith(("TAPCELL", "FILLER", "DECAP"))]
    cell_area = sum(area(m) for _, m in counted)
    hold = [m for n, m in counted if HOLD_BUFFER.match(n.replace("\\", "").split("/")[-1])]
    hold_area = sum(area(m) for m in hold)
    # Hold repair follows the clock tree, so a layout without one has nothing
    # to judge here; its row, if any, waits for the routed level.
    if not any(n.replace("\\", "").startswith("clkbuf_") for n, _ in counted):
        key = f"floorplan/{args.level}/hold_buffers"
        pending.discard(key)
        print(f"SKIP hold buffers: no clock tree in this layout, and hold repair follows the tree"
              + (f"; {key} waits for the routed level" if key in read_pending(args.level) and not args.no_pending else ""))
    else:
        check("hold buffers", cell_area > 0 and hold_area < HOLD_SHARE * cell_area,
              f"{len(hold)} hold buffers, {hold_area:.1f} of {cell_area:.1f} um2 of cells"
              f" ({100 * hold_area / max(cell_area, 1e-9):.2f}%), under {100 * HOLD_SHARE:.0f}%")

    # scan chains, traced from each scan_in port
    chains, faults, long_stitches, lengths = trace_chains(design, masters)
    check("scan chains", chains == CHAINS[args.level] and not faults,
          f"{chains} chains traced, {CHAINS[args.level]} wanted" + (f"; {faults[0]}" if faults else ""))
    covered = sum(lengths)
    check("scan coverage", covered == len(scan), f"{covered} of {len(scan)} scan flops on a chain")
    if lengths:
        spread = max(lengths) - min(lengths)
        check("chain balance", spread <= CHAIN_SPREAD * min(lengths) or spread <= 2,
              f"segments of {min(lengths)} to {max(lengths)} flops")
    check("stitch length", not long_stitches, f"{len(long_stitches)} stitches over {STITCH:.0f} um away from a lockup latch"
          + (f", such as {long_stitches[0]}" if long_stitches else ""))

    for key in sorted(pending):
        print(f"FAIL pending: signoff/pending lists {key}, which names no check")
        results.append(False)

    return finish(results)


def floorplan_utilization(path, masters, margin):
    """Macros and cells over the core of a floorplan, each plain flop counted as its scan twin."""
    # The cells of a floorplan are not placed yet, so every component counts.
    dbu = die = None
    components = []
    section = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(w) for w in re.findall(r"-?\d+", line)]
        elif words[0] == "COMPONENTS":
            section = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif section and words[0] == "-":
            components.append(words[2])
    die = [v / dbu for v in die]
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    used = 0.0
    for master in components:
        twin = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        scan = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}" if twin else master
        if master not in masters or scan not in masters:
            raise KeyError(f"{master} or its scan twin has no LEF")
        used += masters[scan]["size"][0] * masters[master]["size"][1]
    return used / core


def lane_channels(boxes):
    """The gap from each lane to its next neighbour east in its row and north in its column."""
    channels = []
    for name, (x1, y1, x2, y2) in boxes:
        east = [(o1 - x2, other) for other, (o1, p1, o2, p2) in boxes
                if other != name and p1 < y2 and p2 > y1 and o1 >= x2 - 1e-6]
        north = [(p1 - y2, other) for other, (o1, p1, o2, p2) in boxes
                 if other != name and o1 < x2 and o2 > x1 and p1 >= y2 - 1e-6]
        for found in (east, north):
            if found:
                gap, other = min(found)
                channels.append((gap, f"{name} to {other}".replace("\\", "")))
    return channels


def read_pending(level):
    keys = set()
    try:
        lines = open("signoff/pending").read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        words = line.split()
        if words and words[0].startswith(f"floorplan/{level}/"):
            keys.add(words[0])
    return keys


def finish(results):
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
