#!/usr/bin/env python3
"""usage: views_sdc.py model FOLDER | handoff MODE REFERENCES OUT"""
import re
import sys

HELPER = "source /opt/signoff/sdc.tcl"
MEAN_ARRIVAL = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")


def inlined(mode):
    lines = []
    for line in open(f"constraints/{mode}.sdc").read().splitlines():
        if line.strip() == "source constraints/boundary.sdc":
            lines += open("constraints/boundary.sdc").read().splitlines()
        else:
            lines.append(line)
    return lines


def without(lines, command):
    kept = [line for line in lines if not line.startswith(command)]
    if len(kept) == len(lines):
        sys.exit(f"views_sdc: no {command} in the func constraints")
    return kept


def from_ports(lines):
    result = []
    for line in lines:
        match = MEAN_ARRIVAL.match(line.strip())
        if line.strip() == HELPER:
            continue
        if match:
            line = f"set {match.group(1)} {{-clock {match.group(2)}}}"
        result.append(line)
    return result


def model(folder):
    # write_timing_model counts the driving cell of every input, the clock ports' too, and the
    # load of every output into its arcs, so the models are written without either. The checks
    # keep the loads, as the SoC will have its own.
    func = without(inlined("func"), "set_driving_cell")
    write(f"{folder}/check.sdc", func)
    write(f"{folder}/check_ports.sdc", from_ports(func))
    write(f"{folder}/timing_model.sdc", from_ports(without(func, "set_load")))


def handoff(mode, references, out):
    pins = {}
    for line in open(references).read().splitlines()[1:]:
        clock, pin = line.split("\t")
        pins[clock] = pin
    lines = [f"# harbinger_enc, mode {mode}: constraints/{mode}.sdc with constraints/boundary.sdc, written by",
             "# flow/views_sdc.py. Port budgets count from the clock at the named register, the one",
             "# nearest the mean arrival of its clock at SS and FF in this database."]
    resolved = 0
    for line in inlined(mode):
        match = MEAN_ARRIVAL.match(line.strip())
        if line.strip() == HELPER:
            continue
        if match:
            name, clock = match.groups()
            if clock not in pins:
                sys.exit(f"views_sdc: no reference pin for {clock} in {references}")
            line = f"set {name} [list -clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]]"
            resolved += 1
        elif "mean_arrival" in line or "mean_clock_arrival" in line:
            sys.exit(f"views_sdc: cannot resolve '{line.strip()}' in {mode}")
        lines.append(line)
    if resolved != len(pins):
        sys.exit(f"views_sdc: {resolved} mean arrivals in {mode}, {len(pins)} reference pins in {references}")
    write(out, lines)


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if sys.argv[1:2] == ["model"] and len(sys.argv) == 3:
        model(sys.argv[2])
    elif sys.argv[1:2] == ["handoff"] and len(sys.argv) == 5:
        handoff(*sys.argv[2:])
    else:
        sys.exit(__doc__)
