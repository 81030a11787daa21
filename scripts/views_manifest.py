#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from itertools import zip_longest
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_but_date(first, second):
    with open(first, "rb") as one, open(second, "rb") as other:
        for left, right in zip_longest(one, other):
            if left != right and not (left or b"").startswith(b"*DATE") and not (right or b"").startswith(b"*DATE"):
                return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--rules", required=True, help="the kit's extraction rule set")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    views = Path(args.views)
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()

    # both corners read the one extraction, so a difference beyond the date means a stale copy
    slow, fast = (next(name for name in args.files if name.endswith(suffix)) for suffix in ("_ss.spef", "_ff.spef"))
    if not same_but_date(views / slow, views / fast):
        sys.exit(f"FAIL {slow} and {fast} differ beyond their *DATE line")

    width = max(len(name) for name in args.files)
    lines = [
        "nhr hand-off views",
        "",
        f"commit  {commit}" + (" with uncommitted changes" if changes else ""),
        f"run     {args.run}",
        "",
        f"{'file':<{width}}  {'bytes':>11}  sha256",
    ]
    for name in args.files:
        path = views / name
        lines.append(f"{name:<{width}}  {path.stat().st_size:>11}  {sha256(path)}")
    lines += [
        "",
        f"{slow} and {fast} come from one extraction with the kit's only rule set ({Path(args.rules).name}),",
        "so they are equal apart from their *DATE line. The SS and FF timing differ by the Liberty alone.",
    ]
    (views / "MANIFEST").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
