#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from fnmatch import fnmatch


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def first(self, kind):
        found = self.find(kind)
        return found[0] if found else None


# PARSER
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.|\\\n)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith('/*') or token == '\\\n':
            continue
        yield token


def unquote(token):
    if token.startswith('"'):
        return re.sub(r'\\\n\s*', '', token[1:-1])
    return token


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0
    root = Group('root', [])
    stack = [root]
    while position < len(stream):
        token = stream[position]
        if token == '}':
            stack.pop()
            position += 1
            if position < len(stream) and stream[position] == ';':
                position += 1
            continue
        name = token
        position += 1
        if stream[position] == ':':
            # A value ends at its semicolon, or where a library leaves that out, before the next name.
            value = []
            position += 1
            while stream[position] not in (';', '}') and stream[position + 1:position + 2] != [':']:
                value.append(unquote(stream[position]))
                position += 1
            if stream[position] == ';':
                position += 1
            stack[-1].attributes[name] = ' '.join(value)
            continue
        if stream[position] != '(':
            raise LibertyError(f'unexpected token {stream[position]!r} after {name}')
        args = []
        position += 1
        while stream[position] != ')':
            if stream[position] != ',':
                args.append(unquote(stream[position]))
            position += 1
        position += 1
        if position < len(stream) and stream[position] == '{':
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        elif position < len(stream) and stream[position] == ';':
            position += 1
    return root


def cells_of(path):
    with open(path) as handle:
        root = parse_liberty(handle.read())
    library = root.first('library')
    if library is None:
        raise LibertyError(f'{path} holds no library group')
    return {cell.args[0]: cell for cell in library.find('cell')}


# BOOLEAN FUNCTIONS
# Liberty binds inversion tightest, then XOR, then AND (written *, & or a space), then OR.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'^*&+|])")


class FunctionParser:
    def __init__(self, text):
        self.items = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                raise LibertyError(f'cannot read function {text!r}')
            self.items.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise LibertyError(f'trailing {self.peek()!r} in function')
        return tree

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ('|', terms)

    def starts_operand(self, item):
        return item is not None and (item in ('(', '!') or re.match(r'[A-Za-z_01]', item))

    def parse_and(self):
        factors = [self.parse_xor()]
        while self.peek() in ('*', '&') or self.starts_operand(self.peek()):
            if self.peek() in ('*', '&'):
                self.take()
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else ('&', factors)

    def parse_xor(self):
        operands = [self.parse_not()]
        while self.peek() == '^':
            self.take()
            operands.append(self.parse_not())
        return operands[0] if len(operands) == 1 else ('^', operands)

    def parse_not(self):
        if self.peek() == '!':
            self.take()
            tree = ('~', [self.parse_not()])
        else:
            tree = self.parse_atom()
        while self.peek() == "'":
            self.take()
            tree = ('~', [tree])
        return tree

    def parse_atom(self):
        item = self.take()
        if item == '(':
            tree = self.parse_or()
            if self.take() != ')':
                raise LibertyError('unbalanced parentheses in function')
            return tree
        if item in ('0', '1'):
            return ('const', item)
        if item is None or not re.match(r'[A-Za-z_]', item):
            raise LibertyError(f'unexpected {item!r} in function')
        return ('name', item)


def parse_function(text):
    return FunctionParser(text).parse()


def verilog(tree):
    kind, body = tree
    if kind == 'name':
        return body
    if kind == 'const':
        return "1'b" + body
    if kind == '~':
        return '~' + verilog(body[0])
    return '(' + f' {kind} '.join(verilog(item) for item in body) + ')'


def evaluate(tree, values):
    kind, body = tree
    if kind == 'name':
        return values[body]
    if kind == 'const':
        return int(body)
    if kind == '~':
        return 1 - evaluate(body[0], values)
    results = [evaluate(item, values) for item in body]
    if kind == '&':
        return int(all(results))
    if kind == '|':
        return int(any(results))
    return sum(results) % 2


# MODELS
def pin_list(cell):
    pins = []
    for pin in cell.find('pin'):
        direction = pin.attributes.get('direction', '')
        for name in pin.args:
            pins.append((name, direction, pin))
    if cell.find('bus') or cell.find('bundle'):
        raise LibertyError(f'{cell.args[0]}: bus pins are not modelled')
    return pins


def storage_block(group, cell_name, sequential):
    clear = group.attributes.get('clear')
    preset = group.attributes.get('preset')
    if clear and preset:
        raise LibertyError(f'{cell_name}: clear and preset together are not modelled')
    state, _ = group.args
    lines = []
    if clear or preset:
        level = "1'b0" if clear else "1'b1"
        lines.append(f'  wire {state}_force = {verilog(parse_function(clear or preset))};')
    if sequential:
        lines.append(f"  wire {state}_next = {verilog(parse_function(group.attributes['next_state']))};")
        lines.append(f"  wire {state}_clock = {verilog(parse_function(group.attributes['clocked_on']))};")
        events = f'posedge {state}_clock' + (f' or posedge {state}_force' if clear or preset else '')
        lines.append(f'  always @({events}) begin')
        if clear or preset:
            lines.append(f"    if ({state}_force === 1'b1) {state} <= {level};")
            lines.append(f"    else if ({state}_force !== 1'b0) {state} <= 1'bx;")
            lines.append(f"    else if ({state}_clock === 1'b1) {state} <= {state}_next;")
        else:
            lines.append(f"    if ({state}_clock === 1'b1) {state} <= {state}_next;")
        # An edge from or to an unknown clock keeps the state only where the data would not change it.
        lines.append(f"    else if ({state} !== {state}_next) {state} <= 1'bx;")
        lines.append('  end')
    else:
        lines.append(f"  wire {state}_data = {verilog(parse_function(group.attributes['data_in']))};")
        lines.append(f"  wire {state}_open = {verilog(parse_function(group.attributes['enable']))};")
        lines.append('  always @* begin')
        if clear or preset:
            lines.append(f"    if ({state}_force === 1'b1) {state} = {level};")
            lines.append(f"    else if ({state}_force !== 1'b0) {state} = 1'bx;")
            lines.append(f"    else if ({state}_open === 1'b1) {state} = {state}_data;")
        else:
            lines.append(f"    if ({state}_open === 1'b1) {state} = {state}_data;")
        lines.append(f"    else if ({state}_open !== 1'b0 && {state} !== {state}_data) {state} = 1'bx;")
        lines.append('  end')
    return lines


def statetable_block(group, cell_name):
    inputs = group.args[0].split()
    nodes = group.args[1].split()
    if len(nodes) != 1:
        raise LibertyError(f'{cell_name}: a state table with {len(nodes)} nodes is not modelled')
    node = nodes[0]
    rows = []
    for row in group.attributes['table'].split(','):
        fields = [field.split() for field in row.split(':')]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise LibertyError(f'{cell_name}: cannot read state table row {row!r}')
        rows.append((fields[0], fields[1][0], fields[2][0]))

    def next_value(values, current):
        for pattern, present, result in rows:
            if all(p == '-' or 'LH'.index(p) == v for p, v in zip(pattern, values)) and \
                    (present == '-' or 'LH'.index(present) == current):
                return {'L': 0, 'H': 1, 'N': current}.get(result, 'x')
        raise LibertyError(f'{cell_name}: state table has no row for {values}')

    # Every mix of 0, 1 and unknown on the inputs and the state gets the value that all its completions
    # agree on, so an unknown input that the table ignores leaves the state known.
    width = len(inputs) + 1
    lines = [f'  wire [{width - 1}:0] {node}_select = {{{", ".join(inputs + [node])}}} ^ {width}\'b0;',
             '  always @* begin', f'    case ({node}_select)']
    for combination in itertools.product('01x', repeat=width):
        choices = [(0, 1) if level == 'x' else (int(level),) for level in combination]
        results = {next_value(values[:-1], values[-1]) for values in itertools.product(*choices)}
        value = results.pop() if len(results) == 1 else 'x'
        lines.append(f"      {width}'b{''.join(combination)}: {node} = 1'b{value};")
    lines += [f"      default: {node} = 1'bx;", '    endcase', '  end']
    return lines


def cell_model(cell):
    name = cell.args[0]
    pins = pin_list(cell)
    ports = [(pin, direction) for pin, direction, _ in pins if direction in ('input', 'output', 'inout')]
    lines = [f'module {name} ({", ".join(pin for pin, _ in ports)});']
    for pin, direction in ports:
        lines.append(f'  {direction} {pin};')

    for group in cell.find('ff') + cell.find('latch'):
        state, inverse = group.args
        lines.append(f'  reg {state};')
        lines.append(f'  wire {inverse} = ~{state};')
        lines += storage_block(group, name, group.kind == 'ff')
    for group in cell.find('ff_bank') + cell.find('latch_bank'):
        raise LibertyError(f'{name}: {group.kind} is not modelled')
    for group in cell.find('statetable'):
        node = group.args[1].split()[0]
        lines.append(f'  reg {node};')
        lines += statetable_block(group, name)

    for pin, direction, group in pins:
        if direction != 'output':
            continue
        function = group.attributes.get('function') or group.attributes.get('state_function')
        if function is None:
            raise LibertyError(f'{name}: output {pin} has no function')
        expression = verilog(parse_function(function))
        three_state = group.attributes.get('three_state')
        if three_state:
            expression = f"({verilog(parse_function(three_state))}) ? 1'bz : {expression}"
        lines.append(f'  assign {pin} = {expression};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


# NETLIST
INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(', re.M)


def cell_types(netlist):
    with open(netlist) as handle:
        text = handle.read()
    found = set()
    for match in INSTANCE.finditer(text):
        if match.group(1) not in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            found.add(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description='Verilog models of standard cells from Liberty functions.')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--netlist', help='model only the cells that this netlist uses')
    parser.add_argument('--cell', action='append', default=[], help='a cell to model, may be repeated')
    parser.add_argument('--extern', action='append', default=[],
                        help='glob of cells that other models cover, such as macros')
    parser.add_argument('-o', '--output', required=True)
    options = parser.parse_args()

    try:
        cells = cells_of(options.liberty)
    except (LibertyError, IndexError) as error:
        sys.exit(f'liberty_models: {options.liberty}: {error}')
    wanted = set(options.cell)
    if options.netlist:
        wanted |= cell_types(options.netlist)
    if not wanted:
        sys.exit('liberty_models: no cells asked for')

    missing = sorted(name for name in wanted
                     if name not in cells and not any(fnmatch(name, pattern) for pattern in options.extern))
    if missing:
        sys.exit(f'liberty_models: not in {options.liberty}: {" ".join(missing)}')

    models = []
    try:
        for name in sorted(wanted & set(cells)):
            models.append(cell_model(cells[name]))
    except (LibertyError, KeyError) as error:
        sys.exit(f'liberty_models: {error}')
    with open(options.output, 'w') as handle:
        handle.write('`timescale 1ns/1ps\n\n' + '\n'.join(models))
    print(f'liberty_models: {len(models)} cells written to {options.output}')


if __name__ == '__main__':
    main()
