#!/usr/bin/env python3
# ============================================================================
# phy_views.py : Liberty budget views of the link PHY
# ============================================================================
# scripts/phy_views.py [--out DIR] [--budget LIMITS.toml] [--corners LIST]
# writes tne_phy_CORNER_max.lib and tne_phy_CORNER_min.lib for each corner.

import argparse
import glob
import gzip
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL = "tne_phy"
LANES = (0, 1)
WIDTH = 32
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(text):
    print(f"phy_views: {text}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- budget
def port_entry(limits, name):
    entries = [port for port in limits.get("timing", {}).get("port", []) if port.get("name") == name]
    if len(entries) != 1:
        fail(f"{len(entries)} [[timing.port]] entries named {name}, one wanted")
    return entries[0]


def read_budget(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    receive = port_entry(limits, "phy*_rx*_data")
    transmit = port_entry(limits, "phy*_tx*_data")
    for entry, key in ((receive, "input_ns"), (transmit, "output_ns")):
        if len(entry.get(key, [])) != 2 or "driver" not in entry or "load_ff" not in entry:
            fail(f"{entry['name']} needs {key} = [early, late], driver and load_ff")

    # An output delay of -min d holds the data d after the edge, so the
    # hold requirement is its negative.
    return {
        "receive_early_ps": 1000.0 * receive["input_ns"][0],
        "receive_late_ps": 1000.0 * receive["input_ns"][1],
        "transmit_setup_ps": 1000.0 * transmit["output_ns"][1],
        "transmit_hold_ps": 0.0 - 1000.0 * transmit["output_ns"][0],
        "driver": receive["driver"],
        "load_ff": float(transmit["load_ff"]),
    }


def read_corners(settings):
    text = settings.read_text()
    match = re.search(r"^set corner_tags\s+\{([^}]*)\}", text, re.M)
    if not match:
        fail(f"no corner_tags in {settings}")
    words = match.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


# ---------------------------------------------------------------- kit driver
def numbers(text):
    return [float(word) for word in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def read_driver(driver, tag):
    match = re.match(r"^\w+_ASAP7_75t_(L|R|SL)$", driver)
    if not match:
        fail(f"driver {driver} is not an ASAP7 cell")
    flavour = FLAVOURS[match.group(1)]
    library_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = sorted(glob.glob(f"{library_dir}/asap7sc7p5t_INVBUF_{flavour}_{tag}_nldm_*.lib.gz"))
    if len(files) != 1:
        fail(f"{len(files)} INVBUF {flavour} {tag} libraries in {library_dir}, one wanted")
    with gzip.open(files[0], "rt") as handle:
        text = handle.read()

    header = {}
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        found = re.search(rf"^\s*{key}\s*:\s*([-0-9.]+)\s*;", text, re.M)
        if not found:
            fail(f"no {key} in {files[0]}")
        header[key] = found.group(1)
    found = re.search(r"^\s*default_operating_conditions\s*:\s*(\w+)\s*;", text, re.M)
    if not found:
        fail(f"no default_operating_conditions in {files[0]}")
    header["conditions"] = found.group(1)

    start = text.find(f"cell ({driver})")
    if start < 0:
        fail(f"no cell {driver} in {files[0]}")
    end = text.find("\n  cell (", start + 1)
    cell = text[start:end if end > 0 else len(text)]
    output = cell[cell.find("pin (Y)"):]
    found = re.search(r"max_capacitance\s*:\s*([0-9.]+)", output)
    if not found:
        fail(f"no max_capacitance on {driver}/Y")
    header["max_capacitance"] = float(found.group(1))

    tables = {}
    for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        found = re.search(
            rf"\b{name}\s*\(\w+\)\s*\{{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);\s*values\s*\(([^)]*)\);",
            output)
        if not found:
            fail(f"no {name} table on {driver}/Y in {files[0]}")
        slews = numbers(found.group(1))
        loads = numbers(found.group(2))
        rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", found.group(3))]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            fail(f"{name} table of {driver} is not {len(slews)} x {len(loads)}")
        # The first row (5 ps input transition) stands in for the ideal
        # input that a driving cell in the constraints has.
        tables[name] = (loads, rows[0])
    return files[0], header, tables


# ---------------------------------------------------------------- liberty
def row(values):
    return "\"" + ", ".join(f"{value:.3f}" for value in values) + "\""


def window_table(edge, loads, delays):
    # The driver's delay beyond what it has at no load, found by extending
    # its first two points
    slope = (delays[1] - delays[0]) / (loads[1] - loads[0])
    unloaded = delays[0] - slope * loads[0]
    return [edge + delay - unloaded for delay in delays]


def constraint(kind, value):
    return [
        "      timing () {",
        "        related_pin : \"tx_clk\";",
        f"        timing_type : {kind};",
        f"        rise_constraint (scalar) {{ values (\"{value:.3f}\"); }}",
        f"        fall_constraint (scalar) {{ values (\"{value:.3f}\"); }}",
        "      }",
    ]


def liberty(name, corner, budget, edge, source, header, tables, budget_file):
    loads = tables["cell_rise"][0]
    rise = window_table(edge, loads, tables["cell_rise"][1])
    fall = window_table(edge, loads, tables["cell_fall"][1])
    rise_slew = tables["rise_transition"][1]
    fall_slew = tables["fall_transition"][1]
    limit = header["max_capacitance"]
    side = "late" if name.endswith("_max") else "early"

    lines = [
        f"library ({name}) {{",
        f"  comment : \"Budget model of the link PHY interface at the {corner} corner, {side} edge of the receive window. "
        f"Generated by scripts/phy_views.py from {budget_file} and {budget['driver']} of {os.path.basename(source)}; "
        "not a model of a real PHY.\";",
        "  delay_model : table_lookup;",
        "  time_unit : \"1ps\";",
        "  voltage_unit : \"1V\";",
        "  current_unit : \"1mA\";",
        "  pulling_resistance_unit : \"1kohm\";",
        "  leakage_power_unit : \"1pW\";",
        "  capacitive_load_unit (1,ff);",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1;",
        "  default_max_transition : 320;",
        f"  nom_process : {header['nom_process']};",
        f"  nom_temperature : {header['nom_temperature']};",
        f"  nom_voltage : {header['nom_voltage']};",
        f"  operating_conditions ({header['conditions']}) {{",
        f"    process : {header['nom_process']};",
        f"    temperature : {header['nom_temperature']};",
        f"    voltage : {header['nom_voltage']};",
        "  }",
        f"  default_operating_conditions : {header['conditions']};",
        "",
        "  lu_table_template (phy_load) {",
        "    variable_1 : total_output_net_capacitance;",
        f"    index_1 ({row(loads)});",
        "  }",
        "  type (phy_word) {",
        "    base_type : array;",
        "    data_type : bit;",
        f"    bit_width : {WIDTH};",
        f"    bit_from : {WIDTH - 1};",
        "    bit_to : 0;",
        "    downto : true;",
        "  }",
        "",
        f"  cell ({CELL}) {{",
        "    interface_timing : true;",
        "    dont_use : true;",
        "    dont_touch : true;",
    ]

    # receive lanes
    for lane in LANES:
        lines += [
            f"    pin (rx{lane}_clk) {{",
            "      direction : output;",
            "      clock : true;",
            f"      max_capacitance : {limit:.3f};",
            "    }",
            f"    bus (rx{lane}_data) {{",
            "      bus_type : phy_word;",
            "      direction : output;",
            f"      max_capacitance : {limit:.3f};",
            "      timing () {",
            f"        related_pin : \"rx{lane}_clk\";",
            "        timing_type : rising_edge;",
            f"        cell_rise (phy_load) {{ values ({row(rise)}); }}",
            f"        cell_fall (phy_load) {{ values ({row(fall)}); }}",
            f"        rise_transition (phy_load) {{ values ({row(rise_slew)}); }}",
            f"        fall_transition (phy_load) {{ values ({row(fall_slew)}); }}",
            "      }",
            "    }",
        ]

    # transmit lanes
    lines += [
        "    pin (tx_clk) {",
        "      direction : output;",
        "      clock : true;",
        f"      max_capacitance : {limit:.3f};",
        "    }",
    ]
    for lane in LANES:
        lines += [
            f"    bus (tx{lane}_data) {{",
            "      bus_type : phy_word;",
            "      direction : input;",
            f"      capacitance : {budget['load_ff']:.3f};",
            "      max_transition : 320;",
        ]
        lines += constraint("setup_rising", budget["transmit_setup_ps"])
        lines += constraint("hold_rising", budget["transmit_hold_ps"])
        lines += ["    }"]

    lines += ["  }", "}", ""]
    return "\n".join(lines)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Liberty budget views of the link PHY")
    parser.add_argument("--out", default="build/phy_views")
    parser.add_argument("--budget", default="signoff/tne_top.limits.toml")
    parser.add_argument("--corners", default="slow fast typical")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    budget = read_budget(arguments.budget)
    tags = read_corners(ROOT / "flow/settings.tcl")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # The late edge serves max analysis and the early edge min analysis
    # (read_liberty -max and -min), because one Liberty arc holds a single
    # delay and the budget is a window.
    for corner in arguments.corners.split():
        if corner not in tags:
            fail(f"no corner {corner} in flow/settings.tcl")
        source, header, tables = read_driver(budget["driver"], tags[corner])
        for suffix, edge in (("max", budget["receive_late_ps"]), ("min", budget["receive_early_ps"])):
            name = f"{CELL}_{corner}_{suffix}"
            text = liberty(name, corner, budget, edge, source, header, tables, arguments.budget)
            partial = out / f"{name}.lib.partial"
            partial.write_text(text)
            partial.rename(out / f"{name}.lib")
            print(f"{out / (name + '.lib')}: receive {edge:.1f} ps, "
                  f"transmit setup {budget['transmit_setup_ps']:.1f} ps, hold {budget['transmit_hold_ps']:.1f} ps, "
                  f"{budget['driver']} at {tags[corner]}")


if __name__ == "__main__":
    main()
