"""Flat gate-level Verilog netlists and Liberty pin directions, for the ECO scripts."""

import re


def liberty_functions(paths):
    """Output functions of the combinational cells: {cell: {pin: python expression}}."""
    functions = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            cell = match.group(1)
            end = text.find('\n  cell', match.end())
            body = text[match.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                rest = body[pin.end():pin.end() + 3000]
                nested = rest.find('pin (')
                if nested > 0:
                    rest = rest[:nested]
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', rest)
                if function and function.group(1).strip() and ' int' not in function.group(1):
                    expression = function.group(1).replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
                    functions.setdefault(cell, {})[pin.group(1)] = expression
    return functions


def liberty_directions(paths):
    """Pin directions of every cell in the Liberty files: {cell: {pin: 'input'|'output'|...}}.

    A bus pin is listed under its name; its bits take the same direction.
    """
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            cell = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == '{':
                    depth += 1
                elif character == '}':
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = cells.setdefault(cell, {})
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$\[\]:]+)"?\s*\)\s*\{', body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', rest)
                if direction:
                    pins.setdefault(pin.group(2), direction.group(1))
    return cells


_TOKEN = re.compile(r'\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+\'[bhd][0-9a-fA-FxXzZ]+|[{}(),.;\[\]:]')


def _clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].strip()
    return name


class Netlist:
    """One flat module: ports, instances and their pin connections, bit by bit."""

    def __init__(self, path, directions):
        self.directions = directions
        self.inputs = []
        self.outputs = []
        self.instances = {}        # name -> cell
        self.pins = {}             # name -> {pin bit: net}
        self.order = []
        self._parse(open(path).read())
        self._index()

    def _parse(self, text):
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(';', text.index('module')) + 1:text.rindex('endmodule')]
        for statement in re.split(r';(?=\s*(?:\n|$))', body):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ('input', 'output', 'inout', 'wire'):
                match = re.match(r'(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
                names = [_clean(name) for name in re.split(r',\s*(?=\S)', match.group(5).strip())]
                if head == 'wire':
                    continue
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        step = -1 if high >= low else 1
                        bits = [f'{name}[{index}]' for index in range(high, low + step, step)]
                    else:
                        bits = [name]
                    (self.inputs if head == 'input' else self.outputs).extend(bits)
                continue
            if head == 'assign':
                raise ValueError(f'assign statements are not handled: {statement[:80]}')
            self._instance(statement)

    def _instance(self, statement):
        match = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise ValueError(f'unparsed statement: {statement[:120]}')
        cell, name, body = match.group(1), _clean(match.group(2)), match.group(3)
        connections = {}
        for pin in re.finditer(r'\.(\w+)\s*\(', body):
            depth = 1
            position = pin.end()
            while depth:
                if body[position] == '(':
                    depth += 1
                elif body[position] == ')':
                    depth -= 1
                position += 1
            value = body[pin.end():position - 1].strip()
            if value.startswith('{'):
                bits = [_clean(bit) for bit in re.split(r',(?=\s*[\\\w\d])', value.strip('{} \n'))]
                width = len(bits)
                for index, bit in enumerate(bits):
                    connections[f'{pin.group(1)}[{width - 1 - index}]'] = bit.strip()
            elif value:
                connections[pin.group(1)] = _clean(value)
        self.instances[name] = cell
        self.pins[name] = connections
        self.order.append(name)

    def direction(self, instance, pin):
        cell_pins = self.directions.get(self.instances[instance])
        if cell_pins is None:
            raise KeyError(f'no Liberty view of {self.instances[instance]} ({instance})')
        base = pin.split('[')[0]
        if pin in cell_pins:
            return cell_pins[pin]
        if base in cell_pins:
            return cell_pins[base]
        raise KeyError(f'{self.instances[instance]} has no pin {pin}')

    def _index(self):
        self.driver = {}           # net -> (instance, pin) or ('PORT', name)
        self.loads = {}            # net -> [(instance, pin)]
        for port in self.inputs:
            self.driver[port] = ('PORT', port)
        for instance in self.order:
            for pin, net in self.pins[instance].items():
                if self.direction(instance, pin) == 'output':
                    if net in self.driver:
                        raise ValueError(f'net {net} has two drivers')
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
