#!/usr/bin/env python3
# Proof of chosen registers' next state between two gate netlists

"""Proves that named registers take the same next state in two gate netlists.

Each register's data cone is cut at registers, clock gates, macros and ports,
which both netlists share by name, and the two cones are joined into one miter
whose output is their exclusive OR. ABC's iprove (rewriting, fraiging, SAT and
BDDs) then decides it: UNSATISFIABLE proves the cones equal, SATISFIABLE shows a
difference, and anything else, a time-out included, fails. This serves where a
comparison of whole netlists ends undecided at its conflict budget, as sums of
many bits (a count of free entries compared with a reserve) can.
"""

import argparse
import concurrent.futures
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch  # noqa: E402


class ProofError(Exception):
    pass


def sexp_tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


class Blif:
    """A BLIF network of AND, OR, XOR and NOT nodes over named leaves."""

    def __init__(self):
        self.lines = []
        self.count = 0
        self.leaves = []
        self.terms = {}

    def node(self, inputs, cover):
        self.count += 1
        name = f"n{self.count}"
        self.lines.append(f".names {' '.join(inputs)} {name}")
        self.lines.extend(cover)
        return name

    def build(self, text):
        """Add the nodes of one SMT-LIB Boolean term, and return the net that carries it."""
        tokens = sexp_tokens(text)
        position = 0

        def parse():
            nonlocal position
            token = tokens[position]
            position += 1
            if token != "(":
                if token == "true":
                    return self.node([], ["1"])
                if token == "false":
                    return self.node([], [])
                if token in self.terms:
                    return self.terms[token]
                raise ProofError(f"unknown term {token}")
            operator = tokens[position]
            position += 1
            arguments = []
            while tokens[position] != ")":
                arguments.append(parse())
            position += 1
            width = len(arguments)
            if operator == "not" and width == 1:
                return self.node(arguments, ["0 1"])
            if operator == "and":
                return self.node(arguments, ["1" * width + " 1"])
            if operator == "or":
                return self.node(arguments, ["-" * index + "1" + "-" * (width - index - 1) + " 1"
                                             for index in range(width)])
            if operator == "xor" and width == 2:
                return self.node(arguments, ["01 1", "10 1"])
            raise ProofError(f"cannot translate ({operator} with {width} arguments)")

        net = parse()
        if position != len(tokens):
            raise ProofError(f"cannot read term {text[:80]}")
        return net

    def text(self, output):
        return "\n".join([".model miter", f".inputs {' '.join(self.leaves)}", f".outputs {output}"]
                         + self.lines + [f".names {output}_net {output}", "1 1", ".end", ""])


def miter_blif(structure, functions, left, left_net, right, right_net):
    """BLIF of the exclusive OR of two cones, with their shared leaves as inputs."""
    lines = []
    names = {}
    leaves = {}
    cone = eco_patch.Miter(structure, functions, None).cone
    left_term = cone(left, left_net, "a", lines, names, leaves)
    right_term = cone(right, right_net, "b", lines, names, leaves)
    blif = Blif()
    blif.leaves = sorted(leaves.values())
    for leaf in blif.leaves:
        blif.terms[leaf] = leaf
    for line in lines:
        found = re.fullmatch(r"\(define-fun (\w+) \(\) Bool (.*)\)", line)
        if not found:
            raise ProofError(f"cannot read cone line {line[:80]}")
        blif.terms[found.group(1)] = blif.build(found.group(2))
    joined = blif.build(f"(xor {left_term} {right_term})")
    blif.lines.append(f".names {joined} differ_net")
    blif.lines.append("1 1")
    return blif.text("differ"), len(leaves), blif.count


def prove(abc, blif_path, limit):
    """Run ABC on one miter: 'equal', 'differ', or a ProofError."""
    command = [abc, "-c", f"read_blif {blif_path}; strash; print_stats; iprove"]
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        raise ProofError(f"no verdict within {limit} s") from None
    log = result.stdout + result.stderr
    Path(str(blif_path) + ".log").write_text(" ".join(command) + "\n" + log)
    verdicts = re.findall(r"^\s*(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b", log, re.M)
    if result.returncode != 0 or len(verdicts) != 1:
        raise ProofError(f"ABC ended with exit {result.returncode} and verdicts {verdicts or 'none'}")
    seconds = time.time() - started
    if verdicts[0] == "UNSATISFIABLE":
        return "equal", seconds
    if verdicts[0] == "SATISFIABLE":
        return "differ", seconds
    raise ProofError("undecided")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--left", required=True, help="first gate netlist")
    parser.add_argument("--right", required=True, help="second gate netlist")
    parser.add_argument("--register", action="append", required=True,
                        help="register to prove, by the name that both netlists give it")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--work", required=True, help="folder for the miters and ABC's logs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--abc", default="yosys-abc", help="ABC's command")
    parser.add_argument("--time-limit", type=float, default=1800, help="seconds for each proof")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    lines = [f"left: {args.left}", f"right: {args.right}"]
    failed = 0
    try:
        abc = shutil.which(args.abc)
        if abc is None:
            raise ProofError(f"ABC ({args.abc}) is not on the path")
        pins, blocks = eco_patch.read_lefs(args.lef)
        left = eco_patch.Netlist(args.left, pins, blocks)
        right = eco_patch.Netlist(args.right, pins, blocks)
        structure = eco_patch.Structure(pins)
        functions = eco_patch.read_functions(args.liberty)
        left_ends = eco_patch.endpoints(left)
        right_ends = eco_patch.endpoints(right)
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        jobs = {}
        for index, register in enumerate(args.register):
            pins_found = sorted(end[2] for end in left_ends if end[0] == "register" and end[1] == register)
            if "D" not in pins_found:
                raise ProofError(f"register {register} has no data input in {args.left}")
            if ("register", register, "D") not in right_ends:
                raise ProofError(f"register {register} has no data input in {args.right}")
            text, leaves, nodes = miter_blif(structure, functions, left, left_ends[("register", register, "D")],
                                             right, right_ends[("register", register, "D")])
            path = work / f"miter{index}.blif"
            path.write_text(text)
            jobs[register] = (path, leaves, nodes)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {register: pool.submit(prove, abc, path, args.time_limit)
                       for register, (path, _, _) in jobs.items()}
            for register, future in futures.items():
                path, leaves, nodes = jobs[register]
                try:
                    verdict, seconds = future.result()
                except ProofError as error:
                    verdict, seconds = f"FAIL: {error}", 0.0
                if verdict != "equal":
                    failed += 1
                lines.append(f"{register}/D: {verdict}, {leaves} leaves, {nodes} nodes, "
                             f"{seconds:.0f} s ({path.name})")
    except (ProofError, eco_patch.PatchError) as error:
        lines.append(f"FAIL: {error}")
        failed += 1
    if failed:
        lines.append(f"cone proof FAILED: {failed} of {len(args.register)} registers not proved equal")
    else:
        lines.append(f"cone proof: {len(args.register)} of {len(args.register)} registers proved equal")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
