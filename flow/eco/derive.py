#!/usr/bin/env python3
"""Netlist change of a functional ECO, derived against the released netlists.

The released synthesized netlist and the new one are compared cone by cone: a net of
the new netlist whose logic (cells and pins back to registers, ports, macros and ties)
equals a net of the released one is taken from the routed netlist, and every other
net is built from the new netlist's cells. Registers keep their names, so a register
whose data cone changed keeps its cell and place and only its inputs are reconnected.
Cells of the routed netlist that then drive nothing are removed.
"""

import argparse
import hashlib
import json
import random
import re
import sys

from netlist import Netlist, liberty_directions, liberty_functions

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r'^sg13g2_(s?dfr|s?dfb|dll|dlh|s?lgcp)')
TIE = re.compile(r'^sg13g2_tie(hi|lo)$')
PASSIVE = re.compile(r'^sg13g2_(antennanp|fill|decap)')


def boundary(cell):
    return SEQUENTIAL.match(cell) or not cell.startswith('sg13g2_')


def canonical(cell, inputs):
    """Input signatures of a gate, with pins that can be swapped in any order sorted."""
    family = re.sub(r'_\d+$', '', cell.replace('sg13g2_', ''))
    if re.match(r'^(n?and|n?or|xn?or)\d+$', family):
        return 'sym[' + ','.join(sorted(inputs.values())) + ']'
    if re.match(r'^[ao]\d+[oa]?i?$', family):
        groups = {}
        for name, signature in inputs.items():
            match = re.match(r'^([A-Z])\d$', name)
            groups.setdefault(match.group(1) if match else name, []).append(signature)
        shapes = sorted('(' + ','.join(sorted(members)) + ')' for members in groups.values())
        return 'groups[' + ','.join(f'{len(members)}' for members in sorted(groups.values(), key=len)) + ']' + ''.join(shapes)
    return ','.join(f'{name}={signature}' for name, signature in sorted(inputs.items()))


class Cones:
    """Structural signature of every net of a netlist."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        if re.match(r"^\d+'[bh]", net):
            text = f'const:{net}'
        elif net not in netlist.driver:
            text = f'undriven:{net}'
        else:
            instance, pin = netlist.driver[net]
            if instance == 'PORT':
                text = f'port:{pin}'
            else:
                cell = netlist.instances[instance]
                if boundary(cell):
                    text = f'register:{instance}/{pin}'
                elif TIE.match(cell):
                    text = f'tie:{cell}'
                else:
                    inputs = {name: self.signature(connected) for name, connected in netlist.pins[instance].items()
                              if netlist.direction(instance, name) != 'output'}
                    text = f'gate:{cell}/{pin}({canonical(cell, inputs)})'
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = digest
        return digest


class Simulation:
    """Values of every net over random patterns of the registers, ports and macro outputs.

    Each pattern is one bit of a Python integer. A leaf draws its bits from its name, so
    that two netlists see the same values on the same register or port.
    """

    def __init__(self, netlist, functions, patterns):
        self.netlist = netlist
        self.functions = functions
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.memo = {}
        self.supports = {}

    # Each block of patterns draws its bits with its own chance of a 1, so that a word
    # of a register is all 0 or all 1 in some patterns. With even chances alone, a count
    # is never 0 and "count != 0" looks like a constant 1.
    WEIGHTS = ((1, 'and'),) * 5 + ((4, 'and'), (4, 'or'), (6, 'and'))

    def leaf(self, key):
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
        draw = random.Random(seed)
        block = self.patterns // len(self.WEIGHTS)
        value = 0
        for index, (words, join) in enumerate(self.WEIGHTS):
            bits = draw.getrandbits(block)
            for _ in range(words - 1):
                bits = bits & draw.getrandbits(block) if join == 'and' else bits | draw.getrandbits(block)
            value |= bits << (index * block)
        return value

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        if re.match(r"^\d+'[bh]", net):
            result = self.mask if net.endswith('1') else 0
        elif net not in netlist.driver:
            result = 0
        else:
            instance, pin = netlist.driver[net]
            if instance == 'PORT':
                result = self.leaf(f'port:{pin}')
            else:
                cell = netlist.instances[instance]
                if boundary(cell):
                    result = self.leaf(f'register:{instance}/{pin}')
                elif TIE.match(cell):
                    result = self.mask if 'hi' in cell else 0
                else:
                    expression = self.functions[cell][pin]
                    names = {name: self.value(connected) for name, connected in netlist.pins[instance].items()
                             if netlist.direction(instance, name) != 'output'}
                    result = eval(expression, {}, names) & self.mask
        self.memo[net] = result
        return result

    def support(self, net):
        """The registers, ports and macro outputs that a net depends on."""
        if net in self.supports:
            return self.supports[net]
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None or re.match(r"^\d+'[bh]", net):
            result = frozenset()
        elif driver[0] == 'PORT':
            result = frozenset([f'port:{driver[1]}'])
        else:
            instance, pin = driver
            cell = netlist.instances[instance]
            if boundary(cell):
                result = frozenset([f'register:{instance}/{pin}'])
            elif TIE.match(cell):
                result = frozenset()
            else:
                result = frozenset().union(*[self.support(connected) for name, connected in netlist.pins[instance].items()
                                             if netlist.direction(instance, name) != 'output'])
        self.supports[net] = result
        return result


def braced(text):
    if any(character in text for character in '{}') or text.endswith('\\'):
        raise SystemExit(f'derive: name {text} needs quoting')
    return '{' + text + '}'


def database_name(name):
    """A name as the layout database keeps an escaped identifier: brackets escaped."""
    return name.replace('[', '\\[').replace(']', '\\]')


def write_tcl(result, path):
    """The change as Tcl lists, for the layout stage."""
    with open(path, 'w') as out:
        out.write('# Netlist change written by flow/eco/derive.py\n')
        for key in ('remove', 'dead_nets'):
            out.write(f'set eco_{key} [list \\\n')
            for name in result[key]:
                out.write(f'  {braced(name)} \\\n')
            out.write(']\n')
        created = set(result['new_nets'])
        out.write('set eco_new_nets [list \\\n')
        for name in result['new_nets']:
            out.write(f'  {braced(database_name(name))} \\\n')
        out.write(']\n')
        out.write('set eco_add [list \\\n')
        for name, entry in sorted(result['add'].items()):
            pins = ' '.join(f'{braced(pin)} {braced(database_name(net) if net in created else net)}'
                            for pin, net in sorted(entry['pins'].items()))
            out.write(f'  [list {braced(database_name(name))} {braced(entry["cell"])} [list {pins}]] \\\n')
        out.write(']\n')
        out.write('set eco_reconnect [list \\\n')
        for item in result['reconnect']:
            if 'port' in item:
                raise SystemExit(f'derive: output port {item["port"]} changes, which the layout stage does not handle')
            net = database_name(item['net']) if item['net'] in created else item['net']
            out.write(f'  [list {braced(item["instance"])} {braced(item["pin"])} {braced(net)}] \\\n')
        out.write(']\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--released-synth', required=True)
    parser.add_argument('--new-synth', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--prefix', required=True, help='name prefix of new cells and nets')
    parser.add_argument('--scan-twin', nargs=2, action='append', default=[], metavar=('CELL', 'TWIN'))
    parser.add_argument('--port-buffer', default='sg13g2_buf_1')
    parser.add_argument('--patterns', type=int, default=262144)
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    directions = liberty_directions(options.liberty)
    functions = liberty_functions(options.liberty)
    released = Netlist(options.released_synth, directions)
    new = Netlist(options.new_synth, directions)
    routed = Netlist(options.routed, directions)
    twins = dict(options.scan_twin)

    released_cones = Cones(released)
    new_cones = Cones(new)
    released_by_signature = {}
    for net in released.driver:
        released_by_signature.setdefault(released_cones.signature(net), []).append(net)

    # A point keeps its released logic where its cone is the same, or where it gives the
    # same values on every random pattern. The final netlist is proved equal to the new
    # synthesis afterwards, so a point missed here shows there.
    released_values = Simulation(released, functions, options.patterns)
    new_values = Simulation(new, functions, options.patterns)

    def same(released_net, new_net):
        if released_cones.signature(released_net) == new_cones.signature(new_net):
            return True
        return released_values.value(released_net) == new_values.value(new_net)

    # Nets whose values are balanced over the patterns may also be taken by value. Rare
    # values (decoders, say) are not, since two of them can agree on every pattern.
    def balanced(value):
        ones = bin(value).count('1')
        return options.patterns // 100 < ones < options.patterns - options.patterns // 100

    released_by_value = {}
    for net in released.driver:
        value = released_values.value(net)
        if balanced(value):
            key = hashlib.sha1(value.to_bytes(options.patterns // 8 + 1, 'little')).digest()
            released_by_value.setdefault(key, []).append(net)

    # points of the new netlist: register, gate and macro inputs, and output ports
    points = []
    for instance in new.order:
        cell = new.instances[instance]
        if not boundary(cell):
            continue
        for pin, net in new.pins[instance].items():
            if new.direction(instance, pin) == 'output':
                continue
            if instance in released.instances:
                old = released.pins[instance].get(pin)
                if old is not None and same(old, net):
                    continue
            points.append((instance, pin, net))
    for port in new.outputs:
        if port not in released.outputs:
            raise SystemExit(f'derive: new output port {port}')
        if not same(port, port):
            points.append(('PORT', port, port))

    added = {}          # name -> {'cell': ..., 'pins': {...}, 'origin': ...}
    mapped = {}         # new-netlist net -> routed net
    reused = {}
    new_nets = []
    ties = [0]

    def routed_net_of(released_net):
        """The routed net that carries a released net, or None."""
        instance, pin = released.driver[released_net]
        if instance == 'PORT':
            return port_net(released_net)
        if instance in routed.instances:
            net = routed.pins[instance].get(pin)
            if net is not None:
                return net
        if released_net in routed.driver:
            return released_net
        return None

    def port_net(port):
        """The net behind an input port's buffer, since the port nets themselves are held."""
        users = [load for load in routed.loads.get(port, []) if not PASSIVE.match(routed.instances[load[0]])]
        if len(users) == 1 and re.match(r'^sg13g2_buf_', routed.instances[users[0][0]]):
            return routed.pins[users[0][0]]['X']
        if users:
            raise SystemExit(f'derive: input port {port} has no buffer of its own')
        # A port that the release left unread gets an input buffer like the others.
        name = f'{options.prefix}input_' + port.replace('[', '_').replace(']', '')
        if name not in added:
            added[name] = {'cell': options.port_buffer, 'pins': {'A': port, 'X': f'{name}_net'}, 'origin': port,
                           'port': True}
            new_nets.append(f'{name}_net')
        return f'{name}_net'

    def net_for(net, load=None):
        if re.match(r"^\d+'[bh]", net):
            return net
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f'derive: undriven net {net} in the new netlist')
        instance, pin = driver
        if instance != 'PORT' and TIE.match(new.instances[instance]):
            ties[0] += 1
            name = f'{options.prefix}tie_{ties[0]}'
            tie_net = f'{options.prefix}tie_net_{ties[0]}'
            added[name] = {'cell': new.instances[instance], 'pins': {pin: tie_net}, 'origin': instance}
            new_nets.append(tie_net)
            return tie_net
        if net in mapped:
            return mapped[net]
        if instance == 'PORT':
            mapped[net] = port_net(net)
            return mapped[net]
        candidates = sorted(released_by_signature.get(new_cones.signature(net), []), key=lambda name: name != net)
        value = new_values.value(net)
        if balanced(value):
            # A match by values alone also needs the same registers and ports behind it.
            support = new_values.support(net)
            candidates += [candidate for candidate in released_by_value.get(
                hashlib.sha1(value.to_bytes(options.patterns // 8 + 1, 'little')).digest(), [])
                if released_values.support(candidate) == support]
        for released_net in candidates:
            routed_net = routed_net_of(released_net)
            if routed_net is not None:
                mapped[net] = routed_net
                reused[net] = routed_net
                return routed_net
        cell = new.instances[instance]
        if boundary(cell):
            if instance in released.instances:
                raise SystemExit(f'derive: register {instance} is in both netlists but its output could not be found')
            build_register(instance)
            return mapped[net]
        routed_net = f'{options.prefix}{net}'
        mapped[net] = routed_net
        new_nets.append(routed_net)
        name = f'{options.prefix}{instance}'
        entry = {'cell': cell, 'pins': {}, 'origin': instance}
        added[name] = entry
        for pin_name, connected in new.pins[instance].items():
            if pin_name == pin:
                entry['pins'][pin_name] = routed_net
            elif new.direction(instance, pin_name) == 'output':
                continue
            else:
                entry['pins'][pin_name] = net_for(connected, (name, pin_name))
        return routed_net

    def build_register(instance):
        if instance in added:
            return
        cell = new.instances[instance]
        entry = {'cell': twins.get(cell, cell), 'pins': {}, 'origin': instance, 'register': True}
        added[instance] = entry
        for pin_name, connected in new.pins[instance].items():
            if new.direction(instance, pin_name) == 'output':
                # A new register's output keeps the new netlist's name where it is free.
                free = connected not in routed.driver and connected not in routed.loads
                entry['pins'][pin_name] = mapped.setdefault(connected, connected if free else f'{options.prefix}{connected}')
                if entry['pins'][pin_name] not in new_nets:
                    new_nets.append(entry['pins'][pin_name])
        for pin_name, connected in new.pins[instance].items():
            if new.direction(instance, pin_name) != 'output':
                entry['pins'][pin_name] = net_for(connected, (instance, pin_name))

    reconnect = []
    for instance, pin, net in points:
        if instance == 'PORT':
            target = net_for(net)
            reconnect.append({'port': pin, 'net': target})
        elif instance in released.instances:
            if instance not in routed.instances:
                raise SystemExit(f'derive: {instance} is not in the routed netlist')
            reconnect.append({'instance': instance, 'pin': pin, 'net': net_for(net, (instance, pin)),
                              'was': routed.pins[instance].get(pin)})
        else:
            build_register(instance)

    # cells of the routed netlist left without a load
    loads = {net: [load for load in users if not PASSIVE.match(routed.instances[load[0]])]
             for net, users in routed.loads.items()}
    for change in reconnect:
        if 'instance' in change and change['was'] is not None:
            loads[change['was']] = [load for load in loads.get(change['was'], [])
                                    if load != (change['instance'], change['pin'])]
    used = set()
    for entry in added.values():
        used.update(entry['pins'].values())
    for change in reconnect:
        used.add(change['net'])
    removed = []
    outputs = set(routed.outputs)
    candidates = [change['was'] for change in reconnect if change.get('was')]
    while candidates:
        net = candidates.pop()
        if net in outputs or net in used or loads.get(net):
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == 'PORT':
            continue
        instance = driver[0]
        cell = routed.instances[instance]
        if boundary(cell) or instance in removed:
            continue
        busy = [other for other_pin, other in routed.pins[instance].items()
                if routed.direction(instance, other_pin) == 'output'
                and (other in outputs or other in used or loads.get(other))]
        if busy:
            continue
        removed.append(instance)
        for pin_name, connected in routed.pins[instance].items():
            if routed.direction(instance, pin_name) != 'output':
                loads[connected] = [load for load in loads.get(connected, []) if load[0] != instance]
                candidates.append(connected)
    dead_nets = []
    for instance in removed:
        for pin_name, net in routed.pins[instance].items():
            if routed.direction(instance, pin_name) == 'output':
                dead_nets.append(net)
    passive = sorted({load[0] for net in dead_nets for load in routed.loads.get(net, [])
                      if PASSIVE.match(routed.instances[load[0]])})

    result = {
        'points': [{'instance': instance, 'pin': pin} for instance, pin, net in points],
        'add': added,
        'new_nets': new_nets,
        'reconnect': reconnect,
        'remove': removed + passive,
        'dead_nets': dead_nets,
        'reused_nets': len(reused),
    }
    json.dump(result, open(options.out, 'w'), indent=1, sort_keys=True)
    write_tcl(result, options.out.rsplit('.', 1)[0] + '.tcl')
    registers = sum(1 for entry in added.values() if entry.get('register'))
    print(f'points {len(points)}, cells added {len(added)} ({registers} registers), '
          f'removed {len(removed)} (+{len(passive)} diodes), reconnected pins {len(reconnect)}, '
          f'nets reused {len(reused)}, new nets {len(new_nets)}')


if __name__ == '__main__':
    main()
