#!/usr/bin/env python3
# ==============================================================================
# clamp_mutants.py : mutated copies of the patched output queues
# ==============================================================================
"""Writes one copy of the patched txe_txq.v for each mutant of the list, into
OUTPUT/NAME/txe_txq.v, and prints the names. A mutant whose text is not
found exactly once fails."""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        source = handle.read()
    failed = False
    with open(arguments.mutants) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            name, _, change = line.strip().partition(" ")
            old, separator, new = change.strip().partition(" => ")
            if not separator:
                print("FAIL %s: no ' => ' in its line" % name)
                failed = True
                continue
            if source.count(old) != 1:
                print("FAIL %s: '%s' found %d times" % (name, old, source.count(old)))
                failed = True
                continue
            os.makedirs(os.path.join(arguments.output, name), exist_ok=True)
            with open(os.path.join(arguments.output, name, "txe_txq.v"), "w") as out:
                out.write(source.replace(old, new))
            print(name)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
