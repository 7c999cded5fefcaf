#!/usr/bin/env python3
# ==============================================================================
# wide_bank_mutants.py : address faults of one SRAM in the bank
# ==============================================================================
"""Writes one copy of the bank for each mutant of the list, into
OUTPUT/NAME/txe_bank.v, and prints the names. A mutant fails when its text is
not found exactly once, or when it names a signal that the bank lacks, since
a copy that does not compile would otherwise look like a caught mutant."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
IDENTIFIER = re.compile(r"\b[A-Za-z_]\w*\b")
LITERAL    = re.compile(r"\d*'[bodhBODH][0-9a-fA-FxXzZ_]+")


def identifiers(text):
    return set(IDENTIFIER.findall(LITERAL.sub(" ", text)))


def read_list(path):
    mutants = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            name, _, change = line.strip().partition(" ")
            old, separator, new = change.strip().partition(" => ")
            if not separator:
                raise ValueError("%s line %d: no ' => '" % (path, number))
            mutants.append((name, old, new))
    return mutants


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="rtl/wide/txe_bank.v")
    parser.add_argument("--mutants", default=os.path.join(HERE, "wide_bank_mutants.txt"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        source = handle.read()
    names = identifiers(source)

    failed = False
    for name, old, new in read_list(arguments.mutants):
        missing = sorted(identifiers(new) - names)
        if source.count(old) != 1:
            print("FAIL %s: '%s' found %d times" % (name, old, source.count(old)))
            failed = True
        elif missing:
            print("FAIL %s: %s not in %s" % (name, ", ".join(missing), arguments.source))
            failed = True
        else:
            os.makedirs(os.path.join(arguments.output, name), exist_ok=True)
            with open(os.path.join(arguments.output, name, "txe_bank.v"), "w") as out:
                out.write(source.replace(old, new))
            print(name)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
