#!/usr/bin/env python3
"""Nets of the patched netlist that release 1.2's database already carries, for the holdoff ECO.

Both netlists, as eco/holdoff_dump.tcl writes them, are simulated in function mode (scan_en and
scan_mode low) on the same random patterns: every register output, macro output and input port
takes the same random word in both, by its register, macro or port name, since those names match
between the two netlists while gate and net names do not. Each combinational net then has a
signature, one bit a pattern. A net of the patched netlist whose signature equals that of a net of
the database is a candidate cut: eco/holdoff_cones.tcl ends a copied cone there and connects the
database's net in its place, so that only the logic that the change needs is copied.

Signatures are evidence, not proof. The patterns come in groups whose bits are set with
probabilities from 1/64 to 63/64, so that equality tests on registers of many bits, which uniform
patterns almost never meet, are met in the sparse and dense groups, and a net whose signature holds
fewer than MIN_EACH ones or zeros is never matched, so that a rare or constant function is copied
rather than guessed. Sign-off's equivalence check proves the patched database register by
register against the patched netlist.

Usage: holdoff_match.py LIBERTY BASE_DUMP PATCHED_DUMP NEAR OUT [BAD]
NEAR is a regular expression for the names of the database's changed registers.
With BAD set to 'bad', one matched cut is replaced by a net of a different signature, so that the
cut check below is seen to fail.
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
MIN_EACH = 8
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
    candidates = {}
    for net, word in base_value.items():
        kind, inst, master = base_driver.get(net, ("", "", ""))
        if kind != "gate" or CLOCK.match(master) or DELAY.match(master):
            continue
        ones = bin(word).count("1")
        if ones < MIN_EACH or WIDTH - ones < MIN_EACH:
            continue
        x, y = place[inst]
        rank = (base[2].get(net, False), abs(x - near_x) + abs(y - near_y), net)
        if word not in candidates or rank < candidates[word][0]:
            candidates[word] = (rank, net)

    cuts = {}
    for net, word in patched_value.items():
        kind = patched_driver.get(net, ("",))[0]
        if kind != "gate":
            continue
        if word in candidates:
            cuts[net] = candidates[word][1]
    if bad:
        # Seen to fail once: the first cut is pointed at a net of another signature.
        first = sorted(cuts)[0]
        other = next(name for word, (_, name) in sorted(candidates.items(), key=lambda item: item[1][1])
                     if word != patched_value[first])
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
    print(f"holdoff_match: {len(candidates)} database signatures, {len(cuts)} of the patched netlist's "
          f"{sum(1 for d in patched_driver.values() if d[0] == 'gate')} gate nets matched")


if __name__ == "__main__":
    main()
