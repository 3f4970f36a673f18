#!/usr/bin/env python3
"""Bad cases of the route splice. Each copy of the ECO's scratch DEF carries one fault, and the splice must refuse it
with the message that names that fault."""
import subprocess
import sys
import re


def routed_net(path, wanted):
    # The first net that wanted() accepts and that has routing, with the line number of its '+ ROUTED'.
    name = None
    in_nets = False
    with open(path) as source:
        for number, line in enumerate(source):
            text = line.strip()
            if text.startswith('NETS ') or text == 'END NETS':
                in_nets = text != 'END NETS'
            elif not in_nets:
                continue
            elif text.startswith('- '):
                name = text.split()[1]
            elif name and wanted(name.replace('\\', '')) and text.startswith('+ ROUTED'):
                return name, number
    raise SystemExit(f'splice_cases: no routed net to plant a fault on in {path}')


def main():
    splice, patched, scratch, nets, folder = sys.argv[1:]
    with open(nets) as source:
        changed = {line.strip().replace('\\', '') for line in source if line.strip()}
    held, held_line = routed_net(scratch, lambda name: name not in changed)
    new, new_line = routed_net(scratch, lambda name: name in changed)

    def move_point(lines):
        # A held net's first wire point one database unit to the right.
        for number, line in enumerate(lines):
            if number == held_line:
                line = re.sub(r'\( (-?\d+) ', lambda m: f'( {int(m.group(1)) + 1} ', line, count=1)
            yield line

    def drop_route(lines):
        # A changed net's routing taken out: the statement ends where its routing began.
        dropping = False
        for number, line in enumerate(lines):
            if number == new_line:
                dropping = True
            if dropping:
                if line.rstrip().endswith(';'):
                    dropping = False
                    yield '      ;\n'
                continue
            yield line

    cases = [
        (f'held net {held} moved', move_point, f'differs from {patched} at net {held}'),
        (f'changed net {new} left unrouted', drop_route, f'net {new} is not routed'),
    ]
    failed = 0
    for index, (title, edit, expected) in enumerate(cases):
        bad = f'{folder}/case{index}.def'
        with open(scratch) as source, open(bad, 'w') as target:
            target.writelines(edit(source))
        run = subprocess.run([sys.executable, splice, patched, bad, nets, f'{folder}/case{index}.out.def'],
                             capture_output=True, text=True)
        message = run.stderr.strip()
        if run.returncode == 0 or expected not in message:
            print(f'splice_cases: {title}: exit {run.returncode}, "{message}", where "{expected}" was expected')
            failed += 1
        else:
            print(f'splice_cases: {title}: refused, "{message}"')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
