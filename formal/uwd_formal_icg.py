# ============================================================================
# uwd_formal_icg.py  --  Yosys pass: clock gates to clock enables
# ============================================================================
# Loaded with 'plugin -i uwd_formal_icg.py'; adds the pass 'uwd_formal_icg',
# which runs on a flattened design whose clock gates are still cells of type
# sg13g2_slgcp_1, read as a black box.
#
# The cell latches GATE | SCE while CLK is low and drives GCLK = CLK & latch.
# Its enable comes from registers of the same clock, so it is settled in the
# low phase before a rising edge, and the latch holds it through the high
# phase. A flop on GCLK therefore takes D at exactly those rising edges of CLK
# at which GATE | SCE was 1 in the cycle that the edge ends: it is a flop on
# CLK whose D is held at Q by a multiplexer while GATE | SCE is 0. The pass
# rewires each such flop that way and removes the clock gates. The model then
# has one clock, and one solver step is one clk cycle.
#
# The pass stops with an error on anything that this reasoning does not
# cover: a gated clock that reaches a cell other than a rising-edge flop
# without clock enable or synchronous reset (dffunmap removes those first),
# or a clock gate whose CLK is itself a gated clock.

from pyosys import libyosys as ys

GATE_CELL = "\\sg13g2_slgcp_1"
FLOPS = {"$dff", "$adff", "$aldff", "$dffsr"}


def port(cell, name):
    return cell.getPort(ys.IdString(name))


def key(bit):
    if bit.wire is None:
        return ("const", bit.data)
    return (bit.wire.name.str(), bit.offset)


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, k):
        self.parent.setdefault(k, k)
        while self.parent[k] != k:
            self.parent[k] = self.parent[self.parent[k]]
            k = self.parent[k]
        return k

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb


def bits(sig):
    return list(sig.to_sigbit_vector())


def convert(module):
    # Nets: connections, and buffers, which pass a signal unchanged
    nets = UnionFind()
    for left, right in module.connections():
        for a, b in zip(bits(left), bits(right)):
            nets.union(key(a), key(b))
    buffers = set()
    for cell in module.cells_.values():
        if cell.type.str() in ("$buf", "$pos") and \
                port(cell, "\\A").size() == port(cell, "\\Y").size():
            buffers.add(cell.name.str())
            for a, b in zip(bits(port(cell, "\\A")), bits(port(cell, "\\Y"))):
                nets.union(key(a), key(b))

    def net(bit):
        return nets.find(key(bit))

    gates = {}
    for cell in list(module.cells_.values()):
        if cell.type.str() == GATE_CELL:
            gclk = bits(port(cell, "\\GCLK"))
            if len(gclk) != 1:
                raise RuntimeError("clock gate %s: GCLK is not one bit" % cell.name.str())
            gates[net(gclk[0])] = cell

    for gate in gates.values():
        for bit in bits(port(gate, "\\CLK")):
            if net(bit) in gates:
                raise RuntimeError("clock gate %s takes a gated clock" % gate.name.str())

    converted = 0
    for cell in list(module.cells_.values()):
        if cell.type.str() == GATE_CELL or cell.name.str() in buffers:
            continue
        for conn_name, sig in list(cell.connections_.items()):
            gated = [b for b in bits(sig) if net(b) in gates]
            if not gated:
                continue
            if conn_name.str() != "\\CLK" or cell.type.str() not in FLOPS:
                raise RuntimeError("gated clock reaches %s of %s (%s)"
                                   % (conn_name.str(), cell.name.str(), cell.type.str()))
            if not cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool():
                raise RuntimeError("falling-edge flop %s on a gated clock" % cell.name.str())
            gate = gates[net(gated[0])]
            tag = str(converted)
            enable = module.addWire(ys.IdString("$uwd_formal_icg$enable$" + tag), 1)
            module.addOr(ys.IdString("$uwd_formal_icg$or$" + tag),
                         port(gate, "\\GATE"), port(gate, "\\SCE"), ys.SigSpec(enable))
            d = port(cell, "\\D")
            q = port(cell, "\\Q")
            held = module.addWire(ys.IdString("$uwd_formal_icg$d$" + tag), d.size())
            module.addMux(ys.IdString("$uwd_formal_icg$mux$" + tag), q, d, ys.SigSpec(enable), ys.SigSpec(held))
            cell.setPort(ys.IdString("\\D"), ys.SigSpec(held))
            cell.setPort(ys.IdString("\\CLK"), port(gate, "\\CLK"))
            converted += 1

    for gate in gates.values():
        module.remove(gate)
    ys.log("uwd_formal_icg: %d flops moved to their ungated clock, %d clock gates removed\n"
           % (converted, len(gates)))


class UwdFormalIcg(ys.Pass):
    def __init__(self):
        super().__init__("uwd_formal_icg", "clock gates sg13g2_slgcp_1 to clock enables")

    def execute(self, args, design):
        ys.log_header(design, "Executing UWD_FORMAL_ICG pass.\n")
        for module in design.selected_whole_modules_warn():
            try:
                convert(module)
            except RuntimeError as error:
                ys.log_error("uwd_formal_icg: %s\n" % error)


# Kept referenced: Yosys calls the pass through this object.
UWD_FORMAL_ICG = UwdFormalIcg()
