#!/usr/bin/env python3
"""Bad input for the hand-off model check: a Liberty model without one of its pins."""
import re
import sys

source, pin, target = sys.argv[1:4]
text = open(source).read()
match = re.search(r'\n\s*pin\("%s"\)\s*\{' % re.escape(pin), text)
if not match:
    sys.exit(f"pin {pin} not found in {source}")

# The group ends at the brace that balances its opening one.
depth = 0
for end in range(match.end() - 1, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
else:
    sys.exit(f"pin {pin} is not closed in {source}")
open(target, "w").write(text[:match.start()] + text[end + 1:])
print(f"{target}: {source} without pin {pin}")
