import argparse
import re
import sys

CHAIN_COUNT = 8
LENGTH_SPREAD = 0.05

BUFFER = re.compile(r"__(buf(?!inv)|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|bufinv)\w*_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
LOCKUP = re.compile(r"__dlxtn_\d+$")
SCAN_FLOP = re.compile(r"__s(e)?df\w*_\d+$")
FLOP = re.compile(r"__(se|s)?e?df\w*_\d+$")
SPARES_HEADER = "group instance cell x_um y_um orient planned_x_um planned_y_um".split()
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((plain(left), plain(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", match.group(3)):
            if net:
                pins[pin] = plain(net)
        cells[plain(match.group(2))] = (match.group(1), pins)
    return cells, aliases


class Netlist:
    def __init__(self, path):
        self.cells, aliases = read_netlist(path)
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # an assign is taken as a buffer from right to left
        for left, right in aliases:
            self.loads.setdefault(right, []).append(("=" + left, "A"))
            self.cells["=" + left] = ("assign", {"A": right, "X": left})
            self.driver[left] = ("=" + left, "X")

    def cell(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def fanout(self, net, inverted=False, seen=None):
        """Loads reached through buffers and inverters, with their polarity."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        reached = [(net, None, None, inverted)]
        for name, pin in self.loads.get(net, []):
            cell = self.cell(name)
            if pin == "A" and (BUFFER.search(cell) or cell == "assign"):
                reached += self.fanout(self.pin(name, "X"), inverted, seen)
            elif pin == "A" and INVERTER.search(cell):
                reached += self.fanout(self.pin(name, "Y"), not inverted, seen)
            else:
                reached.append((net, name, pin, inverted))
        return reached

    def source(self, net):
        """The first driver behind buffers and inverters, and the parity."""
        inverted = False
        while net in self.driver:
            name, pin = self.driver[net]
            cell = self.cell(name)
            if BUFFER.search(cell) or cell == "assign":
                net = self.pin(name, "A")
            elif INVERTER.search(cell):
                net = self.pin(name, "A")
                inverted = not inverted
            else:
                return name, inverted
        return net, inverted


def read_chain_file(path):
    chains = {}
    with open(path) as lines:
        next(lines)
        for line in lines:
            chain, position, instance, cell, clock = line.split()
            chains.setdefault(int(chain), []).append(instance)
    return chains


def read_spares(path, errors):
    """Instances of the spares list, which may stay out of the chains."""
    spares = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        errors.append(f"cannot read the spares list {path}: {error.strerror}")
        return spares
    if not lines or lines[0].split() != SPARES_HEADER:
        errors.append(f"{path} has no header line")
        return spares
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 8 or not fields[0].isdigit() or not fields[1].startswith("spare_"):
            errors.append(f"{path} line {number} not understood: {line.strip()}")
            continue
        spares.add(fields[1])
    return spares


def main():
    parser = argparse.ArgumentParser(description="check the scan chains of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain file that the order must match")
    parser.add_argument("--spares", help="spares list, whose instances may stay out of the chains")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    errors = []
    spares = read_spares(arguments.spares, errors) if arguments.spares else set()
    flops = sorted(name for name, (cell, pins) in netlist.cells.items() if FLOP.search(cell) and name not in spares)
    spare_flops = sorted(name for name, (cell, pins) in netlist.cells.items() if FLOP.search(cell) and name in spares)

    # clock domains
    domain = {}
    for clock in ("clk", "ring_clk"):
        pending = [(clock, False)]
        while pending:
            net, inverted = pending.pop()
            for _, name, pin, polarity in netlist.fanout(net, inverted):
                if name is None:
                    continue
                cell = netlist.cell(name)
                if CLOCK_GATE.search(cell) and pin == "CLK":
                    pending.append((netlist.pin(name, "GCLK"), polarity))
                elif pin in ("CLK", "GATE_N"):
                    domain[name] = (clock, polarity)
    for flop in flops:
        if flop not in domain:
            errors.append(f"{flop}: clocked by neither clk nor ring_clk")
        elif domain[flop][1]:
            errors.append(f"{flop}: clocked on the falling edge of {domain[flop][0]}")

    # scan enable
    for name, (cell, pins) in netlist.cells.items():
        if "SCE" in pins and name not in spares and netlist.source(pins["SCE"]) != ("scan_en", False):
            errors.append(f"{name}: SCE does not follow scan_en")

    # chains
    chains = []
    visited = set()
    for index in range(CHAIN_COUNT):
        chain = []
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        while True:
            steps = [(name, pin, polarity) for reached_net, name, pin, polarity in netlist.fanout(net)
                     if (name is not None and (pin == "SCD" or (pin == "D" and LOCKUP.search(netlist.cell(name)))))
                     or (name is None and reached_net == end)]
            if len(steps) != 1:
                where = chain[-1] if chain else f"scan_in[{index}]"
                found = ", ".join(f"{name}/{pin}" if name else end for name, pin, _ in steps) or "nothing"
                errors.append(f"chain {index}: {where} leads to {found}")
                break
            name, pin, polarity = steps[0]
            if polarity:
                errors.append(f"chain {index}: inverted at {name or end}")
            if name is None:
                break
            if name in visited:
                errors.append(f"chain {index}: {name} reached a second time")
                break
            visited.add(name)
            chain.append(name)
            net = netlist.pin(name, "Q")
            if net is None:
                errors.append(f"chain {index}: {name} has no Q")
                break
        chains.append(chain)

    missing = set(flops) - visited
    if missing:
        errors.append(f"{len(missing)} flops in no chain, among them {sorted(missing)[0]}")
    for name in sorted(visited & spares):
        errors.append(f"spare {name} is in a chain")

    # lengths
    lengths = [sum(1 for name in chain if SCAN_FLOP.search(netlist.cell(name))) for chain in chains]
    if min(lengths) == 0 or max(lengths) > (1 + LENGTH_SPREAD) * min(lengths):
        errors.append(f"chain lengths {lengths} differ by more than {LENGTH_SPREAD:.0%}")

    # lockup latches and domain changes
    for index, chain in enumerate(chains):
        for before, after in zip(chain, chain[1:]):
            if after not in domain or before not in domain:
                continue
            if LOCKUP.search(netlist.cell(after)):
                continue
            if LOCKUP.search(netlist.cell(before)):
                launch = chain[chain.index(before) - 1]
                if domain[before] != (domain[launch][0], False):
                    errors.append(f"chain {index}: {before} is not opened by the low phase of {domain[launch][0]}")
                if domain[launch][0] == domain[after][0]:
                    errors.append(f"chain {index}: {before} sits inside one domain")
            elif domain[before][0] != domain[after][0]:
                errors.append(f"chain {index}: {before} to {after} changes clock without a lockup latch")

    # synchronizers
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain):
            if ".stage1" not in name or "sync" not in name:
                continue
            if position == len(chain) - 1:
                errors.append(f"chain {index} ends on the first stage {name}")
                continue
            following = chain[position + 1]
            loads = {(load, pin) for _, load, pin, _ in netlist.fanout(netlist.pin(name, "Q")) if load}
            if loads != {(following, "D"), (following, "SCD")}:
                errors.append(f"chain {index}: {name} feeds {sorted(loads)}, not only the next flop's D and SCD")

    # chain file
    if arguments.chains:
        recorded = read_chain_file(arguments.chains)
        for index, chain in enumerate(chains):
            if recorded.get(index) != chain:
                errors.append(f"chain {index} differs from {arguments.chains}")

    for index, chain in enumerate(chains):
        latches = [name for name in chain if LOCKUP.search(netlist.cell(name))]
        print(f"chain {index}: {lengths[index]} flops" + (f", lockup {' '.join(latches)}" if latches else ""))
    if arguments.spares:
        present = sum(1 for name in spares if name in netlist.cells)
        print(f"spares: {len(spares)} listed, {present} in the netlist, {len(spare_flops)} of them flops out of the chains")
    for error in errors:
        print(f"error: {error}")
    print(f"chains: {len(flops)} flops, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
