#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--stop-on-failure", action="store_true")
    parser.add_argument("steps", nargs="+", help="NAME=COMMAND")
    args = parser.parse_args()

    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    for step in args.steps:
        name, sep, command = step.partition("=")
        if not sep or not name or not command:
            print(f"malformed step: {step!r}")
            return 2
        log = log_dir / f"{name}.log"
        start = time.monotonic()
        with log.open("w") as handle:
            result = subprocess.run(["bash", "-o", "pipefail", "-c", command],
                                    stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start
        if result.returncode == 0:
            passed += 1
            print(f"PASS  {name:24s} {seconds:7.1f} s")
        else:
            failed += 1
            print(f"FAIL  {name:24s} {seconds:7.1f} s  exit {result.returncode}, log {log}")
            tail = log.read_text(errors="replace").splitlines()[-15:]
            for line in tail:
                print(f"      {line}")
            if args.stop_on_failure:
                break
        sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
