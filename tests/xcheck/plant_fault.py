#!/usr/bin/env python3
import argparse
import os
import sys

# The write response flop loses its reset, so axi_bvalid stays unknown while bready is low.
TARGET = 'gnss_axi_slave.sv'
GOOD = """    if (!axi_rst_n) begin
      axi_bvalid <= 1'b0;
      write_error <= 1'b0;
"""
BAD = """    if (!axi_rst_n) begin
      write_error <= 1'b0;
"""


def main():
    parser = argparse.ArgumentParser(description='Copy the RTL with the reset of axi_bvalid removed.')
    parser.add_argument('--output', required=True, help='folder for the copy')
    parser.add_argument('--list', required=True, help='file list of the copy, one path a line')
    parser.add_argument('files', nargs='+')
    options = parser.parse_args()

    os.makedirs(options.output, exist_ok=True)
    copies = []
    planted = 0
    for path in options.files:
        with open(path) as handle:
            text = handle.read()
        if os.path.basename(path) == TARGET:
            if text.count(GOOD) != 1:
                sys.exit(f'plant_fault: the reset of axi_bvalid is not found once in {path}')
            text = text.replace(GOOD, BAD)
            planted += 1
        copy = os.path.join(options.output, os.path.basename(path))
        with open(copy, 'w') as handle:
            handle.write(text)
        copies.append(copy)
    if planted != 1:
        sys.exit(f'plant_fault: {TARGET} is not among the files')
    with open(options.list, 'w') as handle:
        handle.write('\n'.join(copies) + '\n')
    print(f'plant_fault: axi_bvalid has no reset in {options.output}/{TARGET}')


if __name__ == '__main__':
    main()
