#!/usr/bin/env python3
import argparse
import sys


def read_lef(path):
    # Lines are compared by their words, so that the writer's indentation and spacing do not count.
    others = []
    pins = {}
    name = None
    block = []
    with open(path) as source:
        for line in source:
            text = ' '.join(line.split())
            if not text or text.startswith('#'):
                continue
            if name is None and text.startswith('PIN '):
                name = text.split()[1]
                block = [text]
            elif name is not None:
                block.append(text)
                if text == f'END {name}':
                    if name in pins:
                        raise SystemExit(f'lef_compare: pin {name} twice in {path}')
                    pins[name] = block
                    name = None
            else:
                others.append(text)
    if name is not None:
        raise SystemExit(f'lef_compare: {path} ends inside pin {name}')
    if not pins:
        raise SystemExit(f'lef_compare: no pins in {path}')
    return others, pins


def split_antenna(block):
    antenna = [text for text in block if text.startswith('ANTENNA')]
    return [text for text in block if not text.startswith('ANTENNA')], antenna


def main():
    parser = argparse.ArgumentParser(
        description='Compares two LEF abstracts of one macro as the chip reads them: the lines outside the pins in '
                    'order, and each pin as a block, in any order. Comment lines are left out.')
    parser.add_argument('reference')
    parser.add_argument('candidate')
    parser.add_argument('--antenna', choices=('compare', 'list'), default='compare',
                        help='list: the antenna figures of the pins are listed where they differ, not compared')
    args = parser.parse_args()
    ref_others, ref_pins = read_lef(args.reference)
    new_others, new_pins = read_lef(args.candidate)
    problems = []
    antenna_changed = []
    if ref_others != new_others:
        for index, (a, b) in enumerate(zip(ref_others, new_others)):
            if a != b:
                problems.append(f'line {index + 1} outside the pins: "{a}" against "{b}"')
                break
        else:
            problems.append(f'{len(ref_others)} lines outside the pins against {len(new_others)}')
    for name in sorted(set(ref_pins) | set(new_pins)):
        if name not in new_pins:
            problems.append(f'pin {name} missing')
        elif name not in ref_pins:
            problems.append(f'pin {name} added')
        elif args.antenna == 'list':
            ref_shape, ref_antenna = split_antenna(ref_pins[name])
            new_shape, new_antenna = split_antenna(new_pins[name])
            if ref_shape != new_shape:
                problems.append(f'pin {name} differs')
            elif ref_antenna != new_antenna:
                antenna_changed.append(name)
        elif ref_pins[name] != new_pins[name]:
            problems.append(f'pin {name} differs')
    if antenna_changed:
        count = f'{len(antenna_changed)} pin' + ('s' if len(antenna_changed) > 1 else '')
        print(f'lef_compare: antenna figures differ on {count}, first {antenna_changed[0]}')
    if problems:
        for problem in problems[:20]:
            print(f'lef_compare: {problem}')
        print(f'lef_compare: FAIL, {len(problems)} differences between {args.reference} and {args.candidate}')
        return 1
    compared = 'pins without their antenna figures' if args.antenna == 'list' else 'pins'
    print(f'lef_compare: PASS, {len(ref_pins)} {compared} and {len(ref_others)} other lines equal, pins in any order')
    return 0


if __name__ == '__main__':
    sys.exit(main())
