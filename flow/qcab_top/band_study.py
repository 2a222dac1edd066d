#!/usr/bin/env python3
# ------------------------------------------------------------------
# band_study.py     Bus lengths and cuts of the top's north band
# ------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
BUILD = os.environ.get("BUILD", "build")
HERE = os.path.dirname(os.path.abspath(__file__))

# ------------------------------------------------------------------
# Outline, from floorplan.tcl and the build's floorplan log
# ------------------------------------------------------------------

DIE_WIDTH = 505.872
CORE_WEST, CORE_EAST = 1.08, 504.792
CORE_NORTH = 269.46
PART_X = [9.936 + 123.984 * k for k in range(4)]
PART_TOP = 140.4
HALO = 1.08
ROB_W, ROB_H = 16.72, 84.0
MBB_W, MBB_H = 8.36, 33.6
ROB_CHANNEL = 10.8
MBB_CHANNEL = 10.784
NORTH_STRIP = 8.1
PIN_REGISTER_Y = CORE_NORTH - 1.6
CENTRE = DIE_WIDTH / 2.0
QUARTERS = range(4)
PORTS = range(4)

# Every layer keeps a quarter of its tracks back at global routing
# (global_route.tcl and route.tcl), so three quarters are usable.
USABLE = 0.75


def snap(value, origin, pitch):
    return origin + round((value - origin) / pitch) * pitch


def mean_point(points):
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

def lef_pins(path):
    pins = {}
    text = open(path).read()
    for name, body in re.findall(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
        rect = re.search(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+)", body)
        if rect:
            x0, y0, x1, y1 = (float(rect.group(i)) for i in range(2, 6))
            pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return pins


def pin_mean_y(pins, base):
    ys = [y for name, (x, y) in pins.items() if re.fullmatch(re.escape(base) + r"(\[\d+\])?", name)]
    return sum(ys) / len(ys)


def tech_layers(path):
    layers = {}
    text = open(path).read()
    for name, body in re.findall(r"^LAYER (M\d)\n(.*?)^END \1", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        pitch = [float(v) for v in re.search(r"\n\s*PITCH ([\d. ]+);", body).group(1).split()]
        width = float(re.search(r"\n\s*WIDTH ([\d.]+)", body).group(1))
        spacing = re.search(r"SPACINGTABLE.*?;", body, re.S)
        wide = float(spacing.group(0).split()[-2]) if spacing else 0.0
        first_last = re.search(r"FIRSTLASTPITCH ([\d.]+)", body)
        layers[name] = {
            "direction": direction, "pitch": pitch[-1], "width": width, "wide_spacing": wide,
            "first_last": float(first_last.group(1)) if first_last else None,
        }
    return layers


def pdn_stripes(path):
    stripes = {}
    for line in open(path):
        match = re.search(r"add_pdn_stripe -grid core -layer (M\d) -width ([\d.]+) -pitch ([\d.]+)(.*)", line)
        if match:
            stripes[match.group(1)] = (float(match.group(2)), float(match.group(3)), "followpins" in match.group(4))
    return stripes


def signal_tracks_per_um(layers, stripes, row=0.27):
    """Horizontal signal tracks per um of height, M2 to M7, after the supply straps"""
    density = {}
    for name in ("M2", "M3", "M4", "M5", "M6", "M7"):
        layer = layers[name]
        if layer["direction"] != "HORIZONTAL":
            continue
        if layer["first_last"]:
            # M2 tracks repeat by row: two end pitches and the inner pitch, one track on the rail
            per_row = 1 + round((row - 2 * layer["first_last"]) / layer["pitch"]) + 1
            per_um = per_row / row
        else:
            per_um = 1.0 / layer["pitch"]
        if name in stripes:
            width, pitch, followpins = stripes[name]
            if followpins:
                per_um -= 1.0 / row
            else:
                window = width + 2 * layer["wide_spacing"] + layer["width"]
                per_um -= 2 * (window / layer["pitch"]) / pitch
        density[name] = per_um
    return density


def edge_pins_per_um(layers, stripes):
    """M5 pins per um of die edge, two tracks a pin, clear of the M5 straps"""
    layer = layers["M5"]
    width, pitch, _ = stripes["M5"]
    window = width + 2 * layer["wide_spacing"] + layer["width"]
    tracks = 1.0 / layer["pitch"] - 2 * (window / layer["pitch"]) / pitch
    return tracks / 2


def read_def(path):
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    pin_start = re.compile(r"^\s*- (\S+) \+ NET")
    pin_place = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    cells, pins = {}, {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                if line.startswith("END PINS"):
                    break
                section = None
                continue
            if section == "components":
                match = component.match(line)
                if match:
                    cells[match.group(1).replace("\\", "")] = (
                        match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000, match.group(5))
            elif section == "pins":
                match = pin_start.match(line)
                if match:
                    current = match.group(1)
                match = pin_place.search(line)
                if match and current:
                    pins[current] = (int(match.group(1)) / 1000, int(match.group(2)) / 1000)
                    current = None
    return cells, pins


# ------------------------------------------------------------------
# Bus groups
# ------------------------------------------------------------------
# Each edge is a register-to-register (or pin) stage of the RTL, split by
# 128-bit quarter where the line is split across macros.

ROWS = [
    ("ROB write", "mesh_rsp_rd_data pins to rsp_data"),
    ("ROB write", "rsp_data to check_data"),
    ("ROB write", "check_data to bank 0 write data"),
    ("ROB write", "check_data to bank 1 write data"),
    ("ROB write", "check_data to write queue"),
    ("ROB write", "write queue to both banks' write data"),
    ("ROB read", "bank 0 read register to centre"),
    ("ROB read", "bank 1 read register to centre"),
    ("ROB read", "centre to west side register"),
    ("ROB read", "centre to east side register"),
    ("Completion", "side to completion registers"),
    ("Completion", "completion registers to cpl pins"),
    ("Write lines", "wline pins to input registers"),
    ("Write lines", "input to line registers"),
    ("Write lines", "line registers to MBB write data"),
    ("Write lines", "line masks to mask table"),
    ("mesh_wdat", "MBB read ports to mesh_wdat registers"),
    ("mesh_wdat", "mask table to mesh_wdat_mask"),
    ("mesh_wdat", "mesh_wdat registers to pins"),
    ("mesh_req", "preq pins to request registers"),
    ("mesh_req", "request registers to queues"),
    ("mesh_req", "queue heads to lane registers"),
    ("mesh_req", "lane registers to mesh_req pins"),
    ("Ordering", "response tags to table lookup"),
    ("Ordering", "table and response check"),
    ("Ordering", "request issue to table"),
    ("Ordering", "ROB write queue tags to table"),
    ("Ordering", "table and ROB scheduler"),
    ("Ordering", "ROB check, queue and bank commands"),
]


def edges():
    result = []

    def add(row, source, sink, bits):
        result.append((row, source, sink, bits))

    for q in QUARTERS:
        add(0, f"rsp_pin.{q}", f"rsp.{q}", 128)
        add(1, f"rsp.{q}", f"check.{q}", 128)
        add(2, f"check.{q}", f"write0.{q}", 128)
        add(3, f"check.{q}", f"write1.{q}", 128)
        add(4, f"check.{q}", f"queue.{q}", 128)
        add(5, f"queue.{q}", f"write0.{q}", 128)
        add(5, f"queue.{q}", f"write1.{q}", 128)
        add(6, f"held0.{q}", f"centre.{q}", 128)
        add(7, f"held1.{q}", f"centre.{q}", 128)
        add(8, f"centre.{q}", f"west.{q}", 128)
        add(9, f"centre.{q}", f"east.{q}", 128)
        for port in PORTS:
            side = "west" if port < 2 else "east"
            add(10, f"{side}.{q}", f"cpl{port}.{q}", 128)
            add(11, f"cpl{port}.{q}", f"cplpin{port}.{q}", 128)
            add(12, f"wlpin{port}.{q}", f"in{port}.{q}", 144)
            add(13, f"in{port}.{q}", f"line{port}.{q}", 144)
            add(14, f"line{port}.{q}", f"mbbw.{q}", 128)
            add(15, f"line{port}.{q}", "mask", 16)
        add(16, f"mbbr.{q}", f"wdat.{q}", 128)
        add(17, "mask", f"wdat.{q}", 16)
        add(18, f"wdat.{q}", f"wdat_pin.{q}", 144)
    for port in PORTS:
        add(19, f"preqpin{port}", f"req_in{port}", 52)
        add(20, f"req_in{port}", "req_queue", 48)
    add(21, "req_queue", "req_lane", 192)
    add(22, "req_lane", "req_pin", 100)
    add(23, "rsp_ctl", "order", 16)
    add(24, "order", "check_ctl", 8)
    add(24, "check_ctl", "order", 24)
    add(25, "req_queue", "order", 20)
    add(26, "queue_ctl", "order", 36)
    add(27, "order", "rob_sched", 56)
    add(27, "rob_sched", "order", 8)
    add(28, "rsp_ctl", "check_ctl", 13)
    add(28, "check_ctl", "queue_ctl", 9)
    add(28, "rob_sched", "bankcmd0", 10)
    add(28, "rob_sched", "bankcmd1", 10)
    return result


# ------------------------------------------------------------------
# Positions read from a placed layout
# ------------------------------------------------------------------

def bit_of(name):
    match = re.search(r"\[(\d+)\]\$", name) or re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def measured_positions(cells, pins, port_pins, macro_pins):
    groups = defaultdict(list)
    registers = {name: (x, y) for name, (master, x, y, orient) in cells.items()
                 if re.match(r"(SDF|DFF)", master)}

    def quarter(name, mask=False):
        bit = bit_of(name)
        return bit // (16 if mask else 128)

    patterns = [
        (r"u_rob\.rsp_data\[", "rsp", False), (r"u_rob\.check_data\[", "check", False),
        (r"u_rob\.g_queue\[\d\]\.data\[", "queue", False),
        (r"u_rob\.bank0_write_data\[", "write0", False), (r"u_rob\.bank1_write_data\[", "write1", False),
        (r"u_rob\.bank0_held_data\[", "held0", False), (r"u_rob\.bank1_held_data\[", "held1", False),
        (r"u_rob\.centre_data\[", "centre", False), (r"u_rob\.west_data\[", "west", False),
        (r"u_rob\.east_data\[", "east", False),
        (r"u_mbb\.mbb_write_data\[", "mbbw", False), (r"u_mbb\.mesh_wdat_data\[", "wdat", False),
        (r"u_mbb\.mesh_wdat_mask\[", "wdat", True),
    ]
    for port in PORTS:
        patterns += [
            (rf"u_rob\.g_cpl\[{port}\]\.out_data\[", f"cpl{port}", False),
            (rf"u_mbb\.g_port\[{port}\]\.in_data\[", f"in{port}", False),
            (rf"u_mbb\.g_port\[{port}\]\.in_mask\[", f"in{port}", True),
            (rf"u_mbb\.g_port\[{port}\]\.line_data\[", f"line{port}", False),
            (rf"u_mbb\.g_port\[{port}\]\.line_mask\[", f"line{port}", True),
        ]
    whole = [
        (r"u_mbb\.g_mask", "mask"),
        (r"u_req_arb\.g_port\[\d\]\.(entry|head)", "req_queue"),
        (r"u_req_arb\.mesh_req", "req_lane"),
        (r"u_rob\.(rsp_(tag|half|status|valid)|write_ack_(tag|status|valid))", "rsp_ctl"),
        (r"u_order\.", "order"),
        (r"u_rob\.(check_(tag|entry|valid|half|status)|ack_check|last_)", "check_ctl"),
        (r"u_rob\.(command_|line_credits|ack_credits|credit_|u_read_arbiter|queue_head"
         r"|queue_read|queue_write|queue_entry_valid)", "rob_sched"),
        (r"u_rob\.g_queue\[\d\]\.(tag|bank)", "queue_ctl"),
        (r"u_rob\.bank0_addr", "bankcmd0"), (r"u_rob\.bank1_addr", "bankcmd1"),
    ]
    whole += [(rf"u_req_arb\.g_port\[{port}\]\.in_", f"req_in{port}") for port in PORTS]
    compiled = [(re.compile(p), node, mask) for p, node, mask in patterns]
    registered = set()
    compiled_whole = [(re.compile(p), node) for p, node in whole]
    for name, point in registers.items():
        for pattern, node, mask in compiled:
            if pattern.match(name):
                groups[f"{node}.{quarter(name, mask)}"].append(point)
                registered.add(f"{node}.{quarter(name, mask)}")
                break
        else:
            for pattern, node in compiled_whole:
                if pattern.match(name):
                    groups[node].append(point)
                    registered.add(node)
                    break

    # Top pins
    for name, point in pins.items():
        bit = bit_of(name)
        if name.startswith("mesh_rsp_rd_data["):
            groups[f"rsp_pin.{bit // 128}"].append(point)
        elif name.startswith("mesh_wdat_data["):
            groups[f"wdat_pin.{bit // 128}"].append(point)
        elif name.startswith("mesh_wdat_mask["):
            groups[f"wdat_pin.{bit // 16}"].append(point)
        elif name.startswith("mesh_req_"):
            groups["req_pin"].append(point)

    # Partition pins and MBB read ports
    for port in PORTS:
        origin = cells[f"u_port{port}"][1:3]
        for name, (x, y) in port_pins.items():
            point = (origin[0] + x, origin[1] + y)
            bit = bit_of(name)
            if name.startswith("cpl_data["):
                groups[f"cplpin{port}.{bit // 128}"].append(point)
            elif name.startswith("wline_data["):
                groups[f"wlpin{port}.{bit // 128}"].append(point)
            elif name.startswith("wline_mask["):
                groups[f"wlpin{port}.{bit // 16}"].append(point)
            elif name.startswith("preq_"):
                groups[f"preqpin{port}"].append(point)
    for name, (master, x, y, orient) in cells.items():
        match = re.search(r"u_mbb_sram(\d)", name)
        if master == "fakeregfile_128x64" and match:
            pin_x = x + MBB_W if orient in ("FN", "MY") else x
            groups[f"mbbr.{int(match.group(1)) // 2}"].append((pin_x, y + macro_pins["mbb_read"]))
    positions = {node: mean_point(points) for node, points in groups.items()}
    counts = {node: len(points) for node, points in groups.items() if node in registered}
    return positions, counts


# ------------------------------------------------------------------
# Arrangements
# ------------------------------------------------------------------

def pairs(units, x, channel, width):
    """Macros in pairs, a mirrored copy then a plain one facing one channel"""
    placed = []
    for index, unit in enumerate(units):
        placed.append((unit, x, "MY" if index % 2 == 0 else "R0"))
        x += width + (channel if index % 2 == 0 else 0)
    return placed, x


# A is release 1.1. B puts the banks side by side at the centre, C
# interleaves them by quarter, D is C with the MBB split by half-line and
# E is C with its block 60 um west, so that the MBB stands beside the
# centre.
ARRANGEMENTS = {
    "A": ("ends", 0.0), "B": ("side by side", 0.0), "C": ("interleaved", 0.0),
    "D": ("split MBB", 0.0), "E": ("interleaved", -60.0),
}


def arrangement(key):
    style, shift = ARRANGEMENTS[key]
    rob_width = 4 * ROB_W + 2 * ROB_CHANNEL
    mbb_width = 8 * MBB_W + 4 * MBB_CHANNEL
    bank0 = [("rob0", q) for q in QUARTERS]
    bank1 = [("rob1", q) for q in QUARTERS]
    mbb = [("mbb", index) for index in range(8)]
    geometry = {}
    if style == "ends":
        rob_y = math.floor((CORE_NORTH - ROB_H) / 0.048) * 0.048
        placed0, east0 = pairs(bank0, CORE_WEST, ROB_CHANNEL, ROB_W)
        west1 = CORE_EAST - rob_width
        placed1, _ = pairs(bank1, west1, ROB_CHANNEL, ROB_W)
        mbb_x = snap((DIE_WIDTH - mbb_width) / 2.0 + 20.0, 0.132, 0.144)
        placed_mbb, mbb_east = pairs(mbb, mbb_x, MBB_CHANNEL, MBB_W)
        rob = placed0 + placed1
        centre_x = (east0 + west1) / 2
        geometry["centre"] = {q: (centre_x, 176.0) for q in QUARTERS}
        geometry["centre_boxes"] = [(centre_x - 25, 152.0, centre_x + 25, 200.0)]
        geometry["stretches"] = {
            "rsp": [(east0 + 2.0, mbb_x - 10.0)],
            "wdat": [(mbb_x - 10.0, mbb_east + 10.0)],
            "req": [(mbb_east + 10.0, west1 - 2.0)],
        }
    else:
        # The ROB block stands at the centre, 8.1 um below the north edge,
        # which leaves a strip for the mesh response registers above it
        rob_y = math.floor((CORE_NORTH - NORTH_STRIP - ROB_H) / 0.048) * 0.048
        x0 = snap(CENTRE - rob_width + shift, 0, 0.432)
        if style == "side by side":
            rob, east = pairs(bank0 + bank1, x0, ROB_CHANNEL, ROB_W)
            boundary = x0 + rob_width
            geometry["centre"] = {q: (boundary, 164.0) for q in QUARTERS}
            geometry["centre_boxes"] = [(boundary - 25, 152.0, boundary + 25, rob_y - HALO)]
        else:
            interleaved = [unit for q in QUARTERS for unit in (("rob0", q), ("rob1", q))]
            rob, east = pairs(interleaved, x0, ROB_CHANNEL, ROB_W)
            channels = {q: x0 + 44.24 * q + ROB_W + ROB_CHANNEL / 2 for q in QUARTERS}
            geometry["centre"] = {q: (channels[q], 164.0) for q in QUARTERS}
            geometry["centre_boxes"] = [(channels[q] - 20, 152.0, channels[q] + 20, rob_y - HALO)
                                        for q in QUARTERS]
        if style != "split MBB":
            mbb_x = snap(east + ROB_CHANNEL, 0.132, 0.144)
            placed_mbb, mbb_east = pairs(mbb, mbb_x, MBB_CHANNEL, MBB_W)
            geometry["stretches"] = {
                "rsp": [(x0, east)],
                "wdat": [(mbb_x - 10.0, mbb_east + 10.0)],
                "req": [(max(x0 - 80.0, CORE_WEST + 1.0), x0 - 2.0)],
            }
        else:
            # MBB split by half-line: regfiles 0 to 3 west of the ROB, 4 to 7 east
            half_width = 4 * MBB_W + 2 * MBB_CHANNEL
            west_x = snap(x0 - ROB_CHANNEL - half_width, 0.132, 0.144)
            east_x = snap(east + ROB_CHANNEL, 0.132, 0.144)
            placed_west, west_end = pairs(mbb[:4], west_x, MBB_CHANNEL, MBB_W)
            placed_east, east_end = pairs(mbb[4:], east_x, MBB_CHANNEL, MBB_W)
            placed_mbb = placed_west + placed_east
            geometry["stretches"] = {
                "rsp": [(x0, east)],
                "wdat": [(west_x - 10.0, west_end + 2.0), (east_x - 2.0, east_end + 10.0)],
                "req": [(max(west_x - 90.0, CORE_WEST + 1.0), west_x - 12.0)],
            }
    mbb_y = math.floor((CORE_NORTH - NORTH_STRIP - MBB_H) / 0.048) * 0.048
    geometry["rob"] = [(unit, index, x, orient, rob_y) for (unit, index), x, orient in rob]
    geometry["mbb"] = [(unit, index, x, orient, mbb_y) for (unit, index), x, orient in placed_mbb]
    geometry["rob_y"] = rob_y
    geometry["mbb_y"] = mbb_y
    return geometry


def macro_rects(geometry):
    rects = []
    for unit, index, x, orient, y in geometry["rob"]:
        rects.append((x, y, x + ROB_W, y + ROB_H))
    for unit, index, x, orient, y in geometry["mbb"]:
        rects.append((x, y, x + MBB_W, y + MBB_H))
    return rects


def merge(spans):
    merged = []
    for a, b in sorted(spans):
        if merged and a <= merged[-1][1] + 12.0:
            merged[-1] = (merged[-1][0], max(merged[-1][1], b))
        else:
            merged.append((a, b))
    return merged


def pin_edge(x, orient, width):
    return x + width if orient == "MY" else x


def stretch_points(stretches, count, indices):
    """x of pins, by index, spread evenly over one or more stretches"""
    total = sum(b - a for a, b in stretches)
    step = total / count
    points = []
    for index in indices:
        offset = (index + 0.5) * step
        for a, b in stretches:
            if offset <= b - a:
                points.append(a + offset)
                break
            offset -= b - a
    return sum(points) / len(points)


def modelled_positions(geometry, port_pins, macro_pins, under=()):
    fixed = {}

    # ROB macros' pin columns
    for unit, q, x, orient, y in geometry["rob"]:
        pin_x = pin_edge(x, orient, ROB_W)
        bank = unit[-1]
        fixed.setdefault(f"write{bank}.{q}", (pin_x, y + macro_pins["rob_write"]))
        fixed.setdefault(f"held{bank}.{q}", (pin_x, y + macro_pins["rob_read"]))
    for bank in "01":
        columns = [fixed[f"write{bank}.{q}"][0] for q in QUARTERS]
        fixed[f"bankcmd{bank}"] = (sum(columns) / 4, geometry["rob_y"] + macro_pins["rob_addr"])
    for q in QUARTERS:
        fixed[f"centre.{q}"] = geometry["centre"][q]

    # MBB pin columns, two regfiles a quarter
    columns = defaultdict(list)
    for unit, index, x, orient, y in geometry["mbb"]:
        columns[index // 2].append(pin_edge(x, orient, MBB_W))
    for q in QUARTERS:
        x = sum(columns[q]) / len(columns[q])
        fixed[f"mbbw.{q}"] = (x, geometry["mbb_y"] + macro_pins["mbb_write"])
        fixed[f"mbbr.{q}"] = (x, geometry["mbb_y"] + macro_pins["mbb_read"])

    # Mesh pins and their registers, in floorplan.tcl's pin order
    responses = 537
    wdat = 587
    stretches = geometry["stretches"]
    for q in QUARTERS:
        x = stretch_points(stretches["rsp"], responses, range(128 * q, 128 * q + 128))
        fixed[f"rsp_pin.{q}"] = (x, CORE_NORTH + 1.08)
        fixed[f"rsp.{q}"] = (x, PIN_REGISTER_Y)
        x = stretch_points(stretches["wdat"], wdat, range(10 + 144 * q, 10 + 144 * q + 144))
        fixed[f"wdat_pin.{q}"] = (x, CORE_NORTH + 1.08)
        fixed[f"wdat.{q}"] = (x, PIN_REGISTER_Y)
    fixed["rsp_ctl"] = (stretch_points(stretches["rsp"], responses, range(512, 537)), PIN_REGISTER_Y)
    x = stretch_points(stretches["req"], 110, range(110))
    fixed["req_pin"] = (x, CORE_NORTH + 1.08)
    fixed["req_lane"] = (x, PIN_REGISTER_Y)

    # Partition pins
    for port in PORTS:
        for q in QUARTERS:
            data = [port_pins[f"cpl_data[{b}]"] for b in range(128 * q, 128 * q + 128)]
            fixed[f"cplpin{port}.{q}"] = (PART_X[port] + mean_point(data)[0], PART_TOP)
            lines = [port_pins[f"wline_data[{b}]"] for b in range(128 * q, 128 * q + 128)]
            lines += [port_pins[f"wline_mask[{m}]"] for m in range(16 * q, 16 * q + 16)]
            fixed[f"wlpin{port}.{q}"] = (PART_X[port] + mean_point(lines)[0], PART_TOP)
        request = [point for name, point in port_pins.items() if name.startswith("preq_")]
        fixed[f"preqpin{port}"] = (PART_X[port] + mean_point(request)[0], PART_TOP)

    # Free registers at the bit-weighted mean of their neighbours, as a
    # quadratic placer would put them, kept out of the macros and halos
    neighbours = defaultdict(list)
    for row, source, sink, bits in edges():
        neighbours[source].append((sink, bits))
        neighbours[sink].append((source, bits))
    free = [node for node in neighbours if node not in fixed]
    position = dict(fixed)
    for node in free:
        position[node] = (CENTRE, 200.0)
    # The SRAM channels are left to the registers of the SRAM pins, so a
    # row of macros and its channels is one keep-out
    rects = []
    for x0, y0, x1, y1 in sorted(macro_rects(geometry)):
        if rects and x0 - rects[-1][2] <= 12.0 and (y0, y1) == (rects[-1][1], rects[-1][3]):
            rects[-1] = (rects[-1][0], y0, x1, y1)
        else:
            rects.append((x0, y0, x1, y1))
    rects = [(x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO) for x0, y0, x1, y1 in rects]
    for _ in range(400):
        for node in free:
            weight = sum(bits for other, bits in neighbours[node])
            x = sum(position[other][0] * bits for other, bits in neighbours[node]) / weight
            y = sum(position[other][1] * bits for other, bits in neighbours[node]) / weight
            x = min(max(x, CORE_WEST), CORE_EAST)
            y = min(max(y, PART_TOP + HALO), PIN_REGISTER_Y)
            if node.split(".")[0] in under:
                y = min(y, geometry["rob_y"] - 2 * HALO)
            for x0, y0, x1, y1 in rects:
                if x0 < x < x1 and y0 < y < y1:
                    moves = [(x - x0, (x0, y)), (x1 - x, (x1, y)), (y - y0, (x, y0)), (y1 - y, (x, y1))]
                    x, y = min(moves)[1]
            position[node] = (x, y)
    return position


# ------------------------------------------------------------------
# Lengths and cuts
# ------------------------------------------------------------------

def lengths(position):
    rows = defaultdict(lambda: [0, 0.0])
    for row, source, sink, bits in edges():
        (x0, y0), (x1, y1) = position[source], position[sink]
        rows[row][0] += bits
        rows[row][1] += bits * (abs(x0 - x1) + abs(y0 - y1))
    return rows


def crossing(position, x):
    """Bits whose ends lie on opposite sides of x, half of those that end on it"""
    wires = 0.0
    for row, source, sink, bits in edges():
        a, b = sorted((position[source][0], position[sink][0]))
        if a + 0.5 < x < b - 0.5:
            wires += bits
        elif a < b and (abs(x - a) <= 0.5 or abs(x - b) <= 0.5):
            wires += bits / 2
    return round(wires)


def tracks(geometry, density, x):
    total = 0.0
    for layer, per_um in density.items():
        span = CORE_NORTH - PART_TOP
        if layer in ("M2", "M4"):
            for x0, y0, x1, y1 in macro_rects(geometry):
                if x0 < x < x1:
                    span -= y1 - y0
        total += span * per_um
    return total


def rob_blocks(geometry):
    spans = merge([(x, x + ROB_W) for unit, index, x, orient, y in geometry["rob"]])
    return spans, geometry["rob_y"], geometry["rob_y"] + ROB_H


def rows_beside_rob(geometry, position, counts, register_area=0.3645):
    """Register area that the positions put above and under the ROB macros, and the rows there"""
    spans, bottom, top = rob_blocks(geometry)
    above_height = max(0.0, CORE_NORTH - top - HALO)
    under_height = bottom - HALO - (PART_TOP + HALO)
    width = sum(b - a for a, b in spans)
    above = under = 0.0
    for node, count in counts.items():
        if re.match(r"(write|held|bankcmd)", node) or node not in position:
            continue
        x, y = position[node]
        if any(a <= x <= b for a, b in spans):
            if y > top:
                above += count * register_area
            elif y < bottom:
                under += count * register_area
    return (width, above_height, above, width * above_height, under_height, under, width * under_height)


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for r in rows:
        lines.append("  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w)
                               for i, (c, w) in enumerate(zip(r, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default=f"{BUILD}/qcab_top/layout/4_place.def")
    parser.add_argument("--partition-lef", default=f"{BUILD}/qcab_port/views/qcab_port.lef")
    parser.add_argument("--tech-lef", default=f"{FLOW_HOME}/platforms/asap7/lef/asap7_tech_1x_201209.lef")
    args = parser.parse_args()

    lef_dir = os.path.dirname(args.tech_lef)
    ram = lef_pins(os.path.join(lef_dir, "fakeram_256x128.lef"))
    regfile = lef_pins(os.path.join(lef_dir, "fakeregfile_128x64.lef"))
    macro_pins = {
        "rob_read": pin_mean_y(ram, "rd_out"), "rob_write": pin_mean_y(ram, "wd_in"),
        "rob_addr": pin_mean_y(ram, "addr_in"),
        "mbb_read": pin_mean_y(regfile, "rdata_out"), "mbb_write": pin_mean_y(regfile, "wdata_in"),
    }
    port_pins = lef_pins(args.partition_lef)
    layers = tech_layers(args.tech_lef)
    stripes = pdn_stripes(os.path.join(HERE, "pdn.tcl"))
    density = signal_tracks_per_um(layers, stripes)
    pins_per_um = edge_pins_per_um(layers, stripes)

    cells, pins = read_def(args.def_path)
    measured, counts = measured_positions(cells, pins, port_pins, macro_pins)
    keys = list(ARRANGEMENTS)
    geometries = {key: arrangement(key) for key in keys}
    modelled = {key: modelled_positions(geometries[key], port_pins, macro_pins) for key in keys}
    columns = [("A placed", measured, geometries["A"])] + [
        (key, modelled[key], geometries[key]) for key in keys]

    print(f"Tables generated by flow/qcab_top/band_study.py from {args.def_path}")
    print("(A placed: register positions read there; A to E: the model; lengths centre to centre)\n")

    # Arrangements
    rows = []
    for key in keys:
        g = geometries[key]
        rob_spans = [(x, x + ROB_W) for unit, index, x, orient, y in g["rob"]]
        rob_text = " and ".join(f"{a:.3f}-{b:.3f}" for a, b in merge(rob_spans))
        mbb_spans = [(x, x + MBB_W) for unit, index, x, orient, y in g["mbb"]]
        mbb_text = " and ".join(f"{a:.3f}-{b:.3f}" for a, b in merge(mbb_spans))
        stretch = lambda name: ", ".join(f"{a:.1f}-{b:.1f}" for a, b in g["stretches"][name])
        rows.append((key, rob_text, f"{g['rob_y']:.3f}", mbb_text, stretch("rsp"), stretch("wdat"),
                     stretch("req")))
    print(table(("Arr.", "ROB macros x", "ROB y", "MBB x", "mesh_rsp pins", "mesh_wdat pins",
                 "mesh_req pins"), rows))
    print()
    for key in keys:
        g = geometries[key]
        order = ", ".join(f"{'bank' + u[-1]}.{i} {o} {x:.3f}" for u, i, x, o, y in g["rob"])
        boxes = "; ".join(f"x {a:.1f}-{c:.1f}, y {b:.1f}-{d:.1f}" for a, b, c, d in g["centre_boxes"])
        print(f"{key} ROB macros: {order}")
        print(f"{key} centre register boxes: {boxes}")
    print()

    # Bus groups
    results = {name: lengths(position) for name, position, _ in columns}
    rows = []
    totals = defaultdict(float)
    families = defaultdict(lambda: defaultdict(float))
    for index, (family, label) in enumerate(ROWS):
        bits = results["A placed"][index][0]
        cells_text = []
        for name, _, _ in columns:
            bit_um = results[name][index][1]
            totals[name] += bit_um
            families[family][name] += bit_um
            cells_text.append(f"{bit_um / bits:.0f}/{bit_um / 1000:.1f}")
        rows.append([f"{family}: {label}", f"{bits:,}"] + cells_text)
    rows.append(["Total, kbit-um", ""] + [f"{totals[name] / 1000:,.0f}" for name, _, _ in columns])
    print("Bus groups, um centre to centre / kbit-um")
    print(table(["Group", "Bits"] + [name for name, _, _ in columns], rows))
    print()

    rob = {name: sum(families[f][name] for f in ("ROB write", "ROB read", "Completion")) for name, _, _ in columns}

    # ROB repeaters scaled by bit-um of the ROB lines, against the model of A
    print("ROB repeaters scaled from 16,394 by the ROB lines' bit-um (model against model of A)")
    rows = []
    for name, position, _ in columns:
        read_path = []
        for port in PORTS:
            side = "west" if port < 2 else "east"
            for bank in "01":
                length = 0.0
                for q in QUARTERS:
                    chain = [f"held{bank}.{q}", f"centre.{q}", f"{side}.{q}", f"cpl{port}.{q}", f"cplpin{port}.{q}"]
                    length += sum(abs(position[a][0] - position[b][0]) + abs(position[a][1] - position[b][1])
                                  for a, b in zip(chain, chain[1:])) / 4
                read_path.append(length)
        scale = rob[name] / rob["A"]
        rows.append([name, f"{rob[name] / 1000:,.0f}", f"{min(read_path):.0f} to {max(read_path):.0f}",
                     f"{scale:.2f}", f"{16394 * scale:,.0f}"])
    print(table(["Arrangement", "ROB kbit-um", "Bank to cpl pins, um", "Ratio", "ROB repeaters"], rows))
    print()

    # Rows around the ROB macros
    print("Rows above and under the ROB macros, register area (0.3645 um2 a register) against row area")
    rows = []
    for name, position, geometry in columns:
        width, above_h, above, above_rows, under_h, under, under_rows = rows_beside_rob(geometry, position, counts)
        share = lambda used, area: f"{used:,.0f} of {area:,.0f} um2 ({used / area:.0%})" if area else "none"
        rows.append([name, f"{width:.1f}", f"{above_h:.1f}", share(above, above_rows), f"{under_h:.1f}",
                     share(under, under_rows)])
    print(table(["Arrangement", "Width, um", "Above, um", "Registers above", "Under, um", "Registers under"],
                rows))
    print()

    # Cuts
    print("Horizontal signal tracks per um of height: " + ", ".join(
        f"{layer} {value:.2f}" for layer, value in density.items()) + f"; usable fraction {USABLE}")
    cut_xs = [25.0 * i for i in range(1, 21)] + [CENTRE]
    rows = []
    for x in sorted(cut_xs):
        row = [f"{x:.1f}"]
        for name, position, geometry in columns:
            wires = crossing(position, x)
            usable = USABLE * tracks(geometry, density, x)
            row.append(f"{wires:,}/{usable:,.0f}")
        rows.append(row)
    worst_row = ["Worst"]
    for name, position, geometry in columns:
        worst = max(((crossing(position, x / 2) / (USABLE * tracks(geometry, density, x / 2)), x / 2)
                     for x in range(4, 2 * int(DIE_WIDTH) - 4)))
        worst_row.append(f"{worst[0]:.0%} at {worst[1]:.1f}")
    rows.append(worst_row)
    print("Cuts, bus wires / usable horizontal tracks")
    print(table(["x, um"] + [name for name, _, _ in columns], rows))
    print()

    # The check register and write queue of E under the ROB macros
    spilled = modelled_positions(geometries["E"], port_pins, macro_pins, under=("check", "queue", "queue_ctl"))
    result = lengths(spilled)
    total = sum(v[1] for v in result.values())
    rob_lines = sum(result[row][1] for row, (family, _) in enumerate(ROWS)
                    if family in ("ROB write", "ROB read", "Completion"))
    worst = max((crossing(spilled, x / 2) / (USABLE * tracks(geometries["E"], density, x / 2)), x / 2)
                for x in range(4, 2 * int(DIE_WIDTH) - 4))
    width, above_h, above, above_rows, under_h, below, under_rows = rows_beside_rob(geometries["E"], spilled, counts)
    print(f"E with check_data and the write queue under the ROB macros: {total / 1000:,.0f} kbit-um, "
          f"ROB lines {rob_lines / 1000:,.0f} kbit-um ({16394 * rob_lines / rob['A']:,.0f} repeaters), "
          f"worst cut {worst[0]:.0%} at {worst[1]:.1f}, registers above {above:,.0f} um2, under {below:,.0f} um2")
    print()

    # Pins
    print(f"North edge pins on M5: {pins_per_um:.2f} pins/um (two tracks a pin, clear of the M5 straps)")
    rows = []
    pin_counts = {"rsp": 537, "wdat": 587, "req": 110}
    for key in keys:
        g = geometries[key]
        row = [key]
        for name in ("rsp", "wdat", "req"):
            length = sum(b - a for a, b in g["stretches"][name])
            row.append(f"{pin_counts[name]} on {length:.1f} um, holds {pins_per_um * length:,.0f}")
        rows.append(row)
    print(table(["Arr.", "mesh_rsp", "mesh_wdat", "mesh_req"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
