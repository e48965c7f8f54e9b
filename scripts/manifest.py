#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    missing = [path for path in [args.database, *args.views] if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        for path in missing:
            print(f"FAIL: {path} is missing or empty")
        return 1

    # A view written from a working tree with changes is marked as such
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    manifest = {
        "design": "andrias_lpm",
        "commit": git("rev-parse", "HEAD").strip(),
        "modified_files": changed,
        "database": {"file": args.database, "bytes": os.path.getsize(args.database), "sha256": sha256(args.database)},
        "views": [
            {"file": os.path.basename(path), "bytes": os.path.getsize(path), "sha256": sha256(path)}
            for path in args.views
        ],
        "written_by": "scripts/manifest.py",
    }
    with open(args.out, "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    for view in manifest["views"]:
        print(f"{view['file']:28} {view['bytes']:>12} {view['sha256']}")
    print(f"commit {manifest['commit']}, {len(changed)} modified files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
