# =============================================================================
# check_views.py : hand-off views against the routed layout
# =============================================================================

import argparse
import re
import sys

failures = 0


def verdict(name, ok, detail):
    global failures
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
    if not ok:
        failures += 1


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        verdict("files", False, "%s: %s" % (path, error.strerror))
        sys.exit(1)


def expand(name, low, high):
    if low is None:
        return [name]
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, bit) for bit in range(low, high + step, step)]


# =============================================================================
# Readers
# =============================================================================

def def_pins(text):
    """Signal pins of the routed DEF: name -> (direction, layer, centre x, centre y) in um"""
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        direction = re.search(r"DIRECTION (\w+)", entry).group(1)
        layer = re.search(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not layer or not place:
            pins[name] = (direction, None, None, None)
            continue
        x1, y1, x2, y2 = [int(value) for value in layer.groups()[1:]]
        x, y = int(place.group(2)), int(place.group(3))
        pins[name] = (direction, layer.group(1), (x + (x1 + x2) / 2.0) / scale, (y + (y1 + y2) / 2.0) / scale)
    return die, pins


def lef_pins(text):
    """Signal pins of the abstract, and its size"""
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \S+", text, re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        shapes = re.findall(r"LAYER (\w+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)
        if len(shapes) != 1:
            pins[name] = (direction, None, None, None)
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        pins[name] = (direction, layer, (float(x1) + float(x2)) / 2.0, (float(y1) + float(y2)) / 2.0)
    return (float(size.group(1)), float(size.group(2))), pins


def netlist_ports(text):
    module = re.search(r"\nmodule ild \((.*?)\);(.*?)\nendmodule", "\n" + text, re.S)
    ports = {}
    for direction, low, high, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            bits = expand(name, int(high), int(low)) if low else [name]
            for bit in bits:
                ports[bit] = direction.upper()
    return ports


def liberty_pins(text):
    """Pins of cell ild with their direction, and the clock tree arcs of clk"""
    pins = {}
    for match in re.finditer(r'\bpin\("?([^")]+)"?\)\s*\{\s*direction\s*:\s*(\w+)', text):
        pins[match.group(1)] = match.group(2).upper()
    arcs = {}
    template = re.search(r"lu_table_template\(template_2\)\s*\{[^}]*index_1\(\"([^\"]+)\"\)", text)
    if template:
        arcs["slews"] = [float(value) for value in template.group(1).split(",")]
    clock = re.search(r'pin\("?clk"?\)\s*\{(.*?)\n    \}', text, re.S)
    if clock:
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arc = re.search(r"timing_type : %s;\s*cell_rise\(\w+\) \{\s*values\(\"([^\"]+)\"\)" % kind,
                            clock.group(1))
            if arc:
                arcs[kind] = [float(value) for value in arc.group(1).split(",")]
    return pins, arcs


# =============================================================================
# Checks
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc-func", required=True)
    parser.add_argument("--sdc-shift", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--clk-period", type=float, default=1250.0,
                        help="clk's functional period in ps that the func constraints must give")
    arguments = parser.parse_args()

    die, layout = def_pins(read(arguments.layout))
    size, abstract = lef_pins(read(arguments.lef))
    ports = netlist_ports(read(arguments.netlist))

    # Abstract against the routed layout
    width, height = die[2] - die[0], die[3] - die[1]
    verdict("abstract size", abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001,
            "abstract %.3f x %.3f um, layout %.3f x %.3f um" % (size[0], size[1], width, height))
    moved = []
    for name in sorted(set(layout) | set(abstract)):
        if name not in layout or name not in abstract:
            moved.append(name + " in one only")
            continue
        a, b = layout[name], abstract[name]
        if a[0] != b[0] or a[1] != b[1] or a[2] is None or b[2] is None \
                or abs(a[2] - b[2]) > 0.001 or abs(a[3] - b[3]) > 0.001:
            moved.append("%s %s %s" % (name, a, b))
    verdict("abstract pins", len(layout) > 0 and not moved,
            "%d signal pins in the layout, %d in the abstract; differing in name, direction, layer or "
            "place: %d %s" % (len(layout), len(abstract), len(moved), moved[:3]))

    # Netlist ports
    differing = [name for name in sorted(set(layout) | set(ports))
                 if name not in ports or name not in layout or ports[name] != layout[name][0]]
    verdict("netlist ports", len(ports) > 0 and not differing,
            "%d ports in the netlist, %d pins in the layout; differing: %d %s"
            % (len(ports), len(layout), len(differing), differing[:5]))

    # Timing views
    for path in arguments.liberty:
        text = read(path)
        pins, arcs = liberty_pins(text)
        corner = re.search(r"library\s*\(\s*\"?(\w+)", text).group(1)
        differing = [name for name in sorted(set(pins) | set(ports))
                     if name not in pins or name not in ports or pins[name] != ports[name]]
        has_arcs = "min_clock_tree_path" in arcs and "max_clock_tree_path" in arcs and "slews" in arcs
        verdict("timing view %s" % corner, len(pins) > 0 and not differing and has_arcs,
                "%d pins, differing from the netlist: %d %s; clk tree arcs %s"
                % (len(pins), len(differing), differing[:5], "present" if has_arcs else "missing"))
        if has_arcs and 20.0 in arcs["slews"]:
            index = arcs["slews"].index(20.0)
            print("INFO insertion delay %s at an input slew of 20 ps: clk rise %.1f ps to the earliest sink, "
                  "%.1f ps to the latest" % (corner, arcs["min_clock_tree_path"][index],
                                             arcs["max_clock_tree_path"][index]))
        if has_arcs:
            print("INFO insertion delay %s: clk rise %.1f to %.1f ps (earliest sink) and %.1f to %.1f ps "
                  "(latest sink) for input slews of %.1f to %.1f ps"
                  % (corner, arcs["min_clock_tree_path"][0], arcs["min_clock_tree_path"][-1],
                     arcs["max_clock_tree_path"][0], arcs["max_clock_tree_path"][-1],
                     arcs["slews"][0], arcs["slews"][-1]))

    # Constraints of both modes
    for mode, path, clk_period, case in (("func", arguments.sdc_func, arguments.clk_period, "0"),
                                        ("shift", arguments.sdc_shift, 5000, "1")):
        text = read(path)
        clocks = dict((name, float(period)) for name, period in
                      re.findall(r"create_clock -name (\w+) -period ([\d.]+)", text))
        cases = re.findall(r"set_case_analysis (\d) \[get_ports \{?(\w+)\}?\]", text)
        ok = clocks.get("clk") == clk_period and clocks.get("ring_clk") == 5000 \
            and ("%s" % case, "scan_en") in cases and ("%s" % case, "test_mode") in cases
        verdict("constraints %s" % mode, ok, "clocks %s, case analysis %s" % (clocks, cases))

    # Scan chains
    chains = re.findall(r"^chain (\d+) length (\d+) inverted ([01]) first (\S+) last (\S+)$",
                        read(arguments.chains), re.M)
    # Spare flops (names spare_*) belong to no chain and are counted apart
    flops = re.findall(r"^\s*SDFH\w+ +(\S+)", read(arguments.netlist), re.M)
    spare_flops = sum(1 for name in flops if name.lstrip("\\").startswith("spare_"))
    scan_flops = len(flops) - spare_flops
    total = sum(int(chain[1]) for chain in chains)
    verdict("scan chains", [chain[0] for chain in chains] == [str(index) for index in range(8)]
            and total == scan_flops,
            "%d chains, %d flops in them, %d scan flops in the netlist and %d spare flops apart"
            % (len(chains), total, scan_flops, spare_flops))

    print("%s check_views" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
