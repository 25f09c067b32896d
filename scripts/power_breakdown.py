#!/usr/bin/env python3
"""Power of a sign-off run by level, unit and cell kind, with the activity of SRAM enables and clock gates."""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.001
FULL_RATE = 0.99

FIGURES = ['power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw',
           'internal_power_mw', 'switching_power_mw', 'leakage_power_mw']

CLOCK_TREE = r'(clkbuf_|clk_line_|clk_partition_|pclk_line_|p?clk_trim|read_clock_delay)'
REPAIR = r'(load_slew|fanout|hold|rebuffer|max_cap|input|output|remap|sram_input_|scan_out_buffer_p?clk_)\d+$'
PHYSICAL = r'(FILLER_|ANTENNA_|antenna_)[0-9_]+$'

# unit rules in order, the first that matches takes the instance: (unit, name pattern, cell pattern)
UNITS = {
    'greenstone_tfm': [
        ('spares', r'spare_\d+_', None),
        ('partitions', None, r'tfm_partition$'),
        ('clock tree', None, r'sg13g2_slgcp_'),
        ('clock tree', CLOCK_TREE, None),
        ('reset synchronizers', r'(u_reset_\w+|g_part_reset\[\d+\])\.', None),
        ('capture', r'u_capture\.', None),
        ('alignment lanes', r'g_align\[\d+\]\.', None),
        ('alignment state', r'u_align_state\.', None),
        ('memory test controller', r'u_mbist\.', None),
        ('bank SRAMs', r'g_bank\[\d+\]\.u_bank\.u_sram$', None),
        ('bank wrappers', r'g_bank\[\d+\]\.', None),
        ('crossbar', r'u_xbar\.', None),
        ('sequencer', r'u_sequencer\.', None),
        ('register file', r'u_apb_regs\.', None),
        ('image output', r'u_image_out\.', None),
        ('partition output buffers', r'partition_output_\d+$', None),
        ('repair cells outside units', REPAIR, None),
        ('top-level logic', r'_\d+_$', None),
        ('fill, antenna and ties', PHYSICAL, None),
        ('fill, antenna and ties', r'u_partition_\d+_\d+$', r'sg13g2_tie'),
    ],
    'tfm_partition': [
        ('spares', r'spare_\d+_', None),
        ('clock tree', None, r'sg13g2_slgcp_'),
        ('clock tree', CLOCK_TREE, None),
        ('time-of-flight generator', r'u_tof\.', None),
        ('interpolation and apodization lanes', r'(g_lane\[\d+\]\.|bank_data_q\[)', None),
        ('pixel sum', r'u_sum\.', None),
        ('memory test', r'(u_mbist\.|(mbist_busy|mbist_fail|mbist_start_q)\$)', None),
        ('accumulator SRAM', r'u_accumulator\.u_sram$', None),
        ('readout', r'(u_accumulator\.(reading|read_word|credits|beat_pipe|last_pipe|out_data|out_valid|out_last)'
                    r'[\[$]|(read_start_q|out_credit_q)\$)', None),
        ('accumulator', r'u_accumulator\.', None),
        ('reset tree', r'reset_(root|\d+_)\d+$', None),
        ('control', r'(u_ctrl\.|(cfg_valid_q|cfg_addr_q|cfg_data_q|pass_start_q|pass_first_q|pass_tx_q)[\[$])', None),
        ('other', REPAIR, None),
        ('other', r'_\d+_$', None),
        ('other', PHYSICAL, None),
    ],
}

CLOCK_PORTS = ['clk', 'pclk']
OUTSIDE = {'repair cells outside units', 'top-level logic', 'fill, antenna and ties', 'other'}


def fail(message):
    print(f'power_breakdown: {message}', file=sys.stderr)
    sys.exit(1)


def cell_kind(cell):
    if cell.startswith('RM_IHPSG13'):
        return 'SRAM'
    if cell == 'tfm_partition':
        return 'partition'
    if 'lgcp' in cell:
        return 'clock gate'
    if re.match(r'sg13g2_(s?df|dl[lh])', cell):
        return 'flop'
    if re.match(r'sg13g2_(fill|antenna|tie|decap)', cell):
        return 'fill, antenna, tie'
    if re.match(r'sg13g2_(buf|dlygate|dlyb)', cell):
        return 'buffer/delay'
    if cell.startswith('sg13g2_'):
        return 'combinational'
    fail(f'cell {cell} has no kind')


def read_run(folder):
    folder = Path(folder)
    for need in ['report.json', 'power/instances.tsv', 'activity/activity.tcl', 'layout/final.v']:
        if not (folder / need).is_file():
            fail(f'{folder / need} is missing')
    report = json.loads((folder / 'report.json').read_text())
    figures = report.get('figures', {})
    for name in FIGURES:
        if name not in figures:
            fail(f'{folder}/report.json has no {name}')
    return folder, report['top'], figures


def read_instances(path):
    instances = []
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header[:6] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f'{path}: unexpected header {header}')
        for number, line in enumerate(table, 2):
            words = line.rstrip('\n').split('\t')
            if len(words) != 6:
                fail(f'{path}:{number}: cannot parse {line.strip()!r}')
            try:
                watts = [float(word) for word in words[2:]]
            except ValueError:
                fail(f'{path}:{number}: cannot parse {line.strip()!r}')
            instances.append((words[0], words[1], *watts))
    if not instances:
        fail(f'{path} holds no instance')
    return instances


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith('foreach {objects setter}'):
                break
            match = ACTIVITY.match(line.rstrip('\n'))
            if not match:
                fail(f'{path}:{number}: cannot parse {line.strip()!r}')
            activity[re.sub(r'\\(.)', r'\1', match[1])] = (float(match[2]), float(match[3]))
        else:
            fail(f'{path} ends before the lines that apply it')
    if not activity:
        fail(f'{path} holds no activity')
    return activity


INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+|[^()]*?)\s*\)')


def read_netlist(path):
    """Cell and single-bit connections of every instance, escapes dropped."""
    text = Path(path).read_text()
    cells, pins = {}, {}
    for match in INSTANCE.finditer(text):
        if match[1] in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        name = match[2].lstrip('\\')
        cells[name] = match[1]
        pins[name] = {pin: net.lstrip('\\') for pin, net in PIN.findall(match[3])}
    if not cells:
        fail(f'{path} holds no instance')
    return cells, pins


def clock_trees(cells, pins):
    """For each clock source (a port or a clock gate's output), the flops and gates it reaches through buffers."""
    buffers, flops, gates = defaultdict(list), defaultdict(list), defaultdict(list)
    for name, cell in cells.items():
        kind = cell_kind(cell)
        connections = pins[name]
        if kind == 'flop' and 'CLK' in connections:
            flops[connections['CLK']].append(name)
        elif kind == 'clock gate':
            gates[connections['CLK']].append(name)
        elif re.match(r'sg13g2_(buf|inv)_', cell) and 'A' in connections:
            buffers[connections['A']].append(name)

    clock_buffers, reach, root_of = {}, {}, {}

    def walk(source, net):
        seen, stack, reached = set(), [net], {'flops': [], 'gates': []}
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            reached['flops'] += flops.get(net, [])
            reached['gates'] += gates.get(net, [])
            for buffer in buffers.get(net, []):
                clock_buffers[buffer] = source
                out = pins[buffer].get('X') or pins[buffer].get('Y')
                if out:
                    stack.append(out)
        reach[source] = reached
        for flop in reached['flops']:
            root_of[flop] = source
        for gate in reached['gates']:
            root_of[gate] = source
            walk(gate, pins[gate]['GCLK'])

    for port in CLOCK_PORTS:
        walk(port, port)
    return reach, root_of, clock_buffers


def port_of(source, root_of):
    while source not in CLOCK_PORTS:
        source = root_of[source]
    return source


def assign_units(top, instances):
    rules = [(unit, re.compile(name) if name else None, re.compile(cell) if cell else None)
             for unit, name, cell in UNITS[top]]
    units = {}
    for name, cell, *_ in instances:
        for unit, name_rule, cell_rule in rules:
            if (name_rule is None or name_rule.match(name)) and (cell_rule is None or cell_rule.match(cell)):
                units[name] = unit
                break
        else:
            fail(f'instance {name} ({cell}) matches no unit rule of {top}')
    return units


USE = re.compile(r'^USE (sram|lane|xbar) (\S+) (.*)$')


def read_use(path):
    """Counts of the workload simulation, keyed by the instance's name within its level."""
    use = {'sram': {}, 'lane': {}, 'pass_reads': None}
    text = Path(path).read_text() if Path(path).is_file() else fail(f'{path} is missing')
    if 'BENCH PASS' not in text.splitlines():
        fail(f'{path}: the workload run did not pass')
    for line in text.splitlines():
        match = USE.match(line)
        if not match:
            continue
        words = match[3].split()
        counts = {key: int(value) for key, value in zip(words[::2], words[1::2])}
        name = re.sub(r'^greenstone_tfm_tb\.dut\.', '', match[2]).removesuffix('.u_use')
        if match[1] == 'xbar':
            use['pass_reads'] = counts['pass_reads']
            continue
        use[match[1]][name] = counts
    if not use['sram'] or not use['lane'] or not use['pass_reads']:
        fail(f'{path} lacks SRAM, lane or crossbar counts')
    return use


def table(header, rows, title=None):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = []
    if title:
        lines += [title, '~' * len(title), '']
    lines.append(rule)
    lines.append('  '.join(value.ljust(width) for value, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in cells[1:]:
        lines.append('  '.join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += [rule, '']
    print('\n'.join(lines))


def mw(watts):
    return f'{watts * 1e3:.3f}'


def group_of(name):
    """The RTL register or array an instance stands for."""
    name = re.sub(r'\$.*$', '', name)
    name = re.sub(r'\.u_cell$', '', name)
    name = re.sub(r'\[\d+\]$', '', name)
    return re.sub(r'\[\d+\]', '[*]', name)


def check_total(label, watts, figure_mw):
    total_mw = watts * 1e3
    if abs(total_mw - figure_mw) > TOLERANCE * abs(figure_mw):
        fail(f'{label}: instances add up to {total_mw:.3f} mW, report.json gives {figure_mw:.3f} mW')


def summarize(top, instances, cells, pins):
    """Power of each unit by cell kind, and of each cell kind."""
    units = assign_units(top, instances)
    reach, root_of, clock_buffers = clock_trees(cells, pins)
    missing = [name for name, cell, *_ in instances
               if cell_kind(cell) == 'flop' and name not in root_of and units[name] != 'spares']
    if missing:
        fail(f'{len(missing)} flops of {top} are reached from no clock port, first {missing[0]}')

    columns = ['flop', 'clock gate', 'combinational', 'buffer', 'SRAM']
    summary = defaultdict(lambda: {'cells': 0, 'flops': 0, 'total': 0.0, **{column: 0.0 for column in columns}})
    kinds = defaultdict(lambda: {'cells': 0, 'internal': 0.0, 'switching': 0.0, 'leakage': 0.0, 'total': 0.0})
    total_w = 0.0
    for name, cell, internal, switching, leakage, total in instances:
        kind = cell_kind(cell)
        if kind == 'buffer/delay' or (kind == 'combinational' and name in clock_buffers):
            kind = 'clock buffer' if name in clock_buffers else 'buffer/delay'
        line = summary[units[name]]
        line['cells'] += 1
        line['total'] += total
        line['flops'] += kind == 'flop'
        column = {'clock buffer': 'buffer', 'buffer/delay': 'buffer'}.get(kind, kind)
        if column in columns:
            line[column] += total
        entry = kinds[kind]
        entry['cells'] += 1
        for key, value in zip(['internal', 'switching', 'leakage', 'total'], [internal, switching, leakage, total]):
            entry[key] += value
        total_w += total
    return units, summary, kinds, reach, root_of, clock_buffers, total_w


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('run', help='sign-off run folder of the level')
    parser.add_argument('--partition', help="sign-off run folder of the partition, for the top's figure")
    parser.add_argument('--use', help='log of the workload simulation with the counts of scripts/power_use.sv')
    parser.add_argument('--lines', type=int, default=0, help='rows per table, largest first (0: all)')
    args = parser.parse_args()

    folder, top, figures = read_run(args.run)
    if top not in UNITS:
        fail(f'no unit rules for {top}')
    instances = read_instances(folder / 'power/instances.tsv')
    activity = read_activity(folder / 'activity/activity.tcl')
    cells, pins = read_netlist(folder / 'layout/final.v')

    partition_figures, partition_count = None, sum(1 for _, cell, *_ in instances if cell == 'tfm_partition')
    if partition_count:
        if not args.partition:
            fail(f'{top} holds {partition_count} partitions: give --partition')
        partition_folder, partition_top, partition_figures = read_run(args.partition)
        if partition_top != 'tfm_partition':
            fail(f'{partition_folder} is a run of {partition_top}, not of tfm_partition')
    partition_w = partition_count * partition_figures['power_mw'] * 1e-3 if partition_count else 0.0

    def limit(rows):
        return rows[:args.lines] if args.lines else rows

    # figures by level
    levels = [(top, figures)] + ([('tfm_partition', partition_figures)] if partition_count else [])
    rows = [[name.replace('_mw', '')] + [f'{level[name]:.3f}' for _, level in levels] for name in FIGURES]
    table(['figure (mW)'] + [name for name, _ in levels], rows, 'Sign-off figures')
    if partition_count:
        share = partition_w * 1e3 / figures['power_mw']
        print(f'{partition_count} x tfm_partition = {partition_w * 1e3:.3f} mW, {100 * share:.1f}% of {top}\n')

    # by unit
    units, summary, kinds, reach, root_of, clock_buffers, total_w = summarize(top, instances, cells, pins)
    if partition_count:
        summary['partitions']['total'] += partition_w
        kinds['partition']['total'] += partition_w
    check_total(f'{top} units', total_w + partition_w, figures['power_mw'])
    check_total(f'{top} cell kinds', sum(entry['total'] for entry in kinds.values()), figures['power_mw'])

    rows = []
    for unit, line in sorted(summary.items(), key=lambda item: -item[1]['total']):
        rows.append([unit, line['cells'], line['flops'], mw(line['flop']), mw(line['clock gate']),
                     mw(line['combinational']), mw(line['buffer']), mw(line['SRAM']), mw(line['total']),
                     f"{100 * line['total'] / (figures['power_mw'] * 1e-3):.1f}"])
    rows = limit(rows) + [['total', len(instances), sum(line['flops'] for line in summary.values()),
                           '', '', '', '', '', f"{figures['power_mw']:.3f}", '100.0']]
    table(['unit', 'cells', 'flops', 'flops mW', 'clock gates mW', 'combinational mW', 'buffers mW', 'SRAM mW',
           'total mW', 'share %'], rows, f'{top} by unit')

    # by cell kind
    rows = [[kind, entry['cells'], mw(entry['internal']), mw(entry['switching']), mw(entry['leakage']),
             mw(entry['total']), f"{100 * entry['total'] / (figures['power_mw'] * 1e-3):.1f}"]
            for kind, entry in sorted(kinds.items(), key=lambda item: -item[1]['total'])]
    table(['kind', 'cells', 'internal mW', 'switching mW', 'leakage mW', 'total mW', 'share %'], rows,
          f'{top} by cell kind')

    # the whole chip, the partition's kinds counted once for each placed copy
    if partition_count:
        part_instances = read_instances(partition_folder / 'power/instances.tsv')
        part_cells, part_pins = read_netlist(partition_folder / 'layout/final.v')
        *_, part_kinds, _, _, _, part_w = summarize('tfm_partition', part_instances, part_cells, part_pins)
        check_total('tfm_partition units', part_w, partition_figures['power_mw'])
        chip = defaultdict(lambda: [0, 0.0])
        for kind, entry in kinds.items():
            if kind != 'partition':
                chip[kind][0] += entry['cells']
                chip[kind][1] += entry['total']
        for kind, entry in part_kinds.items():
            chip[kind][0] += partition_count * entry['cells']
            chip[kind][1] += partition_count * entry['total']
        check_total(f'{top} and its partitions', sum(watts for _, watts in chip.values()), figures['power_mw'])
        rows = [[kind, cells_of, mw(watts), f"{100 * watts / (figures['power_mw'] * 1e-3):.1f}"]
                for kind, (cells_of, watts) in sorted(chip.items(), key=lambda item: -item[1][1])]
        table(['kind', 'cells', 'total mW', 'share %'], rows, f'{top} with {partition_count} partitions by cell kind')

    # clock buffers by the clock or clock gate that drives them
    trees = defaultdict(lambda: [0, 0.0])
    for name, _, _, _, _, total in instances:
        if name in clock_buffers:
            source = clock_buffers[name]
            label = source if source in CLOCK_PORTS else f'{group_of(source)} ({port_of(source, root_of)})'
            trees[label][0] += 1
            trees[label][1] += total
    rows = [[label, count, mw(watts)] for label, (count, watts) in sorted(trees.items(), key=lambda item: -item[1][1])]
    table(['clock buffers after', 'cells', 'mW'], limit(rows), f'{top} clock buffers by source')

    # cells outside the RTL's units, by the step that added them
    added = defaultdict(lambda: [0, 0.0])
    for name, cell, _, _, _, total in instances:
        if units[name] in OUTSIDE:
            prefix = re.sub(r'[0-9_]+$', '', name) or 'synthesis'
            added[(prefix, cell_kind(cell))][0] += 1
            added[(prefix, cell_kind(cell))][1] += total
    rows = [[prefix, kind, count, mw(watts)]
            for (prefix, kind), (count, watts) in sorted(added.items(), key=lambda item: -item[1][1])]
    table(['name', 'kind', 'cells', 'mW'], limit(rows), f'{top} cells outside the units')

    # drive strength
    drives = defaultdict(lambda: [0, 0.0])
    for name, cell, _, _, _, total in instances:
        size = re.search(r'_(\d+)$', cell)
        kind = 'clock buffer' if name in clock_buffers else cell_kind(cell)
        if size and kind not in ('fill, antenna, tie', 'SRAM', 'partition'):
            drives[(kind, int(size[1]))][0] += 1
            drives[(kind, int(size[1]))][1] += total
    rows = [[kind, f'x{size}', count, mw(watts)] for (kind, size), (count, watts) in sorted(drives.items())]
    table(['kind', 'drive', 'cells', 'mW'], rows, f'{top} by drive strength')

    # activity of SRAM enables
    power_of = {name: total for name, _, _, _, _, total in instances}
    cell_of = {name: cell for name, cell, *_ in instances}

    def pin(name, pin_name):
        key = f'{name}.{pin_name}'
        if key not in activity:
            fail(f'no activity for {key}')
        return activity[key]

    port_rate = {}
    for port in CLOCK_PORTS:
        if port in activity and activity[port][0] > 0:
            port_rate[port] = activity[port][0]
    if 'clk' not in port_rate:
        fail('no activity for the clk port')

    use = read_use(args.use) if args.use else None
    rows = []
    for name in sorted(name for name, cell in cell_of.items() if cell_kind(cell) == 'SRAM'):
        enable, write, read = (pin(name, pin_name)[1] for pin_name in ('A_MEN', 'A_WEN', 'A_REN'))
        low = max(0.0, enable + max(write, read) - 1.0)
        high = min(enable, write + read, 1.0)
        row = [name, f'{enable:.3f}', f'{write:.3f}', f'{read:.3f}', f'{low:.3f} to {high:.3f}']
        if use:
            wrapper = name.removesuffix('.u_sram')
            # a partition's SRAM is counted in each placed copy, the first stands for all
            counts = use['sram'].get(wrapper) or use['sram'].get(f'u_partition_0.{wrapper}')
            if not counts:
                fail(f'{args.use} has no count for {name}')
            row += [f"{counts['accesses'] / counts['cycles']:.3f}",
                    f"{(counts['enabled'] - counts['accesses']) / counts['cycles']:.3f}"]
        rows.append(row + [mw(power_of[name])])
    header = ['SRAM', 'A_MEN on', 'A_WEN on', 'A_REN on', 'access cycles']
    if use:
        header += ['access cycles, simulated', 'enabled without access']
    table(header + ['mW'], rows, f'{top} SRAM enables (share of cycles)')
    if use and top == 'greenstone_tfm':
        used = sum(lane['weighted'] for lane in use['lane'].values())
        print(f"pass reads of the banks: {use['pass_reads']}, {used} of them reach a pixel with a non-zero weight "
              f"({100 * used / use['pass_reads']:.1f}%)\n")

    # clock gates against the registers behind them
    def changes(flop):
        source = port_of(root_of[flop], root_of)
        return pin(flop, 'Q')[0] / (port_rate[source] / 2)

    groups = defaultdict(list)
    for name, cell in cell_of.items():
        if cell_kind(cell) == 'clock gate':
            groups[group_of(name)].append(name)
    rows = []
    for group, gates in groups.items():
        on = low = high = gate_w = flop_w = 0.0
        flop_count = 0
        for gate in gates:
            enable = pin(gate, 'GATE')[1]
            flops = reach[gate]['flops']
            rates = [min(1.0, changes(flop)) for flop in flops]
            on += enable
            low += min(enable, max(rates, default=0.0))
            high += min(enable, sum(rates))
            gate_w += power_of[gate]
            flop_w += sum(power_of[flop] for flop in flops)
            flop_count += len(flops)
        count = len(gates)
        on, low, high = on / count, low / count, high / count
        used = f'{low / on:.3f} to {high / on:.3f}' if on else 'never on'
        rows.append([f'{group} ({count})', flop_count, f'{on:.3f}', f'{low:.3f} to {high:.3f}', used,
                     mw(gate_w), mw(flop_w)])
    rows.sort(key=lambda row: -float(row[6]))
    table(['clock gate', 'flops', 'GATE on', 'change cycles', 'share of on cycles used', 'gate mW', 'flops mW'],
          limit(rows), f'{top} clock gates (share of cycles)')

    # free-running register groups
    free = defaultdict(list)
    for name, cell in cell_of.items():
        if cell_kind(cell) != 'flop' or units[name] == 'spares' or root_of[name] not in CLOCK_PORTS:
            continue
        clock = pin(name, 'CLK')[0]
        if clock < FULL_RATE * port_rate[root_of[name]]:
            fail(f'{name} is on the {root_of[name]} tree ungated but its CLK toggles {clock:.4g}/s')
        free[(root_of[name], group_of(name))].append(name)
    rows = []
    for (clock, group), flops in free.items():
        rates = [min(1.0, changes(flop)) for flop in flops]
        rows.append([group, clock, len(flops), mw(sum(power_of[flop] for flop in flops)),
                     f'{sum(rates) / len(rates):.3f}', f'{max(rates):.3f} to {min(1.0, sum(rates)):.3f}'])
    rows.sort(key=lambda row: -float(row[3]))
    total_free = sum(float(row[3]) for row in rows)
    table(['register', 'clock', 'flops', 'mW', 'Q changes per cycle, mean', 'change cycles'], limit(rows),
          f'{top} free-running registers ({len(rows)} groups, {total_free:.3f} mW)')


if __name__ == '__main__':
    main()
