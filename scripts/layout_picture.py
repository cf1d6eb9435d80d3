#!/usr/bin/env python3
# ============================================================================
# layout_picture.py  PNG of a placed level from its DEF
# ============================================================================
"""Draws a level's DEF with OpenROAD's image writer, scaled down for a README."""

import argparse
import os
import struct
import subprocess
import sys
import tempfile
import zlib

import numpy

PLATFORM_DIR = os.environ.get(
    "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
KIT_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
]

# The image writer leaves out cells narrower than a few pixels, so the
# layout is drawn at this many microns a pixel or finer and then averaged
# down to the width asked for. Colours are rounded to a few levels, which
# keeps the file small
DRAWN_UM_PER_PIXEL = 0.1
COLOUR_LEVELS = 32


def build_script(def_file, image_file, lefs, width_pixels, supplies):
    lines = [f"read_lef {{{os.path.join(PLATFORM_DIR, lef)}}}" for lef in KIT_LEFS]
    lines += [f"read_lef {{{lef}}}" for lef in lefs]
    lines.append(f"read_def {{{def_file}}}")
    # cells show as outlines once the rails, rows and pin layers are hidden
    hidden = ["Rows/*", "Layers/M1", "Layers/M2"]
    if not supplies:
        hidden += ["Nets/Power", "Nets/Ground"]
    options = " ".join(f"-display_option {{{{{name}}} false}}" for name in hidden)
    lines.append(f"save_image -width {width_pixels} {options} {{{image_file}}}")
    return "\n".join(lines) + "\n"


def die_width_um(def_file):
    units = 1000.0
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                xs = numbers[0::2]
                return (max(xs) - min(xs)) / units
    raise SystemExit(f"no DIEAREA in {def_file}")


def read_ppm(path):
    with open(path, "rb") as stream:
        data = stream.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P6" or fields[3] != b"255":
        raise SystemExit(f"{path} is no 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(data, dtype=numpy.uint8, count=width * height * 3, offset=position + 1)
    return pixels.reshape(height, width, 3)


def shrink(pixels, factor):
    """Averages blocks of factor x factor pixels."""
    height = pixels.shape[0] // factor * factor
    width = pixels.shape[1] // factor * factor
    blocks = pixels[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    return blocks.mean(axis=(1, 3))


def write_png(path, pixels, comment):
    step = 255.0 / (COLOUR_LEVELS - 1)
    image = numpy.clip(numpy.round(pixels / step) * step, 0, 255).astype(numpy.uint8)
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", b"Comment\x00" + comment) +
                     chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF beyond the kit's")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--supplies", action="store_true", help="draw the supply nets too")
    args = parser.parse_args()

    factor = max(1, int(-(-die_width_um(args.def_file) / DRAWN_UM_PER_PIXEL // args.width)))
    env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    with tempfile.TemporaryDirectory() as folder:
        drawn = os.path.join(folder, "drawn.ppm")
        script = os.path.join(folder, "draw.tcl")
        with open(script, "w") as handle:
            handle.write(build_script(os.path.abspath(args.def_file), drawn,
                                      [os.path.abspath(lef) for lef in args.lef], args.width * factor,
                                      args.supplies))
        result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", script],
                                env=env, capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not os.path.exists(drawn):
            sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
            raise SystemExit(f"no picture drawn for {args.def_file}")
        comment = f"Generated by scripts/layout_picture.py from {args.def_file}"
        write_png(args.png_file, shrink(read_ppm(drawn), factor), comment.encode("latin-1"))
    print(f"wrote {args.png_file}, {os.path.getsize(args.png_file) // 1024} kB")


if __name__ == "__main__":
    main()
