#!/usr/bin/env python3
"""Flow stage runner keyed on content"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time


def checkout_relative(text, root):
    """The text with the checkout's own path taken out, so that another checkout gets the same key"""
    return re.sub(re.escape(root) + r"(?![\w.-])", ".", text)


def digest_file(hasher, path, root):
    hasher.update(checkout_relative(os.path.abspath(path), root).encode())
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", help="build folder of the design")
    parser.add_argument("stage")
    parser.add_argument("--after", action="append", default=[],
                        help="earlier stage, as STAGE or FOLDER/STAGE with FOLDER relative to work")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--result", action="append", default=[],
                        help="file that the stage must leave behind")
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit(f"stage {args.stage}: no command")

    stamps = os.path.join(args.work, "stamps")
    os.makedirs(stamps, exist_ok=True)
    stamp = os.path.join(stamps, args.stage)

    # Key the stage on its command, its inputs and the keys of the stages before it, each path
    # taken relative to the checkout
    root = os.path.abspath(os.getcwd())
    hasher = hashlib.sha256()
    hasher.update(checkout_relative(" ".join(command), root).encode())
    for earlier in args.after:
        folder, _, name = earlier.rpartition("/")
        path = os.path.join(args.work, folder, "stamps", name)
        if not os.path.exists(path):
            sys.exit(f"stage {args.stage}: stage {earlier} has not run")
        with open(path) as handle:
            hasher.update(handle.read().encode())
    for path in sorted(set(args.inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stage {args.stage}: missing input {path}")
        digest_file(hasher, path, root)
    key = hasher.hexdigest()

    # Skip a stage whose key and results are unchanged
    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == key and all(os.path.exists(r) for r in args.result):
                print(f"stage {args.stage}: up to date ({key[:12]})")
                return 0
        os.remove(stamp)

    log = os.path.join(args.work, f"{args.stage}.log")
    print(f"stage {args.stage}: running, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            handle.flush()
        status = process.wait()
    minutes = (time.time() - start) / 60
    if status != 0:
        print(f"stage {args.stage}: failed after {minutes:.1f} min, see {log}")
        return status
    missing = [r for r in args.result if not os.path.exists(r)]
    if missing:
        print(f"stage {args.stage}: finished without {' '.join(missing)}")
        return 1
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"stage {args.stage}: done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
