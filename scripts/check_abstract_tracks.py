import os
import re
import sys
from decimal import Decimal

layer_name = "M7"
chip_share = 3


def fail(message):
    print(f"check_abstract_tracks: {message}")
    sys.exit(2)


if len(sys.argv) != 2:
    fail("usage: check_abstract_tracks.py ABSTRACT.lef")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the kit's track grid and rules can't be read")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# track grid and rules from the kit
with open(os.path.join(platform, "openRoad", "make_tracks.tcl")) as channel:
    grid = re.search(rf"^\s*make_tracks\s+{layer_name}\s+(.*)$", channel.read(), re.M)
with open(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")) as channel:
    rules = re.search(rf"\nLAYER {layer_name}\n(.*?)\nEND {layer_name}\n", channel.read(), re.S)
if not grid or not rules:
    fail(f"no {layer_name} grid in make_tracks.tcl or no {layer_name} in the technology LEF")
offset = re.search(r"-x_offset\s+([0-9.]+)", grid.group(1))
pitch = re.search(r"-x_pitch\s+([0-9.]+)", grid.group(1))
direction = re.search(r"DIRECTION\s+(\w+)", rules.group(1))
width = re.search(r"\n\s*WIDTH\s+([0-9.]+)\s*;", rules.group(1))
table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[0-9.]+\s+([^;]*);", rules.group(1))
if not (offset and pitch and direction and width and table):
    fail(f"{layer_name} offset, pitch, direction, width or spacing table not found")
if direction.group(1) != "VERTICAL":
    fail(f"{layer_name} is expected to run north to south")
rows = table.group(1).split()
if len(rows) % 3 or any(keyword != "WIDTH" for keyword in rows[0::3]):
    fail(f"spacing table of {layer_name} not understood")
spacing_rows = [(Decimal(above), Decimal(spacing)) for above, spacing in zip(rows[1::3], rows[2::3])]

# the abstract, read strictly: a statement that is not understood stops the check
units = None
macros = []
macro = None
section = None
layer = None
with open(sys.argv[1]) as channel:
    lines = channel.read().split("\n")
for number, line in enumerate(lines, 1):
    words = line.split()
    if not words or words[0] == "#":
        continue
    statement = " ".join(words)

    def unparsed():
        fail(f"{sys.argv[1]} line {number} not understood: {line.strip()}")

    if macro is None:
        if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or statement in ("UNITS", "END UNITS", "END LIBRARY"):
            continue
        match = re.fullmatch(r"DATABASE MICRONS (\d+) ;", statement)
        if match:
            units = int(match.group(1))
        elif words[0] == "MACRO" and len(words) == 2:
            macro = {"name": words[1], "size": None, "shapes": []}
            section = "macro"
        else:
            unparsed()
        continue

    if statement == f"END {macro['name']}":
        macros.append(macro)
        macro = None
        continue
    if section == "macro":
        if words[0] in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            continue
        match = re.fullmatch(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", statement)
        if match:
            macro["size"] = (Decimal(match.group(1)), Decimal(match.group(2)))
        elif re.fullmatch(r"ORIGIN 0(\.0*)? 0(\.0*)? ;", statement):
            continue
        elif words[0] == "PIN" and len(words) == 2:
            section = "pin"
            pin = words[1]
        elif statement == "OBS":
            section = "obs"
            layer = None
        else:
            unparsed()
    elif section == "pin":
        if words[0] in ("DIRECTION", "USE", "SHAPE") or words[0].startswith("ANTENNA"):
            continue
        if statement == "PORT":
            section = "port"
            layer = None
        elif statement == f"END {pin}":
            section = "macro"
        else:
            unparsed()
    elif section in ("port", "obs"):
        match = re.fullmatch(r"LAYER (\S+) ;", statement)
        rect = re.fullmatch(r"RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", statement)
        if match:
            layer = match.group(1)
        elif rect and layer:
            if layer == layer_name:
                kind = f"pin {pin}" if section == "port" else "obs"
                macro["shapes"].append((kind, [Decimal(value) for value in rect.groups()]))
        elif statement == "END":
            section = "pin" if section == "port" else "macro"
        else:
            unparsed()
if macro is not None or section not in (None, "macro"):
    fail(f"{sys.argv[1]} ends inside a macro")
if units is None or not macros:
    fail(f"{sys.argv[1]} has no database units or no macro")


def dbu(value):
    scaled = value * units
    if scaled != scaled.to_integral_value():
        fail(f"{value} um is off the {units} per um grid")
    return int(scaled)


def um(value):
    return f"{Decimal(value) / units:.3f}"


first = dbu(Decimal(offset.group(1)))
period = chip_share * dbu(Decimal(pitch.group(1)))
half = dbu(Decimal(width.group(1))) // 2
print(f"reserved {layer_name} tracks at x = {um(first)} + {um(period)} k um from the macro origin")

offenders = 0
blocked_total = 0
for macro in macros:
    if macro["size"] is None:
        fail(f"macro {macro['name']} has no size")
    width_dbu, height_dbu = (dbu(value) for value in macro["size"])
    tracks = (width_dbu - first + period - 1) // period
    blocked = set()
    for kind, rect in macro["shapes"]:
        left, bottom, right, top = (dbu(value) for value in rect)
        left, right = min(left, right), max(left, right)
        bottom, top = min(bottom, top), max(bottom, top)
        shape_width = min(right - left, top - bottom)
        spacing = max(dbu(value) for above, value in spacing_rows if shape_width >= dbu(above))
        reach = half + spacing
        lowest = max(0, (left - reach - first) // period + 1)
        highest = min(tracks - 1, -((first - right - reach) // period) - 1)
        if lowest <= highest:
            offenders += 1
            if offenders <= 20:
                print(f"{kind} {layer_name} ({um(left)} {um(bottom)}) ({um(right)} {um(top)}) covers the reserved "
                      f"track at x = {um(first + lowest * period)}")
            blocked.update(range(lowest, highest + 1))
    if offenders > 20:
        print(f"... {offenders - 20} more")
    blocked_total += len(blocked)
    mirrored = (2 * first - width_dbu) % period
    print(f"macro {macro['name']} {um(width_dbu)} x {um(height_dbu)} um: {len(macro['shapes'])} {layer_name} shapes, "
          f"reserved tracks {tracks}, free from the south edge to the north edge {tracks - len(blocked)}")
    print(f"placement on the chip's reserved tracks: x = {um(period)} k um placed R0 or MX, "
          f"x = {um(mirrored)} + {um(period)} k um placed MY or R180")

print(f"abstract_track_offenders {offenders}")
print(f"reserved_tracks_blocked {blocked_total}")
if offenders or blocked_total:
    sys.exit(1)
