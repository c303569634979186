#!/usr/bin/env python3
import re
import sys

source, target, first, second = sys.argv[1:]
text = open(source).read()

ports = []
for name in (first, second):
    pin = re.search(rf"^  PIN {re.escape(name)}\n(.*?)^  END {re.escape(name)}\n", text, re.M | re.S)
    if not pin:
        sys.exit(f"pin {name} not found in {source}")
    port = re.search(r"^    PORT\n.*?^    END\n", pin.group(1), re.M | re.S)
    if not port:
        sys.exit(f"pin {name} has no PORT in {source}")
    ports.append((pin.start(1) + port.start(), pin.start(1) + port.end(), port.group(0)))

# the later pin first, so that the earlier offsets still hold
for (start, end, _), (_, _, shape) in sorted(zip(ports, reversed(ports)), reverse=True):
    text = text[:start] + shape + text[end:]

open(target, "w").write(text)
print(f"{first} and {second} swapped in {target}")
