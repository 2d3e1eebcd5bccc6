#!/usr/bin/env python3
"""usage: python3 eco/zt_gates.py BASE.v REVISION.v [CACHE]

The ECO copies changed logic into the base revision's routed database, whose clock tree is frozen,
so revision 1's synthesis must give every flip-flop the same clock: the same RTL gate, or a gate of
synthesis over exactly the same flip-flops.

Flip-flops that synthesis left unnamed (_123_) are numbered differently in the two netlists. They
are paired as the ECO's planner pairs them, by their next state over the same random inputs
(zt_patch.match_unnamed), and an unnamed flip-flop left unpaired is a difference. CACHE is the
folder of the planner's cell cache (default: build/zt/eco)."""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import zt_netlist  # noqa: E402
import zt_patch  # noqa: E402

PATTERNS = 4096


def read(path):
    """Clock gates by their output net, and flip-flops by name with their clock net."""
    text = open(path).read()
    gates = {}
    flops = {}
    for cell, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if cell.startswith("ICG"):
            gates[pins["GCLK"]] = name.lstrip("\\")
        elif cell.startswith(("DFFHQN", "SDFH")):
            flops[name.lstrip("\\")] = pins["CLK"]
    if not flops or not gates:
        sys.exit(f"zt_gates: {len(flops)} flip-flops and {len(gates)} gates in {path}")
    return gates, flops


def groups(gates, flops, rename):
    """Each flip-flop's clock: free, an RTL gate, or a gate of synthesis named by its members."""
    flops = {rename.get(name, name): clock for name, clock in flops.items()}
    members = {}
    for name, clock in flops.items():
        members.setdefault(clock, set()).add(name)
    clocks = {}
    for name, clock in flops.items():
        gate = gates.get(clock)
        if gate is None:
            clocks[name] = ("free", clock)
        elif gate.endswith(".u_icg"):
            clocks[name] = ("rtl gate", gate)
        else:
            clocks[name] = ("inferred gate", frozenset(members[clock]))
    return clocks


def unnamed_pairs(base_path, revision_path, cache):
    os.makedirs(cache, exist_ok=True)
    cells = zt_netlist.cells_cached(cache)
    base = zt_netlist.Netlist.read(base_path, cells)
    revision = zt_netlist.Netlist.read(revision_path, cells)
    return zt_patch.match_unnamed(base, revision, PATTERNS)


base_gates, base_flops = read(sys.argv[1])
revision_gates, revision_flops = read(sys.argv[2])
base_names, revision_names = {}, {}
unnamed = [name for name in list(base_flops) + list(revision_flops) if zt_patch.anonymous(name)]
if unnamed:
    cache = sys.argv[3] if len(sys.argv) > 3 else "build/zt/eco"
    base_names, revision_names = unnamed_pairs(sys.argv[1], sys.argv[2], cache)
    print(f"zt_gates: {len(unnamed)} unnamed flip-flops in both netlists, {len(base_names)} pairs"
          " by next state")
base = groups(base_gates, base_flops, base_names)
revision = groups(revision_gates, revision_flops, revision_names)
failures = []
for name in sorted(set(base) | set(revision)):
    if name not in revision or name not in base:
        failures.append(f"{name} is only in {'the base revision' if name in base else 'revision 1'}")
    elif base[name] != revision[name]:
        failures.append(f"{name}: {base[name][0]} in the base revision, {revision[name][0]} in revision 1"
                        + (", over other flip-flops" if base[name][0] == revision[name][0] else ""))
for failure in failures[:50]:
    print(f"FAIL {failure}")
inferred = len({clock for kind, clock in base.values() if kind == "inferred gate"})
print(f"zt_gates: {len(base)} flip-flops, {inferred} inferred gates in the base revision, {len(failures)} differences")
print("ZT GATES PASS" if not failures else "ZT GATES FAIL")
sys.exit(1 if failures else 0)
