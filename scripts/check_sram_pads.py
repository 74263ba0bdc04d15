#!/usr/bin/env python3
"""Hold every M4 pad of the lane's supply vias to the SRAM supply rail that it lands on.

The lane's grid joins the SRAMs' M4 supply rails to its M5 straps by vias
whose M4 pad is as tall as a rail (0.096 um). Drawn alone such a pad breaks
M4.W.3 of the DRC deck (a width that is an even multiple of the minimum),
and merged with the rail it does not. The kit's SRAMs have no layout, so
their rails exist only as LEF pins. The sign-off DRC of the lane takes the
SRAMs as their LEF pins; that of the cluster, which holds the lane's GDS,
reads them as empty cells and marks every pad. This check stands in there:
it reads the lane's routed DEF and the SRAMs' LEF files and passes when every
pad of an M4 via of the supply nets over an SRAM lies inside an M4 supply pin
of that SRAM, on the same net; a pad only partly on a rail, or on no rail,
fails. Pads that lie over no SRAM belong to the standard cells' via stacks
from M2 to M5, are one cut tall, and are counted and left to the deck, which
judges them at both levels.

usage: check_sram_pads.py LANE.def MACRO.lef ...
"""
import re
import sys


def read_lef(path):
    """Size and M4 supply pin rectangles of each macro of a LEF file, in um."""
    macros = {}
    name = pin = layer = None
    supply = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"size": None, "rails": []}
        elif name and words[0] == "SIZE":
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin, supply, layer = words[1], False, None
        elif pin and words[0] == "USE":
            supply = words[1] in ("POWER", "GROUND")
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and supply and layer == "M4" and words[0] == "RECT":
            x1, y1, x2, y2 = map(float, words[1:5])
            macros[name]["rails"].append((pin, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
    return macros


def place(rect, origin, orient, size):
    """A rectangle of a macro in the design's coordinates, for the orientations N, FN, S and FS."""
    x1, y1, x2, y2 = rect
    w, h = size
    ox, oy = origin
    if orient == "N":
        xs, ys = (x1, x2), (y1, y2)
    elif orient == "FN":
        xs, ys = (w - x2, w - x1), (y1, y2)
    elif orient == "S":
        xs, ys = (w - x2, w - x1), (h - y2, h - y1)
    elif orient == "FS":
        xs, ys = (x1, x2), (h - y2, h - y1)
    else:
        raise ValueError(f"orientation {orient} is not handled")
    return (ox + xs[0], oy + ys[0], ox + xs[1], oy + ys[1])


def read_def(path, macros):
    """Placed SRAM rails, and the M4 pads of the supply vias with their nets."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    # M4 pad of each via whose bottom layer is M4, as half width and half height
    pads = {}
    vias = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if not vias:
        raise ValueError("no VIAS section")
    for entry in vias.group(1).split(";"):
        words = entry.split()
        if not words or "LAYERS" not in words:
            continue
        name = words[1]
        layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        if layers[0] != "M4":
            continue
        if "CUTSIZE" not in words:
            raise ValueError(f"via {name} is not a generated via, and its pad is not read")
        cut_x, cut_y = (float(v) for v in words[words.index("CUTSIZE") + 1:words.index("CUTSIZE") + 3])
        space_x, space_y = (float(v) for v in words[words.index("CUTSPACING") + 1:words.index("CUTSPACING") + 3])
        enc_x, enc_y = (float(v) for v in words[words.index("ENCLOSURE") + 1:words.index("ENCLOSURE") + 3])
        rows, cols = (1, 1)
        if "ROWCOL" in words:
            rows, cols = (int(v) for v in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
        width = cols * cut_x + (cols - 1) * space_x + 2 * enc_x
        height = rows * cut_y + (rows - 1) * space_y + 2 * enc_y
        pads[name] = (width / 2 / units, height / 2 / units)
    # placed SRAMs
    placed = []
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
        inst, master, x, y, orient = match.groups()
        if master in macros:
            origin = (int(x) / units, int(y) / units)
            size = macros[master]["size"]
            box = place((0, 0, size[0], size[1]), origin, orient, size)
            rails = [(pin, place(r, origin, orient, size)) for pin, r in macros[master]["rails"]]
            placed.append((inst.replace("\\", ""), box, rails))
    # via pads of the special nets
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not special:
        raise ValueError("no SPECIALNETS section")
    found = []
    for net_text in special.group(1).split("\n    - ")[1:]:
        net = net_text.split()[0]
        for segment in re.split(r"\+ ROUTED|\bNEW\b", net_text)[1:]:
            x = y = None
            for token in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z_][\w.]*)", segment):
                if token.group(1) is not None:
                    if token.group(1) != "*":
                        x = float(token.group(1)) / units
                    if token.group(2) != "*":
                        y = float(token.group(2)) / units
                elif token.group(3) in pads and x is not None:
                    hw, hh = pads[token.group(3)]
                    found.append((net, token.group(3), (x - hw, y - hh, x + hw, y + hh)))
    return placed, found


def inside(a, b, slack=1e-6):
    return a[0] >= b[0] - slack and a[1] >= b[1] - slack and a[2] <= b[2] + slack and a[3] <= b[3] + slack


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    macros = {}
    for lef in sys.argv[2:]:
        macros.update(read_lef(lef))
    try:
        placed, found = read_def(sys.argv[1], macros)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL sram pads: {sys.argv[1]} cannot be read: {error}")
        return 1
    faults = []
    on_rails = 0
    elsewhere = 0
    for net, via, pad in found:
        cx, cy = (pad[0] + pad[2]) / 2, (pad[1] + pad[3]) / 2
        under = [p for p in placed if p[1][0] <= cx <= p[1][2] and p[1][1] <= cy <= p[1][3]]
        if not under:
            elsewhere += 1
            continue
        inst, _, rails = under[0]
        if any(pin == net and inside(pad, rail) for pin, rail in rails):
            on_rails += 1
        else:
            faults.append(f"{via} of {net} at ({cx:.3f}, {cy:.3f}) is not inside a {net} rail of {inst}")
    if not found or elsewhere == len(found):
        faults.append("no M4 pad of a supply via lies over an SRAM")
    if not placed:
        faults.append("no SRAM of the LEF files is placed")
    status = "PASS" if not faults else "FAIL"
    print(f"{status} sram pads: {on_rails} of {len(found) - elsewhere} M4 pads of supply vias over {len(placed)} SRAMs"
          f" inside an M4 rail of their net" + (f"; {len(faults)} not, such as {faults[0]}" if faults else "")
          + f"; {elsewhere} pads of the cells' via stacks over no SRAM, left to the deck")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
