import re
import sys

def pins(path):
    text = open(path).read()
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.M).groups()
    out = {}
    for m in re.finditer(r'^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+(\S+)\s*$', text, re.M | re.S):
        name, body, end = m.groups()
        assert name == end, (name, end)
        if name in ('VDD', 'VSS'):
            continue
        direction = re.search(r'DIRECTION\s+(\w+)', body).group(1)
        shapes = tuple(sorted(re.findall(r'LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);', body)))
        out[name] = (direction, shapes)
    supplies = sorted(set(re.findall(r'^\s*PIN\s+(VDD|VSS)\b', text, re.M)))
    return size, out, supplies
a, b = pins(sys.argv[1]), pins(sys.argv[2])
print('size', a[0], b[0], 'equal' if a[0] == b[0] else 'DIFFER')
print('signal pins', len(a[1]), len(b[1]))
diff = [n for n in sorted(set(a[1]) | set(b[1])) if a[1].get(n) != b[1].get(n)]
print('pins that differ in name, direction, layer or shape:', len(diff), diff[:5])
print('supply pins', a[2], b[2])
sys.exit(0 if a[0] == b[0] and not diff else 1)
