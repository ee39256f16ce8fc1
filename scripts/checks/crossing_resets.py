#!/usr/bin/env python3
"""Reset structure of the registers that another clock domain reads, on a synthesized netlist.

Run as: python3 scripts/checks/crossing_resets.py [--level flagtail|lll_engine] [--netlist FILE]
"""

import argparse
import json
import os
import re
from collections import defaultdict

import checklib
from checklib import CheckError

NAME = "crossing_resets"

LEVELS = {
    "flagtail": {"blackboxes": ["rtl/engine/lll_engine.sv"], "clocks": ["clk", "reg_clk"],
                 "resets": ["rst_n", "reg_rst_n"]},
    "lll_engine": {"blackboxes": [], "clocks": ["clk"], "resets": ["rst_n"]},
}

# Yosys keeps the instance path in every cell name after flatten, and the marks below keep the
# synchronizer stages apart from the registers that they reset.
FLATTEN_SCRIPT = """read_liberty -lib {cell_lib}
read_liberty -lib {sram_lib}
{blackboxes}
read_verilog {netlist}
hierarchy -check -top {top}
setattr -set reset_synchronizer 1 reset_sync*/t:*
setattr -set reset_stage_full 1 reset_sync_full*/t:*
flatten -noscopeinfo
write_json {output}
"""


# Liberty
def liberty_cells(path):
    """Pin directions, clock pins and whether each cell of a Liberty file holds state."""
    with open(path) as stream:
        text = stream.read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        body = text[match.end():position]
        pins = {}
        clocks = set()
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{([^{}]*)", body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            if direction:
                pins[pin.group(1)] = direction.group(1)
            if re.search(r"\bclock\s*:\s*true", pin.group(2)):
                clocks.add(pin.group(1))
        for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{([^{}]*)", body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", bus.group(2))
            if direction:
                pins[bus.group(1)] = direction.group(1)
        for clocked in re.finditer(r"clocked_on\s*:\s*\"?(\w+)", body):
            clocks.add(clocked.group(1))
        sequential = bool(re.search(r"\b(ff|latch|statetable|memory)\s*\(", body)) or \
            "clock_gating_integrated_cell" in body or bool(clocks)
        cells[match.group(1)] = {"pins": pins, "clocks": clocks, "sequential": sequential,
                                 "gate": "clock_gating_integrated_cell" in body}
    if not cells:
        raise CheckError(f"no cells read from {path}")
    return cells


# Netlist graph
class Netlist:
    def __init__(self, module, library, blackbox_clocks):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_of_bit = {}
        self.names = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                self.port_of_bit[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, None)
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if not isinstance(bit, str):
                    self.names.setdefault(bit, name)
        for name, cell in self.cells.items():
            kind = cell["type"]
            directions = cell.get("port_directions", {})
            if kind not in library and not directions:
                raise CheckError(f"cell {name} of type {kind} has no known pins")
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin) or library.get(kind, {}).get("pins", {}).get(pin)
                if direction is None:
                    raise CheckError(f"pin {pin} of {kind} ({name}) has no direction")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads[bit].append((name, pin, index))
        self.blackbox_clocks = blackbox_clocks

    def kind(self, cell):
        return self.cells[cell]["type"]

    def sequential(self, cell):
        entry = self.library.get(self.kind(cell))
        return entry is None or entry["sequential"]

    def clock_pins(self, cell):
        entry = self.library.get(self.kind(cell))
        if entry is None:
            return self.blackbox_clocks
        return entry["clocks"]

    def inputs(self, cell):
        directions = self.cells[cell].get("port_directions", {})
        pins = self.library.get(self.kind(cell), {}).get("pins", {})
        for pin, bits in self.cells[cell]["connections"].items():
            if (directions.get(pin) or pins.get(pin)) == "input":
                yield pin, bits

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin)
        if not bits or len(bits) != 1:
            raise CheckError(f"{cell} has no single-bit pin {pin}")
        return bits[0]

    def clock_root(self, bit, seen=None):
        """The clock port behind a clock pin, through buffers, inverters and clock gates."""
        seen = seen or set()
        if isinstance(bit, str) or bit in seen:
            return None
        seen.add(bit)
        source = self.driver.get(bit)
        if source is None:
            return None
        if source[0] == "port":
            return source[1]
        cell = source[1]
        kind = self.kind(cell)
        if self.sequential(cell):
            clocks = [pin for pin in self.clock_pins(cell) if pin in self.cells[cell]["connections"]]
            if not self.library.get(kind, {}).get("gate"):
                return None
            return self.clock_root(self.pin_bit(cell, clocks[0]), seen) if clocks else None
        inputs = [bits for pin, bits in self.inputs(cell)]
        if len(inputs) != 1 or len(inputs[0]) != 1:
            return None
        return self.clock_root(inputs[0][0], seen)

    def fanin(self, bit):
        """Sources (constants, ports, state-holding cells) of a net through combinational cells."""
        sources = set()
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if isinstance(bit, str):
                sources.add(("constant", bit))
                continue
            if bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                sources.add(("undriven", self.names.get(bit, str(bit))))
            elif source[0] == "port":
                sources.add(("port", source[1]))
            elif self.sequential(source[1]):
                sources.add(("cell", source[1]))
            elif self.kind(source[1]) in ("sg13g2_tiehi",):
                sources.add(("constant", "1"))
            elif self.kind(source[1]) in ("sg13g2_tielo",):
                sources.add(("constant", "0"))
            else:
                for pin, bits in self.inputs(source[1]):
                    stack.extend(bits)
        return sources

    def fanout(self, bits):
        """Sink pins (cell, pin) of state-holding cells reached from nets through combinational cells."""
        sinks = set()
        stack = list(bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            for cell, pin, index in self.loads.get(bit, []):
                if self.sequential(cell):
                    sinks.add((cell, pin))
                else:
                    for output, out_bits in self.cells[cell]["connections"].items():
                        directions = self.cells[cell].get("port_directions", {})
                        direction = directions.get(output) or \
                            self.library.get(self.kind(cell), {}).get("pins", {}).get(output)
                        if direction == "output":
                            stack.extend(out_bits)
        return sinks


def register_name(cell):
    name = cell.lstrip("\\")
    name = re.sub(r"\$_?DFF\w*$", "", name)
    name = re.sub(r"\$\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def flatten(level, netlist, work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    cell_lib = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    sram_lib = os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib")
    for path in (cell_lib, sram_lib, netlist):
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
    blackboxes = "\n".join(f"read_verilog -sv -lib {os.path.join(checklib.ROOT, path)}"
                           for path in LEVELS[level]["blackboxes"])
    output = os.path.join(work, "netlist.json")
    script = os.path.join(work, "flatten.ys")
    with open(script, "w") as stream:
        stream.write(FLATTEN_SCRIPT.format(cell_lib=cell_lib, sram_lib=sram_lib, blackboxes=blackboxes,
                                           netlist=os.path.abspath(netlist), top=level, output=output))
    checklib.run([checklib.tool("yosys"), "-q", script], os.path.join(work, "flatten.log"), 600)
    library = liberty_cells(cell_lib)
    library.update(liberty_cells(sram_lib))
    with open(output) as stream:
        modules = json.load(stream)["modules"]
    if level not in modules:
        raise CheckError(f"{level} is not in the flattened netlist")
    return modules[level], library


def marked(cell_entry, attribute):
    value = cell_entry.get("attributes", {}).get(attribute)
    return value is not None and int(value, 2) == 1


def body():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", default="flagtail", choices=sorted(LEVELS))
    parser.add_argument("--netlist", help="default: build/LEVEL/synth.v")
    parser.add_argument("--work", help="default: build/checks/crossing_resets/LEVEL")
    arguments = parser.parse_args()
    level = arguments.level
    netlist_path = arguments.netlist or os.path.join(checklib.ROOT, "build", level, "synth.v")
    work = checklib.fresh_dir(arguments.work or os.path.join(checklib.ROOT, "build", "checks", NAME, level))
    settings = LEVELS[level]

    module, library = flatten(level, netlist_path, work)
    netlist = Netlist(module, library, blackbox_clocks={"clk"})
    print(f"netlist {os.path.relpath(os.path.abspath(netlist_path), checklib.ROOT)}, {len(netlist.cells)} cells")

    # Clock of every state-holding cell
    domain = {}
    for cell in netlist.cells:
        if not netlist.sequential(cell):
            continue
        roots = set()
        for pin in netlist.clock_pins(cell):
            if pin in netlist.cells[cell]["connections"]:
                roots.add(netlist.clock_root(netlist.pin_bit(cell, pin)))
        if len(roots) != 1 or None in roots or not roots <= set(settings["clocks"]):
            raise CheckError(f"cannot trace {cell} ({netlist.kind(cell)}) to one clock port, found {roots}")
        domain[cell] = roots.pop()
    counts = defaultdict(int)
    for clock in domain.values():
        counts[clock] += 1
    print("state-holding cells by clock: " + ", ".join(f"{clock} {counts[clock]}" for clock in sorted(counts)))

    # Registers read by another clock domain
    # Clock pins are left out of the sinks, so a clock gate counts only through its enable.
    crossings = {}
    for cell, clock in domain.items():
        outputs = [bits for pin, bits in netlist.cells[cell]["connections"].items()
                   if (netlist.cells[cell].get("port_directions", {}).get(pin) or
                       library.get(netlist.kind(cell), {}).get("pins", {}).get(pin)) == "output"]
        readers = set()
        for sink, pin in netlist.fanout([bit for bits in outputs for bit in bits]):
            if pin in netlist.clock_pins(sink):
                continue
            if domain[sink] != clock:
                readers.add(domain[sink])
        if readers:
            crossings[cell] = readers

    # Reset pins and synchronous resets of each crossing register
    reset_ports = set(settings["resets"])
    failures = []
    rows = defaultdict(lambda: {"bits": 0, "clock": "", "readers": set(), "async": set(), "sync": set(),
                                "kind": set()})
    for cell, readers in sorted(crossings.items()):
        entry = netlist.cells[cell]
        row = rows[register_name(cell)]
        row["bits"] += 1
        row["clock"] = domain[cell]
        row["readers"] |= readers
        if netlist.library.get(netlist.kind(cell)) is None:
            row["kind"].add("partition output")
            failures.append(f"{cell}: a partition's output is read by {sorted(readers)}, so the register "
                            f"behind it is inside the partition and is not checked here")
            continue
        row["kind"].add(netlist.kind(cell))
        for pin in ("RESET_B", "SET_B"):
            if pin not in entry["connections"]:
                continue
            sources = netlist.fanin(netlist.pin_bit(cell, pin))
            if sources != {("constant", "1")}:
                names = sorted(register_name(name) if kind == "cell" else name for kind, name in sources)
                row["async"].update(names)
                failures.append(f"{cell}: {pin} is driven from {', '.join(names)}, an asynchronous reset")
        data_sources = set()
        for pin, bits in netlist.inputs(cell):
            if pin in ("RESET_B", "SET_B") or pin in netlist.clock_pins(cell):
                continue
            for bit in bits:
                data_sources |= netlist.fanin(bit)
        own_stage = False
        for kind, name in data_sources:
            if kind == "port" and name in reset_ports:
                row["sync"].add(f"port {name}")
                failures.append(f"{cell}: reset port {name} reaches its data input")
            elif kind == "cell" and marked(netlist.cells[name], "reset_synchronizer"):
                stage = register_name(name)
                if not marked(netlist.cells[name], "reset_stage_full"):
                    row["sync"].add(stage + " (asynchronous assertion)")
                    failures.append(f"{cell}: takes its reset from {stage}, which is asserted asynchronously")
                elif domain[name] != domain[cell]:
                    row["sync"].add(stage + f" ({domain[name]})")
                    failures.append(f"{cell}: takes its reset from {stage} of the other clock")
                else:
                    row["sync"].add(stage)
                    own_stage = True

        # A synchronizer stage is the one crossing register that needs no reset of its own
        if not own_stage and not marked(entry, "reset_stage_full"):
            failures.append(f"{cell}: no reset_sync_full stage of {domain[cell]} reaches its data input")

    # Report
    table = os.path.join(work, "crossings.txt")
    with open(table, "w") as stream:
        header = f"{'register':58} {'bits':>4} {'clock':8} {'read by':8} {'reset pin':16} synchronous reset from"
        stream.write(header + "\n")
        for name, row in sorted(rows.items()):
            reset_pin = ", ".join(sorted(row["async"])) or "tied off"
            sync = ", ".join(sorted(row["sync"])) or "none"
            stream.write(f"{name:58} {row['bits']:4d} {row['clock']:8} {','.join(sorted(row['readers'])):8} "
                         f"{reset_pin:16} {sync}\n")
    with open(table) as stream:
        print(stream.read().rstrip())
    for failure in failures[:40]:
        print(f"violation {failure}")
    if len(failures) > 40:
        print(f"violation ... {len(failures) - 40} more")
    detail = f"{len(crossings)} crossing register bits in {len(rows)} registers, {len(failures)} violations"
    if len(settings["clocks"]) > 1 and not crossings:
        raise CheckError("no register is read by another clock, which the interface rules out")
    return checklib.verdict(NAME, not failures, detail)


if __name__ == "__main__":
    checklib.main_guard(NAME, body)
