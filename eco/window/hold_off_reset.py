#!/usr/bin/env python3
"""Bad case of the age reset check: the new bit without its reset.

Usage: hold_off_reset.py NETLIST PLAN OUT

Copies a slice netlist, with the one pin that the plan's window(logic)
connects to reset_n (the NAND's A) held at 1'b1, so that the new bit's
next value no longer sees the reset. The used spare of that role is the
plan's window(used) cell whose name ends in _ROLE. It fails unless exactly
one pin is changed.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    netlist_path, plan_path, out_path = sys.argv[1:]
    plan = open(plan_path).read()
    used = re.search(r"set window\(used\)\s*\{([^}]*)\}", plan)
    logic = re.search(r"set window\(logic\)\s*\{(.*?)\n\}", plan, re.S)
    if not used or not logic:
        raise SystemExit("hold_off_reset: the plan has no window(used) or window(logic)")
    roles = []
    for role, pins in re.findall(r"^\s*(\w+)\s*\{([^}]*)\}", logic.group(1), re.M):
        words = pins.split()
        for pin, net in zip(words[0::2], words[1::2]):
            if net == "reset_n":
                roles.append((role, pin))
    if len(roles) != 1:
        raise SystemExit(f"hold_off_reset: {len(roles)} pins take reset_n in the plan, not one")
    role, pin = roles[0]
    cells = [name for name in used.group(1).split() if name.endswith("_" + role)]
    if len(cells) != 1:
        raise SystemExit(f"hold_off_reset: no single used spare for the role {role}")
    cell = cells[0]

    text = open(netlist_path).read()
    instance = re.compile(r"(\s" + re.escape(cell) + r"\s*\()(.*?)(\);)", re.S)
    match = instance.search(text)
    if not match:
        raise SystemExit(f"hold_off_reset: no instance {cell} in {netlist_path}")
    body, count = re.subn(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{pin}(1'b1)", match.group(2))
    if count != 1:
        raise SystemExit(f"hold_off_reset: {cell} has {count} pins {pin}")
    with open(out_path, "w") as out:
        out.write(text[:match.start(2)] + body + text[match.end(2):])
    print(f"hold_off_reset: {cell}.{pin} held at 1 in {out_path}")


if __name__ == "__main__":
    main()
