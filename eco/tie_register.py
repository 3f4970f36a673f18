#!/usr/bin/env python3

import argparse
import re
import sys

# A copy of a netlist with one register taken out and its output tied to a constant, so that the patched RTL's
# synthesis can be compared with the released RTL at HOLD_ON_ERROR = 0.
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--register", required=True, help="the register's output net, as in the RTL")
parser.add_argument("--value", choices=("0", "1"), default="0")
args = parser.parse_args()

text = open(args.netlist).read()
net = "\\" + args.register + " "
pattern = re.compile(r"\n\s*sg13g2_\w*df\w*\s+\\" + re.escape(args.register) + r"\$\S*\s*\((.*?)\);", re.S)
matches = list(pattern.finditer(text))
if len(matches) != 1:
    sys.exit(f"tie_register: {len(matches)} registers named {args.register} in {args.netlist}, expected 1")
cell = matches[0]
if not re.search(r"\.Q\(\s*" + re.escape(net) + r"\)", cell.group(1)):
    sys.exit(f"tie_register: the register {args.register} does not drive the net {args.register}")
text = text[:cell.start()] + f"\n  assign {net}= 1'b{args.value};" + text[cell.end():]
open(args.output, "w").write(text)
print(f"tie_register: {args.register} tied to {args.value} in {args.output}")
