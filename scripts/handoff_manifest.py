#!/usr/bin/env python3
"""Writes the manifest of the hand-off views: the hand-off's release, level, the release that laid the level out,
ECO, view, corner or mode, the grades that a view serves, file, size, hash and commit. Every grade of a level must have each view that another grade of it has."""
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


def describe(kind, condition):
    return f'{kind} view' + (f' for {condition}' if condition else '')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True)
    parser.add_argument('--release', required=True, help="the hand-off's release")
    parser.add_argument('--grades', required=True, help='the grades of the hand-off, separated by commas')
    parser.add_argument('--source', action='append', default=[], help='LEVEL=RELEASE:ECO, the ECO empty where none applies')
    parser.add_argument('views', nargs='+',
                        help='LEVEL:VIEW:CORNER_OR_MODE:GRADES:FILE, the third field empty where none applies and the grades '
                        'separated by commas')
    args = parser.parse_args()
    commit = checkout()
    grades = [grade for grade in args.grades.split(',') if grade]
    rows, faults = [], []
    if not grades:
        faults.append(f'unreadable grades {args.grades}')
    sources = {}
    for source in args.source:
        level, _, origin = source.partition('=')
        release, colon, eco = origin.partition(':')
        if not level or not release or not colon:
            faults.append(f'unreadable source {source}')
            continue
        sources[level] = (release, eco or '-')
    served = {}
    for view in args.views:
        fields = view.split(':')
        if len(fields) != 5 or not fields[0] or not fields[1] or not fields[3] or not fields[4]:
            faults.append(f'unreadable entry {view}')
            continue
        level, kind, condition, serves, name = fields
        serves = serves.split(',')
        unknown = [grade for grade in serves if grade not in grades]
        if unknown:
            faults.append(f'{name} serves {", ".join(unknown)}, not a grade of the hand-off')
            continue
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f'{name} is missing or empty')
            continue
        if level not in sources:
            faults.append(f'no release is given for {level}')
            continue
        for grade in serves:
            key = (level, kind, condition, grade)
            if key in served:
                faults.append(f'{served[key]} and {name} are both the {describe(kind, condition)} of {level} at {grade}')
            served[key] = name
        rows.append([args.release, level, *sources[level], kind, condition or '-', ' '.join(serves), name, path.stat().st_size,
                     digest(path), commit])

    for level in sorted({key[0] for key in served}):
        views = sorted({key[1:3] for key in served if key[0] == level})
        for kind, condition in views:
            for grade in grades:
                if (level, kind, condition, grade) not in served:
                    faults.append(f'{level} has no {describe(kind, condition)} at {grade}')

    for fault in faults:
        print(f'FAULT {fault}', file=sys.stderr)
    if faults:
        return 1
    with open(args.out, 'w', newline='') as stream:
        table = csv.writer(stream)
        table.writerow(['handoff', 'level', 'release', 'eco', 'view', 'corner_or_mode', 'grades', 'file', 'bytes', 'sha256', 'commit'])
        table.writerows(rows)
    print(f'{args.out}: release {args.release}, {len(rows)} files for {", ".join(grades)} at commit {commit}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
