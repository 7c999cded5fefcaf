#!/usr/bin/env python3
# ==============================================================================
# prove.py : formal proof that a mutant changes no output
# ==============================================================================

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# ------------------------------------------------------------------------------
# Designs
# ------------------------------------------------------------------------------
# The core model runs on the rising edge of clk alone. The tiles, the SRAMs
# and the ring are cut out: their outputs become free inputs common to both
# copies, and their inputs become outputs that the comparison covers. Clock
# gates become register enables.
CORE_SCRIPT = """\
read_verilog -sv {boxes}
read_verilog -sv {files}
hierarchy -check -top {top}
setattr -mod -set keep_hierarchy 1 txe_ring
proc
flatten
delete t:$scopeinfo
memory
opt_expr -mux_undef
setundef -zero
{expose}
opt_clean -purge
expose -dff
expose -evert t:*txe_tile* t:{sram} t:txe_ring
hierarchy -top {top}
opt_clean -purge
rename {top} {name}
write_rtlil {output}
"""

# The tile model keeps both clock edges: the kit's clock gate is modelled
# with its latch, and the proof runs on a clock that toggles at every step.
TILE_SCRIPT = """\
read_verilog -sv -formal {clock_gate}
read_verilog -sv {files}
{parameters}
hierarchy -check -top {top}
proc
flatten
delete t:$scopeinfo
memory
opt_expr -mux_undef
setundef -zero
{expose}
opt_clean -purge
expose -dff
opt_clean -purge
rename {top} {name}
write_rtlil {output}
"""

PROOF = """\
[options]
mode prove
depth {depth}
{multiclock}

[engines]
smtbmc yices

[script]
read_rtlil design.il
read_verilog -formal -sv harness.sv
prep -top harness
setundef -zero -init

[files]
design.il
harness.sv
"""


def run(command, log, cwd):
    with open(log, "w") as output:
        return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT).returncode


def build(options, work, name, patches, parameters):
    copy = work / name
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(options.rtl, copy / "rtl")
    for patch in patches:
        with open(patch) as text:
            if subprocess.run(["patch", "-s", "-p1", "-d", str(copy)], stdin=text).returncode != 0:
                sys.exit(f"FAIL {options.name}: {patch} does not apply")

    files = " ".join(str(copy / "rtl" / file) for file in options.files)
    expose = "expose " + " ".join("w:" + wire for wire in options.expose) if options.expose else ""
    output = work / f"{name}.il"
    if options.kind == "tile-miter":
        chparam = ""
        if parameters:
            settings = " ".join(f"-set {key} {value}" for key, value in parameters)
            chparam = f"chparam {settings} {options.top}"
        script = TILE_SCRIPT.format(clock_gate=HERE / "clock_gate.v", files=files, parameters=chparam,
                                    top=options.top, expose=expose, name=name, output=output)
    else:
        script = CORE_SCRIPT.format(boxes=HERE / "boxes.v", files=files, top=options.top, sram=options.sram,
                                    expose=expose, name=name, output=output)
    (work / f"{name}.ys").write_text(script)
    if run(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], work / f"{name}.out", work) != 0:
        sys.exit(f"FAIL {options.name}: the {name} model does not build, see {work}/{name}.log")

    if options.kind != "tile-miter":
        gated = work / f"{name}_enables.il"
        status = run([sys.executable, str(HERE / "clock_gate_enables.py"), str(output), str(gated),
                      "--module", name, "--clock", "clk"], work / f"{name}_enables.log", work)
        if status != 0:
            sys.exit(f"FAIL {options.name}: " + (work / f"{name}_enables.log").read_text().strip())
        output = gated
    return output


def module_text(path, name):
    lines = path.read_text().split("\n")
    first = lines.index("module \\" + name)
    last = lines.index("end", first)
    return "\n".join(lines[first:last + 1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--kind", required=True, choices=("core-miter", "core-lemma", "tile-miter"))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--sram", default="fakeram_256x128", help="the SRAM macro, cut out of the core")
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="RTL files, relative to the RTL folder")
    parser.add_argument("--patch", action="append", default=[], help="applied to the mutant copy")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the mutant's top")
    parser.add_argument("--expose", nargs="*", default=[], help="inner wires that the checks read")
    parser.add_argument("--exclude", default="^$", help="outputs that the copies may differ in")
    parser.add_argument("--checks", action="append", default=[])
    parser.add_argument("--depth", type=int, required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    work = Path(options.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    parameters = [item.split("=", 1) for item in options.parameter]

    # Models of the RTL and of its mutant
    if options.kind == "core-lemma":
        design = build(options, work, "design", options.patch, parameters)
        combined = design.read_text()
        instances = ["design=design"]
    else:
        reference = build(options, work, "design", [], [])
        mutant = build(options, work, "mutant", options.patch, parameters)
        combined = reference.read_text().rstrip() + "\n" + module_text(mutant, "mutant") + "\n"
        instances = ["design=design", "mutant=mutant"]
    (work / "design.il").write_text(combined)

    # Harness and proof
    harness = [sys.executable, str(HERE / "proof_harness.py"), "--rtlil", "design.il", "--tie", "scan_en=1'b0",
               "--output", "harness.sv"]
    harness += [argument for instance in instances for argument in ("--instance", instance)]
    harness += ["--toggle", "clk"] if options.kind == "tile-miter" else ["--clock", "clk"]
    if options.kind != "core-lemma":
        harness += ["--compare", "--exclude", options.exclude]
    for checks in options.checks:
        harness += ["--checks", str(Path(checks).resolve())]
    if run(harness, work / "harness.log", work) != 0:
        sys.exit(f"FAIL {options.name}: " + (work / "harness.log").read_text().strip())

    multiclock = "multiclock on" if options.kind == "tile-miter" else ""
    (work / "proof.sby").write_text(PROOF.format(depth=options.depth, multiclock=multiclock))
    run(["sby", "-f", "proof.sby"], work / "proof.log", work)

    # Verdict
    log = (work / "proof.log").read_text()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    status = done[-1][0] if done else "ERROR"
    elapsed = re.findall(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", log)
    seconds = elapsed[-1] if elapsed else "?"
    if status == "PASS":
        print(f"PASS {options.name}: proved by induction at depth {options.depth} in {seconds} s")
        return 0
    failed = re.findall(r"failed assertion \S+ at (\S+)", log)
    where = f", first failed assertion at {failed[0]}" if failed else ""
    print(f"FAIL {options.name}: proof ended {status}{where} ({seconds} s), see {work}/proof.log")
    return 1


if __name__ == "__main__":
    sys.exit(main())
