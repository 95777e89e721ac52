#!/usr/bin/env python3
# ============================================================================
# check_sram_gaps.py  Top M4.S.2 markers against the SRAM abstract gaps
# ============================================================================

import re
import sys

RULE   = "M4.S.2"
LAYER  = "M4"
BANK   = "hwb_bank"
SRAM   = "fakeram_256x64"
LEVEL  = "hwb_top"


class CheckError(Exception):
    pass


def nm(value):
    return round(float(value) * 1000)


def inside(inner, outer):
    return (outer[0] <= inner[0] and inner[2] <= outer[2] and
            outer[1] <= inner[1] and inner[3] <= outer[3])


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# SRAM abstract
# ============================================================================
def layer_rects(text):
    rects = []
    layer = None
    for line in text.splitlines():
        fields = line.replace(";", " ").split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif fields[:1] == ["RECT"] and layer == LAYER:
            x0, y0, x1, y1 = (nm(value) for value in fields[-4:])
            rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return rects


def read_abstract(path):
    with open(path) as lef:
        text = lef.read()
    macro = re.search(rf"^MACRO {SRAM}\s(.*?)^END {SRAM}\s", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path} holds no MACRO {SRAM}")
    body = macro.group(1)

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
    if not size:
        raise CheckError(f"{path}: {SRAM} has no SIZE")

    obstruction = re.search(r"^\s*OBS\s(.*?)^\s*END\s", body, re.M | re.S)
    blockages = layer_rects(obstruction.group(1)) if obstruction else []
    if not blockages:
        raise CheckError(f"{path}: {SRAM} has no {LAYER} obstruction")

    signals = []
    supplies = []
    for pin in re.finditer(r"^\s*PIN (\S+)\s(.*?)^\s*END \1\s", body, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        shapes = layer_rects(pin.group(2))
        if use and use.group(1) == "SIGNAL":
            signals += [(pin.group(1), shape) for shape in shapes]
        elif use and use.group(1) in ("POWER", "GROUND"):
            supplies += shapes

    # Gap from a signal pin's east edge to the nearest supply stripe east of
    # it that shares its track
    gaps = []
    for name, pin in signals:
        stripes = [stripe for stripe in supplies
                   if stripe[1] < pin[3] and pin[1] < stripe[3] and stripe[0] > pin[2]]
        if stripes:
            stripe = min(stripes)
            gaps.append((name, (pin[2], max(pin[1], stripe[1]),
                                stripe[0], min(pin[3], stripe[3]))))
    if not gaps:
        raise CheckError(f"{path}: {SRAM} has no signal pin beside a supply stripe on {LAYER}")

    return (nm(size.group(1)), nm(size.group(2))), blockages, gaps


# ============================================================================
# Placements
# ============================================================================
def read_placements(path, master):
    units = None
    die = None
    placements = []
    statement = ""
    in_components = False
    with open(path) as layout:
        for line in layout:
            if not in_components:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("COMPONENTS"):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break

            # One statement per component, across lines
            statement += line
            if ";" not in line:
                continue

            fields = statement.split()
            statement = ""
            if fields[2:3] != [master]:
                continue
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                              " ".join(fields))
            if not place:
                raise CheckError(f"{path}: {plain(fields[1])} is not placed")
            if place.group(3) not in ("N", "S", "FN", "FS"):
                raise CheckError(f"{path}: {plain(fields[1])} is turned ({place.group(3)}), "
                                 "which the check does not map")
            placements.append((plain(fields[1]), int(place.group(1)), int(place.group(2)),
                               place.group(3)))

    if units is None or not die or not in_components:
        raise CheckError(f"{path} lacks its UNITS, DIEAREA or COMPONENTS")
    if not placements:
        raise CheckError(f"{path} places no {master}")

    scale = 1000 / units
    die_box = (round(min(die[0::2]) * scale), round(min(die[1::2]) * scale),
               round(max(die[0::2]) * scale), round(max(die[1::2]) * scale))
    placements = [(name, round(x * scale), round(y * scale), orient)
                  for name, x, y, orient in placements]
    return die_box, placements


# DEF places a cell by the lower left corner of its oriented outline. FN
# mirrors it about its vertical axis, FS about its horizontal one.
def to_cell(rect, placement, size, origin=(0, 0)):
    name, x, y, orient = placement
    width, height = size
    left, bottom, right, top = rect[0] - x, rect[1] - y, rect[2] - x, rect[3] - y
    if orient in ("FN", "S"):
        left, right = width - right, width - left
    if orient in ("FS", "S"):
        bottom, top = height - top, height - bottom
    return (left + origin[0], bottom + origin[1], right + origin[0], top + origin[1])


# ============================================================================
# Markers
# ============================================================================
def read_markers(path):
    markers = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                x0, y0, x1, y1 = (nm(value) for value in fields[1:])
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            if fields[0] == RULE:
                markers.append((number, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return markers


# ============================================================================
# Check
# ============================================================================
# Only the SRAMs inside a bank are searched. The top's own SRAM is a black
# box to its sign-off, which drops the markers at its pins, so a marker there
# is unexpected and fails.
def locate(marker, banks, bank_die, srams, sram_size, blockages):
    bank_size = (bank_die[2] - bank_die[0], bank_die[3] - bank_die[1])
    for bank in banks:
        in_bank = to_cell(marker, bank, bank_size, bank_die[:2])
        if not inside(in_bank, bank_die):
            continue
        for sram in srams:
            in_sram = to_cell(in_bank, sram, sram_size)
            if any(inside(in_sram, blockage) for blockage in blockages):
                return f"{bank[0]} {sram[0]}", in_sram
    return None, None


def um(rect):
    return "({:.3f} {:.3f} {:.3f} {:.3f})".format(*(value / 1000 for value in rect))


def main():
    if len(sys.argv) != 5:
        print(f"usage: {sys.argv[0]} VIOLATIONS.txt TOP.def BANK.def SRAM.lef", file=sys.stderr)
        print(f"SRAM GAPS FAIL {LEVEL}: wrong arguments")
        return 1
    markers_path, top_path, bank_path, lef_path = sys.argv[1:]

    # Inputs
    try:
        sram_size, blockages, gaps = read_abstract(lef_path)
        bank_die, srams = read_placements(bank_path, SRAM)
        _, banks = read_placements(top_path, BANK)
        markers = read_markers(markers_path)
    except (OSError, ValueError, CheckError) as error:
        print(f"SRAM GAPS FAIL {LEVEL}: {error}")
        return 1

    # Each marker in its SRAM
    outside = 0
    for number, marker in markers:
        where, in_sram = locate(marker, banks, bank_die, srams, sram_size, blockages)
        if where is None:
            print(f"SRAM GAPS FAIL: line {number}, {RULE} at {um(marker)} lies in no SRAM of a bank")
            outside += 1
        elif not any(inside(in_sram, gap) for _, gap in gaps):
            print(f"SRAM GAPS FAIL: line {number}, {RULE} at {um(marker)} lies in {where} "
                  f"at {um(in_sram)}, in no pin-to-stripe gap")
            outside += 1

    # Summary
    verdict = "FAIL" if outside else "PASS"
    print(f"SRAM GAPS {verdict} {LEVEL}: {len(markers)} {RULE} markers read, "
          f"{len(markers) - outside} inside pin-to-stripe gaps, {outside} outside "
          f"({len(gaps)} gaps in {SRAM}, {len(banks)} banks of {len(srams)} SRAMs)")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
