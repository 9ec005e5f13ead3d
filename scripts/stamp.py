#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Content stamp of a stage's inputs
# ============================================================================
"""Write the SHA-256 of the named files and words to a stamp file.

The stamp is rewritten only when the digest changes, so make redoes a stage
when the content of its inputs changes and not when only their dates do.
A missing input is an error.
"""

import hashlib
import os
import sys


def main(argv):
    if len(argv) < 2:
        sys.stderr.write("usage: stamp.py STAMP [FILE|=WORD]...\n")
        return 2

    stamp = argv[0]
    digest = hashlib.sha256()

    for item in argv[1:]:
        digest.update(item.encode() + b"\0")
        if item.startswith("="):
            continue
        if not os.path.isfile(item):
            sys.stderr.write("stamp.py: missing input %s\n" % item)
            return 1
        with open(item, "rb") as handle:
            digest.update(handle.read())

    line = digest.hexdigest() + "\n"
    old = None
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != line:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
