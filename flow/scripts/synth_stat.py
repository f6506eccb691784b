#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
from collections import Counter
from pathlib import Path

VT_SUFFIXES = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT", "_SRAM": "SRAM"}
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = CELL.match(line)
                if found:
                    cell = found.group(1)
                    continue
                found = AREA.match(line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def flavour(cell):
    for suffix, name in VT_SUFFIXES.items():
        if cell.endswith(suffix):
            return name
    return None


def kind(cell, macros):
    if cell in macros:
        return "macro"
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "flop"
    if cell.startswith(("DHL", "DLL")):
        return "latch"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Summarize a synthesized netlist by kind and flavour.")
    parser.add_argument("stat_json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", default="")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    stat = json.loads(Path(arguments.stat_json).read_text())
    module = stat["modules"].get("\\" + arguments.top)
    if module is None:
        sys.exit(f"synth_stat: no module {arguments.top} in {arguments.stat_json}")
    counts = Counter(module["num_cells_by_type"])
    areas = liberty_areas(arguments.liberty)
    macros = set(arguments.macros.split())

    generic = sorted(cell for cell in counts if cell.startswith("$"))
    if generic:
        sys.exit(f"synth_stat: unmapped cells {', '.join(generic)}")

    kinds = Counter()
    kind_area = Counter()
    flavours = Counter()
    flavour_area = Counter()
    blackboxes = Counter()
    for cell, count in counts.items():
        if cell not in areas:
            blackboxes[cell] += count
            continue
        cell_kind = kind(cell, macros)
        kinds[cell_kind] += count
        kind_area[cell_kind] += count * areas[cell]
        if cell_kind != "macro":
            name = flavour(cell)
            if name is None:
                sys.exit(f"synth_stat: no threshold flavour in the name {cell}")
            flavours[name] += count
            flavour_area[name] += count * areas[cell]

    standard = sum(count for cell_kind, count in kinds.items() if cell_kind != "macro")
    standard_area = sum(area for cell_kind, area in kind_area.items() if cell_kind != "macro")
    logic = standard - kinds["buffer"] - kinds["tie"]

    lines = [
        f"level                  {arguments.top}",
        f"standard cells         {standard}",
        f"logic cells            {logic}   (buffers and ties aside)",
        f"flops                  {kinds['flop']}",
        f"latches                {kinds['latch']}",
        f"clock gates            {kinds['clock gate']}",
        f"buffers                {kinds['buffer']}",
        f"inverters              {kinds['inverter']}",
        f"ties                   {kinds['tie']}",
        f"macros                 {kinds['macro']}",
        f"standard cell area um2 {standard_area:.2f}",
        f"flop area um2          {kind_area['flop']:.2f}",
        f"macro area um2         {kind_area['macro']:.2f}",
        "",
        "flavour  cells  share  area um2",
    ]
    for name in sorted(flavours):
        share = 100.0 * flavours[name] / standard if standard else 0.0
        lines.append(f"{name:<8} {flavours[name]:>6} {share:5.1f}%  {flavour_area[name]:.2f}")
    if blackboxes:
        lines += ["", "black boxes"]
        lines += [f"  {cell} {count}" for cell, count in sorted(blackboxes.items())]
    lines += ["", "cell                              count"]
    lines += [f"{cell:<34}{count:>6}" for cell, count in sorted(counts.items(), key=lambda item: (-item[1], item[0]))]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
