#!/usr/bin/env python3
"""Stack two pictures, one above the other."""

import argparse
import struct
import sys

import klayout.lay as lay

HEADER = struct.Struct("<II")


def rows(picture):
    data = picture.to_bytes()
    width, height = HEADER.unpack_from(data)
    stride = 4 * width
    return [data[HEADER.size + y * stride:HEADER.size + (y + 1) * stride] for y in range(height)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="PNG drawn above, such as the layout before a change")
    parser.add_argument("bottom", help="PNG drawn below, such as the layout after it")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--gap", type=int, default=8, help="rows of background between the two")
    parser.add_argument("--background", default="ff000000", help="ARGB colour of the gap and margins")
    args = parser.parse_args()

    # Read both pictures
    pictures = []
    for path in (args.top, args.bottom):
        try:
            pictures.append(lay.PixelBuffer.read_png(path))
        except Exception as error:
            print(f"stack: cannot read {path}: {error}")
            return 1
    width = max(picture.width() for picture in pictures)
    background = struct.pack("<I", int(args.background, 16))

    # Join the rows, padding the narrower picture on the right
    joined = []
    for index, picture in enumerate(pictures):
        if index > 0:
            joined.extend([background * width] * args.gap)
        pad = background * (width - picture.width())
        joined.extend(row + pad for row in rows(picture))

    # Write the stack
    stack = lay.PixelBuffer.from_bytes(HEADER.pack(width, len(joined)) + b"".join(joined))
    stack.write_png(args.output)
    print(f"stack: wrote {args.output}, {width} x {len(joined)} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
