#!/usr/bin/env python3
"""Outline that the utilization targets imply, from both levels' layouts.

  outline.py BUILD_DIR

Reads each level's placed figures (place/figures.txt, flow/report_placed.tcl)
and final figures (final/outline.txt, flow/outline.tcl), and prints, for the
placed cells (the architecture's count) and for the final cells (clock tree,
repair, antenna diodes and tie cells added; fill left out):

- the partition's width at 63%: its height is the macro column's, so the row
  area that the cells need at 63% changes the width by the difference over
  the core's height;
- the row area that the top's logic needs at 60%, against what its logic areas
  and the spine hold (the spine's width is set by the report queue's memories
  and the repeater lanes, not by the logic);
- the die that four such partitions and the spine make, and its area.

Exits 1 when a file or figure is missing or a line does not parse.
"""

import pathlib
import sys

PARTITION = "gifhorn_partition"
TOP = "gifhorn"
EDGE_GAP_UM = 10.0      # partition to die edge (flow/gifhorn.settings.tcl)
CHANNEL_UM = 40.0       # between the two partitions of a column
SPINE_UM = 330.0        # the top's spine between the columns
DIE_LIMIT_UM2 = 7.0e6   # the specification's block outline


def figures(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: cannot parse {line!r}")
        try:
            values[fields[0]] = float(fields[1])
        except ValueError:
            if fields[0] != "mode":
                raise ValueError(f"{path}:{number}: {line!r} is not a number") from None
    return values


def need(values, path, *keys):
    missing = [key for key in keys if key not in values]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    return [values[key] for key in keys]


def outline(build):
    part_final_path = build / PARTITION / "final" / "outline.txt"
    top_final_path = build / TOP / "final" / "outline.txt"
    part_final = figures(part_final_path)
    top_final = figures(top_final_path)
    part_width, part_height, part_core_height, part_rows, part_target = need(
        part_final, part_final_path, "die_width_um", "die_height_um", "core_height_um", "row_area_um2",
        "utilization_target_pct")
    die_width, die_height, top_rows, top_target = need(
        top_final, top_final_path, "die_width_um", "die_height_um", "row_area_um2", "utilization_target_pct")
    counts = {}
    for count, folder, name in (("placed", "place", "figures.txt"), ("final", "final", "outline.txt")):
        part_path = build / PARTITION / folder / name
        top_path = build / TOP / folder / name
        (part_cells,) = need(figures(part_path), part_path, "cell_area_um2")
        (top_cells,) = need(figures(top_path), top_path, "cell_area_um2")
        counts[count] = (part_cells, top_cells)

    lines = [
        "Outline implied by the utilization targets",
        f"drawn: partition {part_width:.1f} x {part_height:.1f} um, die {die_width:.1f} x {die_height:.1f} um "
        f"= {die_width * die_height / 1e6:.3f} mm2; partition rows {part_rows:.0f} um2, "
        f"top logic-area rows {top_rows:.0f} um2",
    ]
    for count, (part_cells, top_cells) in counts.items():
        part_need = part_cells * 100.0 / part_target
        width = part_width + (part_need - part_rows) / part_core_height
        top_need = top_cells * 100.0 / top_target
        implied_width = 2 * (EDGE_GAP_UM + width) + SPINE_UM
        implied_height = 2 * (EDGE_GAP_UM + part_height) + CHANNEL_UM
        area = implied_width * implied_height
        lines += [
            f"{count} cells: partition {part_cells:.0f} um2 ({100.0 * part_cells / part_rows:.1f}% of its rows), "
            f"top logic {top_cells:.0f} um2 ({100.0 * top_cells / top_rows:.1f}% of its logic areas)",
            f"  partition at {part_target:.0f}%: rows {part_need:.0f} um2, width {width:.1f} um "
            f"x {part_height:.1f} um = {width * part_height / 1e6:.3f} mm2",
            f"  top logic at {top_target:.0f}%: rows {top_need:.0f} um2 "
            f"({top_need - top_rows:+.0f} um2 against its logic areas), spine stays {SPINE_UM:.0f} um",
            f"  die {implied_width:.1f} x {implied_height:.1f} um = {area / 1e6:.3f} mm2 "
            f"({'within' if area <= DIE_LIMIT_UM2 else 'above'} the 7 mm2 limit)",
        ]
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        print(outline(pathlib.Path(sys.argv[1])))
    except (OSError, ValueError) as error:
        print(f"outline: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
