#!/usr/bin/env python3
"""Writes the manifest of the hand-off views: level, release, ECO, view, corner or mode, file, size, hash and commit."""
import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path


def checkout():
    """The commit of the checkout, marked when tracked files differ from it."""
    commit = subprocess.run(['git', 'rev-parse', '--short=7', 'HEAD'], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(['git', 'status', '--porcelain', '--untracked-files=no'], capture_output=True, text=True, check=True).stdout
    return commit + ('+changes' if changes.strip() else '')


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True)
    parser.add_argument('--source', action='append', default=[], help='LEVEL=RELEASE:ECO, the ECO empty where none applies')
    parser.add_argument('views', nargs='+', help='LEVEL:VIEW:CORNER_OR_MODE:FILE, with the third field empty where none applies')
    args = parser.parse_args()
    commit = checkout()
    rows, faults = [], []
    sources = {}
    for source in args.source:
        level, _, origin = source.partition('=')
        release, colon, eco = origin.partition(':')
        if not level or not release or not colon:
            faults.append(f'unreadable source {source}')
            continue
        sources[level] = (release, eco or '-')
    for view in args.views:
        fields = view.split(':')
        if len(fields) != 4 or not fields[0] or not fields[1] or not fields[3]:
            faults.append(f'unreadable entry {view}')
            continue
        level, kind, condition, name = fields
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f'{name} is missing or empty')
            continue
        if level not in sources:
            faults.append(f'no release is given for {level}')
            continue
        rows.append([level, *sources[level], kind, condition or '-', name, path.stat().st_size, digest(path), commit])
    for fault in faults:
        print(f'FAULT {fault}', file=sys.stderr)
    if faults:
        return 1
    with open(args.out, 'w', newline='') as stream:
        table = csv.writer(stream)
        table.writerow(['level', 'release', 'eco', 'view', 'corner_or_mode', 'file', 'bytes', 'sha256', 'commit'])
        table.writerows(rows)
    print(f'{args.out}: {len(rows)} files at commit {commit}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
