#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

TOP = "atyrau_demod"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TIMEOUT = int(os.environ.get("READBACK_TIMEOUT", "5400"))

# The netlist and the SPEF give the timing of the routed database again, less
# the load of the diodes left out of the netlist.
NETLIST_TOLERANCE_NS = 0.010

failures = []


def fail(message):
    failures.append(message)
    print(f"readback: FAIL {message}")


def run(command, log, cwd):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return None, ""
    text = result.stdout + result.stderr
    log.write_text(text)
    return result.returncode, text


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("all", "inputs", "outputs"):
            figures[(fields[0], fields[1])] = None if fields[2] == "none" else float(fields[2])
        elif fields[0] == "insertion":
            figures[("insertion", fields[1])] = float(fields[2])
        elif fields[0] == "reference":
            figures[("reference", fields[1])] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "die":
            figures["die"] = tuple(float(value) for value in fields[1:5])
        elif fields[0] == "ports":
            figures["ports"] = int(fields[1])
        elif fields[0] == "unannotated":
            figures["unannotated"] = int(fields[1])
        elif fields[0] == "skipped":
            figures.setdefault("skipped", []).append(fields[1])
        elif fields[0] == "check":
            figures.setdefault("check", []).append(" ".join(fields[1:]))
        else:
            raise ValueError(f"unparsed line in {path}: {line}")
    return figures


def sta_figures(text):
    figures = {}
    for line in text.splitlines():
        match = re.match(r"^figure (\S+) (\S+) (\S+)$", line)
        if match:
            value = match.group(3)
            figures[(match.group(1), match.group(2))] = None if value == "none" else float(value)
    return figures


def compare(label, expected, found, tolerance):
    for key, value in expected.items():
        if not isinstance(key, tuple) or key[0] not in ("all", "inputs", "outputs"):
            continue
        if key not in found:
            fail(f"{label}: no figure {key[0]} {key[1]} in the read-back")
        elif (value is None) != (found[key] is None):
            fail(f"{label}: {key[0]} {key[1]} is {found[key]} against {value} in the build session")
        elif value is not None and abs(value - found[key]) > tolerance:
            fail(f"{label}: {key[0]} {key[1]} slack {found[key]:+.4f} ns against {value:+.4f} ns "
                 f"in the build session (tolerance {tolerance} ns)")


FIGURE_PROCS = "source " + str(Path(__file__).resolve().parent.parent / "flow" / "port_slack.tcl") + """
foreach side {max min} {
  puts "figure all $side [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
  puts "figure inputs $side [port_slack [all_inputs -no_clocks] $side]"
  puts "figure outputs $side [port_slack [all_outputs] $side]"
}
"""


# The model's arcs already hold the derated delays of the block, so the boundary
# constraints leave the derates out with the commands on inner objects.
def boundary_sdc(source, target):
    kept = []
    for line in source.read_text().splitlines():
        if re.search(r"get_(pins|cells|nets|lib_cells)", line) or line.startswith(("current_design", "set_timing_derate")):
            continue
        kept.append(line)
    target.write_text("\n".join(kept) + "\n")


def wrapper(netlist, target):
    """A top that holds the block as one instance, with its ports passed straight through."""
    text = netlist.read_text()
    match = re.search(r"module\s+" + TOP + r"\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        raise ValueError(f"no module {TOP} in {netlist}")
    names = [name.strip() for name in match.group(1).split(",") if name.strip()]
    declarations = []
    for line in match.group(2).split(";"):
        line = " ".join(line.split())
        if re.match(r"^(input|output|inout)\b", line):
            declarations.append(line + ";")
    lines = [f"module {TOP}_top ({', '.join(names)});"]
    lines += [f"  {line}" for line in declarations]
    lines.append(f"  {TOP} block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")


def check_timing(views, sram_views, work):
    removed = {}
    removed_file = views / "check/removed_instances.txt"
    for line in removed_file.read_text().splitlines():
        name, master = line.rsplit(" ", 1)
        removed[name] = master
    srams = " ".join(str(path) for path in sorted(sram_views.glob("*.lib")))
    wrapper(views / f"{TOP}.v", work / "model_top.v")

    for corner in CORNERS:
        for mode in MODES:
            label = f"{mode} at {corner}"
            expected = read_figures(views / f"check/{mode}.{corner}.figures")
            sdc = views / f"{TOP}_{mode}_{corner}.sdc"
            if "/opt/" in sdc.read_text() or "source " in sdc.read_text():
                fail(f"{sdc.name} reads a file of an installed tool")

            # NETLIST, SPEF AND SDC
            script = work / f"netlist.{mode}.{corner}.tcl"
            script.write_text(f"""
foreach lib [list {KIT}/lib/sky130_fd_sc_hd__{corner}.lib {srams}] {{ read_liberty $lib }}
read_verilog {views}/{TOP}.v
link_design {TOP}
read_spef {views}/{TOP}_{corner}.spef
read_sdc {sdc}
set skipped_ports {{{" ".join(expected.get("skipped", []))}}}
report_parasitic_annotation
puts "begin check_setup"
check_setup -verbose
puts "end check_setup"
{FIGURE_PROCS}
unset_timing_derate
puts "plain"
{FIGURE_PROCS}
""")
            status, text = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                               work / f"netlist.{mode}.{corner}.log", work)
            if status != 0:
                fail(f"{label}: sta stopped on the netlist, SPEF and SDC (status {status}, see netlist.{mode}.{corner}.log)")
                continue
            # The SPEF names the pins of the cells left out of the netlist. A warning that
            # names anything else fails.
            missing_pins = 0
            report = re.search(r"^begin check_setup\n(.*?)^end check_setup$", text, re.S | re.M)
            if not report:
                fail(f"{label}: no check_setup report in the read-back")
                report_lines = []
            else:
                report_lines = [line.strip() for line in report.group(1).splitlines() if line.strip()]
                if report_lines != expected.get("check", []):
                    fail(f"{label}: check_setup differs from the build session: "
                         f"{' / '.join(report_lines[:6]) or 'clean'} against "
                         f"{' / '.join(expected.get('check', [])[:6]) or 'clean'}")
            for line in text.splitlines():
                if line.strip() in report_lines:
                    continue
                if re.search(r"\bError\b|\[ERROR", line):
                    fail(f"{label}: {line.strip()}")
                elif "Warning" in line:
                    missing = re.search(r"(?:net|instance|pin) (\S+?)(?::\S+)? not found", line)
                    if missing and missing.group(1).replace("\\", "") in removed:
                        missing_pins += 1
                    else:
                        fail(f"{label}: {line.strip()}")
            # Drivers of nets without wires (unused tie outputs, dummy clock loads) have no
            # parasitics in the database either, so only more of them is an error.
            unannotated = re.search(r"Found (\d+) unannotated drivers", text)
            if not unannotated:
                fail(f"{label}: no parasitic annotation report in the read-back")
            elif int(unannotated.group(1)) > expected["unannotated"]:
                fail(f"{label}: {unannotated.group(1)} drivers without parasitics after reading the SPEF, "
                     f"{expected['unannotated']} in the build session")
            derated, _, plain = text.partition("\nplain\n")
            found = sta_figures(derated)
            plain = sta_figures(plain)
            compare(f"{label}, netlist", expected, found, NETLIST_TOLERANCE_NS)
            print(f"readback: {label} netlist+SPEF+SDC in sta: setup {found.get(('all', 'max'))} ns, "
                  f"hold {found.get(('all', 'min'))} ns, {missing_pins} SPEF pins of removed cells")

            # LIBERTY MODEL
            boundary_sdc(sdc, work / f"model.{mode}.{corner}.sdc")
            script = work / f"model.{mode}.{corner}.tcl"
            script.write_text(f"""
read_liberty {KIT}/lib/sky130_fd_sc_hd__{corner}.lib
read_liberty {views}/{TOP}_{mode}_{corner}.lib
read_verilog {work}/model_top.v
link_design {TOP}_top
read_sdc {work}/model.{mode}.{corner}.sdc
set skipped_ports {{{" ".join(expected.get("skipped", []))}}}
check_setup -verbose
{FIGURE_PROCS}
""")
            status, text = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                               work / f"model.{mode}.{corner}.log", work)
            if status != 0:
                fail(f"{label}: sta stopped on the Liberty model (status {status}, see model.{mode}.{corner}.log)")
                continue
            # A model has no arc for a port that only an exception or a constant reaches
            # (rst_core_n, rst_smp_n, hrdata[15]), so check_setup's warnings on the model
            # are printed and not judged.
            for line in text.splitlines():
                if re.search(r"\bError\b|\[ERROR", line):
                    fail(f"{label}, Liberty model: {line.strip()}")
                elif "Warning" in line:
                    print(f"readback: note {label}, Liberty model: {line.strip()}")
            # write_timing_model leaves the derates out of its arcs and takes its own
            # clock latency at each table point, so the model is held to its loading and
            # to timing every port group, and its distance from the netlist without
            # derates is printed.
            found = sta_figures(text)
            distance = []
            for key in [("inputs", "max"), ("inputs", "min"), ("outputs", "max"), ("outputs", "min")]:
                if found.get(key) is None:
                    fail(f"{label}, Liberty model: no {key[0]} timed for {'setup' if key[1] == 'max' else 'hold'}")
                elif plain.get(key) is not None:
                    distance.append(f"{key[0]} {'setup' if key[1] == 'max' else 'hold'} "
                                    f"{found[key] - plain[key]:+.3f}")
            print(f"readback: {label} Liberty model in sta, worst slack against the netlist without derates: "
                  f"{', '.join(distance)} ns")


def check_lef(views, work, figures):
    llx, lly, urx, ury = figures["die"]
    script = work / "lef.tcl"
    script.write_text(f"""
read_lef {FLOW_HOME}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef {views}/{TOP}.lef
set master [[ord::get_db] findMaster {TOP}]
if {{$master eq "NULL"}} {{ puts "readback: FAIL no macro {TOP} in the LEF"; exit 1 }}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "figure size %.3f %.3f" [expr {{[$master getWidth] / double($dbu)}}] [expr {{[$master getHeight] / double($dbu)}}]]
puts "figure class [$master getType]"
set signals 0
set supplies 0
foreach mterm [$master getMTerms] {{
  set shapes 0
  foreach mpin [$mterm getMPins] {{ incr shapes [llength [$mpin getGeometry]] }}
  if {{$shapes == 0}} {{ puts "readback: FAIL pin [$mterm getName] has no shape" }}
  if {{[$mterm getSigType] in {{POWER GROUND}}}} {{ incr supplies }} else {{ incr signals }}
}}
puts "figure signals $signals"
puts "figure supplies $supplies"
set layers {{}}
foreach box [$master getObstructions] {{ dict set layers [[$box getTechLayer] getName] 1 }}
puts "figure obstructions [lsort [dict keys $layers]]"
""")
    status, text = run(["openroad", "-no_splash", "-exit", str(script)], work / "lef.log", work)
    if status != 0 or "FAIL" in text or "[ERROR" in text:
        fail(f"the abstract LEF does not read back in openroad (see lef.log)")
        return
    found = dict(re.findall(r"^figure (\S+) (.*)$", text, re.M))
    width, height = (float(value) for value in found["size"].split())
    if abs(width - (urx - llx)) > 0.01 or abs(height - (ury - lly)) > 0.01:
        fail(f"the LEF macro is {width} by {height} um, the die {urx - llx:.3f} by {ury - lly:.3f} um")
    if found["class"] != "BLOCK":
        fail(f"the LEF macro has class {found['class']}, not BLOCK")
    if int(found["signals"]) + 2 != figures["ports"] and int(found["signals"]) != figures["ports"]:
        fail(f"the LEF has {found['signals']} signal pins against {figures['ports']} ports in the database")
    if int(found["supplies"]) != 2:
        fail(f"the LEF has {found['supplies']} supply pins, not VDD and VSS")
    for layer in ("met1", "met2", "met3", "met4", "met5"):
        if layer not in found["obstructions"].split():
            fail(f"the LEF has no obstruction on {layer}")
    print(f"readback: LEF in openroad: {width} by {height} um, {found['signals']} signal pins, "
          f"obstructions on {found['obstructions']}")


KLAYOUT_CHECK = r"""
import sys
import klayout.db as db
path, top_name, llx, lly, urx, ury = sys.argv[1], sys.argv[2], *map(float, sys.argv[3:7])
ports = sys.argv[7].split(",")
layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    print(f"FAIL top cells {tops}, not {top_name}")
    sys.exit(1)
top = layout.cell(top_name)
box = top.dbbox()
print(f"figure bbox {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
if box.left < llx - 0.01 or box.bottom < lly - 0.01 or box.right > urx + 0.01 or box.top > ury + 0.01:
    print("FAIL the layout reaches beyond the die")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
if empty:
    print(f"FAIL {len(empty)} empty cells, a cell view is missing: {' '.join(sorted(empty)[:10])}")
# The SRAM masters placed by the top; the kit's SRAM layouts bring subcells
# whose names start the same way.
srams = [layout.cell(index).name for index in top.each_child_cell()
         if layout.cell(index).name.startswith("sky130_sram_")]
print(f"figure cells {layout.cells()}")
print(f"figure srams {' '.join(sorted(srams))}")
labels = set()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.add(shape.text.string)
missing = [port for port in ports if port not in labels]
if missing:
    print(f"FAIL {len(missing)} ports without a label: {' '.join(missing[:10])}")
print(f"figure labels {len(labels)}")
"""


def check_gds(views, work, figures):
    llx, lly, urx, ury = figures["die"]
    lef = (views / f"{TOP}.lef").read_text()
    ports = sorted(set(re.findall(r"^\s*PIN (\S+)", lef, re.M)))
    script = work / "gds_check.py"
    script.write_text(KLAYOUT_CHECK)
    python = os.environ.get("PYTHON_EXE", sys.executable)
    status, text = run([python, str(script), str(views / f"{TOP}.gds"), TOP, str(llx), str(lly), str(urx),
                        str(ury), ",".join(ports)], work / "gds.log", work)
    if status != 0 or "FAIL" in text or "Traceback" in text:
        fail("the GDS does not read back in KLayout: " + " ".join(
            line for line in text.splitlines() if "FAIL" in line or "Error" in line))
        return
    found = dict(re.findall(r"^figure (\S+) (.*)$", text, re.M))
    srams = found.get("srams", "").split()
    if len(srams) != 3:
        fail(f"the GDS holds {len(srams)} SRAM masters, not 3: {srams}")
    print(f"readback: GDS in KLayout: bbox {found['bbox']} um, {found['cells']} cells, "
          f"{found['labels']} labels, SRAM masters {' '.join(srams)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--sram-views", type=Path, required=True)
    arguments = parser.parse_args()
    views = arguments.views.resolve()
    work = views / "check/readback"
    work.mkdir(parents=True, exist_ok=True)

    expected = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", "check/removed_instances.txt"]
    expected += [f"{TOP}_{corner}.spef" for corner in CORNERS]
    expected += [f"{TOP}_{mode}_{corner}.{kind}" for mode in MODES for corner in CORNERS for kind in ("lib", "sdc")]
    expected += [f"check/{mode}.{corner}.figures" for mode in MODES for corner in CORNERS]
    missing = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if missing:
        print(f"readback: FAIL missing or empty views: {' '.join(missing)}")
        return 1

    netlist = (views / f"{TOP}.v").read_text()
    # Antenna diodes stay: they load their nets, and the SPEF names their pins.
    physical = re.findall(r"\bsky130_fd_sc_hd__(?:fill|tapvpwrvgnd|decap)_\d+\b", netlist)
    if physical:
        fail(f"the netlist still holds {len(physical)} physical-only cells ({physical[0]} first)")

    figures = read_figures(views / "check/func.tt_025C_1v80.figures")
    check_lef(views, work, figures)
    check_gds(views, work, figures)
    check_timing(views, arguments.sram_views.resolve(), work)

    summary = views / "check/readback.txt"
    if failures:
        summary.unlink(missing_ok=True)
        print(f"readback: FAIL {len(failures)} problems")
        return 1
    summary.write_text("every view read back\n")
    print("readback: PASS every view read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
