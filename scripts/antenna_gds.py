#!/usr/bin/env python3
# =============================================================================
# antenna_gds.py : antenna ratios on a whole GDS, macros included
# =============================================================================
"""Run a stricter copy of the kit's antenna deck on a GDS.

The kit's deck lets any diffusion on a net protect every gate of the net,
even one that only a higher metal joins. The copy counts a diode or driver
from the layer that joins it, as charge collected below that layer has no
path to it. Exit 0 for a clean GDS, 1 for antenna markers, 2 when the run
could not be made.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]
              + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])

# Edits of the kit's deck, each to be made exactly once
EDITS = [
    ("diode flag", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("diode joined by layer", r"\{ var =>", '{ "d" => diode, var =>'),
    ("ratio without a joined diode", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
    ("rule folder", r"^( *)script_dir = .*$", None),
]


class CannotRun(Exception):
    pass


def strict_deck(kit_deck, out_path):
    with open(kit_deck) as handle:
        text = handle.read()
    folder = os.path.dirname(os.path.abspath(kit_deck))
    for name, pattern, replacement in EDITS:
        if replacement is None:
            replacement = r"\g<1>script_dir = '" + folder + "'"
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != 1:
            raise CannotRun(f"the kit's antenna deck changed: edit '{name}' matched {count} times")
    with open(out_path, "w") as handle:
        handle.write(text)


def box_of(value):
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value)]
    xs, ys = numbers[0::2], numbers[1::2]
    if not xs or len(xs) != len(ys):
        raise CannotRun(f"unparsed marker shape: {value[:80]}")
    return min(xs), min(ys), max(xs), max(ys)


def read_markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise CannotRun(f"report {report} unreadable: {error}")
    names = set()
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            names.add(name.strip("'"))
    missing = [name for name in CATEGORIES if name not in names]
    if missing:
        raise CannotRun(f"report lacks the sections {', '.join(missing)}")
    markers = []
    items = root.find("items")
    for item in ([] if items is None else items.findall("item")):
        category = (item.findtext("category") or "").strip("'")
        if category not in CATEGORIES:
            raise CannotRun(f"marker of unknown rule {category!r}")
        cell = (item.findtext("cell") or "").strip("'")
        shapes, ratios = [], {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            ratio = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if re.match(r"(polygon|box|edge|edge-pair|path):", text):
                shapes.append(box_of(text.split(":", 1)[1]))
            elif ratio:
                ratios[ratio.group(1)] = float(ratio.group(2))
            elif text:
                raise CannotRun(f"unparsed value of a {category} marker: {text[:80]}")
        if not shapes:
            raise CannotRun(f"marker of {category} without a shape")
        markers.append((category, cell, shapes[0], rule_ratio(category, ratios)))
    return markers


# The cumulative ratio that the marker's rule compared, or None for rules
# without one
def rule_ratio(category, ratios):
    if category[:5] in ("Ant.b", "Ant.e"):
        names = [name for name in ratios if name == "m1_ratio" or name.startswith("sum_m1")]
    elif category[:5] in ("Ant.d", "Ant.f"):
        names = [name for name in ratios if name.startswith("sum_v1")]
    else:
        return None
    if not names:
        raise CannotRun(f"marker of {category} without its ratio")
    return max(ratios[name] for name in names)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=int(os.environ.get("ANTENNA_SECONDS", "5400")))
    args = parser.parse_args()

    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    report_txt = os.path.join(args.out, "report.txt")
    if os.path.exists(report_txt):
        os.remove(report_txt)
    try:
        klayout = shutil.which("klayout")
        if klayout is None:
            raise CannotRun("klayout is not installed")
        if "PDK_ROOT" not in os.environ:
            raise CannotRun("PDK_ROOT is not set")
        if not os.path.isfile(args.gds):
            raise CannotRun(f"no GDS at {args.gds}")
        kit_deck = os.path.join(os.environ["PDK_ROOT"],
                                "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
        deck = os.path.join(args.out, "strict_antenna.drc")
        strict_deck(kit_deck, deck)

        lyrdb = os.path.join(args.out, "antenna.lyrdb")
        log = os.path.join(args.out, "antenna.log")
        for stale in (lyrdb, log):
            if os.path.exists(stale):
                os.remove(stale)
        command = [klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                   "-rd", f"topcell={args.top}", "-rd", f"report={lyrdb}",
                   "-rd", f"threads={args.threads}", "-rd", f"log={log}"]
        with open(os.path.join(args.out, "klayout.out"), "w") as output:
            try:
                result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=args.seconds)
            except subprocess.TimeoutExpired:
                raise CannotRun(f"klayout ran past {args.seconds} s")
        if result.returncode != 0:
            raise CannotRun(f"klayout exited with {result.returncode} (see klayout.out)")
        with open(os.path.join(args.out, "klayout.out")) as handle:
            if "Executing rule Ant.i" not in handle.read():
                raise CannotRun("the deck stopped before its last rule (see klayout.out)")
        markers = read_markers(lyrdb)
    except CannotRun as error:
        print(f"antenna: {error}", file=sys.stderr)
        with open(report_txt, "w") as handle:
            handle.write(f"verdict  CANNOT RUN  {error}\n")
        return 2

    counts = {}
    for category, *_ in markers:
        counts[category] = counts.get(category, 0) + 1
    lines = [f"gds      {os.path.abspath(args.gds)}", f"top      {args.top}",
             f"rules    {len(CATEGORIES)} (kit's antenna deck, diodes counted from the layer that joins them)"]
    for category in CATEGORIES:
        if category in counts:
            lines.append(f"rule     {category:16s} {counts[category]} markers")
    for category, cell, (x0, y0, x1, y1), ratio in markers:
        figure = "" if ratio is None else f"  ratio {ratio:.1f}"
        lines.append(f"marker   {category:16s} cell {cell} gate at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}){figure}")
    verdict = "PASS" if not markers else f"FAIL  {len(markers)} markers"
    lines.append(f"verdict  {verdict}")
    with open(report_txt, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-12:]))
    return 0 if not markers else 1


if __name__ == "__main__":
    sys.exit(main())
