#!/usr/bin/env python3
# ============================================================================
# mutate.py
# One-change mutant of an RTL module
# ============================================================================

import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"mutate.py: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(
        description="Write a copy of one RTL module with one change, as module NAME_mutant.")
    parser.add_argument("--source", required=True, type=pathlib.Path, help="RTL file, one module named as the file")
    parser.add_argument("--find", required=True, help="text to change; \\n stands for a line break")
    parser.add_argument("--replace", required=True, help="replacement text; \\n stands for a line break")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="mutant file to write")
    args = parser.parse_args()

    if not args.source.is_file():
        fail(f"no file {args.source}")
    text = args.source.read_text()
    find = args.find.replace("\\n", "\n")
    replace = args.replace.replace("\\n", "\n")

    # Change
    if not find:
        fail("empty --find")
    if find == replace:
        fail("--replace equals --find, so the copy would not be a mutant")
    count = text.count(find)
    if count != 1:
        fail(f"'{args.find}' found {count} times in {args.source}, wanted exactly once")
    line = text[:text.index(find)].count("\n") + 1
    text = text.replace(find, replace)

    # Module name
    module = args.source.stem
    header = re.compile(rf"^module\s+{re.escape(module)}\b", re.MULTILINE)
    text, renamed = header.subn(f"module {module}_mutant", text)
    if renamed != 1:
        fail(f"module {module} declared {renamed} times in {args.source}, wanted exactly once")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"{args.source}:{line}: '{args.find}' -> '{args.replace}', written to {args.out}")


if __name__ == "__main__":
    main()
