#!/usr/bin/env python3
# ============================================================================
# noreset_check.py   Registers without reset kept one for one
# ============================================================================
"""Every RTL register bit without a reset must keep its own flop in the netlist.

Synthesis merges registers that load the same value. Without a reset such
registers are equal only from equal start states, so the netlist then no
longer matches the RTL register for register.

usage: noreset_check.py RTLIL NETLIST TOP
"""

import collections
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def rtl_bits(rtlil, top):
    with tempfile.TemporaryDirectory() as folder:
        dump = Path(folder) / "dff.txt"
        script = (f"read_rtlil {rtlil}; hierarchy -top {top}; flatten; opt_clean; "
                  f"tee -q -o {dump} dump t:$dff")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not dump.exists():
            sys.exit(f"FAIL noreset: yosys could not read {rtlil}\n{result.stderr}")
        text = dump.read_text()
    bits = collections.Counter()
    for cell in re.split(r"\n\s*cell ", text)[1:]:
        width = re.search(r"parameter \\WIDTH (\d+)", cell)
        output = re.search(r"connect \\Q (\S+)", cell)
        if not width or not output:
            sys.exit("FAIL noreset: unparsed $dff cell in the RTL dump")
        bits[re.sub(r"\[.*$", "", output.group(1)).lstrip("\\")] += int(width.group(1))
    return bits


def netlist_flops(netlist):
    text = Path(netlist).read_text()
    cells = re.findall(r"\n\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not cells:
        sys.exit(f"FAIL noreset: no cell found in {netlist}")
    high = {"1'h1", "1'b1"}
    for kind, _, pins in cells:
        if kind.startswith("sg13g2_tiehi"):
            tie = re.search(r"\.L_HI\(([^)]*)\)", pins)
            if tie:
                high.add(tie.group(1).strip())
    flops = collections.Counter()
    for kind, _, pins in cells:
        if not kind.startswith("sg13g2_dfrbp"):
            continue
        reset = re.search(r"\.RESET_B\(([^)]*)\)", pins)
        output = re.search(r"\.Q\(([^)]*)\)", pins)
        if not reset or not output:
            sys.exit(f"FAIL noreset: unparsed flop in {netlist}")
        if reset.group(1).strip() in high:
            flops[re.sub(r"\[\d+\]\s*$", "", output.group(1).strip()).strip("\\ ")] += 1
    return flops


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    rtlil, netlist, top = sys.argv[1:]
    bits = rtl_bits(rtlil, top)
    flops = netlist_flops(netlist)
    total_bits = sum(bits.values())
    total_flops = sum(flops.values())
    if total_bits == 0:
        sys.exit("FAIL noreset: the RTL has no register without reset")
    print(f"RTL registers without reset: {total_bits} bits in {len(bits)} registers")
    print(f"netlist flops with the reset tied off: {total_flops}")
    if total_flops != total_bits:
        print(f"FAIL noreset: {total_bits - total_flops} register bits without reset have no flop of their own")
        print("registers with fewer flops of their name (a guide, matched by the last part of the name):")
        for name, count in sorted(bits.items()):
            short = name.split(".")[-1]
            kept = sum(number for flop, number in flops.items()
                       if flop == name or flop.split(".")[-1] == short)
            if kept < count:
                print(f"  {name}: {count} bits, {kept} flops of that name")
        sys.exit(1)
    print("PASS noreset")


if __name__ == "__main__":
    main()
