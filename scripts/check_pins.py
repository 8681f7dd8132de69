#!/usr/bin/env python3
# ============================================================================
# check_pins.py
# Check the frozen LPF against package data and RTL
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"
TOP = "floe_esc_top"
PACKAGE_SOURCES = ["rtl/common/floe_esc_pkg.sv"]
TOP_SOURCE = "rtl/top/floe_esc_top.sv"

# ----------------------------------------------------------------------------
# Plan rules
# ----------------------------------------------------------------------------
SIDE_BANKS = {
    "top":   {0, 1},
    "right": {2, 3},
    "left":  {6, 7},
}
CONFIG_BANK = 8

PORT_SIDE = {0: "left", 1: "left", 2: "right", 3: "right"}
PORT_CLOCK_FUNCTION = {
    (0, "rx_clk"): "PCLKT6_0", (0, "tx_clk"): "PCLKT6_1",
    (1, "rx_clk"): "PCLKT7_0", (1, "tx_clk"): "PCLKT7_1",
    (2, "rx_clk"): "PCLKT2_0", (2, "tx_clk"): "PCLKT2_1",
    (3, "rx_clk"): "PCLKT3_0", (3, "tx_clk"): "PCLKT3_1",
}
PORT_MAX_ROW_DISTANCE = 9
TOP_CHANNELS = 15
OSC_PORT = "clk25"
OSC_FUNCTION = re.compile(r"^[UL][LR]C_GPLL\dT_IN$")
SHORT_DIRECTION = {"input": "in", "output": "out", "inout": "inout"}
OPEN_DRAIN_PORTS = {"mdio", "eeprom_sda", "eeprom_scl"}
CLOCK_MHZ = 25.0

IOBUF_VALUES = {
    "IO_TYPE":    {"LVCMOS33"},
    "DRIVE":      {"4", "8", "12", "16"},
    "PULLMODE":   {"UP", "DOWN", "NONE"},
    "SLEWRATE":   {"FAST", "SLOW"},
    "OPENDRAIN":  {"ON", "OFF"},
    "HYSTERESIS": {"ON", "OFF"},
    "CLAMP":      {"ON", "OFF"},
}
OUTPUT_ONLY_KEYS = {"DRIVE", "SLEWRATE", "OPENDRAIN"}

# ----------------------------------------------------------------------------
# LPF grammar
# ----------------------------------------------------------------------------
RE_LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
RE_IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_0-9]+=[A-Za-z0-9_.]+)*)\s*;$')
RE_FREQUENCY = re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]+)?)\s*([A-Za-z]+)\s*;$')
UNIT_SCALE = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}

RE_DOC_ROW = re.compile(r"^(\S+)\s+([A-Y][0-9]{1,2})\s+([0-9])\s+(\S+)\s+(in|out|inout)\s+(\S+)\s*$")


class Failure(Exception):
    pass


def side_of_bank(bank):
    for side, banks in SIDE_BANKS.items():
        if bank in banks:
            return side
    return "bottom" if bank == CONFIG_BANK else "unknown"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def load_package(iodb_path):
    try:
        with open(iodb_path) as handle:
            iodb = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure("cannot read iodb %s: %s" % (iodb_path, error))

    try:
        package = iodb["packages"][PACKAGE]
        metadata = iodb["pio_metadata"]
    except KeyError as error:
        raise Failure("iodb %s has no %s" % (iodb_path, error))

    by_site = {(entry["col"], entry["row"], entry["pio"]): entry for entry in metadata}
    pins = {}
    for ball, site in package.items():
        key = (site["col"], site["row"], site["pio"])
        if key not in by_site or "bank" not in by_site[key]:
            raise Failure("iodb: ball %s has no bank in pio_metadata" % ball)
        entry = by_site[key]
        pins[ball] = {
            "bank": entry["bank"],
            "row": site["row"],
            "col": site["col"],
            "function": entry.get("function", ""),
        }
    if not pins:
        raise Failure("iodb: package %s is empty" % PACKAGE)
    return pins


def top_header(path):
    """Return the top module up to the end of its port list, with an empty body."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))

    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+%s\b" % TOP, text)
    if start is None:
        raise Failure("%s does not define module %s" % (path, TOP))

    depth, last = 0, ""
    for index in range(start.end(), len(text)):
        char = text[index]
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == ";" and depth == 0 and last == ")":
            return text[start.start():index + 1] + "\nendmodule\n"
        if not char.isspace():
            last = char
    raise Failure("cannot find the end of the %s port list in %s" % (TOP, path))


def load_ports(build_dir, package_sources, top_source):
    yosys = shutil.which("yosys")
    if yosys is None:
        raise Failure("yosys not found on PATH")

    # Only the port list is elaborated, so the check does not depend on the
    # units below the top level. Names carry the process id because the check
    # and its self-test can run side by side under make -j.
    build_dir = os.path.abspath(build_dir)
    os.makedirs(build_dir, exist_ok=True)
    stem = os.path.join(build_dir, "top_ports.%d" % os.getpid())
    header_path, json_path, log_path = stem + ".sv", stem + ".json", stem + ".log"
    with open(header_path, "w") as handle:
        handle.write(top_header(os.path.join(ROOT, top_source)))

    sources = " ".join(package_sources + [header_path])
    script = "read_slang %s --top %s; write_json %s" % (sources, TOP, json_path)
    env = dict(os.environ, TMPDIR="/tmp")
    with open(log_path, "w") as log:
        result = subprocess.run([yosys, "-p", script], cwd=ROOT, env=env,
                                stdout=log, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0:
        raise Failure("yosys failed reading the top-level ports, see %s" % log_path)

    try:
        with open(json_path) as handle:
            module = json.load(handle)["modules"][TOP]
    except (OSError, ValueError, KeyError) as error:
        raise Failure("cannot read %s from %s: %s" % (TOP, json_path, error))
    for path in (header_path, json_path, log_path):
        os.remove(path)

    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1:
            ports[name] = port["direction"]
        else:
            for index in range(offset, offset + width):
                ports["%s[%d]" % (name, index)] = port["direction"]
    if not ports:
        raise Failure("%s has no ports" % TOP)
    return ports


def parse_lpf(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise Failure("cannot read LPF %s: %s" % (path, error))

    locates, iobufs, frequencies, errors = [], [], [], []
    for number, raw in enumerate(lines, 1):
        text = raw.split("#", 1)[0].split("//", 1)[0].strip()
        if not text:
            continue

        match = RE_LOCATE.match(text)
        if match:
            locates.append((number, match.group(1), match.group(2)))
            continue

        match = RE_IOBUF.match(text)
        if match:
            settings, duplicate = {}, None
            for item in match.group(2).split():
                key, value = item.split("=", 1)
                if key in settings:
                    duplicate = key
                settings[key] = value
            if duplicate:
                errors.append("%s:%d: %s given twice" % (path, number, duplicate))
            iobufs.append((number, match.group(1), settings))
            continue

        match = RE_FREQUENCY.match(text)
        if match and match.group(3).upper() in UNIT_SCALE:
            mhz = float(match.group(2)) * UNIT_SCALE[match.group(3).upper()]
            frequencies.append((number, match.group(1), mhz))
            continue

        errors.append("%s:%d: cannot parse '%s'" % (path, number, raw.strip()))
    return locates, iobufs, frequencies, errors


def parse_doc(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise Failure("cannot read pin document %s: %s" % (path, error))

    rows = []
    for number, line in enumerate(lines, 1):
        match = RE_DOC_ROW.match(line)
        if match:
            rows.append((number,) + match.groups())
    if not rows:
        raise Failure("no pin table rows found in %s" % path)
    return rows


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def check(lpf_path, iodb_path, doc_path, build_dir, package_sources, top_source):
    pins = load_package(iodb_path)
    ports = load_ports(build_dir, package_sources, top_source)
    locates, iobufs, frequencies, errors = parse_lpf(lpf_path)

    # Locations
    site_of = {}
    users_of_pin = {}
    for number, name, ball in locates:
        where = "%s:%d" % (lpf_path, number)
        if name not in ports:
            errors.append("%s: LOCATE names %s, which is not a port bit of %s" % (where, name, TOP))
            continue
        if name in site_of:
            errors.append("%s: %s has a second LOCATE" % (where, name))
            continue
        site_of[name] = ball
        users_of_pin.setdefault(ball, []).append(name)
        if ball not in pins:
            errors.append("%s: %s is on %s, which is not a %s ball" % (where, name, ball, PACKAGE))
        elif pins[ball]["bank"] == CONFIG_BANK:
            errors.append("%s: %s is on %s in configuration bank %d" % (where, name, ball, CONFIG_BANK))

    for ball, names in sorted(users_of_pin.items()):
        if len(names) > 1:
            errors.append("pin %s used twice: %s" % (ball, ", ".join(names)))

    for name in sorted(ports):
        if name not in site_of:
            errors.append("%s has no LOCATE" % name)

    # I/O standard and buffer settings
    buffer_of = {}
    for number, name, settings in iobufs:
        where = "%s:%d" % (lpf_path, number)
        if name not in ports:
            errors.append("%s: IOBUF names %s, which is not a port bit of %s" % (where, name, TOP))
            continue
        if name in buffer_of:
            errors.append("%s: %s has a second IOBUF" % (where, name))
            continue
        buffer_of[name] = settings

        for key, value in sorted(settings.items()):
            if key not in IOBUF_VALUES:
                errors.append("%s: %s has unknown setting %s" % (where, name, key))
            elif value not in IOBUF_VALUES[key]:
                errors.append("%s: %s has %s=%s, expected one of %s"
                              % (where, name, key, value, "/".join(sorted(IOBUF_VALUES[key]))))

        if settings.get("IO_TYPE") is None:
            errors.append("%s: %s has no IO_TYPE" % (where, name))
        if "PULLMODE" not in settings:
            errors.append("%s: %s has no PULLMODE" % (where, name))
        if ports[name] == "input":
            for key in sorted(OUTPUT_ONLY_KEYS & set(settings)):
                errors.append("%s: input %s has output setting %s" % (where, name, key))
        else:
            for key in ("DRIVE", "SLEWRATE"):
                if key not in settings:
                    errors.append("%s: %s %s has no %s" % (where, ports[name], name, key))
        if name in OPEN_DRAIN_PORTS and settings.get("PULLMODE") != "UP":
            errors.append("%s: open-drain line %s needs PULLMODE=UP" % (where, name))

    for name in sorted(ports):
        if name not in buffer_of:
            errors.append("%s has no IOBUF" % name)

    # Sides, banks and special functions
    def pin_of(name):
        ball = site_of.get(name)
        return (ball, pins[ball]) if ball in pins else (None, None)

    clock_rows = {}
    for (port, clock), function in PORT_CLOCK_FUNCTION.items():
        name = "p%d_%s" % (port, clock)
        ball, pin = pin_of(name)
        if pin is None:
            continue
        if pin["function"] != function:
            errors.append("%s is on %s (%s), expected the %s pin"
                          % (name, ball, pin["function"] or "no special function", function))
        else:
            clock_rows.setdefault(port, []).append((pin["row"], pin["bank"]))

    for name in sorted(ports):
        ball, pin = pin_of(name)
        if pin is None:
            continue
        side = side_of_bank(pin["bank"])

        port_match = re.match(r"^p([0-9]+)_", name)
        channel_match = re.match(r"^ch_(a|b|z|out)\[([0-9]+)\]$", name)
        if port_match:
            port = int(port_match.group(1))
            expected = PORT_SIDE.get(port)
            if side != expected:
                errors.append("%s is on %s in bank %d (%s side), expected the %s side"
                              % (name, ball, pin["bank"], side, expected))
            elif port in clock_rows and not name.endswith("_clk"):
                banks = {bank for _, bank in clock_rows[port]}
                distance = min(abs(pin["row"] - row) for row, _ in clock_rows[port])
                if pin["bank"] not in banks or distance > PORT_MAX_ROW_DISTANCE:
                    errors.append("%s is on %s (bank %d, row %d), more than %d rows from or not in "
                                  "the bank of the port %d clock pins"
                                  % (name, ball, pin["bank"], pin["row"], PORT_MAX_ROW_DISTANCE, port))
        elif channel_match:
            channel = int(channel_match.group(2))
            if channel < TOP_CHANNELS and side != "top":
                errors.append("%s is on %s (%s side), channels 0 to %d belong on the top side"
                              % (name, ball, side, TOP_CHANNELS - 1))
            if channel >= TOP_CHANNELS and side not in ("left", "right"):
                errors.append("%s is on %s (%s side), spilled channels belong on the left or right side"
                              % (name, ball, side))
        else:
            if side not in ("left", "right"):
                errors.append("%s is on %s (%s side), shared lines belong on the left or right side"
                              % (name, ball, side))
            if name == OSC_PORT and not OSC_FUNCTION.match(pin["function"]):
                errors.append("%s is on %s (%s), expected a true GPLL input pin"
                              % (name, ball, pin["function"] or "no special function"))

    # Clock constraints
    clocks = {OSC_PORT} | {"p%d_%s" % key for key in PORT_CLOCK_FUNCTION}
    constrained = {}
    for number, name, mhz in frequencies:
        where = "%s:%d" % (lpf_path, number)
        if name not in clocks:
            errors.append("%s: FREQUENCY on %s, which is not a clock pin" % (where, name))
        elif name in constrained:
            errors.append("%s: second FREQUENCY on %s" % (where, name))
        elif abs(mhz - CLOCK_MHZ) > 1e-9:
            errors.append("%s: %s constrained to %g MHz, expected %g MHz" % (where, name, mhz, CLOCK_MHZ))
        constrained.setdefault(name, mhz)
    for name in sorted(clocks):
        if name not in ports:
            errors.append("clock %s is not a port of %s" % (name, TOP))
        if name not in constrained:
            errors.append("%s has no FREQUENCY" % name)

    # Frozen table in the pin document
    listed = {}
    for number, name, ball, bank, function, direction, standard in parse_doc(doc_path):
        where = "%s:%d" % (doc_path, number)
        if name not in ports:
            errors.append("%s: pin table lists %s, which is not a port bit of %s" % (where, name, TOP))
            continue
        if name in listed:
            errors.append("%s: pin table lists %s twice" % (where, name))
            continue
        listed[name] = ball
        if site_of.get(name) != ball:
            errors.append("%s: pin table puts %s on %s, the LPF on %s"
                          % (where, name, ball, site_of.get(name, "no ball")))
        if ball in pins:
            expected_function = pins[ball]["function"] or "-"
            if int(bank) != pins[ball]["bank"] or function != expected_function:
                errors.append("%s: pin table gives %s bank %s %s, iodb gives bank %d %s"
                              % (where, ball, bank, function, pins[ball]["bank"], expected_function))
        if direction != SHORT_DIRECTION.get(ports[name]):
            errors.append("%s: pin table gives %s as %s, the RTL as %s" % (where, name, direction, ports[name]))
        if standard != "LVCMOS33":
            errors.append("%s: pin table gives %s as %s" % (where, name, standard))
    for name in sorted(ports):
        if name not in listed:
            errors.append("pin table in %s does not list %s" % (doc_path, name))

    return errors, summary(pins, site_of, ports)


def summary(pins, site_of, ports):
    used = {}
    for ball in site_of.values():
        if ball in pins:
            used[pins[ball]["bank"]] = used.get(pins[ball]["bank"], 0) + 1
    total = {}
    for pin in pins.values():
        total[pin["bank"]] = total.get(pin["bank"], 0) + 1

    lines = ["bank  side     pins  used  spare"]
    for bank in sorted(total):
        count = used.get(bank, 0)
        lines.append("%4d  %-6s  %5d  %4d  %5d" % (bank, side_of_bank(bank), total[bank], count, total[bank] - count))
    all_pins = sum(total.values())
    lines.append("port bits %d, pins used %d of %d" % (len(ports), len(site_of), all_pins))
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check the LPF pinout of %s." % TOP)
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints/floe_esc.lpf"))
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc/pins.rst"))
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build/pins"))
    parser.add_argument("--package-sources", nargs="+", default=PACKAGE_SOURCES)
    parser.add_argument("--top-source", default=TOP_SOURCE)
    args = parser.parse_args()

    try:
        errors, lines = check(args.lpf, args.iodb, args.doc, args.build_dir,
                             args.package_sources, args.top_source)
    except Failure as error:
        print("check_pins: FAIL: %s" % error)
        return 1
    except subprocess.TimeoutExpired:
        print("check_pins: FAIL: yosys timed out")
        return 1

    for error in errors:
        print("check_pins: %s" % error)
    if errors:
        print("check_pins: FAIL: %d violation%s in %s" % (len(errors), "" if len(errors) == 1 else "s", args.lpf))
        return 1

    for line in lines:
        print("check_pins: %s" % line)
    print("check_pins: PASS %s" % args.lpf)
    return 0


if __name__ == "__main__":
    sys.exit(main())
