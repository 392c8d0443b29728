import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--pin", required=True)
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

with open(arguments.source) as channel:
    text = channel.read()
pattern = re.compile(r'(^    pin\("' + re.escape(arguments.pin) + r'"\) \{\n)(.*?)(^    \}\n)', re.M | re.S)
match = pattern.search(text)
if not match:
    raise SystemExit(f"{arguments.source} has no pin {arguments.pin}")
kept = "".join(line for line in match.group(2).splitlines(keepends=True) if not line.startswith("      ") or
               re.match(r"      (direction|capacitance|max_transition|max_capacitance) :", line))
with open(arguments.target, "w") as channel:
    channel.write(text[:match.start()] + match.group(1) + kept + match.group(3) + text[match.end():])
