#!/usr/bin/env python3
"""Power of one level by cell class, by unit and by register group, with activity."""
import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {'Y', 'X', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}
BUFFER_CELL = re.compile(r'sg13g2_(buf|inv|clkbuf|clkinv|dlygate)')
FREE_RUNNING = 0.9
STOPPED = 0.05

# The level's own registers, by the prefix of their name. The first match counts.
OWN_REGISTERS = {
    'vpu_lane': [
        (('reset_',), 'reset'),
        (('pin_',), 'pin registers'),
        (('frame_', 'read1_', 'read2_', 'stage_', 'previous_'), 'frame slots'),
        (('ec_', 'expected_'), 'EC'),
        (('x1_',), 'EX1'),
        (('x2_',), 'EX2'),
        (('x3_',), 'EX3'),
        (('ck_',), 'CK'),
        (('cm_',), 'CM'),
        (('ecc_pending', 'ecc_bit_', 'ecc_two', 'res_pending', 'opd_'), 'injection requests'),
        (('res_', 'chk_', 'ecc_', 'found_'), 'outputs'),
    ],
    'vpu': [
        (('chk_', 'cm_', 'ecc_', 'res_', 'lane_inj_'), 'lane ports'),
    ],
}
OTHER_OWN = 'other own registers'
OUTPUT_PORTS = 'output ports'
PARTITION_PINS = 'partition pins'
UNREACHED = 'no load'
# Spare cells keep their class and are also listed apart, by their name's prefix.
SPARE_PREFIX = 'spare_'


def fail(message):
    print(f'power_breakdown: {message}', file=sys.stderr)
    sys.exit(1)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')


def read_power(path):
    power = {}
    with open_input(path) as lines:
        header = lines.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f'{path}: unexpected header {header}')
        for number, line in enumerate(lines, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                instance, cell = fields[0], fields[1]
                watts = float(fields[5])
                if len(fields) != 6 or not instance or not cell:
                    raise ValueError
            except (IndexError, ValueError):
                fail(f'{path}:{number}: cannot parse {line.rstrip()!r}')
            if instance in power:
                fail(f'{path}:{number}: {instance} listed twice')
            power[instance] = (cell, watts * 1e3)
    if not power:
        fail(f'{path}: no instances')
    return power


def read_activity(path):
    activity = {}
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open_input(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip('\n')
            # The file ends with the loop that applies the settings.
            if line.startswith('foreach '):
                break
            match = setting.match(line)
            if not match:
                fail(f'{path}:{number}: cannot parse {line!r}')
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f'{path}:{number}: cannot parse {line!r}')
            activity[match.group(1).replace('\\', '')] = (rate, duty)
        else:
            fail(f'{path}: ends before the loop that applies the settings')
    return activity


def unescape(name):
    return name.strip().lstrip('\\').strip()


def expand_ports(text, direction):
    ports = set()
    for match in re.finditer(rf'^\s*{direction}\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;', text, re.M):
        name = unescape(match.group(3))
        if match.group(1) is None:
            ports.add(name)
        else:
            high, low = sorted((int(match.group(1)), int(match.group(2))), reverse=True)
            ports.update(f'{name}[{bit}]' for bit in range(low, high + 1))
    return ports


def read_netlist(path):
    with open_input(path) as netlist:
        text = netlist.read()
    module = re.search(r'^module\s+(\w+)', text, re.M)
    if not module:
        fail(f'{path}: no module')
    cells = {}
    connections = {}
    instance = re.compile(r'^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);', re.S | re.M)
    for match in instance.finditer(text):
        cell, name = match.group(1), unescape(match.group(2))
        if cell in ('module', 'input', 'output', 'inout', 'wire'):
            continue
        pins = []
        for pin, nets in re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3)):
            for net in nets.strip().strip('{}').split(','):
                net = unescape(net)
                if net and "'" not in net:
                    pins.append((pin, net))
        cells[name] = cell
        connections[name] = pins
    return module.group(1), expand_ports(text, 'output'), cells, connections


class Level:
    """The netlist as drivers and loads, with each cell's kind."""

    def __init__(self, cells, connections, partitions):
        self.cells = cells
        self.partitions = partitions
        self.driven = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for name, pins in connections.items():
            cell = cells[name]
            for pin, net in pins:
                if cell in partitions:
                    output = pin in partitions[cell]
                else:
                    output = pin in OUTPUT_PINS or pin.startswith('A_DOUT')
                if output:
                    self.driven[name].append(net)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        cell = self.cells[name]
        if 'df' in cell:
            return 'flop'
        if 'slgcp' in cell:
            return 'gate'
        if cell.startswith('RM_IHPSG13_'):
            return 'macro'
        if cell in self.partitions:
            return 'partition'
        if not cell.startswith('sg13g2_'):
            fail(f'{name}: cell {cell} is neither a standard cell, a macro nor a partition')
        return 'logic'


def trace_clock(level, clock_port):
    """Clock buffers with their class, and the sinks below every clock cell."""
    gates = [name for name in level.cells if level.kind(name) == 'gate']
    buffers = {}
    below = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    stray = []

    def walk(net, gated):
        for name, pin in level.loads.get(net, []):
            kind = level.kind(name)
            if kind == 'logic' and BUFFER_CELL.match(level.cells[name]):
                if name not in buffers:
                    buffers[name] = 'behind gates' if gated else None
                    below[net].append(name)
                    for out in level.driven[name]:
                        walk(out, gated)
            elif kind == 'gate' and pin == 'CLK':
                below[net].append(name)
            elif kind in ('flop', 'macro', 'partition') and 'CLK' in pin.upper():
                sinks[net].append(name)
            elif 'antenna' not in level.cells[name]:
                stray.append(f'{name}.{pin}')

    walk(clock_port, False)
    for gate in gates:
        for net in level.driven[gate]:
            walk(net, True)
    if stray:
        fail(f'clock reaches {len(stray)} data pins, such as {stray[0]}')

    def flops_below(name, through_gates):
        count = 0
        for net in level.driven[name]:
            count += sum(1 for sink in sinks[net] if level.kind(sink) == 'flop')
            for child in below[net]:
                if through_gates or level.kind(child) != 'gate':
                    count += flops_below(child, through_gates)
        return count

    for name in buffers:
        if buffers[name] is None:
            drives_sink = any(sinks[net] for net in level.driven[name])
            buffers[name] = 'leaf' if drives_sink else 'trunk'
    gate_flops = {gate: flops_below(gate, False) for gate in gates}

    # Each clock cell shares its power evenly among the sinks below it.
    memo = {}

    def sinks_below(name):
        if name not in memo:
            found = []
            for net in level.driven[name]:
                found += sinks[net]
                for child in below[net]:
                    found += sinks_below(child)
            memo[name] = found
        return memo[name]

    return buffers, gate_flops, {name: sinks_below(name) for name in list(buffers) + gates}


def unit_of(name, design, rtl):
    """The RTL instance that declares a register or macro, or a group of the level's own."""
    instances, words = rtl
    if name.startswith(SPARE_PREFIX):
        return 'spare cells'
    path = name.split('$')[0].split('.')
    if len(path) > 1:
        scope = []
        for part in path[:-1]:
            scope.append(part)
            if part.startswith('u_'):
                break
        if re.sub(r'\[\d+\]', '', scope[-1]) not in instances:
            fail(f'{name}: module {design} has no instance {scope[-1]} in the RTL')
        return '.'.join(scope)
    if re.sub(r'\[\d*\]', '', path[0]) not in words:
        fail(f'{name}: module {design} declares no {path[0]} in the RTL')
    for prefixes, unit in OWN_REGISTERS.get(design, []):
        if path[0].startswith(prefixes):
            return unit
    return OTHER_OWN


def read_rtl(paths, design):
    """Instances, generate blocks and declared names of the design's own RTL module."""
    for path in paths:
        with open_input(path) as source:
            text = re.sub(r'//.*', '', source.read())
        match = re.search(rf'^\s*module\s+{design}\b(.*?)^\s*endmodule', text, re.S | re.M)
        if match:
            body = match.group(1)
            instance = re.compile(r'\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(')
            names = {found.group(2) for found in instance.finditer(body)}
            names |= set(re.findall(r'begin\s*:\s*(\w+)', body))
            return names, set(re.findall(r'\w+', body))
    fail(f'no RTL file holds module {design}')


def group_of(name):
    return re.sub(r'\[\d+\]', '[]', name.split('$')[0])


def breakdown(arguments):
    power = read_power(f'{arguments.signoff}/power/instances.tsv')
    activity = read_activity(f'{arguments.signoff}/activity/activity.tcl')
    design, output_ports, cells, connections = read_netlist(arguments.netlist)
    partitions = {}
    for path in arguments.partition:
        name, outputs, _, _ = read_netlist(path)
        partitions[name] = outputs
    level = Level(cells, connections, partitions)
    rtl = read_rtl(arguments.rtl, design)

    for names, where in ((set(power) - set(cells), 'the netlist'), (set(cells) - set(power), 'the power report')):
        if names:
            fail(f'{len(names)} instances are missing from {where}, such as {", ".join(sorted(names)[:3])}')
    for name, (cell, _) in power.items():
        if cells[name] != cell:
            fail(f'{name} is {cells[name]} in the netlist and {cell} in the power report')
    total = sum(watts for _, watts in power.values())

    if arguments.clock not in activity:
        fail(f'no activity for the clock port {arguments.clock}')
    clock_rate = activity[arguments.clock][0]

    def rate(pin):
        if pin not in activity:
            fail(f'no activity for {pin}')
        return activity[pin][0] / clock_rate

    buffers, gate_flops, clock_sinks = trace_clock(level, arguments.clock)

    # units of registers, macros and partitions
    unit = {}
    for name in cells:
        if level.kind(name) in ('flop', 'macro'):
            unit[name] = unit_of(name, design, rtl)
        elif level.kind(name) == 'partition':
            unit[name] = PARTITION_PINS

    def share_of(names):
        shares = collections.Counter(unit[sink] for sink in names)
        return {key: count / len(names) for key, count in shares.items()} if names else {UNREACHED: 1.0}

    clock_share = {name: share_of(sinks) for name, sinks in clock_sinks.items()}

    # Logic goes to the units that its output reaches, evenly. Cones can be deep.
    sys.setrecursionlimit(100000)
    reached = {}

    def reaches(name):
        if name in reached:
            return reached[name]
        reached[name] = frozenset()
        found = set()
        for net in level.driven[name]:
            if net in output_ports:
                found.add(OUTPUT_PORTS)
            for load, _ in level.loads.get(net, []):
                kind = level.kind(load)
                if kind in ('flop', 'macro', 'partition'):
                    found.add(unit[load])
                elif load in clock_share:
                    found.update(clock_share[load])
                else:
                    found |= reaches(load)
        reached[name] = frozenset(found)
        return reached[name]

    classes = collections.defaultdict(lambda: {'cells': 0, 'mw': 0.0, 'sizes': collections.Counter()})
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    groups = collections.defaultdict(lambda: {'flops': 0, 'flop_mw': 0.0, 'clock_mw': 0.0, 'clk': 0.0, 'd': 0.0})
    flop_clock = collections.defaultdict(float)
    other = collections.defaultdict(lambda: [0, 0.0])

    for name, (cell, watts) in power.items():
        kind = level.kind(name)
        if name.startswith(SPARE_PREFIX):
            other['spare cells'][0] += 1
            other['spare cells'][1] += watts
        if kind == 'flop':
            clock = rate(f'{name}.CLK')
            key = ('flops, free-running' if clock >= FREE_RUNNING else
                   'flops, stopped' if clock < STOPPED else 'flops, gated partly')
            units[unit[name]]['flops'] += 1
            units[unit[name]]['flop_mw'] += watts
            units[unit[name]]['clk'] += clock
            group = groups[group_of(name)]
            group['flops'] += 1
            group['flop_mw'] += watts
            group['clk'] += clock
            group['d'] += rate(f'{name}.D')
        elif kind == 'gate' or name in buffers:
            key = 'clock gates' if kind == 'gate' else f'clock buffers, {buffers[name]}'
            for target, part in clock_share[name].items():
                units[target]['clock_mw'] += watts * part
            sinks = clock_sinks[name]
            for sink in sinks:
                flop_clock[sink] += watts / len(sinks)
        elif kind == 'macro':
            key = 'SRAM macros'
            units[unit[name]]['macro_mw'] += watts
        else:
            key = 'other logic'
            if kind == 'partition':
                other['partitions'][0] += 1
                other['partitions'][1] += watts
            for label, pattern in (('tie cells', 'tie'), ('antenna diodes', 'antenna'), ('fillers', 'fill')):
                if pattern in cell:
                    other[label][0] += 1
                    other[label][1] += watts
            targets = reaches(name) or {UNREACHED}
            for target in targets:
                units[target]['logic_mw'] += watts / len(targets)
        classes[key]['cells'] += 1
        classes[key]['mw'] += watts
        classes[key]['sizes'][cell.replace('sg13g2_', '')] += 1

    for sink, watts in flop_clock.items():
        if level.kind(sink) == 'flop':
            groups[group_of(sink)]['clock_mw'] += watts

    class_total = sum(entry['mw'] for entry in classes.values())
    unit_total = sum(sum(entry[field] for field in ('flop_mw', 'logic_mw', 'clock_mw', 'macro_mw'))
                     for entry in units.values())
    for label, figure in (('classes', class_total), ('units', unit_total)):
        if abs(figure - total) > 0.01:
            fail(f'the {label} add up to {figure:.4f} mW, the instances to {total:.4f} mW')

    other_own = sorted({group_of(name) for name, owner in unit.items() if owner == OTHER_OWN})
    return report(design, arguments, total, clock_rate, classes, gate_flops, other, units, groups, other_own,
                  power, activity)


def report(design, arguments, total, clock_rate, classes, gate_flops, other, units, groups, other_own,
           power, activity):
    order = ['clock gates', 'clock buffers, trunk', 'clock buffers, leaf', 'clock buffers, behind gates',
             'flops, free-running', 'flops, gated partly', 'flops, stopped', 'SRAM macros', 'other logic']
    class_rows = []
    for key in order:
        entry = classes.get(key, {'cells': 0, 'mw': 0.0, 'sizes': collections.Counter()})
        row = {'class': key, 'cells': entry['cells'], 'mw': round(entry['mw'], 4),
               'share': round(entry['mw'] / total, 4)}
        if key == 'clock gates':
            row['flops_per_gate'] = round(sum(gate_flops.values()) / max(len(gate_flops), 1), 2)
        if key.startswith('clock buffers'):
            row['sizes'] = dict(sorted(entry['sizes'].items()))
        class_rows.append(row)
    apart = [{'cells': label, 'count': count, 'mw': round(watts, 6)} for label, (count, watts) in other.items()
             if watts > 0 or label == 'partitions']

    macros = []
    for name, (cell, watts) in sorted(power.items()):
        if cell.startswith('RM_IHPSG13_'):
            duty = {pin: activity.get(f'{name}.{pin}', (None, None))[1] for pin in ('A_MEN', 'A_REN', 'A_WEN')}
            if None in duty.values():
                fail(f'{name}: no activity for its enables')
            macros.append({'instance': name, 'mw': round(watts, 4), **{pin.lower(): value for pin, value in duty.items()}})

    unit_rows = []
    for name, entry in units.items():
        sum_mw = entry['flop_mw'] + entry['logic_mw'] + entry['clock_mw'] + entry['macro_mw']
        unit_rows.append({'unit': name, 'flops': int(entry['flops']), 'flop_mw': round(entry['flop_mw'], 4),
                          'logic_mw': round(entry['logic_mw'], 4), 'clock_mw': round(entry['clock_mw'], 4),
                          'macro_mw': round(entry['macro_mw'], 4), 'total_mw': round(sum_mw, 4),
                          'clock_activity': round(entry['clk'] / entry['flops'], 3) if entry['flops'] else None})
    unit_rows.sort(key=lambda row: -row['total_mw'])

    group_rows = []
    for name, entry in groups.items():
        group_rows.append({'group': name, 'flops': entry['flops'],
                           'flop_clock_mw': round(entry['flop_mw'] + entry['clock_mw'], 4),
                           'clock_activity': round(entry['clk'] / entry['flops'], 3),
                           'data_activity': round(entry['d'] / entry['flops'], 3)})
    group_rows.sort(key=lambda row: -row['flop_clock_mw'])

    return {'design': design, 'signoff': arguments.signoff, 'netlist': arguments.netlist,
            'total_mw': round(total, 4), 'instances': len(power), 'clock_rate': clock_rate,
            'classes': class_rows, 'listed_apart': apart, 'macros': macros, 'units': unit_rows,
            'other_own_registers': other_own, 'register_groups': group_rows[:15]}


def table(columns, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(text) for text in column) for column in zip(columns, *cells)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(text.ljust(width) for text, width in zip(columns, widths)).rstrip(), rule]
    lines += ['  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells]
    return '\n'.join(lines + [rule, ''])


def write_rst(result, path):
    total = result['total_mw']
    title = f'Power breakdown of {result["design"]}'
    text = [title, '=' * len(title), '',
            f'The level draws {total:.2f} mW at the typical corner with the workload activity of the '
            f'sign-off run in {result["signoff"]}, summed over its {result["instances"]} instances. '
            f'Activities are given as a share of the clock\'s toggle rate ({result["clock_rate"]:.6g} a second), '
            f'so 1.0 on a clock pin is a free-running clock and 0.5 on a data pin is one toggle a cycle.', '',
            'Classes', '-------', '',
            'Clock cells are found by tracing the netlist from the clock port and from every gate '
            'output. A trunk buffer drives only buffers or gates, a leaf buffer drives at least one '
            'register or clock pin, and a buffer behind a gate lies below a clock gate. A flop is free-running '
            f'at {FREE_RUNNING} of the clock or more on its clock pin and stopped below {STOPPED}.', '']
    rows = []
    for row in result['classes']:
        note = ''
        if 'flops_per_gate' in row:
            note = f'{row["flops_per_gate"]} flops per gate'
        if 'sizes' in row:
            note = ', '.join(f'{size} x{count}' for size, count in row['sizes'].items())
        rows.append([row['class'], row['cells'], f'{row["mw"]:.3f}', f'{100 * row["share"]:.1f} %', note])
    rows.append(['total', result['instances'], f'{total:.3f}', '100.0 %', ''])
    text.append(table(['class', 'cells', 'mW', 'share', 'notes'], rows))
    if result['listed_apart']:
        text += ['Listed apart: tie cells, antenna diodes and fillers, which other logic holds, and the spare '
                 'cells, which stay in the class of their kind:', '',
                 table(['cells', 'count', 'mW'], [[row['cells'], row['count'], f'{row["mw"]:.6f}']
                                                  for row in result['listed_apart']])]
    if result['macros']:
        text += ['The SRAM macros, with the duty of their enables:', '',
                 table(['macro', 'mW', 'A_MEN', 'A_REN', 'A_WEN'],
                       [[row['instance'], f'{row["mw"]:.3f}', f'{row["a_men"]:.3f}', f'{row["a_ren"]:.3f}',
                         f'{row["a_wen"]:.3f}'] for row in result['macros']])]

    text += ['Units', '-----', '',
             'A flop or macro belongs to the RTL instance that declares it. The level\'s own registers '
             'are grouped by the prefix of their name. Logic is shared evenly among the units that '
             'its output reaches, and the clock cells among the sinks they clock. Clock activity is '
             'the mean of the unit\'s flops.', '']
    rows = [[row['unit'], row['flops'], f'{row["flop_mw"]:.3f}', f'{row["logic_mw"]:.3f}',
             f'{row["clock_mw"]:.3f}', f'{row["macro_mw"]:.3f}', f'{row["total_mw"]:.3f}',
             '' if row['clock_activity'] is None else f'{row["clock_activity"]:.3f}'] for row in result['units']]
    text.append(table(['unit', 'flops', 'flop mW', 'logic mW', 'clock mW', 'macro mW', 'total mW',
                       'clock activity'], rows))
    if result['other_own_registers']:
        text += [f'The unit "{OTHER_OWN}" holds: ' + ', '.join(result['other_own_registers']) + '.', '']

    text += ['Register groups', '---------------', '',
             'The 15 groups of registers that draw the most flop and clock power, with indices removed.', '',
             table(['group', 'flops', 'flop and clock mW', 'clock activity', 'data activity'],
                   [[row['group'], row['flops'], f'{row["flop_clock_mw"]:.3f}', f'{row["clock_activity"]:.3f}',
                     f'{row["data_activity"]:.3f}'] for row in result['register_groups']])]
    with open(path, 'w') as out:
        out.write('\n'.join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True)
    parser.add_argument('--signoff', help='sign-off run folder (default build/signoff/LEVEL)')
    parser.add_argument('--netlist', help='routed netlist of the level (default build/LEVEL/final.v)')
    parser.add_argument('--partition', action='append', default=[], help='netlist of a partition placed in it')
    parser.add_argument('--rtl', action='append', required=True, help='RTL files of the level')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--out', required=True, help='output name, without .rst or .json')
    arguments = parser.parse_args()
    arguments.signoff = arguments.signoff or f'build/signoff/{arguments.level}'
    arguments.netlist = arguments.netlist or f'build/{arguments.level}/final.v'

    result = breakdown(arguments)
    write_rst(result, f'{arguments.out}.rst')
    with open(f'{arguments.out}.json', 'w') as out:
        json.dump(result, out, indent=1)
    print(f'{result["design"]}: {result["total_mw"]:.3f} mW in {len(result["units"])} units, '
          f'written to {arguments.out}.rst')


if __name__ == '__main__':
    main()
