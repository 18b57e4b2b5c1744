# Gate simulation helpers

import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
THRESHOLDS = ("R", "L", "SL")
KIT_FILES = ("AO", "OA", "SIMPLE", "INVBUF")

# Sequential kit cells, written from their Liberty functions. Every state is
# updated with a non-blocking assignment, so that no register on a zero-delay
# clock sees another's new value. The divided clock register is the exception
# and comes from its own model.
FLOP = """module {name} (input CLK, input D, output reg {out});
  always @({edge} CLK) {out} <= {value};
endmodule
"""
SCAN_FLOP = """module {name} (input CLK, input D, input SE, input SI, output reg QN);
  always @({edge} CLK) QN <= ~(SE ? SI : D);
endmodule
"""
LATCH = """module {name} (input CLK, input D, output reg Q);
  always @(CLK or D) if ({open}) Q <= D;
endmodule
"""
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""
SET_RESET_FLOP = """module {name} (input CLK, input D, input RESETN, input SETN, output reg QN);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule
"""


# Cells with no logic, which a placed netlist may list
PHYSICAL = ("DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10", "FILLER", "FILLERxp5",
            "TAPCELL", "TAPCELL_WITH_FILLER")


def sequential_models():
    models = {"DFFASRHQNx1": SET_RESET_FLOP.format(name="DFFASRHQNx1_ASAP7_75t_R")}
    for size in (1, 2, 3):
        for edge, letter in (("posedge", "H"), ("negedge", "L")):
            name = f"DFF{letter}QNx{size}"
            models[name] = FLOP.format(name=name + "_ASAP7_75t_R", edge=edge, out="QN", value="~D")
        models[f"DHLx{size}"] = LATCH.format(name=f"DHLx{size}_ASAP7_75t_R", open="CLK")
        models[f"DLLx{size}"] = LATCH.format(name=f"DLLx{size}_ASAP7_75t_R", open="!CLK")
    models["DFFLQx4"] = FLOP.format(name="DFFLQx4_ASAP7_75t_R", edge="negedge", out="Q", value="D")
    for size in (1, 2, 3, 4):
        for edge, letter in (("posedge", "H"), ("negedge", "L")):
            name = f"SDF{letter}x{size}"
            models[name] = SCAN_FLOP.format(name=name + "_ASAP7_75t_R", edge=edge)
    for size in ("1", "2", "2p67DC", "3", "4DC", "4", "5", "5p33DC", "6p67DC", "8DC"):
        name = f"ICGx{size}"
        models[name] = CLOCK_GATE.format(name=name + "_ASAP7_75t_R")
    return models


def kit_dir():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "asap7")
    return Path(platform) / "verilog" / "stdcell"


def module_names(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def cell_library(path, own_models):
    """Write every kit cell in all three thresholds: the kit's logic gates, the sequential models above, and own_models."""
    own = "\n".join(Path(model).read_text() for model in own_models)
    taken = module_names(own)
    cells = []
    for kind in KIT_FILES:
        found = sorted(kit_dir().glob(f"asap7sc7p5t_{kind}_RVT_TT_*.v"))
        if not found:
            sys.exit(f"FAIL: no kit cell models for {kind} in {kit_dir()}")
        text = found[0].read_text()
        cells += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S)
    cells += sequential_models().values()
    cells += [f"module {name}_ASAP7_75t_R ();\nendmodule\n" for name in PHYSICAL]
    written = []
    for cell in cells:
        for threshold in THRESHOLDS:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", cell, count=1)
            if module_names(copy) & taken:
                continue
            written.append(copy)
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("`timescale 1ns/1ps\n" + "\n".join(written) + "\n" + own)
    return path


def rtl_files(folder=ROOT / "rtl"):
    return sorted(Path(folder).glob("*.sv"))


def macro_models():
    return [ROOT / "sim" / "fakeram7_64x256.sv", ROOT / "sim" / "fakeram7_256x34.sv"]


def run(build, top, files, seed=1, plusargs=(), includes=(), assertions=True):
    """Run the four-state simulator on files, and return its exit status and log text."""
    build = Path(build)
    build.mkdir(parents=True, exist_ok=True)
    listing = build / "files.f"
    lines = [f"+incdir+{folder}" for folder in includes] + [str(Path(file).resolve()) for file in files]
    listing.write_text("\n".join(lines) + "\n")
    log = build / "sim.log"
    command = [str(ROOT / "tools" / "simulate.sh"), str(listing), top, str(seed), *plusargs]
    environment = dict(os.environ, SIM_ASSERTIONS="on" if assertions else "off")
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                env=environment).returncode
    return status, log.read_text(errors="replace")
