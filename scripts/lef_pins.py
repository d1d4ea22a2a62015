#!/usr/bin/env python3
import sys


def pins(path, macro):
    lines = []
    inside = False
    pin = None
    layer = None
    found = False
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            words = raw.split()
            if not words or words[0].startswith('#'):
                continue
            if words[:2] == ['MACRO', macro]:
                inside = found = True
                continue
            if not inside:
                continue
            if words[:2] == ['END', macro]:
                inside = False
            elif words[0] == 'SIZE':
                lines.append(f'size {words[1]} {words[3]}')
            elif words[0] == 'PIN':
                pin = words[1]
                shapes = []
            elif pin and words[0] == 'DIRECTION':
                direction = words[1]
            elif pin and words[0] == 'USE':
                use = words[1]
            elif pin and words[0] == 'LAYER':
                layer = words[1]
            elif pin and words[0] == 'RECT':
                if len(words) != 6 or layer is None:
                    sys.exit(f'lef_pins: {path}:{number}: cannot read {raw.strip()}')
                shapes.append(f'{layer} {" ".join(words[1:5])}')
            elif pin and words[:2] == ['END', pin]:
                if not shapes:
                    sys.exit(f'lef_pins: pin {pin} has no shape')
                for shape in shapes:
                    lines.append(f'pin {pin} {direction} {use} {shape}')
                pin = None
                layer = None
    if not found:
        sys.exit(f'lef_pins: no macro {macro} in {path}')
    if not any(line.startswith('pin ') for line in lines):
        sys.exit(f'lef_pins: macro {macro} has no pins')
    return lines


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit('usage: lef_pins.py LEF MACRO')
    print('\n'.join(pins(sys.argv[1], sys.argv[2])))
