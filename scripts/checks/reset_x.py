#!/usr/bin/env python3
"""Four-state reset check of flagtail in Icarus: python3 scripts/checks/reset_x.py [--patch FILE]"""

import argparse
import os
import re

import checklib
from checklib import CheckError

NAME = "reset_x"
BENCH = os.path.join(checklib.ROOT, "scripts", "checks", "reset_x_tb.sv")

# Icarus cannot read these modules, so Yosys elaborates them to plain Verilog first. splitnets keeps
# Icarus from sending whole 256-bit vectors to every part select, which made the run ten times slower.
ELABORATED = ["eng_sequencer"]

ELABORATE_SCRIPT = """read_slang --top {module} --ignore-assertions {parameters} {source}
hierarchy -check -top {module}
proc
opt_clean
memory_collect
bwmuxmap
splitnets
write_verilog -noattr {output}
"""


def elaborate(module, source, parameters, work):
    output = os.path.join(work, f"{module}.v")
    script = os.path.join(work, f"{module}.ys")
    settings = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    with open(script, "w") as stream:
        stream.write(ELABORATE_SCRIPT.format(module=module, parameters=settings, source=source, output=output))
    checklib.run([checklib.tool("yosys"), "-q", script], os.path.join(work, f"{module}.yosys.log"), 300)

    # Yosys writes the module without its parameters, and the instance above still passes them
    with open(output) as stream:
        text = stream.read()
    header_end = text.index(");", text.index(f"module {module}(")) + 2
    declarations = "".join(f"\n  parameter {name} = {value};" for name, value in parameters.items())
    with open(output, "w") as stream:
        stream.write(text[:header_end] + declarations + text[header_end:])
    return output


def body():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", help="patch applied to a copy of rtl/ first")
    parser.add_argument("--work", default=os.path.join(checklib.ROOT, "build", "checks", NAME))
    arguments = parser.parse_args()
    work = checklib.fresh_dir(arguments.work)

    files = checklib.rtl_copy(work, arguments.patch)
    lanes = checklib.parameter(os.path.join(work, "rtl", "engine", "lll_engine.sv"), "NUM_LANES")

    # Mixed sources
    sources = []
    for path in files:
        module = os.path.splitext(os.path.basename(path))[0]
        if module in ELABORATED:
            parameters = {"NUM_LANES": lanes} if module == "eng_sequencer" else {}
            sources.append(elaborate(module, path, parameters, work))
        else:
            sources.append(path)

    # Build and run
    simulation = os.path.join(work, "reset_x.vvp")
    checklib.run([checklib.tool("iverilog"), "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", "reset_x_tb",
                  "-o", simulation, BENCH] + sources + checklib.sram_models(),
                 os.path.join(work, "iverilog.log"), 600)
    log = checklib.run([checklib.tool("vvp"), "-n", simulation], os.path.join(work, "run.log"), 600)

    # Verdict
    lines = [line for line in log.splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print(line)
    failures = [line for line in lines if line.startswith("XCHECK FAIL")]
    summary = [line for line in lines if re.match(r"XCHECK cycles \d+", line)]
    if not summary or not (lines[-1] == "XCHECK PASS" or lines[-1].startswith("XCHECK FAIL")):
        raise CheckError("the run ended without its summary and verdict")
    return checklib.verdict(NAME, not failures, summary[0][len("XCHECK "):])


if __name__ == "__main__":
    checklib.main_guard(NAME, body)
