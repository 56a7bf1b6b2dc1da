#!/usr/bin/env python3
"""Manifest of the hand-off folder, refused where a file is missing or empty."""

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="hand-off files, relative to the folder")
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--output", required=True, help="manifest to write")
    parser.add_argument("--source", action="append", default=[], help="file that the hand-off was built from")
    parser.add_argument("--signoff", help="report.json of the sign-off run that the hand-off quotes")
    parser.add_argument("--release", help="line that names the release and how its layout was made")
    args = parser.parse_args()

    folder = Path(args.folder)
    output = Path(args.output)
    output.unlink(missing_ok=True)

    bad = []
    for name in args.files:
        path = folder / name
        if not path.is_file():
            bad.append(f"{path} is missing")
        elif path.stat().st_size == 0:
            bad.append(f"{path} is empty")
    for name in args.source + ([args.signoff] if args.signoff else []):
        if not Path(name).is_file():
            bad.append(f"source {name} is missing")
    if bad:
        for message in bad:
            print(f"handoff_manifest: {message}", file=sys.stderr)
        sys.exit(f"handoff_manifest: no manifest written, for {len(bad)} missing or empty files")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    lines = [f"# Hand-off of prs, built from commit {commit}"]
    if args.release:
        lines.append(f"# {args.release}")
    if changed:
        lines.append(f"# The work tree differed from that commit in {len(changed)} paths:")
        lines += [f"#   {name}" for name in changed]
    else:
        lines.append("# The work tree was clean.")
    for name in args.source:
        lines.append(f"# source {name} sha256 {sha256(name)}")
    if args.signoff:
        try:
            report = json.loads(Path(args.signoff).read_text())
            inputs = report["inputs"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"handoff_manifest: cannot read {args.signoff}: {error}")
        stale = [name for name, digest in sorted(inputs.items())
                 if not Path(name).is_file() or sha256(name) != digest]
        lines.append(f"# sign-off {args.signoff} sha256 {sha256(args.signoff)}, verdict {report.get('verdict')}")
        lines.append(f"# Inputs of that run changed since it ran: {', '.join(stale) or 'none'}")
    lines.append("")
    rows = [(str((folder / name).stat().st_size), sha256(folder / name), name) for name in args.files]
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'bytes'.rjust(width)}  {'sha256'.ljust(64)}  file")
    lines += [f"{size.rjust(width)}  {digest}  {name}" for size, digest, name in rows]

    part = output.with_name(output.name + ".part")
    part.write_text("\n".join(lines) + "\n")
    part.replace(output)
    print(f"handoff_manifest: {output}, {len(rows)} files from {commit[:12]}"
          f"{f', work tree dirty in {len(changed)} paths' if changed else ''}")


if __name__ == "__main__":
    main()
