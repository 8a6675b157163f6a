#!/usr/bin/env python3
"""Find the nets of a flat netlist that compute given functions of its registers, by random simulation."""
import argparse
import collections
import gzip
import re
import sys

import numpy


# LIBERTY
def liberty_functions(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for block in re.split(r'\n\s*cell\s*\(', text)[1:]:
            name = block[:block.index(')')].strip().strip('"')
            if re.search(r'\b(ff|latch|clock_gating_integrated_cell|memory)\s*[\(:]', block):
                sequential.add(name)
            pins = {}
            for match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', block, re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', match.group(2))
                direction = re.search(r'direction\s*:\s*(\w+)', match.group(2))
                if direction and direction.group(1) == 'output' and function:
                    pins[match.group(1)] = function.group(1)
            functions[name] = pins
    return functions, sequential


def python_expression(function):
    text = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    text = re.sub(r'\)\s*\(', ') & (', text)
    text = re.sub(r'(\w)\s+(?=[\w(~])', r'\1 & ', text)
    return text


# NETLIST
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')


def read_netlist(path):
    text = open(path).read()
    module = text[text.index('module'):]
    ports = set()
    for kind, body in re.findall(r'^\s*(input|output)\s+(.*?);', module, re.M):
        width = re.match(r'\[(\d+):(\d+)\]\s*(.*)', body)
        names = width.group(3) if width else body
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add((kind, f'{name}[{bit}]'))
            else:
                ports.add((kind, name))
    instances = []
    for match in INSTANCE.finditer(module):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        instances.append((cell, name, dict(PIN.findall(body))))
    assigns = re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', module, re.M)
    return ports, instances, assigns


def simulate(netlist, libraries, words, spec, seed=1):
    functions, sequential = liberty_functions(libraries)
    ports, instances, assigns = read_netlist(netlist)
    generator = numpy.random.default_rng(seed)
    values = {"1'b0": numpy.zeros(words, numpy.uint64), "1'b1": ~numpy.zeros(words, numpy.uint64)}
    registers = {}
    for kind, name in ports:
        if kind == 'input':
            values[name] = generator.integers(0, 2**64, words, dtype=numpy.uint64)
    # SAMPLES in the targets file may bias some registers, so that sparse decodes are seen often enough.
    biased = spec['SAMPLES'](generator, words) if 'SAMPLES' in spec else {}
    gates = []
    for cell, name, pins in instances:
        outputs = functions.get(cell)
        if outputs is None:
            raise SystemExit(f'net_functions: no Liberty cell {cell} for {name}')
        if cell in sequential or not outputs:
            state = generator.integers(0, 2**64, words, dtype=numpy.uint64)
            register = name.lstrip('\\')
            for prefix, vector in biased.items():
                if register == prefix or register.startswith(prefix + '$'):
                    state = vector
            registers[register] = state
            for pin, net in pins.items():
                if pin in ('QN',):
                    values[net] = ~state
                elif pin in ('Q',):
                    values[net] = state
                elif pin in ('GCLK', 'CON', 'SN') or pin.startswith('rd_out'):
                    for bit in net.strip('{} ').split(','):
                        values[bit.strip()] = generator.integers(0, 2**64, words, dtype=numpy.uint64)
            continue
        gates.append((cell, name, pins, outputs))
    # evaluate in dependency order
    pending = collections.deque(gates)
    stalled = 0
    while pending:
        cell, name, pins, outputs = pending.popleft()
        inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
        if not all(net in values for net in inputs.values()):
            pending.append((cell, name, pins, outputs))
            stalled += 1
            if stalled > len(pending) + 1:
                missing = [net for net in inputs.values() if net not in values]
                raise SystemExit(f'net_functions: loop or undriven input at {name}: {missing[:3]}')
            continue
        stalled = 0
        scope = {pin: values[net] for pin, net in inputs.items()}
        for pin, function in outputs.items():
            if pin in pins:
                result = eval(python_expression(function), {}, scope)
                if not isinstance(result, numpy.ndarray):
                    result = values["1'b1"] if result else values["1'b0"]
                values[pins[pin]] = result
    for target, source in assigns:
        if source in values:
            values[target] = values[source]
    return values, registers, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('targets')
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--words', type=int, default=64)
    parser.add_argument('--conjunctions', action='store_true')
    arguments = parser.parse_args()

    spec = {}
    exec(open(arguments.targets).read(), spec)
    values, registers, instances = simulate(arguments.netlist, arguments.liberty, arguments.words, spec)
    variables = {}
    for name, register in spec['VARS'].items():
        matches = [instance for instance in registers if instance == register or instance.startswith(register + '$')]
        if len(matches) != 1:
            raise SystemExit(f'net_functions: register {register} of {name} matches {len(matches)} instances')
        variables[name] = registers[matches[0]]
    fanout = collections.Counter(net for cell, name, pins in instances for pin, net in pins.items())
    by_vector = collections.defaultdict(list)
    for net, vector in values.items():
        by_vector[vector.tobytes()].append(net)
    status = 0
    for name, expression in spec['TARGETS'].items():
        vector = eval(expression, {}, dict(variables))
        found = [(net, '') for net in by_vector.get(vector.tobytes(), [])]
        found += [(net, '~') for net in by_vector.get((~vector).tobytes(), [])]
        expected_absent = name in spec.get('ABSENT', [])
        if bool(found) == expected_absent:
            status = 1
        listed = ', '.join(f'{polarity}{net} ({fanout[net] - 1} loads)' for net, polarity in found) or 'none'
        print(f'target {name}: {listed}' + (' (expected none)' if expected_absent else ''))
    if arguments.conjunctions:
        names = list(variables)
        for net, vector in values.items():
            if net.startswith("1'b"):
                continue
            for polarity, function in (('', vector), ('~', ~vector)):
                if not function.any():
                    continue
                literals = []
                for variable in names:
                    if not (function & ~variables[variable]).any():
                        literals.append(variable)
                    elif not (function & variables[variable]).any():
                        literals.append('~' + variable)
                if not literals:
                    continue
                product = ~numpy.zeros_like(function)
                for literal in literals:
                    product &= ~variables[literal[1:]] if literal.startswith('~') else variables[literal]
                if (product == function).all():
                    print(f'conjunction {polarity}{net} ({fanout[net] - 1} loads): {" & ".join(literals)}')
    return status


if __name__ == '__main__':
    sys.exit(main())
