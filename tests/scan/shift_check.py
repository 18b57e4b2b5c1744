#!/usr/bin/env python3
# Scan shift check of a netlist

import argparse
import fnmatch
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "gates"))
import simulate  # noqa: E402

HERE = Path(__file__).resolve().parent
CHAINS = 16

# A measured length needs this many compared bits after the chain has filled,
# and the pattern runs this far past the longest chain
WINDOW = 64
MARGIN = 200
PRINTED = 20

BUFFER = re.compile(r"^(BUF|HB\dx)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)x")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
TIE = re.compile(r"\((TIELO|TIEHI)x")
CLOCK_GATE = re.compile(r"^ICGx")
KEYWORDS = {"input", "output", "inout", "reg", "wire", "logic"}


def cell_type(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def plain(name):
    """A netlist or chain file name without escapes."""
    return name.replace("\\", "").strip()


def output_pins(library):
    """{module: output pin names} of every model in the simulated cell library."""
    found = {}
    text = Path(library).read_text()
    for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
        names = set()
        for group in re.findall(r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)",
                                body):
            names |= {name.strip() for name in group.split(",")} - KEYWORDS
        found[module] = names
    return found


def read_netlist(path):
    """Instances {name: (cell, {pin: net})} and input ports of a flat netlist."""
    text = Path(path).read_text()
    header = re.search(r"^\s*module\s+\w+\s*\(.*?\);(.*?)^\s*endmodule", text, re.M | re.S)
    if not header:
        sys.exit(f"FAIL scan shift check: no module in {path}")
    body = header.group(1)

    inputs = set()
    for width, name in re.findall(r"^\s*input\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", body, re.M):
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            inputs |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
        else:
            inputs.add(name)

    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.M | re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in KEYWORDS:
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins):
            connections[pin] = net.strip()
        instances[plain(name)] = (cell, connections)
    return instances, inputs


def net_drivers(instances, outputs):
    """{net: (instance, pin)} for every cell output."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in outputs.get(cell, ()):
            net = pins.get(pin, "")
            for bit in net.strip("{}").split(","):
                if bit.strip():
                    drivers[plain(bit)] = (name, pin)
    return drivers


class Netlist:
    def __init__(self, path, library):
        self.instances, self.inputs = read_netlist(path)
        self.drivers = net_drivers(self.instances, output_pins(library))
        self.flops = sorted(name for name, (cell, pins) in self.instances.items()
                            if SCAN_FLOP.match(cell_type(cell)))

    def net(self, name, pin):
        return plain(self.instances[name][1].get(pin, ""))

    def trace(self, net):
        """Walk back from a net through buffers, inverters and latches.

        Returns (kind, source, inversions, latches), where kind is "flop", "port"
        or "other" and source names the flop, port or foreign driver.
        """
        inversions = 0
        latches = []
        for _ in range(10000):
            if net in self.inputs:
                return "port", net, inversions, latches
            driver = self.drivers.get(net)
            if driver is None:
                return "other", f"undriven net {net or '(open)'}", inversions, latches
            name, pin = driver
            cell, pins = self.instances[name]
            kind = cell_type(cell)
            if SCAN_FLOP.match(kind) and pin == "QN":
                return "flop", name, inversions, latches
            if BUFFER.match(kind):
                net = plain(pins.get("A", ""))
            elif INVERTER.match(kind):
                inversions += 1
                net = plain(pins.get("A", ""))
            elif LATCH.match(kind):
                latches.append(name)
                net = plain(pins.get("D", ""))
            else:
                return "other", f"{name}.{pin} ({kind})", inversions, latches
        return "other", "a loop of buffers", inversions, latches

    def clock_branch(self, name):
        """The cell or port that heads a flop's clock branch, passing buffers, inverters and clock gates."""
        net = self.net(name, "CLK")
        for _ in range(1000):
            if net in self.inputs:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven net {net}"
            cell, pins = self.instances[driver[0]]
            kind = cell_type(cell)
            if BUFFER.match(kind) or INVERTER.match(kind):
                net = plain(pins.get("A", ""))
            elif CLOCK_GATE.match(kind):
                net = plain(pins.get("CLK", ""))
            else:
                return driver[0]
        return "a loop of buffers"


def read_chain_file(path):
    chains = {}
    pattern = re.compile(r"^chain\s+(\d+)\s+branch\s+(\S+)\s+length\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)\s*$")
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        found = pattern.match(line)
        if not found:
            sys.exit(f"FAIL scan shift check: unreadable line in {path}: {line}")
        index, branch, length, first, last = found.groups()
        chains[int(index)] = {"branch": branch, "length": int(length), "first": plain(first), "last": plain(last)}
    return chains


def trace_chains(netlist, spares=None):
    """Follow every chain back from its scan_out port to its scan_in port.

    Scan flops whose names match the spares pattern stay out of the chains, with
    their scan input and scan enable on a tie cell.
    """
    sources = {}
    loads = {}
    problems = []
    spare_flops = set()
    for flop in netlist.flops:
        sources[flop] = netlist.trace(netlist.net(flop, "SI"))
        kind, source = sources[flop][:2]
        if spares and fnmatch.fnmatchcase(flop, spares):
            spare_flops.add(flop)
            for pin in ("SI", "SE"):
                tie_kind, tie = netlist.trace(netlist.net(flop, pin))[:2]
                if tie_kind != "other" or not TIE.search(tie):
                    problems.append(f"{pin} of spare flop {flop} comes from {tie}, not a tie cell")
            continue
        if kind == "other" or (kind == "port" and not source.startswith("scan_in[")):
            problems.append(f"SI of {flop} comes from {source}")
        else:
            loads.setdefault(source, []).append(flop)
    for source, flops in loads.items():
        if len(flops) > 1:
            problems.append(f"{source} feeds the scan inputs of {len(flops)} flops: {', '.join(flops[:3])}")

    chains = {}
    for index in range(CHAINS):
        chain = {"flops": [], "inversions": 0, "latches": [], "latched": set(), "problems": [], "branches": []}
        chains[index] = chain
        kind, source, inversions, latches = netlist.trace(f"scan_out[{index}]")
        flops = []
        while kind == "flop" and source not in flops:
            flop = source
            flops.append(flop)
            chain["inversions"] += inversions + 1
            chain["latches"] += latches
            kind, source, inversions, latches = sources[flop]
            if latches:
                chain["latched"].add(flop)
        chain["inversions"] += inversions
        chain["latches"] += latches
        if kind == "flop":
            chain["problems"].append(f"the chain loops back to {source}")
        elif source != f"scan_in[{index}]":
            where = f"SI of {flops[-1]}, flop {len(flops)} from the end," if flops else f"scan_out[{index}]"
            chain["problems"].append(f"scan_out[{index}] does not lead back to scan_in[{index}]: {where} "
                                     f"comes from {source}")
        chain["flops"] = flops[::-1]
        chain["branches"] = [netlist.clock_branch(flop) for flop in chain["flops"]]

    # Every scan flop but the spares belongs to exactly one chain
    stitched = set()
    for chain in chains.values():
        stitched |= set(chain["flops"])
    if stitched & spare_flops:
        problems.append(f"{len(stitched & spare_flops)} spare flops are on a chain")
    expected = len(netlist.flops) - len(spare_flops)
    if len(stitched) != expected:
        problems.append(f"{expected - len(stitched)} of {expected} scan flops are on no chain")
    if spares:
        print(f"scan shift check: {len(spare_flops)} spare flops matching {spares} kept out of the chains")
    return chains, problems


def cross_check(index, chain, listed):
    """Hold a traced chain to its line in the chain file, and its branch changes to lockup latches."""
    problems = []
    flops = chain["flops"]
    if listed is None:
        return [f"chain {index} is not in the chain file"]
    if len(flops) != listed["length"]:
        problems.append(f"netlist length {len(flops)}, chain file length {listed['length']}")
    if flops and flops[0] != listed["first"]:
        problems.append(f"first flop {flops[0]}, chain file {listed['first']}")
    if flops and flops[-1] != listed["last"]:
        problems.append(f"last flop {flops[-1]}, chain file {listed['last']}")
    branches = chain["branches"]
    if branches and branches[0] != listed["branch"]:
        problems.append(f"first flop on {branches[0]}, chain file {listed['branch']}")

    # A change of clock branch needs a lockup latch between the two flops
    changes = [position for position in range(1, len(branches)) if branches[position] != branches[position - 1]]
    unlatched = [position for position in changes if flops[position] not in chain["latched"]]
    if unlatched:
        position = unlatched[0]
        problems.append(f"{len(unlatched)} clock branch changes without a lockup latch, first at flop "
                        f"{position + 1} ({branches[position - 1]} to {branches[position]})")
    return problems


def write_stimulus(path, cycles, seed):
    """Write one random bit a chain a cycle, as four hex digits a line."""
    generator = random.Random(seed)
    words = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    Path(path).write_text("".join(f"{word:04x}\n" for word in words))
    return words


def measure(stimulus, trace, index):
    """Find the delay and inversion with which scan_out follows scan_in.

    Returns (delay, inverted, note). The delay is None where no delay fits every
    known output bit after the chain has filled.
    """
    inputs = [(word >> index) & 1 for word in stimulus]
    outputs = [line[CHAINS - 1 - index] for line in trace]
    cycles = len(outputs)
    known_from = cycles
    while known_from > 0 and outputs[known_from - 1] in "01":
        known_from -= 1
    if cycles - known_from < WINDOW:
        return None, None, f"output unknown ({outputs[-1]}) at cycle {cycles - 1}"
    for delay in range(known_from, cycles - WINDOW + 1):
        inverted = int(outputs[delay]) ^ inputs[0]
        if all(int(outputs[cycle]) ^ inverted == inputs[cycle - delay] for cycle in range(delay, cycles)):
            return delay, bool(inverted), ""
    return None, None, f"no delay fits the known output from cycle {known_from}"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", default=str(simulate.ROOT / "build" / "fxdm" / "place" / "3_place.v"))
    parser.add_argument("--chains", default=str(simulate.ROOT / "build" / "fxdm" / "place" / "scan_chains.txt"))
    parser.add_argument("--clock-model", default=str(simulate.ROOT / "sim" / "asap7_clock_register.sv"))
    parser.add_argument("--build", default=str(simulate.ROOT / "build" / "scan" / "shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", help="name pattern of spare scan flops, which stay out of the chains")
    options = parser.parse_args()

    start = time.time()
    netlist_path = Path(options.netlist)
    chain_path = Path(options.chains)
    for path, what in ((netlist_path, "netlist"), (chain_path, "chain file")):
        if not path.is_file():
            print(f"FAIL scan shift check: no {what} at {path}")
            return 1
    build = Path(options.build)
    build.mkdir(parents=True, exist_ok=True)

    # Trace the chains in the netlist
    print(f"scan shift check: netlist {netlist_path}", flush=True)
    library = simulate.cell_library(build / "cells.sv", [options.clock_model])
    netlist = Netlist(netlist_path, library)
    chains, problems = trace_chains(netlist, options.spares)
    listed = read_chain_file(chain_path)
    print(f"scan shift check: {len(netlist.instances)} instances, {len(netlist.flops)} scan flops, "
          f"chain file {chain_path} lists {len(listed)} chains", flush=True)
    for index, chain in chains.items():
        chain["problems"] += cross_check(index, chain, listed.get(index))
    for index in sorted(set(listed) - set(chains)):
        problems.append(f"the chain file lists chain {index}, which the design does not have")

    # Shift a random pattern through every chain
    longest = max([len(chain["flops"]) for chain in chains.values()] +
                  [entry["length"] for entry in listed.values()])
    cycles = longest + MARGIN
    stimulus = write_stimulus(build / "stimulus.hex", cycles, options.seed)
    trace_path = build / "scan_out.txt"
    trace_path.unlink(missing_ok=True)
    files = [library, *simulate.macro_models(), netlist_path, HERE / "shift_tb.sv"]
    print(f"scan shift check: simulating {cycles} shift cycles from unknown register contents", flush=True)
    status, log = simulate.run(build, "shift_tb", files, options.seed,
                               [f"+stimulus={build / 'stimulus.hex'}", f"+trace={trace_path}", f"+cycles={cycles}"])
    lines = [line for line in log.splitlines() if line.startswith(("shift_tb", "ERROR", "FAIL"))]
    print("\n".join(lines), flush=True)
    trace = trace_path.read_text().split() if trace_path.is_file() else []
    if status != 0 or len(trace) != cycles:
        print(f"FAIL scan shift check: the simulation ended with status {status} after {len(trace)} of "
              f"{cycles} cycles, see {build / 'sim.log'}")
        return 1

    # Compare every scan output with its input stream
    print(f"{'chain':>5}  {'branch':<26} {'flops':>5} {'file':>5} {'measured':>8} {'inverters':>9} {'latches':>7}"
          f"  {'output':<8}  result")
    failed = []
    for index, chain in chains.items():
        flops = len(chain["flops"])
        delay, inverted, note = measure(stimulus, trace, index)
        expected_inverted = chain["inversions"] % 2 == 1
        chain_problems = list(chain["problems"])
        if delay is None:
            chain_problems.append(note)
        else:
            # A lockup latch opens while the scan clock is low and passes the earlier
            # flop's bit before the next rising edge, so it adds no shift cycle.
            if delay != flops:
                chain_problems.append(f"scan_out follows scan_in after {delay} cycles, the netlist has {flops} flops")
            if inverted != expected_inverted:
                chain_problems.append(f"scan_out is {'inverted' if inverted else 'true'}, the netlist path is "
                                      f"{'inverting' if expected_inverted else 'true'}")
        branch = chain["branches"][0] if chain["branches"] else "-"
        listed_length = listed[index]["length"] if index in listed else "-"
        measured = "-" if delay is None else str(delay)
        inversion = "-" if inverted is None else ("inverted" if inverted else "true")
        result = "FAIL" if chain_problems else "PASS"
        inverters = chain["inversions"] - flops
        print(f"{index:>5}  {branch:<26} {flops:>5} {listed_length:>5} {measured:>8} {inverters:>9} "
              f"{len(chain['latches']):>7}  {inversion:<8}  {result}")
        for problem in chain_problems:
            print(f"       {problem}")
        if chain_problems:
            failed.append(index)

    for problem in problems[:PRINTED]:
        print(f"ERROR {problem}")
    if len(problems) > PRINTED:
        print(f"ERROR and {len(problems) - PRINTED} more")
    seconds = time.time() - start
    stitched = sum(len(chain["flops"]) for chain in chains.values())
    if failed or problems:
        names = ", ".join(str(index) for index in failed) or "none"
        print(f"FAIL scan shift check: failing chains {names}, {len(problems)} other errors, {seconds:.0f} s")
        return 1
    print(f"PASS scan shift check: {len(chains)} chains, {stitched} flops, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
