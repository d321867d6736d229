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


STAMP_LINE = re.compile(r'^\{ echo "(.*)"; sha256sum (.*); \} > (\S+)\.new$')


def make_environment(defaults):
    environment = dict(os.environ)
    if not defaults:
        return environment

    # A calling make passes its command-line variables in MAKEFLAGS and as environment
    # variables, and the stamps' make would take them over its own defaults.
    flags = environment.pop("MAKEFLAGS", "")
    environment.pop("MAKEOVERRIDES", None)
    environment.pop("MFLAGS", None)
    _, separator, overrides = flags.partition("-- ")
    for assignment in re.split(r"(?<!\\) ", overrides) if separator else []:
        environment.pop(re.match(r"[^:+?!=]*", assignment).group(0), None)
    return environment


def dry_run(root, variant, targets, defaults):
    # make -n still runs every line that calls $(MAKE), and the synthesis line tees into
    # the stage folder, so synthesis and the release databases are taken as up to date.
    synthesis = os.path.join(root, "build", "flow", "results", "ihp-sg13g2", "rpr_fsu", variant, "1_synth.odb")
    result = subprocess.run(["make", "-n", "--no-print-directory", f"FLOW_VARIANT={variant}", "-o", synthesis,
                             "-o", "release-database", "-o", "status-release-database"] + targets,
                            capture_output=True, text=True, env=make_environment(defaults))
    return result, [STAMP_LINE.match(line.strip()) for line in result.stdout.splitlines()]


def recipe(root, variant, target, defaults):
    result, matches = dry_run(root, variant, [target], defaults)
    for match in matches:
        if match and match.group(3) == target:
            return match.group(1), match.group(2).split()
    raise SystemExit(f"FAIL no stamp recipe for {target} in make -n (exit {result.returncode}): "
                     f"{result.stderr.strip()[-300:]}")


def written_stamps(root, variant, defaults):
    folder = os.path.join(root, "build", "flow", variant, "stamps")
    result, matches = dry_run(root, variant, ["final", os.path.join(folder, "synth.stamp")], defaults)
    if result.returncode != 0:
        raise SystemExit(f"FAIL make -n final for {variant} (exit {result.returncode}): {result.stderr.strip()[-300:]}")
    return {os.path.basename(match.group(3)) for match in matches
            if match and os.path.dirname(match.group(3)) == folder}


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
    parser.add_argument("--recorded-databases", action="store_true",
                        help="compare a database that the build lacks (a file of its flow folder) by its path alone, "
                        "with the hash that the stamp records")
    parser.add_argument("--all-stages", action="store_true",
                        help="fail on a stamp that the checkout writes for the variant and the folder lacks")
    parser.add_argument("--default-settings", action="store_true",
                        help="read the Makefile without the command-line variables of a make that runs this script")
    args = parser.parse_args()

    root = os.getcwd()
    build = os.path.abspath(args.build or os.path.join(args.stamps, os.pardir, os.pardir, os.pardir))
    if not args.recorded_databases and not os.path.isdir(os.path.join(build, "flow")):
        raise SystemExit(f"FAIL {build} holds no flow folder")
    try:
        stamps = sorted(name for name in os.listdir(args.stamps) if name.endswith(".stamp"))
    except OSError as error:
        raise SystemExit(f"FAIL cannot read {args.stamps} ({error.strerror})")
    if not stamps:
        raise SystemExit(f"FAIL no stamps in {args.stamps}")

    # The stamps name files by the path of the checkout that wrote them. Files of the
    # build are hashed in the build folder given and the others in this checkout, and
    # every name is compared with this checkout's path put back to the recorded one.
    here = root + os.sep
    built = os.path.join(root, "build") + os.sep
    flow = os.path.join(root, "build", "flow") + os.sep
    differing = 0
    unhashed = 0
    checkouts = set()
    for name in stamps:
        with open(os.path.join(args.stamps, name)) as stream:
            recorded = stream.read().splitlines()
        target = os.path.join(root, "build", "flow", args.variant, "stamps", name)
        setting, files = recipe(root, args.variant, target, args.default_settings)
        checkout = recorded_checkout(recorded, files, root)
        checkouts.add(checkout)
        there = checkout + os.sep

        hashes = {}
        for line in recorded[1:]:
            digest, _, named = line.partition("  ")
            hashes.setdefault(named, digest)

        # Only the flow folder holds databases. The patched source copies beside it come
        # from committed patches, so they are hashed even with --recorded-databases.
        expected = [setting.replace(here, there)]
        missing = 0
        for path in files:
            local = os.path.join(build, path[len(built):]) if path.startswith(built) else path
            named = there + path[len(here):] if path.startswith(here) else path
            if os.path.isfile(local):
                expected.append(f"{sha256(local)}  {named}")
            elif args.recorded_databases and path.startswith(flow):
                expected.append(f"{hashes.get(named, '(not in the stamp)')}  {named}")
                missing += 1
            else:
                raise SystemExit(f"FAIL {name}: input {local} is missing")
        unhashed += missing

        if recorded == expected:
            note = f", {missing} database{'s' if missing > 1 else ''} not hashed" if missing else ""
            print(f"same      {args.variant} {name[:-6]}: {len(files)} inputs{note}")
            continue
        differing += 1
        for index in range(max(len(recorded), len(expected))):
            old = recorded[index] if index < len(recorded) else "(none)"
            new = expected[index] if index < len(expected) else "(none)"
            if old != new:
                print(f"DIFFERENT {args.variant} {name[:-6]}: line {index + 1}: {old!r} against {new!r}")
                break

    total = len(stamps)
    if args.all_stages:
        for name in sorted(written_stamps(root, args.variant, args.default_settings) - set(stamps)):
            print(f"DIFFERENT {args.variant} {name[:-6]}: the checkout writes this stamp and {args.stamps} has none")
            differing += 1
            total += 1

    print(f"stamps written in {', '.join(sorted(checkouts))}, databases read in {build}")
    if args.recorded_databases:
        print(f"not hashed: {unhashed} databases missing from {build}, compared by path with the hash in their stamp")
    print(f"stage inputs: {total - differing} of {total} stamps of {args.variant} equal")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
