#!/usr/bin/env python3
# ECO 1 cone check

import argparse
import glob
import gzip
import random
import re
import sys

OUTPUT_PINS = ("Y", "QN", "Q")
SEQUENTIAL = ("SDF", "DFF", "fakeram", "ICG")
COUNTERS = {"update_count": "update", "skip_count": "update", "replay_count": "replay",
            "replay_drop_count": "replay", "overtaken_count": "event", "decision_drop_count": "event"}
COUNTER_ADDRESS = {"update": 0x0E, "replay": 0x0F, "event": 0x10}

# Nets of release 1.4 that the rule below names
CORE_RESET_N = "_000475_"
ACCESS_N = "_015173_"
WRITE_N = "_015174_"
WDATA0_N = "_000489_"
WDATA4_N = "_000493_"
EVENT_N = {"update_count": "_015180_", "skip_count": "_015181_", "replay_count": "_015185_",
           "replay_drop_count": "_015186_", "overtaken_count": "_015182_"}
DROP_N = ("_015183_", "_015184_")
CLEAR_TREE = {"_051968_": 0, "_051969_": 1, "net16366": 1, "net24334": 1, "net12761": 1, "net12763": 1,
              "net24326": 1, "net12762": 0}


def fail(message):
    print("cone check: " + message)
    sys.exit(2)


# Read cell functions from the Liberty views
def read_functions(lib_dir):
    functions = {}
    files = glob.glob(lib_dir + "/asap7sc7p5t_*_RVT_TT*")
    if not files:
        fail("no Liberty views in " + lib_dir)
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {match.group(1): match.group(2) for match in
                    re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body, re.S)}
            if pins:
                functions[re.sub(r"_ASAP7_75t_\w+$", "", cell.group(1))] = pins
    return functions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for cell in re.finditer(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3))}
        cells[cell.group(2).strip()] = (cell.group(1), pins)
    if not cells:
        fail("no cells read from " + path)
    return cells


def netlist_name(name):
    name = name.replace("\\", "")
    return "\\" + name if re.search(r"[^\w]", name) else name


# Apply the patch's use and connect lines
def apply_patch(cells, path):
    patched = {name: (master, dict(pins)) for name, (master, pins) in cells.items()}
    aliases = {}
    touched = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words or words[0] == "net":
                continue
            if words[0] == "use":
                aliases[words[3] if len(words) == 4 else words[1]] = words[1]
            elif words[0] in ("connect", "disconnect"):
                instance, pin = words[1].rsplit("/", 1)
                instance = netlist_name(aliases.get(instance, instance))
                if instance not in patched:
                    fail("line %d: no instance %s" % (number, instance))
                touched.add(patched[instance][1].get(pin, ""))
                if words[0] == "connect":
                    patched[instance][1][pin] = words[2]
                    touched.add(words[2])
                else:
                    del patched[instance][1][pin]
            else:
                fail("line %d: unknown command %s" % (number, words[0]))
    if "mode" not in aliases:
        fail("the patch names no spare as mode, the read-to-clear bit")
    return patched, netlist_name(aliases["mode"]), touched - {""}


class Evaluator:
    def __init__(self, cells, functions, mask):
        self.cells = cells
        self.functions = functions
        self.mask = mask
        self.driver = {}
        self.loads = {}
        self.compiled = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        return re.sub(r"_ASAP7_75t_\w+$", "", self.cells[name][0])

    def function(self, expression):
        if expression not in self.compiled:
            python = expression.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)))
            self.compiled[expression] = (eval("lambda M, " + ", ".join(names) + ": (" + python + ") & M"), names)
        return self.compiled[expression]

    def leaves(self, nets):
        seen = set()
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                found.add(net)
                continue
            name, _ = self.driver[net]
            kind = self.kind(name)
            if kind.startswith(SEQUENTIAL):
                found.add(net)
            elif not kind.startswith("TIE"):
                stack.extend(net for pin, net in self.cells[name][1].items() if pin not in OUTPUT_PINS)
        return found

    def value(self, net, leaves, memo):
        if net in memo:
            return memo[net]
        if net in leaves:
            return leaves[net]
        if net not in self.driver:
            fail("net %s has no driver and no value" % net)
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind.startswith("TIELO"):
            result = 0
        elif kind.startswith("TIEHI"):
            result = self.mask
        else:
            if kind not in self.functions or pin not in self.functions[kind]:
                fail("no function for %s/%s" % (kind, pin))
            compiled, names = self.function(self.functions[kind][pin])
            result = compiled(self.mask, *[self.value(self.cells[name][1][input_pin], leaves, memo)
                                           for input_pin in names])
        memo[net] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--samples", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    samples = args.samples
    mask = (1 << samples) - 1
    functions = read_functions(args.lib_dir)
    print("cone check: reading %s" % args.netlist)
    base_cells = read_netlist(args.netlist)
    cells, mode, touched = apply_patch(base_cells, args.patch)
    base = Evaluator(base_cells, functions, mask)
    patched = Evaluator(cells, functions, mask)

    def register(prefix):
        found = [name for name in base_cells if name.startswith("\\" + prefix + "$")]
        if len(found) != 1:
            fail("register %s found %d times" % (prefix, len(found)))
        return found[0]

    # Registers to compare: the register file, the register port, and every register behind a touched net
    compared = {name for name in cells if name.startswith(("\\u_regs.", "\\u_cfg_port."))
                and patched.kind(name).startswith(("SDF", "DFF"))}
    front = set(touched)
    seen = set()
    for depth in range(16):
        following = set()
        for net in front:
            for name, pin in patched.loads.get(net, []) + base.loads.get(net, []):
                if name in seen:
                    continue
                seen.add(name)
                if patched.kind(name).startswith(SEQUENTIAL):
                    if pin == "D" and not name.startswith("spare_"):
                        compared.add(name)
                    continue
                following.update(net for pin, net in cells[name][1].items() if pin in OUTPUT_PINS)
        front = following
    compared = sorted(compared) + [mode]
    leaves = set()
    for name in compared:
        leaves |= patched.leaves([cells[name][1]["D"]])
        if name in base_cells:
            leaves |= base.leaves([base_cells[name][1]["D"]])
    print("cone check: %d registers compared, %d inputs and register outputs, %d samples" %
          (len(compared), len(leaves), samples))

    # Random state, biased to the addresses that matter, saturated counters and the core reset
    random.seed(args.seed)
    address_n = [base_cells[register("u_cfg_port.reg_addr[%d]" % bit)][1]["QN"] for bit in range(8)]
    counter_n = {counter: [base_cells[register("u_regs.%s[%d]" % (counter, bit))][1]["QN"] for bit in range(16)]
                 for counter in COUNTERS}
    shaped = set(address_n) | {net for nets in counter_n.values() for net in nets} | {CORE_RESET_N}
    values = {net: 0 for net in leaves}
    addresses = []
    for sample in range(samples):
        address = random.choice([0x00, 0x01, 0x0E, 0x0F, 0x10, 0x11]) if random.random() < 0.85 else random.randrange(256)
        addresses.append(address)
        bits = {net: not (address >> bit) & 1 for bit, net in enumerate(address_n)}
        for counter, nets in counter_n.items():
            draw = random.random()
            count = 0xFFFF if draw < 0.2 else 0xFFFE if draw < 0.3 else 0 if draw < 0.4 else random.getrandbits(16)
            bits.update({net: not (count >> bit) & 1 for bit, net in enumerate(nets)})
        bits[CORE_RESET_N] = random.random() >= 0.15
        for net, bit in bits.items():
            if bit and net in values:
                values[net] |= 1 << sample
    for net in leaves - shaped:
        values[net] = random.getrandbits(samples)
    for net in [ACCESS_N, WRITE_N, WDATA0_N, WDATA4_N, CORE_RESET_N] + list(EVENT_N.values()) + list(DROP_N):
        if net not in values:
            fail("net %s is not an input of the compared registers" % net)

    def high(net):
        return mask & ~values[net]

    def address_is(address):
        result = mask
        for bit, net in enumerate(address_n):
            result &= high(net) if (address >> bit) & 1 else values[net]
        return result

    reset = high(CORE_RESET_N)
    access = high(ACCESS_N)
    write = high(WRITE_N)
    read_clear = high(cells[mode][1]["QN"])
    clear_all = access & write & high(WDATA0_N) & address_is(0x11)
    counter_read = access & ~write & read_clear & mask
    clear = {register_name: clear_all | (counter_read & address_is(address))
             for register_name, address in COUNTER_ADDRESS.items()}
    counting = dict(values)
    counting.update({net: mask if level else 0 for net, level in CLEAR_TREE.items()})

    # Next state by the rule of the change, from the released netlist's next state
    memo_base = {}
    memo_counting = {}
    memo_patched = {}
    failures = 0
    for name in compared:
        got = patched.value(cells[name][1]["D"], values, memo_patched)
        plain = name.lstrip("\\")
        counter = re.match(r"u_regs\.(\w+)\[(\d+)\]\$", plain)
        if name == mode:
            select = address_is(0x01)
            expected = ~reset & ((select & high(WDATA4_N)) | (~select & read_clear)) & mask
        elif counter and counter.group(1) in COUNTERS:
            counter_name, bit = counter.group(1), int(counter.group(2))
            without_clear = base.value(base_cells[name][1]["D"], counting, memo_counting)
            if counter_name == "decision_drop_count":
                first, second = high(DROP_N[0]), high(DROP_N[1])
                events = first ^ second if bit == 0 else first & second if bit == 1 else 0
            else:
                events = high(EVENT_N[counter_name]) if bit == 0 else 0
            cleared = clear[COUNTERS[counter_name]]
            expected = ~reset & ((cleared & events) | (~cleared & without_clear)) & mask
        else:
            expected = base.value(base_cells[name][1]["D"], values, memo_base)
            if plain.startswith("u_cfg_port.core_rdata[4]$"):
                expected |= access & ~write & address_is(0x01) & read_clear & mask
            elif plain.startswith("u_cfg_port.core_rdata[8]$"):
                expected |= access & ~write & address_is(0x00) & mask
        if got != expected:
            failures += 1
            first_bad = ((got ^ expected) & -(got ^ expected)).bit_length() - 1
            print("cone check: %s differs, first at sample %d (address 0x%02x)" % (plain, first_bad, addresses[first_bad]))
    if failures:
        print("cone check: FAIL, %d registers differ from the rule" % failures)
        sys.exit(1)
    print("cone check: PASS, %d registers follow the rule on %d samples" % (len(compared), samples))


if __name__ == "__main__":
    main()
