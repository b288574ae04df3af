#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_key.py : the parts of a design file that the flow reads
# ----------------------------------------------------------------------------

import json
import os
import sys

# The bench and document entries change with every new test, and would
# otherwise send every flow stage of the level round again.
SKIPPED = {"bench", "spec", "model"}


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as stream:
        design = json.load(stream)
    key = json.dumps({name: value for name, value in design.items() if name not in SKIPPED},
                     indent=2, sort_keys=True) + "\n"
    if os.path.isfile(target):
        with open(target) as stream:
            if stream.read() == key:
                return 0
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as stream:
        stream.write(key)
    return 0


if __name__ == "__main__":
    sys.exit(main())
