#!/usr/bin/env python3
# Nets whose wires an ECO changed

import argparse
import hashlib
import re
import sys
import time


def digest(wiring):
    """Digest of a net's wire and via statements, whatever their order."""
    statements = sorted(" ".join(part.split()) for part in re.split(r"\bNEW\b|\+ ROUTED\b", wiring))
    return hashlib.sha1("\n".join(statements).encode()).hexdigest()


def read_nets(path):
    """{net: digest of its wires} from the NETS section of a DEF.

    Only the wires count, so a net that loses or gains a pin on its old wires
    is not taken as rerouted.
    """
    nets = {}
    declared = None
    inside = False
    name = None
    text = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                found = re.match(r"^NETS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            if name is None:
                if not line.lstrip().startswith("- "):
                    continue
                name = line.split()[1]
                text = []
            text.append(line)
            if line.rstrip().endswith(";"):
                entry = "".join(text).rstrip().rstrip(";")
                at = entry.find("+ ROUTED")
                nets[name] = digest(entry[at:]) if at >= 0 else ""
                name = None
    if declared is None:
        sys.exit(f"FAIL net comparison: no NETS section in {path}")
    if declared != len(nets):
        sys.exit(f"FAIL net comparison: {path} declares {declared} nets and holds {len(nets)}")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Count the nets whose wires differ between two DEF files")
    parser.add_argument("--start", required=True, help="DEF of the layout before the change")
    parser.add_argument("--final", required=True, help="DEF of the layout after it")
    parser.add_argument("--limit", type=float, default=0.02, help="largest share of the start's nets")
    parser.add_argument("--list", help="file for the names of the changed nets")
    args = parser.parse_args()

    started = time.time()
    print(f"reading {args.start}", flush=True)
    start = read_nets(args.start)
    print(f"reading {args.final}", flush=True)
    final = read_nets(args.final)
    changed = sorted(name for name, wires in start.items() if final.get(name) != wires)
    removed = [name for name in changed if name not in final]
    added = sorted(name for name in final if name not in start)
    rerouted = len(changed) + len(added)
    limit = int(args.limit * len(start))
    print(f"start nets {len(start)}, final nets {len(final)}")
    print(f"start nets with other wires {len(changed)} ({len(removed)} of them removed), nets added {len(added)}")
    print(f"nets rerouted {rerouted}, limit {limit} ({args.limit:.0%} of the start nets), read in "
          f"{time.time() - started:.0f} s")
    if args.list:
        with open(args.list, "w") as stream:
            stream.write("\n".join(changed + added) + "\n")
    if rerouted > limit:
        print(f"FAIL net comparison: {rerouted} nets rerouted, above {limit}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
