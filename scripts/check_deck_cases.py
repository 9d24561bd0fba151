#!/usr/bin/env python3
# ============================================================================
# check_deck_cases.py : the chip's own design-rule deck on drawn cases
# ============================================================================
"""Usage:
  check_deck_cases.py --deck DECK.drc --out DIR [--klayout KLAYOUT]

Draws small TopMetal2 layouts, each with a known answer under the rule of
space beside wide lines (5.0 um beside a line wider than 5.0 um, over a run
of more than 50.0 um), runs the deck on each with KLayout and compares the
markers it reports under TM2.bR with the answer. Exit status 0 when every
case gets its answer, 1 when one does not, 2 when a case can't be run or
its report can't be read.
"""

import argparse
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as kdb

TOPMETAL2 = (134, 0)
RULE      = "TM2.bR"
TOP       = "cases"

# name, boxes in um (x1, y1, x2, y2), markers expected (True: at least one)
CASES = [
    ("wide_3um_apart_100um",  [(0, 0, 10, 100), (13.0, 0, 17.0, 100)], True),
    ("wide_4p9um_apart_60um", [(0, 0, 10, 60), (14.9, 0, 18.9, 60)], True),
    ("two_wide_3um_apart",    [(0, 0, 10, 200), (13.0, 0, 23.0, 200)], True),
    ("wide_5um_apart_100um",  [(0, 0, 10, 100), (15.0, 0, 19.0, 100)], False),
    ("wide_3um_apart_40um",   [(0, 0, 10, 100), (13.0, 0, 17.0, 40)], False),
    ("narrow_3um_apart",      [(0, 0, 5, 100), (8.0, 0, 12.0, 100)], False),
]


def draw(path, boxes):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(TOP)
    layer = layout.layer(*TOPMETAL2)
    for x1, y1, x2, y2 in boxes:
        cell.shapes(layer).insert(kdb.DBox(x1, y1, x2, y2))
    layout.write(str(path))


def count_markers(report):
    """Markers of the rule in a KLayout report database."""
    root = ET.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{report}: no items section")
    count = 0
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if category == RULE:
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[1])
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    # KLayout takes a relative report path from the input's folder, so
    # every path it is given is absolute.
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    deck = str(Path(args.deck).resolve())
    misses = 0
    for name, boxes, flagged in CASES:
        gds, report = out / f"{name}.gds", out / f"{name}.lyrdb"
        report.unlink(missing_ok=True)
        draw(gds, boxes)
        run = subprocess.run([args.klayout, "-b", "-r", deck, "-rd", f"input={gds}",
                              "-rd", f"top_cell={TOP}", "-rd", f"report={report}"],
                             capture_output=True, text=True)
        if run.returncode != 0 or not report.is_file():
            print(f"{name}: the deck did not run (status {run.returncode})\n{run.stderr}", file=sys.stderr)
            return 2
        try:
            markers = count_markers(report)
        except (ET.ParseError, ValueError) as error:
            print(f"{name}: {error}", file=sys.stderr)
            return 2
        good = (markers > 0) == flagged
        misses += not good
        print(f"{'ok  ' if good else 'MISS'} {name}: {markers} {RULE} markers, "
              f"{'some' if flagged else 'none'} expected")
    print(f"{len(CASES) - misses} of {len(CASES)} cases answered as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
