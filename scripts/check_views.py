#!/usr/bin/env python3
"""Checks the hand-off views of one level in a views folder.

usage: check_views.py LEVEL VIEWS_DIR DEF [--liberty-dir DIR] [--spef-dir DIR]

Against the level's netlist (VIEWS_DIR/LEVEL.v) and its finished DEF:
  LEF      one macro named LEVEL, its size equal to the DEF's die, every
           signal port of the netlist as a pin with the same direction and
           no other signal pin, VDD and VSS as supply pins
  Liberty  for each of the slow, typical and fast views: one cell named
           LEVEL with the same signal pins and directions, VDD and VSS as
           input pins (write_timing_model writes no pg_pin), the same timing arcs in
           all three, and every delay arc slower at slow than at typical and
           at typical than at fast (a fast view written with several corners
           loaded carries the slow delays)
  netlist with supply pins  the same signal ports and VDD and VSS
  SDC      func creating the clocks core on clk_core and bx on clk_bx,
           shift creating the one clock scan on both clock pins
  SPEF     for each of the slow, typical and fast corners: the design LEVEL
           and the C_UNIT line of that corner (1.12, 1 and 0.88 PF, as
           sign-off scales the kit's nominal extraction), the files equal
           apart from that line
Prints PASS or FAIL per item and exits 1 on any FAIL or on a file that is
missing or cannot be parsed.
"""
import re
import sys
from pathlib import Path

failures = 0


def judge(ok, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'} {text}")


def netlist_ports(path, module):
    text = Path(path).read_text()
    match = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL no module {module} in {path}")
    body = match.group(2)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            name = name.lstrip("\\").strip()
            if msb:
                lo, hi = sorted((int(msb), int(lsb)))
                for bit in range(lo, hi + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise SystemExit(f"FAIL no ports parsed in {path}")
    return ports


def lef_macro(path, level):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    uses = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[name.replace("\\", "")] = direction.group(1).lower() if direction else None
        uses[name.replace("\\", "")] = use.group(1).upper() if use else "SIGNAL"
    return macros, (float(size.group(1)), float(size.group(2))) if size else None, pins, uses


def liberty_cell(path):
    text = Path(path).read_text()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    pins = {}
    arcs = {}
    # Each pin group ends where the next pin or bus group starts.
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M)]
    ends = [m.start() for m in re.finditer(r'^\s*(?:pin|bus)\s*\(', text, re.M)] + [len(text)]
    for start, name in starts:
        end = min(e for e in ends if e > start)
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = direction.group(1) if direction else None
        for timing in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            sense = re.search(r"timing_sense\s*:\s*(\w+)", timing)
            key = (name, related.group(1) if related else "", kind.group(1) if kind else "combinational",
                   sense.group(1) if sense else "")
            values = {}
            for table in ("cell_rise", "cell_fall"):
                found = re.search(table + r'\s*\([^)]*\)\s*\{.*?values\s*\(\s*"([^"]+)"', timing, re.S)
                if found:
                    values[table] = float(found.group(1).split(",")[0])
            arcs[key] = values
    return cells, pins, arcs


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    level, views, def_path = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    liberty_dir = Path(sys.argv[sys.argv.index("--liberty-dir") + 1]) if "--liberty-dir" in sys.argv else views
    spef_dir = Path(sys.argv[sys.argv.index("--spef-dir") + 1]) if "--spef-dir" in sys.argv else views
    ports = netlist_ports(views / f"{level}.v", level)
    print(f"{level}: {len(ports)} signal ports in the netlist")

    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_path.read_text())
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_path.read_text())
    if not die or not units:
        raise SystemExit(f"FAIL no die area or units in {def_path}")
    dbu = int(units.group(1))
    die_size = ((int(die.group(3)) - int(die.group(1))) / dbu, (int(die.group(4)) - int(die.group(2))) / dbu)

    macros, size, pins, uses = lef_macro(views / f"{level}.lef", level)
    judge(macros == [level], f"LEF macros: {macros}")
    judge(size is not None and abs(size[0] - die_size[0]) < 1e-3 and abs(size[1] - die_size[1]) < 1e-3,
          f"LEF size {size} against the die {die_size}")
    signal = {name: d for name, d in pins.items() if uses[name] == "SIGNAL"}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    wrong = sorted(name for name in set(ports) & set(signal) if signal[name] != ports[name])
    judge(not missing and not extra and not wrong,
          f"LEF signal pins: {len(signal)}, missing {missing[:5]}, extra {extra[:5]}, direction differs {wrong[:5]}")
    judge(uses.get("VDD") == "POWER" and uses.get("VSS") == "GROUND",
          f"LEF supply pins: VDD {uses.get('VDD')}, VSS {uses.get('VSS')}")

    corners = {}
    for corner in ("slow", "typ", "fast"):
        cells, lib_pins, arcs = liberty_cell(liberty_dir / f"{level}_{corner}.lib")
        corners[corner] = arcs
        judge(cells == [level], f"Liberty {corner}: cells {cells}")
        # write_timing_model writes the supplies as plain input pins, with
        # no pg_pin group; they are set apart here and must both be there.
        judge(lib_pins.get("VDD") == "input" and lib_pins.get("VSS") == "input",
              f"Liberty {corner} supplies as input pins: VDD {lib_pins.get('VDD')}, VSS {lib_pins.get('VSS')}")
        lib_pins = {name: d for name, d in lib_pins.items() if name not in ("VDD", "VSS")}
        missing = sorted(set(ports) - set(lib_pins))
        extra = sorted(set(lib_pins) - set(ports))
        wrong = sorted(name for name in set(ports) & set(lib_pins) if lib_pins[name] != ports[name])
        judge(not missing and not extra and not wrong,
              f"Liberty {corner} pins: {len(lib_pins)}, missing {missing[:5]}, extra {extra[:5]}, direction differs {wrong[:5]}")
    same = set(corners["slow"]) == set(corners["typ"]) == set(corners["fast"])
    judge(same and len(corners["slow"]) > 0,
          f"Liberty arcs: {len(corners['slow'])} slow, {len(corners['typ'])} typical, {len(corners['fast'])} fast, equal sets: {same}")
    delay_arcs = 0
    disordered = []
    for key, values in corners["slow"].items():
        for table, slow in values.items():
            typ = corners["typ"].get(key, {}).get(table)
            fast = corners["fast"].get(key, {}).get(table)
            delay_arcs += 1
            if typ is None or fast is None or not (slow > typ > fast):
                disordered.append(f"{key[1]}->{key[0]} {table} {slow}/{typ}/{fast}")
    judge(delay_arcs > 0 and not disordered,
          f"Liberty delays slower at slow than typical than fast: {delay_arcs - len(disordered)} of {delay_arcs}"
          + (f", first out of order: {disordered[:3]}" if disordered else ""))

    powered = netlist_ports(views / f"{level}.pg.v", level)
    supplies = {name for name in powered if name in ("VDD", "VSS")}
    signal_powered = {name: d for name, d in powered.items() if name not in ("VDD", "VSS")}
    judge(signal_powered == ports and supplies == {"VDD", "VSS"},
          f"netlist with supply pins: {len(signal_powered)} signal ports, supplies {sorted(supplies)}")

    # func clocks core on clk_core and bx on clk_bx; shift clocks both pins
    # with the one test clock scan (interface chapter, modes).
    expected = {"func": {"core": {"clk_core"}, "bx": {"clk_bx"}},
                "shift": {"scan": {"clk_core", "clk_bx"}}}
    for mode, wanted in expected.items():
        sdc = (views / f"{level}.{mode}.sdc").read_text().replace("\\\n", " ")
        found = {}
        for name, body in re.findall(r"create_clock\s+-name\s+(\S+)([^\n]*)", sdc):
            found[name] = {port for group in re.findall(r"get_ports\s+\{([^}]*)\}", body) for port in group.split()}
        judge(all(found.get(name) == pins for name, pins in wanted.items()),
              f"SDC {mode}: clocks {sorted((name, sorted(pins)) for name, pins in found.items())}")

    # one SPEF a corner, the nominal extraction with the corner's C_UNIT
    units = {"slow": "1.12", "typ": "1", "fast": "0.88"}
    bodies = {}
    for corner, unit in units.items():
        text = (spef_dir / f"{level}_{corner}.spef").read_text()
        design = re.search(r'^\*DESIGN "([^"]*)"', text, re.M)
        found = re.findall(r"^\*C_UNIT (\S+) PF$", text, re.M)
        judge(design is not None and design.group(1) == level and found == [unit],
              f"SPEF {corner}: design {design.group(1) if design else None}, C_UNIT {found} (wanted [{unit!r}])")
        bodies[corner] = re.sub(r"^\*C_UNIT .*$", "", re.sub(r'^\*DATE .*$', "", text, flags=re.M), flags=re.M)
    judge(bodies["slow"] == bodies["typ"] == bodies["fast"], "SPEF corners equal apart from C_UNIT")

    print(f"{level} views: {'every item passes' if failures == 0 else f'{failures} items fail'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
