#!/usr/bin/env python3
# ============================================================================
# layout_picture.py  PNG of a placed level from its DEF
# ============================================================================
"""Draws a level's DEF with OpenROAD's image writer."""

import argparse
import os
import subprocess
import sys
import tempfile

PLATFORM_DIR = os.environ.get(
    "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
FINEST_UM_PER_PIXEL = 0.2
KIT_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
]


def build_script(def_file, png_file, lefs, width_um_per_pixel, supplies):
    lines = [f"read_lef {{{os.path.join(PLATFORM_DIR, lef)}}}" for lef in KIT_LEFS]
    lines += [f"read_lef {{{lef}}}" for lef in lefs]
    lines.append(f"read_def {{{def_file}}}")
    # cells show as outlines once the rails, rows and pin layers are hidden
    hidden = ["Rows/*", "Layers/M1", "Layers/M2"]
    if not supplies:
        hidden += ["Nets/Power", "Nets/Ground"]
    options = " ".join(f"-display_option {{{{{name}}} false}}" for name in hidden)
    lines.append(f"save_image -resolution {width_um_per_pixel} {options} {{{png_file}}}")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF beyond the kit's")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--supplies", action="store_true", help="draw the supply nets too")
    args = parser.parse_args()

    # cells narrower than a few pixels are not drawn, so a large die gets a
    # wider picture than asked for
    resolution = min(die_width_um(args.def_file) / args.width, FINEST_UM_PER_PIXEL)
    script = build_script(os.path.abspath(args.def_file), os.path.abspath(args.png_file),
                          [os.path.abspath(lef) for lef in args.lef], resolution, args.supplies)
    env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_file = handle.name
    try:
        result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", script_file],
                                env=env, capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script_file)
    if result.returncode != 0 or not os.path.exists(args.png_file):
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit(f"no picture written for {args.def_file}")
    print(f"wrote {args.png_file}")


if __name__ == "__main__":
    main()
