"""Shared steps of the project's own function checks."""

import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


class CheckError(Exception):
    """A check that cannot run, which counts as a failure."""


def verdict(name, passed, detail=""):
    word = "PASS" if passed else "FAIL"
    print(f"{name} {word}" + (f": {detail}" if detail else ""))
    return 0 if passed else 1


def main_guard(name, body):
    try:
        sys.exit(body())
    except CheckError as error:
        sys.exit(verdict(name, False, f"cannot run, {error}"))


def design():
    with open(os.path.join(ROOT, "design.json")) as stream:
        return json.load(stream)


def sram_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    paths = [os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog", name) for name in SRAM_MODELS]
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
    return paths


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} is not on PATH")
    return path


def fresh_dir(path):
    if os.path.isdir(path):
        shutil.rmtree(path)
    os.makedirs(path)
    return path


def rtl_copy(work, patch=None):
    """Copies rtl/ into work/ and applies a patch to the copy. Returns the design files in the copy."""
    target = os.path.join(work, "rtl")
    if os.path.isdir(target):
        shutil.rmtree(target)
    shutil.copytree(os.path.join(ROOT, "rtl"), target)
    if patch:
        patch = os.path.abspath(patch)
        if not os.path.isfile(patch):
            raise CheckError(f"{patch} does not exist")
        result = subprocess.run([tool("patch"), "-p1", "--forward", "--batch", "-d", work, "-i", patch],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"{os.path.basename(patch)} does not apply: {result.stdout.strip()}")
        print(f"applied {os.path.relpath(patch, ROOT)} to a copy of rtl/")
    return [os.path.join(work, name) for name in design()["files"]]


def set_parameter(path, name, value):
    """Sets the default of one integer parameter in a copy of a file, which must hold it exactly once."""
    with open(path) as stream:
        text = stream.read()
    pattern = re.compile(rf"(parameter\s+int\s+{name}\s*=\s*)(\d+)")
    if len(pattern.findall(text)) != 1:
        raise CheckError(f"{path} does not declare {name} exactly once")
    with open(path, "w") as stream:
        stream.write(pattern.sub(rf"\g<1>{value}", text))


def parameter(path, name):
    with open(path) as stream:
        found = re.findall(rf"parameter\s+int\s+{name}\s*=\s*(\d+)", stream.read())
    if len(found) != 1:
        raise CheckError(f"{path} does not declare {name} exactly once")
    return int(found[0])


def run(command, log, timeout, cwd=ROOT):
    """Runs a tool with its output in log. A time-out or a non-zero exit raises CheckError."""
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")
    with open(log) as stream:
        return stream.read()


def verilator_bench(work, files, harness, top, threads=3):
    """Builds the top-level testbench with a harness of the check's own, as Verilator --binary."""
    command = [tool("verilator"), "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O1",
               "--top-module", top, "-Mdir", os.path.join(work, "obj"), "-o", "bench"]
    command += sram_models() + files + [os.path.join(ROOT, "tb", "flagtail_tb.sv"), harness]
    run(command, os.path.join(work, "build.log"), 1200)
    return os.path.join(work, "obj", "bench")


def figures(log):
    """FIGURE lines of a bench run as a dictionary of numbers."""
    found = {}
    for match in re.finditer(r"^FIGURE (\w+) (\S+)$", log, re.M):
        try:
            found[match.group(1)] = float(match.group(2))
        except ValueError:
            raise CheckError(f"unreadable figure line '{match.group(0)}'")
    return found


def bench_verdict(log):
    """True when a bench run ends with BENCH PASS and reports no failure."""
    lines = [line for line in log.splitlines() if line.strip()]
    failed = any(line.startswith("BENCH FAIL") or "%Error" in line or "Assertion failed" in line for line in lines)
    return not failed and "BENCH PASS" in lines
