#!/usr/bin/env python3
# ============================================================================
# check_flop_names.py : flip-flop names kept between two netlists
# ============================================================================
"""Usage:
  check_flop_names.py GOLDEN.v CANDIDATE.v --liberty CELLS.lib [--liberty ...]
                      [--new FILE]

Every flip-flop of GOLDEN.v must be a flip-flop of the same name in
CANDIDATE.v, and every flip-flop of CANDIDATE.v one of GOLDEN.v unless FILE
lists it. FILE holds one line a new flip-flop: its name, then the reason.
Flip-flops are the instances of the cells that hold an ff group in the
Liberty files, so a clock gate is none.

Exit status 0 when the names match, 1 when they do not, 2 when an input is
missing or unreadable.
"""

import argparse
import re
import sys
from collections import Counter

# The imported readers stay out of a bytecode cache in the source tree.
sys.dont_write_bytecode = True
from check_capture import InputError, read_flip_flops, read_netlist, read_text  # noqa: E402

# Synthesis appends the kind of flip-flop that it inferred to each name
# ($_DFFE_PP_ for one with an enable). A clock gate turns an enable flip-flop
# into a plain one, so that suffix is no part of the register's name.
KIND_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")

SHOWN = 20


def flop_names(path, cells):
    design = read_netlist(path)
    names = Counter(KIND_SUFFIX.sub("", inst) for inst, master in design.masters.items() if master in cells)
    if not names:
        raise InputError(f"{path}: no flip-flop of the Liberty files")
    return names


def read_new(path):
    new = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 1)
        if len(words) < 2:
            raise InputError(f"{path}:{number}: {words[0]} is listed without a reason")
        new[KIND_SUFFIX.sub("", words[0])] = words[1]
    return new


def report(title, names):
    print(f"{title}: {len(names)}")
    for name in sorted(names)[:SHOWN]:
        print(f"  {name}")
    if len(names) > SHOWN:
        print(f"  and {len(names) - SHOWN} more")


def main():
    parser = argparse.ArgumentParser(description="Flip-flop names kept between two netlists.")
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--new")
    args = parser.parse_args()

    try:
        cells = read_flip_flops(args.liberty)
        golden = flop_names(args.golden, cells)
        candidate = flop_names(args.candidate, cells)
        new = read_new(args.new) if args.new else {}
    except InputError as error:
        print(f"check_flop_names: {error}", file=sys.stderr)
        return 2

    missing = golden - candidate
    added = candidate - golden
    listed = {name for name in added if name in new}
    unlisted = [name for name in added if name not in new]
    stale = [name for name in new if name not in added]

    print(f"flip-flops: golden {sum(golden.values())}, candidate {sum(candidate.values())}, "
          f"listed as new {len(listed)}")
    for name in sorted(listed):
        print(f"  new {name}: {new[name]}")
    if missing:
        report("golden flip-flops missing from the candidate", missing)
    if unlisted:
        report("candidate flip-flops missing from the golden and not listed as new", unlisted)
    if stale:
        report("listed as new but not new in the candidate", stale)
    if missing or unlisted or stale:
        print("flip-flop names: FAIL")
        return 1
    print("flip-flop names: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
