#!/usr/bin/env python3
"""Failing endpoints of the grade's gap runs by class, level, mode and corner"""
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECK_CORNER = {"setup": "SS", "hold": "FF"}

CLASSES = (
    ("sram", "SRAM paths"),
    ("one_cycle", "slice C stage: read data, compare, next state to the write"),
    ("lookup", "lookup registers"),
    ("bus", "bus crossings and slice ports"),
    ("dram", "DRAM data input (mem_rsp_*)"),
    ("control", "control crossings (cfg_clk and clk)"),
    ("hold", "hold at FF"),
    ("other", "other"),
)

SRAMS = ("fakeram7_256x34", "fakeram7_64x256")
SLICE_PREFIX = re.compile(r"^(u_slice[0-3])/")

# Registers that the C stage writes at its edge: the pipeline's write and
# response registers with its C-stage state, and the entries of the busy
# and reservation tables, with their clock gates.
C_STAGE_END = re.compile(
    r"^u_pipeline\.(wr_way|wr_entry|wr_go|rsp_\w+|victim_ptr|inject_armed|parity_error|protocol_error|u_c_gate)"
    r"|^u_busy\.g_entry"
    r"|^u_reservation\.(g_entry|replace_ptr)")

# Lookup registers of the busy and reservation tables, loaded in the Q cycle
LOOKUP = re.compile(
    r"^u_busy\.(hit|done_hit|full|free_index_q|done_index_q|u_lookup_gate)"
    r"|^u_reservation\.(hit|line_match_q|victim_match_q|keep_sel_q|evict_sel_q|keep_replace_q"
    r"|evict_replace_q|u_lookup_gate)")

LINE = re.compile(
    r"^endpoint (?P<check>setup|hold) (?P<slack>-?\d+\.\d+) (?P<start>\S+) (?P<start_ref>\S+) "
    r"(?P<end>\S+) (?P<end_ref>\S+) (?P<launch>\S+) (?P<capture>\S+)$")
COUNT = re.compile(r"^count (?P<check>setup|hold) (?P<listed>\d+) timer (?P<timer>\d+)$")
SCRIPT = re.compile(r"^script \S+$")


class ReportError(Exception):
    pass


def register(name):
    """A pin's register or port without bit, pin and synthesis suffix."""
    if "/" in name:
        name = name.rsplit("/", 1)[0]
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def level_of(name):
    match = SLICE_PREFIX.match(name)
    return match.group(1) if match else "top"


def classify(level, item):
    if item["check"] == "hold":
        return "hold"
    if item["launch"] != item["capture"]:
        return "control"
    start = item["start"]
    end = item["end"]
    if item["start_ref"] == "port" and register(start).startswith("mem_rsp_"):
        return "dram"
    if item["start_ref"] in SRAMS or item["end_ref"] in SRAMS:
        return "sram"
    if level == "slice":
        if "port" in (item["start_ref"], item["end_ref"]):
            return "bus"
    elif level == "top":
        if "ulysses_slice" in (item["start_ref"], item["end_ref"]):
            return "bus"
    else:
        if level_of(start) != level_of(end):
            return "bus"
        if level_of(start) == "top":
            return "other"
        start = SLICE_PREFIX.sub("", start)
        end = SLICE_PREFIX.sub("", end)
    if level == "top":
        return "other"
    if C_STAGE_END.match(register(end)):
        return "one_cycle"
    if LOOKUP.match(register(end)) or LOOKUP.match(register(start)):
        return "lookup"
    return "other"


def read_list(path):
    items = []
    counts = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if SCRIPT.match(text):
                continue
            match = LINE.match(text)
            if match:
                item = match.groupdict()
                item["slack"] = float(item["slack"])
                items.append(item)
                continue
            match = COUNT.match(text)
            if match:
                counts[match["check"]] = (int(match["listed"]), int(match["timer"]))
                continue
            raise ReportError(f"{path}:{number}: cannot parse '{text}'")
    for check in ("setup", "hold"):
        if check not in counts:
            raise ReportError(f"{path}: no count line for {check}, so the list is incomplete")
        listed = sum(1 for item in items if item["check"] == check)
        if listed != counts[check][0]:
            raise ReportError(f"{path}: {listed} {check} endpoints listed, the count line says {counts[check][0]}")
    return items, counts


def worst_slack(level, path):
    """The run's own worst setup and hold slack, to hold the list against."""
    text = path.read_text()
    if level == "flat":
        pattern = {"setup": r"^setup_wns (\S+)$", "hold": r"^hold_wns (\S+)$"}
    else:
        pattern = {"setup": r"^worst slack max (\S+)$", "hold": r"^worst slack min (\S+)$"}
    worst = {}
    for check, regex in pattern.items():
        match = re.search(regex, text, re.M)
        if not match:
            raise ReportError(f"{path}: no worst {check} slack")
        worst[check] = float(match.group(1))
    return worst


def runs(folder):
    for mode in MODES:
        for corner in CORNERS:
            run = f"{mode}.{corner}"
            yield ("slice", mode, corner, folder / "ulysses_slice" / f"final.{run}.endpoints.txt",
                   folder / "ulysses_slice" / f"final.{run}.timing.txt")
            yield ("top", mode, corner, folder / "ulysses_dir" / f"final.{run}.endpoints.txt",
                   folder / "ulysses_dir" / f"final.{run}.timing.txt")
            yield ("flat", mode, corner, folder / "flat" / run / "endpoints.txt",
                   folder / "flat" / run / "figures.txt")


def main(argv):
    if len(argv) != 2:
        print("usage: timing_classes.py GAP_FOLDER", file=sys.stderr)
        return 2
    folder = Path(argv[1])
    table = defaultdict(list)
    pairs = defaultdict(list)
    lower_bounds = []
    off_corner = []
    for level, mode, corner, listing, report in runs(folder):
        for path in (listing, report):
            if not path.is_file():
                raise ReportError(f"missing {path}")
        items, counts = read_list(listing)
        for check, (listed, timer) in counts.items():
            if listed < timer:
                lower_bounds.append(f"{level} {mode} {corner} {check}: {listed} listed of {timer}")
        worst = worst_slack(level, report)
        for check in ("setup", "hold"):
            slacks = [item["slack"] for item in items if item["check"] == check]
            if worst[check] < 0 and (not slacks or abs(min(slacks) - worst[check]) > 0.1):
                raise ReportError(f"{listing}: worst {check} listed {min(slacks, default=None)} ps, "
                                  f"the run reports {worst[check]} ps")
        for item in items:
            if CHECK_CORNER[item["check"]] != corner:
                off_corner.append(f"{level} {mode} {corner} {item['check']} {item['end']} {item['slack']:.1f}")
                continue
            name = classify(level, item)
            key = (name, level, mode, corner)
            table[key].append(item["slack"])
            start = register(item["start"])
            end = register(item["end"])
            if level == "flat":
                start = SLICE_PREFIX.sub("u_sliceN/", start)
                end = SLICE_PREFIX.sub("u_sliceN/", end)
            pairs[(name, level, mode, corner, start, end)].append(item["slack"])

    print("Failing endpoints by class: setup at SS, hold at FF (ps)")
    print(f"{'class':<10} {'level':<6} {'mode':<6} {'corner':<7} {'endpoints':>9} {'worst':>8}")
    for name, _ in CLASSES:
        for level in ("slice", "top", "flat"):
            for mode in MODES:
                for corner in CORNERS:
                    slacks = table.get((name, level, mode, corner))
                    if slacks:
                        print(f"{name:<10} {level:<6} {mode:<6} {corner:<7} {len(slacks):>9} {-min(slacks):>8.1f}")
    print()
    print("Totals")
    for level in ("slice", "top", "flat"):
        for mode in MODES:
            for corner in CORNERS:
                slacks = [slack for key, values in table.items() if key[1:] == (level, mode, corner) for slack in values]
                check = "setup" if corner == "SS" else "hold"
                worst = f"{-min(slacks):.1f}" if slacks else "none"
                print(f"{level:<6} {mode:<6} {corner:<7} {check:<6} {len(slacks):>6} failing, worst deficit {worst}")
    print()
    print("Classes: " + "; ".join(f"{name} = {text}" for name, text in CLASSES))
    print()
    print("Register pairs in each class, worst first")
    ranked = sorted(pairs.items(), key=lambda entry: (entry[0][:4], min(entry[1])))
    for (name, level, mode, corner, start, end), slacks in ranked:
        print(f"{name:<10} {level:<6} {mode:<6} {corner:<3} {len(slacks):>5} {-min(slacks):>7.1f}  {start} -> {end}")
    print()
    if off_corner:
        print(f"Failing at the other corner, not counted above: {len(off_corner)}")
        for line in off_corner:
            print(f"  {line}")
    else:
        print("Failing at the other corner, not counted above: none")
    if lower_bounds:
        print("Lists cut short, so these counts are lower bounds:")
        for line in lower_bounds:
            print(f"  {line}")
    else:
        print("Every list holds as many endpoints as the timer counts, so no count is a lower bound.")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except ReportError as error:
        print(f"FAIL timing classes: {error}", file=sys.stderr)
        sys.exit(1)
