#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(paths, settings):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(path.encode())
        if os.path.isdir(path):
            names = sorted(os.path.join(path, name) for name in os.listdir(path))
            for name in names:
                if os.path.isfile(name):
                    hasher.update(name.encode())
                    with open(name, "rb") as handle:
                        hasher.update(handle.read())
        elif os.path.isfile(path):
            with open(path, "rb") as handle:
                hasher.update(handle.read())
        else:
            sys.exit(f"stage input missing: {path}")
    for setting in settings:
        hasher.update(setting.encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True, help="hash file kept beside the result")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()

    command = arguments.command
    if command and command[0] == "--":
        command = command[1:]

    current = digest(arguments.inputs, arguments.settings)
    previous = ""
    if os.path.isfile(arguments.stamp):
        with open(arguments.stamp) as handle:
            previous = handle.read().strip()
    outputs_present = all(os.path.exists(path) for path in arguments.outputs)

    if current == previous and outputs_present:
        print(f"{arguments.name}: inputs unchanged, result kept")
        return 0

    # A failed or interrupted run must not leave a valid stamp behind.
    if os.path.exists(arguments.stamp):
        os.remove(arguments.stamp)

    print(f"{arguments.name}: running")
    start = time.time()
    result = subprocess.run(command)
    elapsed = time.time() - start
    print(f"{arguments.name}: finished in {elapsed / 60:.1f} min with exit code {result.returncode}")
    if result.returncode != 0:
        return result.returncode

    os.makedirs(os.path.dirname(os.path.abspath(arguments.stamp)), exist_ok=True)
    with open(arguments.stamp, "w") as handle:
        handle.write(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
