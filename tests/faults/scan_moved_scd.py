import argparse
import re

# deliberate scan fault: one flop's scan input is moved to the flop two places
# ahead of it, so that its predecessor drops out of the chain and the chain is
# one bit short


def escaped(name):
    return re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=500)
arguments = parser.parse_args()

order = []
with open(arguments.chains) as lines:
    next(lines)
    for line in lines:
        chain, position, instance, cell, clock = line.split()
        if int(chain) == arguments.chain:
            order.append(instance)
target = order[arguments.position]
source = order[arguments.position - 2]

text = open(arguments.netlist).read()
source_cell = re.search(escaped(source) + r"\s*\((.*?)\);", text, re.S)
source_q = re.search(r"\.Q\(\s*(\\\S+\s|[^()\s]+)\s*\)", source_cell.group(1)).group(1)
target_cell = re.search(escaped(target) + r"\s*\((.*?)\);", text, re.S)
moved = re.sub(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda m: ".SCD(" + source_q + ")", target_cell.group(1))
text = text[:target_cell.start(1)] + moved + text[target_cell.end(1):]
open(arguments.output, "w").write(text)
print(f"{target}: SCD moved to {source_q.strip()}")
