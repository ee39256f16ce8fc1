"""Timed netlists for Icarus: OpenSTA's SDF applied as instance parameters of the cell models."""

# Icarus's $sdf_annotate looks up every SDF cell and pin by a linear search of its scope, and the
# partition's flat scope holds 60,000 cells, so it would take hours on this block. The same delays go
# in as parameters instead: P_<input>_<output>_R and _F for each path of a cell, W_<pin>_R and _F for
# the wire into a pin of a sequential cell.

import re
import sys
from collections import defaultdict

PATH = re.compile(r"^(\s*)\((posedge |negedge )?(\w+)\s*(=>|\*>)\s*\((\w+)\s*:\s*([^)]*)\)\)\s*=\s*\([^)]*\);")
CHECK = re.compile(r"^\s*\$(setuphold|recrem|width|setup|hold|recovery|removal|period)\b")
TRIPLE = r"\(([-\d.]*)::([-\d.]*)\)"
IOPATH = re.compile(r"^\s*\(IOPATH (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)")
WIRE = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)")
BIT = re.compile(r"\[\d+\]$")

# Cell types with delayed inputs and with paths, from the models
SEQUENTIAL = {}
TIMED = {}


# Models
def models(sources, target):
    with open(target, "w") as out:
        for source in sources:
            with open(source) as file:
                text = file.read()
            for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
                out.write("`timescale 1ns/1ps\n")
                out.write(timed_module(match.group(0)))
                out.write("\n\n")


def timed_module(body):
    paths = []
    delayed = {}
    kept = []
    in_specify = False
    for line in body.split("\n"):
        text = line.strip()
        if text == "specify":
            in_specify = True
        elif text == "endspecify":
            in_specify = False
        if in_specify:
            # Icarus refuses ifnone on an edge-sensitive path. Each one repeats a conditional path
            # of the same pins, which gets the same delay.
            if text == "ifnone":
                continue

            # Icarus runs no timing checks and makes their delayed inputs plain copies, so the copies
            # carry the wire delay into the pin instead.
            if CHECK.match(line):
                for name in re.findall(r"\b(?:delayed_\w+|\w+_DELAY)\b", line):
                    pin = name[len("delayed_"):] if name.startswith("delayed_") else name[: -len("_DELAY")]
                    delayed[name] = pin
                continue

            match = PATH.match(line)
            if match:
                indent, edge, source, arrow, output, data = match.groups()
                paths.append((source, output))
                line = (f"{indent}({edge or ''}{source} {arrow} ({output} : {data})) = "
                        f"(P_{source}_{output}_R, P_{source}_{output}_F);")
        kept.append(line)

    declarations = []
    for source, output in sorted(set(paths)):
        declarations.append(f"  parameter real P_{source}_{output}_R = 0.0;")
        declarations.append(f"  parameter real P_{source}_{output}_F = 0.0;")
    for pin in sorted(set(delayed.values())):
        declarations.append(f"  parameter real W_{pin}_R = 0.0;")
        declarations.append(f"  parameter real W_{pin}_F = 0.0;")
    for name, pin in sorted(delayed.items()):
        declarations.append(f"  assign #(W_{pin}_R, W_{pin}_F) {name} = {pin};")

    # Icarus warns at every change of a multi-bit path, so the SRAM's read delay goes on an
    # assignment after the core model instead.
    width = re.search(r"output\s+(\[[^]]+\])\s*A_DOUT\s*;", body)
    if width and ("A_CLK", "A_DOUT") in paths:
        declarations.append("  assign #(P_A_CLK_A_DOUT_R, P_A_CLK_A_DOUT_F) A_DOUT = A_DOUT_CORE;")
        kept = [line.replace(".A_DOUT(A_DOUT)", ".A_DOUT(A_DOUT_CORE)") for line in kept
                if not re.search(r"\*>\s*\(A_DOUT\b", line)]
        kept = [line + f"\n    wire {width.group(1)} A_DOUT_CORE;" if re.match(r"\s*output\s+\[[^]]+\]\s*A_DOUT\s*;", line)
                else line for line in kept]

    if not declarations:
        return "\n".join(kept)
    for index, line in enumerate(kept):
        if line.strip() == "specify":
            return "\n".join(kept[:index] + declarations + kept[index:])
    return "\n".join(kept)


# SDF of one level, as OpenSTA writes it
def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    # The pin follows the last unescaped '/'
    cuts = [match.start() for match in re.finditer(r"(?<!\\)/", path)]
    if not cuts:
        return "", plain(path)
    return plain(path[:cuts[-1]]), plain(path[cuts[-1] + 1:])


def pick(low, high, selection):
    value = high if selection == "max" else low
    return float(value) if value else None


def worst(first, second, selection):
    values = [value for value in (first, second) if value is not None]
    if not values:
        return None
    return max(values) if selection == "max" else min(values)


def read_sdf(path, selection):
    cells = {}
    wires = {}
    instance = None
    condition = False
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("(INSTANCE"):
                instance = plain(text[len("(INSTANCE"):-1].strip())
                cells.setdefault(instance, {})
                continue

            # OpenSTA's unconditional path stands for the conditional ones
            if text.startswith("(COND"):
                condition = True
                continue
            match = IOPATH.match(line)
            if match:
                if condition:
                    condition = False
                    continue
                source = BIT.sub("", match.group(1))
                output = BIT.sub("", match.group(2))
                rise = pick(match.group(3), match.group(4), selection)
                fall = pick(match.group(5), match.group(6), selection)
                known = cells[instance].get((source, output))
                if known:
                    rise = worst(rise, known[0], selection)
                    fall = worst(fall, known[1], selection)
                cells[instance][(source, output)] = (rise, fall)
                continue

            match = WIRE.match(line)
            if match:
                owner, pin = split_pin(match.group(2))
                wires[(owner, pin)] = (pick(match.group(3), match.group(4), selection) or 0.0,
                                       pick(match.group(5), match.group(6), selection) or 0.0)
    return cells, wires


def bus_wire(owned, pin, selection):
    # The worst bit of a bus pin stands for all of its bits
    values = [delay for bit, delay in owned.items() if BIT.sub("", bit) == pin]
    if not values:
        return (0.0, 0.0)
    choose = max if selection == "max" else min
    return (choose(value[0] for value in values), choose(value[1] for value in values))


# Netlist
# A wire into an output port of the level has no place to go and is left out.
def netlist(source, sdf_path, selection, target, abstract):
    cells, wires = read_sdf(sdf_path, selection)
    owned = defaultdict(dict)
    for (owner, pin), delay in wires.items():
        owned[owner][pin] = delay
    header = re.compile(r"^(\s*)(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+ |\w+ )\s*\(")
    partition = re.compile(r"^(\s*)" + re.escape(abstract) + r"\s+(\w+)\s*\(") if abstract else None
    counts = defaultdict(int)
    with open(source) as lines, open(target, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        pending = None
        for line in lines:
            if pending is None and partition and partition.match(line):
                pending = []
            if pending is not None:
                pending.append(line)
                if line.rstrip().endswith(");"):
                    out.write(partition_instance(pending, wires, counts))
                    pending = None
                continue

            match = header.match(line)
            if not match:
                out.write(line)
                continue
            indent, celltype, name = match.groups()
            instance = name.strip()[1:] if name.startswith("\\") else name.strip()
            paths = cells.get(instance)
            if paths is None:
                counts["cells without SDF" if TIMED.get(celltype) else "cells without arcs"] += 1
                out.write(line)
                continue
            counts["cells"] += 1

            # The kit's Liberty has no arc from A_BIST_CLK, and both clock pins are on one net here.
            if ("A_CLK", "A_DOUT") in paths:
                paths[("A_BIST_CLK", "A_DOUT")] = paths[("A_CLK", "A_DOUT")]

            # The SRAM's read delay starts after the delayed clock, which already has its wire.
            overrides = []
            for (pin_in, pin_out), (rise, fall) in sorted(paths.items()):
                wire = bus_wire(owned[instance], pin_in, selection) if pin_out != "A_DOUT" else (0.0, 0.0)
                rise = (rise if rise is not None else 0.0) + wire[0]
                fall = (fall if fall is not None else 0.0) + wire[1]
                overrides.append(f".P_{pin_in}_{pin_out}_R({rise:.4f})")
                overrides.append(f".P_{pin_in}_{pin_out}_F({fall:.4f})")
            for pin in sorted({BIT.sub("", bit) for bit in owned[instance]}):
                if pin in SEQUENTIAL.get(celltype, ()):
                    wire = bus_wire(owned[instance], pin, selection)
                    overrides.append(f".W_{pin}_R({wire[0]:.4f})")
                    overrides.append(f".W_{pin}_F({wire[1]:.4f})")
            out.write(f"{indent}{celltype} #({', '.join(overrides)}) {name}{line[match.end() - 1:]}")

    print(f"{target}: " + ", ".join(f"{count} {what}" for what, count in sorted(counts.items())))
    if counts["cells without SDF"]:
        sys.exit(f"{counts['cells without SDF']} cells of {source} have no SDF cell")


# Wires into a partition's input pins, on assignments in front of the instance
def partition_instance(block, wires, counts):
    text = "".join(block)
    instance = re.match(r"^\s*\w+\s+(\w+)", text).group(1)
    declarations = []

    def connection(match):
        pin, expression = match.group(1), match.group(2).strip()
        bus = expression.startswith("{")
        nets = [net.strip() for net in expression[1:-1].split(",")] if bus else [expression]

        # An escaped name ends at a space
        nets = [net + " " if net.startswith("\\") else net for net in nets]
        changed = []
        for position, net in enumerate(nets):
            bit = f"{pin}[{len(nets) - 1 - position}]" if bus else pin
            delay = wires.get((instance, bit))
            if delay is None and not bus:
                delay = wires.get((instance, f"{pin}[0]"))
            if delay is None or re.match(r"^\d+'", net):
                changed.append(net)
                continue
            wire = f"\\{instance}/{bit}$wire "
            declarations.append(f" wire {wire};\n assign #({delay[0]:.4f}, {delay[1]:.4f}) {wire} = {net};\n")
            changed.append(wire)
            counts["partition pins"] += 1
        joined = "{" + ", ".join(changed) + "}" if bus else changed[0]
        return f".{pin}({joined})"

    body = re.sub(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", connection, text, flags=re.S)
    return "".join(declarations) + body


if __name__ == "__main__":
    command = sys.argv[1]
    if command == "models":
        models(sys.argv[3:], sys.argv[2])
    elif command == "netlist":
        models_file, source, sdf_path, selection, target = sys.argv[2:7]
        abstract = sys.argv[7] if len(sys.argv) > 7 else ""
        with open(models_file) as file:
            for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", file.read(), re.S | re.M):
                SEQUENTIAL[match.group(1)] = set(re.findall(r"parameter real W_(\w+)_R", match.group(2)))
                TIMED[match.group(1)] = "parameter real P_" in match.group(2)
        netlist(source, sdf_path, selection, target, abstract)
    else:
        sys.exit(f"unknown command {command}")
