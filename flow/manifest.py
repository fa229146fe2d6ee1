#!/usr/bin/env python3
# ===========================================================================
# manifest.py : table of the hand-off files and their run
# ===========================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

KINDS = {".gds": "gds", ".lef": "lef", ".lib": "liberty", ".v": "netlist", ".spef": "spef", ".sdc": "sdc"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A checkout with changes to tracked files is marked, because its commit
# alone does not give the scripts that ran.
def commit():
    head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit("manifest: the checkout's commit cannot be read")
    changed = subprocess.run(["git", "diff", "--quiet", "HEAD"]).returncode != 0
    return head.stdout.strip() + ("-modified" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="table of the hand-off files and their run")
    parser.add_argument("folder", help="hand-off folder, which receives the manifest")
    parser.add_argument("--database", action="append", required=True, metavar="LEVEL=ODB")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    databases = dict(value.split("=", 1) for value in arguments.database)
    faults = []
    for name in arguments.files:
        path = Path(name)
        if not path.is_file():
            faults.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name} is empty")
        elif path.parent.name not in databases:
            faults.append(f"{name} belongs to no level given with --database")
        elif path.suffix not in KINDS:
            faults.append(f"{name} is of no known kind")
    for level, database in databases.items():
        if not Path(database).is_file():
            faults.append(f"database {database} of {level} is missing")
    if faults:
        for fault in faults:
            print(f"manifest: {fault}", file=sys.stderr)
        sys.exit(1)

    run = commit()
    database_sums = {level: sha256(database) for level, database in databases.items()}
    rows = [("file", "level", "kind", "view", "sha256", "commit", "database", "database_sha256")]
    for name in arguments.files:
        path = Path(name)
        level = path.parent.name
        parts = path.name.split(".")
        view = parts[1] if len(parts) == 3 else "-"
        rows.append((str(path.relative_to(folder)), level, KINDS[path.suffix], view, sha256(path),
                     run, databases[level], database_sums[level]))

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    lines = ["  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1] for row in rows]
    (folder / "manifest").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows) - 1} files from commit {run}")


if __name__ == "__main__":
    main()
