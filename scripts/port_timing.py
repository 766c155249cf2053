#!/usr/bin/env python3
"""Worst port arcs of the brehat_cfu timing models beside the budgets the chip leaves outside the block."""

import argparse
import sys
from pathlib import Path

from check_views import arcs, base_name, liberty_cell, liberty_pins, parse_liberty, table_values, time_scale

PERIOD = 941.0
SHIFT_PERIOD = 10000.0
UNCERTAINTY = 28.0
CORNERS = ("ss", "ff")

SETUP = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLD = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
CONSTRAINTS = ("rise_constraint", "fall_constraint")
DELAYS = ("cell_rise", "cell_fall")

# label, direction, port or prefix, period, budget outside, hold timed
# Scan ports are timed in shift mode only, at 10 ns. rst_n has no hold check,
# because its hold is a false path in the constraints. The models are written
# in the functional mode, which holds scan_en at 0, so it has no arcs there.
GROUPS = (
    ("s_axis_* inputs", "input", "s_axis_", PERIOD, 376.0, True),
    ("s_axis_tready", "output", "s_axis_tready", PERIOD, 376.0, False),
    ("m_axis_* outputs", "output", "m_axis_", PERIOD, 470.0, False),
    ("m_axis_tready", "input", "m_axis_tready", PERIOD, 470.0, True),
    ("scan_in", "input", "scan_in", SHIFT_PERIOD, 0.4 * SHIFT_PERIOD, True),
    ("scan_en", "input", "scan_en", SHIFT_PERIOD, 0.4 * SHIFT_PERIOD, None),
    ("scan_out", "output", "scan_out", SHIFT_PERIOD, 0.4 * SHIFT_PERIOD, False),
    ("rst_n", "input", "rst_n", PERIOD, 0.4 * PERIOD, False),
)

HEADING = (
    "Group", "Dir", "Period", "Outside",
    "Setup SS", "Setup FF", "Hold SS", "Hold FF",
    "Clk-to-out SS", "Clk-to-out FF", "Margin SS", "Margin FF",
)


# Output loads of the constraints, in fF
LOADS = {"m_axis_": 10.0}
DEFAULT_LOAD = 4.0


def delays_at_load(timings, load, related="clk"):
    """Clock-to-output delays of one-dimensional load tables, interpolated at the load."""
    delays = []
    for timing in timings:
        if timing.attributes.get("related_pin") != related or timing.attributes.get("timing_type") not in CLOCK_TO_OUTPUT:
            continue
        for table in timing.groups:
            if table.kind not in DELAYS:
                continue
            loads = table_values(table, "index_1")
            values = table_values(table)
            if len(loads) != len(values) or len(loads) < 2 or "index_2" in table.complex:
                raise ValueError(f"{table.kind} is not a table of load alone")
            above = next((index for index, value in enumerate(loads) if value >= load), len(loads) - 1)
            above = max(1, above)
            x0, x1 = loads[above - 1], loads[above]
            y0, y1 = values[above - 1], values[above]
            delays.append(y0 + (y1 - y0) * (load - x0) / (x1 - x0))
    return delays


def member(bit, port):
    name = base_name(bit)
    return name.startswith(port) if port.endswith("_") else name == port


def worst(values, scale):
    return max(values) * scale if values else None


def corner_figures(path, problems):
    """Worst setup, hold and clock-to-output of each group at one corner, in ps."""
    if not path.is_file():
        problems.append(f"{path} is missing")
        return None
    try:
        library = parse_liberty(path.read_text(errors="replace"))
        scale = time_scale(library)
        bits = liberty_pins(library, liberty_cell(library))
    except (OSError, ValueError) as error:
        problems.append(f"{path.name}: cannot be parsed ({error})")
        return None

    figures = {}
    for label, direction, port, _, _, hold_timed in GROUPS:
        members = [bit for bit, pin in bits.items() if member(bit, port) and pin["direction"] == direction]
        if not members:
            problems.append(f"{path.name}: no {direction} pin in group {label}")
            continue
        timings = [timing for bit in members for timing in bits[bit]["timing"]]
        try:
            if direction == "input":
                found = {"setup": worst(arcs(timings, SETUP, CONSTRAINTS), scale),
                         "hold": worst(arcs(timings, HOLD, CONSTRAINTS), scale)}
                if hold_timed is None:
                    wanted = ()
                    if found["setup"] is not None or found["hold"] is not None:
                        problems.append(f"{path.name}: arcs in group {label}, which the functional mode holds")
                else:
                    wanted = ("setup", "hold") if hold_timed else ("setup",)
            else:
                load = LOADS.get(port, DEFAULT_LOAD)
                found = {"output": worst(delays_at_load(timings, load), scale)}
                wanted = ("output",)
        except ValueError as error:
            problems.append(f"{path.name}: cannot be parsed ({error})")
            continue
        for kind in wanted:
            if found[kind] is None:
                arc = "clock-to-output" if kind == "output" else kind
                problems.append(f"{path.name}: no {arc} arc from clk in group {label}")
        figures[label] = found
    return figures


def rows(figures, latency):
    for label, direction, _, period, budget, _ in GROUPS:
        found = [figures[corner][label] for corner in CORNERS]
        if direction == "input":
            setups = [corner["setup"] for corner in found]
            holds = [corner["hold"] for corner in found]
            outputs = [None, None]
            checks = setups
        else:
            setups = holds = [None, None]
            outputs = [corner["output"] for corner in found]
            checks = outputs
        # With the top's clock at the block's pin early by the mean insertion
        # delay, an input's setup arc and an output's delay count from there
        if direction == "input":
            margins = [None if check is None else period - budget - check - latency - UNCERTAINTY for check in checks]
        else:
            margins = [None if check is None else period - budget - (check - latency) - UNCERTAINTY for check in checks]
        yield [label, {"input": "in", "output": "out"}[direction], f"{period:g}", f"{budget:g}",
               *setups, *holds, *outputs, *margins]


def cell(value, blank="-"):
    if value is None:
        return blank
    if isinstance(value, float):
        return f"{value:.1f}"
    return value


def print_text(table):
    width = [max(len(cell(row[column])) for row in [HEADING, *table]) for column in range(len(HEADING))]
    for row in [HEADING, *table]:
        print("  ".join(cell(value).ljust(width[column]) if column < 2 else cell(value).rjust(width[column])
                        for column, value in enumerate(row)).rstrip())


def print_rst(table):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [HEADING, *table]:
        for column, value in enumerate(row):
            text = cell(value, blank="")
            if column == 0 and row is not HEADING:
                port, _, rest = text.partition(" ")
                text = f"``{port}`` {rest}".rstrip()
            print(f"   {'*' if column == 0 else ' '} - {text}".rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="?", default="build/views", type=Path)
    parser.add_argument("--rst", action="store_true", help="print a list-table in reStructuredText")
    parser.add_argument("--latency", type=float, required=True,
                        help="mean clock arrival at the registers in ps, from scripts/clock_report.tcl")
    parser.add_argument("--corner", choices=CORNERS, default="ss",
                        help="corner whose margins are judged, the one that --latency belongs to (default ss)")
    parser.add_argument("--min-margin", type=float, default=0.0,
                        help="smallest margin that passes at that corner, in ps (default 0)")
    arguments = parser.parse_args()

    problems = []
    figures = {corner: corner_figures(arguments.views / f"brehat_cfu_{corner}.lib", problems) for corner in CORNERS}
    if problems:
        for problem in problems:
            print(f"port_timing.py: {problem}", file=sys.stderr)
        return 1

    table = list(rows(figures, arguments.latency))
    # Only the margins of the latency's own corner are judged
    judged = len(HEADING) - len(CORNERS) + CORNERS.index(arguments.corner)
    misses = [f"{row[0]}: margin {row[judged]:.1f} ps at {arguments.corner.upper()}, under {arguments.min_margin:g} ps"
              for row in table if row[judged] is not None and row[judged] < arguments.min_margin]
    notes = (
        "The Liberty arcs include the block's clock insertion, so each counts from the clock edge at the clk pin.",
        "Setup and hold are the largest entry of their tables. Clock-to-output is interpolated at the load of "
        f"the constraints ({LOADS['m_axis_']:g} fF on m_axis_*, {DEFAULT_LOAD:g} fF elsewhere).",
        f"Margin is what is left of the period with the chip's clock at the block's pin {arguments.latency:g} ps "
        "ahead of the registers' mean arrival, as the budgets count from that mean, after the budget outside, "
        f"the setup or clock-to-output and {UNCERTAINTY:g} ps of setup uncertainty. Times in ps, scan ports at the 10 ns shift period. scan_en has no arcs, since the "
        "models are written in the functional mode, which holds it at 0.",
    )
    if arguments.rst:
        print(" ".join(notes))
        print()
        print_rst(table)
        for miss in misses:
            print(f"port_timing.py: FAIL {miss}", file=sys.stderr)
    else:
        print("brehat_cfu port timing from brehat_cfu_ss.lib and brehat_cfu_ff.lib")
        for note in notes:
            print(note)
        print()
        print_text(table)
        print()
        for miss in misses:
            print(f"FAIL {miss}")
        print(f"PORT TIMING {'FAIL' if misses else 'PASS'}: margins at {arguments.corner.upper()} "
              f"with {arguments.latency:g} ps latency, at least {arguments.min_margin:g} ps required")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
