#!/usr/bin/env python3
# Netlist with a broken scan chain and a flop out of scan mode

import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: make_bad_scan.py NETLIST OUTPUT")
source = Path(sys.argv[1])
output = Path(sys.argv[2])
if not source.is_file():
    sys.exit(f"make_bad_scan: no netlist {source}")
text = source.read_text()

# Index the cells by the net on their scan path input
cells = list(re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M))
by_input = {}
pins_of = []
for number, cell in enumerate(cells):
    pins = dict(re.findall(r"\.(\w+)\(\s*([^(){}]*?)\s*\)", cell.group(3)))
    pins_of.append(pins)
    kind = cell.group(1)
    if kind.startswith("SDF"):
        pin = "SI"
    elif kind.startswith("DLL"):
        pin = "D"
    elif kind.startswith(("BUF", "INV")):
        pin = "A"
    else:
        continue
    if pin in pins:
        by_input.setdefault(pins[pin], []).append(number)


def flop_at(chain, position):
    # Walk a chain from scan_in to the flop at a position, counting from 1
    net = f"scan_in[{chain}]"
    count = 0
    for _ in range(100000):
        loads = by_input.get(net, [])
        stages = [number for number in loads if not cells[number].group(1).startswith(("BUF", "INV"))]
        if len(stages) != 1 and len(loads) != 1:
            sys.exit(f"make_bad_scan: cannot follow chain {chain} at net {net}")
        number = stages[0] if len(stages) == 1 else loads[0]
        kind = cells[number].group(1)
        if kind.startswith("SDF"):
            count += 1
            if count == position:
                return number
        net = pins_of[number].get("QN") or pins_of[number].get("Q") or pins_of[number].get("Y")
    sys.exit(f"make_bad_scan: chain {chain} has no flop {position}")


# Move one SI pin of chain 2 to scan_en
broken = flop_at(2, 1000)

# Tie one SE pin of chain 5 low, so that the flop takes its D input in shift
functional = flop_at(5, 1000)

edits = []
for number, pin, net in [(broken, "SI", "scan_en"), (functional, "SE", "1'b0")]:
    cell = cells[number]
    body, count = re.subn(rf"\.{pin}\(\s*[^(){{}}]*?\s*\)", f".{pin}({net})", cell.group(3), count=1)
    if count != 1:
        sys.exit(f"make_bad_scan: no {pin} pin on {cell.group(2)}")
    edits.append((cell.start(3), cell.end(3), body))
    print(f"make_bad_scan: {cell.group(2).strip()} gets {pin} {net}")
for start, end, body in sorted(edits, reverse=True):
    text = text[:start] + body + text[end:]

output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text)
print(f"make_bad_scan: wrote {output}")
