#!/usr/bin/env python3
"""Copy an RTL tree with a prefix on every module and package that it defines."""

import argparse
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("destination")
    parser.add_argument("--prefix", required=True)
    arguments = parser.parse_args()

    files = sorted(glob.glob(os.path.join(arguments.source, "*.sv")))
    if not files:
        print(f"prefix_modules: no RTL in {arguments.source}", file=sys.stderr)
        sys.exit(1)
    texts = {path: open(path).read() for path in files}
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", text,
                                re.MULTILINE))

    # Names that a hierarchical path or a field could also carry are left alone: only whole words that
    # follow no dot are renamed.
    pattern = re.compile(r"(?<![.\w$])(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    os.makedirs(arguments.destination, exist_ok=True)
    for path, text in texts.items():
        renamed = pattern.sub(lambda match: arguments.prefix + match.group(1), text)
        with open(os.path.join(arguments.destination, arguments.prefix + os.path.basename(path)), "w") as out:
            out.write(renamed)
    print(f"prefix_modules: {len(names)} modules and packages of {len(files)} files renamed to {arguments.prefix}*")


if __name__ == "__main__":
    main()
