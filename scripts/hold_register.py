#!/usr/bin/env python3
import argparse
import re
import sys

# A register of a flat gate-level netlist is taken out and every load of its output reads the constant that the
# register holds instead. The copy is only for a proof that a change is invisible while its new register stays at
# its reset value; it is never built.

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--register", required=True, help="register name as in the RTL, e.g. u_regs.halt_on_overflow")
parser.add_argument("--value", type=int, choices=(0, 1), required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# REGISTER INSTANCE
# Synthesis names a register after its RTL name with a suffix for its kind, such as $_DFF_P_ or $_DFFE_PP_.
instance = re.compile(r"^  (\w+) \\" + re.escape(arguments.register) + r"\$_\w+ +\((.*?)\n  \);\n",
                      re.MULTILINE | re.DOTALL)
found = list(instance.finditer(text))
if len(found) != 1:
    sys.exit(f"hold_register: {len(found)} registers named {arguments.register} in {arguments.netlist}")
match = found[0]
cell = match.group(1)
if not cell.startswith(("DFF", "SDF")):
    sys.exit(f"hold_register: {arguments.register} is a {cell}, not a flop")
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))

# OUTPUT CONSTANT
# A QN output holds the complement of the register's value.
outputs = {"Q": arguments.value, "QN": 1 - arguments.value}
held = {pin: net.strip() for pin, net in pins.items() if pin in outputs}
if len(held) != 1:
    sys.exit(f"hold_register: {arguments.register} ({cell}) has outputs {sorted(held)}, expected one of Q or QN")
pin, net = next(iter(held.items()))
if not re.fullmatch(r"\\?\S+", net):
    sys.exit(f"hold_register: output net '{net}' of {arguments.register} is not a plain net name")
constant = f"1'b{outputs[pin]}"

body = text[:match.start()] + text[match.end():]
pattern = re.compile(r"\(" + re.escape(net) + r"\s*\)")
body, loads = pattern.subn(f"({constant})", body)
if re.search(r"assign\s[^;]*" + re.escape(net) + r"\b", body):
    sys.exit(f"hold_register: {net} appears in an assign statement, which this script does not rewrite")
if loads == 0:
    sys.exit(f"hold_register: the output net {net} of {arguments.register} has no load")

open(arguments.out, "w").write(body)
print(f"hold_register: removed {cell} {arguments.register}, {loads} loads of {net} ({pin}) now read {constant}")
