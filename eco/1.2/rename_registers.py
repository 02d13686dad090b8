"""Give the spare flops that a patch used the names of the registers that they hold, in a copy of a
netlist, so that a proof that pairs registers by name can pair them."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--names", required=True, help="lines of spare flop and register name")
arguments = parser.parse_args()

names = dict(line.split() for line in open(arguments.names) if line.strip())
text = sys.stdin.read()
for spare, register in names.items():
    escaped = register if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", register) else f"\\{register} "
    text, count = re.subn(rf"(^\s*\w+\s+){re.escape(spare)}(\s*\()", lambda match: match.group(1) + escaped + match.group(2),
                          text, flags=re.M)
    if count != 1:
        sys.exit(f"spare flop {spare} found {count} times")
sys.stdout.write(text)
