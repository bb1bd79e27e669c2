"""Give each committed input file the modification time that it had when its content was first
built, so that make redoes a stage when the content of its inputs changes, not their dates.

A fresh checkout gives every file the time of the checkout, which is newer than any result kept
in a build folder from an earlier checkout, and make would then redo every stage. The build folder
keeps a manifest of each input's SHA-256 and the time it was first seen with that content. A file
whose content is in the manifest gets that time back; a new or changed file keeps its checkout
time, which is newer than every result made before it, and is entered with that time.

Usage: python3 scripts/restamp.py BUILD_DIR
Run by the Makefile before anything else. Outside a git checkout it does nothing and says so.
"""
import hashlib
import json
import os
import subprocess
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: restamp.py BUILD_DIR")
    build = sys.argv[1]
    try:
        listed = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    except (OSError, subprocess.CalledProcessError):
        print("restamp: not a git checkout, modification times left as they are")
        return
    os.makedirs(build, exist_ok=True)
    manifest_path = os.path.join(build, "input_manifest.json")
    manifest = {}
    if os.path.exists(manifest_path):
        with open(manifest_path) as handle:
            manifest = json.load(handle)
    restored = entered = 0
    for name in listed.decode().split("\0"):
        if not name or not os.path.isfile(name) or os.path.islink(name):
            continue
        with open(name, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        seen = manifest.get(name)
        if seen and seen["sha256"] == digest:
            if os.stat(name).st_mtime_ns != seen["mtime_ns"]:
                os.utime(name, ns=(seen["mtime_ns"], seen["mtime_ns"]))
                restored += 1
        else:
            manifest[name] = {"sha256": digest, "mtime_ns": os.stat(name).st_mtime_ns}
            entered += 1
    if restored or entered:
        temporary = manifest_path + ".tmp"
        with open(temporary, "w") as handle:
            json.dump(manifest, handle, indent=0, sort_keys=True)
        os.replace(temporary, manifest_path)
        print(f"restamp: {restored} files given back their build times, {entered} new or changed")


if __name__ == "__main__":
    main()
