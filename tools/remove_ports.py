# ==============================================================================
# remove_ports.py : netlist copy without some output ports
# ==============================================================================

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()

    # The checker compares outputs by name, so scan outputs that the
    # reference lacks must go from the module header and become wires.
    for port in ports:
        name = re.escape(port)
        header, found = re.subn(r"\(\s*" + name + r"\s*,", "(", text, count=1)
        if not found:
            header, found = re.subn(r",\s*" + name + r"(?=\s*[,)])", "", text, count=1)
        if not found:
            sys.exit(f"remove_ports: {port} is not a port of {source}")
        text, declared = re.subn(r"\boutput\s+" + name + r"\s*;", f"wire {port};", header, count=1)
        if not declared:
            sys.exit(f"remove_ports: {port} is not declared as an output in {source}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
