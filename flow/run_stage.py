#!/usr/bin/env python3
"""Run a flow stage again only when the content of its inputs changed."""
import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(inputs, variables, command):
    sha = hashlib.sha256()
    for path in sorted(set(inputs)):
        sha.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    for name in sorted(set(variables)):
        sha.update(f"{name}={os.environ.get(name, '')}\0".encode())
    sha.update("\0".join(command).encode())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="stage folder under build/")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--vars", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.stage}: missing input {' '.join(missing)}")

    os.makedirs(args.stage, exist_ok=True)
    stamp = os.path.join(args.stage, "inputs.sha256")
    current = digest(args.inputs, args.vars, command)
    previous = open(stamp).read().strip() if os.path.isfile(stamp) else ""
    if current == previous and all(os.path.exists(path) for path in args.outputs):
        print(f"{args.stage}: inputs unchanged, kept")
        return

    if os.path.isfile(stamp):
        os.remove(stamp)
    log_path = os.path.join(args.stage, "stage.log")
    start = time.time()
    print(f"{args.stage}: running, log in {log_path}", flush=True)
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, STAGE_DIGEST=current))
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        subprocess.run(["tail", "-n", "30", log_path])
        sys.exit(f"{args.stage}: failed after {minutes:.1f} min (exit {result.returncode})")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{args.stage}: finished without {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(current + "\n")
    print(f"{args.stage}: done in {minutes:.1f} min")


if __name__ == "__main__":
    main()
