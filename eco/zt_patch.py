import argparse
import fnmatch
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import zt_netlist  # noqa: E402

MEMBERS = {2: (39, 36), 3: (35, 32)}
LIMIT = (51, 48)
EXHAUSTIVE = list(range(53, 57)) + list(range(48, 52)) + list(range(32, 40))

# registers of the binarizer whose load value comes from the member codes
MEMBER_REGISTERS = (
    [f"u_binarizer.item2_model_count[{bit}]" for bit in range(4, 8)]
    + [f"u_binarizer.item2_bins[{bit}]" for bit in range(4, 8)]
    + [f"u_binarizer.item2_raw_length2[{bit}]" for bit in range(4)]
    + [f"u_binarizer.item2_raw_ones[{bit}]" for bit in range(8, 16)]
    + [f"u_binarizer.item2_length_unary23[{bit}]" for bit in range(5)]
)
REVISION_REGISTERS = ["u_regs.response[4]", "u_packer.hold_word[36]", "u_packer.out_data[36]",
                      "u_packer.out_data[100]"]

# scan held off, as sign-off compares the netlists in functional mode
HELD = {"port:scan_en": 0, "port:test_mode": 0}


def fail(message):
    print(f"zt_patch: {message}", file=sys.stderr)
    sys.exit(1)


def leaf_vector(key, width):
    if key in HELD:
        return (1 << width) - 1 if HELD[key] else 0
    return random.Random(key).getrandbits(width)


def anonymous(name):
    return re.fullmatch(r"_\d+_", name) is not None


def next_states(netlist, width, rename=None):
    """The next state of every register, and the value of every net, over random leaves.
    Registers that synthesis left unnamed take their names from rename, and read 0 until named."""
    rename = rename or {}
    registers = {rename.get(name, name): instance for name, instance in netlist.registers().items()}
    outputs = [netlist.instances[instance][1]["D"] for instance in registers.values()]
    order, leaves = netlist.cone(outputs)
    mask = (1 << width) - 1
    leaf_values = {}
    for net in leaves:
        key = netlist.leaf_key(net)
        match = re.match(r"state:([^:]*):(\w+)$", key)
        if match and anonymous(match.group(1)):
            if match.group(1) not in rename:
                leaf_values[net] = 0
                continue
            key = f"state:{rename[match.group(1)]}:{match.group(2)}"
        leaf_values[net] = leaf_vector(key, width)
    values = netlist.simulate(order, leaf_values, mask)
    states = {name: values[netlist.instances[instance][1]["D"]] for name, instance in registers.items()}
    return states, values


def match_unnamed(first, second, width):
    """Names for the unnamed registers of both netlists, paired by their next state."""
    first_names = {}
    second_names = {}
    for _ in range(8):
        first_states, _ = next_states(first, width, first_names)
        second_states, _ = next_states(second, width, second_names)
        pending_first = {}
        for name, vector in first_states.items():
            if anonymous(name):
                pending_first.setdefault(vector, []).append(name)
        pending_second = {}
        for name, vector in second_states.items():
            if anonymous(name):
                pending_second.setdefault(vector, []).append(name)
        progress = False
        for vector, names in pending_first.items():
            if len(names) == 1 and len(pending_second.get(vector, [])) == 1:
                label = f"unnamed{len(first_names)}"
                first_names[names[0]] = label
                second_names[pending_second[vector][0]] = label
                progress = True
        if not progress:
            break
    return first_names, second_names


def compare(first, second):
    """Registers whose next state differs, those of the first netlist that the second lacks,
    and those of the second that the first lacks, such as unloaded registers that the flow removed."""
    differ = sorted(name for name in first if name in second and first[name] != second[name])
    return differ, sorted(set(first) - set(second)), sorted(set(second) - set(first))


def unary_revision0(enable, limit, other):
    value = 0 if other > limit else limit - other
    complete = value == limit
    length = 0 if (not enable or limit == 0) else (limit if complete else value + 1)
    model_count = 2 if length >= 2 else length
    raw_length = length - 2 if length > 2 else 0
    return {"model_count0": model_count, "values0": int(value != 0), "raw_length0": raw_length}


class MemberCone:
    """The fan-in of the member-code registers, simulated over every value of the record
    fields that the member codes read, with the other leaves random."""

    def __init__(self, netlist, registers):
        self.netlist = netlist
        self.registers = registers
        self.width = 1 << len(EXHAUSTIVE)
        self.mask = (1 << self.width) - 1
        outputs = [netlist.instances[instance][1]["D"] for instance in registers.values()]
        self.order, self.leaves = netlist.cone(outputs)
        fields = {bit: zt_netlist.field_vector(position, self.width) for position, bit in enumerate(EXHAUSTIVE)}
        self.fields = fields
        self.leaf_values = {}
        for net in self.leaves:
            key = netlist.leaf_key(net)
            match = re.match(r"state:u_binarizer\.word_data\[(\d+)\]:QN$", key)
            if match and int(match.group(1)) in fields:
                self.leaf_values[net] = self.mask ^ fields[int(match.group(1))]
            else:
                self.leaf_values[net] = leaf_vector(key, self.width)
        self.values = netlist.simulate(self.order, self.leaf_values, self.mask)

    def pure(self):
        """Values of the nets that only the record fields decide, found by drawing the other
        leaves a second time."""
        redrawn = dict(self.leaf_values)
        for net in self.leaves:
            key = self.netlist.leaf_key(net)
            if not re.match(r"state:u_binarizer\.word_data\[(\d+)\]:QN$", key) or \
                    int(re.match(r"state:u_binarizer\.word_data\[(\d+)\]", key).group(1)) not in self.fields:
                redrawn[net] = leaf_vector(key + ":again", self.width)
        again = self.netlist.simulate(self.order, redrawn, self.mask)
        return {net: vector for net, vector in self.values.items() if again.get(net) == vector}

    def field(self, pattern, high, low):
        value = 0
        for bit in range(low, high + 1):
            value |= ((pattern >> EXHAUSTIVE.index(bit)) & 1) << (bit - low)
        return value

    def targets(self):
        """Revision 0 unit outputs of u_unary_2 and u_unary_3 as vectors."""
        targets = {}
        for pattern in range(self.width):
            level = self.field(pattern, 56, 54)
            low_band = self.field(pattern, 53, 53)
            limit = self.field(pattern, *LIMIT)
            enable = level >= 2 and not low_band
            for unit, (high, low) in MEMBERS.items():
                outputs = unary_revision0(enable, limit, self.field(pattern, high, low))
                for name, width in (("model_count0", 2), ("values0", 1), ("raw_length0", 4)):
                    for bit in range(width):
                        key = f"{name}_{unit}[{bit}]"
                        targets.setdefault(key, 0)
                        if (outputs[name] >> bit) & 1:
                            targets[key] |= 1 << pattern
        return targets

    def load(self):
        """Patterns in which the registers load, where the next state does not follow the state."""
        loads = set()
        for instance in self.registers.values():
            connections = self.netlist.instances[instance][1]
            state = connections["QN"]
            results = []
            for forced in (0, self.mask):
                values = dict(self.leaf_values)
                values[state] = forced
                results.append(self.netlist.simulate(self.order, values, self.mask)[connections["D"]])
            loads.add(self.mask ^ (results[0] ^ results[1]))
        if len(loads) != 1:
            fail(f"the member-code registers load under {len(loads)} different conditions")
        load = loads.pop()
        if load in (0, self.mask):
            fail("the member-code registers never or always load")
        return load

    def data_pin(self, register, load, memo):
        """A gate input that the register loads as it is, or inverted, and nothing else reads."""
        instance = self.registers[register]
        connections = self.netlist.instances[instance][1]
        order, _ = self.netlist.cone([connections["D"]])
        state = self.mask ^ self.values[connections["QN"]]
        probe = random.Random(register).getrandbits(self.width)
        hold = ~load & state & self.mask
        found = []
        for gate in reversed(order):
            if self.netlist.fanout_sinks(gate, memo) != {f"{instance}/D"}:
                continue
            cell, pins = self.netlist.instances[gate]
            if cell == "assign":
                continue
            for pin, net in sorted(pins.items()):
                if self.netlist.direction(cell, pin) != "input":
                    continue
                result = self.netlist.simulate(order, self.values, self.mask, {(gate, pin): probe})[connections["D"]]
                if result == (load & probe) | hold:
                    found.append((gate, pin, net, 1))
                elif result == (load & (self.mask ^ probe)) | hold:
                    found.append((gate, pin, net, 0))
            if found:
                return found[0]
        return None


def choose_net(values, target, mask, avoid, loads):
    """A net equal to the target or to its inverse; of several, the one with the fewest loads,
    since the edit reroutes the net that it adds a load to."""
    found = []
    for net, vector in values.items():
        if net in avoid:
            continue
        if vector == target:
            found.append((net, 1))
        elif vector == mask ^ target:
            found.append((net, 0))
    if not found:
        return None
    return min(found, key=lambda item: (len(loads.get(item[0], [])), item))


def resubstitute(values, target, mask):
    """Two nets, each taken as it is or inverted, whose AND, OR or XOR is the target."""
    candidates = []
    seen = set()
    for net in sorted(values):
        for polarity in (1, 0):
            vector = values[net] if polarity else mask ^ values[net]
            if vector not in seen:
                seen.add(vector)
                candidates.append(((net, polarity), vector))
    for operator, useful, combine in (
            ("&", lambda vector: target & ~vector & mask == 0, lambda a, b: a & b),
            ("|", lambda vector: vector & ~target & mask == 0, lambda a, b: a | b),
            ("^", lambda vector: True, lambda a, b: a ^ b)):
        pool = [item for item in candidates if useful(item[1])]
        for index, (first, first_vector) in enumerate(pool):
            for second, second_vector in pool[index + 1:]:
                if combine(first_vector, second_vector) == target:
                    return operator, first, second
    return None


def plan(arguments):
    cells = zt_netlist.cells_cached(arguments.cache)
    base = zt_netlist.Netlist.read(arguments.base, cells)
    revision = zt_netlist.Netlist.read(arguments.revision, cells)
    report = {}

    # every listed register in both netlists
    base_registers = base.registers()
    revision_registers = revision.registers()
    for name in MEMBER_REGISTERS + REVISION_REGISTERS:
        if name not in base_registers:
            fail(f"register {name} is missing from {arguments.base}")
        if name not in revision_registers:
            fail(f"register {name} is missing from {arguments.revision}")

    # the registers whose next state changes
    width = arguments.patterns
    base_names, revision_names = match_unnamed(base, revision, width)
    base_states, base_values = next_states(base, width, base_names)
    revision_states, _ = next_states(revision, width, revision_names)
    differ, only, absent = compare(base_states, revision_states)
    report["changed"] = differ
    report["base_only"] = only
    report["revision_only"] = absent
    unlisted = [name for name in differ if name not in MEMBER_REGISTERS + REVISION_REGISTERS]
    if unlisted:
        fail(f"{len(unlisted)} registers change that the ECO does not cover: {unlisted[:10]}")
    if only:
        fail(f"{len(only)} registers of the base are not in revision 1: {only[:10]}")
    if absent:
        print(f"zt_patch: {len(absent)} registers of revision 1 are not in the base, which the flow"
              f" removed without loads: {' '.join(absent[:5])} ...")
    print(f"zt_patch: {len(differ)} registers change: {' '.join(differ)}")
    report["unchanged_listed"] = [name for name in MEMBER_REGISTERS + REVISION_REGISTERS if name not in differ]

    # member codes: the revision 0 outputs, the load condition and each register's data pin
    members = {name: base_registers[name] for name in MEMBER_REGISTERS}
    cone = MemberCone(base, members)
    load = cone.load()
    old_inputs = {base.instances[instance][1]["D"] for instance in members.values()}
    # Only nets that the record fields alone decide are taken. Nets equal to an output only where
    # the registers load carry the late load condition into the correction, which cost the adder's
    # path about 200 ps at placement. An output that no such net carries is made from two of them
    # with a gate, or else again from the record fields.
    pure = cone.pure()
    inputs = {}
    derived = {}
    remade = []
    for key, target in sorted(cone.targets().items()):
        choice = choose_net(pure, target, cone.mask, old_inputs, base.loads)
        if choice is not None:
            inputs[key] = choice
            continue
        pair = resubstitute(pure, target, cone.mask)
        if pair is not None:
            operator, first, second = pair
            inputs[f"{key}_a"] = first
            inputs[f"{key}_b"] = second
            derived[key] = operator
        else:
            remade.append(key)
    report["derived"] = derived
    report["remade"] = remade
    print(f"zt_patch: revision 0 outputs made from two nets: {' '.join(derived) or 'none'},"
          f" again from the record fields: {' '.join(remade) or 'none'}")
    load_net = choose_net(cone.values, load, cone.mask, set(), base.loads)
    if load_net is None:
        fail("no net carries the load condition of the member-code registers")
    for bit in range(LIMIT[1], LIMIT[0] + 1):
        inputs[f"limit[{bit - LIMIT[1]}]"] = (base.instances[base_registers[f"u_binarizer.word_data[{bit}]"]][1]["QN"], 0)
    for unit, (high, low) in MEMBERS.items():
        for bit in range(low, high + 1):
            inputs[f"other_{unit}[{bit - low}]"] = (
                base.instances[base_registers[f"u_binarizer.word_data[{bit}]"]][1]["QN"], 0)
    if remade:
        for bit in range(54, 57):
            inputs[f"level[{bit - 54}]"] = (base.instances[base_registers[f"u_binarizer.word_data[{bit}]"]][1]["QN"], 0)
        inputs["low_band"] = (base.instances[base_registers["u_binarizer.word_data[53]"]][1]["QN"], 0)
    memo = {}
    targets = {}
    for name in MEMBER_REGISTERS:
        pin = cone.data_pin(name, load, memo)
        if pin:
            gate, gate_pin, net, polarity = pin
            targets[name] = {"kind": "pin", "instance": gate, "pin": gate_pin, "old": net, "polarity": polarity}
        else:
            instance = members[name]
            targets[name] = {"kind": "register", "instance": instance, "pin": "D",
                             "old": base.instances[instance][1]["D"], "polarity": 1,
                             "state": base.instances[instance][1]["QN"]}
    report["member_inputs"] = inputs
    report["load"] = load_net
    report["member_targets"] = targets

    # revision constants: the next state gains, or loses, a product of nets of the design
    revision_targets = {}
    for name in REVISION_REGISTERS:
        if name in differ:
            revision_targets[name] = revision_term(base, revision, name, base_names, revision_names)
    report["revision_targets"] = revision_targets

    # The patch as a module, mapped with the flow's cells and delay target but Yosys's own ABC
    # script: on run 039's placed base the flow's speed script gave 166 cells, over the 150 allowed,
    # and this one 120.
    os.makedirs(arguments.out, exist_ok=True)
    patch_verilog = os.path.join(arguments.out, "patch.v")
    ports = write_patch(patch_verilog, inputs, derived, load_net, targets, revision_targets)
    mapped = os.path.join(arguments.out, "patch_mapped.v")
    map_patch(patch_verilog, arguments.correction, arguments.unary, mapped, arguments.out)
    patch = zt_netlist.Netlist.read(mapped, cells)
    edits = build_edits(base, patch, ports)
    report["cells_added"] = len(edits["instances"])
    report["cells_removed"] = len(edits["removed"])
    json.dump(edits, open(os.path.join(arguments.out, "edits.json"), "w"), indent=1)
    json.dump(report, open(os.path.join(arguments.out, "plan.json"), "w"), indent=1)
    write_tcl(edits, os.path.join(arguments.out, "edits.tcl"))

    # the edited netlist against revision 1, register by register
    if arguments.unchecked:
        print(f"zt_patch: {len(edits['instances'])} cells added, {len(edits['removed'])} removed, not checked")
        return
    apply_edits(base, edits)
    patched_states, _ = next_states(base, width, base_names)
    differ, only, _ = compare(patched_states, revision_states)
    member_check = check_members(base, revision, MEMBER_REGISTERS)
    print(f"zt_patch: {len(edits['instances'])} cells added, {len(edits['removed'])} removed,"
          f" {len(targets)} member-code and {len(revision_targets)} revision registers rewired")
    if differ or only or member_check:
        fail(f"the edited netlist differs from revision 1 in {differ[:10] + only[:10] + member_check[:10]}")
    print("zt_patch: the edited netlist matches revision 1 in every register on random states,"
          " and in the member-code registers for every record field value")


def exhaustive_values(netlist, nets, keys, rename):
    """Net values over every value of the leaves named in keys; other leaves random."""
    order, leaves = netlist.cone(nets)
    width = 1 << len(keys)
    mask = (1 << width) - 1
    values = {}
    for net in leaves:
        key = netlist.leaf_key(net)
        match = re.match(r"state:([^:]*):(\w+)$", key)
        if match and match.group(1) in rename:
            key = f"state:{rename[match.group(1)]}:{match.group(2)}"
        if key in keys:
            values[net] = zt_netlist.field_vector(keys.index(key), width)
        else:
            values[net] = leaf_vector(key, width)
    return netlist.simulate(order, values, mask), order, leaves, mask


def revision_term(base, revision, name, base_names, revision_names):
    """The product of base nets that the next state of a revision register gains or loses,
    over every value of the leaves of both its cones."""
    base_instance = base.registers()[name]
    revision_instance = revision.registers()[name]
    base_d = base.instances[base_instance][1]["D"]
    revision_d = revision.instances[revision_instance][1]["D"]
    keys = set()
    for netlist, net, rename in ((base, base_d, base_names), (revision, revision_d, revision_names)):
        for leaf in netlist.cone([net])[1]:
            key = netlist.leaf_key(leaf)
            match = re.match(r"state:([^:]*):(\w+)$", key)
            if match and match.group(1) in rename:
                key = f"state:{rename[match.group(1)]}:{match.group(2)}"
            keys.add(key)
    keys = sorted(keys)
    if len(keys) > 20:
        fail(f"{name} reads {len(keys)} leaves, too many to try every value")
    base_values, order, leaves, mask = exhaustive_values(base, [base_d], keys, base_names)
    revision_values = exhaustive_values(revision, [revision_d], keys, revision_names)[0]
    old = base_values[base_d]
    new = revision_values[revision_d]
    delta = old ^ new
    if delta & old == 0:
        form = "or"
        forbidden = mask ^ new
    elif delta & ~old & mask == 0:
        form = "and"
        forbidden = new
    else:
        fail(f"{name} neither only gains nor only loses ones in revision 1")

    # nets set wherever the term is, taken greedily while they clear the most forbidden patterns
    candidates = set(leaves)
    for gate in order:
        cell, pins = base.instances[gate]
        candidates |= {net for pin, net in pins.items() if base.direction(cell, pin) == "output"}
    covering = []
    for net in sorted(candidates):
        for polarity in (1, 0):
            vector = base_values[net] if polarity else mask ^ base_values[net]
            if delta & ~vector & mask == 0:
                covering.append((net, polarity, vector))
    term = []
    product = mask
    while product & forbidden and len(term) < 4:
        best = min(covering, key=lambda item: (bin(product & item[2] & forbidden).count("1"), item[0]))
        if product & best[2] & forbidden == product & forbidden:
            break
        term.append((best[0], best[1]))
        product &= best[2]
    if product & forbidden:
        fail(f"no product of up to four nets gives the revision term of {name}")
    print(f"zt_patch: {name} {'gains' if form == 'or' else 'loses'} the product of"
          f" {' '.join(net if polarity else '~' + net for net, polarity in term)} over {len(keys)} leaves")
    return {"instance": base_instance, "old": base_d, "form": form, "term": term}


def check_members(netlist, revision, names):
    """Member-code registers that differ from revision 1 for some value of the record fields."""
    first = MemberCone(netlist, {name: netlist.registers()[name] for name in names})
    second = MemberCone(revision, {name: revision.registers()[name] for name in names})
    differ = []
    for name in names:
        one = first.values[netlist.instances[first.registers[name]][1]["D"]]
        other = second.values[revision.instances[second.registers[name]][1]["D"]]
        if one != other:
            differ.append(name)
    return differ


def port_name(text):
    return re.sub(r"\W", "_", text).strip("_")


def write_patch(path, inputs, derived, load_net, targets, revision_targets):
    """The patch module; returns its ports as {port: (net, direction, polarity)}."""
    ports = {}
    lines = []
    body = []

    def add_input(port, net, polarity):
        ports[port] = (net, "input", polarity)
        lines.append(f"  input {port},")

    for key, (net, polarity) in sorted(inputs.items()):
        add_input(port_name(f"in_{key}"), net, polarity)
    add_input("in_load", load_net[0], load_net[1])
    body.append(f"  wire load = {'' if load_net[1] else '~'}in_load;")

    def signal(key):
        if key in derived:
            return f"({signal(key + '_a')} {derived[key]} {signal(key + '_b')})"
        if key not in inputs:
            match = re.match(r"(\w+)0_(\d)\[(\d)\]$", key)
            return f"revision0_{match.group(1)}_{match.group(2)}[{match.group(3)}]"
        polarity = inputs[key][1]
        return f"{'' if polarity else '~'}{port_name('in_' + key)}"

    if "low_band" in inputs:
        body.append(f"  wire [2:0] level = {{{', '.join(signal(f'level[{bit}]') for bit in range(2, -1, -1))}}};")
        body.append(f"  wire members = (level >= 3'd2) & ~{signal('low_band')};")
        for unit in MEMBERS:
            body.append(f"  wire [1:0] revision0_model_count_{unit};")
            body.append(f"  wire [1:0] revision0_values_{unit};")
            body.append(f"  wire [3:0] revision0_raw_length_{unit};")
            body.append(f"  binarizer_unary u_revision0_{unit} (")
            body.append("    .enable(members),")
            body.append("    .flagged(1'b0),")
            body.append(f"    .limit({{{', '.join(signal(f'limit[{bit}]') for bit in range(3, -1, -1))}}}),")
            body.append(f"    .other({{{', '.join(signal(f'other_{unit}[{bit}]') for bit in range(3, -1, -1))}}}),")
            body.append(f"    .model_count(revision0_model_count_{unit}),")
            body.append(f"    .values(revision0_values_{unit}),")
            body.append(f"    .raw_length(revision0_raw_length_{unit}),")
            body.append("    .raw_ones()")
            body.append("  );")

    for unit in MEMBERS:
        body.append(f"  wire [1:0] model_count_{unit};")
        body.append(f"  wire [1:0] values_{unit};")
        body.append(f"  wire [3:0] raw_length_{unit};")
        body.append(f"  wire [3:0] raw_ones_{unit};")
        body.append(f"  member_correction u_correction_{unit} (")
        body.append(f"    .limit({{{', '.join(signal(f'limit[{bit}]') for bit in range(3, -1, -1))}}}),")
        body.append(f"    .other({{{', '.join(signal(f'other_{unit}[{bit}]') for bit in range(3, -1, -1))}}}),")
        body.append(f"    .model_count0({{{signal(f'model_count0_{unit}[1]')}, {signal(f'model_count0_{unit}[0]')}}}),")
        body.append(f"    .values0({{1'b0, {signal(f'values0_{unit}[0]')}}}),")
        body.append(f"    .raw_length0({{{', '.join(signal(f'raw_length0_{unit}[{bit}]') for bit in range(3, -1, -1))}}}),")
        body.append(f"    .model_count(model_count_{unit}),")
        body.append(f"    .values(values_{unit}),")
        body.append(f"    .raw_length(raw_length_{unit}),")
        body.append(f"    .raw_ones(raw_ones_{unit})")
        body.append("  );")
    body.append("  wire [4:0] length_unary23 = {1'b0, raw_length_2} + {1'b0, raw_length_3};")

    def value(register):
        match = re.match(r"u_binarizer\.(\w+)\[(\d+)\]$", register)
        field, bit = match.group(1), int(match.group(2))
        if field == "item2_model_count":
            return f"model_count_{2 + (bit - 4) // 2}[{bit % 2}]"
        if field == "item2_bins":
            return f"values_{2 + (bit - 4) // 2}[{bit % 2}]"
        if field == "item2_raw_length2":
            return f"raw_length_2[{bit}]"
        if field == "item2_raw_ones":
            return f"raw_ones_{2 + (bit - 8) // 4}[{bit % 4}]"
        return f"length_unary23[{bit}]"

    outputs = []
    for register, target in sorted(targets.items()):
        port = port_name(f"out_{register}")
        outputs.append(port)
        ports[port] = (target, "output", 1)
        if target["kind"] == "pin":
            body.append(f"  assign {port} = {'' if target['polarity'] else '~'}{value(register)};")
        else:
            state = port_name(f"in_state_{register}")
            add_input(state, target["state"], 0)
            body.append(f"  assign {port} = load ? {value(register)} : ~{state};")
    for register, target in sorted(revision_targets.items()):
        old = port_name(f"in_old_{register}")
        add_input(old, target["old"], 1)
        terms = []
        for index, (net, polarity) in enumerate(target["term"]):
            term = port_name(f"in_term_{register}_{index}")
            add_input(term, net, polarity)
            terms.append(f"{'' if polarity else '~'}{term}")
        port = port_name(f"out_{register}")
        outputs.append(port)
        ports[port] = ({"kind": "register", "instance": target["instance"], "pin": "D", "old": target["old"]},
                       "output", 1)
        if target["form"] == "or":
            body.append(f"  assign {port} = {old} | ({' & '.join(terms)});")
        else:
            body.append(f"  assign {port} = {old} & ~({' & '.join(terms)});")
    lines += [f"  output {port}," for port in outputs]
    lines[-1] = lines[-1].rstrip(",")
    with open(path, "w") as stream:
        stream.write("module zt_patch (\n" + "\n".join(lines) + "\n);\n\n" + "\n".join(body) + "\n\nendmodule\n")
    return ports


def map_patch(source, correction, unary, mapped, folder):
    libraries = " ".join(f"-liberty {path}" for path in zt_netlist.liberty_files() if "fakeram" not in path)
    patterns = os.environ.get("DONT_USE_CELLS", "").split()
    if not patterns:
        fail("DONT_USE_CELLS is empty, so the patch would be mapped without the flow's excluded cells")
    excluded = " ".join(f"-dont_use {cell}" for cell in patterns)
    constraints = os.path.join(folder, "abc.constr")
    with open(constraints, "w") as stream:
        stream.write("set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n")
    script = f"""
read_verilog -sv {source} {correction} {unary}
hierarchy -check -top zt_patch
synth -top zt_patch -flatten -noabc
opt -full
abc {libraries} {excluded} -constr {constraints} -D 1000
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
splitnets -ports
opt_clean -purge
tee -o {folder}/patch_stat.txt stat {libraries}
write_verilog -noattr -noexpr {mapped}
"""
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "patch_map.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode:
        fail(f"mapping the patch failed:\n{result.stderr[-2000:]}")
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(mapped).read(), re.M))
    barred = sorted(cell for cell in used if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns))
    if barred:
        fail(f"the mapped patch uses excluded cells: {' '.join(barred)}")


def build_edits(base, patch, ports):
    """New cells and nets, pin moves and the cells left without loads, as plain lists."""
    instances = []
    nets = {}
    alias = {}
    for name, (cell, connections) in patch.instances.items():
        if cell == "assign":
            alias[connections["Y"]] = connections["A"]

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    # a port net stands for the design net it meets; the rest are new
    def design_net(net):
        net = resolve(net)
        if net in ports and ports[net][1] == "input":
            return ports[net][0]
        if net not in nets:
            nets[net] = f"zt_eco_net_{len(nets)}"
        return nets[net]

    count = 0
    for name, (cell, connections) in sorted(patch.instances.items()):
        if cell == "assign":
            continue
        instances.append({"name": f"zt_eco_{count}", "master": cell,
                          "pins": {pin: design_net(net) for pin, net in sorted(connections.items())}})
        count += 1
    moves = []
    for port, (target, direction, _) in sorted(ports.items()):
        if direction != "output":
            continue
        moves.append({"instance": target["instance"], "pin": target["pin"], "old": target["old"],
                      "net": design_net(port)})
    removed = sweep(base, instances, moves)
    return {"instances": instances, "nets": sorted(nets.values()), "moves": moves, "removed": removed}


def sweep(base, instances, moves):
    """Cells whose outputs no longer reach anything once the pins have moved."""
    loads = {net: len(pins) for net, pins in base.loads.items()}
    for move in moves:
        loads[move["old"]] -= 1
    for instance in instances:
        for pin, net in instance["pins"].items():
            if base.direction(instance["master"], pin) == "input":
                loads[net] = loads.get(net, 0) + 1
    removed = []
    pending = [move["old"] for move in moves]
    while pending:
        net = pending.pop()
        if loads.get(net, 0) > 0 or net in base.ports or net not in base.drivers:
            continue
        gate = base.drivers[net][0]
        cell, connections = base.instances[gate]
        if cell == "assign" or gate in removed or base.is_leaf(gate):
            continue
        if cell.startswith("TIE"):
            continue
        outputs = [net for pin, net in connections.items() if base.direction(cell, pin) == "output"]
        if any(loads.get(output, 0) > 0 or output in base.ports for output in outputs):
            continue
        removed.append(gate)
        for pin, input_net in connections.items():
            if base.direction(cell, pin) == "input":
                loads[input_net] -= 1
                pending.append(input_net)
    return sorted(removed)


def apply_edits(netlist, edits):
    for move in edits["moves"]:
        cell, connections = netlist.instances[move["instance"]]
        connections[move["pin"]] = move["net"]
    for instance in edits["instances"]:
        netlist.instances[instance["name"]] = (instance["master"], dict(instance["pins"]))
    for name in edits["removed"]:
        del netlist.instances[name]
    netlist.index()


def write_tcl(edits, path):
    with open(path, "w") as stream:
        for net in edits["nets"]:
            stream.write(f"odb::dbNet_create [ord::get_db_block] {{{net}}}\n")
        for instance in edits["instances"]:
            stream.write(f"zt_add_instance {{{instance['name']}}} {instance['master']} {{")
            stream.write(" ".join(f"{pin} {{{net}}}" for pin, net in instance["pins"].items()))
            stream.write("}\n")
        for move in edits["moves"]:
            stream.write(f"zt_move_pin {{{move['instance']}}} {move['pin']} {{{move['old']}}} {{{move['net']}}}\n")
        for name in edits["removed"]:
            stream.write(f"zt_remove_instance {{{name}}}\n")


def check(arguments):
    cells = zt_netlist.cells_cached(arguments.cache)
    netlist = zt_netlist.Netlist.read(arguments.base, cells)
    revision = zt_netlist.Netlist.read(arguments.revision, cells)
    first_names, second_names = match_unnamed(netlist, revision, arguments.patterns)
    first, _ = next_states(netlist, arguments.patterns, first_names)
    second, _ = next_states(revision, arguments.patterns, second_names)
    differ, only, absent = compare(first, second)
    member_check = check_members(netlist, revision, MEMBER_REGISTERS)
    for name in differ + member_check:
        print(f"zt_patch: {name} differs from revision 1")
    for name in only:
        print(f"zt_patch: {name} is not in revision 1")
    if differ or only or member_check:
        fail(f"{len(set(differ + member_check))} registers differ from revision 1, {len(only)} are not in it")
    print(f"zt_patch: {len(first)} registers match revision 1 on {arguments.patterns} random states"
          f" ({len(absent)} of revision 1 have no loads and are not in the database),"
          f" the {len(MEMBER_REGISTERS)} member-code registers for every record field value")


def verilog_name(text):
    return re.sub(r"\W", "_", text)


def write_cones(netlist, names, module, inputs, stream):
    """The fan-in of the registers' next states as a module of library cells, its inputs
    named after the leaves that both netlists share."""
    registers = netlist.registers()
    nets = [netlist.instances[registers[name]][1]["D"] for name in names]
    order, leaves = netlist.cone(nets)
    wires = {}
    for net in leaves:
        key = netlist.leaf_key(net)
        if re.match(r"state:_\d+_:", key):
            fail(f"the cones read the unnamed register of {key}")
        wires[net] = verilog_name(key)
        inputs.add(wires[net])
    lines = []
    for index, gate in enumerate(order):
        cell, connections = netlist.instances[gate]
        pins = []
        for pin, net in sorted(connections.items()):
            if net not in wires:
                wires[net] = f"n{len(wires)}"
            pins.append(f".{pin}({wires[net]})")
        lines.append(f"  {cell} g{index} ({', '.join(pins)});")
    outputs = [f"next_{verilog_name(name)}" for name in names]
    stream.write(f"module {module} (__PORTS__);\n")
    stream.write("".join(f"  wire {wire};\n" for wire in sorted(set(wires.values())) if wire not in inputs))
    stream.write("\n".join(lines) + "\n")
    for name, output in zip(names, outputs):
        stream.write(f"  assign {output} = {wires[netlist.instances[registers[name]][1]['D']]};\n")
    stream.write("endmodule\n")
    return outputs


def cones(arguments):
    """Proves with Yosys that the changed registers' next states equal revision 1's."""
    cells = zt_netlist.cells_cached(arguments.cache)
    netlist = zt_netlist.Netlist.read(arguments.base, cells)
    if arguments.edits:
        apply_edits(netlist, json.load(open(arguments.edits)))
    revision = zt_netlist.Netlist.read(arguments.revision, cells)
    names = MEMBER_REGISTERS + REVISION_REGISTERS
    os.makedirs(arguments.out, exist_ok=True)
    inputs = set()
    texts = {}
    for module, source in (("cones_edited", netlist), ("cones_revision", revision)):
        path = os.path.join(arguments.out, f"{module}.v")
        with open(path, "w") as stream:
            outputs = write_cones(source, names, module, inputs, stream)
        texts[module] = path
    ports = sorted(inputs) + outputs
    declarations = ", ".join(f"input {name}" for name in sorted(inputs)) + ", " + \
        ", ".join(f"output {name}" for name in outputs)
    for path in texts.values():
        text = open(path).read().replace("__PORTS__", declarations)
        open(path, "w").write(text)
    libraries = " ".join(f"read_liberty -ignore_miss_func {path};" for path in zt_netlist.liberty_files()
                         if "fakeram" not in path)
    script = (f"{libraries} read_verilog {texts['cones_edited']} {texts['cones_revision']}; "
              "hierarchy -check; flatten; opt_clean; "
              "miter -equiv -flatten -make_outputs cones_revision cones_edited miter; "
              "hierarchy -top miter; sat -verify -prove trigger 0 -show-ports miter")
    log = os.path.join(arguments.out, "cones.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    text = open(log).read()
    if result.returncode or "SAT proof finished - no model found: SUCCESS!" not in text:
        shown = dict(re.findall(r"^\s*\\((?:gold|gate)_next_\w+)\s+(\S+)", text, re.M))
        failing = sorted(name[5:] for name, value in shown.items()
                         if name.startswith("gold_") and shown.get("gate_" + name[5:]) != value)
        fail(f"the cones of {len(names)} registers differ from revision 1 ({log}): {failing[:10]}")
    print(f"zt_patch: Yosys proves the next state of the {len(names)} registers equal to revision 1"
          f" over {len(inputs)} leaves ({log})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["plan", "check", "cones"])
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--correction", default="eco/member_correction.v")
    parser.add_argument("--unary", default="build/zt/rtl/binarizer_unary.v")
    parser.add_argument("--out", default="build/zt/eco/plan")
    parser.add_argument("--cache", default="build/zt/eco")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--edits")
    parser.add_argument("--unchecked", action="store_true")
    arguments = parser.parse_args()
    if arguments.step == "plan":
        plan(arguments)
    elif arguments.step == "check":
        check(arguments)
    else:
        cones(arguments)


if __name__ == "__main__":
    main()
