#!/usr/bin/env python3
# ==============================================================================
# compare_builds.py : views of two builds of one level, file for file
# ==============================================================================
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

# The final netlist, DEF and every view; GDS by its date-free digest. An ECO
# starts from its base's final database, so it has no synthesis netlist, and
# that is compared only where either build has it.
FILES = ["9_final.v", "9_final.def"]
OPTIONAL = ["1_synth.v"]
GDS = "9_final.gds"
DIGEST = Path(__file__).with_name("gds_digest.py")


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def gds_digest(path):
    result = subprocess.run([sys.executable, str(DIGEST), str(path)], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout:
        raise RuntimeError(f"no digest of {path}: {result.stdout}{result.stderr}".strip())
    return result.stdout.split()[0]


def listing(build):
    views = sorted(path.relative_to(build) for path in (build / "views").glob("*") if path.is_file())
    optional = [Path(name) for name in OPTIONAL if (build / name).is_file()]
    return [Path(name) for name in FILES] + optional + views


def main():
    parser = argparse.ArgumentParser(description="Compare the views of a level between two builds.")
    parser.add_argument("reference", type=Path)
    parser.add_argument("build", type=Path)
    parser.add_argument("--gds", action="store_true", help="compare the final GDS too")
    arguments = parser.parse_args()

    names = sorted(set(listing(arguments.reference)) | set(listing(arguments.build)))
    if arguments.gds:
        names.append(Path(GDS))
    if not (arguments.reference / "views").is_dir() or not (arguments.build / "views").is_dir():
        print(f"FAIL no views folder in {arguments.reference} or {arguments.build}")
        return 1

    differing = 0
    for name in names:
        first, second = arguments.reference / name, arguments.build / name
        if not first.is_file() or not second.is_file():
            print(f"MISSING {name}")
            differing += 1
            continue
        hash_of = gds_digest if name.suffix == ".gds" else sha256
        same = hash_of(first) == hash_of(second)
        print(f"{'SAME     ' if same else 'DIFFERENT'} {name}")
        differing += not same

    verdict = "IDENTICAL" if differing == 0 else "FAIL"
    print(f"{verdict} {len(names) - differing} of {len(names)} files: {arguments.build} against {arguments.reference}")
    return 0 if differing == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
