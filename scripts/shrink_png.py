#!/usr/bin/env python3
"""Shrink a layout picture by an integer factor"""

import argparse

import numpy
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=2)
    args = parser.parse_args()

    # Read the pixels as 32-bit words
    image = lay.PixelBuffer.read_png(args.source)
    width, height = image.width(), image.height()
    # The byte stream starts with the width and the height.
    words = numpy.frombuffer(image.to_bytes(), dtype=numpy.uint32)[2:].reshape(height, width)

    # Average each block of factor x factor pixels, channel by channel
    factor = args.factor
    height_out, width_out = height // factor, width // factor
    words = words[:height_out * factor, :width_out * factor]
    channels = numpy.stack([(words >> shift) & 0xFF for shift in (0, 8, 16, 24)], axis=-1).astype(numpy.uint32)
    blocks = channels.reshape(height_out, factor, width_out, factor, 4).mean(axis=(1, 3)).round().astype(numpy.uint32)
    packed = blocks[..., 0] | (blocks[..., 1] << 8) | (blocks[..., 2] << 16) | (blocks[..., 3] << 24)

    # Write the smaller picture
    header = numpy.array([width_out, height_out], dtype=numpy.uint32)
    small = lay.PixelBuffer.from_bytes(numpy.concatenate([header, packed.ravel()]).astype(numpy.uint32).tobytes())
    small.write_png(args.target)
    print(f"shrink_png: {args.source} {width}x{height} -> {args.target} {width_out}x{height_out}")


if __name__ == "__main__":
    main()
