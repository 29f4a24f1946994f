#!/usr/bin/env python3
# ============================================================================
# revb_design.py : revision B design description from revision A's
# ============================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description='Write revision B design.json')
    parser.add_argument('design')
    parser.add_argument('patched', nargs='+', help='patched RTL copies')
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)

    # Each patched copy replaces the RTL file of the same name
    for path in args.patched:
        original = 'rtl/' + os.path.basename(path)
        if original not in design['files']:
            sys.exit(f'revb_design.py: {original} is not among the design files')
        design['files'][design['files'].index(original)] = path

    # The bench selects its revision by plusarg
    bench = design['bench']
    bench['plusargs'] = [plusargs + ' +revision=B' for plusargs in bench['plusargs']]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write('\n')


if __name__ == '__main__':
    main()
