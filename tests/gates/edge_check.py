#!/usr/bin/env python3
# Divider edge check on the RTL and a netlist

import argparse
import re
import sys
from pathlib import Path

import simulate

HERE = Path(__file__).resolve().parent

RTL_PROBES = {
    "HALF_CLOCK": "dut.u_clkgen.clk_half_i",
    "QTR_CLOCK": "dut.u_clkgen.clk_qtr_i",
    "CORE_RESET": "dut.u_clkgen.rst_core",
}


def instances(netlist):
    """{instance name: (cell, {pin: net})} of every kit cell in a flat netlist."""
    found = {}
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, pins in pattern.findall(Path(netlist).read_text()):
        found[name.lstrip("\\")] = (cell, dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)))
    return found


def reference(name, pin):
    """A hierarchical reference to a pin of a netlist instance."""
    return f"dut.{name} .{pin}" if re.fullmatch(r"\w+", name) else f"dut.\\{name} .{pin}"


def netlist_probes(netlist):
    """Find the divided clocks at their scan muxes and rst_core at its register."""
    cells = instances(netlist)
    separator = r"[./]"

    def one(regex, what):
        names = [name for name in cells if re.fullmatch(regex, name)]
        if len(names) != 1:
            sys.exit(f"FAIL edge check: expected one {what} in {netlist}, found {len(names)}")
        return names[0]

    probes = {}
    for probe, unit in (("HALF_CLOCK", "u_half_mux"), ("QTR_CLOCK", "u_qtr_mux")):
        name = one(rf"u_clkgen{separator}{unit}{separator}u_mux", f"{unit} cell")
        probes[probe] = reference(name, "Y")
    name = one(rf"u_clkgen{separator}rst_core(\W.*)?", "rst_core register")
    cell, pins = cells[name]
    if "Q" in pins:
        probes["CORE_RESET"] = reference(name, "Q")
    else:
        probes["CORE_RESET"] = f"(!{reference(name, 'QN')} )"
    print(f"edge check: rst_core is the {cell} {name}", flush=True)
    return probes


def check(label, files, probes, build, seed, assertions=True):
    build.mkdir(parents=True, exist_ok=True)
    text = "".join(f"`define {name} {value} \n" for name, value in probes.items())
    (build / "probes.svh").write_text(text)
    print(f"edge check: simulating the {label}", flush=True)
    status, log = simulate.run(build, "edge_tb", [*files, HERE / "edge_tb.sv"], seed, includes=[build],
                               assertions=assertions)
    lines = [line for line in log.splitlines() if line.startswith(("edge_tb", "ERROR", "PASS", "FAIL"))]
    print("\n".join(lines), flush=True)
    passed = status == 0 and any(line.startswith("PASS edge_tb") for line in lines)
    if not passed:
        print(f"edge check: the {label} failed, see {build / 'sim.log'}", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check the divided clock edges after every reset")
    parser.add_argument("--rtl", action="store_true", help="check the RTL")
    parser.add_argument("--netlist", help="check this netlist")
    parser.add_argument("--rtl-dir", default=str(simulate.ROOT / "rtl"))
    parser.add_argument("--clock-model", default=str(simulate.ROOT / "sim" / "asap7_clock_register.sv"))
    parser.add_argument("--build", default=str(simulate.ROOT / "build" / "gates" / "edge"))
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    if not options.rtl and not options.netlist:
        options.rtl = True
        options.netlist = str(simulate.ROOT / "build" / "fxdm" / "synth" / "fxdm.v")

    build = Path(options.build)
    results = []
    if options.rtl:
        cells = [simulate.ROOT / "sim" / "asap7_cells.sv", Path(options.clock_model)]
        files = [*cells, *simulate.macro_models(), *simulate.rtl_files(options.rtl_dir)]
        print(f"edge check: RTL in {options.rtl_dir}", flush=True)
        # Leave the design's assertions to the testbench. From unknown register contents
        # they fire in the first core cycles, before the reset has acted.
        results.append(check("RTL", files, RTL_PROBES, build / "rtl", options.seed, assertions=False))
    if options.netlist:
        netlist = Path(options.netlist)
        if not netlist.is_file():
            print(f"FAIL edge check: no netlist at {netlist} (make synth writes one)")
            return 1
        print(f"edge check: netlist {netlist}", flush=True)
        probes = netlist_probes(netlist)
        cells = simulate.cell_library(build / "netlist" / "cells.sv", [options.clock_model])
        files = [cells, *simulate.macro_models(), netlist]
        results.append(check("netlist", files, probes, build / "netlist", options.seed))

    if all(results):
        print("PASS edge check")
        return 0
    print("FAIL edge check")
    return 1


if __name__ == "__main__":
    sys.exit(main())
