"""Replace the wiring of the changed nets in the edited DEF with the scratch session's routes."""
import re
import sys


def net_entries(lines):
    """Yield (name, first, last) of each net of the NETS section, by line index."""
    start = next(i for i, line in enumerate(lines) if line.startswith('NETS '))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith('END NETS'))
    first = None
    for index in range(start + 1, end):
        if lines[index].startswith('    - '):
            first = index
            name = lines[index].split()[1]
        if first is not None and lines[index].rstrip().endswith(';'):
            yield name, first, index
            first = None


def main(edited_path, routed_path, changed_path, out_path):
    changed = set(open(changed_path).read().split())
    routed_lines = open(routed_path).read().split('\n')
    routed = {}
    for name, first, last in net_entries(routed_lines):
        if name in changed:
            routed[name] = routed_lines[first:last + 1]
    missing = changed - set(routed)
    if missing:
        sys.exit(f'splice: {len(missing)} changed nets not in the routed file, such as {sorted(missing)[0]}')
    for name, entry in routed.items():
        pins = len(re.findall(r'\( \S+ \S+ \)', ' '.join(entry).split('+')[0]))
        if pins > 1 and not any('+ ROUTED' in line for line in entry):
            sys.exit(f'splice: net {name} of {pins} pins has no wiring in the routed file')

    lines = open(edited_path).read().split('\n')
    out = []
    position = 0
    replaced = 0
    for name, first, last in net_entries(lines):
        if name not in changed:
            continue
        if any('+ ROUTED' in line for line in lines[first:last + 1]):
            sys.exit(f'splice: changed net {name} still has wiring in the edited file')
        out.extend(lines[position:first])
        out.extend(routed[name])
        position = last + 1
        replaced += 1
    out.extend(lines[position:])
    if replaced != len(changed):
        sys.exit(f'splice: {replaced} of {len(changed)} changed nets found in the edited file')
    open(out_path, 'w').write('\n'.join(out))
    print(f'splice: {replaced} nets take their new wiring')


if __name__ == '__main__':
    main(*sys.argv[1:])
