#!/usr/bin/env python3
"""Writes the partition's port budgets beside their flat slacks from the flat timing runs of each grade, and
holds the rule that no path meets its budget yet fails flat."""
import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

# the core clock, whose period sets the grade
CLOCK = 'clk'
COLUMNS = ['port', 'direction', 'budget', 'setup_alone', 'setup_flat', 'hold_alone', 'hold_flat', 'broken']


def checkout():
    commit = subprocess.run(['git', 'rev-parse', '--short=7', 'HEAD'], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(['git', 'status', '--porcelain', '--untracked-files=no'], capture_output=True, text=True, check=True).stdout
    return commit + (' with uncommitted changes' if changes.strip() else '')


def read_run(report):
    """Summary lines of one corner's report and its port rows."""
    text = Path(report).read_text()
    head = re.search(r'^flat timing, (\S+) with (\d+) instances? of (\S+), (\S+) corner$', text, re.M)
    worst = re.search(r'^worst setup slack (\S+) ns, worst hold slack (\S+) ns$', text, re.M)
    periods = re.search(r'^clock periods: (.+)$', text, re.M)
    verdict = re.search(r'^flat timing: (pass|fail)$', text, re.M)
    if not head or not periods or not worst or not verdict:
        raise ValueError(f'{report} lacks the header, the clock periods, the worst slacks or the verdict')
    clocks = dict(re.findall(r'(\S+) ([0-9.]+) ns', periods.group(1)))
    if CLOCK not in clocks:
        raise ValueError(f'{report} gives no period for {CLOCK}')
    if re.search(r'^trial:', text, re.M):
        raise ValueError(f'{report} is a trial without the top\'s parasitics')
    ports = Path(report).with_suffix('.ports.tsv')
    with open(ports, newline='') as stream:
        rows = list(csv.reader(stream, delimiter='\t'))
    if not rows or rows[0] != COLUMNS:
        raise ValueError(f'{ports} does not start with the columns {" ".join(COLUMNS)}')
    if len(rows) < 2:
        raise ValueError(f'{ports} holds no port')
    table = {}
    for row in rows[1:]:
        if len(row) != len(COLUMNS):
            raise ValueError(f'{ports}: unreadable row {row}')
        entry = dict(zip(COLUMNS, row))
        for key in COLUMNS[3:7]:
            if entry[key] != '-':
                float(entry[key])
        int(entry['broken'])
        table[entry['port']] = entry
    unannotated = re.search(r'^note: (\d+) drivers without parasitics$', text, re.M)
    return {'top': head.group(1), 'copies': int(head.group(2)), 'block': head.group(3), 'corner': head.group(4),
            'period': clocks[CLOCK], 'setup': worst.group(1), 'hold': worst.group(2), 'verdict': verdict.group(1),
            'faults': re.findall(r'^FAULT (.+)$', text, re.M), 'unannotated': unannotated.group(1) if unannotated else '0',
            'ports': table}


def counted(number, noun):
    return f'{number} {noun}' if number == 1 else f'{number} {noun}s'


def breaking(number):
    if number == 1:
        return '1 path meets its budget alone and fails flat'
    return f'{number} paths meet their budget alone and fail flat'


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = '  '.join('=' * w for w in widths)
    lines = [rule, '  '.join(c.ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def grade(period):
    return f'{round(1000 / float(period))} MHz'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--report', action='append', required=True, metavar='CORNER=FILE',
                        help='a corner\'s flat timing report at one grade; its port rows lie beside it in FILE.ports.tsv')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # runs by grade, the slower grade first, and by corner
    runs = {}
    try:
        for item in args.report:
            corner, _, report = item.partition('=')
            run = read_run(report)
            if run['corner'] != corner:
                raise ValueError(f'{report} is of the {run["corner"]} corner, not {corner}')
            corners = runs.setdefault(run['period'], {})
            if corner in corners:
                raise ValueError(f'{corners[corner][0]} and {report} are both the {corner} corner at {grade(run["period"])}')
            corners[corner] = (report, run)
    except (OSError, ValueError) as error:
        print(f'FAULT can\'t read the flat timing run: {error}')
        print('port budgets: fail')
        return 1
    periods = sorted(runs, key=float, reverse=True)

    faults = []
    all_corners = list(dict.fromkeys(corner for period in periods for corner in runs[period]))
    for period in periods:
        for corner in all_corners:
            if corner not in runs[period]:
                faults.append(f'the {grade(period)} grade has no {corner} corner report')

    budgets = {}
    sections = []
    for period in periods:
        corners = list(runs[period])
        ports = sorted({port for _, run in runs[period].values() for port in run['ports']})
        rows = []
        for port in ports:
            found = [runs[period][c][1]['ports'].get(port) for c in corners]
            known = next(entry for entry in found if entry)
            budget = budgets.setdefault(port, known['budget'])
            if known['budget'] != budget:
                faults.append(f'{port} has a budget of {known["budget"]} ns at {grade(period)} against {budget} ns at '
                              f'{grade(periods[0])}')
            direction = {'input': 'in', 'output': 'out'}.get(known['direction'], '-')
            row = [port, direction, known['budget']]
            for corner, entry in zip(corners, found):
                if entry is None:
                    faults.append(f'{port} has no row at the {corner} corner at {grade(period)}')
                    row += ['?'] * 4
                    continue
                row += [entry['setup_alone'], entry['setup_flat'], entry['hold_alone'], entry['hold_flat']]
                if int(entry['broken']):
                    faults.append(f'{port}: {breaking(int(entry["broken"]))} at the {corner} corner at {grade(period)}')
            rows.append(row)

        title = f'{grade(period)} grade'
        lines = [title, '-' * len(title), '']
        lines.append(f'The core clock ``{CLOCK}`` has a period of {period} ns in these runs.')
        lines.append('')
        for corner in corners:
            report, run = runs[period][corner]
            broken = sum(int(entry['broken']) for entry in run['ports'].values())
            rule = breaking(broken) if broken else 'no path meets its budget and fails flat'
            lines.append(f'At the {corner} corner (``{report}``) {rule}. The worst flat setup slack is {run["setup"]} ns and '
                         f'the worst hold slack {run["hold"]} ns, and the run gives "flat timing: {run["verdict"]}"'
                         + (f' ({"; ".join(run["faults"])})' if run['faults'] else '') + '.'
                         + (f' {counted(int(run["unannotated"]), "driver")} had no parasitics.'
                            if run['unannotated'] != '0' else ''))
            lines.append('')
        header = ['port', 'dir', 'budget']
        for corner in corners:
            header += [f'{corner} setup alone', 'flat', f'{corner} hold alone', 'flat']
        lines += table(header, rows)
        sections.append(lines)

    first = next(iter(runs[periods[0]].values()))[1]
    lines = ['Partition port budgets', '======================', '',
             f'This file is generated by ``scripts/port_budgets.py`` (``make port-budgets``) at commit {checkout()}, '
             'from the flat timing runs named below on the extracted parasitics of each level\'s last sign-off run. '
             'Edit the script or rerun the timing, not this file.', '',
             f'Every port of ``{first["block"]}`` has its functional budget against the mean clock arrival, as the '
             'sign-off configuration holds the constraints to it. The budgets are in ns and the same at every grade, so '
             'a faster grade leaves less of the cycle to the partition\'s own side. '
             '"Alone" is the block timed by itself at its budgets, '
             f'"flat" the worst of its {counted(first["copies"], "instance")} in ``{first["top"]}`` timed flat with both '
             'levels\' parasitics. '
             'The rule is that no path meets its budget alone yet fails flat. Slacks are in ns, and a dash marks '
             'a port without a timed path (the tied ``column_id`` and the ports held by case analysis).', '']
    for section in sections:
        lines += section + ['']
    Path(args.out).write_text('\n'.join(lines[:-1]) + '\n')

    for fault in faults:
        print(f'FAULT {fault}')
    print(f'wrote {args.out}: {len(budgets)} ports at {", ".join(grade(period) for period in periods)}')
    print('port budgets: ' + ('fail' if faults else 'pass'))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
