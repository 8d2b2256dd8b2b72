# Top level floorplan

import argparse
import json
import math
import pathlib
import re
import sys

# Plan in um
SLICE_CHANNEL = 12.0
WEST_MARGIN = 20.0
EAST_MIN_MARGIN = 20.0
EDGE_MARGIN_MIN = 8.0

# The spine takes the height that the 2:1 outline leaves. Below this the
# record input pins no longer fit on the west edge within it, on M4 and M6.
SPINE_MIN = 64.0
CORE_INSET_X = 1.08
CORE_INSET_Y = 1.35
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# Bumps at 50 um pitch for each rail, VSS 25 um from VDD in x and y, and
# mesh straps on M8 and M9 at a quarter of that for each rail
BUMP_PITCH = 50.0
STRAP_PITCH = 12.5

# Slice origins keep every routing layer's tracks, and the rows, aligned
SLICE_GRID_X = 1.728
SLICE_GRID_Y = 0.270

# Pins, on M4 alone where they fit at four tracks, else alternately on M4
# and M6
PIN_LAYERS = ["M4", "M6"]
PIN_TRACK = 0.048
PIN_PITCH_ONE_LAYER = 0.192
PIN_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032}
PIN_LENGTH = 0.5
CORNER_PIN_PITCH = 0.384
CORNER_PIN_START = 3.0

# Row of slices: north row west to east, then south row west to east
NORTH_ROW = [0, 1, 2, 3]
SOUTH_ROW = [4, 5, 6, 7]


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def geometry(slice_width, slice_height):
    """Derive the outline and the slice origins from the slice outline."""
    row_width = 4 * slice_width + 3 * SLICE_CHANNEL
    width = WEST_MARGIN + row_width + EAST_MIN_MARGIN
    height = max(width / 2, 2 * slice_height + SPINE_MIN + 2 * EDGE_MARGIN_MIN)

    # Keep the outline 2:1. A tall slice widens both side margins alike, so
    # that the slice columns stay symmetric about the spine's middle.
    width = snap_up(2 * height, 2 * SITE_WIDTH)
    height = width / 2
    spine = height - 2 * slice_height - 2 * EDGE_MARGIN_MIN
    west_margin = max(WEST_MARGIN, (width - row_width) / 2)

    slices = {}
    south_y = snap_down(EDGE_MARGIN_MIN, SLICE_GRID_Y)
    north_y = snap_up(height - EDGE_MARGIN_MIN - slice_height, SLICE_GRID_Y)
    x = snap_up(west_margin, SLICE_GRID_X)
    for column in range(4):
        if column:
            x = snap_down(x + slice_width + SLICE_CHANNEL, SLICE_GRID_X)
        slices[NORTH_ROW[column]] = (round(x, 3), round(north_y, 3), "R0")
        slices[SOUTH_ROW[column]] = (round(x, 3), round(south_y, 3), "MX")
    # Centre the bump array, so that no pad overhangs the outline
    half = BUMP_PITCH / 2
    x0 = (width - half * math.floor(width / half - 1)) / 2
    y0 = (height - half * math.floor(height / half - 1)) / 2
    bumps = {"VDD": [], "VSS": []}
    for column in range(int((width - 2 * x0) / half + 1e-6) + 1):
        for row in range(int((height - 2 * y0) / half + 1e-6) + 1):
            if column % 2 == row % 2:
                net = "VDD" if column % 2 == 0 else "VSS"
                bumps[net].append([round(x0 + column * half, 3), round(y0 + row * half, 3)])
    core_x, core_y = CORE_INSET_X, CORE_INSET_Y

    spine_bottom = south_y + slice_height
    spine_top = north_y
    east_edge = max(x for x, _, _ in slices.values()) + slice_width
    return {
        "die": [0.0, 0.0, round(width, 3), round(height, 3)],
        "core": [CORE_INSET_X, CORE_INSET_Y, round(width - CORE_INSET_X, 3), round(height - CORE_INSET_Y, 3)],
        "slice": [slice_width, slice_height],
        "slices": slices,
        "spine": [round(spine_bottom, 3), round(spine_top, 3)],
        "east_margin": round(width - east_edge, 3),
        "channel": SLICE_CHANNEL,
        "spine_height": round(spine_top - spine_bottom, 3),
        "bumps": bumps,
        "m9_offset": round((x0 - core_x) % STRAP_PITCH, 3),
        "m8_offset": round((y0 - core_y) % STRAP_PITCH, 3),
    }


def read_slice(tech_lef, slice_lef):
    import odb

    database = odb.dbDatabase.create()
    odb.read_lef(database, tech_lef)
    odb.read_lef(database, slice_lef)
    master = database.findMaster("ce_slice")
    if master is None:
        sys.exit(f"{slice_lef} has no ce_slice")
    units = database.getTech().getDbUnitsPerMicron()
    return master.getWidth() / units, master.getHeight() / units


def outline(arguments):
    """Write the outline for the flow and the plan for the placement step."""
    width, height = read_slice(arguments.tech_lef, arguments.slice_lef)
    plan = geometry(width, height)
    print(f"slice {width} x {height} um")
    print(f"die {plan['die'][2]} x {plan['die'][3]} um, spine {plan['spine_height']} um, east margin {plan['east_margin']} um")
    if plan["spine_height"] < SPINE_MIN - 1e-6:
        sys.exit("spine below its least height")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(
        "# Written by scripts/top_floorplan.py from the slice abstract\n"
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in plan['die'])}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in plan['core'])}\n"
        f"export TOP_M8_OFFSET = {plan['m8_offset']}\n"
        f"export TOP_M9_OFFSET = {plan['m9_offset']}\n"
    )
    print(f"{len(plan['bumps']['VDD'])} VDD and {len(plan['bumps']['VSS'])} VSS bumps")
    plan_path = arguments.out.with_name("floorplan.json")
    plan_path.write_text(json.dumps(plan, indent=2) + "\n")
    print(f"wrote {arguments.out} and {plan_path}")


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def ports_named(block, patterns):
    """Top ports whose base name matches one of the patterns, in pattern order and bit order."""
    found = []
    terms = list(block.getBTerms())
    for pattern in patterns:
        regex = re.compile(pattern)
        group = [term for term in terms if regex.fullmatch(base_name(term.getName()))]
        group.sort(key=lambda term: (base_name(term.getName()), bit_index(term.getName())))
        found += [term for term in group if term not in found]
    return found


def spread(count, low, high):
    """Positions and layers of count pins, evenly over low to high."""
    pitch = snap_down((high - low) / count, PIN_TRACK)
    layers = PIN_LAYERS[:1] if pitch >= PIN_PITCH_ONE_LAYER else PIN_LAYERS
    if pitch * len(layers) < PIN_PITCH_ONE_LAYER:
        sys.exit(f"{count} pins do not fit between {low} and {high} um")
    start = snap_down(low + ((high - low) - pitch * (count - 1)) / 2, PIN_TRACK)
    return [(round(start + index * pitch, 3), layers[index % len(layers)]) for index in range(count)]


def place(arguments):
    """Write the Tcl that places slices, pins and blockages in the open database."""
    import odb

    plan = json.loads(arguments.plan.read_text())
    database = odb.dbDatabase.create()
    odb.read_db(database, str(arguments.odb))
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.xMax() / units
    height = die.yMax() / units
    if abs(width - plan["die"][2]) > 0.01 or abs(height - plan["die"][3]) > 0.01:
        sys.exit("the database outline differs from the plan")
    spine_bottom, spine_top = plan["spine"]
    slice_width, slice_height = plan["slice"]
    commands = ["# Written by scripts/top_floorplan.py"]

    # Place the slices by instance name
    slices = sorted(
        (inst for inst in block.getInsts() if inst.getMaster().getName() == "ce_slice"),
        key=lambda inst: inst.getName(),
    )
    if len(slices) != 8:
        sys.exit(f"found {len(slices)} ce_slice instances, not 8")
    for inst in slices:
        number = int(re.search(r"(\d+)$", inst.getName()).group(1))
        x, y, orientation = plan["slices"][str(number)]
        commands.append(f"place_macro -macro_name {inst.getName()} -location {{{x} {y}}} -orientation {orientation}")
    print(f"placed {len(slices)} slices")

    # Clear the rows beside and between the slices, so that the channels
    # stay plain and cells sit only in the spine and the west and east margins
    core = plan["core"]
    west = min(plan["slices"][str(n)][0] for n in NORTH_ROW)
    east = max(plan["slices"][str(n)][0] for n in NORTH_ROW) + slice_width
    bands = [(west, core[1], east, spine_bottom), (west, spine_top, east, core[3])]
    commands.append("clear_rows {" + " ".join(f"{{{a:.3f} {b:.3f} {c:.3f} {d:.3f}}}" for a, b, c, d in bands) + "}")

    # Block the same bands, so that global placement keeps cells off them
    # too. The macro placer counts blockages as taken area, so they are
    # applied after it.
    blockages = [
        "# Written by scripts/top_floorplan.py",
        *("create_blockage -region {" + " ".join(f"{value:.3f}" for value in band) + "}" for band in bands),
    ]
    arguments.tcl.with_name("blockages.tcl").write_text("\n".join(blockages) + "\n")
    print(f"cleared rows over both slice rows from {west:.1f} to {east:.1f} um")

    placed = set()

    # Record inputs on the west edge within the spine, input 0 to the north
    margin = 2.0
    middle = (spine_bottom + spine_top) / 2
    groups = [
        ("west", ports_named(block, [r"s1_axis_tdata", r"s1_axis_tvalid", r"s1_axis_tlast", r"s1_axis_tready"]), spine_bottom + margin, middle - margin / 2),
        ("west", ports_named(block, [r"s0_axis_tdata", r"s0_axis_tvalid", r"s0_axis_tlast", r"s0_axis_tready"]), middle + margin / 2, spine_top - margin),
        ("east", ports_named(block, [r"m_axis_tdata", r"m_axis_tuser", r"m_axis_tvalid", r"m_axis_tlast", r"m_axis_tready"]), spine_bottom + margin, spine_top - margin),
    ]

    # Core reset on the south edge in the middle channel
    # rst_n gates s0_axis_tready and s1_axis_tready at the west pins and
    # m_axis_tvalid at the east pins without a clock edge, within 600 ps.
    # From the southwest corner the east gate was 1 mm away and took
    # 794 ps after repair (run naturalist_ce_place_4); from the middle each
    # gate is about 470 um away.
    middle_channel = (plan["slices"][str(SOUTH_ROW[1])][0] + slice_width + plan["slices"][str(SOUTH_ROW[2])][0]) / 2
    reset_x = round(snap_down(middle_channel, PIN_TRACK), 3)
    for term in ports_named(block, [r"rst_n"]):
        commands.append(
            f"place_pin -pin_name {{{term.getName()}}} -layer M5 -location {{{reset_x:.3f} 0.000}}"
            f" -pin_size {{{PIN_WIDTH['M5']} {PIN_LENGTH}}} -force_to_die_boundary"
        )
        placed.add(term.getName())
    print(f"placed rst_n on the south edge at {reset_x:.3f} um")

    # Clock, resets, TAP, scan and AHB-Lite at the southwest corner, clk lowest
    corner = ports_named(
        block,
        [r"clk", r"tck", r"trst_n", r"tms", r"tdi", r"tdo", r"tdo_en", r"scan_mode", r"scan_en",
         r"scan_in", r"scan_out", r"hclk", r"hresetn", r"hsel", r"hwrite", r"hready", r"htrans", r"hsize",
         r"hburst", r"hprot", r"haddr", r"hwdata", r"hrdata", r"hreadyout", r"hresp", r"irq"],
    )
    corner_top = CORNER_PIN_START + CORNER_PIN_PITCH * len(corner)
    if corner_top > spine_bottom:
        sys.exit("corner pins reach the spine")
    groups.append(("west", corner, CORNER_PIN_START, corner_top))

    for edge, terms, low, high in groups:
        positions = spread(len(terms), low, high)
        x = 0.0 if edge == "west" else width
        for term, (y, layer) in zip(terms, positions):
            commands.append(
                f"place_pin -pin_name {{{term.getName()}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
                f" -pin_size {{{PIN_LENGTH} {PIN_WIDTH[layer]}}} -force_to_die_boundary"
            )
            placed.add(term.getName())
        print(f"placed {len(terms)} pins on the {edge} edge from {low:.1f} to {high:.1f} um")

    missing = [term.getName() for term in block.getBTerms() if term.getName() not in placed]
    if missing:
        sys.exit(f"ports without a place: {' '.join(missing[:20])}")
    arguments.tcl.write_text("\n".join(commands) + "\n")
    print(f"wrote {arguments.tcl}")


def sources(arguments):
    """Print the bumps as sign-off power sources, points on the M9 straps under each pad."""
    plan = json.loads(arguments.plan.read_text())
    core_x = plan["core"][0]
    half_pad = 8.0
    lines = [
        "# Bumps of the outline in build/naturalist_ce/floorplan, written by",
        "# scripts/top_floorplan.py sources: points on each rail's M9 straps under",
        "# every 16 um pad, at 50 um pitch for each rail and VSS 25 um from VDD.",
        "[power]",
    ]

    # Alternate the rails over the VDD sites, one 50 um array for both
    if arguments.alternate:
        sites = plan["bumps"]["VDD"]
        columns = sorted({x for x, _ in sites})
        rows = sorted({y for _, y in sites})
        plan["bumps"] = {"VDD": [], "VSS": []}
        for x, y in sites:
            net = "VDD" if (columns.index(x) + rows.index(y)) % 2 == 0 else "VSS"
            plan["bumps"][net].append([x, y])
        lines[1:3] = [
            "# scripts/top_floorplan.py sources --alternate: points on each rail's M9",
            "# straps under every 16 um pad, VDD and VSS alternating on one 50 um array.",
        ]
    for net, shift in (("VDD", 0.0), ("VSS", STRAP_PITCH / 2)):
        points = []
        for x, y in plan["bumps"][net]:
            first = core_x + plan["m9_offset"] + shift
            straps = [first + STRAP_PITCH * k for k in range(int((x + half_pad - first) // STRAP_PITCH) + 2)]
            for strap in straps:
                if abs(strap - x) <= half_pad:
                    for dy in (-6.0, 0.0, 6.0):
                        points.append(f'["M9", {strap:.3f}, {y + dy:.3f}]')
        lines.append(f"sources.{net} = [")
        lines += [f"  {point}," for point in points]
        lines.append("]")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="top level floorplan")
    commands = parser.add_subparsers(dest="command", required=True)
    outline_parser = commands.add_parser("outline")
    outline_parser.add_argument("--tech-lef", required=True)
    outline_parser.add_argument("--slice-lef", required=True)
    outline_parser.add_argument("--out", required=True, type=pathlib.Path)
    place_parser = commands.add_parser("place")
    place_parser.add_argument("--plan", required=True, type=pathlib.Path)
    place_parser.add_argument("--odb", required=True, type=pathlib.Path)
    place_parser.add_argument("--tcl", required=True, type=pathlib.Path)
    sources_parser = commands.add_parser("sources")
    sources_parser.add_argument("--plan", required=True, type=pathlib.Path)
    sources_parser.add_argument("--alternate", action="store_true")
    arguments = parser.parse_args()
    if arguments.command == "outline":
        outline(arguments)
    elif arguments.command == "sources":
        sources(arguments)
    else:
        place(arguments)


if __name__ == "__main__":
    main()
