#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

OWN_LINE = re.compile(r"^(PASS|FAIL|FIGURE|NOTE)\s")
CLOSING_LINE = re.compile(r"^(\d+) passed, (\d+) failed$")


def settings(words):
    result = {}
    for word in words.split():
        key, equals, value = word.partition("=")
        if not key or not equals:
            sys.exit(f"run_check: setting '{word}' is not KEY=VALUE")
        result[key] = value
    return result


def label(name, run, index):
    parts = [run[key] for key in ("CHECK_MODE", "CHECK_CORNER") if key in run]
    return "_".join([name] + parts) if parts else f"{name}_{index}" if index else name


def main():
    parser = argparse.ArgumentParser(description="Runs a check once for each --run and adds up the results.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--run", action="append", default=[], help="KEY=VALUE words for one session")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("run_check: no command")
    os.makedirs(args.log_dir, exist_ok=True)

    passed = failed = 0
    runs = args.run or [""]
    for index, words in enumerate(runs):
        run = settings(words)
        name = label(args.name, run, index if len(runs) > 1 else 0)
        log_path = os.path.join(args.log_dir, name + ".log")
        environment = dict(os.environ, **run)
        try:
            with open(log_path, "w") as log:
                code = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                      timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"FAIL  {name}: no result within {args.timeout} s (log {log_path})")
            failed += 1
            continue

        # A session that runs out of time, ends without its closing line, or exits with an error that its own lines
        # do not explain counts as a failure.
        closing = None
        with open(log_path, errors="replace") as log:
            for line in log:
                line = line.rstrip("\n")
                if OWN_LINE.match(line):
                    print(line)
                match = CLOSING_LINE.match(line)
                if match:
                    closing = (int(match.group(1)), int(match.group(2)))
        if closing is None:
            print(f"FAIL  {name}: the session ended with code {code} and no result (log {log_path})")
            failed += 1
            continue
        passed += closing[0]
        failed += closing[1]
        if code != 0 and closing[1] == 0:
            print(f"FAIL  {name}: the session ended with code {code} (log {log_path})")
            failed += 1

    print(f"{args.name}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
