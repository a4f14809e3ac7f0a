#!/usr/bin/env python3
"""B0's limits must equal the locked A0 limits but for the B0 keys and a [frozen] table."""

import sys
import tomllib

B0_MAX_SLEW_NS = 0.090
B0_HOLD_UNCERTAINTY_NS = 0.010
FROZEN_START = "build/flow/results/asap7/amu/base/6_final.def"
FROZEN_KEEP = {"ports", "pins", "pin_order", "outline", "clock_tree", "logic"}


def differences(a0, b0, path=""):
    if isinstance(a0, dict) and isinstance(b0, dict):
        for key in sorted(set(a0) | set(b0)):
            where = f"{path}.{key}" if path else key
            if key not in a0:
                yield f"{where}: only in B0"
            elif key not in b0:
                yield f"{where}: only in A0"
            else:
                yield from differences(a0[key], b0[key], where)
    elif isinstance(a0, list) and isinstance(b0, list):
        if len(a0) != len(b0):
            yield f"{path}: {len(a0)} entries in A0, {len(b0)} in B0"
        for index, (left, right) in enumerate(zip(a0, b0)):
            yield from differences(left, right, f"{path}[{index}]")
    elif type(a0) is not type(b0) or a0 != b0:
        yield f"{path}: A0 {a0!r}, B0 {b0!r}"


def main(a0_path, b0_path):
    with open(a0_path, "rb") as file:
        a0 = tomllib.load(file)
    with open(b0_path, "rb") as file:
        b0 = tomllib.load(file)
    faults = []

    frozen = b0.pop("frozen", None)
    if frozen is None:
        faults.append("[frozen]: missing")
    else:
        if frozen.get("start") != FROZEN_START:
            faults.append(f"frozen.start: {frozen.get('start')!r}, not A0's routed layout {FROZEN_START!r}")
        missing = FROZEN_KEEP - set(frozen.get("keep", []))
        if missing:
            faults.append(f"frozen.keep: lacks {', '.join(sorted(missing))}")
    if "frozen" in a0:
        faults.append("[frozen]: in the A0 limits")

    # the B0 keys are checked for their own values and then compared as A0's
    timing = b0.get("timing", {})
    if timing.get("max_slew_ns") != B0_MAX_SLEW_NS:
        faults.append(f"timing.max_slew_ns: {timing.get('max_slew_ns')!r}, not {B0_MAX_SLEW_NS}")
    elif "max_slew_ns" in a0.get("timing", {}):
        timing["max_slew_ns"] = a0["timing"]["max_slew_ns"]
    a0_clocks = a0.get("timing", {}).get("clock", [])
    for index, clock in enumerate(timing.get("clock", [])):
        uncertainty = clock.get("uncertainty_ns")
        if not isinstance(uncertainty, list) or len(uncertainty) != 2:
            faults.append(f"timing.clock[{index}].uncertainty_ns: {uncertainty!r}")
            continue
        if uncertainty[0] != B0_HOLD_UNCERTAINTY_NS:
            faults.append(f"timing.clock[{index}].uncertainty_ns: hold {uncertainty[0]!r}, not {B0_HOLD_UNCERTAINTY_NS}")
        elif index < len(a0_clocks) and isinstance(a0_clocks[index].get("uncertainty_ns"), list):
            uncertainty[0] = a0_clocks[index]["uncertainty_ns"][0]

    faults.extend(differences(a0, b0))
    for fault in faults:
        print(f"check_b0_limits: {fault}")
    print(f"check_b0_limits: {'FAIL' if faults else 'PASS'} ({b0_path} against {a0_path})")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: check_b0_limits.py A0_LIMITS B0_LIMITS", file=sys.stderr)
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1], sys.argv[2]))
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"check_b0_limits: FAIL, cannot check: {error}", file=sys.stderr)
        sys.exit(2)
