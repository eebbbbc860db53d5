#!/usr/bin/env python3
import re
import sys

# print a rumur error trace as one line per fired rule with the fields it changed

def main():
    path = sys.argv[1]
    keep = re.compile(sys.argv[2]) if len(sys.argv) > 2 else None
    text = open(path).read()
    start = text.find('The following is the error trace')
    if start < 0:
        print('no error trace in', path)
        return 1
    lines = text[start:].splitlines()
    print(lines[2].strip())
    step = 0
    current = None
    changes = []
    for line in lines[3:]:
        if line.startswith('Startstate') or line.startswith('Rule '):
            current = line.replace(' fired.', '')
            changes = []
        elif line.startswith('----------') or line.startswith('End of the error trace'):
            if current:
                shown = [c for c in changes if 'Undefined' not in c and (keep is None or keep.search(c))]
                print(f'{step:3d} {current}')
                if shown and not current.startswith('Startstate'):
                    print('      ' + ', '.join(shown))
                step += 1
            current = None
            if line.startswith('End'):
                break
        elif current and ':' in line:
            changes.append(line.strip())
    return 0

if __name__ == '__main__':
    sys.exit(main())
