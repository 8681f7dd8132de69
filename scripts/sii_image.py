#!/usr/bin/env python3
# ============================================================================
# sii_image.py
# SII EEPROM image from the terminal source
# ============================================================================

import argparse
import json
import sys

CATEGORY_STRINGS  = 10
CATEGORY_GENERAL  = 30
CATEGORY_FMMU     = 40
CATEGORY_SYNCM    = 41
CATEGORY_TXPDO    = 50
CATEGORY_RXPDO    = 51
CATEGORY_END      = 0xFFFF
CATEGORY_START    = 0x40          # word address of the first category

DATA_TYPES = {
    "NONE":       0x00,
    "BOOLEAN":    0x01,
    "UNSIGNED8":  0x05,
    "UNSIGNED16": 0x06,
    "UNSIGNED32": 0x07,
    "UNSIGNED40": 0x18,
}

FMMU_USAGE = {"unused": 0, "outputs": 1, "inputs": 2, "mailbox_status": 3}
SM_TYPES   = {"unused": 0, "mailbox_out": 1, "mailbox_in": 2, "outputs": 3, "inputs": 4}
PROTOCOLS  = {"AoE": 0x0001, "EoE": 0x0002, "CoE": 0x0004, "FoE": 0x0008, "SoE": 0x0010, "VoE": 0x0020}


class SourceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Source access
# ----------------------------------------------------------------------------
def field(node, path):
    value = node
    for part in path.split("."):
        if not isinstance(value, dict) or part not in value:
            raise SourceError(f"missing field '{path}'")
        value = value[part]
    return value


def number(node, path, bits):
    value = field(node, path)
    if isinstance(value, str):
        try:
            value = int(value, 0)
        except ValueError:
            raise SourceError(f"field '{path}' is not a number: {value!r}") from None
    if isinstance(value, bool) or not isinstance(value, int):
        raise SourceError(f"field '{path}' is not a number: {value!r}")
    if value < 0 or value >= 1 << bits:
        raise SourceError(f"field '{path}' = {value} does not fit in {bits} bits")
    return value


def choice(node, path, table):
    value = field(node, path)
    if value not in table:
        raise SourceError(f"field '{path}' = {value!r} is not one of {', '.join(sorted(table))}")
    return table[value]


# ----------------------------------------------------------------------------
# Checksum and packing
# ----------------------------------------------------------------------------
def crc8(data):
    crc = 0xFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def words(*values):
    out = bytearray()
    for value in values:
        out += value.to_bytes(2, "little")
    return out


def category(kind, data):
    if len(data) % 2:
        data = data + b"\x00"
    return words(kind, len(data) // 2) + data


# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------
def build(source):
    image = bytearray()

    # Configuration area, words 0 to 7
    config = words(
        number(source, "config.pdi_control", 16),
        number(source, "config.pdi_configuration", 16),
        number(source, "config.sync_pulse_length", 16),
        number(source, "config.pdi_configuration2", 16),
        number(source, "config.station_alias", 16),
        0, 0)
    image += config + words(crc8(config))

    # Identity, words 8 to 15
    for name in ("vendor_id", "product_code", "revision", "serial"):
        image += number(source, "identity." + name, 32).to_bytes(4, "little")

    # Delays, mailboxes, size and version, words 16 to 63
    image += words(0, 0, 0, 0)
    for name in ("bootstrap_receive", "bootstrap_send", "standard_receive", "standard_send"):
        image += words(number(source, f"mailbox.{name}.offset", 16),
                       number(source, f"mailbox.{name}.size", 16))
    protocols = 0
    for name in field(source, "mailbox.protocols"):
        if name not in PROTOCOLS:
            raise SourceError(f"unknown mailbox protocol {name!r}")
        protocols |= PROTOCOLS[name]
    image += words(protocols)
    image += bytes(2 * (0x3E - 0x1D))
    kbit = number(source, "eeprom_kbit", 16)
    if kbit == 0:
        raise SourceError("field 'eeprom_kbit' must not be 0")
    image += words(kbit - 1, 1)
    assert len(image) == 2 * CATEGORY_START

    # Strings, numbered from 1 in source order
    strings = field(source, "strings")
    if not isinstance(strings, dict) or not strings:
        raise SourceError("field 'strings' must be a non-empty object")
    string_index = {}
    data = bytearray([len(strings)])
    for position, (key, text) in enumerate(strings.items(), start=1):
        if not isinstance(text, str):
            raise SourceError(f"string '{key}' is not text")
        encoded = text.encode("ascii", errors="replace")
        if len(encoded) > 255:
            raise SourceError(f"string '{key}' is {len(encoded)} bytes, longer than 255")
        string_index[key] = position
        data += bytes([len(encoded)]) + encoded
    if len(strings) > 255:
        raise SourceError("more than 255 strings")
    image += category(CATEGORY_STRINGS, data)

    def string_ref(path):
        key = field(source, path)
        if key not in string_index:
            raise SourceError(f"field '{path}' names an unknown string {key!r}")
        return string_index[key]

    # General
    general = bytearray(32)
    general[0]  = string_ref("general.group")
    general[2]  = string_ref("general.order")
    general[3]  = string_ref("general.name")
    general[5]  = number(source, "general.coe_details", 8)
    general[6]  = number(source, "general.foe_details", 8)
    general[7]  = number(source, "general.eoe_details", 8)
    general[11] = number(source, "general.flags", 8)
    general[12:14] = number(source, "general.ebus_current_ma", 16).to_bytes(2, "little")
    image += category(CATEGORY_GENERAL, general)

    # FMMU usage
    usages = field(source, "fmmu")
    if not isinstance(usages, list):
        raise SourceError("field 'fmmu' must be a list")
    data = bytearray()
    for position, usage in enumerate(usages):
        if usage not in FMMU_USAGE:
            raise SourceError(f"fmmu entry {position} = {usage!r} is not one of "
                              f"{', '.join(sorted(FMMU_USAGE))}")
        data.append(FMMU_USAGE[usage])
    image += category(CATEGORY_FMMU, data)

    # SyncManagers
    managers = field(source, "syncmanagers")
    if not isinstance(managers, list) or len(managers) < 4:
        raise SourceError("field 'syncmanagers' must list at least 4 SyncManagers")
    data = bytearray()
    for n, manager in enumerate(managers):
        data += words(number(manager, "start", 16), number(manager, "length", 16))
        data += bytes([number(manager, "control", 8), 0, number(manager, "enable", 8),
                       choice(manager, "type", SM_TYPES)])
    image += category(CATEGORY_SYNCM, data)

    # Process data objects, one per direction, entries repeated per channel
    channels = number(source, "channels", 8)
    for kind, name in ((CATEGORY_TXPDO, "txpdo"), (CATEGORY_RXPDO, "rxpdo")):
        sm = number(source, f"{name}.sync_manager", 8)
        if sm >= len(managers):
            raise SourceError(f"field '{name}.sync_manager' = {sm} has no SyncManager")
        base = number(source, f"{name}.object_base", 16)
        entries = field(source, f"{name}.entries")
        if not isinstance(entries, list) or not entries:
            raise SourceError(f"field '{name}.entries' must be a non-empty list")
        bits = 0
        body = bytearray()
        for c in range(channels):
            for position, entry in enumerate(entries):
                where = f"{name}.entries[{position}]"
                subindex = number(entry, "subindex", 8)
                type_code = DATA_TYPES.get(field(entry, "type"))
                if type_code is None:
                    raise SourceError(f"field '{where}.type' = {entry['type']!r} is not one of "
                                      f"{', '.join(sorted(DATA_TYPES))}")
                length = number(entry, "bits", 8)
                if length == 0:
                    raise SourceError(f"field '{where}.bits' must not be 0")
                index = 0 if subindex == 0 else base + c
                body += words(index) + bytes([subindex, 0, type_code, length]) + words(0)
                bits += length
        count = channels * len(entries)
        if count > 255:
            raise SourceError(f"{name} has {count} entries, more than 255")
        record = number(managers[sm], "length", 16)
        if bits != 8 * record:
            raise SourceError(f"{name} maps {bits} bits but SyncManager {sm} holds {8 * record}")
        header = words(number(source, f"{name}.index", 16))
        header += bytes([count, sm, 0, string_ref(f"{name}.name")]) + words(0)
        image += category(kind, header + body)

    image += words(CATEGORY_END)

    size = kbit * 128
    if len(image) > size:
        raise SourceError(f"image is {len(image)} bytes, larger than the {size}-byte EEPROM")
    return bytes(image) + b"\xFF" * (size - len(image))


def main():
    parser = argparse.ArgumentParser(description="Generate the SII EEPROM image.")
    parser.add_argument("source", help="terminal source (JSON)")
    parser.add_argument("-o", "--output", required=True, help="image, one hex byte per line")
    args = parser.parse_args()

    try:
        with open(args.source, encoding="utf-8") as handle:
            source = json.load(handle)
        if not isinstance(source, dict):
            raise SourceError("the source must be a JSON object")
        image = build(source)
    except OSError as error:
        print(f"sii_image: error: cannot read {args.source}: {error.strerror}", file=sys.stderr)
        return 1
    except json.JSONDecodeError as error:
        print(f"sii_image: error: {args.source} is not valid JSON: {error}", file=sys.stderr)
        return 1
    except SourceError as error:
        print(f"sii_image: error: {args.source}: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w", encoding="ascii") as handle:
        handle.write("".join(f"{byte:02x}\n" for byte in image))
    return 0


if __name__ == "__main__":
    sys.exit(main())
