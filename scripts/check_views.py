#!/usr/bin/env python3
"""Hand-off views of brehat_cfu: present, of the block, and each corner its own."""

import re
import sys
from pathlib import Path

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read(path):
    if not check(path.is_file() and path.stat().st_size > 0, f"{path.name}: missing or empty"):
        return None
    return path.read_text(errors="replace")


def ports(netlist):
    header = re.search(r"module brehat_cfu\s*\((.*?)\);", netlist, re.S)
    if not header:
        return set()
    return {name.strip().lstrip("\\") for name in header.group(1).split(",") if name.strip()}


def clock_to_output(liberty):
    """Largest delay of an arc from clk, in the library's time unit."""
    largest = 0.0
    for group in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s{6}\}", liberty, re.S):
        body = group.group(1)
        if not re.search(r'related_pin\s*:\s*"?clk"?', body):
            continue
        if re.search(r"timing_type\s*:\s*(setup|hold)", body):
            continue
        for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\);", body, re.S):
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", table.group(1))]
            if numbers:
                largest = max(largest, max(numbers))
    return largest


def main():
    views = Path(sys.argv[1] if len(sys.argv) > 1 else "build/views")

    netlist = read(views / "brehat_cfu.v")
    names = ports(netlist) if netlist else set()
    check(not netlist or len(names) > 0, "brehat_cfu.v: no module brehat_cfu")

    lef = read(views / "brehat_cfu.lef")
    if lef:
        check("MACRO brehat_cfu" in lef, "brehat_cfu.lef: no MACRO brehat_cfu")
        lef_pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.M))
        buses = {re.sub(r"\[\d+\]$", "", pin) for pin in lef_pins}
        missing = sorted(name for name in names if name not in lef_pins and name not in buses)
        check(not missing, f"brehat_cfu.lef: ports without a pin: {' '.join(missing[:8])}")
        check({"VDD", "VSS"} <= lef_pins, "brehat_cfu.lef: no VDD or VSS pin")

    delays = {}
    for corner in ("ss", "ff"):
        liberty = read(views / f"brehat_cfu_{corner}.lib")
        if not liberty:
            continue
        check(re.search(r"cell\s*\(\s*\"?brehat_cfu\"?\s*\)", liberty), f"brehat_cfu_{corner}.lib: no cell brehat_cfu")
        lib_pins = set(re.findall(r"\bpin\s*\(\s*\"?([^\s\")]+)", liberty))
        lib_buses = set(re.findall(r"\bbus\s*\(\s*\"?([^\s\")]+)", liberty))
        missing = sorted(name for name in names if re.sub(r"\[\d+\]$", "", name) not in lib_buses and name not in lib_pins)
        check(not missing, f"brehat_cfu_{corner}.lib: ports without a pin: {' '.join(missing[:8])}")
        delays[corner] = clock_to_output(liberty)
        check(delays[corner] > 0.0, f"brehat_cfu_{corner}.lib: no clock-to-output arc")

    # A fast view with the slow corner's delays hides hold misses at the top.
    if delays.get("ss", 0.0) > 0.0 and delays.get("ff", 0.0) > 0.0:
        check(delays["ff"] < delays["ss"],
              f"Liberty: clock-to-output {delays['ff']:g} at FF is not below {delays['ss']:g} at SS")

    for mode, period in (("func", 941.0), ("shift", 10000.0)):
        sdc = read(views / f"brehat_cfu.{mode}.sdc")
        if sdc:
            clock = re.search(r"create_clock -name clk -period (\S+)", sdc)
            check(clock and abs(float(clock.group(1)) - period) < 0.01,
                  f"brehat_cfu.{mode}.sdc: clk is not {period:g} ps")

    spef = read(views / "brehat_cfu.spef")
    if spef:
        check(spef.count("*D_NET") > 1000, "brehat_cfu.spef: fewer than 1,000 nets")

    gds = views / "brehat_cfu.gds"
    if check(gds.is_file() and gds.stat().st_size > 0, "brehat_cfu.gds: missing or empty"):
        with gds.open("rb") as stream:
            head = stream.read(4)
        check(head == b"\x00\x06\x00\x02", "brehat_cfu.gds: not a GDSII stream")
        check(b"brehat_cfu" in gds.read_bytes(), "brehat_cfu.gds: no cell brehat_cfu")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"VIEWS FAIL: {len(failures)} failed")
        return 1
    print(f"VIEWS PASS: {len(names)} ports; clock-to-output {delays.get('ss', 0):g} at SS, {delays.get('ff', 0):g} at FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
