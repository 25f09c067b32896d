"""The two grades of a level must differ only in the core clock's period: the design description's
clock, the functional mode's PERIOD, the partition report that the top reads, and the goals."""

import argparse
import math
import json
import sys
import tomllib
from pathlib import Path

BASE_PERIOD = 8.333


def load_toml(path):
    return tomllib.loads(Path(path).read_text())


def strip_config(config, faults, name):
    config = json.loads(json.dumps(config))
    design = config.pop('design', None)
    goals = config.pop('goal', [])
    reports = {}
    for macro in config.get('macro', []):
        if 'report' in macro:
            reports[macro['name']] = macro.pop('report')
    periods = {}
    for mode in config.get('mode', []):
        variables = mode.pop('vars', {})
        if set(variables) - {'PERIOD'}:
            faults.append(f'{name}: mode {mode.get("name")} sets {sorted(set(variables) - {"PERIOD"})}, not only PERIOD')
        if 'PERIOD' in variables:
            periods[mode.get('name')] = float(variables['PERIOD'])
    return config, design, goals, reports, periods


def goal(goals, figure):
    found = [entry for entry in goals if entry.get('figure') == figure]
    return found[0].get('max') if len(found) == 1 else None


def compare(base_path, grade_path, faults):
    base, base_design, base_goals, base_reports, base_periods = strip_config(load_toml(base_path), faults, base_path)
    grade, grade_design, grade_goals, grade_reports, grade_periods = strip_config(load_toml(grade_path), faults, grade_path)
    if base != grade:
        keys = sorted(key for key in set(base) | set(grade) if base.get(key) != grade.get(key))
        faults.append(f'{grade_path} differs from {base_path} in {", ".join(keys)}')
    if base_periods:
        faults.append(f'{base_path}: sets PERIOD in {sorted(base_periods)}; the 120 MHz grade takes the SDC default')

    # design descriptions: equal but for the first clock's period and target
    base_json = json.loads(Path(base_design).read_text())
    grade_json = json.loads(Path(grade_design).read_text())
    base_clock, grade_clock = base_json['clocks'][0], grade_json['clocks'][0]
    period = grade_clock.get('period_ns')
    if base_clock.get('period_ns') != BASE_PERIOD:
        faults.append(f'{base_design}: first clock at {base_clock.get("period_ns")} ns, not {BASE_PERIOD}')
    if grade_clock.get('target_ns') != period:
        faults.append(f'{grade_design}: target_ns {grade_clock.get("target_ns")} differs from period_ns {period}')
    trimmed = [json.loads(json.dumps(entry)) for entry in (base_json, grade_json)]
    for entry in trimmed:
        for key in ('period_ns', 'target_ns'):
            entry['clocks'][0].pop(key, None)
    if trimmed[0] != trimmed[1]:
        keys = sorted(key for key in trimmed[0] if trimmed[0].get(key) != trimmed[1].get(key))
        faults.append(f'{grade_design} differs from {base_design} in {", ".join(keys) or "key set"}')

    # the functional SDC and the bench run at the same period
    if grade_periods.get('func') != period:
        faults.append(f'{grade_path}: func PERIOD {grade_periods.get("func")} differs from the design clock {period}')

    # goals: the period, and the power goal scaled by the clock, cut to 0.1 mW
    if goal(grade_goals, 'period_ns') != period:
        faults.append(f'{grade_path}: period_ns goal {goal(grade_goals, "period_ns")}, not {period}')
    base_power, grade_power = goal(base_goals, 'power_mw'), goal(grade_goals, 'power_mw')
    if base_power is None or grade_power is None:
        faults.append(f'{grade_path} or {base_path}: no single power_mw goal')
    elif abs(grade_power - math.floor(base_power * BASE_PERIOD / period * 10 + 1e-9) / 10) > 1e-6:
        faults.append(f'{grade_path}: power goal {grade_power} mW, not {base_power} mW scaled by {BASE_PERIOD} / {period}')
    other = {entry.get('figure') for entry in base_goals + grade_goals} - {'period_ns', 'power_mw'}
    for figure in sorted(other):
        if goal(base_goals, figure) != goal(grade_goals, figure):
            faults.append(f'{grade_path}: goal {figure} differs from {base_path}')

    # the top reads the partition's report of its own grade
    for macro, report in grade_reports.items():
        expected = base_reports.get(macro, '').replace(f'/{macro}/', f'/{macro}{suffix(grade_path, base_path)}/')
        if report != expected:
            faults.append(f'{grade_path}: macro {macro} reads {report}, not {expected}')
    return period


def suffix(grade_path, base_path):
    return Path(grade_path).stem[len(Path(base_path).stem):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout-period', type=float, required=True, help='the period at which the layout is closed')
    parser.add_argument('pairs', nargs='+', help='BASE.toml:GRADE.toml')
    args = parser.parse_args()
    faults = []
    periods = []
    for pair in args.pairs:
        base_path, grade_path = pair.split(':')
        try:
            period = compare(base_path, grade_path, faults)
            periods.append(period)
            print(f'{grade_path}: {period} ns beside {base_path}')
        except (OSError, KeyError, IndexError, ValueError, tomllib.TOMLDecodeError) as error:
            faults.append(f'{pair}: unreadable ({error})')

    # one database signs off at both grades, so it is closed at the shorter period
    if periods and args.layout_period != min(periods):
        faults.append(f"the layout closes the core clock at {args.layout_period:g} ns, not at the faster grade's {min(periods):g} ns")
    for fault in faults:
        print(f'FAULT {fault}')
    print(f'grades: {"fail" if faults else "pass"}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
