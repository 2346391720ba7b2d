#!/usr/bin/env python3
"""Downsizes that keep every wire: each cell of a routed DEF and each smaller
drive of its family whose pins still hold the wires that reach them.

A signal wire of this layout reaches a cell's pin on li1 only by a via from
met1 (the DEF has no li1 segments). Where every such via's li1 square lies
inside one of the smaller master's rectangles of the same pin, and that
master draws nothing on met1 but its supply rails, the swap leaves the
wire connected and its shapes where they were, so the ECO's routing steps
need not route the cell's nets again. A net with no wire at all is routed
again anyway and counts as kept; cells without signal pins (fill, decap)
are left out. DEF escapes are taken off the cells' names. Writes one line "cell master" for each
such swap, for flow/acq_top_eco1/recover.tcl.

Usage: landings.py LAYOUT.def CELLS.lef OUT.txt
"""
import re
import sys

SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}
# li1 square of the L1M1 vias (technology LEF: RECT -0.085 -0.085 0.085 0.085), in DEF units of 1 nm
VIA_HALF = 85


def read_lef(path):
    """li1 rectangles of each master's pins, sizes, and masters with other met1 shapes."""
    pins, sizes, met1_masters = {}, {}, set()
    master = pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                pins[master] = {}
            elif master is None:
                continue
            elif words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[master][pin] = []
            elif words[0] == "OBS":
                pin = "OBS"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer == "met1" and pin not in SUPPLY_PINS:
                    met1_masters.add(master)
                if layer == "li1" and pin not in (None, "OBS"):
                    pins[master][pin].append(tuple(round(float(v) * 1000) for v in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return pins, sizes, met1_masters


def read_def(path):
    """Components (master, x, y, orientation) and each net's pins and via points on li1."""
    components, nets = {}, {}
    section = None
    text = []
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("END COMPONENTS"):
                section = None
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END NETS"):
                break
            if section == "components" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match:
                    components[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
            elif section == "nets":
                text.append(stripped)
                if stripped.endswith(";"):
                    whole = " ".join(text)
                    text = []
                    name = whole.split()[1]
                    start = whole.find("+ ROUTED")
                    head = whole if start < 0 else whole[:start]
                    vias = [(int(x), int(y)) for x, y in re.findall(r"li1 \( (\d+) (\d+) \) L1M1_\w+", whole)]
                    nets[name] = (re.findall(r"\( (\S+) (\S+) \)", head), vias, start >= 0)
    if not components or not nets:
        raise SystemExit(f"{path}: no components or nets read")
    return components, nets


def placed_rects(rects, size, x, y, orient):
    width, height = (round(v * 1000) for v in size)
    placed = []
    for x1, y1, x2, y2 in rects:
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        else:
            raise SystemExit(f"orientation {orient} not handled")
        placed.append((x + box[0], y + box[1], x + box[2], y + box[3]))
    return placed


def main():
    def_path, lef_path, out_path = sys.argv[1:4]
    pins, sizes, met1_masters = read_lef(lef_path)
    components, nets = read_def(def_path)
    families = {}
    for master in pins:
        match = re.match(r"(.*)_(\d+)$", master)
        if match:
            families.setdefault(match[1], []).append((int(match[2]), master))
    cell_pins = {}
    for net, (net_pins, vias, routed) in nets.items():
        for inst, pin in net_pins:
            if inst != "PIN":
                cell_pins.setdefault(inst, []).append((pin, net))
    kept = []
    for inst, (master, x, y, orient) in components.items():
        match = re.match(r"(.*)_(\d+)$", master)
        if not match or master not in sizes:
            continue
        for drive, other in sorted(families.get(match[1], [])):
            if drive >= int(match[2]) or other in met1_masters or set(pins[other]) != set(pins[master]):
                continue
            whole = True
            signal_pins = 0
            for pin, net in cell_pins.get(inst, []):
                if pin in SUPPLY_PINS:
                    continue
                signal_pins += 1
                net_pins, vias, routed = nets[net]
                if not routed:
                    continue
                old = placed_rects(pins[master][pin], sizes[master], x, y, orient)
                new = placed_rects(pins[other][pin], sizes[other], x, y, orient)
                landing = [(vx, vy) for vx, vy in vias
                           if any(vx + VIA_HALF >= a and vx - VIA_HALF <= c and vy + VIA_HALF >= b and vy - VIA_HALF <= d
                                  for a, b, c, d in old)]
                if not landing or not all(
                        any(vx - VIA_HALF >= a and vx + VIA_HALF <= c and vy - VIA_HALF >= b and vy + VIA_HALF <= d
                            for a, b, c, d in new) for vx, vy in landing):
                    whole = False
                    break
            if whole and signal_pins:
                kept.append(f"{inst.replace(chr(92), '')} {other}")
    with open(out_path, "w") as out:
        out.write("\n".join(kept) + ("\n" if kept else ""))
    print(f"landings: {len(kept)} downsizes keep every wire, of {len(components)} components")


if __name__ == "__main__":
    main()
