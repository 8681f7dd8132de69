#!/usr/bin/env python3
# ============================================================================
# check_image.py
# Firmware layout, protected image and stack check
# ============================================================================

import argparse
import re
import sys

RAM_BYTES = 128 * 1024
WORDS     = RAM_BYTES // 4
SYMBOLS   = ("_start", "__data_load", "__protect_end", "__data_start", "__data_end",
             "__bss_start", "__bss_end", "__stack_top")


def read_symbols(path, errors):
    symbols = {}
    try:
        with open(path, encoding="ascii") as handle:
            for number, line in enumerate(handle, start=1):
                if not line.strip():
                    continue
                match = re.fullmatch(r"([0-9a-fA-F]{8})\s+\S\s+(\S+)\s*", line)
                if not match:
                    errors.append(f"{path}:{number}: cannot parse symbol line {line.rstrip()!r}")
                    continue
                symbols[match.group(2)] = int(match.group(1), 16)
    except OSError as error:
        errors.append(f"cannot read {path}: {error.strerror}")
    return symbols


def read_hex(path, errors):
    words = []
    try:
        with open(path, encoding="ascii") as handle:
            for number, line in enumerate(handle, start=1):
                if not re.fullmatch(r"[0-9a-f]{8}", line.strip()):
                    errors.append(f"{path}:{number}: not one 32-bit hex word: {line.rstrip()!r}")
                    return None
                words.append(int(line, 16))
    except OSError as error:
        errors.append(f"cannot read {path}: {error.strerror}")
        return None
    return words


def main():
    parser = argparse.ArgumentParser(description="Check the firmware image layout.")
    parser.add_argument("--symbols", required=True, help="nm listing of the ELF")
    parser.add_argument("--hex", required=True, help="RAM image, one word per line")
    parser.add_argument("--protect-end", required=True, help="file with PROTECT_END in decimal")
    parser.add_argument("--min-stack", type=int, required=True, help="smallest stack in bytes")
    args = parser.parse_args()

    errors = []
    symbols = read_symbols(args.symbols, errors)
    words = read_hex(args.hex, errors)
    for name in SYMBOLS:
        if name not in symbols:
            errors.append(f"symbol {name} missing from {args.symbols}")

    if not errors:
        protect_end = symbols["__protect_end"]
        load_end    = symbols["__data_load"] + symbols["__data_end"] - symbols["__data_start"]
        stack       = symbols["__stack_top"] - symbols["__bss_end"]

        if symbols["_start"] != 0:
            errors.append(f"_start is at 0x{symbols['_start']:x}, not at 0")
        if protect_end % 256:
            errors.append(f"PROTECT_END 0x{protect_end:x} is not a multiple of 256")
        if load_end > protect_end:
            errors.append(f"load copy of .data ends at 0x{load_end:x}, past PROTECT_END 0x{protect_end:x}")
        if protect_end > RAM_BYTES:
            errors.append(f"PROTECT_END 0x{protect_end:x} exceeds the {RAM_BYTES}-byte RAM")
        if symbols["__data_start"] < protect_end:
            errors.append(f".data at 0x{symbols['__data_start']:x} lies inside the protected image")
        if symbols["__stack_top"] != RAM_BYTES:
            errors.append(f"stack top 0x{symbols['__stack_top']:x} is not the top of RAM")
        if symbols["__bss_end"] > RAM_BYTES:
            errors.append(f"RAM overflow: .bss ends at 0x{symbols['__bss_end']:x}")
        if stack < args.min_stack:
            errors.append(f"stack region is {stack} bytes, below the {args.min_stack}-byte minimum")

        if len(words) != WORDS:
            errors.append(f"{args.hex} has {len(words)} lines, not {WORDS}")
        elif any(words[protect_end // 4:]):
            errors.append(f"{args.hex} holds data past PROTECT_END")

        try:
            with open(args.protect_end, encoding="ascii") as handle:
                text = handle.read().strip()
            if text != str(protect_end):
                errors.append(f"{args.protect_end} holds {text!r}, not {protect_end}")
        except OSError as error:
            errors.append(f"cannot read {args.protect_end}: {error.strerror}")

    if errors:
        for error in errors:
            print(f"FAIL {error}")
        return 1
    print(f"ok   image {load_end} bytes, PROTECT_END {protect_end}, "
          f"RAM used to 0x{symbols['__bss_end']:x}, stack {stack} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
