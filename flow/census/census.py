#!/usr/bin/env python3
# ------------------------------------------------------------------
# census.py         Buffer census tables by class and stage
# ------------------------------------------------------------------

import argparse
import collections
import os
import re

REPEATER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[\w$\[\].]+)\s*\(")

CLASS_ORDER = ["partition", "mesh", "rob", "mbb", "test", "reset", "clock", "hold", "port"]


def plain(name):
    return name.replace("\\", "")


def family(master):
    return REPEATER.match(master).group(1)


def read_synth(path, top):
    cells = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("input", "output", "wire", "assign", "inout"):
                cells[plain(match.group(2))] = match.group(1)
    return cells


def read_names(path):
    cells = {}
    with open(path) as names:
        for line in names:
            name, master, _ = line.split()
            cells[plain(name)] = master
    return cells


def read_classes(path):
    rows = {}
    with open(path) as classes:
        for line in classes:
            if line.startswith("#"):
                continue
            name, master, area, cls, detail, fanout, source = line.split()
            rows[plain(name)] = dict(master=master, area=float(area), cls=cls, detail=detail,
                                     fanout=int(fanout), source=plain(source))
    return rows


def read_power(path):
    power = {}
    if not os.path.exists(path):
        return power
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 5:
                try:
                    internal, switching, leakage, total = map(float, fields[:4])
                except ValueError:
                    continue
                power[plain(fields[4])] = (switching, total)
    return power


def class_key(cls):
    if cls in CLASS_ORDER:
        return (CLASS_ORDER.index(cls), cls)
    return (len(CLASS_ORDER), cls)


def table(header, rows, formats):
    widths = [max(len(header[i]), *(len(formats[i].format(row[i])) for row in rows)) for i in range(len(header))]
    lines = ["  ".join(h.ljust(w) if i == 0 else h.rjust(w) for i, (h, w) in enumerate(zip(header, widths)))]
    lines.append("  ".join("-" * w for w in widths))
    for row in rows:
        cells = [formats[i].format(row[i]) for i in range(len(header))]
        lines.append("  ".join(c.ljust(w) if i == 0 else c.rjust(w) for i, (c, w) in enumerate(zip(cells, widths))))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Buffer census tables")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--top", default="qcab_top")
    parser.add_argument("--limit", type=int, help="most repeaters allowed in the final layout")
    args = parser.parse_args()

    stages = args.stages.split()
    present = [("synth", read_synth(args.synth, args.top))]
    for stage in stages:
        present.append((stage, read_names(os.path.join(args.folder, stage + ".names"))))
    classes = read_classes(os.path.join(args.folder, stages[-1] + ".classes"))
    power = read_power(os.path.join(args.folder, stages[-1] + ".classes.power"))

    # Stage of each final repeater: the first of the unbroken run of
    # stages that ends in the final one, because names can come back
    # after a cell was removed.
    origin = {}
    for name in classes:
        first = stages[-1]
        for stage, cells in reversed(present):
            if name not in cells:
                break
            first = stage
        origin[name] = first

    total_power = sum(p[1] for p in power.values())
    total_count = len(classes)
    total_area = sum(row["area"] for row in classes.values())

    # By class
    by_class = collections.defaultdict(lambda: dict(count=0, area=0.0, switching=0.0, power=0.0,
                                                    BUF=0, INV=0, HB=0, sram=0, fanout=0))
    for name, row in classes.items():
        entry = by_class[row["cls"]]
        entry["count"] += 1
        entry["area"] += row["area"]
        entry[family(row["master"]) if family(row["master"]) in ("BUF", "INV", "HB") else "BUF"] += 1
        entry["sram"] += row["detail"] == "sram"
        entry["fanout"] += row["fanout"]
        if name in power:
            entry["switching"] += power[name][0]
            entry["power"] += power[name][1]
    rows = []
    for cls in sorted(by_class, key=lambda c: (-by_class[c]["count"], class_key(c))):
        entry = by_class[cls]
        rows.append([cls, entry["count"], 100.0 * entry["count"] / total_count, entry["area"],
                     entry["BUF"], entry["INV"], entry["HB"], entry["sram"],
                     entry["fanout"] / entry["count"], 1e3 * entry["switching"], 1e3 * entry["power"]])
    rows.append(["total", total_count, 100.0, total_area,
                 sum(r[4] for r in rows), sum(r[5] for r in rows), sum(r[6] for r in rows),
                 sum(r[7] for r in rows), sum(by_class[c]["fanout"] for c in by_class) / total_count,
                 1e3 * sum(by_class[c]["switching"] for c in by_class), 1e3 * total_power])
    print("Buffers and inverters of the final layout by class\n")
    print(table(["class", "count", "share%", "area_um2", "BUF", "INV", "HB", "sram", "fanout",
                 "switch_mW", "total_mW"], rows,
                ["{}", "{}", "{:.1f}", "{:.1f}", "{}", "{}", "{}", "{}", "{:.2f}", "{:.2f}", "{:.2f}"]))

    # By stage: repeaters present, added and removed by name
    print("\nRepeaters present in each database, and those added and removed against the one before\n")
    rows = []
    previous = None
    for stage, cells in present:
        repeaters = {n for n, m in cells.items() if REPEATER.match(m)}
        added = len(repeaters - previous) if previous is not None else len(repeaters)
        removed = len(previous - repeaters) if previous is not None else 0
        kept = sum(1 for n in classes if origin[n] == stage)
        rows.append([stage, len(cells), len(repeaters), added, removed, kept])
        previous = repeaters
    print(table(["stage", "cells", "repeaters", "added", "removed", "in_final"], rows,
                ["{}", "{}", "{}", "{}", "{}", "{}"]))

    # Class against stage of origin
    print("\nFinal repeaters by class and by the stage that added them\n")
    names = [stage for stage, _ in present]
    cross = collections.defaultdict(collections.Counter)
    for name, row in classes.items():
        cross[row["cls"]][origin[name]] += 1
    rows = []
    for cls in sorted(cross, key=lambda c: (-by_class[c]["count"], class_key(c))):
        rows.append([cls] + [cross[cls][s] for s in names] + [by_class[cls]["count"]])
    rows.append(["total"] + [sum(cross[c][s] for c in cross) for s in names] + [total_count])
    short = {"synth": "synth", "1_floorplan": "fp", "2_pdn": "pdn", "3_scan": "scan", "4_place": "place",
             "5_scan_stitch": "stitch", "5_grt": "grt", "6_cts": "cts", "7_route": "route", "8_eco": "eco", "9_window": "window",
             "final": "final"}
    print(table(["class"] + [short.get(s, s) for s in names] + ["total"], rows,
                ["{}"] + ["{}"] * (len(names) + 1)))

    # Placement steps of the replay
    steps_folder = os.path.join(args.folder, "replay", "steps")
    if os.path.isdir(steps_folder):
        steps = [("3_scan", dict(present)["3_scan"])]
        for file_name in sorted(os.listdir(steps_folder)):
            if file_name.endswith(".names"):
                steps.append((file_name[:-6], read_names(os.path.join(steps_folder, file_name))))
        placed = {n for n, m in dict(present)["4_place"].items()}
        replayed = set(steps[-1][1])
        print("\nPlacement replayed step by step (replay %s the stage's database: %d names differ)\n" %
              ("matches" if placed == replayed else "differs from", len(placed ^ replayed)))
        step_of = {}
        for name in classes:
            if origin[name] != "4_place":
                continue
            first = None
            for step, cells in reversed(steps):
                if name not in cells:
                    break
                first = step
            step_of[name] = first
        rows = []
        previous = None
        step_names = [step for step, _ in steps]
        for step, cells in steps:
            repeaters = {n for n, m in cells.items() if REPEATER.match(m)}
            added = len(repeaters - previous) if previous is not None else 0
            removed = len(previous - repeaters) if previous is not None else 0
            kept = sum(1 for n in step_of if step_of[n] == step)
            rows.append([step, len(cells), len(repeaters), added, removed, kept])
            previous = repeaters
        print(table(["step", "cells", "repeaters", "added", "removed", "in_final"], rows,
                    ["{}", "{}", "{}", "{}", "{}", "{}"]))
        cross = collections.defaultdict(collections.Counter)
        for name, step in step_of.items():
            cross[classes[name]["cls"]][step] += 1
        rows = []
        for cls in sorted(cross, key=lambda c: (-sum(cross[c].values()), class_key(c))):
            rows.append([cls] + [cross[cls][s] for s in step_names[1:]] + [sum(cross[cls].values())])
        rows.append(["total"] + [sum(cross[c][s] for c in cross) for s in step_names[1:]] + [len(step_of)])
        print("\nFinal repeaters added by placement, by class and step\n")
        print(table(["class"] + step_names[1:] + ["total"], rows, ["{}"] * (len(step_names) + 1)))

    # Masters
    print("\nMasters of the final repeaters\n")
    masters = collections.Counter(row["master"] for row in classes.values())
    rows = [[m, c, 100.0 * c / total_count] for m, c in masters.most_common(25)]
    print(table(["master", "count", "share%"], rows, ["{}", "{}", "{:.1f}"]))

    # Where the synthesized repeaters went
    synth_repeaters = {n for n, m in present[0][1].items() if REPEATER.match(m)}
    survived = collections.Counter(classes[n]["cls"] for n in synth_repeaters if n in classes)
    print("\nSynthesized repeaters: %d, of which %d stand in the final layout" %
          (len(synth_repeaters), sum(survived.values())))
    for cls, count in survived.most_common():
        print("  %-16s %6d" % (cls, count))

    # Verdict
    if args.limit is not None:
        word = "PASS" if total_count <= args.limit else "FAIL"
        print("\n%s repeaters %d (%s, %s, limit %d)" %
              (word, total_count, args.top, stages[-1], args.limit))


if __name__ == "__main__":
    main()
