#!/usr/bin/env python3
"""Copy an RTL file with the reset of one register taken out."""

import argparse
import re
import sys

RESET_BRANCH = re.compile(r"^(\s*)if\s*\(\s*!\s*\w*rst_n\w*\s*\)\s*begin\s*$")


def drop_reset(lines, register):
    """Remove the register's assignments from every reset branch; it then keeps its value in reset."""
    assignment = re.compile(r"^\s*" + re.escape(register) + r"\s*<=[^;]*;\s*$")
    kept = []
    removed = []
    branch_indent = None
    for number, line in enumerate(lines, 1):
        if branch_indent is None:
            match = RESET_BRANCH.match(line)
            if match:
                branch_indent = match.group(1)
        elif re.match(re.escape(branch_indent) + r"end\b", line):
            branch_indent = None
        elif assignment.match(line):
            removed.append(number)
            continue
        kept.append(line)
    return kept, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--file", required=True)
    parser.add_argument("--register", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        lines = open(arguments.file).read().splitlines(keepends=True)
    except OSError as error:
        print(f"drop reset: FAIL, {error}", file=sys.stderr)
        return 1
    kept, removed = drop_reset(lines, arguments.register)
    if len(removed) != 1:
        print(f"drop reset: FAIL, {len(removed)} reset assignments of {arguments.register} in {arguments.file}, "
              "expected exactly one", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.writelines(kept)
    print(f"{arguments.file}:{removed[0]}: reset of {arguments.register} taken out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
