#!/usr/bin/env python3
"""Fit the flow's wire resistance and capacitance to a routed layout's extraction.

usage: fit_rc.py DEF SPEF OUT_TCL

DEF is a routed level (final.def), SPEF its extraction at the typical corner (capacitance unit 1 pF).
Per-layer values come from a least-squares fit of each net's extracted capacitance and resistance on its
routed length per layer, with the cuts at the technology's resistance. The placement values add the
detour of routing over the half-perimeter of two- and three-pin nets and the cuts per micron.
"""

import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
# Cut resistance (ohm) of the technology LEF, which sign-off's extraction also uses
CUTS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}
MIN_NETS = 2000


def read_def(path):
    units = None
    positions = {}
    pins = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("PINS "):
                section = "pins"
                pin_name = None
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                match = re.search(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                # Macros are left out, since their pins lie far from their origin
                if match and not match.group(2).startswith("RM_"):
                    positions[match.group(1)] = (int(match.group(3)), int(match.group(4)))
            elif section == "pins":
                if text.startswith("- "):
                    pin_name = text.split()[1]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match and pin_name:
                    pins[pin_name] = (int(match.group(1)), int(match.group(2)))
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1]
                    current = {"terms": [], "length": dict.fromkeys(LAYERS, 0), "cuts": {}, "clock": False}
                    nets[name] = current
                    text = text[len(name) + 2:]
                if current is None:
                    continue
                for inst, _ in re.findall(r"\( (\S+) (\S+) \)", text):
                    if not re.fullmatch(r"-?\d+|\*", inst):
                        current["terms"].append(inst)
                if "+ USE CLOCK" in text:
                    current["clock"] = True
                match = re.search(r"(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?(?: (\w+))?", text)
                if match:
                    layer, x1, y1, x2, y2, via = match.groups()
                    if x2 is not None and layer in current["length"]:
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        current["length"][layer] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
                    if via and via != "RECT":
                        cut = re.match(r"(TopVia1|TopVia2|Via\d)", via)
                        if cut:
                            current["cuts"][cut.group(1)] = current["cuts"].get(cut.group(1), 0) + 1
                if text.endswith(";"):
                    current = None
    if units is None:
        sys.exit("fit_rc: no UNITS DISTANCE in the DEF")
    return units, positions, pins, nets


def read_spef(path):
    names = {}
    capacitance = {}
    resistance = {}
    unit = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("*C_UNIT"):
                unit = float(text.split()[1])
            elif text.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and text.startswith("*") and not text.startswith("*D_NET") and " " in text and text[1].isdigit():
                key, value = text.split(" ", 1)
                names[key] = value.replace("\\", "")
            elif text.startswith("*D_NET"):
                section = "net"
                parts = text.split()
                net = names.get(parts[1], parts[1])
                capacitance[net] = float(parts[2])
                resistance[net] = 0.0
            elif text.startswith("*RES"):
                section = "res"
            elif text.startswith("*END"):
                section = None
            elif section == "res" and text:
                resistance[net] += float(text.split()[3])
            elif text.startswith("*CAP") or text.startswith("*CONN"):
                section = "net"
    if unit != 1.0:
        sys.exit(f"fit_rc: the SPEF's capacitance unit is {unit} pF, expected the typical corner's 1")
    return capacitance, resistance


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    units, positions, pins, nets = read_def(sys.argv[1])
    capacitance, resistance = read_spef(sys.argv[2])

    rows = []
    for name, net in nets.items():
        plain = name.replace("\\", "")
        if plain not in capacitance or name in ("VDD", "VSS"):
            continue
        lengths = [net["length"][layer] / units for layer in LAYERS]
        if sum(lengths) < 5.0:
            continue
        cut_ohms = sum(CUTS[cut] * count for cut, count in net["cuts"].items())
        points = [positions[t] for t in net["terms"] if t in positions]
        hpwl = None
        if 2 <= len(net["terms"]) <= 3 and len(points) == len(net["terms"]):
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / units
        rows.append((net["clock"], lengths, sum(net["cuts"].values()), cut_ohms,
                     capacitance[plain], resistance[plain], hpwl))
    if len(rows) < MIN_NETS:
        sys.exit(f"fit_rc: only {len(rows)} routed nets matched the SPEF")

    signal = [r for r in rows if not r[0]]
    lengths = np.array([r[1] for r in signal])
    cap = np.array([r[4] for r in signal])
    res = np.array([r[5] - r[3] for r in signal])
    cap_per_um, *_ = np.linalg.lstsq(lengths, cap, rcond=None)
    res_per_um, *_ = np.linalg.lstsq(lengths, res, rcond=None)
    if (cap_per_um <= 0).any() or (res_per_um <= 0).any():
        sys.exit(f"fit_rc: a layer fitted to a value not above zero: C {cap_per_um} R {res_per_um}")
    cap_error = np.abs(lengths @ cap_per_um - cap).sum() / cap.sum()

    def placement_values(subset):
        layer_length = np.array([r[1] for r in subset]).sum(axis=0)
        total = layer_length.sum()
        mix = layer_length / total
        cuts_per_um = sum(r[2] for r in subset) / total
        cut_ohms_per_um = sum(r[3] for r in subset) / total
        short = [r for r in subset if r[6] and r[6] > 5.0]
        detour = sum(sum(r[1]) for r in short) / sum(r[6] for r in short)
        cap_value = detour * float(mix @ cap_per_um)
        res_value = detour * (float(mix @ res_per_um) + cut_ohms_per_um)
        return mix, cuts_per_um, detour, cap_value, res_value, len(short)

    fits = {"signal": placement_values(signal), "clock": placement_values([r for r in rows if r[0]])}

    with open(sys.argv[3], "w") as out:
        out.write("# Generated by scripts/fit_rc.py from a routed layout and its extraction; do not edit.\n")
        out.write(f"# {len(signal)} signal nets, capacitance fit within {100 * cap_error:.1f}% of the total\n")
        for kind, (mix, cuts_per_um, detour, cap_value, res_value, count) in fits.items():
            share = " ".join(f"{layer} {100 * m:.0f}%" for layer, m in zip(LAYERS, mix))
            out.write(f"# {kind}: {share}, {cuts_per_um:.3f} cuts/um, detour {detour:.3f} over {count} nets\n")
        out.write("\n# Per-layer resistance (kohm/um) and capacitance (pF/um), typical corner\n")
        out.write("set rc_fit_layers {\n")
        for layer, r_value, c_value in zip(LAYERS, res_per_um, cap_per_um):
            out.write(f"  {layer} {r_value / 1000:.5e} {c_value:.5e}\n")
        out.write("}\n")
        out.write("set rc_fit_cuts {\n")
        for cut, ohms in CUTS.items():
            out.write(f"  {cut} {ohms / 1000:.5e}\n")
        out.write("}\n")
        out.write("\n# Placement estimate per micron of Steiner length, typical corner\n")
        for kind, (_, _, _, cap_value, res_value, _) in fits.items():
            out.write(f"set rc_fit_{kind} {{{res_value / 1000:.5e} {cap_value:.5e}}}\n")
    print(open(sys.argv[3]).read())


if __name__ == "__main__":
    main()
