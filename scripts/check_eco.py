#!/usr/bin/env python3
"""Hold the B0 layout to the ECO limits that sign-off does not measure, against the A0 layout."""

import argparse
import gzip
import re
import sys

CHANGED_LIMIT_PCT = 3.0
HOLD_AREA_LIMIT_PCT = 10.0


class ParseError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not masters:
        raise ParseError("no MACRO in the LEF files")
    return masters


def read_flop_cells(paths):
    flops = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as lib:
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if found:
                    cell = found.group(1)
                elif cell and re.match(r"\s*ff\s*\(", line):
                    flops.add(cell)
    if not flops:
        raise ParseError("no flip-flop cell in the Liberty files")
    return flops


def statements(lines):
    """Join DEF lines into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise ParseError("unterminated statement: " + " ".join(text)[:80])


def read_def(path):
    design = {"components": {}, "special": {}, "nets": {}, "units": None}  # nets: clock nets only
    section = None
    body = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line)
    for section in ("components", "special", "nets"):
        if not design[section]:
            raise ParseError(f"{path}: no {section} section")
    return design


def parse_section(design, section, lines):
    for statement in statements(lines):
        words = statement.split()
        if words[0] != "-":
            raise ParseError(f"unparsed {section} line: {statement[:80]}")
        name = words[1]
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if place is None:
                raise ParseError(f"component without a place: {statement[:80]}")
            design["components"][name] = {
                "master": words[2],
                "status": place.group(1),
                "x": int(place.group(2)),
                "y": int(place.group(3)),
                "orient": place.group(4),
            }
        elif section == "SPECIALNETS":
            routed = statement.find("+ ROUTED")
            shapes = statement[routed:] if routed >= 0 else ""
            design["special"][name] = sorted(shape.strip() for shape in re.split(r"\bNEW\b|\+ ROUTED", shapes) if shape.strip())
        elif "+ USE CLOCK" in statement:
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])
            routed = statement.find("+ ROUTED")
            wires = statement[routed:] if routed >= 0 else ""
            design["nets"][name] = {
                "pins": sorted(connections),
                "wires": sorted(shape.strip().rstrip(";").strip() for shape in re.split(r"\bNEW\b|\+ ROUTED", wires) if shape.strip()),
            }


def is_physical(master):
    return all(pin["use"] in ("POWER", "GROUND") for pin in master["pins"].values())


def area(master):
    return master["width"] * master["height"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--liberty", required=True, help="Liberty files that hold the flip-flops, separated by spaces")
    parser.add_argument("--hold-buffers", default=r"hold\d+", help="instance names of the hold repair's buffers")
    parser.add_argument("start", help="A0's routed DEF")
    parser.add_argument("final", help="B0's routed DEF")
    args = parser.parse_args()

    masters = read_lefs(args.lef.split())
    flop_cells = read_flop_cells(args.liberty.split())
    start = read_def(args.start)
    final = read_def(args.final)
    if start["units"] != final["units"] or start["units"] is None:
        raise ParseError("the two DEFs differ in units")
    hold_name = re.compile(args.hold_buffers + "$")

    for design in (start, final):
        for name, component in design["components"].items():
            if component["master"] not in masters:
                raise ParseError(f"{name}: master {component['master']} is in no LEF")

    def logic(design):
        return {name: component for name, component in design["components"].items() if not is_physical(masters[component["master"]])}

    start_cells = logic(start)
    final_cells = logic(final)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    moved = []
    resized = []
    for name in sorted(set(start_cells) & set(final_cells)):
        before = start_cells[name]
        after = final_cells[name]
        if (before["x"], before["y"], before["orient"]) != (after["x"], after["y"], after["orient"]):
            moved.append(name)
        if before["master"] != after["master"]:
            resized.append(name)
    changed = len(added) + len(moved) + len(removed)
    changed_pct = 100.0 * changed / len(start_cells)

    def cell_area(cells, names=None):
        names = cells if names is None else names
        return sum(area(masters[cells[name]["master"]]) for name in names if masters[cells[name]["master"]]["class"].startswith("CORE"))

    std_area = cell_area(final_cells)
    hold_all = [name for name in final_cells if hold_name.match(name)]
    hold_new = [name for name in hold_all if name not in start_cells]
    hold_all_pct = 100.0 * cell_area(final_cells, hold_all) / std_area
    hold_new_pct = 100.0 * cell_area(final_cells, hold_new) / std_area

    start_flops = sum(1 for component in start_cells.values() if component["master"] in flop_cells)
    final_flops = sum(1 for component in final_cells.values() if component["master"] in flop_cells)

    # macros by class BLOCK, each with its place, orientation and status
    def macros(design):
        return {name: (c["master"], c["x"], c["y"], c["orient"], c["status"])
                for name, c in design["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}

    start_macros = macros(start)
    final_macros = macros(final)
    macro_changes = sorted(name for name in set(start_macros) | set(final_macros) if start_macros.get(name) != final_macros.get(name))

    supply_changes = sorted(name for name in set(start["special"]) | set(final["special"])
                            if start["special"].get(name) != final["special"].get(name))

    # the clock tree: nets marked as clock, the cells that drive them, their sinks and wires
    def clock_tree(design):
        nets = design["nets"]
        drivers = {}
        for net in nets.values():
            for instance, pin in net["pins"]:
                if instance == "PIN":
                    continue
                component = design["components"].get(instance)
                if component is None:
                    raise ParseError(f"clock net pin on unknown instance {instance}")
                master_pin = masters[component["master"]]["pins"].get(pin.replace("\\", ""))
                if master_pin is None:
                    raise ParseError(f"{instance}/{pin} is not a pin of {component['master']}")
                if master_pin["direction"] == "OUTPUT":
                    drivers[instance] = (component["master"], component["x"], component["y"], component["orient"])
        return nets, drivers

    start_clock_nets, start_clock_cells = clock_tree(start)
    final_clock_nets, final_clock_cells = clock_tree(final)
    if not start_clock_nets:
        raise ParseError("A0 has no clock net")
    clock_cell_changes = sorted(name for name in set(start_clock_cells) | set(final_clock_cells)
                                if start_clock_cells.get(name) != final_clock_cells.get(name))
    clock_sink_changes = sorted(name for name in set(start_clock_nets) | set(final_clock_nets)
                                if (start_clock_nets.get(name) or {}).get("pins") != (final_clock_nets.get(name) or {}).get("pins"))
    clock_wire_changes = sorted(name for name in set(start_clock_nets) | set(final_clock_nets)
                                if (start_clock_nets.get(name) or {}).get("wires") != (final_clock_nets.get(name) or {}).get("wires"))

    def listing(names, count=10):
        shown = ", ".join(names[:count])
        return shown + (f" and {len(names) - count} more" if len(names) > count else "")

    print(f"A0 instances (without fill, decap and taps): {len(start_cells)}")
    print(f"added {len(added)}, moved {len(moved)}, removed {len(removed)}, resized {len(resized)}")
    if added:
        print(f"added: {listing(added, 50)}")
    if resized:
        print(f"resized: {listing(resized, 50)}")
    if moved:
        print(f"moved: {listing(moved, 50)}")
    if removed:
        print(f"removed: {listing(removed, 50)}")
    print(f"standard-cell area {std_area:.1f} um2, hold buffers {len(hold_all)} ({hold_all_pct:.2f}%), "
          f"added by the ECO {len(hold_new)} ({hold_new_pct:.2f}%)")
    print(f"flops: A0 {start_flops}, B0 {final_flops}")
    print(f"macros {len(start_macros)}, supply nets {len(start['special'])}, clock nets {len(start_clock_nets)}, "
          f"clock-tree cells {len(start_clock_cells)}")

    checks = [
        ("instances", changed_pct <= CHANGED_LIMIT_PCT,
         f"{changed} added, moved or removed = {changed_pct:.2f}% of A0's instances (limit {CHANGED_LIMIT_PCT}%)"),
        ("hold_area", hold_all_pct <= HOLD_AREA_LIMIT_PCT,
         f"hold buffers {hold_all_pct:.2f}% of standard-cell area, {hold_new_pct:.2f}% added (limit {HOLD_AREA_LIMIT_PCT}%)"),
        ("flops", final_flops <= start_flops and bool(start_flops), f"A0 {start_flops}, B0 {final_flops}"),
        ("macros", not macro_changes, f"{len(macro_changes)} changed {listing(macro_changes)}"),
        ("supply", not supply_changes, f"{len(supply_changes)} nets with other shapes {listing(supply_changes)}"),
        ("clock_cells", not clock_cell_changes, f"{len(clock_cell_changes)} changed {listing(clock_cell_changes)}"),
        ("clock_sinks", not clock_sink_changes, f"{len(clock_sink_changes)} nets with other pins {listing(clock_sink_changes)}"),
        ("clock_wires", not clock_wire_changes, f"{len(clock_wire_changes)} nets with other wires {listing(clock_wire_changes)}"),
    ]
    for name, passed, figure in checks:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
    failed = [name for name, passed, _ in checks if not passed]
    print(f"check-eco: {'FAIL ' + ' '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check-eco: FAIL, cannot check: {error}", file=sys.stderr)
        sys.exit(2)
