#!/usr/bin/env python3
"""Run a check on a bad input and require its failure"""
import subprocess
import sys


def main():
    if "--" not in sys.argv:
        sys.exit("usage: expect_fail.py PHRASE... -- COMMAND...")
    split = sys.argv.index("--")
    phrases = sys.argv[1:split]
    command = sys.argv[split + 1:]
    print(f"expect_fail: {' '.join(command[:6])} ...", flush=True)

    # Run the check and keep what it printed
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("FAIL", "ERROR")) or "FAIL" in line.split()[:3]:
            print(f"  {line}")

    # Treat a pass, or a failure for another reason, as a fault of the check
    missing = [phrase for phrase in phrases if phrase not in result.stdout]
    if result.returncode == 0:
        print("\n".join(lines[-10:]))
        sys.exit("expect_fail: the bad input passed")
    if missing:
        print("\n".join(lines[-20:]))
        sys.exit(f"expect_fail: exit {result.returncode}, but without: {'; '.join(missing)}")
    print(f"expect_fail: rejected as it must be (exit {result.returncode}, {len(phrases)} expected findings)")


if __name__ == "__main__":
    main()
