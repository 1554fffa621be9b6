#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

IDENTIFIER = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*')


def written_name(name):
    return name if IDENTIFIER.fullmatch(name) else '\\' + name + ' '


def instance_span(text, name):
    pattern = r'^\s*[A-Za-z_][A-Za-z0-9_$]*\s+' + re.escape(written_name(name)) + r'\s*\((.*?)\);'
    found = list(re.finditer(pattern, text, re.M | re.S))
    if len(found) != 1:
        sys.exit(f'plant_fault: instance {name} found {len(found)} times')
    return found[0].span(1)


def pin_span(text, name, pin):
    start, end = instance_span(text, name)
    found = list(re.finditer(r'\.' + pin + r'\s*\(((?:\\\S+\s)?[^()]*?)\)', text[start:end]))
    if len(found) != 1:
        sys.exit(f'plant_fault: pin {pin} of {name} found {len(found)} times')
    return start + found[0].start(1), start + found[0].end(1)


def pin_net(text, name, pin):
    start, end = pin_span(text, name, pin)
    return text[start:end]


def connect(text, name, pin, net):
    start, end = pin_span(text, name, pin)
    return text[:start] + net + text[end:]


def main():
    parser = argparse.ArgumentParser(description='Netlist copies with one scan fault each.')
    parser.add_argument('chains', help='chain list of the good netlist')
    parser.add_argument('netlist')
    parser.add_argument('output')
    options = parser.parse_args()

    with open(options.chains) as handle:
        chains = {chain['chain']: chain for chain in json.load(handle)['chains']}
    with open(options.netlist) as handle:
        good = handle.read()
    os.makedirs(options.output, exist_ok=True)
    faults = {}

    # CUT
    # The scan input of the middle flop of chain 3 is left open.
    members = chains[3]['members']
    victim = members[len(members) // 2]
    faults['cut'] = (connect(good, victim, 'SCD', ''), f'chain 3: scan input of {victim} left open')

    # SKIP
    # One flop of chain 5 is bypassed, so the chain is one flop short.
    members = chains[5]['members']
    skipped = members[len(members) // 3]
    follower = members[len(members) // 3 + 1]
    faults['skip'] = (connect(good, follower, 'SCD', pin_net(good, skipped, 'SCD')),
                      f'chain 5: {skipped} bypassed, its successor {follower} reads its scan input')

    # UNGATED
    # Both inputs of the output gate of chain 2 take the chain, so scan_mode no longer holds it at 0.
    gate = chains[2]['output_gate']
    if gate is None:
        sys.exit('plant_fault: chain 2 has no output gate in the chain list')
    if not gate.get('enable'):
        sys.exit(f'plant_fault: the enable pin of {gate["instance"]} is not known')
    chain_net = pin_net(good, gate['instance'], gate['pin'])
    faults['ungated'] = (connect(good, gate['instance'], gate['enable'], chain_net),
                         f'chain 2: {gate["instance"]}/{gate["enable"]} takes the chain in place of scan_mode')

    for name, (text, description) in faults.items():
        if text == good:
            sys.exit(f'plant_fault: fault {name} changed nothing')
        with open(os.path.join(options.output, f'{name}.v'), 'w') as handle:
            handle.write(text)
        print(f'{name}: {description}')


if __name__ == '__main__':
    main()
