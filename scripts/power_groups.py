#!/usr/bin/env python3
"""Power by group from a sign-off run's power analysis

Sums the per-instance power that sign-off's power check wrote (power/instances.tsv: instance,
cell, internal, switching, leakage and total power in W) into the groups of the integration
notes: the ten SRAMs (every cell outside the standard-cell library), the flops and the clock
network (the instances that the same run's power/clocks.log lists as GROUP sequential and
GROUP clock), and the other standard cells. Leakage is given apart and is part of the groups.

Usage: power_groups.py SIGNOFF_DIR   (the run's folder, e.g. build/signoff/shiraz_wdb)

Exits 1 if a file is missing or empty, a line cannot be read, or a listed instance is not in
the power report.
"""
import sys
from pathlib import Path


def fail(message):
    print(f"POWER GROUPS FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: power_groups.py SIGNOFF_DIR")
    folder = Path(sys.argv[1]) / "power"
    table = folder / "instances.tsv"
    clocks = folder / "clocks.log"
    for path in (table, clocks):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")

    members = {}
    for number, line in enumerate(clocks.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] in ("CLOCK", "SCRIPT") or line.startswith("["):
            continue
        if fields[0] != "GROUP" or len(fields) != 3 or fields[1] not in ("sequential", "clock"):
            fail(f"{clocks}:{number}: unread line: {line}")
        members[fields[2]] = "flops" if fields[1] == "sequential" else "clock"

    sums = {group: 0.0 for group in ("srams", "flops", "clock", "other")}
    leakage = 0.0
    counts = {group: 0 for group in sums}
    seen = set()
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                             "total_w"]:
        fail(f"{table}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{table}:{number}: unread line: {line}")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leak, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{table}:{number}: unread line: {line}")
        if abs(internal + switching + leak - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{table}:{number}: total is not the sum of its parts")
        if "_ASAP7_" not in cell:
            group = "srams"
        else:
            group = members.get(name, "other")
        sums[group] += total
        counts[group] += 1
        leakage += leak
        seen.add(name)
    missing = [name for name in members if name not in seen]
    if missing:
        fail(f"{len(missing)} instances of clocks.log are not in the power report, e.g. {missing[0]}")
    if counts["srams"] != 10:
        fail(f"{counts['srams']} SRAM instances in the power report, expected 10")

    total = sum(sums.values())
    for group, label in (("srams", "SRAMs"), ("flops", "flops"), ("clock", "clock network"),
                         ("other", "other cells")):
        print(f"power group {label}: {sums[group] * 1e3:.1f} mW over {counts[group]} instances")
    print(f"power group leakage (in the groups above): {leakage * 1e3:.2f} mW")
    print(f"POWER GROUPS: total {total * 1e3:.2f} mW over {sum(counts.values())} instances")


if __name__ == "__main__":
    main()
