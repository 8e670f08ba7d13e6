#!/usr/bin/env python3
"""Release checksums against rebuilt views"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

# Headings of doc/release.rst's checksum blocks and the build folder of each
BUILDS = {
    "Base": "base",
    "Final": "final",
    "Base ECO 1": "base-eco1",
    "Final ECO 1": "final-eco1",
    "Grade base": "164-base",
    "Grade final": "164-final",
    "ECO 2 base": "164-base-eco2",
    "ECO 2 final": "164-final-eco2",
    "Spin base": "lp-base",
    "Spin final": "lp-final",
}

HEADING = re.compile(r"^(Release \S+)\s*$")
BLOCK_TITLE = re.compile(r"^([A-Z][A-Za-z0-9 ]*):\s*$")
SUM_LINE = re.compile(r"^\s+([0-9a-f]{64})  (\S+)\s*$")


def read_blocks(text, release):
    """Checksum blocks of one release section, by build"""
    blocks = {}
    section = None
    title = None
    for number, line in enumerate(text.splitlines(), 1):
        heading = HEADING.match(line)
        if heading:
            section = heading.group(1)
            title = None
            continue
        if section != release:
            continue
        block_title = BLOCK_TITLE.match(line)
        if block_title:
            title = block_title.group(1)
            continue

        # A line at the margin other than the block's directive ends the block
        if line and not line[0].isspace() and not line.startswith(".. code-block"):
            title = None
            continue
        entry = SUM_LINE.match(line)
        if entry:
            if title not in BUILDS:
                sys.exit(f"release sums: line {number}: checksum under an unknown heading '{title}'")
            blocks.setdefault(title, []).append((entry.group(1), entry.group(2), number))
        elif title and re.match(r"^\s+\S", line) and not line.strip().startswith(".."):
            sys.exit(f"release sums: line {number}: cannot read '{line.strip()}'")
    return blocks


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--notes", default="doc/release.rst")
    parser.add_argument("--release", required=True, help="section title, such as 'Release 1.1'")
    parser.add_argument("--build-root", default="build")
    parser.add_argument("--builds", nargs="+", required=True, help="headings to compare, such as Base 'Final ECO 1'")
    args = parser.parse_args()

    blocks = read_blocks(Path(args.notes).read_text(), args.release)
    compared = 0
    differ = 0
    for title in args.builds:
        if title not in blocks:
            sys.exit(f"release sums: no checksum block '{title}' in {args.release} of {args.notes}")
        views = Path(args.build_root) / BUILDS[title] / "views"
        print(f"release sums: {args.release}, {title}, against {views}")
        for expected, name, number in blocks[title]:
            path = views / name
            if not path.is_file():
                sys.exit(f"release sums: {path} is missing (line {number} of {args.notes})")
            actual = sha256(path)
            compared += 1
            if actual == expected:
                print(f"  same    {name}")
            else:
                differ += 1
                print(f"  DIFFERS {name}: {actual} against {expected}")
    print(f"release sums: {compared} files compared, {differ} differ")
    if compared == 0:
        sys.exit("release sums: nothing was compared")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
