import argparse
import re
import sys

# bad copy of a layout DEF with one fault, for the checks that read it


def fail(message):
    sys.exit(f"def_faults: FAIL ({message})")


def component(text, name):
    match = re.search(r"^( *- " + re.escape(name) + r" )(\S+)( [^;\n]*;\n)", text, re.M)
    if not match:
        fail(f"no component {name}")
    return match


def net_statement(text, start, name=None):
    pattern = re.escape(name) if name else r"\S+"
    return re.compile(r"^ *- (" + pattern + r") ([^;]*);\n", re.M).finditer(text, start)


def functional_net(text, start):
    for match in net_statement(text, start):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
        if len(pins) >= 2 and "+ USE SIGNAL" in match.group(2) \
                and not any(inst == "PIN" or inst.startswith("spare_") for inst, _ in pins):
            return match, pins
    fail("no net of logic cells only")


def connect(text, net_match, inst, pin):
    at = net_match.start(2)
    return text[:at] + f"( {inst} {pin} ) " + text[at:]


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("fault", choices=["removed", "moved", "resized", "disconnected", "connected", "extra-pin"])
parser.add_argument("names", nargs="*")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
nets = text.index("\nNETS ")
names = arguments.names

if arguments.fault == "removed":
    match = component(text, names[0])
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = (text[:count.start(1)] + str(int(count.group(1)) - 1) + text[count.end(1):match.start()]
            + re.sub(r"\( " + re.escape(names[0]) + r" \S+ \) ?", "", text[match.end():]))
    note = f"{names[0]} removed"

elif arguments.fault == "moved":
    match = component(text, names[0])
    step = int(re.search(r"^ROW \S+ \S+ \S+ \S+ \S+ DO \d+ BY \d+ STEP (\d+)", text, re.M).group(1))
    placed = re.sub(r"(\+ FIXED \( )(-?\d+)", lambda m: m.group(1) + str(int(m.group(2)) + step), match.group(3), count=1)
    if placed == match.group(3):
        fail(f"{names[0]} is not FIXED")
    text = text[:match.start(3)] + placed + text[match.end(3):]
    note = f"{names[0]} moved east by one site ({step} units)"

elif arguments.fault == "resized":
    match = component(text, names[0])
    text = text[:match.start(2)] + names[1] + text[match.end(2):]
    note = f"{names[0]} changed from {match.group(2)} to {names[1]}"

elif arguments.fault == "disconnected":
    connection = re.compile(r"\( " + re.escape(names[0]) + " " + re.escape(names[1]) + r" \) ?")
    if not connection.search(text, nets):
        fail(f"{names[0]}/{names[1]} is on no net")
    text = text[:nets] + connection.sub("", text[nets:], count=1)
    note = f"{names[0]}/{names[1]} taken off its net"

elif arguments.fault == "connected":
    match, _ = functional_net(text, nets)
    text = connect(text, match, names[0], names[1])
    note = f"{names[0]}/{names[1]} connected to net {match.group(1)}"

else:
    match, pins = functional_net(text, nets)
    inst, pin = pins[-1]
    statement = re.sub(r"\( " + re.escape(inst) + " " + re.escape(pin) + r" \) ?", "", match.group(0), count=1)
    text = text[:match.start()] + statement + text[match.end():]
    tie = next(net_statement(text, nets, names[0]), None)
    if tie is None:
        fail(f"no net {names[0]}")
    text = connect(text, tie, inst, pin)
    note = f"{inst}/{pin} moved from net {match.group(1)} to {names[0]}"

with open(arguments.output, "w") as handle:
    handle.write(text)
print(f"{arguments.output}: {note}")
