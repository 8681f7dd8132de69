#!/usr/bin/env python3
# ============================================================================
# image_hex.py
# Firmware binary to the $readmemh RAM image
# ============================================================================

import argparse
import sys

RAM_BYTES = 128 * 1024


def main():
    parser = argparse.ArgumentParser(description="Write one 32-bit little-endian word per line.")
    parser.add_argument("binary")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.binary, "rb") as handle:
            image = handle.read()
    except OSError as error:
        print(f"image_hex: error: cannot read {args.binary}: {error.strerror}", file=sys.stderr)
        return 1
    if len(image) > RAM_BYTES:
        print(f"image_hex: error: image is {len(image)} bytes, larger than the {RAM_BYTES}-byte RAM",
              file=sys.stderr)
        return 1

    image += bytes(RAM_BYTES - len(image))
    with open(args.output, "w", encoding="ascii") as handle:
        for offset in range(0, RAM_BYTES, 4):
            handle.write(f"{int.from_bytes(image[offset:offset + 4], 'little'):08x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
