#!/usr/bin/env python3
import collections
import re
import sys

LIMIT = 35.0
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# taps, fill and decap carry no logic, and fill would dilute the share after routing
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def masters(path):
    text = open(path).read()
    components = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if components:
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.M)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    found = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M | re.S)
    return [name for name in found if name not in KEYWORDS]


def main():
    if len(sys.argv) < 2:
        print("usage: vt_share.py NETLIST_OR_DEF...")
        return 1
    status = 0
    for path in sys.argv[1:]:
        try:
            cells = [m for m in masters(path) if not PHYSICAL.match(m)]
        except (OSError, UnicodeDecodeError) as error:
            print(f"FAIL: cannot read {path}: {error}")
            status = 1
            continue
        counts = collections.Counter(match.group(1) for match in map(CELL.search, cells) if match)
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL: {path} holds no standard cells that could be read")
            status = 1
            continue
        share = 100.0 * counts["SL"] / total
        verdict = "PASS" if share <= LIMIT else "FAIL"
        print(f"{verdict}: {path}: SLVT {share:.1f}% of {total} cells (RVT {counts['R']}, LVT {counts['L']}, "
              f"SLVT {counts['SL']}), limit {LIMIT:g}%")
        if share > LIMIT:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
