#!/usr/bin/env python3
"""Antenna ratios with a stricter copy of the kit's deck: python3 scripts/checks/strict_antenna.py GDS TOP OUT"""

import argparse
import os
import re
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import checklib
from checklib import CheckError

NAME = "strict_antenna"
TIMEOUT_S = 3 * 3600

# Up to 10% over a rule's limit may stand, which is 220 against the metal rule's 200
ALLOWANCE = 1.10

# Each edit must hit exactly one line of the kit's deck. The first holds every net to the limits
# without a diode. The next two zero a layer's ratio only where the layers up to that one reach a
# diode, because the kit's deck also counts a driver that only a higher metal joins.
DECK_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", lambda match: "0"),
    (r"\{ var =>", lambda match: '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]
SCRIPT_DIR_LINE = r"^ *script_dir = .*$"

# The ratio that each cumulative rule compares, as the deck names it
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_OF = {}
for layer, ratio in zip(METALS, METAL_RATIOS):
    RATIO_OF[f"Ant.b_{layer}"] = ratio
    RATIO_OF[f"Ant.e_{layer}"] = ratio
for layer, ratio in zip(VIAS, VIA_RATIOS):
    RATIO_OF[f"Ant.d_{layer}"] = ratio
    RATIO_OF[f"Ant.f_{layer}"] = ratio
REQUIRED = [f"Ant.b_{layer}" for layer in METALS] + [f"Ant.d_{layer}" for layer in VIAS]

TAGGED_VALUE = re.compile(r"^\[#?(\w+)\] (?:float|int|double): (\S+)$")


def kit_deck_dir():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    path = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    if not os.path.isfile(os.path.join(path, "antenna.drc")):
        raise CheckError(f"{path}/antenna.drc does not exist")
    return path


def write_deck(deck_dir, path):
    with open(os.path.join(deck_dir, "antenna.drc")) as stream:
        lines = stream.read().split("\n")

    edits = [(re.compile(pattern), replace) for pattern, replace in DECK_EDITS]
    edits.append((re.compile(SCRIPT_DIR_LINE), lambda match: f"script_dir = '{deck_dir}'"))
    hits = [0] * len(edits)
    for position, line in enumerate(lines):
        for index, (pattern, replace) in enumerate(edits):
            line, count = pattern.subn(replace, line, count=1)
            hits[index] += count
        lines[position] = line
    for (pattern, _), count in zip(edits, hits):
        if count != 1:
            raise CheckError(f"the kit's antenna.drc has {count} lines for /{pattern.pattern}/, expected 1")

    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"unreadable value '{text}' in {where}")


def read_report(path, top):
    """Categories with their limits, and every item as (category, cell, shape, ratios)."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"KLayout wrote no report at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{path} is not readable XML ({error})")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise CheckError(f"{path} has no categories or items section")
    if root.findtext("top-cell") != top:
        raise CheckError(f"the report's top cell is '{root.findtext('top-cell')}', not '{top}'")

    limits = {}
    for category in root.find("categories").findall("category"):
        name = category.findtext("name")
        if category.find("categories") is not None and len(category.find("categories")):
            raise CheckError(f"category {name} has subcategories, which this check does not read")
        found = re.search(r"(?:=|:)\s*([\d.]+?)\.?$", category.findtext("description") or "")
        limits[name] = number(found.group(1), f"the description of {name}") if found else None
    missing = [name for name in REQUIRED if name not in limits]
    if missing:
        raise CheckError(f"the report has no section for {', '.join(missing)}")

    items = []
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in limits:
            raise CheckError(f"an item of unknown category '{category}' in {path}")
        shape = None
        ratios = {}
        for value in item.find("values").findall("value") if item.find("values") is not None else []:
            text = (value.text or "").strip()
            tagged = TAGGED_VALUE.match(text)
            if tagged:
                ratios[tagged.group(1)] = number(tagged.group(2), f"an item of {category}")
            elif re.match(r"^(polygon|box|edge|edge-pair|path|text): ", text) and shape is None:
                shape = text
            else:
                raise CheckError(f"unreadable value '{text}' in an item of {category}")
        items.append((category, item.findtext("cell"), shape, ratios))
    return limits, items


def body():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    gds = os.path.abspath(arguments.gds)
    if not os.path.isfile(gds):
        raise CheckError(f"{gds} does not exist")
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    klayout = checklib.tool("klayout")

    # Stricter deck
    deck = os.path.join(out, "strict_antenna.drc")
    write_deck(kit_deck_dir(), deck)

    # Batch run
    report = os.path.join(out, "antenna.lyrdb")
    log = os.path.join(out, "antenna.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = [klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"]
    start = time.monotonic()
    text = checklib.run(command, log, TIMEOUT_S, cwd=out)
    seconds = time.monotonic() - start
    # The log must also be free of errors and reach the deck's last rule
    errors = [line for line in text.splitlines() if re.search(r"^ERROR|\bError\b.*:|in Executable::execute", line)]
    if errors:
        raise CheckError(f"KLayout reported '{errors[0].strip()}', see {log}")
    if "Executing rule Ant.i" not in text:
        raise CheckError(f"the deck stopped before its last rule, see {log}")

    # Categories
    limits, items = read_report(report, arguments.top)
    by_category = defaultdict(list)
    for item in items:
        by_category[item[0]].append(item)
    over = []
    unrated = []
    worst = (0.0, None)
    for category, limit in limits.items():
        found = by_category[category]
        if not found:
            print(f"{category:18} {0:7} items")
            continue
        ratio_name = RATIO_OF.get(category)
        rated = [item[3][ratio_name] for item in found if ratio_name in item[3]]
        if len(rated) < len(found) or limit is None:
            unrated += found
            print(f"{category:18} {len(found):7} items, no ratio in the report, every item counts")
            continue

        allowed = limit * ALLOWANCE
        above = [item for item in found if item[3][ratio_name] > allowed]
        over += above
        print(f"{category:18} {len(found):7} items, worst {max(rated):.1f} (limit {limit:g}, allowed {allowed:g}), "
              f"{len(above)} over")
        if max(rated) > worst[0]:
            worst = (max(rated), category)

    # Verdict
    failing = over + unrated
    gates = {(item[1], item[2]) for item in failing}
    runtime = f"{seconds:.0f} s" if seconds < 120 else f"{seconds / 60:.1f} min"
    if not items:
        return checklib.verdict(NAME, True, f"no item in {len(limits)} categories, {runtime}")
    if not failing:
        return checklib.verdict(NAME, True, f"{len(items)} items, all within the allowance, worst {worst[0]:.1f} "
                                            f"on {worst[1]}, {runtime}")
    detail = f"{len(failing)} of {len(items)} items on {len(gates)} gate shapes"
    if worst[1]:
        detail += f", worst {worst[0]:.1f} on {worst[1]}"
    if unrated:
        detail += f", {len(unrated)} items without a ratio"
    return checklib.verdict(NAME, False, f"{detail}, {runtime}")


if __name__ == "__main__":
    checklib.main_guard(NAME, body)
