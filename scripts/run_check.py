#!/usr/bin/env python3
"""Run one simulation of a check and judge it by its testbench's verdict line."""

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="what the run checks, for the closing line")
    parser.add_argument("--log", required=True)
    parser.add_argument("--verdict", required=True, help="start of the testbench's PASS or FAIL line")
    parser.add_argument("--want", choices=("pass", "fail"), default="pass",
                        help="fail for a broken input, which the check must catch")
    parser.add_argument("--expect", help="a line that a wanted failure must also print")
    parser.add_argument("--show", default="^ERROR", help="lines of the log to print")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command")

    # run
    try:
        with open(arguments.log, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"{arguments.name}: FAIL, the simulation ran past {arguments.timeout:.0f} s, see {arguments.log}")
        return 1
    except OSError as error:
        print(f"{arguments.name}: FAIL, the simulation could not start: {error}")
        return 1
    lines = open(arguments.log, errors="replace").read().splitlines()

    # testbench lines
    show = re.compile(arguments.show)
    shown = [line for line in lines if show.search(line)]
    for line in shown[:40]:
        print(f"  {line}")
    if len(shown) > 40:
        print(f"  ... {len(shown) - 40} more lines in {arguments.log}")

    # verdict
    passed = any(line.startswith(f"{arguments.verdict} PASS") for line in lines)
    failed = any(line.startswith(f"{arguments.verdict} FAIL") for line in lines)
    if passed == failed:
        print(f"{arguments.name}: FAIL, no verdict from the testbench (exit {status}), see {arguments.log}")
        for line in lines[-15:]:
            print(f"  | {line}")
        return 1
    if arguments.want == "pass":
        if passed and status == 0:
            print(f"{arguments.name}: PASS")
            return 0
        print(f"{arguments.name}: FAIL (exit {status})")
        return 1

    # A wanted failure must be the testbench's own, with a non-zero exit and the expected finding
    expected = arguments.expect is None or any(re.search(arguments.expect, line) for line in lines)
    if failed and status != 0 and expected:
        print(f"{arguments.name}: PASS, the check failed on the broken input as it must")
        return 0
    if passed:
        print(f"{arguments.name}: FAIL, the check passed on a broken input")
    elif status == 0:
        print(f"{arguments.name}: FAIL, the testbench failed but the simulation exited 0")
    else:
        print(f"{arguments.name}: FAIL, the testbench failed without the expected finding /{arguments.expect}/")
    return 1


if __name__ == "__main__":
    sys.exit(main())
