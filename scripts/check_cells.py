#!/usr/bin/env python3
# Threshold and hold-buffer shares

import argparse
import gzip
import os
import re
import sys

SLVT_LIMIT_PCT = 25.0
HOLD_LIMIT_PCT = 10.0

# Count every cell that a hold step inserts
# The placer's hold repair names its buffers hold<N>, and the hold fix of the recovery and the ECOs
# names its HB delay cells hold_fix. HB cells are barred from every other step, so each one counts.
HOLD_NAME = re.compile(r"^hold(\d+|_fix.*)$")
HOLD_MASTER = re.compile(r"^HB\d")
SLVT_MASTER = re.compile(r"_SL$")
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
                 "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef(path, masters):
    name = None
    kind = None
    with open_text(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                kind = "CORE"
                area = 0.0
            elif name and words[0] == "CLASS":
                kind = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                area = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                masters[name] = (kind, area)
                name = None


def def_instances(path):
    inside = False
    record = ""
    with open_text(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            record += line
            if ";" not in line:
                continue
            words = record.split()
            record = ""
            if len(words) >= 3 and words[0] == "-":
                yield words[1].replace("\\", ""), words[2]


def verilog_instances(path):
    # Instances of the first module only, which write_verilog makes the level itself
    statement = ""
    modules = 0
    with open_text(path) as netlist:
        for line in netlist:
            line = line.split("//")[0]
            statement += " " + line
            if ";" not in line:
                continue
            text = statement.strip()
            statement = ""
            match = re.match(r"^(\w+)\s+(\\\S+|[\w\[\]\.$]+)\s*\(", text)
            if text.startswith("module"):
                modules += 1
                if modules > 1:
                    break
                continue
            if match and match.group(1) not in VERILOG_WORDS:
                yield match.group(2).lstrip("\\"), match.group(1)


def check(path, masters):
    if path.endswith((".def", ".def.gz")):
        instances = def_instances(path)
    elif path.endswith((".v", ".v.gz")):
        instances = verilog_instances(path)
    else:
        raise SystemExit(f"FAIL: {path} is neither a netlist (.v) nor a DEF")

    cells = slvt = hold = physical = macros = 0
    cell_area = hold_area = macro_area = 0.0
    unknown = set()
    for name, master in instances:
        if master not in masters:
            unknown.add(master)
            continue
        kind, area = masters[master]
        if kind in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(master):
            physical += 1
        elif not kind.startswith("CORE"):
            macros += 1
            macro_area += area
        else:
            cells += 1
            cell_area += area
            if SLVT_MASTER.search(master):
                slvt += 1
            if HOLD_NAME.match(name) or HOLD_MASTER.match(master):
                hold += 1
                hold_area += area
    if unknown:
        raise SystemExit(f"FAIL: {path}: no LEF for {len(unknown)} master(s), such as {sorted(unknown)[:5]}")
    if cells == 0:
        raise SystemExit(f"FAIL: {path}: no standard cells found")

    slvt_pct = 100.0 * slvt / cells
    hold_pct = 100.0 * hold_area / cell_area
    print(f"{path}:")
    print(f"  standard cells      {cells:8d}  {cell_area:12.1f} um2")
    print(f"  left out            {physical:8d} taps, fillers and decaps; "
          f"{macros} macros and blocks ({macro_area:.1f} um2)")
    print(f"  SLVT cells          {slvt:8d}  {slvt_pct:6.2f}% of the cell count  (limit {SLVT_LIMIT_PCT:.0f}%)")
    print(f"  hold buffers        {hold:8d}  {hold_area:12.1f} um2  "
          f"{hold_pct:6.2f}% of the cell area  (limit under {HOLD_LIMIT_PCT:.0f}%)")
    failures = []
    if slvt_pct > SLVT_LIMIT_PCT:
        failures.append(f"SLVT share {slvt_pct:.2f}% is over {SLVT_LIMIT_PCT:.0f}%")
    if hold_pct >= HOLD_LIMIT_PCT:
        failures.append(f"hold buffers take {hold_pct:.2f}% of the cell area, not under {HOLD_LIMIT_PCT:.0f}%")
    return failures


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells and hold-buffer share of the cell area")
    parser.add_argument("layouts", nargs="+", help="a level's final netlist (.v) or DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="further LEF, such as a hardened block's abstract")
    options = parser.parse_intermixed_args()

    # Read the kit's cells and macros
    lefs = []
    for variable in ("CELL_LEFS", "MACRO_LEF"):
        if not os.environ.get(variable):
            raise SystemExit(f"FAIL: {variable} is not set")
        lefs += os.environ[variable].split()
    lefs += options.lef
    masters = {}
    for lef in lefs:
        if not os.path.isfile(lef):
            raise SystemExit(f"FAIL: cannot read {lef}")
        read_lef(lef, masters)
    print(f"read {len(masters)} masters from {len(lefs)} LEF files")

    failures = []
    for path in options.layouts:
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL: cannot read {path}")
        failures += [f"{path}: {text}" for text in check(path, masters)]

    for text in failures:
        print(f"  {text}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
