#!/usr/bin/env python3
# Functional ECO patch from two netlists

import argparse
import gzip
import hashlib
import json
import re
import sys

import numpy as np

FLOP_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")


def log(message):
    print(message, flush=True)


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


# Liberty: pin directions, output functions and sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            sequential = re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) is not None
            pins = {}
            pin_starts = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for pin_index, pin_match in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin_match.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?\s*;", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"\s*;", pin_body)
                pins[pin_match.group(1)] = (direction.group(1) if direction else None,
                                            function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


# Liberty function to a Python expression over numpy words
def compile_function(function, inputs):
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    tokens = re.findall(r"[A-Za-z_]\w*|[()~&|^]|\S", expression)
    out = []
    for token in tokens:
        if re.match(r"[A-Za-z_]\w*$", token):
            if token not in inputs:
                raise ValueError(f"unknown pin {token} in '{function}'")
            out.append(f"v[{token!r}]")
        elif token in "()~&|^":
            out.append(token)
        elif token == "1":
            out.append("ONES")
        elif token == "0":
            out.append("ZEROS")
        else:
            raise ValueError(f"unparsed token {token!r} in '{function}'")
    return eval("lambda v, ONES, ZEROS: " + " ".join(out))


class Netlist:
    def __init__(self, path, library, separator):
        log(f"netlist: reading {path}")
        with open(path) as file:
            module = json.load(file)["modules"]["cell_switch"]
        self.library = library
        self.separator = separator
        self.cells = {name: cell for name, cell in module["cells"].items() if cell["type"] != "$scopeinfo"}
        self.bit_name = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            bits = net["bits"]
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            for index, bit in enumerate(bits):
                if isinstance(bit, str) or bit in self.bit_name:
                    continue
                if len(bits) == 1 and offset == 0:
                    self.bit_name[bit] = self.escape(name)
                else:
                    position = offset + (len(bits) - 1 - index if upto else index)
                    self.bit_name[bit] = f"{self.escape(name)}[{position}]"
        self.port_bit = {}
        self.output_bits = set()
        for name, port in module["ports"].items():
            if port["direction"] != "input":
                self.output_bits.update(bit for bit in port["bits"] if not isinstance(bit, str))
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.port_bit[bit] = f"{name}[{index}]" if len(port["bits"]) > 1 else name
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = self.direction(cell["type"], pin, cell)
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        log(f"netlist: {len(self.cells)} cells, {len(self.driver)} driven nets")

    # Database names escape the brackets of escaped Verilog names
    def escape(self, name):
        if self.separator != "/":
            return name
        return name.replace("[", "\\[").replace("]", "\\]")

    def direction(self, cell_type, pin, cell):
        entry = self.library.get(cell_type)
        if entry and pin in entry["pins"]:
            return entry["pins"][pin][0]
        return cell.get("port_directions", {}).get(pin, "input")

    def normal(self, name):
        return name.replace(self.separator, ".")

    def is_flop(self, name):
        entry = self.library.get(self.cells[name]["type"])
        return entry is not None and entry["sequential"]

    def flops(self):
        return {FLOP_SUFFIX.sub("", self.normal(name)): name for name in self.cells if self.is_flop(name)}


class Simulator:
    def __init__(self, netlist, words):
        self.netlist = netlist
        self.words = words
        self.memo = {}
        self.functions = {}
        self.ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.zeros = np.zeros(words, dtype=np.uint64)

    def random(self, key):
        # A third of the words is uniform, a third has each bit at 1 with probability 7/8 and a third with 1/8, so
        # that rare conditions of wide terms (a counter at all ones, say) occur too
        seed = int.from_bytes(hashlib.blake2b(key.encode(), digest_size=8).digest(), "little")
        draws = np.random.Generator(np.random.PCG64(seed)).integers(0, 2**64, (3, self.words), dtype=np.uint64,
                                                                    endpoint=False)
        third = self.words // 3
        value = draws[0].copy()
        value[third:2 * third] |= draws[1][third:2 * third] | draws[2][third:2 * third]
        value[2 * third:] &= draws[1][2 * third:] & draws[2][2 * third:]
        return value

    def function(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in self.functions:
            pins = self.netlist.library[cell_type]["pins"]
            inputs = {name for name, (direction, _) in pins.items() if direction == "input"}
            self.functions[key] = compile_function(pins[pin][1], inputs)
        return self.functions[key]

    def leaf(self, bit):
        netlist = self.netlist
        if bit in netlist.port_bit:
            return self.random("port:" + netlist.port_bit[bit])
        if bit not in netlist.driver:
            return self.random("undriven:" + netlist.bit_name.get(bit, str(bit)))
        name, pin = netlist.driver[bit]
        cell_type = netlist.cells[name]["type"]
        entry = netlist.library.get(cell_type)
        if entry is None or entry["pins"].get(pin, (None, None))[1] is None:
            return self.random(f"macro:{netlist.normal(name)}.{pin}")
        if entry["sequential"]:
            function = entry["pins"][pin][1].strip()
            state = self.random("flop:" + FLOP_SUFFIX.sub("", netlist.normal(name)))
            if function == "IQ":
                return state
            if function == "IQN":
                return ~state
            return self.random(f"sequential:{netlist.normal(name)}.{pin}")
        return None

    def value(self, bit):
        if isinstance(bit, str):
            return self.ones if bit == "1" else self.zeros
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = leaf
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            cell = self.netlist.cells[name]
            pending = [b for p, bits in cell["connections"].items()
                       if self.netlist.direction(cell["type"], p, cell) == "input"
                       for b in bits if not isinstance(b, str) and b not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            inputs = {p: self.value_ready(bits[0]) for p, bits in cell["connections"].items()
                      if self.netlist.direction(cell["type"], p, cell) == "input"}
            self.memo[top] = self.function(cell["type"], pin)(inputs, self.ones, self.zeros)
            stack.pop()
        return self.memo[bit]

    def value_ready(self, bit):
        if isinstance(bit, str):
            return self.ones if bit == "1" else self.zeros
        return self.memo[bit]


def d_bit(netlist, name):
    connections = netlist.cells[name]["connections"]
    if "D" not in connections:
        return None
    return connections["D"][0]


def cone_cells(netlist, bit, stop):
    seen = set()
    stack = [bit]
    cells = set()
    while stack:
        current = stack.pop()
        if isinstance(current, str) or current in seen or current not in netlist.driver:
            continue
        seen.add(current)
        name, _ = netlist.driver[current]
        if netlist.is_flop(name) or netlist.cells[name]["type"] not in netlist.library:
            continue
        cells.add(name)
        if stop(name):
            continue
        for pin, bits in netlist.cells[name]["connections"].items():
            if netlist.direction(netlist.cells[name]["type"], pin, netlist.cells[name]) == "input":
                stack.extend(bits)
    return cells


def cone_depths(netlist, bit):
    # Nets of a next-state cone with their depth in cells from the register, breadth first
    depth = {}
    level = [bit]
    current_depth = 0
    while level:
        following = []
        for current in level:
            if isinstance(current, str) or current in depth:
                continue
            depth[current] = current_depth
            if current not in netlist.driver:
                continue
            name, _ = netlist.driver[current]
            if netlist.is_flop(name) or netlist.cells[name]["type"] not in netlist.library:
                continue
            for pin, bits in netlist.cells[name]["connections"].items():
                if netlist.direction(netlist.cells[name]["type"], pin, netlist.cells[name]) == "input":
                    following.extend(bits)
        level = following
        current_depth += 1
    return depth


def changed_scopes(base_verilog, new_verilog):
    # Compare without attributes, which carry the source paths
    def modules(path):
        with open(path) as file:
            text = re.sub(r"\(\*.*?\*\)", "", file.read())
        return {m.group(1): m.group(0) for m in re.finditer(r"module\s+(\S+)\s*\(.*?endmodule", text, re.S)}
    base = modules(base_verilog)
    new = modules(new_verilog)
    if set(base) != set(new):
        fail(f"module lists differ: {sorted(set(base) ^ set(new))}")
    scopes = []
    for name in sorted(new):
        if base[name] != new[name]:
            scope = name.split("$cell_switch.", 1)[1] if "$cell_switch." in name else ""
            scopes.append(scope)
    return scopes


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base-synth", required=True, help="synthesized netlist of the frozen RTL (Verilog)")
    parser.add_argument("--new-synth", required=True, help="synthesized netlist of the patched RTL (Verilog)")
    parser.add_argument("--database", required=True, help="final database netlist (yosys JSON)")
    parser.add_argument("--new", required=True, help="patched netlist, flattened (yosys JSON)")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--words", type=int, default=8192)
    parser.add_argument("--min-ones", type=int, default=8)
    parser.add_argument("--invert-cell", default="", help="inverter for nets whose complement the database has")
    parser.add_argument("--max-new-loads", type=int, default=8, help="new loads that one database net may take")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    log(f"liberty: {len(library)} cells")

    # Find the modules whose synthesized text changed
    scopes = changed_scopes(args.base_synth, args.new_synth)
    if not scopes:
        fail("the two synthesized netlists are equal, so there is no change to make")
    if "" in scopes:
        fail("the top module changed; this stage patches submodules only")
    log(f"changed modules: {' '.join(scopes)}")

    database = Netlist(args.database, library, "/")
    new = Netlist(args.new, library, ".")
    database_flops = database.flops()
    new_flops = new.flops()
    # Registers that the flow removed as unloaded may stay so, unless the patch needs them
    new_only = sorted(set(new_flops) - set(database_flops))
    if new_only:
        log(f"registers of the patched netlist that the database lacks: {len(new_only)} ({', '.join(new_only[:4])} ...)")
        for flop in new_only:
            del new_flops[flop]
    if set(database_flops) - set(new_flops):
        fail(f"registers of the database that the patched RTL lacks: {sorted(set(database_flops) - set(new_flops))[:10]}")
    log(f"registers: {len(new_flops)} in both netlists")

    # Compare next states of every register whose cone reaches a changed module
    in_scope = lambda name: any(name.startswith(scope + ".") for scope in scopes)
    suspects = []
    for flop, name in sorted(new_flops.items()):
        bit = d_bit(new, name)
        if bit is None:
            continue
        if in_scope(name) or any(in_scope(cell) for cell in cone_cells(new, bit, lambda c: False)):
            suspects.append(flop)
    log(f"registers whose next state reaches a changed module: {len(suspects)}")

    database_sim = Simulator(database, args.words)
    new_sim = Simulator(new, args.words)
    changed = []
    for flop in suspects:
        old_value = database_sim.value(d_bit(database, database_flops[flop]))
        new_value = new_sim.value(d_bit(new, new_flops[flop]))
        if not np.array_equal(old_value, new_value):
            changed.append(flop)
    log(f"registers whose next state changed: {len(changed)} of {len(suspects)} compared "
        f"over {args.words * 64} random states, a third uniform and a third each biased to 1 and to 0")
    if not changed:
        fail("no register's next state changed")

    # Index the database's nets by value
    def count_ones(value):
        return int(np.bitwise_count(value).sum())
    total = args.words * 64
    by_value = {}
    for bit, value in database_sim.memo.items():
        if bit not in database.bit_name:
            continue
        ones = count_ones(value)
        if min(ones, total - ones) < args.min_ones:
            continue
        by_value.setdefault(value.tobytes(), []).append(bit)

    # Copy each changed register's cone down to nets that the database has
    added_cells = []
    added_nets = {}
    realized = {}
    reused = set()

    # Choose among equal nets by where their loads are
    # Equal nets include every copy of a buffered tree, and its root (the core reset, say) is far from the register
    # and on the critical path of other loads. Tiers: 0, the register's own old cone; 1, the old cones of the other
    # bits of the same register vector; 2, a net driven in the register's scope or loading a cell there; 3, any
    # other. Within tiers 0 and 1 the net nearest the register in the cone is taken, so that of a buffered tree the
    # copy that already serves the register wins over the root; then the net with the fewest loads. Where the
    # complement of a value ranks better, in tier 0 or 1, an inverter on it is added, shared by the registers that
    # use it.
    local_bits = {}
    sibling_bits = {}
    users = {}
    inverters = {}
    added_loads = {}

    def tier(bit):
        if bit in local_bits:
            return 0
        if bit in sibling_bits:
            return 1
        scope = prefix[0] + "/"
        if bit in database.driver and database.driver[bit][0].startswith(scope):
            return 2
        if any(load[0].startswith(scope) for load in database.loads.get(bit, [])):
            return 2
        return 3

    def preference(bit):
        rank = tier(bit)
        depth = local_bits[bit] if rank == 0 else sibling_bits[bit] if rank == 1 else 0
        return (rank, depth, len(database.loads.get(bit, [])), database.bit_name[bit])

    def reuse(name):
        reused.add(name)
        added_loads[name] = added_loads.get(name, 0) + 1
        users.setdefault(name, []).append(current[0])

    def realize(bit):
        if isinstance(bit, str):
            fail(f"a constant {bit} feeds the patch, which needs a tie cell")
        if bit in realized:
            return realized[bit]
        value = new_sim.value(bit)
        matches = by_value.get(value.tobytes())
        complements = by_value.get((~value).tobytes(), [])
        best = min(matches, key=preference) if matches else None
        best_complement = min(complements, key=preference) if complements else None
        if best_complement is not None and args.invert_cell and tier(best_complement) <= 1 and \
                (best is None or preference(best_complement) < preference(best)):
            source = database.bit_name[best_complement]
            if source not in inverters:
                reuse(source)
                net_name = f"{prefix[0]}/eco_net_{len(added_nets)}"
                added_nets[("inverted", source)] = net_name
                added_cells.append((f"{prefix[0]}/eco_cell_{len(added_cells)}", args.invert_cell, "inverter",
                                    {"A": source, "Y": net_name}))
                inverters[source] = net_name
            realized[bit] = ("new", inverters[source])
            return realized[bit]
        if best is not None:
            target = database.bit_name[best]
            realized[bit] = ("net", target)
            reuse(target)
            return realized[bit]
        # Invert an existing net where only the complement exists
        if best_complement is not None and args.invert_cell:
            source = database.bit_name[best_complement]
            reuse(source)
            net_name = f"{prefix[0]}/eco_net_{len(added_nets)}"
            added_nets[bit] = net_name
            realized[bit] = ("new", net_name)
            added_cells.append((f"{prefix[0]}/eco_cell_{len(added_cells)}", args.invert_cell, "inverter",
                                {"A": source, "Y": net_name}))
            return realized[bit]
        if bit not in new.driver:
            fail(f"net {new.bit_name.get(bit, bit)} of the patched netlist has no driver and no equal in the database")
        name, pin = new.driver[bit]
        cell = new.cells[name]
        if new.is_flop(name) or cell["type"] not in library:
            fail(f"{new.bit_name.get(bit, bit)} is driven by {name}, which the database lacks as an equal net")
        # Skip buffers, since their input carries the same value
        function = library[cell["type"]]["pins"][pin][1]
        inputs = [p for p, bits in cell["connections"].items() if new.direction(cell["type"], p, cell) == "input"]
        if len(inputs) == 1 and function is not None and function.strip("() ") == inputs[0]:
            realized[bit] = realize(cell["connections"][inputs[0]][0])
            return realized[bit]

        net_name = f"{prefix[0]}/eco_net_{len(added_nets)}"
        added_nets[bit] = net_name
        realized[bit] = ("new", net_name)
        connections = {pin: net_name}
        for cell_pin in inputs:
            connections[cell_pin] = realize(cell["connections"][cell_pin][0])[1]
        added_cells.append((f"{prefix[0]}/eco_cell_{len(added_cells)}", cell["type"], name, connections))
        return realized[bit]

    # Name new cells and nets in the scope of the register that they serve
    # Each register's cone is copied on its own, so that no new cell or reused net serves registers far apart.
    stems = {}
    for flop in database_flops:
        stems.setdefault(re.sub(r"\[\d+\]$", "", flop), []).append(flop)
    reconnect = []
    prefix = [""]
    current = [""]
    for flop in changed:
        prefix[0] = database_flops[flop].rsplit("/", 1)[0] if "/" in database_flops[flop] else "eco"
        current[0] = flop
        realized.clear()
        local_bits.clear()
        local_bits.update(cone_depths(database, d_bit(database, database_flops[flop])))
        sibling_bits.clear()
        for sibling in stems[re.sub(r"\[\d+\]$", "", flop)]:
            if sibling != flop and d_bit(database, database_flops[sibling]) is not None:
                for bit, depth in cone_depths(database, d_bit(database, database_flops[sibling])).items():
                    sibling_bits[bit] = min(depth, sibling_bits.get(bit, depth))
        target = realize(d_bit(new, new_flops[flop]))
        reconnect.append((database_flops[flop], "D", target[1]))

    # No database net may take many new loads: that is a distant or shared net, such as a reset root, whose delay
    # the new loads would change on paths that the patch does not touch
    database_bits = {name: bit for bit, name in database.bit_name.items()}
    heaviest = sorted(added_loads.items(), key=lambda item: (-item[1], item[0]))
    for name, count in heaviest[:5]:
        log(f"  reused net {name}: {count} new loads, {len(database.loads.get(database_bits[name], []))} before, "
            f"for {', '.join(sorted(users[name])[:3])} ...")
    # A net may take twice as many new loads as it had before, or up to --max-new-loads where it had fewer
    def limit(name):
        return max(args.max_new_loads, 2 * len(database.loads.get(database_bits[name], [])))
    over = [(name, count) for name, count in heaviest if count > limit(name)]
    if over:
        fail(f"{len(over)} database nets take more than twice their loads as new loads, or more than {args.max_new_loads}; "
             f"the first {over[0][0]} with {over[0][1]}")

    # Simulate the edited database: every changed register's new next state must equal the patched netlist's
    driver_of = {}
    for cell_name, cell_type, _, connections in added_cells:
        outputs = [pin for pin in connections if library[cell_type]["pins"][pin][0] == "output"]
        for pin in outputs:
            driver_of[connections[pin]] = (cell_type, pin, connections)
    edited = {}

    def edited_value(net):
        if net in edited:
            return edited[net]
        if net in driver_of:
            cell_type, pin, connections = driver_of[net]
            inputs = {p: edited_value(n) for p, n in connections.items() if library[cell_type]["pins"][p][0] == "input"}
            edited[net] = new_sim.function(cell_type, pin)(inputs, new_sim.ones, new_sim.zeros)
        else:
            edited[net] = database_sim.value(database_bits[net])
        return edited[net]

    wrong = [flop for (instance, _, net), flop in zip(reconnect, changed)
             if not np.array_equal(edited_value(net), new_sim.value(d_bit(new, new_flops[flop])))]
    if wrong:
        fail(f"{len(wrong)} registers of the edited database differ from the patched netlist: {', '.join(wrong[:4])}")
    log(f"edited database: the {len(changed)} changed registers equal the patched netlist over {args.words * 64} "
        f"random states")

    # Remove the gates that no longer drive anything
    moved_loads = {(database_flops[flop], "D") for flop in changed}
    removed = set()

    def live(bit):
        if bit in database.output_bits or database.bit_name.get(bit) in reused:
            return True
        return any(load not in moved_loads and load[0] not in removed for load in database.loads.get(bit, []))

    candidates = [d_bit(database, database_flops[flop]) for flop in changed]
    while candidates:
        bit = candidates.pop()
        if isinstance(bit, str) or bit not in database.driver or live(bit):
            continue
        name, _ = database.driver[bit]
        cell = database.cells[name]
        if name in removed or database.is_flop(name) or cell["type"] not in library:
            continue
        pins = cell["connections"]
        if any(live(bits[0]) for p, bits in pins.items() if database.direction(cell["type"], p, cell) == "output"):
            continue
        removed.add(name)
        candidates.extend(bits[0] for p, bits in pins.items() if database.direction(cell["type"], p, cell) == "input")

    # Write the edits
    with open(args.edits, "w") as file:
        file.write("# Generated by eco/netlist_patch.py from the synthesized netlists of the frozen and patched RTL\n")
        for flop in changed:
            file.write(f"register\t{database.escape(database_flops[flop])}\n")
        for name, cell_type, source, connections in added_cells:
            file.write(f"cell\t{name}\t{cell_type}\t{source}\n")
        for bit, net in added_nets.items():
            file.write(f"net\t{net}\n")
        for name, cell_type, source, connections in added_cells:
            for pin, net in sorted(connections.items()):
                file.write(f"connect\t{name}\t{pin}\t{net}\n")
        for instance, pin, net in reconnect:
            file.write(f"reconnect\t{database.escape(instance)}\t{pin}\t{net}\n")
        for name in sorted(removed):
            file.write(f"remove\t{database.escape(name)}\t{database.cells[name]['type']}\n")

    log(f"patch: {len(changed)} registers, {len(added_cells)} cells added, {len(removed)} cells removed, "
        f"{len(added_nets)} nets added, {len(reused)} database nets reused")
    types = {}
    for _, cell_type, _, _ in added_cells:
        types[cell_type] = types.get(cell_type, 0) + 1
    for cell_type, count in sorted(types.items()):
        log(f"  added {count:4d} {cell_type}")
    types = {}
    for name in removed:
        cell_type = database.cells[name]["type"]
        types[cell_type] = types.get(cell_type, 0) + 1
    for cell_type, count in sorted(types.items()):
        log(f"  removed {count:4d} {cell_type}")


if __name__ == "__main__":
    main()
