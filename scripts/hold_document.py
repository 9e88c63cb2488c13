#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
TREES = ["clk_core", "clk_smp", "hclk"]
PORT_GROUPS = ["samples", "ahb", "hresetn", "mac_ready", "scan_in", "resets", "ahb_out", "mac_out", "scan_out"]

# Pairs that get a row even without a hold path, so that a missing one shows
CROSSINGS = [("clk_smp", "clk_core"), ("clk_core", "clk_smp"), ("clk_core", "hclk"), ("hclk", "clk_core")]


def section(pair, mode):
    launch, capture = pair
    if launch.endswith("/sram"):
        return "from SRAM outputs"
    if capture.endswith("/sram"):
        return "SRAM inputs"
    if launch in PORT_GROUPS or capture in PORT_GROUPS:
        return "ports"
    if launch == capture:
        return "within one tree"
    if mode == "shift":
        return "scan hops between trees"
    if launch in TREES and capture in TREES:
        return "between functional clocks"
    return "other"


SECTIONS = ["between functional clocks", "within one tree", "scan hops between trees", "ports",
            "SRAM inputs", "from SRAM outputs", "other"]


def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def signoff_figures(report_path, database):
    """Sign-off's worst hold by mode and corner, with the reason when there is none."""
    if not report_path.is_file():
        return {}, f"sign-off has not been run ({report_path} is missing)"
    if report_path.stat().st_mtime < database.stat().st_mtime:
        return {}, "sign-off's report is older than this database"
    report = json.loads(report_path.read_text())
    found = {}
    for check in report.get("checks", {}).values():
        for item in check.get("items", []):
            match = re.match(r"^hold/(\w+)/(\w+)$", item.get("name", ""))
            if match:
                found[(match.group(1), match.group(2))] = (item.get("status", ""), item.get("text", ""))
    for name, value in report.get("figures", {}).items():
        match = re.match(r"^hold_slack_(func|shift)_(\w+)_ns$", name)
        if match and (match.group(1), match.group(2)) not in found:
            found[(match.group(1), match.group(2))] = ("", f"{float(value):+.3f} ns")
    if not found:
        return {}, "sign-off's report holds no hold figure (the timing checks were not run)"
    return found, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--sram-views", type=Path, required=True)
    parser.add_argument("--spef", required=True, help="SPEF path with {corner} in it")
    parser.add_argument("--signoff-report", type=Path, required=True)
    parser.add_argument("--run", required=True, help="name of the run that built the database")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    # OWN HOLD SCRIPT
    spef_folder = arguments.work / "spef"
    spef_folder.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        spef = Path(arguments.spef.format(corner=corner)).resolve()
        if not spef.is_file():
            print(f"hold document: FAIL missing {spef}")
            return 1
        link = spef_folder / f"{corner}.spef"
        link.unlink(missing_ok=True)
        link.symlink_to(spef)
    own = arguments.work / "own"
    environment = dict(os.environ, ODB=str(arguments.odb.resolve()), SRAM_VIEWS=str(arguments.sram_views.resolve()),
                       SPEF_DIR=str(spef_folder), OUTPUT=str(own))
    result = subprocess.run(["openroad", "-exit", "-no_splash", str(ROOT / "scripts/hold_report.tcl")],
                            env=environment, capture_output=True, text=True)
    (arguments.work / "hold_report.log").write_text(result.stdout + result.stderr)
    verdict = next((line for line in result.stdout.splitlines() if line.startswith("HOLD:")), "")
    if not verdict or not (own / "hold_report.csv").is_file() or not (own / "hold_summary.csv").is_file():
        print(f"hold document: FAIL scripts/hold_report.tcl gave no table (see {arguments.work}/hold_report.log)")
        return 1

    worst = {}
    pairs = {}
    for row in csv.DictReader((own / "hold_report.csv").open()):
        if row["launch"] == "all":
            worst[(row["mode"], row["corner"])] = float(row["worst_hold_ns"])
            continue
        key = (row["mode"], row["launch"], row["capture"])
        pairs.setdefault(key, {})[row["corner"]] = (float(row["worst_hold_ns"]), row["endpoint"], row["margin_ns"])
    buffers = {}
    for row in csv.DictReader((own / "hold_buffers.csv").open()):
        key = (row["mode"], row["launch"], row["capture"])
        buffers.setdefault(key, {})[row["corner"]] = (int(row["count"]), float(row["area_um2"]))
    summary = next(csv.DictReader((own / "hold_summary.csv").open()))
    for mode in MODES:
        for launch, capture in CROSSINGS + [(tree, tree) for tree in TREES]:
            if mode == "func" or launch == capture:
                pairs.setdefault((mode, launch, capture), {})
        if mode == "shift":
            for launch in TREES:
                for capture in TREES:
                    pairs.setdefault((mode, launch, capture), {})

    signoff, signoff_missing = signoff_figures(arguments.signoff_report, arguments.odb)

    # DOCUMENT
    out = []
    title = "ATYRAU-DEMOD hold by domain pair and corner"
    out += [title, "=" * len(title), ""]
    out.append(
        f"This file is generated by ``scripts/hold_document.py`` from the database ``{arguments.odb.name}`` of run "
        f"{arguments.run}. Do not edit it. The figures per pair come from the project's own hold script "
        "(``scripts/hold_report.tcl``), one session for each mode and corner, on parasitics extracted by "
        "``flow/extract.tcl`` with the kit's rules for the corner. Sign-off times the same database in its own "
        "sessions, and its worst hold for each mode and corner stands beside the own figure.\n")
    out.append(
        "A pair is named by the group that launches and the group that captures. A tree keeps the name of its "
        "functional clock in mode shift, where all three carry scan_clk. ``clk_core/sram`` is the group of the "
        "SRAM pins on clk_core: as capture its inputs, as launch its read data. The margin is the hold uncertainty "
        "of the constraints at the capture pin, 0.05 ns at flops and ports and 0.20 ns at SRAM pins. Figures on "
        "paths into or out of a macro rest on its typical-only model and are estimates.\n")
    out.append(
        "In mode func each pair of trees also gets its exact worst path, searched from the launching tree's "
        "register clock pins. In mode shift that search had not ended after ten minutes on its first pair (a second "
        "a pair in func), so it is left out there, and a pair between trees is given where it "
        "is the worst path of some endpoint. A scan hop between trees ends at the scan input of the next flop, "
        "whose only launch is the flop or lockup latch before it in the chain, so the hops are exact; any other "
        "shift path between trees that is beaten at every endpoint reads \"no endpoint's worst path\".\n")

    out += ["Worst hold", "----------", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            own_figure = worst.get((mode, corner))
            if signoff_missing:
                judged = signoff_missing
            elif (mode, corner) in signoff:
                status, text = signoff[(mode, corner)]
                judged = f"{status} {text}".strip()
            else:
                judged = "not timed by sign-off at this corner"
            rows.append([mode, corner, "none" if own_figure is None else f"{own_figure:+.3f}", judged])
    out.append(table(["Mode", "Corner", "Own script (ns)", "Sign-off"], rows, [10, 16, 14, 60]))

    for mode in MODES:
        heading = f"Pairs in mode {mode}"
        out += [heading, "-" * len(heading), ""]
        rows = []
        keys = sorted((key for key in pairs if key[0] == mode),
                      key=lambda key: (SECTIONS.index(section(key[1:], mode)), key[1], key[2]))
        for key in keys:
            figures = pairs[key]
            row = [section(key[1:], mode), f"{key[1]} to {key[2]}"]
            margins = {figure[2] for figure in figures.values()}
            if not margins:
                margins = {"0.20" if key[2].endswith("/sram") else "0.05"}
            row.append(", ".join(sorted(margins)))
            for corner in CORNERS:
                if corner in figures:
                    slack, endpoint, _ = figures[corner]
                    row.append(f"{slack:+.3f} at ``{endpoint}``" if endpoint else f"{slack:+.3f}")
                elif mode == "shift" and key[1] in TREES and key[2] in TREES and key[1] != key[2]:
                    row.append("no endpoint's worst path")
                else:
                    row.append("no hold path")
            rows.append(row)
        out.append(table(["Kind", "Pair", "Margin (ns)"] + [f"{corner} (ns, endpoint)" for corner in CORNERS],
                         rows, [12, 18, 8, 20, 20, 20]))

    out += ["Hold buffers", "------------", ""]
    cell_area = float(summary["cell_area_um2"])
    budget = float(summary["budget"])
    out.append(
        f"The database holds {summary['hold_buffers']} hold buffers of {float(summary['hold_buffer_area_um2']):,.0f} um2, "
        f"{100 * float(summary['share']):.2f}% of the {cell_area:,.0f} um2 of standard cells against the budget of "
        f"{100 * budget:.0f}%. Each buffer counts under the pair of the endpoint with the least hold slack in its "
        "fan-out at that mode and corner, so one buffer may count under different pairs at different corners.\n")
    rows = []
    for key in sorted(buffers):
        row = [key[0], f"{key[1]} to {key[2]}"]
        for corner in CORNERS:
            count, area = buffers[key].get(corner, (0, 0.0))
            row.append(f"{count}, {area:,.1f} um2, {100 * area / cell_area:.3f}%")
        rows.append(row)
    if rows:
        out.append(table(["Mode", "Pair"] + CORNERS, rows, [10, 20, 22, 22, 22]))
    else:
        out.append("No hold buffer is in the database.\n")

    out += ["Verdict", "-------", ""]
    out.append(f"The own script ended with: ``{verdict}``\n")
    if signoff_missing:
        out.append(f"Sign-off's figures are missing: {signoff_missing}.\n")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(out))
    print(f"hold document: wrote {arguments.out}")
    print(verdict)
    if signoff_missing:
        print(f"hold document: FAIL {signoff_missing}")
        return 1
    return 0 if verdict.startswith("HOLD: PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
