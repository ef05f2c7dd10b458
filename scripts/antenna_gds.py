#!/usr/bin/env python3
"""Antenna rule on a GDS, with each driver and diode counted only from the layer
on which its own metal joins the net.

Usage: antenna_gds.py --gds FILE --top CELL --work FOLDER [--threads N]

The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc)
measures the cumulative ratios of the technology's Ant.b rule (metal area,
summed over the layers up to the one etched, over the gate area it joins) on
the layout's own shapes, inside the macros too. It marks a net that has any
diffusion as protected on every layer, and then judges it by Ant.e, whose
limit no wire reaches. This check runs a copy of that deck, written at run
time into the work folder, with three changes:

- no net is marked as protected as a whole;
- on each layer the ratio counts only where no diffusion (a driver or a
  diode) of more than 0.16 um2 joins the gate through that layer and the ones
  below it;
- the deck's helper files are read from the kit.

The limits are the deck's own (the kit's rule values, Ant.b 200). The check
fails on any marker in the report, and when the deck cannot be written, the
run fails, or its report is missing or cannot be read.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

KIT_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# (pattern, replacement, expected count) applied to the kit's deck in turn.
CHANGES = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def fail(message):
    print(f"FAIL: {message}")
    print("SUMMARY antenna_gds FAIL")
    sys.exit(1)


def write_deck(work):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    decks = os.path.join(pdk_root, KIT_DECKS)
    source = os.path.join(decks, "antenna.drc")
    try:
        with open(source) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the kit's deck: {error}")
    for pattern, replacement, expected in CHANGES:
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            fail(f"the kit's deck has {count} places for '{pattern}', expected {expected}")
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{decks}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's deck has {count} lines that set script_dir, expected 1")
    deck = os.path.join(work, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write("# Written by scripts/antenna_gds.py from the kit's antenna.drc; do not edit.\n")
        handle.write(text)
    return deck


def read_report(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"the report {report} has no categories or no items section")
    markers = []
    for item in items.findall("item"):
        category = item.findtext("category", default="").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        markers.append((category, values))
    return markers


def centre(values):
    """Centre of the first polygon or box in a marker's values, in microns."""
    for value in values:
        match = re.search(r"(?:polygon|box): \(([^)]*)\)", value)
        if not match:
            continue
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", match.group(1))]
        if len(numbers) >= 4:
            xs = numbers[0::2]
            ys = numbers[1::2]
            return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    return None


# The property that holds a category's ratio: m1_ratio for Metal1, then the
# cumulative sums (sum_m1_m2 ... sum_m1_tm2, sum_v1 ... sum_v1_tv2).
LAYER_KEYS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
              "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
              "TopVia2": "sum_v1_tv2"}


def ratio(category, values):
    """The marker's ratio for its category, or None where the deck gives none."""
    layer = category.split("_", 1)[1] if "_" in category else ""
    key = LAYER_KEYS.get(layer)
    if key is None:
        return None
    match = re.search(r"\[#" + key + r"\] float: (-?[\d.eE+-]+)", " ".join(values))
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        fail(f"no GDS {arguments.gds}")
    os.makedirs(arguments.work, exist_ok=True)
    deck = write_deck(arguments.work)
    report = os.path.join(arguments.work, "antenna.lyrdb")
    log = os.path.join(arguments.work, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck,
               "-rd", f"input={os.path.abspath(arguments.gds)}",
               "-rd", f"topcell={arguments.top}",
               "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"log={os.path.abspath(log)}",
               "-rd", f"threads={arguments.threads}"]
    print("running: " + " ".join(command), flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(arguments.work, "klayout.out"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"klayout ended with code {result.returncode}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}")

    markers = read_report(report)
    per_category = {}
    for category, values in markers:
        per_category.setdefault(category, []).append(values)
    for category in sorted(per_category):
        print(f"{category}: {len(per_category[category])} markers")
        for values in per_category[category][:50]:
            place = centre(values)
            where = f"({place[0]:.2f}, {place[1]:.2f}) um" if place else "unread place"
            value = ratio(category, values)
            figure = f"ratio {value:.1f}" if value is not None else "no ratio given"
            print(f"  gate at {where}: {figure}")
        if len(per_category[category]) > 50:
            print(f"  and {len(per_category[category]) - 50} more")
    if markers:
        print(f"SUMMARY antenna_gds FAIL markers {len(markers)}")
        sys.exit(1)
    print("SUMMARY antenna_gds PASS markers 0")


if __name__ == "__main__":
    main()
