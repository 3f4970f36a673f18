#!/usr/bin/env python3
import os
import re
import sys

ROUTING_STARTS = ('+ ROUTED', '+ FIXED', '+ COVER', '+ NOSHIELD')


class SpliceError(Exception):
    pass


def plain_name(name):
    return name.replace('\\', '')


def read_items(path):
    # Lines outside the NETS section come one by one, each net statement inside it as a whole.
    in_nets = False
    statement = []
    with open(path) as source:
        for line in source:
            text = line.strip()
            if line.startswith('#'):
                yield 'comment', None, [line]
            elif not in_nets:
                if text.startswith('NETS '):
                    in_nets = True
                yield 'line', None, [line]
            elif statement or text.startswith('- '):
                statement.append(line)
                if text.endswith(';'):
                    yield 'net', statement[0].split()[1], statement
                    statement = []
            else:
                if text == 'END NETS':
                    in_nets = False
                yield 'line', None, [line]
    if statement:
        raise SpliceError(f'{path} ends inside the statement of net {statement[0].split()[1]}')


def split_routing(lines):
    for index, line in enumerate(lines):
        if line.strip().startswith(ROUTING_STARTS):
            return lines[:index], lines[index:]
    return lines, []


def pin_count(lines):
    # A net of one pin, such as a tie whose every load the mapping took, has nothing to route.
    text = ' '.join(lines)
    return len(re.findall(r'\(\s*\S+\s+\S+\s*\)', text))


def statement_head(lines):
    head, routing = split_routing(lines)
    if routing:
        return ''.join(head)
    text = ''.join(head).rstrip()
    return text[:-1].rstrip() + '\n' if text.endswith(';') else text


def next_item(items):
    for kind, name, lines in items:
        if kind != 'comment':
            return kind, name, lines
    return None, None, None


def splice(patched_path, scratch_path, nets_path, out_path):
    with open(nets_path) as source:
        wanted = {plain_name(line.strip()) for line in source if line.strip()}
    scratch_items = read_items(scratch_path)
    spliced = set()
    with open(out_path, 'w') as out:
        for kind, name, lines in read_items(patched_path):
            if kind == 'comment':
                out.writelines(lines)
                continue
            other_kind, other_name, other_lines = next_item(scratch_items)
            if other_kind is None:
                raise SpliceError(f'{scratch_path} ends before {patched_path}')
            if kind == 'net' and plain_name(name) in wanted and other_name != name:
                raise SpliceError(f'net {name} is missing from {scratch_path}')
            if kind != other_kind or name != other_name:
                where = f'net {name}' if kind == 'net' else repr(lines[0].strip()[:60])
                found = f'net {other_name}' if other_kind == 'net' else repr(other_lines[0].strip()[:60])
                raise SpliceError(f'{scratch_path} has {found} where {patched_path} has {where}')
            if kind == 'net' and plain_name(name) in wanted:
                head, routing = split_routing(other_lines)
                if not routing and pin_count(head) > 1:
                    raise SpliceError(f'net {name} is not routed in {scratch_path}')
                if statement_head(other_lines) != statement_head(lines):
                    raise SpliceError(f'net {name} has other pins or properties in {scratch_path}')
                out.writelines(other_lines)
                spliced.add(plain_name(name))
                continue
            if kind == 'line' and lines[0].startswith('GCELLGRID') and other_lines[0].startswith('GCELLGRID'):
                # The global router sets its own grid from the layers that it was given. The grid is no mask, and the
                # patched layout keeps the flow's.
                out.writelines(lines)
                continue
            if lines != other_lines:
                where = f'net {name}' if kind == 'net' else repr(lines[0].strip()[:60])
                raise SpliceError(f'{scratch_path} differs from {patched_path} at {where}')
            out.writelines(lines)
        if next_item(scratch_items)[0] is not None:
            raise SpliceError(f'{scratch_path} goes on after the end of {patched_path}')
    missing = sorted(wanted - spliced)
    if missing:
        raise SpliceError(f'{len(missing)} listed nets are not in both DEFs, first {missing[0]}')
    return len(spliced)


def main():
    if len(sys.argv) != 5:
        print('usage: splice_routes.py PATCHED_DEF SCRATCH_DEF NET_LIST OUT_DEF', file=sys.stderr)
        return 1
    patched_path, scratch_path, nets_path, out_path = sys.argv[1:]
    partial_path = out_path + '.partial'
    try:
        count = splice(patched_path, scratch_path, nets_path, partial_path)
    except (SpliceError, OSError) as error:
        if os.path.exists(partial_path):
            os.remove(partial_path)
        print(f'splice_routes: {error}', file=sys.stderr)
        return 1
    os.replace(partial_path, out_path)
    print(f'splice_routes: {count} nets take their routing from {scratch_path}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
