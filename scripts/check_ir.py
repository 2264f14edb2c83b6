#!/usr/bin/env python3
"""Hold a static drop run's log to the specification's limit of 3% per rail at 1.25 times the power."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply per rail")
parser.add_argument("--scale", type=float, default=1.25, help="power factor the limit applies at")
arguments = parser.parse_args()

try:
    text = open(arguments.log).read()
except OSError as error:
    sys.exit(f"check_ir: {error}")

# Static drop is linear in the current, so the drop at the scaled power is the scaled drop.
drops = dict(re.findall(r"^Net\s*:\s*(\w+)\n(?:.*\n)*?Percentage drop\s*:\s*([\d.eE+-]+)\s*%", text, re.M))
power = re.search(r"^(\w+) power: .*$", text, re.M)
if power is None or set(drops) != {"VDD", "VSS"}:
    sys.exit(f"check_ir: {arguments.log} lacks the power line or a rail's drop (found {sorted(drops)})")

print(power.group(0))
failed = False
for net in ("VDD", "VSS"):
    scaled = float(drops[net]) * arguments.scale
    verdict = "pass" if scaled <= arguments.limit else "FAIL"
    failed |= scaled > arguments.limit
    print(f"{net}: {float(drops[net]):.2f}% at the workload's power, {scaled:.2f}% at {arguments.scale} times, "
          f"limit {arguments.limit}%: {verdict}")
sys.exit(1 if failed else 0)
