# ============================================================================
# scan_flush.py  --  scan chain lengths traced through a netlist
# ============================================================================
"""Usage: scan_flush.py [USED OPTIONS] TOP OUT NETLIST [BLOCK NETLIST ...]
       scan_flush.py --break link|enable TOP BROKEN NETLIST [BLOCK NETLIST ...]
       scan_flush.py --break unstitch --used FILE TOP BROKEN NETLIST [BLOCK NETLIST ...]

USED OPTIONS, for a metal-only revision that wires spare flops into chains:
  --used FILE          the used-spare list (scripts/used_spares.py): its spare
                       flops are ordinary flops, each on exactly one chain;
                       the other spare flops stay on no chain
  --new-chains LIST    chains (comma-separated) that may hold used spare flops
  --fixed CHAIN=LENGTH a chain whose length must stay as it is, once each
Without them the trace is release 1.4's.
"""

import re
import sys

import used_spares

# ------------------------------------------------------------- netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> direction
        self.widths = {}       # net or port name -> (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bit, ...]})
        self.assigns = []      # (lhs bit, rhs bit)


def parse_range(items, index):
    """Read [msb:lsb] at items[index]; return ((msb, lsb), next index)."""
    if index < len(items) and items[index] == "[":
        msb = int(items[index + 1])
        lsb = int(items[index + 3])
        return (msb, lsb), index + 5
    return None, index


def expand(module, items):
    """Bits of a connection expression, most significant first."""
    bits = []
    index = 0
    while index < len(items):
        item = items[index]
        if item in ("{", "}", ","):
            index += 1
            continue
        if "'" in item:
            bits.extend(["const"] * int(item.split("'")[0]))
            index += 1
            continue
        if index + 1 < len(items) and items[index + 1] == "[":
            if index + 3 < len(items) and items[index + 3] == ":":
                msb, lsb = int(items[index + 2]), int(items[index + 4])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{item}[{bit}]" for bit in range(msb, lsb + step, step))
                index += 6
            else:
                bits.append(f"{item}[{items[index + 2]}]")
                index += 4
            continue
        width = module.widths.get(item)
        if width:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            bits.extend(f"{item}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            bits.append(item)
        index += 1
    return bits


def parse(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in statements(tokens_of(path)):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire"):
                width, index = parse_range(statement, 1)
                for name in statement[index:]:
                    if name == ",":
                        continue
                    if width:
                        module.widths[name] = width
                    if head != "wire":
                        module.ports[name] = head
            elif head == "assign":
                split = statement.index("=")
                left = expand(module, statement[1:split])
                right = expand(module, statement[split + 1:])
                module.assigns.extend(zip(left, right))
            else:
                module.instances.append(parse_instance(module, statement))
    return modules


def parse_instance(module, statement):
    cell, name = statement[0], statement[1]
    pins = {}
    index = 3
    while index < len(statement):
        if statement[index] == ".":
            pin = statement[index + 1]
            depth = 0
            start = index + 3
            end = start
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = expand(module, statement[start:end])
            index = end + 1
        else:
            index += 1
    return cell, name, pins


# ------------------------------------------------------------- cells
# Cells that a chain may pass through, with their input and output pins.
# An inverter flips the data, which the flush then expects.
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbp\w*$")


def port_bits(module, name):
    width = module.widths.get(name)
    if not width:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# A block's chain counts as one step of the top's chain, with its length.
# Any fork, loop or break in a chain is an error.
class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.module = modules[top]
        self.blocks = {}
        self.loads = {}
        for cell, name, pins in self.module.instances:
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((cell, name, pin, position, pins))
        for left, right in self.module.assigns:
            self.loads.setdefault(right, []).append(("assign", left, "", 0, {}))

    def block_chains(self, cell):
        """Chains of a hardened block, by the bit position of its scan_in pin."""
        if cell not in self.blocks:
            inner = Tracer(self.modules, cell)
            self.blocks[cell] = {}
            inputs = port_bits(inner.module, "scan_in")
            outputs = port_bits(inner.module, "scan_out")
            for position, bit in enumerate(inputs):
                chain = int(re.search(r"\[(\d+)\]", bit).group(1))
                length, inverted, _ = inner.trace(bit, f"scan_out[{chain}]")
                self.blocks[cell][position] = (length, inverted, outputs.index(f"scan_out[{chain}]"))
        return self.blocks[cell]

    def next_stops(self, net, inverted, seen):
        """Chain elements reached from net through buffers and inverters."""
        stops = []
        if net in seen:
            return stops
        seen.add(net)
        for cell, name, pin, position, pins in self.loads.get(net, []):
            if cell == "assign":
                stops += self.next_stops(name, inverted, seen)
            elif SCAN_FLOP.match(cell) and pin == "SCD":
                stops.append(("flop", name, pins["Q"][0], 1, inverted))
            elif BUFFER.match(cell) and pin == "A":
                stops += self.next_stops(pins["X"][0], inverted, seen)
            elif INVERTER.match(cell) and pin == "A":
                stops += self.next_stops(pins["Y"][0], not inverted, seen)
            elif cell in self.modules and pin == "scan_in":
                length, block_inverted, out_position = self.block_chains(cell)[position]
                stops.append(("block", f"{name}/scan_in:{position}", pins["scan_out"][out_position], length,
                              inverted != block_inverted))
        return stops

    def trace(self, start, end):
        """Length, inversion and members of the chain from port start to end."""
        net = start
        length = 0
        inverted = False
        members = []
        while True:
            stops = self.next_stops(net, inverted, set())
            ends = net == end or end in self.reached(net)
            if ends and not stops:
                return length, self.end_inversion(net, end, inverted), members
            if len(stops) != 1 or ends:
                names = [stop[1] for stop in stops] + ([end] if ends else [])
                raise SystemExit(f"{self.module.name}: chain {start} forks or breaks after "
                                 f"{length} flops at net {net}: {names or 'no load'}")
            _, name, net, count, inverted = stops[0]
            if name in members:
                raise SystemExit(f"{self.module.name}: chain {start} loops at {name}")
            members.append(name)
            length += count

    def chain_ends(self, used=frozenset()):
        """Every element that a chain must hold: scan flops and blocks' chains."""
        ends = set()
        self.spares = 0
        self.spare_flops = set()
        for cell, name, pins in self.module.instances:
            # spare flops (spare_*, architecture, Release 1.4) stand on no
            # chain: their scan input and enable are tied low until a
            # metal-only change takes them; one that the used list names
            # is an ordinary flop (architecture, Release 1.5)
            if (SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell)) and name.startswith("spare_") and name not in used:
                self.spares += 1
                self.spare_flops.add(name)
                continue
            if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
                ends.add(name)
            elif cell in self.modules:
                ends.update(f"{name}/scan_in:{position}" for position in self.block_chains(cell))
        return ends

    def reached(self, net, seen=None):
        """Nets reached from net through buffers, inverters and assigns."""
        seen = set() if seen is None else seen
        if net in seen:
            return seen
        seen.add(net)
        for cell, name, pin, position, pins in self.loads.get(net, []):
            if cell == "assign":
                self.reached(name, seen)
            elif BUFFER.match(cell) and pin == "A":
                self.reached(pins["X"][0], seen)
            elif INVERTER.match(cell) and pin == "A":
                self.reached(pins["Y"][0], seen)
        return seen

    def end_inversion(self, net, end, inverted):
        """Inversion from the last element to the output port."""
        if net == end:
            return inverted
        for cell, name, pin, position, pins in self.loads.get(net, []):
            if cell == "assign" and end in self.reached(name):
                return self.end_inversion(name, end, inverted)
            if BUFFER.match(cell) and pin == "A" and end in self.reached(pins["X"][0]):
                return self.end_inversion(pins["X"][0], end, inverted)
            if INVERTER.match(cell) and pin == "A" and end in self.reached(pins["Y"][0]):
                return self.end_inversion(pins["Y"][0], end, not inverted)
        raise SystemExit(f"{self.module.name}: no path from {net} to {end}")


# ------------------------------------------------------------- main
def read_used(path, top):
    """Names of the used spare cells of a used-spare list."""
    try:
        return {entry.cell: entry for entry in used_spares.read(path)}
    except used_spares.UsedError as error:
        raise SystemExit(f"{top}: {error}")


def trace_all(top, paths, used=None):
    """Chains of top as (chain, length, inverted, members), checked for cover."""
    modules = parse(paths)
    if top not in modules:
        raise SystemExit(f"{paths[0]}: no module {top}")
    tracer = Tracer(modules, top)
    used = used or {}
    used_flops = set()
    if used:
        flops = {name for cell, name, pins in tracer.module.instances if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell)}
        used_flops = {name for name in used if name in flops}
        # A list entry of use flop that is no flop of top cannot be checked
        lost = sorted(name for name, entry in used.items() if entry.use == "flop" and name not in flops)
        if lost:
            raise SystemExit(f"{top}: {len(lost)} used spare flops of the list are no flops of {top}, such as {lost[:3]}")
    chains = []
    on_chains = set()
    for bit in reversed(port_bits(tracer.module, "scan_in")):
        chain = int(re.search(r"\[(\d+)\]", bit).group(1))
        length, inverted, members = tracer.trace(bit, f"scan_out[{chain}]")
        if length == 0:
            raise SystemExit(f"{top}: chain {chain} holds no flop")
        on_chains.update(members)
        chains.append((chain, length, inverted, members))
        print(f"{top}: scan chain {chain}: {length} flops{', inverted' if inverted else ''}")

    # Every flop, and every chain of a block, on exactly one chain
    missing = sorted(tracer.chain_ends(used_flops) - on_chains)
    if tracer.spares:
        print(f"{top}: {tracer.spares} spare flops on no chain, as their ties hold them")
    if missing:
        raise SystemExit(f"{top}: {len(missing)} flops or block chains on no chain, such as {missing[:3]}")
    if used:
        # A spare flop on a chain that the list does not name is a change
        # that the list does not record
        stray = sorted(name for chain, length, inverted, members in chains for name in members
                       if name in tracer.spare_flops)
        if stray:
            raise SystemExit(f"{top}: {len(stray)} spare flops on a chain but not in the used list, such as {stray[:3]}")
        print(f"{top}: {len(used_flops)} used spare flops on chains")
    return chains


def check_used_chains(top, chains, used, allowed, fixed):
    """Used spare flops only on the allowed chains; fixed chains at their length."""
    problems = []
    for chain, length, inverted, members in sorted(chains):
        flops = [name for name in members if name in used]
        if flops:
            print(f"{top}: scan chain {chain}: {len(flops)} used spare flops: {', '.join(flops)}")
            if chain not in allowed:
                problems.append(f"chain {chain} holds used spare flops {', '.join(flops)}; "
                                f"only chains {', '.join(map(str, sorted(allowed)))} may")
    lengths = {chain: length for chain, length, inverted, members in chains}
    for chain, want in sorted(fixed.items()):
        if chain not in lengths:
            problems.append(f"no chain {chain} to hold at {want} flops")
        elif lengths[chain] != want:
            problems.append(f"chain {chain} holds {lengths[chain]} flops, {want} before the change")
        else:
            print(f"{top}: scan chain {chain}: {want} flops, as before the change")
    if problems:
        for problem in problems:
            print(f"{top}: FAIL: {problem}")
        raise SystemExit(f"{top}: {len(problems)} chain problems, the first: {problems[0]}")


# One fault at the middle flop of the first chain that holds flops of top:
# its scan data pin tied low (link) or its scan enable pin tied low (enable).
def write_broken(kind, top, broken, paths):
    pin = {"link": "SCD", "enable": "SCE"}[kind]
    for chain, length, inverted, members in trace_all(top, paths):
        flops = [name for name in members if "/scan_in:" not in name]
        if flops:
            break
    victim = flops[len(flops) // 2]
    with open(paths[0]) as handle:
        text = handle.read()
    start = re.search(re.escape(victim) + r"\s+\(", text).end()
    stop = text.index(";", start)
    statement = re.sub(r"\.%s\([^)]*\)" % pin, ".%s(1'b0)" % pin, text[start:stop], count=1)
    with open(broken, "w") as handle:
        handle.write(text[:start] + statement + text[stop:])
    print(f"{top}: {pin} of {victim} on chain {chain} tied low in {broken}")


# One used spare flop taken off its chain, its link restored around it: the
# net that its Q drove is driven from the net at its SCD again, its SCD tied
# low and its Q left unconnected. The first used flop of the list
# that stands on a chain is taken.
def write_unstitched(top, broken, paths, used):
    chains = trace_all(top, paths, used)
    on_chain = {name for chain, length, inverted, members in chains for name in members}
    victims = [name for name in used if name in on_chain]
    if not victims:
        raise SystemExit(f"{top}: no used spare flop on a chain to take off")
    victim = victims[0]
    modules = parse(paths[:1])
    module = modules[top]
    pins = next(pins for cell, name, pins in module.instances if name == victim)
    scd, q = pins["SCD"][0], pins["Q"][0]
    with open(paths[0]) as handle:
        text = handle.read()
    start = re.search(re.escape(victim) + r"\s+\(", text).end()
    stop = text.index(";", start)
    statement = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:stop], count=1)
    statement = re.sub(r"\.Q\([^)]*\)", ".Q()", statement, count=1)
    # Escaped names end in a space, which the assign keeps
    assign = f"\n assign {q} = {scd} ;\n"
    end = text.index("endmodule", stop)
    text = text[:start] + statement + text[stop:end] + assign + text[end:]
    with open(broken, "w") as handle:
        handle.write(text)
    print(f"{top}: {victim} taken off its chain, {q} driven from {scd} again, in {broken}")


def options(argv):
    """The used options before the positional arguments: (options, rest)."""
    found = {"--used": None, "--new-chains": None, "--fixed": [], "--break": None}
    rest = list(argv)
    while rest and rest[0] in found:
        if len(rest) < 2:
            raise SystemExit(__doc__)
        key, value = rest[0], rest[1]
        if key == "--fixed":
            found[key].append(value)
        else:
            found[key] = value
        rest = rest[2:]
    return found, rest


def main():
    found, rest = options(sys.argv[1:])
    if found["--break"] in ("link", "enable") and found["--used"] is None and len(rest) >= 3:
        write_broken(found["--break"], rest[0], rest[1], rest[2:])
        return
    if found["--break"] == "unstitch" and found["--used"] and len(rest) >= 3:
        write_unstitched(rest[0], rest[1], rest[2:], read_used(found["--used"], rest[0]))
        return
    if found["--break"] is not None or len(rest) < 3:
        raise SystemExit(__doc__)
    top, out, paths = rest[0], rest[1], rest[2:]
    if found["--used"] is None and (found["--new-chains"] is not None or found["--fixed"]):
        raise SystemExit("scan_flush.py: --new-chains and --fixed need --used")
    used = read_used(found["--used"], top) if found["--used"] else None
    chains = trace_all(top, paths, used)
    if used is not None:
        try:
            allowed = {int(chain) for chain in (found["--new-chains"] or "").split(",") if chain}
            fixed = dict(tuple(int(part) for part in item.split("=")) for item in found["--fixed"])
        except ValueError:
            raise SystemExit(f"scan_flush.py: unparsed --new-chains {found['--new-chains']} or --fixed {found['--fixed']}")
        if not allowed:
            raise SystemExit("scan_flush.py: --used needs --new-chains")
        check_used_chains(top, chains, used, allowed, fixed)

    # One line a chain for the flush testbench: chain, length, inverted
    with open(out, "w") as handle:
        for chain, length, inverted, members in sorted(chains):
            handle.write(f"{chain} {length} {int(inverted)}\n")


if __name__ == "__main__":
    main()
