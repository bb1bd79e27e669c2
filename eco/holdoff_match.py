#!/usr/bin/env python3
"""Nets of the patched netlist that release 1.2's database already carries, for the holdoff ECO.

Both netlists, as eco/holdoff_dump.tcl writes them, get a structural identity for every net: a
gate's identity is its function's truth table and its inputs' identities, up to buffers, inverter
pairs, drive strength and swaps of pins that the truth table shows to be interchangeable, and it
ends at register outputs, macro outputs and input ports, named alike in both netlists (register
names match, gate and net names do not). Equal identities are the same gates on the same sources,
so the same function. A net of the patched netlist whose identity a database net shares is a cut:
eco/holdoff_cones.tcl ends a copied cone there and connects the database's net in its place, so that
only the logic that the change needs is copied.

Both netlists are also simulated in function mode (scan_en and scan_mode low) on the same 4,608
random patterns, every source taking the same random word by its name, and every cut must join
two nets of one signature (the cut check). Signatures alone are no proof: in trial R35, cuts made on
equal signatures left six registers whose next state differed from the patched netlist (sign-off
``equiv``), where the difference needs an address decode and further conditions that no pattern
met. Nets with a signature twin but no structural twin are therefore copied, and counted.

Usage: holdoff_match.py LIBERTY BASE_DUMP PATCHED_DUMP NEAR OUT [BAD]
NEAR is a regular expression for the names of the database's changed registers.
With BAD set to 'bad', one cut is pointed at a net of a different signature, so that the cut
check is seen to fail.
"""
import random
import re
import sys

# Pattern groups: (operation, words, patterns). A bit is the AND or the OR of that many uniform random
# bits, so it is set with probability 1/2, 1/4, 3/4, 1/16, 15/16, 1/64 or 63/64.
WIDTH_GROUPS = [("and", 1, 1024), ("and", 2, 512), ("or", 2, 512), ("and", 4, 512), ("or", 4, 512),
                ("and", 6, 512), ("or", 6, 512), ("and", 1, 512)]
WIDTH = sum(count for _, _, count in WIDTH_GROUPS)
MASK = (1 << WIDTH) - 1
SEED = 20261226
HELD_LOW = ("scan_en", "scan_mode")


def read_liberty(path):
    """Combinational output functions of the library's cells; sequential cells map to None."""
    functions = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = 0
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if match:
                cell = match.group(1)
                cell_depth = depth
                functions[cell] = {}
            elif cell is not None:
                if re.match(r'(ff|latch|statetable|clock_gating_integrated_cell)\b', stripped):
                    functions[cell] = None
                match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                if match:
                    pin = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match and pin is not None and functions[cell] is not None:
                    functions[cell][pin] = match.group(1)
            depth += stripped.count("{") - stripped.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
                pin = None
    return functions


def compile_function(text, pins):
    """A Liberty function as a Python expression over the pins' words."""
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b1'b1\b", "MASK", expression)
    expression = re.sub(r"\b1'b0\b", "0", expression)
    if expression.strip() == "1":
        expression = "MASK"
    names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"MASK"}
    for name in names:
        if name not in pins:
            raise ValueError(f"function {text!r} names {name}, which is not a pin")
    # Liberty's AND by juxtaposition does not occur in this library; an unknown form fails here.
    compiled = compile(expression, text, "eval")
    return compiled


def read_dump(path):
    ports = []
    insts = []
    nets = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports.append((fields[1], fields[2], fields[3]))
            elif fields[0] == "inst":
                insts.append([fields[1], fields[2], fields[3] == "1", [], (int(fields[4]), int(fields[5]))])
            elif fields[0] == "pin":
                insts[-1][3].append((fields[1], fields[2], fields[3]))
            elif fields[0] == "net":
                nets[fields[1]] = fields[2] == "1"
            else:
                raise ValueError(f"{path}: unparsed line {line!r}")
    return ports, insts, nets


def source_word(key, cache):
    """The random word of one source, the same in both netlists."""
    if key not in cache:
        rng = random.Random(f"{SEED}:{key}")
        word = 0
        shift = 0
        for operation, words, count in WIDTH_GROUPS:
            bits = rng.getrandbits(count)
            for _ in range(words - 1):
                if operation == "and":
                    bits &= rng.getrandbits(count)
                else:
                    bits |= rng.getrandbits(count)
            word |= bits << shift
            shift += count
        cache[key] = word
    return cache[key]


def simulate(dump, functions, cache):
    """Signature of every net, and for each net its driver (instance, master, pin)."""
    ports, insts, _ = dump
    value = {}
    driver = {}
    for name, direction, net in ports:
        if direction == "INPUT" and net:
            value[net] = 0 if name in HELD_LOW else source_word(f"port:{name}", cache)
            driver[net] = ("port", name, "")
    combinational = []
    for name, master, _, pins, _ in insts:
        outputs = [(pin, net) for pin, direction, net in pins if direction == "O"]
        if not outputs:
            continue
        table = functions.get(master)
        if table is None:
            # Registers, latches, clock gates and macros: every output is a source. A flop's Q_N is
            # the complement of its Q, so that a flop with Q alone in one netlist matches.
            for pin, net in outputs:
                if pin == "Q_N":
                    value[net] = ~source_word(f"reg:{name}", cache) & MASK
                elif pin == "Q":
                    value[net] = source_word(f"reg:{name}", cache)
                else:
                    value[net] = source_word(f"out:{name}/{pin}", cache)
                driver[net] = ("source", name, pin)
            continue
        for pin, net in outputs:
            driver[net] = ("gate", name, master)
        combinational.append((name, master, pins))
    # Evaluate in dependency order; nets on a loop keep no value and are never matched.
    waiting = {}
    ready = []
    pending = {}
    for index, (name, master, pins) in enumerate(combinational):
        inputs = {net for _, direction, net in pins if direction == "I" and net not in value}
        pending[index] = len(inputs)
        for net in inputs:
            waiting.setdefault(net, []).append(index)
        if not inputs:
            ready.append(index)
    compiled = {}
    evaluated = 0
    while ready:
        index = ready.pop()
        name, master, pins = combinational[index]
        words = {pin: value.get(net, 0) for pin, direction, net in pins if direction == "I"}
        words["MASK"] = MASK
        for pin, direction, net in pins:
            if direction != "O":
                continue
            key = (master, pin)
            if key not in compiled:
                text = functions[master].get(pin)
                if text is None:
                    raise ValueError(f"{master} has no function on {pin}")
                compiled[key] = compile_function(text, set(words))
            value[net] = eval(compiled[key], {}, words) & MASK
            for other in waiting.pop(net, []):
                pending[other] -= 1
                if pending[other] == 0:
                    ready.append(other)
        evaluated += 1
    return value, driver, evaluated, len(combinational)


def truth_table(text, pins):
    """The function's truth table over its input pins, as an integer."""
    table = 0
    expression = compile_function(text, set(pins))
    for row in range(1 << len(pins)):
        words = {pin: (MASK if row >> index & 1 else 0) for index, pin in enumerate(pins)}
        words["MASK"] = MASK
        if eval(expression, {}, words) & 1:
            table |= 1 << row
    return table


def symmetric_groups(text, pins):
    """Input pins in groups whose members may be swapped without changing the function, found by
    swapping each pair in the truth table."""
    table = truth_table(text, pins)
    groups = []
    for pin in pins:
        for group in groups:
            swapped = list(pins)
            a, b = swapped.index(group[0]), swapped.index(pin)
            swapped[a], swapped[b] = swapped[b], swapped[a]
            if truth_table(text, swapped) == table:
                group.append(pin)
                break
        else:
            groups.append([pin])
    return table, groups


def structures(dump, functions, interned, shapes):
    """A structural identity for every net: equal identities in the two netlists mean the same
    gates, up to buffers, inverter pairs, drive strength and swaps of interchangeable pins, on the
    same registers, macro outputs and ports, and so the same function. Nets on a loop get an
    identity of their own."""
    ports, insts, _ = dump
    driver = {}
    for name, direction, net in ports:
        if direction == "INPUT" and net:
            driver[net] = ("port", name)
    for name, master, _, pins, _ in insts:
        table = functions.get(master)
        for pin, direction, net in pins:
            if direction != "O":
                continue
            if table is None:
                driver[net] = ("source", name, pin)
            else:
                driver[net] = ("gate", name, master, pin, pins)

    def intern(key):
        if key not in interned:
            interned[key] = len(interned)
        return interned[key]

    def negate(child):
        # An inverter of an inverter is its input.
        key = ("negation of", child)
        if key in interned:
            return interned[key]
        inverse = intern(("not", child))
        interned[key] = inverse
        interned[("negation of", inverse)] = child
        return inverse

    identity = {}
    for start in list(driver):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in identity:
                stack.pop()
                continue
            entry = driver.get(net)
            if entry is None:
                identity[net] = intern(("undriven", id(dump), net))
                stack.pop()
                continue
            if entry[0] == "port":
                identity[net] = intern(("port", entry[1]))
                stack.pop()
                continue
            if entry[0] == "source":
                _, name, pin = entry
                if pin == "Q_N":
                    identity[net] = negate(intern(("reg", name)))
                elif pin == "Q":
                    identity[net] = intern(("reg", name))
                else:
                    identity[net] = intern(("out", name, pin))
                stack.pop()
                continue
            _, name, master, out_pin, pins = entry
            inputs = {pin: input_net for pin, direction, input_net in pins if direction == "I"}
            waiting = [n for n in inputs.values() if n not in identity]
            if waiting:
                if any(n in stack for n in waiting):
                    identity[net] = intern(("loop", id(dump), net))
                    stack.pop()
                else:
                    stack.extend(waiting)
                continue
            stack.pop()
            text = functions[master][out_pin]
            names = sorted(inputs)
            shape_key = (text, tuple(names))
            if shape_key not in shapes:
                shapes[shape_key] = symmetric_groups(text, names) if names else (int(text.strip() == "1"), [])
            table, groups = shapes[shape_key]
            if not names:
                identity[net] = intern(("const", table))
                continue
            children = tuple(tuple(sorted(identity[inputs[pin]] for pin in group)) for group in groups)
            if len(names) == 1 and table == 0b10:
                identity[net] = identity[inputs[names[0]]]
                continue
            if len(names) == 1 and table == 0b01:
                identity[net] = negate(identity[inputs[names[0]]])
                continue
            identity[net] = intern(("gate", len(names), table, children))
    return identity


DELAY = re.compile(r"^sky130_fd_sc_hd__(dlygate|dlymetal|clkdlybuf)")
CLOCK = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|dlclkp|sdlclkp)")


def main():
    liberty, base_path, patched_path, near_pattern, out_path = sys.argv[1:6]
    bad = len(sys.argv) > 6 and sys.argv[6] == "bad"
    functions = read_liberty(liberty)
    cache = {}
    base = read_dump(base_path)
    patched = read_dump(patched_path)
    base_value, base_driver, base_done, base_total = simulate(base, functions, cache)
    patched_value, patched_driver, patched_done, patched_total = simulate(patched, functions, cache)
    print(f"holdoff_match: {WIDTH} patterns; database {base_done} of {base_total} gates evaluated, "
          f"patched netlist {patched_done} of {patched_total}")

    # Candidates in the database: gate-driven nets, not of the clock tree nor driven by a delay cell
    # (a hold buffer). The preferred net for a signature is not dont_touch, then the one whose
    # driver lies nearest to the changed registers (NEAR, a pattern of their names), since the
    # copied logic is placed beside them, then the first by name. A copy of one net in another part
    # of the die, or a branch of its buffer tree there, would stretch the patch across the die.
    place = {name: location for name, _, _, _, location in base[1]}
    near = [place[name] for name, _, _, _, _ in base[1] if re.match(near_pattern, name)]
    if not near:
        raise SystemExit(f"holdoff_match: no database cell matches {near_pattern}")
    near_x = sum(x for x, _ in near) / len(near)
    near_y = sum(y for _, y in near) / len(near)
    print(f"holdoff_match: {len(near)} changed registers around ({near_x / 1000:.1f}, {near_y / 1000:.1f}) um")
    fanout = {}
    for _, _, _, pins, _ in base[1]:
        for pin, direction, net in pins:
            if direction == "I":
                fanout[net] = fanout.get(net, 0) + 1
    signature_twins = set(base_value.values())
    interned = {}
    shapes = {}
    base_identity = structures(base, functions, interned, shapes)
    patched_identity = structures(patched, functions, interned, shapes)
    candidates = {}
    for net, identity in base_identity.items():
        kind, inst, master = base_driver.get(net, ("", "", ""))
        if kind != "gate" or CLOCK.match(master) or DELAY.match(master):
            continue
        x, y = place[inst]
        rank = (base[2].get(net, False), abs(x - near_x) + abs(y - near_y), net)
        if identity not in candidates or rank < candidates[identity][0]:
            candidates[identity] = (rank, net)

    # A cut needs the same structure (a proof of the same function) and the same signature; a
    # structure without the signature would be an error of this script.
    cuts = {}
    same_signature = 0
    for net, identity in patched_identity.items():
        if patched_driver.get(net, ("",))[0] != "gate":
            continue
        word = patched_value.get(net)
        if identity in candidates:
            target = candidates[identity][1]
            if base_value.get(target) != word:
                raise SystemExit(f"holdoff_match: {net} and {target} have one structure but two signatures")
            cuts[net] = target
    signature_only = sum(1 for net, word in patched_value.items()
                         if patched_driver.get(net, ("",))[0] == "gate" and net not in cuts
                         and word in signature_twins)
    print(f"holdoff_match: {len(cuts)} nets of the patched netlist have a database twin of the same "
          f"structure; {signature_only} more have one of the same signature alone, and are not cut")
    if bad:
        # Seen to fail once: the first cut is pointed at a net of another signature.
        first = sorted(cuts)[0]
        other = next(name for _, (_, name) in sorted(candidates.items(), key=lambda item: item[1][1])
                     if base_value.get(name) != patched_value[first])
        cuts[first] = other

    # CUT CHECK: every cut joins two nets of one signature.
    wrong = [net for net, target in cuts.items() if patched_value[net] != base_value.get(target)]
    if wrong:
        for net in wrong[:10]:
            print(f"holdoff_match: cut {net} -> {cuts[net]} joins nets of different signatures")
        raise SystemExit(f"holdoff_match: {len(wrong)} cuts join nets of different signatures")
    with open(out_path, "w") as handle:
        handle.write(f"# Written by eco/holdoff_match.py: nets of the patched netlist and the database's net\n"
                     f"# of the same signature over {WIDTH} patterns (patched net, database net, tab apart).\n")
        for net in sorted(cuts):
            handle.write(f"{net}\t{cuts[net]}\n")
    print(f"holdoff_match: {len(candidates)} database structures, {len(cuts)} of the patched netlist's "
          f"{sum(1 for d in patched_driver.values() if d[0] == 'gate')} gate nets matched")


if __name__ == "__main__":
    main()
