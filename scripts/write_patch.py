#!/usr/bin/env python3
"""Unified diff of the project's folders against an edited copy, for eco/."""
import difflib
import pathlib
import sys


def main(edited, folders):
    edited = pathlib.Path(edited)
    lines = []
    for folder in folders:
        names = sorted({path.relative_to(folder) for path in pathlib.Path(folder).rglob("*") if path.is_file()}
                       | {path.relative_to(edited / folder) for path in (edited / folder).rglob("*")
                          if path.is_file()})
        for name in names:
            before = pathlib.Path(folder) / name
            after = edited / folder / name
            old = before.read_text().splitlines(keepends=True) if before.exists() else []
            new = after.read_text().splitlines(keepends=True) if after.exists() else []
            old_label = f"a/{folder}/{name}" if before.exists() else "/dev/null"
            new_label = f"b/{folder}/{name}" if after.exists() else "/dev/null"
            lines += difflib.unified_diff(old, new, old_label, new_label)
    if not lines:
        print("no difference", file=sys.stderr)
        return 1
    sys.stdout.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2:]))
