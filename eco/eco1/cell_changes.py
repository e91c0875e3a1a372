#!/usr/bin/env python3
# Cells that the ECO added, removed, resized or moved against the released DEF, with the reason
import argparse
import re

FILLER = re.compile(r'sg13g2_fill_\d+$')


def components(path):
    cells = {}
    text = open(path).read()
    section = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
    for match in re.finditer(r'^\s*-\s+(\S+)\s+(\S+)(.*?);', section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', rest)
        location = place.groups()[1:] if place else None
        cells[name.replace('\\', '')] = (master, location)
    return cells


# Reasons by cell and kind of change, the first stage that gives one winning
def records(paths):
    reasons = {}
    for path in paths:
        for line in open(path):
            line = line.strip()
            if not line:
                continue
            kind, name, master, reason = tcl_words(line)
            reasons.setdefault(name.replace('\\', ''), {}).setdefault(kind, reason)
    return reasons


def reason_of(reasons, name, kinds):
    found = reasons.get(name, {})
    for kind in kinds:
        if kind in found:
            return found[kind]
    return None


def tcl_words(line):
    words = []
    position = 0
    while position < len(line):
        if line[position] == ' ':
            position += 1
        elif line[position] == '{':
            depth = 0
            for end in range(position, len(line)):
                depth += {'{': 1, '}': -1}.get(line[end], 0)
                if depth == 0:
                    break
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = line.find(' ', position)
            end = len(line) if end < 0 else end
            words.append(line[position:end])
            position = end
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--records', nargs='*', default=[])
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    reasons = records(args.records)

    rows = []
    for name in sorted(set(final) - set(start)):
        master = final[name][0]
        reason = reason_of(reasons, name, ['added']) or ('filler laid in a gap that the placed cells left' if FILLER.match(master) else None)
        if reason is None:
            raise SystemExit('cell_changes: no stage gives a reason for the new cell %s' % name)
        rows.append(('added', name, master, reason))
    for name in sorted(set(start) - set(final)):
        master = start[name][0]
        reason = reason_of(reasons, name, ['removed']) or ('filler taken out where placed cells needed its sites' if FILLER.match(master) else None)
        if reason is None:
            raise SystemExit('cell_changes: no stage gives a reason for removing %s' % name)
        rows.append(('removed', name, master, reason))
    for name in sorted(set(start) & set(final)):
        (old_master, old_place), (new_master, new_place) = start[name], final[name]
        if old_master != new_master:
            reason = reason_of(reasons, name, ['resized', 'changed'])
            if reason is None and FILLER.match(new_master):
                reason = 'filler laid again in a gap that the placed cells changed'
            if reason is None:
                raise SystemExit('cell_changes: %s changed size, and no stage gives a reason' % name)
            rows.append(('resized', name, '%s -> %s' % (old_master, new_master), reason))
        if old_place != new_place:
            reason = 'legalized again after it was resized' if old_master != new_master else reason_of(reasons, name, ['moved', 'changed'])
            if reason is None:
                raise SystemExit('cell_changes: %s moved, and no stage gives a reason' % name)
            rows.append(('moved', name, new_master, reason))

    kinds = ['added', 'removed', 'resized', 'moved']
    with open(args.out, 'w') as out:
        out.write('Cells of the ECO against %s\n\n' % args.start)
        out.write('%-8s %8s %8s\n' % ('change', 'cells', 'fillers'))
        for kind in kinds:
            cells = [row for row in rows if row[0] == kind]
            fillers = [row for row in cells if FILLER.match(row[2].split()[-1])]
            out.write('%-8s %8d %8d\n' % (kind, len(cells) - len(fillers), len(fillers)))
        out.write('\n')
        for kind in kinds:
            for row in rows:
                if row[0] == kind and not FILLER.match(row[2].split()[-1]):
                    out.write('%s\t%s\t%s\t%s\n' % row)
        for kind in kinds:
            for row in rows:
                if row[0] == kind and FILLER.match(row[2].split()[-1]):
                    out.write('%s\t%s\t%s\t%s\n' % row)
    print(''.join(open(args.out).readlines()[:8]))


if __name__ == '__main__':
    main()
