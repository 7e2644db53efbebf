#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


# The ports leave the header of the top module, and their declarations become wires, so that the nets keep their
# drivers and readers.
def drop_ports(text, top, ports):
    header = re.compile(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if match is None:
        raise SystemExit(f"drop_ports: no module {top}")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"drop_ports: {top} has no port {', '.join(missing)}")

    end = text.find("endmodule", match.end())
    body = text[match.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port)
                                 + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", body, count=1)
        if count != 1:
            raise SystemExit(f"drop_ports: no declaration of {port} in {top}")

    kept = ",\n    ".join(name for name in names if name not in ports)
    return text[:match.start(1)] + kept + ");" + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with ports of its top module turned into wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()
    text = arguments.netlist.read_text()
    arguments.output.write_text(drop_ports(text, arguments.top, arguments.port))
    return 0


if __name__ == "__main__":
    sys.exit(main())
