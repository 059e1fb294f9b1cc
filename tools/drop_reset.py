#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy an RTL file with the reset of one register taken out")
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("register")
parser.add_argument("--reset", default="rst")
args = parser.parse_args()

text = open(args.source).read()
# The branch that resets the register is the first of an if-else whose condition names the reset.
condition = r"if \((?=[^\n]*\b" + re.escape(args.reset) + r"\b)[^\n]*\)"
branch = re.compile(condition + r"\s*\n\s*" + re.escape(args.register) + r"\s*<=[^;]*;\s*\n\s*else\s+")
text, count = branch.subn("", text)
if count != 1:
    sys.exit(f"drop_reset: {count} reset branches of {args.register} in {args.source}, expected 1")
with open(args.copy, "w") as out:
    out.write(text)
print(f"drop_reset: {args.register} in {args.copy} has no reset")
