#!/usr/bin/env python3
import hashlib
import os
import subprocess
import sys


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, output = sys.argv[1], sys.argv[2]
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=normal").splitlines() if line.strip()]
    files = []
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.join(root, name)
            if os.path.abspath(path) == os.path.abspath(output):
                continue
            digest = hashlib.sha256()
            with open(path, "rb") as data:
                for block in iter(lambda: data.read(1 << 20), b""):
                    digest.update(block)
            files.append((os.path.relpath(path, folder), os.path.getsize(path), digest.hexdigest()))
    if not files:
        sys.exit(f"manifest: {folder} holds no file")
    lines = [f"commit {commit}",
             f"tree {'clean' if not changed else f'not clean, {len(changed)} paths changed or untracked'}"]
    lines += [f"  {line}" for line in changed]
    lines.append("")
    lines.append(f"{'bytes':>12}  sha256{' ' * 60}file")
    lines += [f"{size:>12}  {digest}  {path}" for path, size, digest in sorted(files)]
    with open(output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"manifest: {output}, {len(files)} files, commit {commit[:7]}, tree {'clean' if not changed else 'not clean'}")


if __name__ == "__main__":
    main()
