#!/usr/bin/env python3
"""Copy a flat netlist with the scan outputs made inner wires, for the equivalence check."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header = re.search(r"module\s+aracari_lzc\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"remove_scan_ports: no module aracari_lzc in {source}")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port != "scan_out"]
if len(kept) == len(ports):
    sys.exit(f"remove_scan_ports: {source} has no port scan_out")
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit(f"remove_scan_ports: {count} declarations of scan_out in {source}")
open(target, "w").write(text)
print(f"remove_scan_ports: {target} written without scan_out")
