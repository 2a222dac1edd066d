# ------------------------------------------------------------------
# judge.py          Verdicts and tables of the own layout checks
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
LEVELS = ("qcab_port", "qcab_top")
PARTITIONS = ("u_port0", "u_port1", "u_port2", "u_port3")

# Limits of the specification, in ps and percent
SKEW_IN_PARTITION = 60.0
SKEW_FLAT = 120.0
INSERTION_CORE_LINK = 650.0
INSERTION_PCLK = 450.0
HOLD_REPAIR_SHARE = 7.0
STRIP_OFFSET = 50.0
SRAM_EARLY = (25.0, 75.0)
SLVT_SHARE = 35.0


class Unreadable(Exception):
    pass


class Verdicts:
    def __init__(self):
        self.lines = []
        self.failed = False

    def judge(self, key, passed, figure, item):
        word = "PASS" if passed else "FAIL"
        self.failed |= not passed
        self.lines.append(f"{word} {key} {figure} ({item})")

    def figure(self, name, figure, note):
        self.lines.append(f"FIGURE {name} {figure} ({note})")


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                 for i, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def read_lines(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[-1] != ["end"]:
        raise Unreadable(f"{path} ends early")
    return lines[:-1]


def check_log(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    text = path.read_text(errors="replace")
    for pattern in (r"^\[ERROR", r"^Error:", r"STA-164[0-9]"):
        found = re.search(pattern, text, re.MULTILINE)
        if found:
            line = text[found.start():text.find("\n", found.start())]
            raise Unreadable(f"{path}: {line}")


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}: '{text}' is no number")


# ------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------

def read_session(folder, mode, corner):
    path = folder / f"{mode}_{corner}.summary"
    check_log(folder / f"{mode}_{corner}.log")
    session = {"groups": [], "worst": {}, "references": {}}
    for words in read_lines(path):
        if words[0] == "session" and words[1:] == [mode, corner]:
            continue
        if words[0] == "reference" and len(words) == 3:
            session["references"][words[1]] = words[2]
        elif words[0] == "group" and len(words) == 6:
            check, group, worst, total, failing = words[1:]
            session["groups"].append((check, group, number(worst, path), number(total, path), int(failing)))
        elif words[0] == "worst" and len(words) == 3:
            session["worst"][words[1]] = number(words[2], path)
        elif words[0] == "ends" and len(words) == 5:
            session.setdefault("ends", {})[words[1]] = [int(word) for word in words[2:]]
        elif words[0] == "unannotated" and len(words) == 2:
            session["unannotated"] = int(words[1])
        else:
            raise Unreadable(f"{path}: unread line '{' '.join(words)}'")
    if set(session["worst"]) != {"setup", "hold"} or set(session.get("ends", {})) != {"setup", "hold"} \
            or "unannotated" not in session:
        raise Unreadable(f"{path}: no worst slack or annotation count")
    for clock, reference in session["references"].items():
        if reference.startswith("u_port"):
            raise Unreadable(f"{path}: {clock} budgets count from the partition register {reference}")
        if clock.startswith("LCLK") and reference != "pin":
            raise Unreadable(f"{path}: {clock} budgets count from {reference}, not from the pin")
    return session


def flat(folder, verdicts):
    sessions = {(mode, corner): read_session(folder, mode, corner) for mode in MODES for corner in CORNERS}
    rows = []
    for (mode, corner), session in sessions.items():
        failing = {check: sum(group[4] for group in session["groups"] if group[0] == check)
                   for check in ("setup", "hold")}
        rows.append([mode, corner.upper(), f"{session['worst']['setup']:.1f}", failing["setup"],
                     f"{session['worst']['hold']:.1f}", failing["hold"], session["unannotated"]])
    text = [table(["mode", "corner", "setup_ps", "setup_failing", "hold_ps", "hold_failing", "unannotated"], rows)]

    end_rows = []
    for (mode, corner), session in sessions.items():
        for check in ("setup", "hold"):
            if sum(session["ends"][check]):
                end_rows.append([mode, corner.upper(), check] + session["ends"][check])
    if end_rows:
        text.append(table(["mode", "corner", "check", "top_ports", "in_partitions", "top_cells"], end_rows))

    group_rows = []
    for (mode, corner), session in sessions.items():
        for check, group, worst, total, failing in session["groups"]:
            if worst < 0:
                group_rows.append([mode, corner.upper(), check, group, f"{worst:.1f}", f"{total:.1f}", failing])
    if group_rows:
        text.append(table(["mode", "corner", "check", "group", "worst_ps", "total_ps", "failing"], group_rows))

    for mode in MODES:
        slack = sessions[(mode, "ss")]["worst"]["setup"]
        verdicts.judge("flat_timing", slack >= 0, f"{slack:.1f} ps", f"setup, {mode}, SS")
    for corner in ("ss", "ff"):
        for mode in MODES:
            slack = sessions[(mode, corner)]["worst"]["hold"]
            verdicts.judge("flat_timing", slack >= 0, f"{slack:.1f} ps", f"hold, {mode}, {corner.upper()}")
    for mode in MODES:
        slack = sessions[(mode, "tt")]["worst"]["hold"]
        verdicts.judge("hold_tt", slack >= 0, f"{slack:.1f} ps", f"hold, {mode}, TT")
    return text


# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

def clocks(folder, verdicts):
    path = folder / "func_ss.clocks"
    check_log(folder / "func_ss.log")
    sinks, derated, entries, offsets, means, strips, sram_pins = {}, {}, {}, {}, {}, {}, {}
    for words in read_lines(path):
        kind, name, values = words[0], words[1], words[2:]
        if kind == "strip" and len(values) == 6:
            strips[name] = [int(values[0])] + [number(value, path) for value in values[1:3]] + values[3:5] + \
                [number(values[5], path)]
            continue
        if kind == "sram_pin" and len(values) == 1:
            sram_pins[name] = number(values[0], path)
            continue
        if kind == "sinks" and len(values) == 4:
            sinks[name] = [int(values[0])] + [number(value, path) for value in values[1:]]
        elif kind == "derated" and len(values) == 3:
            derated[name] = [number(value, path) for value in values]
        elif kind == "lclk_pin" and len(values) == 1:
            entries[name] = number(values[0], path)
        elif kind == "mean" and len(values) == 1:
            means[name] = number(values[0], path)
        elif kind == "offset" and len(values) in (3, 5):
            offsets[name] = [int(values[0])] + [number(value, path) for value in values[1:3]] + values[3:]
        else:
            raise Unreadable(f"{path}: unread line '{' '.join(words)}'")

    domains = ["CCLK_flat", "CCLK_top"] + [f"CCLK_{partition}" for partition in PARTITIONS] + \
              [f"LCLK{index}" for index in range(4)] + ["PCLK"]
    missing = [name for name in domains if name not in sinks]
    missing += [name for name in ("SRAM", "south_strip", "PCLK_CCLK") if name not in offsets]
    missing += [f"LCLK{index}" for index in range(4) if f"LCLK{index}" not in entries]
    if missing or "CCLK_flat" not in means:
        raise Unreadable(f"{path}: no figures for {' '.join(missing) or 'the CCLK mean'}")

    rows = []
    for name in domains:
        count, low, high, skew = sinks[name]
        rows.append([name, count, f"{low:.1f}", f"{high:.1f}", f"{skew:.1f}",
                     f"{derated[name][2]:.1f}" if name in derated else "-"])
    text = [table(["domain", "registers", "earliest_ps", "latest_ps", "skew_ps", "derated_skew_ps"], rows)]

    for partition in PARTITIONS:
        skew = sinks[f"CCLK_{partition}"][3]
        verdicts.judge("clock_skew_flat", skew <= SKEW_IN_PARTITION, f"{skew:.1f} ps",
                       f"CCLK skew in {partition}, limit {SKEW_IN_PARTITION:.0f} ps")
    for index in range(4):
        skew = sinks[f"LCLK{index}"][3]
        verdicts.judge("clock_skew_flat", skew <= SKEW_IN_PARTITION, f"{skew:.1f} ps",
                       f"LCLK{index} skew in u_port{index}, limit {SKEW_IN_PARTITION:.0f} ps")
    skew = sinks["CCLK_flat"][3]
    verdicts.judge("clock_skew_flat", skew <= SKEW_FLAT, f"{skew:.1f} ps",
                   f"CCLK skew across the hierarchy, limit {SKEW_FLAT:.0f} ps")
    insertion = sinks["CCLK_flat"][2]
    verdicts.judge("clock_skew_flat", insertion <= INSERTION_CORE_LINK, f"{insertion:.1f} ps",
                   f"CCLK insertion, limit {INSERTION_CORE_LINK:.0f} ps")
    for index in range(4):
        insertion = sinks[f"LCLK{index}"][2]
        verdicts.judge("clock_skew_flat", insertion <= INSERTION_CORE_LINK, f"{insertion:.1f} ps",
                       f"LCLK{index} insertion, limit {INSERTION_CORE_LINK:.0f} ps")
    insertion = sinks["PCLK"][2]
    verdicts.judge("clock_skew_flat", insertion <= INSERTION_PCLK, f"{insertion:.1f} ps",
                   f"PCLK insertion, limit {INSERTION_PCLK:.0f} ps")

    for index in range(4):
        inside = sinks[f"LCLK{index}"][2] - entries[f"LCLK{index}"]
        verdicts.figure("lclk_insertion_in_partition", f"{inside:.1f} ps",
                        f"LCLK{index} from the u_port{index} lclk pin, about 250 ps")
    if set(strips) != set(PARTITIONS) or len(sram_pins) != offsets["SRAM"][0]:
        raise Unreadable(f"{path}: south-strip figures of {len(strips)} partitions, "
                         f"{len(sram_pins)} SRAM clock pins")
    for partition in PARTITIONS:
        count, low, high, start, end, mean = strips[partition]
        worst = max(abs(low), abs(high))
        verdicts.judge("clock_offset", worst <= STRIP_OFFSET, f"{worst:.1f} ps",
                       f"south strip against {partition}, {count} register pairs, top less partition "
                       f"{low:.1f} to {high:.1f} ps, mean {mean:+.1f} ps, limit {STRIP_OFFSET:.0f} ps")
    for pin, offset in sorted(sram_pins.items()):
        verdicts.judge("clock_offset", SRAM_EARLY[0] <= -offset <= SRAM_EARLY[1], f"{offset:+.1f} ps",
                       f"SRAM clock pin {pin} against the mean CCLK register {means['CCLK_flat']:.1f} ps, "
                       f"{SRAM_EARLY[0]:.0f} to {SRAM_EARLY[1]:.0f} ps early")
    count, low, high, *pair = offsets["south_strip"]
    verdicts.figure("south_strip_offset", f"{max(abs(low), abs(high)):.1f} ps",
                    f"{count} register pairs, top less partition {low:.1f} to {high:.1f} ps, "
                    f"farthest {pair[0]} to {pair[1]}")
    count, low, high = offsets["SRAM"][:3]
    verdicts.figure("sram_clock_offset", f"{low:.1f} to {high:.1f} ps",
                    f"{count} SRAM clock pins against the mean CCLK register {means['CCLK_flat']:.1f} ps")
    count, low, high, *pair = offsets["PCLK_CCLK"]
    verdicts.figure("pclk_cclk_offset", f"{max(abs(low), abs(high)):.1f} ps",
                    f"{count} register pairs, PCLK less CCLK {low:.1f} to {high:.1f} ps, "
                    f"farthest {pair[0]} to {pair[1]}, within about 50 ps")
    return text


# ------------------------------------------------------------------
# Hold-repair share
# ------------------------------------------------------------------

def hold_slack(folder, level, mode, corner):
    path = folder / f"hold_{level}_{mode}_{corner}.txt"
    check_log(folder / f"hold_{level}_{mode}_{corner}.log")
    slacks = {}
    for line in path.read_text().splitlines() if path.is_file() else []:
        fields = line.split("\t")
        if fields == ["end"]:
            return slacks
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise Unreadable(f"{path}: unread line '{line}'")
        cause, worst, endpoints, unchecked = fields
        if worst == "none":
            raise Unreadable(f"{path}: no endpoint of {cause} has a hold check")
        slacks[cause] = float(worst)
    raise Unreadable(f"{path} is missing or ends early")


def hold(folder, verdicts):
    rows = []
    columns = [(mode, corner) for mode in MODES for corner in CORNERS]
    for level in LEVELS:
        path = folder / f"hold_{level}.rpt"
        check_log(folder / f"hold_{level}.log")
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
        causes, area = {}, None
        for line in path.read_text().splitlines()[1:]:
            found = re.fullmatch(r"(.+?)\s+(\d+)\s+([\d.]+)\s+([\d.]+)", line.strip())
            if found:
                causes[found.group(1)] = (int(found.group(2)), float(found.group(3)), float(found.group(4)))
                continue
            found = re.fullmatch(r"standard-cell area ([\d.]+) um2", line.strip())
            if found:
                area = float(found.group(1))
                continue
            if line.strip():
                raise Unreadable(f"{path}: unread line '{line}'")
        if "total" not in causes or area is None or len(causes) < 2:
            raise Unreadable(f"{path}: no total or no standard-cell area")
        slacks = {column: hold_slack(folder, level, *column) for column in columns}
        for cause, (cells, cause_area, share) in causes.items():
            worst = []
            for column in columns:
                if cause == "total":
                    found = list(slacks[column].values())
                    worst.append(f"{min(found):.1f}" if found else "-")
                elif cells == 0:
                    worst.append("-")
                elif cause in slacks[column]:
                    worst.append(f"{slacks[column][cause]:.1f}")
                else:
                    raise Unreadable(f"hold slack of {level}, {cause}, {column[0]} {column[1]} is missing")
            rows.append([level, cause, cells, f"{cause_area:.1f}", f"{share:.2f}"] + worst)
        share = causes["total"][2]
        verdicts.judge("hold_repair_share", share < HOLD_REPAIR_SHARE, f"{share:.2f}%",
                       f"{level}, {causes['total'][0]} cells of {area:.1f} um2, limit under {HOLD_REPAIR_SHARE:.0f}%")
    header = ["level", "cause", "cells", "area_um2", "share_pct"] + \
        [f"{mode}_{corner}_ps" for mode, corner in columns]
    return [table(header, rows)]


# ------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------

def slvt(folder, verdicts):
    rows = []
    for level in LEVELS:
        path = folder / f"slvt_{level}.txt"
        check_log(folder / f"slvt_{level}.log")
        counts = {}
        for words in read_lines(path):
            if len(words) != 2 or not words[1].isdigit():
                raise Unreadable(f"{path}: unread line '{' '.join(words)}'")
            counts[words[0]] = int(words[1])
        if set(counts) != {"cells", "lvt", "rvt", "slvt", "other_classes"} or counts["cells"] == 0:
            raise Unreadable(f"{path}: counts missing")
        cells = counts["cells"]
        share = 100.0 * counts["slvt"] / cells
        rows.append([level, cells, counts["lvt"], counts["rvt"], counts["slvt"], f"{share:.1f}",
                     counts["other_classes"]])
        verdicts.judge("slvt_share", share <= SLVT_SHARE, f"{share:.1f}%",
                       f"{level}, {counts['slvt']} of {cells} cells, limit {SLVT_SHARE:.0f}%")
    return [table(["level", "cells", "lvt", "rvt", "slvt", "slvt_pct", "other_classes"], rows)]


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

CHECKS = {"flat": (flat, ("flat_timing", "hold_tt")), "clocks": (clocks, ("clock_skew_flat", "clock_offset")),
          "hold": (hold, ("hold_repair_share",)), "slvt": (slvt, ("slvt_share",))}

NOTES = {
    "flat": """\
The top's final netlist and parasitics are timed with four copies of the
partition's, each partition's parasitics read under its instance path, one
session a corner and mode. The constraints are the top's sign-off mode
constraints as committed, followed by the partition's exceptions written
out for every copy (checks/flat_func.sdc, checks/flat_shift.sdc). The
partition's port budgets are left out, because the paths across its pins
are timed whole. The port budgets of the top count from the mean arrival
at the top's own registers, as in the top's own run.
""",
    "clocks": """\
Arrivals are taken at SS in functional mode, at the clock pins of the
edge-triggered registers, without derates, latest arrival at each pin.
Skew is the latest less the earliest arrival in a domain, and insertion
is the latest arrival from the block pin. The derated skew column takes
the early arrival at the earliest pin and the late arrival at the latest.
SRAMs, clock gates and the PCLK divider are clocked off the balance and
are not counted as registers.
""",
    "hold": """\
Hold-repair cells are the cells named holdN by the repair, however that
step was run. Each is sorted by the first endpoint that it pads, against
the flow's constraints at SS: a domain crossing between clocks or, at the
top, across a partition's boundary, an SRAM pin, a scan segment (a scan
input, a partition's scan_in or a lockup latch), a port, or a register
pair in one domain. The slack columns give the worst hold slack at the
endpoints of each cause in each sign-off mode and corner, on the final
database and parasitics, with the partition's timing view of the corner
at the top. A cause without cells shows '-'.
""",
    "slvt": """\
Cells are the instances of class CORE. Taps, fillers, decaps and macros
are left out.
""",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("folder", type=Path)
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()

    judge, keys = CHECKS[arguments.check]
    verdicts = Verdicts()
    try:
        text = judge(arguments.folder, verdicts)
    except (Unreadable, OSError, ValueError) as error:
        text = [f"cannot judge: {error}"]
        verdicts.lines = [f"FAIL {key} none (cannot judge: {error})" for key in keys]
        verdicts.failed = True

    output = "\n\n".join(text + ["\n".join(verdicts.lines)]) + "\n"
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text(output + "\n" + NOTES[arguments.check])
    print(output, end="")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
