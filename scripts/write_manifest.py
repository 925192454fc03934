#!/usr/bin/env python3
"""Writes MANIFEST into a hand-off folder: every other file in it, with its size and sha256."""

import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    args = parser.parse_args()

    if not os.path.isdir(args.folder):
        sys.exit(f"MANIFEST FAIL: {args.folder} is missing")
    manifest = os.path.join(args.folder, "MANIFEST")
    entries = []
    for root, folders, files in os.walk(args.folder):
        folders.sort()
        for name in sorted(files):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.folder)
            if relative in ("MANIFEST", "MANIFEST.tmp"):
                continue
            if os.path.getsize(path) == 0:
                sys.exit(f"MANIFEST FAIL: {relative} is empty")
            entries.append((relative, os.path.getsize(path), sha256(path)))
    if not entries:
        sys.exit(f"MANIFEST FAIL: {args.folder} holds no files")

    with open(manifest + ".tmp", "w", encoding="utf-8") as out:
        out.write(f"# {len(entries)} files: size in bytes, sha256, path\n")
        for relative, size, digest in sorted(entries):
            out.write(f"{size:12d}  {digest}  {relative}\n")
    os.replace(manifest + ".tmp", manifest)
    print(f"{manifest}: {len(entries)} files, {sum(size for _, size, _ in entries) / 1e6:.1f} MB")


main()
