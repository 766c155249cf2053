#!/usr/bin/env python3
"""Short excerpt of a sign-off run, for committing under runs/."""

import argparse
import json
import pathlib
import sys

CHECKS = ("slack", "electrical", "ir", "power", "drc", "lvs", "routing", "size")
SCRIPT_REPORTS = ("summary.txt", "clock.txt", "clock_ff.txt", "vt_leakage.txt", "scan_enable.txt",
                  "scan_enable_ff.txt")


class ExcerptError(Exception):
    pass


def check(report, name):
    checks = report.get("checks", {})
    if name not in checks:
        raise ExcerptError(f"report.json has no check '{name}'")
    return checks[name]


def item_lines(entry, prefix=""):
    lines = []
    for item in entry.get("items", []):
        if not item["name"].startswith(prefix):
            continue
        lines.append(f"  {item['status'].upper():5} {item['name']:28} {item['text']}")
    if not lines:
        raise ExcerptError(f"no item{' ' + prefix if prefix else ''} in a check")
    return lines


def clock_lines(text, name):
    wanted = ("Clock clk", "registers", "all sinks", "insertion delay", "skew", "FAIL", "CLOCK REPORT")
    lines = [line for line in text.splitlines() if line.startswith(wanted)]
    macro = False
    for line in text.splitlines():
        if line.startswith("macro clock pin"):
            macro = True
        elif macro and not line.strip():
            break
        if macro:
            lines.append(line)
    if not any(line.startswith("CLOCK REPORT") for line in lines):
        raise ExcerptError(f"{name} has no verdict line")
    return ["  " + line for line in lines]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=pathlib.Path, help="report.json of the signoff run")
    parser.add_argument("scripts", type=pathlib.Path, help="folder of scripts/signoff.sh's reports")
    parser.add_argument("--run", required=True, help="name of the run in runs/README.rst")
    parser.add_argument("--commit", required=True, help="commit that the run built")
    parser.add_argument("--command", required=True, help="how the signoff run was started")
    args = parser.parse_args()

    try:
        report = json.loads(args.report.read_text())
        texts = {}
        for name in SCRIPT_REPORTS:
            path = args.scripts / name
            if not path.is_file() or not path.read_text().strip():
                raise ExcerptError(f"{path} is missing or empty")
            texts[name] = path.read_text()

        out = []
        out.append(f"Sign-off excerpt of run {args.run}, commit {args.commit}")
        out.append(f"Written by scripts/signoff_excerpt.py from {args.report} and {args.scripts}/")
        out.append(f"signoff {report['version']}: {args.command}")
        out.append("")
        out.append(f"Verdict: SIGNOFF {report['verdict']}" + (" with the release bars" if report.get("release") else ""))
        if report.get("not_run"):
            out.append("Not run: " + ", ".join(report["not_run"]))
        out.append("")

        out.append("Checks")
        for name, entry in report["checks"].items():
            items = entry.get("items", [])
            passed = sum(1 for item in items if item["status"] == "pass")
            out.append(f"  {entry['status'].upper():5} {name:12} {passed} of {len(items)} items passed")
        out.append("")

        slack = check(report, "slack")
        out.append("Setup and hold (ns) by mode and corner")
        for prefix in ("setup/", "hold/", "output_setup/", "output_hold/"):
            out.extend(item_lines(slack, prefix))
        out.append("")

        out.append("Slew and capacitance")
        out.extend(item_lines(check(report, "electrical"), "slew/"))
        out.append("")

        out.append("Static IR drop")
        out.extend(item_lines(check(report, "ir")))
        out.append("")

        power = check(report, "power")
        figures = power.get("figures", {})
        out.append("Power on the workload")
        out.extend(item_lines(power, "total"))
        for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw", "macro_power_mw"):
            if key not in figures:
                raise ExcerptError(f"power has no figure {key}")
            out.append(f"  {key:28} {figures[key]['value']:.2f}")
        out.append("")

        drc = check(report, "drc")
        out.append("DRC")
        out.extend(item_lines(drc))
        for key in ("drc_violations", "drc_stock_markers"):
            if key not in drc.get("figures", {}):
                raise ExcerptError(f"drc has no figure {key}")
            out.append(f"  {key:28} {drc['figures'][key]['value']}")
        out.append("")

        out.append("LVS")
        out.extend(item_lines(check(report, "lvs")))
        out.append("")

        out.append("Routing and size")
        out.extend(item_lines(check(report, "routing")))
        out.extend(item_lines(check(report, "size")))
        out.append("")

        out.append("Project scripts (scripts/signoff.sh)")
        out.extend("  " + line for line in texts["summary.txt"].splitlines() if line.strip())
        out.append("")
        out.append("Clock report at SS")
        out.extend(clock_lines(texts["clock.txt"], "clock.txt"))
        out.append("")
        out.append("Clock report at FF")
        out.extend(clock_lines(texts["clock_ff.txt"], "clock_ff.txt"))
        out.append("")
        out.append("Vt shares and leakage")
        out.extend("  " + line for line in texts["vt_leakage.txt"].splitlines() if line.strip())
        out.append("")
        for name, corner in (("scan_enable.txt", "SS"), ("scan_enable_ff.txt", "FF")):
            if corner == "FF":
                out.append("")
            out.append(f"Paths from scan_en at the shift period, {corner}")
            out.extend("  " + line for line in texts[name].splitlines()
                       if line.startswith(("Endpoints", "setup", "hold", "SE pins", "latest", "SCAN ENABLE")))
    except (OSError, KeyError, ValueError, ExcerptError) as error:
        print(f"signoff_excerpt.py: {error}", file=sys.stderr)
        return 1

    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
