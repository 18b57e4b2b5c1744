#!/usr/bin/env python3
# Four-state reset check of a netlist

import argparse
import sys
from pathlib import Path

import simulate

sys.path.insert(0, str(simulate.ROOT / "model"))
import fxdm_model as model  # noqa: E402

WORDS = 16000
CLIENT_NUMBERS = [0x0100 + client for client in range(8)]


def write_words(path):
    """Write both ports' ingress words, {port 1, port 0} a line, from the reference model."""
    calendar = [CLIENT_NUMBERS[slot % 8] for slot in range(model.GROUP_SLOTS)]
    lower, higher = model.instance_calendars(calendar)
    configs = [model.StreamConfig(instance=instance, group=0x1A2B3, reps=1, calendar_a=entries, calendar_b=entries)
               for instance, entries in ((1, lower), (2, higher))]

    # Start a few frames ahead of a multiframe start, so that lock comes early
    start = (model.FRAMES - 6) * model.POSITIONS * configs[0].period
    ports = [model.stream_words(config, start, WORDS) for config in configs]
    with open(path, "w") as output:
        for word0, word1 in zip(*ports):
            output.write("%032x%032x\n" % (word1, word0))


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--netlist", default=str(simulate.ROOT / "build" / "fxdm" / "synth" / "fxdm.v"))
    parser.add_argument("--clock-model", default=str(simulate.ROOT / "sim" / "asap7_clock_register.sv"))
    parser.add_argument("--build", default=str(simulate.ROOT / "build" / "gates" / "reset"))
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    netlist = Path(options.netlist)
    if not netlist.is_file():
        print(f"FAIL reset check: no netlist at {netlist} (make synth writes one)")
        return 1
    build = Path(options.build)
    build.mkdir(parents=True, exist_ok=True)

    print(f"reset check: netlist {netlist}", flush=True)
    words = build / "ingress.hex"
    write_words(words)
    print(f"reset check: {WORDS} ingress words per port from the reference model", flush=True)
    cells = simulate.cell_library(build / "cells.sv", [options.clock_model])
    files = [cells, *simulate.macro_models(), netlist, Path(__file__).with_name("reset_tb.sv")]

    print("reset check: simulating from unknown register and memory contents", flush=True)
    status, log = simulate.run(build, "reset_tb", files, options.seed, [f"+words={words}"])
    lines = [line for line in log.splitlines() if line.startswith(("reset_tb", "ERROR", "PASS", "FAIL"))]
    print("\n".join(lines), flush=True)
    if status != 0 or not any(line.startswith("PASS reset_tb") for line in lines):
        print(f"FAIL reset check: see {build / 'sim.log'}")
        return 1
    print("PASS reset check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
