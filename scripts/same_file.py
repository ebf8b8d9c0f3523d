#!/usr/bin/env python3
"""Compare a built file with the SHA-256 that a release recorded.

Exits 0 when the file's SHA-256 equals the recorded one, and 1 when it
differs, when the file is missing or when no recorded value was given.
"""
import argparse
import hashlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("file")
    parser.add_argument("--sha256", default="", help="the recorded SHA-256, 64 hexadecimal digits")
    parser.add_argument("--what", default="file", help="what the file is, for the message")
    args = parser.parse_args()
    if not re.fullmatch(r"[0-9a-f]{64}", args.sha256):
        print(f"same-file: {args.what}: no recorded SHA-256 to compare with ({args.sha256!r})")
        return 1
    try:
        with open(args.file, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        print(f"same-file: {args.what}: {error}")
        return 1
    if digest != args.sha256:
        print(f"same-file: {args.what} DIFFERS: {args.file} has {digest}, the release {args.sha256}")
        return 1
    print(f"same-file: {args.what} is the release's, byte for byte (SHA-256 {digest})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
