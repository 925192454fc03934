#!/usr/bin/env python3
"""Writes the receive macro's abstract, views/rx_macro.lef."""

import math
import pathlib

WIDTH = 240.0
HEIGHT = 45.0

# M5 tracks as the platform lays them (pitch 0.048, offset 0.012, width 0.024).
# Pins land on router tracks when the macro origin sits on a multiple of 0.24 um,
# which also puts the M8 stripes on M8 tracks.
M5_PITCH = 0.048
M5_OFFSET = 0.012
M5_WIDTH = 0.024
PIN_LENGTH = 0.24
PIN_STRIP = 1.0

LANES = 4
LANE_BITS = 192
LANE_CENTER = 16.5
LANE_STEP = 69.0
PIN_TRACKS = 2

REFCLK_TRACK = 2494
CLK_OUT_TRACK = 2500

# M8 stripes on the platform's M8 tracks (pitch 0.08, offset 0.116)
M8_PITCH = 0.08
M8_OFFSET = 0.116
STRIPE_WIDTH = 1.6
STRIPE_TRACKS = 56
FIRST_STRIPE_TRACK = 27
STRIPES = 10
STRIPE_INSET = 1.0


def track_x(track):
    return M5_OFFSET + track * M5_PITCH


def signal_pin(name, direction, track):
    x = track_x(track)
    rect = (x - M5_WIDTH / 2, HEIGHT - PIN_LENGTH, x + M5_WIDTH / 2, HEIGHT)
    return [
        f"  PIN {name}",
        f"    DIRECTION {direction} ;",
        "    USE SIGNAL ;",
        "    PORT",
        "      LAYER M5 ;",
        "        RECT " + " ".join(f"{v:.3f}" for v in rect) + " ;",
        "    END",
        f"  END {name}",
    ]


def lane_pins(lane):
    middle = math.floor((LANE_CENTER + LANE_STEP * lane - M5_OFFSET) / M5_PITCH + 0.5)
    names = [f"smp_data[{LANE_BITS * lane + bit}]" for bit in range(LANE_BITS)]
    names.append(f"smp_valid[{lane}]")
    first = middle - PIN_TRACKS * (len(names) // 2)
    lines = []
    for index, name in enumerate(names):
        lines += signal_pin(name, "OUTPUT", first + PIN_TRACKS * index)
    return lines


def supply_pin(name, use, stripes):
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M8 ;"]
    for track in stripes:
        y = M8_OFFSET + track * M8_PITCH
        rect = (STRIPE_INSET, y - STRIPE_WIDTH / 2, WIDTH - STRIPE_INSET, y + STRIPE_WIDTH / 2)
        lines.append("        RECT " + " ".join(f"{v:.3f}" for v in rect) + " ;")
    return lines + ["    END", f"  END {name}"]


def obstruction():
    lines = ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        top = HEIGHT - PIN_STRIP if layer == "M5" else HEIGHT
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {top:.3f} ;"]
    return lines + ["  END"]


def main():
    stripe_tracks = [FIRST_STRIPE_TRACK + STRIPE_TRACKS * index for index in range(STRIPES)]
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO rx_macro",
        "  CLASS BLOCK ;",
        "  FOREIGN rx_macro 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    # The tree builder takes no root from a pin marked USE CLOCK, so both clock pins stay SIGNAL
    lines += signal_pin("refclk", "INPUT", REFCLK_TRACK)
    lines += signal_pin("clk_out", "OUTPUT", CLK_OUT_TRACK)
    for lane in range(LANES):
        lines += lane_pins(lane)

    lines += supply_pin("VDDA", "POWER", stripe_tracks[0::2])
    lines += supply_pin("VSS", "GROUND", stripe_tracks[1::2])
    lines += obstruction()
    lines += ["END rx_macro", "", "END LIBRARY", ""]

    target = pathlib.Path(__file__).resolve().parent / "rx_macro.lef"
    target.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
