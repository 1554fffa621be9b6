#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

FIELDS = ('name', 'file', 'original', 'replacement')
OPTIONAL = ('survives',)  # the reason a mutant is known to survive every run of the list


def read_list(path):
    mutants = []
    block = {}
    with open(path) as handle:
        lines = handle.read().splitlines() + ['']
    for number, line in enumerate(lines, 1):
        if line.startswith('#'):
            continue
        if not line.strip():
            if block:
                missing = [field for field in FIELDS if field not in block]
                if missing:
                    sys.exit(f'{path}:{number}: mutant {block.get("name", "?")} has no {", ".join(missing)}')
                mutants.append(block)
                block = {}
            continue
        key, separator, value = line.partition(': ')
        if not separator or key not in FIELDS + OPTIONAL or key in block:
            sys.exit(f'{path}:{number}: expected one of {", ".join(FIELDS + OPTIONAL)} once per mutant')
        block[key] = value

    names = set()
    for mutant in mutants:
        if not re.fullmatch(r'[a-z][a-z0-9_]*', mutant['name']) or mutant['name'] == 'control':
            sys.exit(f'{path}: mutant name {mutant["name"]!r} is not usable as a folder name')
        if mutant['name'] in names:
            sys.exit(f'{path}: mutant {mutant["name"]} is listed twice')
        if not mutant['file'].startswith('rtl/'):
            sys.exit(f'{path}: mutant {mutant["name"]} changes {mutant["file"]}, outside rtl/')
        if mutant['original'] == mutant['replacement']:
            sys.exit(f'{path}: mutant {mutant["name"]} changes nothing')
        names.add(mutant['name'])
    return mutants


def main():
    parser = argparse.ArgumentParser(description='Copy rtl/ and apply one mutant of a list to the copy.')
    parser.add_argument('--list', required=True, help='mutant list')
    parser.add_argument('--names', action='store_true', help='print the names of the list and stop')
    parser.add_argument('--survivors', action='store_true',
                        help='print the names of the mutants listed as surviving and stop')
    parser.add_argument('--mutant', help='mutant to apply; without it the copy is left unchanged')
    parser.add_argument('--output', help='folder that receives rtl/')
    options = parser.parse_args()

    mutants = read_list(options.list)
    if options.names:
        print('\n'.join(mutant['name'] for mutant in mutants))
        return
    if options.survivors:
        print('\n'.join(mutant['name'] for mutant in mutants if 'survives' in mutant))
        return
    if not options.output:
        parser.error('--output is needed unless --names is given')

    copy = os.path.join(options.output, 'rtl')
    if os.path.exists(copy):
        shutil.rmtree(copy)
    shutil.copytree('rtl', copy)
    if options.mutant is None:
        return

    chosen = [mutant for mutant in mutants if mutant['name'] == options.mutant]
    if not chosen:
        sys.exit(f'apply_mutant: {options.mutant} is not in {options.list}')
    mutant = chosen[0]
    target = os.path.join(options.output, mutant['file'])
    with open(target) as handle:
        text = handle.read()
    found = text.count(mutant['original'])
    if found != 1:
        sys.exit(f'apply_mutant: {mutant["name"]}: the original text is found {found} times in {mutant["file"]}')
    with open(target, 'w') as handle:
        handle.write(text.replace(mutant['original'], mutant['replacement']))


if __name__ == '__main__':
    main()
