#!/usr/bin/env python3
"""Static IR drop maps of both levels, drawn from the whole sign-off runs."""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tomllib
from datetime import datetime, timezone

import numpy as np

RAILS = ("VDD", "VSS")
LEVELS = (
    ("partition", "gifhorn_partition", "signoff/gifhorn_partition.common.toml"),
    ("top", "gifhorn", "signoff/gifhorn.common.toml"),
)
PARTITION_LEF = "build/gifhorn_partition/abstract/gifhorn_partition.lef"

# Limits in percent of the supply: each level's share at virus power, and the
# specification's figure for the whole block at 1.25 times that power
LEVEL_SHARE_PCT = 0.8
BLOCK_LIMIT_PCT = 2.0
POWER_FACTOR = 1.25

# Colours: eight drop bins from pale yellow to dark red, then the rest
BINS = ["#ffffcc", "#ffeda0", "#fed976", "#feb24c", "#fd8d3c", "#fc4e2a", "#e31a1c", "#b10026"]
WHITE = "#ffffff"
NO_CELLS = "#e0e0e0"
OUTLINE = "#505050"
TAP = "#1f4fb4"
MARK = "#000000"

CONVERT = "/usr/bin/convert"


def fail(message):
    sys.exit(f"ir_picture: {message}")


def rgb(colour):
    return tuple(int(colour[i:i + 2], 16) for i in (1, 3, 5))


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off's ir output

def read_voltages(path, rail, supply):
    names, xs, ys, drops = [], [], [], []
    with open(need(path)) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for row in rows:
            names.append(row[0].replace("\\", ""))
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            volts = float(row[5])
            drops.append(supply - volts if rail == "VDD" else volts)
    if not names:
        fail(f"{path}: no pins")
    return names, np.array(xs), np.array(ys), np.array(drops)


def read_log(path):
    fields = {}
    with open(need(path)) as handle:
        for line in handle:
            if ":" in line:
                key, value = line.split(":", 1)
                fields[key.strip()] = value.strip()
    try:
        return {
            "power_w": float(fields["Total power"].split()[0]),
            "supply_v": float(fields["Supply voltage"].split()[0]),
            "average_v": float(fields["Average IR drop"].split()[0]),
            "worst_v": float(fields["Worstcase IR drop"].split()[0]),
        }
    except (KeyError, ValueError, IndexError):
        fail(f"{path}: no IR report in it")


def read_report(path):
    with open(need(path)) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path}: no ir check")
    items = {}
    for item in check["items"]:
        found = re.match(r"drop/(\w+)$", item["name"])
        if found:
            items[found.group(1)] = (item["status"], item["text"])
    power = report["checks"].get("power", {}).get("items", [])
    total = next((item["text"] for item in power if item["name"] == "total"), "")
    defs = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    return {
        "verdict": report.get("verdict"),
        "ir_status": check.get("status"),
        "items": items,
        "power_text": total,
        "power_mw": report.get("figures", {}).get("power_mw", float("nan")),
        "def": defs[0] if defs else None,
        "def_sha256": report["inputs"][defs[0]] if defs else None,
        "time": datetime.fromtimestamp(os.path.getmtime(path), timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
    }


# Layout: outline, macros and supply feeds

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(need(path)) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def lef_pin_rects(path, pin, layer):
    rects = []
    inside = in_layer = False
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["PIN", pin]:
                inside = True
            elif inside and words[:2] == ["END", pin]:
                break
            elif inside and words[:1] == ["LAYER"]:
                in_layer = words[1] == layer
            elif inside and in_layer and words[:1] == ["RECT"]:
                rects.append(tuple(float(word) for word in words[1:5]))
    return rects


def read_def(path, masters):
    die = None
    components = []
    text = open(need(path)).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not area:
        fail(f"{path}: no DIEAREA")
    die = tuple(float(value) / scale for value in area.groups())
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS")
    for found in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", section.group(1)):
        name, master, x, y, orient = found.groups()
        if master in masters:
            components.append((name.replace("\\", ""), master, float(x) / scale, float(y) / scale, orient))
    return die, components


def component_box(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Drawing

class Picture:
    def __init__(self, die, um_per_pixel, margin=8, band=0):
        self.die = die
        self.scale = um_per_pixel
        self.margin = margin
        self.width = int(math.ceil((die[2] - die[0]) / um_per_pixel)) + 2 * margin
        self.map_height = int(math.ceil((die[3] - die[1]) / um_per_pixel)) + 2 * margin
        self.height = self.map_height + band
        self.image = np.zeros((self.height, self.width, 3), dtype=np.uint8)
        self.image[:, :] = rgb(WHITE)
        self.draws = []

    def pixel(self, x, y):
        column = self.margin + (np.asarray(x) - self.die[0]) / self.scale
        row = self.margin + (self.die[3] - np.asarray(y)) / self.scale
        return column, row

    def rect(self, box, colour, fill=True, line=1):
        left, top = self.pixel(box[0], box[3])
        right, bottom = self.pixel(box[2], box[1])
        left, top = int(math.floor(left)), int(math.floor(top))
        right, bottom = max(int(math.ceil(right)), left + 1), max(int(math.ceil(bottom)), top + 1)
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(right, self.width), min(bottom, self.map_height)
        if fill:
            self.image[top:bottom, left:right] = rgb(colour)
        else:
            self.image[top:top + line, left:right] = rgb(colour)
            self.image[bottom - line:bottom, left:right] = rgb(colour)
            self.image[top:bottom, left:left + line] = rgb(colour)
            self.image[top:bottom, right - line:right] = rgb(colour)

    def drop_map(self, xs, ys, drops, top_of_scale, reach_um):
        columns, rows = self.pixel(xs, ys)
        columns = np.clip(columns.astype(int), 0, self.width - 1)
        rows = np.clip(rows.astype(int), 0, self.map_height - 1)
        worst = np.full((self.map_height, self.width), -1.0)
        np.maximum.at(worst, (rows, columns), drops)

        # Rows are 3.78 um apart, so pixels between them take their neighbours' worst
        reach = max(1, int(math.ceil(reach_um / self.scale)))
        filled = worst.copy()
        for shift_row in range(-reach, reach + 1):
            for shift_column in range(-reach, reach + 1):
                shifted = np.roll(np.roll(worst, shift_row, axis=0), shift_column, axis=1)
                filled = np.where(worst < 0, np.maximum(filled, shifted), filled)
        bins = np.clip((filled / top_of_scale * len(BINS)).astype(int), 0, len(BINS) - 1)
        palette = np.array([rgb(colour) for colour in BINS], dtype=np.uint8)
        mask = filled >= 0
        self.image[:self.map_height][mask] = palette[bins[mask]]

    def circle(self, x, y, radius, label, size):
        column, row = self.pixel(x, y)
        self.draws += ["-fill", "none", "-stroke", MARK, "-strokewidth", "2",
                       "-draw", f"circle {column:.0f},{row:.0f} {column + radius:.0f},{row:.0f}",
                       "-stroke", "none", "-fill", MARK, "-pointsize", str(size),
                       "-draw", f"text {column + radius + 2:.0f},{row - 2:.0f} '{label}'"]

    def text(self, column, row, words, size):
        self.draws += ["-stroke", "none", "-fill", MARK, "-pointsize", str(size),
                       "-draw", f"text {column},{row} '{words}'"]

    def write(self, path):
        ppm = path[:-4] + ".ppm"
        with open(ppm, "wb") as handle:
            handle.write(f"P6 {self.width} {self.height} 255\n".encode())
            handle.write(self.image.tobytes())
        command = [CONVERT, ppm, "+antialias", "-font", "DejaVu-Sans"] + self.draws + ["-strip", path]
        result = subprocess.run(command, capture_output=True, text=True)
        os.remove(ppm)
        if result.returncode != 0 or not os.path.isfile(path):
            fail(f"convert did not write {path}: {result.stderr.strip()}")


def nice_scale(worst_mv):
    for exponent in range(-3, 4):
        for step in (1, 2, 2.5, 5):
            value = step * 10 ** exponent
            if value * len(BINS) >= worst_mv:
                return value * len(BINS)
    return worst_mv


def worst_spots(names, xs, ys, drops, count, separation):
    spots = []
    for index in np.lexsort((np.array(names), -drops)):
        if names[index].startswith("FILLER_"):
            continue
        if all(math.hypot(xs[index] - x, ys[index] - y) >= separation for _, x, y, _ in spots):
            spots.append((names[index], xs[index], ys[index], drops[index]))
        if len(spots) == count:
            break
    return spots


def draw(rail, data, layout, scale_mv, um_per_pixel, path, small):
    names, xs, ys, drops = data["pins"]
    supply = data["log"]["supply_v"]
    band = 44 if small else 70
    picture = Picture(layout["die"], um_per_pixel, margin=6 if small else 12, band=band)
    picture.rect(layout["die"], NO_CELLS)
    picture.drop_map(xs, ys, drops * 1e3, scale_mv, 4.0)
    line = 1 if small else 2
    for box in layout["macros"]:
        picture.rect(box, OUTLINE, fill=False, line=1)
    for box in layout["blocks"]:
        picture.rect(box, OUTLINE, fill=False, line=line)

    # Supply feeds: the top's strap points, or the partition's TopMetal1 pins as ticks
    # above and below the map, since the whole strap is an ideal supply there
    tick_um = (4 if small else 3) * um_per_pixel
    for box in layout["taps"][rail]:
        if layout["feeds_are_pins"]:
            picture.rect((box[0], layout["die"][3], box[2], layout["die"][3] + tick_um), TAP)
            picture.rect((box[0], layout["die"][1] - tick_um, box[2], layout["die"][1]), TAP)
        else:
            grow = max(0.0, 3 * um_per_pixel - (box[2] - box[0])) / 2
            picture.rect((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow), TAP)

    # Hardened blocks: a square at the node where the top's run loads the block
    for name, x, y, drop in layout["block_nodes"][rail]:
        half = (6 if small else 9) * um_per_pixel
        bin_index = min(int(drop * 1e3 / scale_mv * len(BINS)), len(BINS) - 1)
        picture.rect((x - half, y - half, x + half, y + half), BINS[bin_index])
        picture.rect((x - half, y - half, x + half, y + half), MARK, fill=False, line=1)

    radius = 7 if small else 14
    for number, (name, x, y, drop) in enumerate(data["spots"], start=1):
        picture.circle(x, y, radius, str(number), 11 if small else 18)

    # Legend: title, then the eight bins with their edges in mV
    size = 11 if small else 16
    worst_mv = drops.max() * 1e3
    picture.text(6, picture.map_height + size + 2,
                 f"{data['design']} {rail}: worst {worst_mv:.2f} mV ({worst_mv / supply / 10:.3f}%)", size)
    swatch = (picture.width - (44 if small else 70)) // len(BINS)
    top = picture.map_height + size + 8
    bar = 8 if small else 14
    for index, colour in enumerate(BINS):
        left = 6 + index * swatch
        picture.image[top:top + bar, left:left + swatch] = rgb(colour)
        picture.text(left, top + bar + size, f"{scale_mv * index / len(BINS):g}", size - 2)
    picture.text(6 + len(BINS) * swatch - 6, top + bar + size, f"{scale_mv:g} mV", size - 2)
    picture.write(path)


# Figures

def load_level(root, signoff_dir, level, design, config_path, run_suffix):
    run = design + run_suffix
    folder = os.path.join(signoff_dir, run)
    report = read_report(os.path.join(folder, "report.json"))
    # The VSS log gives 0 V as its supply, so percentages take the VDD log's
    supply = read_log(os.path.join(folder, "ir", "VDD.log"))["supply_v"]
    rails = {}
    for rail in RAILS:
        log = read_log(os.path.join(folder, "ir", f"{rail}.log"))
        log["supply_v"] = supply
        pins = read_voltages(os.path.join(folder, "ir", f"{rail}.voltage.csv"), rail, supply)
        rails[rail] = {"design": design, "log": log, "pins": pins}

    def_path = os.path.join(root, report["def"]) if report["def"] else None
    if not def_path:
        fail(f"{folder}/report.json names no DEF")
    report["def_matches"] = os.path.isfile(def_path) and sha256(def_path) == report["def_sha256"]

    sram_dirs = [os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef"),
                 os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")]
    with open(need(os.path.join(root, config_path)), "rb") as handle:
        config = tomllib.load(handle)
    if "include" in config:
        with open(need(os.path.join(root, config["include"])), "rb") as handle:
            config.setdefault("power", {}).update(tomllib.load(handle).get("power", {}))
    lefs = []
    for macro in config.get("macro", []):
        if macro["name"].startswith("RM_"):
            lefs.append(next((os.path.join(folder_name, macro["name"] + ".lef") for folder_name in sram_dirs
                              if os.path.isfile(os.path.join(folder_name, macro["name"] + ".lef"))),
                             os.path.join(sram_dirs[-1], macro["name"] + ".lef")))
        elif "lef" in macro and macro["name"] != "gifhorn_partition":
            lefs.append(os.path.join(root, macro["lef"]))
    # The partition's abstract, whose size and supply pins every release shares
    partition_lef = os.path.join(root, PARTITION_LEF)
    sizes = lef_sizes(lefs + [partition_lef])
    die, components = read_def(def_path, set(sizes))
    block_names = {component[0] for component in components if not component[1].startswith("RM_")}
    layout = {
        "die": die,
        "macros": [component_box(component, sizes) for component in components if component[1].startswith("RM_")],
        "blocks": [component_box(component, sizes) for component in components if component[0] in block_names],
        "taps": {},
        "block_nodes": {},
        "feeds_are_pins": level == "partition",
    }
    for rail in RAILS:
        if level == "partition":
            rects = lef_pin_rects(partition_lef, rail, "TopMetal1")
            tallest = max(rect[3] - rect[1] for rect in rects) if rects else 0
            layout["taps"][rail] = [rect for rect in rects if rect[3] - rect[1] == tallest]
        else:
            sources = config.get("power", {}).get("sources", {}).get(rail, [])
            layout["taps"][rail] = [(x - 7, y - 7, x + 7, y + 7) for _, x, y in sources]
        if not layout["taps"][rail]:
            fail(f"no supply feeds of {rail} for {design}")
        names, xs, ys, drops = rails[rail]["pins"]
        layout["block_nodes"][rail] = [(names[i], xs[i], ys[i], drops[i])
                                       for i in range(len(names)) if names[i] in block_names]
    return {"report": report, "rails": rails, "layout": layout, "design": design, "run": run}


def percent(volts, supply):
    return 100.0 * volts / supply


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append("   * - " + "\n     - ".join(cells))
    return lines + [""]


def figures_table(levels):
    partition, top = levels["partition"], levels["top"]
    supply = top["rails"]["VDD"]["log"]["supply_v"]
    share_mv = LEVEL_SHARE_PCT / 100 * supply * 1e3
    lines = []

    rows = []
    for level in ("partition", "top"):
        data = levels[level]
        for rail in RAILS:
            rail_data = data["rails"][rail]
            status, text = data["report"]["items"].get(rail, ("missing", "no item"))
            found = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text)
            if not found:
                fail(f"{data['design']} {rail}: sign-off's ir item does not read: {text}")
            pct, mv, name, x, y = found.groups()
            rows.append([data["design"], rail, f"{float(pct):.3f}% ({mv} mV), {status}",
                         f"``{name}`` ({float(x):.0f}, {float(y):.0f})",
                         f"{rail_data['log']['average_v'] * 1e3:.2f} mV",
                         f"{data['report']['power_mw']:.1f} mW"])
    lines += list_table(f"Static drop at virus power, each level's share {LEVEL_SHARE_PCT:g}% ({share_mv:.1f} mV)",
                        ["Level", "Rail", "Worst, sign-off", "At (um)", "Average", "Power"], rows)

    rows = []
    for level in ("partition", "top"):
        data = levels[level]
        for rail in RAILS:
            for number, (name, x, y, drop) in enumerate(data["rails"][rail]["spots"], start=1):
                rows.append([data["design"], rail, str(number), f"``{name}``", f"{x:.0f}, {y:.0f}",
                             f"{drop * 1e3:.2f} mV"])
    lines += list_table("Worst spots marked on the maps (no two closer than 8% of the die's width)",
                        ["Level", "Rail", "Spot", "Instance", "x, y (um)", "Drop"], rows)

    # Block: a cell in partition p sees the top's drop at p's pins plus the
    # partition's own drop from its pins to the cell
    rows = []
    block = {}
    limit = BLOCK_LIMIT_PCT / 100 * supply
    for rail in RAILS:
        nodes = sorted(top["layout"]["block_nodes"][rail])
        names, xs, ys, drops = top["rails"][rail]["pins"]
        block_names = {name for name, _, _, _ in nodes}
        own = max(drop for name, drop in zip(names, drops) if name not in block_names)
        inside = partition["rails"][rail]["pins"][3].max()
        through = max(drop for _, _, _, drop in nodes) + inside
        total = max(own, through)
        block[rail] = total
        scaled = POWER_FACTOR * total
        rows.append([rail,
                     ", ".join(f"{drop * 1e3:.2f}" for _, _, _, drop in nodes),
                     f"{inside * 1e3:.2f}",
                     f"{through * 1e3:.2f}",
                     f"{own * 1e3:.2f}",
                     f"{total * 1e3:.2f} ({percent(total, supply):.3f}%)",
                     f"{scaled * 1e3:.2f} ({percent(scaled, supply):.3f}%)",
                     f"{limit * 1e3:.1f} ({BLOCK_LIMIT_PCT:g}%), " + ("met" if scaled <= limit else "missed")])
    names = ", ".join(name for name, _, _, _ in sorted(top["layout"]["block_nodes"]["VDD"]))
    lines += list_table("The block's drop in mV, the top's and the partition's added along the path",
                        ["Rail", f"Top at the partitions' nodes ({names})", "Partition's own worst",
                         "Worst path into a partition", "Top's own cells", "Block at virus power",
                         f"Block at {POWER_FACTOR:g} x virus power", "Limit"], rows)

    lines.append("Runs read:")
    lines.append("")
    for level in ("partition", "top"):
        report = levels[level]["report"]
        lines.append(f"* ``build/signoff/{levels[level]['run']}``: verdict {report['verdict']}, "
                     f"ir {report['ir_status']}, report written {report['time']}, {report['power_text']}. "
                     f"Its DEF, ``{report['def']}`` (sha256 {report['def_sha256'][:12]}), "
                     + ("is the one in the build now." if report["def_matches"] else "has changed in the build since."))
    return "\n".join(lines) + "\n", block


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff", help="folder of the whole sign-off runs")
    parser.add_argument("--run-suffix", default="",
                        help="after the design's name in a run's folder, such as _150mhz for a speed grade's runs")
    parser.add_argument("--out", default="build/pictures", help="folder for the pictures and figures")
    parser.add_argument("--runs", help="copy the reduced pictures into this folder")
    parser.add_argument("--spots", type=int, default=3, help="worst spots marked on each map")
    parser.add_argument("--top-config", default=LEVELS[1][2], help="sign-off configuration of the top's run")
    arguments = parser.parse_args()
    root = os.getcwd()
    if not os.path.isfile(CONVERT):
        fail(f"missing {CONVERT}")

    levels = {}
    for level, design, config in LEVELS:
        if level == "top":
            config = arguments.top_config
        levels[level] = load_level(root, arguments.signoff, level, design, config, arguments.run_suffix)

    small_folder = os.path.join(arguments.out, "small")
    os.makedirs(small_folder, exist_ok=True)
    pictures = {"partition": (1.0, 3.25), "top": (2.0, 7.4)}
    for level, data in levels.items():
        scale_mv = nice_scale(max(data["rails"][rail]["pins"][3].max() for rail in RAILS) * 1e3)
        separation = 0.08 * (data["layout"]["die"][2] - data["layout"]["die"][0])
        for rail in RAILS:
            names, xs, ys, drops = data["rails"][rail]["pins"]
            data["rails"][rail]["spots"] = worst_spots(names, xs, ys, drops, arguments.spots, separation)
            stem = f"ir_{level}_{rail}.png"
            full, small = pictures[level]
            draw(rail, data["rails"][rail], data["layout"], scale_mv, full,
                 os.path.join(arguments.out, stem), small=False)
            draw(rail, data["rails"][rail], data["layout"], scale_mv, small,
                 os.path.join(small_folder, stem), small=True)
            if arguments.runs:
                shutil.copyfile(os.path.join(small_folder, stem), os.path.join(arguments.runs, stem))
        data["scale_mv"] = scale_mv

    table, block = figures_table(levels)
    scales = ", ".join(f"{levels[level]['design']} 0 to {levels[level]['scale_mv']:g} mV" for level in levels)
    table += f"\nColour scales, eight equal bins: {scales}.\n"
    with open(os.path.join(arguments.out, "ir_figures.rst"), "w") as handle:
        handle.write(table)
    print(table)


if __name__ == "__main__":
    main()
