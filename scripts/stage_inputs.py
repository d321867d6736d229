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


def recipe(root, variant, target):
    # make -n still runs every line that calls $(MAKE), and the synthesis line tees into
    # the stage folder, so synthesis and the release databases are taken as up to date.
    synthesis = os.path.join(root, "build", "flow", "results", "ihp-sg13g2", "rpr_fsu", variant, "1_synth.odb")
    result = subprocess.run(["make", "-n", "--no-print-directory", f"FLOW_VARIANT={variant}", "-o", synthesis,
                             "-o", "release-database", "-o", "status-release-database", target],
                            capture_output=True, text=True)
    pattern = re.compile(r'^\{ echo "(.*)"; sha256sum (.*); \} > (\S+)\.new$')
    for line in result.stdout.splitlines():
        match = pattern.match(line.strip())
        if match and match.group(3) == target:
            return match.group(1), match.group(2).split()
    raise SystemExit(f"FAIL no stamp recipe for {target} in make -n (exit {result.returncode}): "
                     f"{result.stderr.strip()[-300:]}")


def recorded_checkout(recorded, files, root):
    for index, path in enumerate(files):
        if not path.startswith(root + os.sep) or index + 1 >= len(recorded):
            continue
        named = recorded[index + 1].split("  ", 1)[-1]
        suffix = path[len(root):]
        if named.endswith(suffix) and len(named) > len(suffix):
            return named[:-len(suffix)]
    return root


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", required=True)
    parser.add_argument("--stamps", required=True, help="folder of the stamps to compare")
    parser.add_argument("--build", help="build folder that holds the stamps' databases "
                        "(default: the folder three levels above the stamps)")
    args = parser.parse_args()

    root = os.getcwd()
    build = os.path.abspath(args.build or os.path.join(args.stamps, os.pardir, os.pardir, os.pardir))
    if not os.path.isdir(os.path.join(build, "flow")):
        raise SystemExit(f"FAIL {build} holds no flow folder")
    stamps = sorted(name for name in os.listdir(args.stamps) if name.endswith(".stamp"))
    if not stamps:
        raise SystemExit(f"FAIL no stamps in {args.stamps}")

    # The stamps name files by the path of the checkout that wrote them. Files of the
    # build are hashed in the build folder given and the others in this checkout, and
    # every name is compared with this checkout's path put back to the recorded one.
    here = root + os.sep
    built = os.path.join(root, "build") + os.sep
    differing = 0
    checkouts = set()
    for name in stamps:
        with open(os.path.join(args.stamps, name)) as stream:
            recorded = stream.read().splitlines()
        target = os.path.join(root, "build", "flow", args.variant, "stamps", name)
        setting, files = recipe(root, args.variant, target)
        checkout = recorded_checkout(recorded, files, root)
        checkouts.add(checkout)
        there = checkout + os.sep

        expected = [setting.replace(here, there)]
        for path in files:
            local = os.path.join(build, path[len(built):]) if path.startswith(built) else path
            if not os.path.isfile(local):
                raise SystemExit(f"FAIL {name}: input {local} is missing")
            named = there + path[len(here):] if path.startswith(here) else path
            expected.append(f"{sha256(local)}  {named}")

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

    print(f"stamps written in {', '.join(sorted(checkouts))}, databases read in {build}")
    print(f"stage inputs: {len(stamps) - differing} of {len(stamps)} stamps of {args.variant} equal")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
