# =============================================================================
# activity.py : simulated register and port activity for power
# =============================================================================

import argparse
import json
import re
import sys

TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print("FAIL activity: %s" % message)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail("%s: %s" % (path, error.strerror))


# =============================================================================
# Routed netlist
# =============================================================================

# Registers by their output pin, macro instances and input port bits
def read_netlist(path, macro_cells):
    registers = []
    macros = []
    ports = []
    text = "\n".join(read_lines(path))
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)\s*;", text, re.M):
        high, low, name = match.groups()
        if high is None:
            ports.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            ports.extend("%s[%d]" % (name, bit) for bit in range(int(low), int(high) + step, step))
    instance = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]+)\s*\((.*?)\);", re.M | re.S)
    for match in instance.finditer(text):
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        if cell in macro_cells:
            macros.append((cell, name))
        elif re.match(r"^(DFF|SDF)", cell):
            if ".QN(" in connections:
                registers.append((name, "QN"))
            elif ".Q(" in connections:
                registers.append((name, "Q"))
    return registers, macros, ports


# =============================================================================
# Dump
# =============================================================================

class Signal:
    def __init__(self, width, high, low):
        self.width = width
        self.high = high
        self.low = low
        self.value = 0
        self.known = False
        self.window_mark = 0.0
        self.toggles = {}
        self.high_time = {}

    # High time of each bit up to the window time given
    def settle(self, window_time):
        elapsed = window_time - self.window_mark
        self.window_mark = window_time
        ones = self.value if elapsed > 0 else 0
        while ones:
            lowest = ones & -ones
            bit = lowest.bit_length() - 1
            self.high_time[bit] = self.high_time.get(bit, 0.0) + elapsed
            ones ^= lowest

    def change(self, value, counted):
        changed = self.value ^ value if counted and self.known else 0
        while changed:
            lowest = changed & -changed
            bit = lowest.bit_length() - 1
            self.toggles[bit] = self.toggles.get(bit, 0) + 1
            changed ^= lowest
        self.value = value
        self.known = True

    # Position of a declared bit in the value, 0 for the last character
    def position(self, bit):
        if self.high >= self.low:
            offset = bit - self.low if self.low <= bit <= self.high else -1
        else:
            offset = self.width - 1 - (bit - self.high) if self.high <= bit <= self.low else -1
        return offset


def parse_header(lines):
    scope = []
    variables = {}
    timescale = None
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            if len(words) < 6 or not words[2].isdigit():
                fail("variable line %d not understood: %s" % (index, lines[index - 1]))
            width = int(words[2])
            code = words[3]
            name = words[4]
            if words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                high, low = int(bounds[0]), int(bounds[-1])
            else:
                high, low = width - 1, 0
            variables[".".join(scope + [name])] = (code, width, high, low)
        elif words[0] == "$timescale":
            text = " ".join(words[1:])
            while "$end" not in text and index < len(lines):
                text += " " + lines[index].strip()
                index += 1
            found = re.match(r"(\d+)\s*([a-z]+)", text.replace("$end", "").strip())
            if not found or found.group(2) not in TIME_UNITS:
                fail("timescale not understood: %s" % text)
            timescale = int(found.group(1)) * TIME_UNITS[found.group(2)]
        elif words[0] in ("$version", "$date", "$comment"):
            while "$end" not in words and index < len(lines):
                words = lines[index].split()
                index += 1
        elif words[0] == "$enddefinitions":
            return variables, timescale, index
        else:
            fail("header line %d not understood: %s" % (index, lines[index - 1]))
    fail("no end of definitions")


# Unknown and floating bits read as low
def as_number(digits, width):
    digits = digits.lower().replace("x", "0").replace("z", "0")
    if len(digits) < width:
        digits = digits.rjust(width, "0")
    return int(digits, 2)


# Toggles and high time of every traced bit inside the window that the
# marker holds high, in nanoseconds
def replay(lines, start, traced, marker_code, timescale):
    now = 0.0
    window_time = 0.0
    marker = 0
    intervals = 0
    unknown_values = 0
    for number in range(start, len(lines)):
        line = lines[number]
        if not line:
            continue
        head = line[0]
        if head == "#":
            later = int(line[1:]) * timescale
            if marker:
                window_time += later - now
            now = later
            continue
        if head in "01xzXZ":
            digits, code = head, line[1:].strip()
        elif head in "bB":
            parts = line[1:].split()
            if len(parts) != 2:
                fail("value line %d not understood: %s" % (number + 1, line))
            digits, code = parts
        elif head in "rRsS":
            continue
        elif line.startswith("$dumpvars") or line.startswith("$end") or line.startswith("$comment"):
            continue
        else:
            fail("value line %d not understood: %s" % (number + 1, line))
        if code == marker_code:
            level = as_number(digits, 1)
            if level and not marker:
                intervals += 1
            marker = level
        signals = traced.get(code)
        if signals is None:
            continue
        if any(character in "xzXZ" for character in digits):
            unknown_values += 1
        for signal in signals:
            signal.settle(window_time)
            signal.change(as_number(digits, signal.width), marker)

    for signals in traced.values():
        for signal in signals:
            signal.settle(window_time)
    return window_time, intervals, unknown_values


# =============================================================================
# Mapping
# =============================================================================

# A netlist name such as byte_queue.fifo[0][103] is bit 103 of the traced
# variable byte_queue.fifo[0]; a name without an index is a one-bit variable.
def find_bit(name, variables, prefix):
    indexed = re.match(r"^(.*)\[(\d+)\]$", name)
    if indexed and prefix + indexed.group(1) in variables:
        return prefix + indexed.group(1), int(indexed.group(2))
    if prefix + name in variables and variables[prefix + name][1] == 1:
        entry = variables[prefix + name]
        return prefix + name, entry[3]
    return None


def main():
    parser = argparse.ArgumentParser(description="set_power_activity commands from a simulation dump")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--scope", required=True, help="dump path of the design instance")
    parser.add_argument("--window", required=True, help="dump path of the steady window marker")
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    parser.add_argument("--macro-output", action="append", default=[], help="CELL/PIN of a macro output")
    parser.add_argument("--minimum-match", type=float, default=0.95)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        clock_ports = {clock["port"] for clock in design["clocks"]}
    except (OSError, ValueError, KeyError) as error:
        fail("%s: %s" % (arguments.design, error))
    macro_pins = {}
    for item in arguments.macro_output:
        cell, _, pin = item.partition("/")
        if not pin:
            fail("macro output %s is not CELL/PIN" % item)
        macro_pins.setdefault(cell, []).append(pin)

    registers, macros, ports = read_netlist(arguments.netlist, set(macro_pins))
    if not registers:
        fail("no registers in %s" % arguments.netlist)

    lines = read_lines(arguments.vcd)
    variables, timescale, start = parse_header(lines)
    if timescale is None:
        fail("%s has no timescale" % arguments.vcd)
    prefix = arguments.scope + "."
    if not any(path.startswith(prefix) for path in variables):
        fail("no design scope %s in %s" % (arguments.scope, arguments.vcd))
    if arguments.window not in variables or variables[arguments.window][1] != 1:
        fail("no one-bit window marker %s in %s" % (arguments.window, arguments.vcd))

    # Netlist pins and ports against traced bits; QN carries the inverse
    wanted = []
    missing = {"registers": [], "ports": [], "macro outputs": []}
    for name, pin in registers:
        base = re.sub(r"\$_[A-Z0-9_]+$", "", name)
        found = find_bit(base, variables, prefix)
        if found:
            wanted.append(("pins", "%s/%s" % (name, pin), found, pin == "QN"))
        else:
            missing["registers"].append(name)
    input_ports = [port for port in ports if re.sub(r"\[\d+\]$", "", port) not in clock_ports]
    for port in input_ports:
        found = find_bit(port, variables, prefix)
        if found:
            wanted.append(("input_ports", port, found, False))
        else:
            missing["ports"].append(port)
    macro_count = 0
    for cell in macro_pins:
        if not any(found == cell for found, _ in macros):
            missing["macro outputs"].append("%s, no instance" % cell)
    for cell, name in macros:
        for pin in macro_pins[cell]:
            path = prefix + name + "." + pin
            if path not in variables:
                missing["macro outputs"].append("%s/%s" % (name, pin))
                continue
            code, width, high, low = variables[path]
            step = 1 if high >= low else -1
            for bit in range(low, high + step, step):
                macro_count += 1
                wanted.append(("pins", "%s/%s[%d]" % (name, pin, bit), (path, bit), False))

    traced = {}
    signals = {}
    for _, _, (path, _), _ in wanted:
        if path not in signals:
            code, width, high, low = variables[path]
            signals[path] = Signal(width, high, low)
            traced.setdefault(code, []).append(signals[path])
    marker_code = variables[arguments.window][0]
    window_time, intervals, unknown_values = replay(lines, start, traced, marker_code, timescale)
    if window_time <= 0:
        fail("window marker %s never high" % arguments.window)
    cycles = window_time / arguments.period

    # Commands, activity in transitions per core clock cycle
    commands = []
    for kind, target, (path, bit), inverted in wanted:
        signal = signals[path]
        position = signal.position(bit)
        if position < 0:
            fail("bit %d outside %s" % (bit, path))
        activity = signal.toggles.get(position, 0) / cycles
        duty = signal.high_time.get(position, 0.0) / window_time
        if inverted:
            duty = 1.0 - duty
        getter = "get_pins" if kind == "pins" else "get_ports"
        commands.append("set_power_activity -%s [%s {%s}] -activity %.6g -duty %.6g"
                        % (kind, getter, target, activity, min(max(duty, 0.0), 1.0)))

    # Summary, then the file only when enough was matched
    register_matched = len(registers) - len(missing["registers"])
    port_matched = len(input_ports) - len(missing["ports"])
    window = "%.1f cycles of %.3f ns from %d steady passes" % (cycles, arguments.period, intervals)
    print("window: %s, %d unknown values" % (window, unknown_values))
    print("registers: %d matched, %d not matched" % (register_matched, len(missing["registers"])))
    print("input ports: %d matched, %d not matched, %d clock ports left to the constraints"
          % (port_matched, len(missing["ports"]), len(ports) - len(input_ports)))
    print("macro outputs: %d pins matched, %d buses not matched" % (macro_count, len(missing["macro outputs"])))
    for kind, names in missing.items():
        for name in names[:10]:
            print("  not matched %s: %s" % (kind, name))
    share = register_matched / len(registers)
    if share < arguments.minimum_match:
        fail("%.1f%% of registers matched, %.1f%% at least" % (100 * share, 100 * arguments.minimum_match))
    if missing["ports"] or missing["macro outputs"]:
        fail("ports or macro outputs not matched")

    try:
        with open(arguments.output, "w") as handle:
            handle.write("# Workload activity from %s\n" % arguments.vcd)
            handle.write("# Window: %s\n" % window)
            handle.write("# Activity in transitions per core clock cycle\n")
            handle.write("\n".join(commands) + "\n")
    except OSError as error:
        fail("%s: %s" % (arguments.output, error.strerror))
    print("PASS activity: %d commands in %s" % (len(commands), arguments.output))


if __name__ == "__main__":
    main()
