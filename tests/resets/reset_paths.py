import argparse
import json
import re
import sys
from collections import deque

# first stage of each synchronizer wrapper
FIRST_STAGES = {
    'vsc_sync': 'stage1',
    'vsc_reset_sync': 'stage1',
    'vsc_sync_single': 'q',
}

SCAN_SIGNALS = {
    'test_scan_in', 'test_scan_in_inverted', 'test_scan_enable', 'test_scan_enable_inverted',
    'test_scan_clock', 'test_scan_clock_a', 'test_scan_clock_b',
}


class CheckError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(
    r'\\[ \t]*\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"\\]+|[ \t\r\f\v]+|\\', re.S)


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse_liberty(path):
    try:
        with open(path, encoding='utf-8', errors='replace') as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f'{path}: {error.strerror}')
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if token == '\n' or not (token[0] in ' \t\r\f\v\\' or token.startswith('/*'))]
    root = {'type': None, 'args': [], 'attrs': {}, 'groups': []}
    stack = [root]
    count = len(tokens)
    i = 0

    def fail(message):
        line = 1 + sum(1 for token in tokens[:i] if token == '\n')
        raise CheckError(f'{path}: near line {line}: {message}')

    while i < count:
        token = tokens[i]
        if token in ('\n', ';'):
            i += 1
            continue
        if token == '}':
            if len(stack) == 1:
                fail('unmatched }')
            stack.pop()
            i += 1
            continue
        if token in '{}():,':
            fail(f'unexpected {token!r}')
        name = token
        i += 1
        while i < count and tokens[i] == '\n':
            i += 1
        if i < count and tokens[i] == ':':
            i += 1
            value = []
            while i < count and tokens[i] not in (';', '\n', '}'):
                value.append(unquote(tokens[i]))
                i += 1
            stack[-1]['attrs'][name] = ' '.join(value)
        elif i < count and tokens[i] == '(':
            i += 1
            args = []
            current = []
            while i < count and tokens[i] != ')':
                token = tokens[i]
                if token == ',':
                    args.append(''.join(current))
                    current = []
                elif token != '\n':
                    current.append(unquote(token))
                i += 1
            if i == count:
                fail(f'unterminated arguments of {name}')
            if current or args:
                args.append(''.join(current))
            i += 1
            while i < count and tokens[i] == '\n':
                i += 1
            if i < count and tokens[i] == '{':
                group = {'type': name, 'args': args, 'attrs': {}, 'groups': []}
                stack[-1]['groups'].append(group)
                stack.append(group)
                i += 1
        else:
            fail(f'cannot read the statement after {name!r}')
    if len(stack) != 1:
        raise CheckError(f'{path}: unbalanced braces')
    return [group for group in root['groups'] if group['type'] == 'library']


def pin_names(expression, pins):
    return {name for name in re.findall(r'[A-Za-z_][\w\[\]]*', expression) if name in pins}


class Cell:
    def __init__(self, name, group, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.problem = None
        self.kind = 'logic'
        self.clock_pins = set()
        self.async_pins = set()
        self.scan_pins = set()
        self.data_pins = set()
        self.gate_clock = None
        self.follows = None

        for child in group['groups']:
            if child['type'] == 'pin':
                for pin in child['args']:
                    self.pins[pin] = dict(child['attrs'])
            elif child['type'] in ('bus', 'bundle'):
                attrs = dict(child['attrs'])
                if 'direction' not in attrs:
                    inner = [sub['attrs'] for sub in child['groups'] if sub['type'] == 'pin']
                    directions = {sub.get('direction') for sub in inner} - {None}
                    if len(directions) == 1:
                        attrs['direction'] = directions.pop()
                self.pins[child['args'][0]] = attrs
        self.inputs = {pin for pin, attrs in self.pins.items() if attrs.get('direction') == 'input'}
        self.outputs = {pin for pin, attrs in self.pins.items() if attrs.get('direction') == 'output'}
        if any(attrs.get('direction') == 'inout' for attrs in self.pins.values()):
            self.problem = 'has an inout pin'

        kinds = {child['type'] for child in group['groups']}
        storage = [child for child in group['groups'] if child['type'] in ('ff', 'latch')]
        if 'memory' in kinds or group['attrs'].get('is_macro_cell') == 'true':
            self.kind = 'macro'
        elif kinds & {'ff_bank', 'latch_bank'}:
            self.problem = 'is a register bank'
        elif storage:
            self.kind = 'register'
            self.read_register(storage, group)
        elif 'clock_gating_integrated_cell' in group['attrs']:
            self.kind = 'gate'
            clocks = [pin for pin, attrs in self.pins.items() if attrs.get('clock_gate_clock_pin') == 'true']
            if len(clocks) != 1 or len(self.outputs) != 1:
                self.problem = 'is a clock gate without one clock pin and one output'
            else:
                self.gate_clock = clocks[0]
        elif 'statetable' in kinds:
            self.problem = 'holds state without an ff or latch group'
        elif len(self.inputs) == 1 and len(self.outputs) == 1:
            (pin,) = self.inputs
            (output,) = self.outputs
            function = re.sub(r'[\s()]', '', self.pins[output].get('function', ''))
            if function == pin or function in (f'!{pin}', f"{pin}'"):
                self.follows = pin

    def read_register(self, storage, group):
        if len(storage) != 1:
            self.problem = 'has more than one ff or latch group'
            return
        attrs = storage[0]['attrs']
        if storage[0]['type'] == 'ff':
            clock = attrs.get('clocked_on', '') + ' ' + attrs.get('clocked_on_also', '')
        else:
            clock = attrs.get('enable', '') + ' ' + attrs.get('enable_also', '')
        self.clock_pins = pin_names(clock, self.pins)
        self.async_pins = pin_names(attrs.get('clear', '') + ' ' + attrs.get('preset', ''), self.pins)
        for test in group['groups']:
            if test['type'] == 'test_cell':
                for child in test['groups']:
                    if child['type'] == 'pin' and child['attrs'].get('signal_type') in SCAN_SIGNALS:
                        self.scan_pins.update(child['args'])
        self.data_pins = self.inputs - self.clock_pins - self.async_pins - self.scan_pins
        if not self.clock_pins or not self.data_pins or not self.outputs:
            self.problem = 'is a register without a clock, data or output pin'


def read_cells(paths):
    cells = {}
    for path in paths:
        libraries = parse_liberty(path)
        if not libraries:
            raise CheckError(f'{path}: no library group')
        for library in libraries:
            for group in library['groups']:
                if group['type'] != 'cell':
                    continue
                name = group['args'][0]
                if name in cells:
                    raise CheckError(f'cell {name} is in both {cells[name].source} and {path}')
                cells[name] = Cell(name, group, path)
    return cells


# rtl

SV_TOKEN = re.compile(
    r'(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/|\(\*(?!\)).*?\*\))|(?P<string>"(?:[^"\\\n]|\\.)*")'
    r'|(?P<directive>`\w+)|(?P<word>\\\S+|\$?[A-Za-z_][\w$]*)'
    r"|(?P<number>\d*'[sS]?[bBoOdDhH]\s*[\w?]+|'[01xXzZ]|\d[\d_]*(?:\.\d+)?)"
    r'|(?P<symbol>::|[-+*/%<>=!&|^~?]+|[()\[\]{};:,.#@\'$])|(?P<bad>.)', re.S)

SKIPPED_DIRECTIVES = {'`timescale', '`default_nettype', '`resetall'}

DECLARATIONS = {
    'logic', 'wire', 'reg', 'bit', 'byte', 'shortint', 'int', 'longint', 'integer', 'time', 'real',
    'shortreal', 'localparam', 'parameter', 'typedef', 'import', 'genvar', 'var', 'tri', 'wand', 'wor',
    'supply0', 'supply1', 'input', 'output', 'inout', 'enum', 'struct', 'union', 'signed', 'unsigned',
    'const',
}
PROCEDURES = {'always', 'always_ff', 'always_comb', 'always_latch', 'initial', 'final'}
ASSERTIONS = {'assert', 'assume', 'cover', 'restrict'}
BLOCKS = {
    'function': 'endfunction', 'task': 'endtask', 'property': 'endproperty',
    'sequence': 'endsequence', 'clocking': 'endclocking',
}
KEYWORDS = (DECLARATIONS | PROCEDURES | ASSERTIONS | set(BLOCKS) | set(BLOCKS.values()) | {
    'module', 'endmodule', 'begin', 'end', 'if', 'else', 'case', 'casez', 'casex', 'endcase', 'for',
    'generate', 'endgenerate', 'assign', 'default', 'package', 'endpackage', 'interface', 'bind',
    'while', 'repeat', 'forever', 'foreach', 'fork', 'join', 'join_any', 'join_none', 'unique',
    'unique0', 'priority', 'posedge', 'negedge', 'or', 'and', 'not', 'defparam', 'program', 'checker',
})


class Source:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding='utf-8', errors='replace') as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f'{path}: {error.strerror}')
        self.tokens = []
        self.lines = []
        line = 1
        skip_line = None
        for match in SV_TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group()
            if kind == 'bad':
                raise CheckError(f'{path}:{line}: cannot read {value!r}')
            if kind == 'directive':
                if value not in SKIPPED_DIRECTIVES:
                    raise CheckError(f'{path}:{line}: directive {value} is not read')
                skip_line = line
            elif kind not in ('space', 'comment') and line != skip_line:
                self.tokens.append(value)
                self.lines.append(line)
            line += value.count('\n')
        self.tokens.append('')
        self.lines.append(line)

    def fail(self, i, message):
        raise CheckError(f'{self.path}:{self.lines[min(i, len(self.lines) - 1)]}: {message}')

    def expect(self, i, token):
        if self.tokens[i] != token:
            self.fail(i, f'expected {token!r}, found {self.tokens[i]!r}')
        return i + 1

    def skip_balanced(self, i):
        pairs = {'(': ')', '[': ']', '{': '}'}
        if self.tokens[i] not in pairs:
            self.fail(i, f'expected a bracket, found {self.tokens[i]!r}')
        closing = []
        while True:
            token = self.tokens[i]
            if token == '':
                self.fail(i, 'unbalanced brackets')
            if token in pairs:
                closing.append(pairs[token])
            elif token in (')', ']', '}'):
                if not closing or closing.pop() != token:
                    self.fail(i, f'unbalanced {token!r}')
                if not closing:
                    return i + 1
            i += 1

    def skip_to_semicolon(self, i):
        while self.tokens[i] != ';':
            if self.tokens[i] in ('', 'endmodule', 'begin', 'end'):
                self.fail(i, f'statement not closed before {self.tokens[i] or "the end of the file"!r}')
            if self.tokens[i] in ('(', '[', '{'):
                i = self.skip_balanced(i)
            else:
                i += 1
        return i + 1

    def skip_to_word(self, i, opening, closing):
        depth = 0
        while True:
            token = self.tokens[i]
            if token == '':
                self.fail(i, f'no {closing}')
            if token in opening:
                depth += 1
            elif token in closing:
                depth -= 1
                if depth == 0:
                    return i + 1
            i += 1

    def skip_label(self, i):
        if self.tokens[i] == ':':
            return i + 2
        return i

    def skip_statement(self, i):
        token = self.tokens[i]
        if token == 'begin':
            return self.skip_label(self.skip_to_word(i, ('begin', 'fork'), ('end', 'join', 'join_any', 'join_none')))
        if token == 'if':
            i = self.skip_statement(self.skip_balanced(i + 1))
            if self.tokens[i] == 'else':
                i = self.skip_statement(i + 1)
            return i
        if token in ('unique', 'unique0', 'priority'):
            return self.skip_statement(i + 1)
        if token in ('case', 'casez', 'casex'):
            return self.skip_label(self.skip_to_word(i, ('case', 'casez', 'casex'), ('endcase',)))
        if token in ('for', 'while', 'repeat', 'foreach'):
            return self.skip_statement(self.skip_balanced(i + 1))
        if token == 'forever':
            return self.skip_statement(i + 1)
        if token == '@':
            i += 1
            if self.tokens[i] == '(':
                i = self.skip_balanced(i)
            else:
                i += 1
            return self.skip_statement(i)
        if token == ';':
            return i + 1
        if token in ('', 'end', 'endmodule', 'else'):
            self.fail(i, f'expected a statement, found {token!r}')
        return self.skip_to_semicolon(i)


class Module:
    def __init__(self, name, source, ports, body):
        self.name = name
        self.source = source
        self.ports = ports
        self.body = body
        self.items = None

    def parsed(self):
        if self.items is None:
            start, end = self.body
            self.items, i = parse_items(self.source, start, ('endmodule',))
            if i != end:
                self.source.fail(i, f'module {self.name} ends early')
        return self.items


def is_name(token):
    return bool(token) and (token[0] == '\\' or token[0].isalpha() or token[0] == '_') and token not in KEYWORDS


def parse_ports(source, start, end):
    ports = {}
    direction = None
    chunk = []
    level = 0
    for i in range(start, end + 1):
        token = source.tokens[i]
        if token in ('(', '[', '{'):
            level += 1
        elif token in (')', ']', '}') and i < end:
            level -= 1
        if i < end and (token != ',' or level > 0):
            chunk.append(i)
            continue
        depth = 0
        name = None
        for j in chunk:
            word = source.tokens[j]
            if word in ('(', '[', '{'):
                depth += 1
            elif word in (')', ']', '}'):
                depth -= 1
            elif depth == 0 and word in ('input', 'output', 'inout'):
                direction = word
            elif depth == 0 and word == '=':
                break
            elif depth == 0 and is_name(word):
                name = word
        if chunk:
            if name is None:
                source.fail(chunk[0], 'cannot read a port declaration')
            ports[name] = direction
        chunk = []
    return ports


def read_rtl(list_path):
    try:
        with open(list_path, encoding='utf-8') as handle:
            files = json.load(handle)['files']
    except OSError as error:
        raise CheckError(f'{list_path}: {error.strerror}')
    except (ValueError, KeyError, TypeError):
        raise CheckError(f'{list_path}: no "files" list')
    if not isinstance(files, list) or not files:
        raise CheckError(f'{list_path}: empty "files" list')

    modules = {}
    for path in files:
        source = Source(path)
        tokens = source.tokens
        i = 0
        while tokens[i] != '':
            token = tokens[i]
            if token == 'package':
                i = source.skip_to_word(i, ('package',), ('endpackage',))
                i = source.skip_label(i)
            elif token == 'import':
                i = source.skip_to_semicolon(i)
            elif token == ';':
                i += 1
            elif token == 'module':
                i += 1
                if tokens[i] in ('automatic', 'static'):
                    i += 1
                name = tokens[i]
                if not is_name(name):
                    source.fail(i, f'module name {name!r}')
                i += 1
                while tokens[i] == 'import':
                    i = source.skip_to_semicolon(i)
                if tokens[i] == '#':
                    i = source.skip_balanced(i + 1)
                ports = {}
                if tokens[i] == '(':
                    close = source.skip_balanced(i) - 1
                    ports = parse_ports(source, i + 1, close)
                    i = close + 1
                i = source.expect(i, ';')
                start = i
                while tokens[i] != 'endmodule':
                    if tokens[i] in ('', 'module'):
                        source.fail(i, f'module {name} has no endmodule')
                    i += 1
                if name in modules:
                    source.fail(start, f'module {name} is also in {modules[name].source.path}')
                modules[name] = Module(name, source, ports, (start, i))
                i = source.skip_label(i + 1)
            else:
                source.fail(i, f'cannot read {token!r} outside a module')
    return modules


class Instance:
    def __init__(self, module, name, line):
        self.module = module
        self.name = name
        self.line = line


class Generate:
    def __init__(self, label, indices, text, items, line):
        self.label = label
        self.indices = indices
        self.text = text
        self.items = items
        self.line = line


def loop_indices(source, start, end):
    parts = [[]]
    for i in range(start, end):
        if source.tokens[i] == ';':
            parts.append([])
        else:
            parts[-1].append(source.tokens[i])
    if len(parts) != 3:
        return None
    first, test, step = parts
    if first[:1] == ['genvar']:
        first = first[1:]
    if len(first) != 3 or first[1] != '=' or not first[2].isdigit():
        return None
    variable = first[0]
    value = int(first[2])
    if len(test) != 3 or test[0] != variable or test[1] not in ('<', '<=', '>', '>=') or not test[2].isdigit():
        return None
    limit = int(test[2])
    if step in ([variable, '++'], ['++', variable]):
        increment = 1
    elif step in ([variable, '--'], ['--', variable]):
        increment = -1
    elif len(step) == 3 and step[0] == variable and step[1] in ('+=', '-=') and step[2].isdigit():
        increment = int(step[2]) if step[1] == '+=' else -int(step[2])
    elif len(step) == 5 and step[:2] == [variable, '='] and step[2] == variable and step[3] in ('+', '-') \
            and step[4].isdigit():
        increment = int(step[4]) if step[3] == '+' else -int(step[4])
    else:
        return None
    ranges = {
        '<': (increment > 0, limit),
        '<=': (increment > 0, limit + 1),
        '>': (increment < 0, limit),
        '>=': (increment < 0, limit - 1),
    }
    moving, stop = ranges[test[1]]
    if not moving:
        return None
    return list(range(value, stop, increment))


def parse_items(source, i, ends):
    tokens = source.tokens
    items = []
    while tokens[i] not in ends:
        token = tokens[i]
        if token == '':
            source.fail(i, f'expected {" or ".join(ends)} before the end of the file')
        if token in (';', 'generate', 'endgenerate'):
            i += 1
        elif token in DECLARATIONS or token == 'assign':
            i = source.skip_to_semicolon(i)
        elif token in PROCEDURES:
            i += 1
            if tokens[i] == '@':
                i += 1
                i = source.skip_balanced(i) if tokens[i] == '(' else i + 1
            i = source.skip_statement(i)
        elif token in ASSERTIONS:
            i = source.skip_to_semicolon(i)
        elif token in BLOCKS:
            i = source.skip_label(source.skip_to_word(i, (token,), (BLOCKS[token],)))
        elif token == 'default' and tokens[i + 1] in ('clocking', 'disable'):
            if tokens[i + 1] == 'clocking':
                i = source.skip_label(source.skip_to_word(i + 1, ('clocking',), ('endclocking',)))
            else:
                i = source.skip_to_semicolon(i)
        elif token in ('for', 'if'):
            i = parse_generate(source, i, items)
        elif token.startswith('$'):
            i = source.skip_to_semicolon(i)
        elif is_name(token) and tokens[i + 1] == ':' and tokens[i + 2] in ASSERTIONS:
            i += 2
        elif is_name(token):
            i = parse_instances(source, i, items)
        else:
            source.fail(i, f'cannot read a module item that starts with {token!r}')
    return items, i


def parse_generate(source, i, items):
    # conditions are not evaluated: a block whose names matter must be a loop with literal bounds
    tokens = source.tokens
    word = tokens[i]
    line = source.lines[i]
    close = source.skip_balanced(i + 1) - 1
    indices = loop_indices(source, i + 2, close) if word == 'for' else None
    text = ' '.join(tokens[i:close + 1])
    label, body, i = parse_generate_body(source, close + 1)
    items.append(Generate(label, indices, text, body, line))
    if word == 'if' and tokens[i] == 'else':
        if tokens[i + 1] == 'if':
            return parse_generate(source, i + 1, items)
        label, body, i = parse_generate_body(source, i + 1)
        items.append(Generate(label, None, f'else of {text}', body, line))
    return i


def parse_generate_body(source, i):
    tokens = source.tokens
    items = []
    if tokens[i] != 'begin':
        if not is_name(tokens[i]):
            source.fail(i, 'a generate block without begin holds more than one instance')
        return None, items, parse_instances(source, i, items)
    label = None
    i += 1
    if tokens[i] == ':':
        label = tokens[i + 1]
        i += 2
    items, i = parse_items(source, i, ('end',))
    return label, items, source.skip_label(i + 1)


def parse_instances(source, i, items):
    tokens = source.tokens
    start = i
    module = tokens[i]
    i += 1
    if tokens[i] == '::':
        if not is_name(tokens[i + 1]):
            source.fail(i, 'cannot read a package type')
        return source.skip_to_semicolon(start)
    if tokens[i] == '#':
        i = source.skip_balanced(i + 1)
        if not is_name(tokens[i]) or tokens[i + 1] != '(':
            source.fail(i, f'cannot read the instance of {module}')
    if not is_name(tokens[i]):
        if tokens[i] == '[':
            return source.skip_to_semicolon(start)
        source.fail(i, f'cannot read a module item that starts with {module!r}')
    while True:
        name = tokens[i]
        line = source.lines[i]
        i += 1
        if tokens[i] == '[':
            after = i
            while tokens[after] == '[':
                after = source.skip_balanced(after)
            if tokens[after] == '(':
                source.fail(i, f'instance array {name} of {module} is not read')
            return source.skip_to_semicolon(start)
        if tokens[i] != '(':
            if tokens[i] in (';', ',', '='):
                return source.skip_to_semicolon(start)
            source.fail(i, f'cannot read {module} {name}')
        i = source.skip_balanced(i)
        items.append(Instance(module, name, line))
        if tokens[i] == ';':
            return i + 1
        i = source.expect(i, ',')
        if not is_name(tokens[i]):
            source.fail(i, f'cannot read the instance list of {module}')


def first_stages(modules, top, boxes, cells):
    for wrapper, register in FIRST_STAGES.items():
        if wrapper in modules and register not in modules[wrapper].source.tokens[slice(*modules[wrapper].body)]:
            raise CheckError(f'module {wrapper} declares no {register}')

    below = {}

    def holds_wrapper(name):
        if name in FIRST_STAGES:
            return True
        if name not in modules or name in boxes:
            return False
        if name not in below:
            below[name] = False
            below[name] = any(holds_wrapper(module) for module in modules_in(modules[name].parsed()))
        return below[name]

    def modules_in(items):
        for item in items:
            if isinstance(item, Instance):
                yield item.module
            else:
                yield from modules_in(item.items)

    stages = []

    def expand(items, prefix, source):
        for item in items:
            if isinstance(item, Instance):
                path = prefix + unescape(item.name)
                if item.module not in modules and item.module not in cells:
                    raise CheckError(f'{source.path}:{item.line}: module {item.module} of {path} is neither in '
                                     f'the rtl nor in the liberty')
                if item.module in FIRST_STAGES:
                    stages.append((path + '.' + FIRST_STAGES[item.module], item.module))
                if item.module in modules and item.module not in boxes:
                    expand(modules[item.module].parsed(), path + '.', modules[item.module].source)
                continue
            if not any(holds_wrapper(module) for module in modules_in(item.items)):
                continue
            if item.label is None or item.indices is None:
                raise CheckError(f'{source.path}:{item.line}: a synchronizer stands in the generate block '
                                 f'"{item.text}", whose instance names are not read')
            for index in item.indices:
                expand(item.items, f'{prefix}{item.label}[{index}].', source)

    if top not in modules:
        raise CheckError(f'module {top} is not in the rtl')
    expand(modules[top].parsed(), '', modules[top].source)
    return stages


# netlist

NETLIST_TOKEN = re.compile(
    r"(?:\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))*"
    r"(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.#=]|\S)", re.S)
NETLIST_DECLARATIONS = {'input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'}


def unescape(name):
    return name[1:] if name.startswith('\\') else name


def register_path(instance):
    return unescape(instance).split('$', 1)[0]


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding='utf-8', errors='replace') as handle:
                self.text = handle.read()
        except OSError as error:
            raise CheckError(f'{path}: {error.strerror}')
        self.tokens = NETLIST_TOKEN.findall(self.text)
        self.tokens.append('')
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []
        self.constants = set()
        self.parse()

    def fail(self, i, message):
        matches = NETLIST_TOKEN.finditer(self.text)
        position = len(self.text)
        for k, match in enumerate(matches):
            if k == i:
                position = match.start(1)
                break
        line = self.text.count('\n', 0, position) + 1
        raise CheckError(f'{self.path}:{line}: {message}')

    def expect(self, i, token):
        if self.tokens[i] != token:
            self.fail(i, f'expected {token!r}, found {self.tokens[i]!r}')
        return i + 1

    def number(self, i):
        if not self.tokens[i].isdigit():
            self.fail(i, f'expected a number, found {self.tokens[i]!r}')
        return int(self.tokens[i])

    def parse(self):
        tokens = self.tokens
        i = self.expect(0, 'module')
        self.top = tokens[i]
        i += 1
        if tokens[i] == '(':
            while tokens[i] != ')':
                if tokens[i] == '':
                    self.fail(i, 'module header not closed')
                i += 1
            i += 1
        i = self.expect(i, ';')
        while tokens[i] != 'endmodule':
            token = tokens[i]
            if token == '':
                self.fail(i, 'no endmodule')
            if token in NETLIST_DECLARATIONS:
                i = self.parse_declaration(i)
            elif token == 'assign':
                left, i = self.parse_expression(i + 1)
                i = self.expect(i, '=')
                right, i = self.parse_expression(i)
                i = self.expect(i, ';')
                if len(left) != len(right):
                    self.fail(i - 1, 'assignment of unequal widths')
                self.aliases.extend(zip(left, right))
            elif token[0] == '\\' or token[0].isalpha() or token[0] == '_':
                i = self.parse_instance(i)
            else:
                self.fail(i, f'cannot read {token!r}')
        if tokens[i + 1] != '':
            self.fail(i + 1, f'{tokens[i + 1]!r} after the module {self.top}: the check reads one flat module')

    def parse_declaration(self, i):
        tokens = self.tokens
        kind = tokens[i]
        i += 1
        while tokens[i] in ('wire', 'reg', 'signed'):
            i += 1
        bounds = None
        if tokens[i] == '[':
            msb = self.number(i + 1)
            i = self.expect(i + 2, ':')
            lsb = self.number(i)
            i = self.expect(i + 1, ']')
            bounds = (msb, lsb)
        while True:
            name = tokens[i]
            if not (name[:1] == '\\' or name[:1].isalpha() or name[:1] == '_'):
                self.fail(i, f'cannot read the declaration of {name!r}')
            i += 1
            if bounds:
                self.vectors[name] = bounds
            if kind in ('input', 'output', 'inout'):
                for bit in self.bits(name, bounds):
                    self.ports[bit] = kind
            elif kind in ('supply0', 'supply1'):
                self.constants.update(self.bits(name, bounds))
            if tokens[i] == ';':
                return i + 1
            i = self.expect(i, ',')

    @staticmethod
    def bits(name, bounds):
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f'{name}[{k}]' for k in range(msb, lsb + step, step)]

    def parse_expression(self, i):
        tokens = self.tokens
        token = tokens[i]
        if token == '{':
            i += 1
            if tokens[i].isdigit() and tokens[i + 1] == '{':
                count = int(tokens[i])
                inner, i = self.parse_expression(i + 1)
                return inner * count, self.expect(i, '}')
            bits = []
            while True:
                part, i = self.parse_expression(i)
                bits.extend(part)
                if tokens[i] == '}':
                    return bits, i + 1
                i = self.expect(i, ',')
        if "'" in token:
            size = token.split("'", 1)[0]
            if not size:
                self.fail(i, f'unsized constant {token}')
            return [None] * int(size), i + 1
        if token[:1] == '\\' or token[:1].isalpha() or token[:1] == '_':
            i += 1
            if tokens[i] == '[':
                high = self.number(i + 1)
                if tokens[i + 2] == ':':
                    low = self.number(i + 3)
                    i = self.expect(i + 4, ']')
                    return self.bits(token, (high, low)), i
                i = self.expect(i + 2, ']')
                return [f'{token}[{high}]'], i
            return self.bits(token, self.vectors.get(token)), i
        self.fail(i, f'cannot read the connection {token!r}')

    def parse_instance(self, i):
        tokens = self.tokens
        cell = tokens[i]
        i += 1
        if tokens[i] == '#':
            i = self.expect(i + 1, '(')
            depth = 1
            while depth:
                if tokens[i] == '':
                    self.fail(i, 'parameters not closed')
                depth += {'(': 1, ')': -1}.get(tokens[i], 0)
                i += 1
        name = tokens[i]
        if not (name[:1] == '\\' or name[:1].isalpha() or name[:1] == '_'):
            self.fail(i, f'cannot read the instance name {name!r} of {cell}')
        i = self.expect(i + 1, '(')
        pins = {}
        if tokens[i] != ')':
            while True:
                if tokens[i] != '.':
                    self.fail(i, f'{unescape(name)}: connections by position are not read')
                pin = tokens[i + 1]
                i = self.expect(i + 2, '(')
                if tokens[i] == ')':
                    bits = []
                else:
                    bits, i = self.parse_expression(i)
                i = self.expect(i, ')')
                if pin in pins:
                    self.fail(i, f'{unescape(name)}: pin {pin} connected twice')
                pins[pin] = bits
                if tokens[i] == ')':
                    break
                i = self.expect(i, ',')
        i = self.expect(i + 1, ';')
        self.instances.append((cell, name, pins))
        return i


# design graph

class Design:
    def __init__(self, netlist, cells, modules, names):
        self.netlist = netlist
        self.cells = cells
        self.names = []
        self.kinds = []
        self.types = []
        self.pins = []
        self.boxes = set()
        self.driver = {}
        self.loads = {}
        self.canonical = canonical = self.merge(netlist.aliases)

        for index, (cell, name, pins) in enumerate(netlist.instances):
            if cell in cells:
                info = cells[cell]
                if info.problem:
                    raise CheckError(f'{unescape(name)}: cell {cell} {info.problem}')
                kind = info.kind
                directions = {pin: attrs.get('direction') for pin, attrs in info.pins.items()}
            elif cell in modules:
                kind = 'box'
                self.boxes.add(cell)
                directions = modules[cell].ports
            else:
                raise CheckError(f'{unescape(name)}: cell {cell} is neither in the liberty nor in the rtl')
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction not in ('input', 'output'):
                    raise CheckError(f'{unescape(name)}: pin {pin} of {cell} is not an input or an output')
                if kind not in ('box', 'macro') and len(bits) > 1:
                    raise CheckError(f'{unescape(name)}: pin {pin} of {cell} takes {len(bits)} bits')
                nets = [canonical.get(bit, bit) for bit in bits]
                pins[pin] = nets
                for net in nets:
                    if net is None or net in netlist.constants:
                        continue
                    if direction == 'output':
                        if net in self.driver:
                            raise CheckError(f'net {unescape(net)} has two drivers, '
                                             f'{self.describe_driver(net)} and {unescape(name)}')
                        self.driver[net] = (index, pin)
                    else:
                        self.loads.setdefault(net, []).append((index, pin))
            self.names.append(name)
            self.kinds.append(kind)
            self.types.append(cell)
            self.pins.append(pins)

        for bit, direction in netlist.ports.items():
            net = canonical.get(bit, bit)
            if direction == 'inout':
                raise CheckError(f'port {bit} is an inout')
            if direction == 'input':
                if net in self.driver:
                    raise CheckError(f'input port {bit} is also driven by {self.describe_driver(net)}')
                self.driver[net] = (-1, bit)

        self.paths = [register_path(name) if kind == 'register' else None
                      for name, kind in zip(self.names, self.kinds)]
        by_name = {}
        for index, name in enumerate(self.names):
            if unescape(name) in by_name:
                raise CheckError(f'{netlist.path}: two instances named {unescape(name)}')
            by_name[unescape(name)] = index
        if len({instance for instance, _ in names}) != len(names):
            raise CheckError('--name gives an instance two paths')
        for instance, path in names:
            if instance not in by_name:
                raise CheckError(f'--name {instance}={path}: no instance {instance} in {netlist.path}')
            index = by_name[instance]
            if self.kinds[index] != 'register':
                raise CheckError(f'--name {instance}={path}: {instance} is a {self.types[index]}, not a register')
            self.paths[index] = path

    def merge(self, aliases):
        if not aliases:
            return {}
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            if left is None:
                raise CheckError('assignment to a constant')
            if right is None:
                self.netlist.constants.add(left)
                continue
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        return {net: find(net) for net in parent}

    def describe_driver(self, net):
        index, pin = self.driver[net]
        if index < 0:
            return f'port {pin}'
        return f'{unescape(self.names[index])}/{pin}'

    def cell(self, index):
        return self.cells.get(self.types[index])

    def outputs(self, index):
        cell = self.cell(index)
        return [net for pin in cell.outputs for net in self.pins[index].get(pin, []) if net is not None]

    def inputs(self, index):
        cell = self.cell(index)
        return [net for pin in cell.inputs for net in self.pins[index].get(pin, []) if net is not None]

    def port_net(self, port):
        if self.netlist.ports.get(port) != 'input':
            raise CheckError(f'{self.netlist.path}: no input port {port}')
        return self.canonical.get(port, port)

    def fanout(self, nets):
        # every non-register cell passes all its inputs to all its outputs; boxes and macros stop
        reached = set(nets)
        queue = deque(reached)
        while queue:
            net = queue.popleft()
            for index, _ in self.loads.get(net, ()):
                if self.kinds[index] not in ('logic', 'gate'):
                    continue
                for output in self.outputs(index):
                    if output not in reached:
                        reached.add(output)
                        queue.append(output)
        return reached

    def clock_root(self, net, memo):
        trail = []
        root = None
        while root is None:
            if net is None or net in self.netlist.constants:
                root = 'constant'
                break
            if net in memo:
                root = memo[net]
                break
            if net in trail:
                raise CheckError(f'clock loop through net {unescape(net)}')
            trail.append(net)
            if net not in self.driver:
                raise CheckError(f'clock net {unescape(net)} has no driver')
            index, pin = self.driver[net]
            if index < 0:
                root = pin
                break
            kind = self.kinds[index]
            cell = self.cell(index)
            if kind == 'logic' and not cell.inputs:
                root = 'constant'
            elif (kind == 'logic' and cell.follows) or kind == 'gate':
                bits = self.pins[index].get(cell.follows if kind == 'logic' else cell.gate_clock)
                if not bits:
                    raise CheckError(f'clock net {unescape(trail[0])} passes {unescape(self.names[index])}, '
                                     f'whose input is open')
                net = bits[0]
            else:
                raise CheckError(f'clock net {unescape(trail[0])} passes {unescape(self.names[index])} '
                                 f'({self.types[index]}), which is neither a buffer, an inverter nor a clock gate')
        for net in trail:
            memo[net] = root
        return root


def find_paths(design, destination, sources, tainted):
    # breadth first from the data pins, so the first source met ends a shortest path
    starts = [net for pin in design.cell(destination).data_pins
              for net in design.pins[destination].get(pin, []) if net in tainted]
    parent = {net: None for net in starts}
    queue = deque(starts)
    found = []
    first = None
    while queue:
        net = queue.popleft()
        index, _ = design.driver[net]
        if index < 0:
            continue
        kind = design.kinds[index]
        if kind == 'register':
            if index in sources and index not in found:
                found.append(index)
                if first is None:
                    first = net
            continue
        if kind not in ('logic', 'gate'):
            continue
        for upstream in design.inputs(index):
            if upstream in tainted and upstream not in parent:
                parent[upstream] = net
                queue.append(upstream)
    chain = []
    net = first
    while net is not None:
        index, pin = design.driver[net]
        chain.append((index, pin))
        net = parent[net]
    return found, chain


def describe(design, destination, found, chain):
    names = sorted({design.paths[index] for index in found})
    steps = []
    for position, (index, pin) in enumerate(chain):
        name = unescape(design.names[index])
        steps.append(f'{name}/{pin}' if position == 0 else f'{name} ({design.types[index]})')
    data = sorted(design.cell(destination).data_pins)
    steps.append(f'{unescape(design.names[destination])}/{",".join(data)}')
    return f'{design.paths[destination]} from {",".join(names)} through {" ".join(steps)}'


def check(arguments):
    names = []
    for option in arguments.name:
        instance, separator, path = option.partition('=')
        if not separator or not instance or not path:
            raise CheckError(f'--name {option}: expected INSTANCE=REGISTER_PATH')
        names.append((instance, path))

    cells = read_cells(arguments.liberty)
    modules = read_rtl(arguments.rtl_list)
    netlist = Netlist(arguments.netlist)
    if netlist.top != arguments.top:
        raise CheckError(f'{arguments.netlist}: module {netlist.top}, not {arguments.top}')
    design = Design(netlist, cells, modules, names)

    # exempt first stages
    stages = first_stages(modules, arguments.top, design.boxes, cells)
    registers = [index for index, kind in enumerate(design.kinds) if kind == 'register']
    exempt = set()
    for stage, wrapper in stages:
        matches = [index for index in registers
                   if design.paths[index] == stage or design.paths[index].startswith(stage + '[')]
        if not matches:
            raise CheckError(f'first stage {stage} of a {wrapper} is not a register of {arguments.netlist}')
        exempt.update(matches)

    # sources and destinations
    cleared = design.fanout([design.port_net(arguments.core_reset)])
    design.port_net(arguments.bus_clock)
    memo = {}
    clocks = {}
    sources = set()
    bus_registers = []
    for index in registers:
        cell = design.cell(index)
        pins = design.pins[index]
        if not all(pins.get(pin) for pin in cell.clock_pins):
            raise CheckError(f'{unescape(design.names[index])}: clock pin not connected')
        roots = {design.clock_root(net, memo) for pin in cell.clock_pins for net in pins[pin]}
        if len(roots) != 1:
            raise CheckError(f'{unescape(design.names[index])}: clock pins reach {", ".join(sorted(roots))}')
        root = roots.pop()
        clocks[root] = clocks.get(root, 0) + 1
        if any(net in cleared for pin in cell.async_pins for net in pins.get(pin, [])):
            sources.add(index)
        elif root == arguments.bus_clock:
            bus_registers.append(index)
    destinations = [index for index in bus_registers if index not in exempt]

    # paths
    tainted = design.fanout([net for index in sources for net in design.outputs(index)])
    violations = []
    guarded = []
    for index in bus_registers:
        found, chain = find_paths(design, index, sources, tainted)
        if found:
            line = describe(design, index, found, chain)
            (guarded if index in exempt else violations).append(line)

    # report
    clock_counts = ', '.join(f'{count} on {root}' for root, count in sorted(clocks.items()))
    print(f'reset paths: netlist {arguments.netlist}')
    print(f'reset paths: {len(registers)} registers ({clock_counts}), {len(sources)} sources '
          f'cleared by {arguments.core_reset}, {len(destinations)} destinations on {arguments.bus_clock} '
          f'that it does not clear')
    print(f'reset paths: {len(exempt)} exempt first stages of {len(stages)} synchronizers in the rtl, '
          f'{len(guarded)} of them take data from the sources')
    for line in sorted(guarded):
        print(f'first stage: {line}')
    for line in sorted(violations):
        print(f'path: {line}')
    print(f'reset paths: {len(violations)} {arguments.bus_clock} registers take data from registers that the '
          f'core reset clears, outside a synchronizer\'s first stage')
    return not violations


def main():
    parser = argparse.ArgumentParser(
        description='find hclk registers that take data from registers the core reset clears')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--rtl-list', required=True, help='design.json with the "files" list')
    parser.add_argument('--top', required=True)
    parser.add_argument('--name', action='append', default=[], metavar='INSTANCE=REGISTER_PATH')
    parser.add_argument('--core-reset', default='rst_n')
    parser.add_argument('--bus-clock', default='hclk')
    arguments = parser.parse_args()

    # an uncaught exception would leave with 1, the status of a found path, so every error ends with 2
    try:
        passed = check(arguments)
    except CheckError as error:
        print(f'reset paths: error: {error}')
        print('reset paths: FAIL')
        return 2
    except Exception as error:
        print(f'reset paths: error: {type(error).__name__}: {error}')
        print('reset paths: FAIL')
        return 2
    print(f'reset paths: {"PASS" if passed else "FAIL"}')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
