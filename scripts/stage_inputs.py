#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def recipe(variant, target):
    result = subprocess.run(["make", "-n", "--no-print-directory", f"FLOW_VARIANT={variant}", target],
                            capture_output=True, text=True)
    pattern = re.compile(r'^\{ echo "(.*)"; sha256sum (.*); \} > (\S+)\.new$')
    for line in result.stdout.splitlines():
        match = pattern.match(line.strip())
        if match and match.group(3) == target:
            return match.group(1), match.group(2).split()
    raise SystemExit(f"FAIL no stamp recipe for {target} in make -n (exit {result.returncode}): "
                     f"{result.stderr.strip()[-300:]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", required=True)
    parser.add_argument("--stamps", required=True, help="folder of the stamps to compare")
    args = parser.parse_args()

    # the stamps name the build's databases by the checkout's path
    root = os.getcwd()
    stamps = sorted(name for name in os.listdir(args.stamps) if name.endswith(".stamp"))
    if not stamps:
        raise SystemExit(f"FAIL no stamps in {args.stamps}")

    differing = 0
    for name in stamps:
        target = os.path.join(root, "build", "flow", args.variant, "stamps", name)
        setting, files = recipe(args.variant, target)
        expected = [setting] + [f"{sha256(path)}  {path}" for path in files]
        with open(os.path.join(args.stamps, name)) as stream:
            recorded = stream.read().splitlines()
        if recorded == expected:
            print(f"same      {args.variant} {name[:-6]}: {len(files)} inputs")
            continue
        differing += 1
        for index in range(max(len(recorded), len(expected))):
            old = recorded[index] if index < len(recorded) else "(none)"
            new = expected[index] if index < len(expected) else "(none)"
            if old != new:
                print(f"DIFFERENT {args.variant} {name[:-6]}: line {index + 1}: {old!r} against {new!r}")
                break

    print(f"stage inputs: {len(stamps) - differing} of {len(stamps)} stamps of {args.variant} equal")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
