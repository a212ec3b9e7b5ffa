#!/usr/bin/env python3
"""Rewrites the generated tables of doc/bus_plan.rst from a flat timing run and the routed layers."""
import pathlib
import sys
import textwrap

BEGIN = ".. generated tables begin"
END = ".. generated tables end"
RUNS = ["func.SS", "func.FF", "shift.SS", "shift.FF"]
SEGMENTS = [
    ("request", "request bus"),
    ("return", "return bus"),
    ("credit", "request credit"),
    ("ret_credit", "return credit"),
    ("error", "error pulses"),
    ("init_done", "init-done"),
    ("inject", "inject"),
    ("reset", "reset"),
    ("scan_in", "scan in"),
    ("scan_out", "scan out"),
]
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SITES = ["top", "west_of_u_slice1", "west_of_u_slice2", "west_of_u_slice3"]
ROLES = {
    "top_netlist": "top netlist",
    "slice_netlist": "slice netlist",
    "top_spef": "top SPEF",
    "slice_spef": "slice SPEF",
    "sdc": "top constraints of the mode",
    "slice_sdc": "slice constraints of the mode, for its port budgets",
}


def pairs(words):
    return dict(zip(words[::2], words[1::2]))


def read_figures(path):
    figures = {"segment": {}, "budget": {}, "bus": {}, "clock": {}, "file": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key in ("segment", "budget", "bus"):
            figures[key][(words[1], words[2])] = pairs(words[3:])
        elif key == "clock":
            figures["clock"][words[1]] = pairs(words[2:])
        elif key == "file":
            figures["file"][words[1]] = words[2]
        elif key == "slice_budget":
            figures["slice_budget"] = pairs(words[1:])
        elif key not in ("verdict", "hold_end"):
            figures[key] = words[1] if len(words) == 2 else " ".join(words[1:])
    return figures


def read_layers(path):
    layers = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "layers":
            layers[(words[1], words[2])] = pairs(words[3:])
    return layers


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False)


def counts(text):
    if not text or text == "none":
        return {}
    return {name: float(value) for name, value in (item.split(":") for item in text.split(","))}


def cells(text):
    if not text:
        return "none"
    return ", ".join(f"{int(count)} {name.replace('_', ' ')}" for name, count in counts(text).items())


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def merged(entries):
    """Sums the layer lengths and repeater sites of several layer figures."""
    wire = {}
    sites = {}
    repeaters = 0
    for entry in entries:
        for layer, length in counts(entry.get("by_layer", "")).items():
            wire[layer] = wire.get(layer, 0.0) + length
        for site, count in counts(entry.get("sites", "")).items():
            sites[site] = sites.get(site, 0) + int(count)
        repeaters += int(entry.get("repeaters", "0"))
    return wire, sites, repeaters


def layer_text(wire):
    total = sum(wire.values())
    if total == 0:
        return "not routed"
    ranked = sorted(wire.items(), key=lambda item: -item[1])[:2]
    return ", ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in ranked)


def site_text(sites):
    if not sites:
        return "-"
    return " + ".join(str(sites.get(site, 0)) for site in SITES)


def main():
    folder = pathlib.Path(sys.argv[1])
    layers_path = pathlib.Path(sys.argv[2])
    document = pathlib.Path(sys.argv[3])
    # a fourth word names a section of its own, such as a speed grade's
    section = sys.argv[4] if len(sys.argv) > 4 else ""
    begin = f"{BEGIN} {section}" if section else BEGIN
    end = f"{END} {section}" if section else END
    # a fifth names the make target that writes the section
    if len(sys.argv) > 5:
        make = f"make {sys.argv[5]}"
    else:
        make = f"make grade-bus-plan" if section else f"make bus-plan FLAT_INPUTS={{inputs}}"
    runs = {}
    for run in RUNS:
        path = folder / run / "figures.txt"
        if not path.is_file():
            sys.exit(f"no flat run {path}")
        runs[run] = read_figures(path)
        if "slice_budget" not in runs[run]:
            sys.exit(f"{path} has no slice_budget line; run make flat-timing again")
    if not layers_path.is_file():
        sys.exit(f"no layer figures {layers_path}")
    layers = read_layers(layers_path)
    first = runs["func.SS"]
    inputs = first["inputs"]
    clocks = first["clocks"]

    text = [begin, ""]
    text += paragraph(f"The tables below are generated by ``scripts/bus_plan_tables.py`` (``{make.format(inputs=inputs)}``) "
                      f"from the flat run in ``{folder}`` and from the routed "
                      f"layers that ``scripts/bus_layers.tcl`` read from the top's DEF into "
                      f"``{layers_path}``. The flat run read these files, with {clocks} clocks:")
    text.append("")
    for role, path in first["file"].items():
        text.append(f"- {ROLES.get(role, role)}: ``{path}``")
    text.append("")
    if inputs == "placed":
        text += paragraph("These are placed netlists timed on wire estimates, not the final extracted "
                          "parasitics, so every slack here is an estimate and none is a sign-off figure.")
        text.append("")

    text += paragraph("Whole design, in ps:")
    text.append("")
    rows = []
    for run in RUNS:
        figures = runs[run]
        rows.append([run.replace(".", " "), figures["setup_wns"], figures["setup_tns"],
                     figures["hold_wns"], figures["hold_tns"]])
    text += table(["Mode and corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS"], rows)
    text.append("")

    # long buses
    text += paragraph("Long buses, in the functional mode, slacks in ps. A slice's request and return "
                      "rows time the worst path through that slice's pins, from register to register. "
                      "A merge row times the worst path from that slice's return registers in the bus "
                      "station through the merge, and the DRAM rows the worst path through the DRAM "
                      "port's pins. Layers give the two layers that carry most of the bus's routed "
                      "wire and their share of it. Repeaters are the buffers and inverters on the "
                      "bus in the top, with the longest chain of them on one wire, and the sites "
                      "count them in the top region west of u_slice0 and in the channels west of "
                      "u_slice1, u_slice2 and u_slice3.")
    text.append("")
    rows = []
    long_buses = [("request", "request bus", "segment", slice_name) for slice_name in SLICES]
    long_buses += [("return", "return bus", "segment", slice_name) for slice_name in SLICES]
    long_buses += [("merge", "merge", "bus", slice_name) for slice_name in SLICES]
    long_buses += [("dram_request", "DRAM request", "bus", "all"), ("dram_data", "DRAM data", "bus", "all")]
    for name, label, kind, slice_name in long_buses:
        slack = {run: runs[run][kind].get((name, slice_name), {}) for run in ("func.SS", "func.FF")}
        if slice_name == "all":
            entries = [values for (layer_name, _), values in layers.items() if layer_name == name]
        else:
            entries = [layers.get((name, slice_name), {})]
        wire, sites, repeaters = merged(entries)
        chain = slack["func.SS"].get("depth", "0")
        rows.append([label, "-" if slice_name == "all" else slice_name, layer_text(wire),
                     f"{sum(wire.values()):.0f}", f"{repeaters} ({chain})", site_text(sites),
                     slack["func.SS"].get("setup", "none"), slack["func.FF"].get("setup", "none"),
                     slack["func.SS"].get("hold", "none"), slack["func.FF"].get("hold", "none")])
    text += table(["Bus", "Slice", "Layers", "Wire um", "Repeaters", "Sites", "Setup SS", "Setup FF",
                   "Hold SS", "Hold FF"], rows)
    text.append("")

    # the other slice wires
    text += paragraph("The other wires between the bus station and the slices, slacks in ps, from the "
                      "functional mode except for the scan wires, which are timed in the shift mode:")
    text.append("")
    rows = []
    for segment, label in SEGMENTS[2:]:
        setup_run, hold_run = ("shift.SS", "shift.FF") if segment.startswith("scan") else ("func.SS", "func.FF")
        for slice_name in SLICES:
            slow = runs[setup_run]["segment"].get((segment, slice_name), {})
            fast = runs[hold_run]["segment"].get((segment, slice_name), {})
            wire, sites, repeaters = merged([layers.get((segment, slice_name), {})])
            rows.append([label, slice_name, layer_text(wire), f"{repeaters} ({slow.get('depth', '0')})",
                         slow.get("setup", "none"), fast.get("setup", "none"),
                         slow.get("hold", "none"), fast.get("hold", "none")])
    text += table(["Wire", "Slice", "Layers", "Repeaters", "Setup SS", "Setup FF", "Hold SS", "Hold FF"], rows)
    text.append("")

    crossings = []
    for run in ("func.SS", "func.FF"):
        for (segment, slice_name), values in runs[run]["segment"].items():
            label = dict(SEGMENTS).get(segment)
            if label and not segment.startswith("scan"):
                for check in ("setup", "hold"):
                    slack = number(values.get(check))
                    if slack is not None:
                        crossings.append((slack, check, run.split(".")[1], label, slice_name))
    if crossings:
        setups = [item for item in crossings if item[1] == "setup"]
        holds = [item for item in crossings if item[1] == "hold"]
        slack, _, corner, label, slice_name = min(setups)
        verdict = ("so every crossing fits in one cycle and no second station is needed on these inputs"
                   if slack >= 0 else
                   "so that crossing does not fit in one cycle, and every slice's path needs a second station")
        text += paragraph(f"The least setup slack of any crossing is {slack:.1f} ps, at {corner} on the "
                          f"{label} of {slice_name}, {verdict}.")
        slack, _, corner, label, slice_name = min(holds)
        text += paragraph(f"The least hold slack of any crossing is {slack:.1f} ps, at {corner} on the "
                          f"{label} of {slice_name}.")
        text.append("")

    shared = first["segment"].get(("request", "all"), {})
    text += paragraph(f"The request bus is one tree for all four slices, so the counts above share its trunk. "
                      f"It holds {shared.get('repeaters', '0')} repeaters in all "
                      f"({cells(shared.get('cells', ''))}).")
    text.append("")

    # slice port budgets
    budget = first["slice_budget"]
    shift_budget = runs["shift.SS"]["slice_budget"]
    text += paragraph(f"Slice port budgets. The slice's constraints give every input and output "
                      f"{float(budget['input_max']):.1f} ps outside the slice for setup and "
                      f"{float(budget['input_min']):.1f} ps for hold in the functional mode "
                      f"({float(shift_budget['input_max']):.1f} ps and "
                      f"{float(shift_budget['input_min']):.1f} ps in the shift mode), counted from the "
                      f"mean clock arrival at the slice's own registers, and the same set serves all four "
                      f"placements. A margin below, in ps, is the part of the budget that the top's side "
                      f"leaves unused at that placement. For setup it is the budget's latest arrival less "
                      f"the data's arrival at an input pin, or the time by which the top needs an output "
                      f"less the latest time the budget lets the slice deliver it. For hold it is the "
                      f"data's earliest arrival at an input less the budget's earliest, or the earliest "
                      f"time the budget lets an output change less the time until which the top needs it "
                      f"held. Each is the least over both corners and both modes, with the mode and corner "
                      f"named, as check-targets judges them. A negative margin means that the slice's own "
                      f"sign-off does not cover that crossing at that placement.")
    text.append("")
    worst_overall = {}
    for check in ("setup", "hold"):
        rows = []
        for segment, label in SEGMENTS:
            modes = ("func.SS", "func.FF", "shift.SS", "shift.FF")
            margins = {}
            for slice_name in SLICES:
                values = [(number(runs[run]["budget"].get((segment, slice_name), {}).get(check)),
                           run.replace(".", " ")) for run in modes]
                values = [item for item in values if item[0] is not None]
                if values:
                    margins[slice_name] = min(values)
            if not margins:
                continue
            worst = min(margins, key=lambda name: margins[name][0])
            row = [label]
            for slice_name in SLICES:
                row.append(f"{margins[slice_name][0]:.1f} {margins[slice_name][1]}" if slice_name in margins
                           else "none")
            row.append(worst)
            rows.append(row)
            for slice_name, (margin, corner) in margins.items():
                if check not in worst_overall or margin < worst_overall[check][0]:
                    worst_overall[check] = (margin, corner, label, slice_name)
        text += paragraph(f"{check.capitalize()} margins of the slice port budgets:")
        text.append("")
        text += table(["Wire"] + SLICES + ["Worst slice"], rows)
        text.append("")

    broken = []
    for check in ("setup", "hold"):
        for segment, label in SEGMENTS:
            modes = ("func.SS", "func.FF", "shift.SS", "shift.FF")
            for slice_name in SLICES:
                values = [number(runs[run]["budget"].get((segment, slice_name), {}).get(check)) for run in modes]
                values = [value for value in values if value is not None]
                if values and min(values) < 0:
                    broken.append(f"{check}, {label} of {slice_name}: {min(values):.1f} ps")
    margin, corner, label, slice_name = worst_overall["setup"]
    hold = worst_overall["hold"]
    text += paragraph(f"The least setup margin is {margin:.1f} ps, at {corner} on the {label} of "
                      f"{slice_name}, and the least hold margin {hold[0]:.1f} ps, at {hold[1]} on the "
                      f"{hold[2]} of {hold[3]}.")
    if not broken:
        text += paragraph("The budgets hold at every placement.")
        text.append("")
    else:
        text += paragraph(f"The budgets do not hold at every placement. These {len(broken)} margins are "
                          f"negative:")
        text.append("")
        text += [f"- {item}" for item in broken]
        text.append("")
    # clocks
    text += paragraph("Clock arrival at the registers of each level, midway between early and late, in ps, "
                      "with the trunk's late arrival at each slice's ``clk`` pin, its repeaters and its "
                      "layers:")
    text.append("")
    rows = []
    for level in ["top", "station"] + SLICES:
        row = [level]
        for run in ("func.SS", "func.FF"):
            clock = runs[run]["clock"].get(level, {})
            row.append(clock.get("mean", "none") if clock.get("registers", "0") != "0" else "none")
        trunk = first["segment"].get(("clock", level), {})
        wire, _, _ = merged([layers.get(("clock", level), {})])
        row.append(trunk.get("arrival", "-") if level in SLICES else "-")
        row.append(trunk.get("repeaters", "-") if level in SLICES else "-")
        row.append(layer_text(wire) if level in SLICES else "-")
        rows.append(row)
    text += table(["Level", "Mean SS", "Mean FF", "Trunk at clk, SS", "Trunk repeaters", "Trunk layers"], rows)
    text.append("")
    if clocks != "propagated":
        text += paragraph("The clocks are ideal in these inputs, so no arrival is measured yet.")
        text.append("")
    text.append(end)

    old = document.read_text()
    lines = old.split("\n")
    if begin not in lines or end not in lines:
        sys.exit(f"{document} has no generated section {begin!r}")
    head = "\n".join(lines[:lines.index(begin)]) + "\n"
    tail = "\n" + "\n".join(lines[lines.index(end) + 1:])
    document.write_text(head + "\n".join(text) + tail)
    print(f"rewrote the tables of {document} from {folder} and {layers_path}")


if __name__ == "__main__":
    main()
