#!/usr/bin/env python3
"""Setup slack of the same endpoints at each stage."""

import argparse
import os
import re
import sys

STAGES = ["place", "cts", "grt", "eco", "final"]


def read_endpoints(path):
    """Map each endpoint of a 'report_checks -format end' listing to its slack."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4 or not re.fullmatch(r"-?[0-9.]+", fields[-2]):
                continue
            if fields[-1] not in ("(MET)", "(VIOLATED)"):
                continue
            slacks.setdefault(fields[0], float(fields[-2]))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="stage folder with <stage>.endpoints files")
    parser.add_argument("--count", type=int, default=10, help="endpoints to show")
    parser.add_argument("--by", default=None, help="stage whose worst endpoints are shown (default: the last)")
    arguments = parser.parse_args()

    stages = [stage for stage in STAGES if os.path.exists(os.path.join(arguments.folder, f"{stage}.endpoints"))]
    if not stages:
        sys.exit(f"stage_slack: no <stage>.endpoints in {arguments.folder}")
    tables = {stage: read_endpoints(os.path.join(arguments.folder, f"{stage}.endpoints")) for stage in stages}
    for stage in stages:
        if not tables[stage]:
            sys.exit(f"stage_slack: no endpoint line parsed in {stage}.endpoints")
    by = arguments.by or stages[-1]
    worst = sorted(tables[by], key=lambda name: tables[by][name])[: arguments.count]

    print(f"setup slack in ps of the {len(worst)} worst endpoints at {by}; '>' is better than the listing's last line")
    print("| endpoint | " + " | ".join(stages) + " |")
    print("|---|" + "---|" * len(stages))
    for name in worst:
        cells = []
        for stage in stages:
            if name in tables[stage]:
                cells.append(f"{tables[stage][name]:.1f}")
            else:
                floor = max(tables[stage].values())
                cells.append(f">{floor:.1f}")
        print(f"| {name} | " + " | ".join(cells) + " |")


if __name__ == "__main__":
    main()
