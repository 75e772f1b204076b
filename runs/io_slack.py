#!/usr/bin/env python3
"""Worst slack at each pin interface, read from a sign-off run's timing tables (sta.tsv)."""
import csv
import pathlib
import re
import sys

csv.field_size_limit(sys.maxsize)

INTERFACES = [
    ("DAC bus out", "out", r"dac_data\[\d+\]|dac_frame|blank"),
    ("ADC bus and fault in", "in", r"adc_data\[\d+\]|adc_frame|fault"),
    ("SPI in", "in", r"spi_mosi|spi_cs_n"),
    ("SPI out", "out", r"spi_miso"),
    ("trigger in", "in", r"trigger"),
    ("irq and pulse_active out", "out", r"irq|pulse_active"),
]
CHECKS = {"max": {"setup", "output setup"}, "min": {"hold", "output hold"}}


def worst(table, direction, pattern, limit):
    best = None
    slack_lines = 0
    with open(table, newline="") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            if len(row) < 7:
                raise SystemExit(f"{table}: unparsed slack line {row}")
            slack_lines += 1
            _, kind, check, _, value, end, start = row[:7]
            if kind != limit or check not in CHECKS[limit]:
                continue
            # an input's paths end on registers, an output's on its port
            pin = end if direction == "out" else start
            if direction == "in" and "/" not in end:
                continue
            if re.fullmatch(pattern, pin):
                value = float(value)
                if best is None or value < best[0]:
                    best = (value, start, end)
    if slack_lines == 0:
        raise SystemExit(f"{table}: no slack lines")
    return best


def main(run_dir):
    timing = pathlib.Path(run_dir) / "timing"
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir())
    if not modes:
        raise SystemExit(f"{timing}: no modes")
    print("mode,corner,interface,setup_ns,hold_ns")
    for mode in modes:
        for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
            table = timing / mode / corner / "sta.tsv"
            if not table.is_file():
                raise SystemExit(f"{table}: missing")
            for name, direction, pattern in INTERFACES:
                setup = worst(table, direction, pattern, "max")
                hold = worst(table, direction, pattern, "min")
                cells = [f"{found[0]:.3f}" if found else "no timed path" for found in (setup, hold)]
                print(f"{mode},{corner},{name},{cells[0]},{cells[1]}")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/ptx/signoff_full")
