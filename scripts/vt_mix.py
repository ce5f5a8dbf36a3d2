#!/usr/bin/env python3
"""Cell count, cell area and leakage by threshold voltage, from a sign-off run's power report."""

import argparse
import csv
import glob
import os
import re
import sys


def cell_areas(kit_lib_folder):
    areas = {}
    paths = glob.glob(os.path.join(kit_lib_folder, "*_TT_*.lib"))
    if not paths:
        raise SystemExit(f"vt_mix: no TT Liberty in {kit_lib_folder}")
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def flavor(cell):
    if re.search(r"_ASAP7_75t_L$", cell):
        return "LVT"
    if re.search(r"_ASAP7_75t_R$", cell):
        return "RVT"
    if re.search(r"_ASAP7_75t_SL$", cell):
        return "SLVT"
    return "macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off run")
    parser.add_argument("--kit", required=True, help="the flow's kit Liberty folder")
    args = parser.parse_args()

    areas = cell_areas(args.kit)
    totals = {}
    with open(args.power) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"vt_mix: no instances in {args.power}")
    for row in rows:
        cell = row["cell"]
        kind = flavor(cell)
        if kind != "macro" and cell not in areas and re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            kind = "physical"
        if kind in ("LVT", "RVT", "SLVT") and cell not in areas:
            raise SystemExit(f"vt_mix: no area for {cell}")
        count, area, leakage = totals.get(kind, (0, 0.0, 0.0))
        totals[kind] = (count + 1, area + areas.get(cell, 0.0), leakage + float(row["leakage_w"]))

    cells = sum(totals[kind][0] for kind in totals if kind in ("LVT", "RVT", "SLVT"))
    area = sum(totals[kind][1] for kind in totals if kind in ("LVT", "RVT", "SLVT"))
    print(f"{'flavor':8} {'cells':>8} {'share':>7} {'area um2':>10} {'share':>7} {'leakage uW':>11}")
    for kind in ("LVT", "RVT", "SLVT", "physical", "macro"):
        if kind not in totals:
            continue
        count, kind_area, leakage = totals[kind]
        if kind in ("physical", "macro"):
            print(f"{kind:8} {count:8d} {'':>7} {'':>10} {'':>7} {leakage * 1e6:11.2f}")
        else:
            print(f"{kind:8} {count:8d} {100 * count / cells:6.1f}% {kind_area:10.1f} {100 * kind_area / area:6.1f}% "
                  f"{leakage * 1e6:11.2f}")
    if "SLVT" in totals:
        print("vt_mix: SLVT cells found")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
