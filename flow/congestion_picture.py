# Congestion picture of a global route: python3 flow/congestion_picture.py DEF CONGESTION_REPORT OUT.png [PIXELS]

import re
import subprocess
import sys
import tempfile

def read_def(path):
    units = 1000.0
    die = None
    macros = []
    in_components = False
    for line in open(path):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        elif text.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", text)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif text.startswith("COMPONENTS"):
            in_components = True
        elif text.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"- (\S+) (RM_\S+) .*\( (-?\d+) (-?\d+) \) (\w+)", text)
            if match:
                macros.append((match.group(2), float(match.group(3)) / units, float(match.group(4)) / units))
    return die, macros

def macro_size(master):
    for path in [f"/opt/orfs/flow/platforms/ihp-sg13g2/lef/{master}.lef",
                 f"/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{master}.lef"]:
        try:
            text = open(path).read()
        except OSError:
            continue
        match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
        return float(match.group(1)), float(match.group(2))
    raise SystemExit(f"no LEF for {master}")

def read_report(path):
    pattern = re.compile(r"violation type: (\w+) congestion\n\tsrcs: .*?\n\tcomment: capacity:(\d+) usage:(\d+) "
                         r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    edges = []
    for match in pattern.finditer(open(path).read()):
        capacity, usage = int(match.group(2)), int(match.group(3))
        box = tuple(float(match.group(index)) for index in range(5, 9))
        edges.append((match.group(1), capacity, usage, box))
    return edges

def colour(ratio):
    # each listed gcell edge by its usage over its adjusted capacity: yellow
    # at the capacity, red at twice it and above
    level = max(0.0, min(1.0, ratio - 1.0))
    return (255, int(230 * (1.0 - level)), 0)

def main():
    def_path, report_path, png_path = sys.argv[1:4]
    pixels = int(sys.argv[4]) if len(sys.argv) > 4 else 640
    die, macros = read_def(def_path)
    edges = read_report(report_path)
    scale = pixels / (die[2] - die[0])
    width = pixels
    height = int((die[3] - die[1]) * scale) + 1
    image = [[(24, 24, 24)] * width for _ in range(height)]

    def fill(box, rgb, outline=False):
        x0, y0, x1, y1 = (int(box[0] * scale), int(box[1] * scale), int(box[2] * scale), int(box[3] * scale))
        for y in range(max(0, y0), min(height, y1 + 1)):
            for x in range(max(0, x0), min(width, x1 + 1)):
                if not outline or y in (y0, y1) or x in (x0, x1):
                    image[height - 1 - y][x] = rgb

    for master, x, y in macros:
        size_x, size_y = macro_size(master)
        fill((x, y, x + size_x, y + size_y), (70, 70, 110))
        fill((x, y, x + size_x, y + size_y), (150, 150, 200), outline=True)
    for direction, capacity, usage, box in sorted(edges, key=lambda edge: edge[2] / max(edge[1], 1)):
        ratio = usage / capacity if capacity else 3.0
        fill(box, colour(ratio))
    fill(die, (200, 200, 200), outline=True)

    with tempfile.NamedTemporaryFile(suffix=".ppm") as ppm:
        ppm.write(f"P6 {width} {height} 255\n".encode())
        ppm.write(bytes(value for row in image for pixel in row for value in pixel))
        ppm.flush()
        subprocess.run(["convert", ppm.name, "-colors", "64", png_path], check=True)

    over = sum(1 for edge in edges if edge[2] > edge[1])
    zero = sum(1 for edge in edges if edge[1] == 0)
    print(f"{len(edges)} edges listed, {over} over their adjusted capacity, {zero} of them with no capacity")

main()
