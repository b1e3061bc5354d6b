#!/usr/bin/env python3
# Chain table of the test access guide

import json
import re
import sys

START = ".. chain table start"
END = ".. chain table end"


def read(path, design):
    with open(path) as handle:
        definitions = json.load(handle)
    if definitions.get("design") != design:
        sys.exit(f"chain_table: FAIL, {path} defines {definitions.get('design')}, not {design}")
    return definitions


def lockup_text(chain):
    if not chain["lockups"]:
        return "none"
    return ", ".join(f"{lockup['instance']} after cell {lockup['after_cell']:,} ({lockup['clock_tree']} tree)"
                     for lockup in chain["lockups"])


def table(title, header, widths, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: chain_table.py TILE_DEFINITIONS TOP_DEFINITIONS GUIDE")
    tile = read(sys.argv[1], "bsa_tile")
    top = read(sys.argv[2], "baelo_bsa")
    guide = sys.argv[3]

    # Write one row per chain
    rows = []
    for chain in top["chains"]:
        segments = [segment for segment in chain["segments"] if "tile" not in segment]
        parts = [segment for segment in chain["segments"] if "tile" in segment]
        own = sum(segment["last"] - segment["first"] + 1 for segment in segments)
        tile_text = ", ".join(f"{segment['tile']} chain {segment['tile_chain']}" for segment in parts)
        rows.append([f"{chain['index']}", f"{chain['scan_in']}, {chain['scan_out']}", f"{chain['length']:,}",
                     f"{own:,} top, then {tile_text}", f"{chain['clock']['port']}, {chain['clock']['edge']}",
                     lockup_text(chain), "yes" if chain["output_inverted"] else "no"])
    tile_rows = [[f"{chain['index']}", f"{chain['scan_in']}, {chain['scan_out']}", f"{chain['length']:,}",
                  f"{chain['clock']['port']}, {chain['clock']['edge']}", lockup_text(chain),
                  "yes" if chain["output_inverted"] else "no"] for chain in tile["chains"]]
    lines = [START, "", f".. Written by make scan-definitions-table from {top['source']['database']} and "
             f"{tile['source']['database']}.", ""]
    lines += table("Boundary chains of baelo_bsa", ["Chain", "Ports", "Length", "Cells", "Clock", "Lockup latches",
                                                    "Inverted"], [6, 16, 9, 22, 10, 28, 9], rows)
    lines += table("Chains of each bsa_tile", ["Chain", "Ports", "Length", "Clock", "Lockup latches", "Inverted"],
                   [8, 22, 12, 14, 30, 14], tile_rows)
    lines.append(END)

    # Replace the table between its markers
    with open(guide) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(START) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"chain_table: FAIL, {guide} has no '{START}' and '{END}' markers")
    text = pattern.sub(lambda match: "\n".join(lines), text)
    with open(guide, "w") as handle:
        handle.write(text)
    print(f"chain_table: {len(rows)} boundary chains and {len(tile_rows)} tile chains written to {guide}")


main()
