#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("parent", help="copy of the file of the module that holds the instance")
parser.add_argument("instance", help="instance name in that module")
parser.add_argument("signal", help="hierarchical name of the signal below the instance")
parser.add_argument("value", help="constant that the signal is stuck at")
args = parser.parse_args()

with open(args.parent) as source:
    text = source.read()

# INSTANCE LINE
# A module name, optional parameters, the instance name and the opening bracket of its connections.
instance = re.escape(args.instance)
pattern = re.compile(rf"^([ \t]*)\w+[ \t]*(#\(.*\))?[ \t]*{instance}[ \t]*\([ \t]*$", re.MULTILINE)
matches = list(pattern.finditer(text))
if len(matches) != 1:
    sys.exit(f"force_signal: {len(matches)} instance lines for {args.instance} in {args.parent}, not 1")

# FORCE
# Every reader of a forced variable sees the constant from time 0, which is the stuck-at fault that
# sign-off draws. A wrong signal name stops the build, since Verilator cannot resolve the reference.
match = matches[0]
force = f"{match.group(1)}initial force {args.instance}.{args.signal} = {args.value};\n\n"
with open(args.parent, "w") as target:
    target.write(text[: match.start()] + force + text[match.start() :])

line = text.count("\n", 0, match.start()) + 1
print(f"force_signal: {args.parent}:{line}: {force.strip()}")
