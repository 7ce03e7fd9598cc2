#!/usr/bin/env python3
"""Compares the abstracts of two releases of the block: every line of the two LEF files must be equal, except the
obstructions on the threshold implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP). The abstract writer obstructs each
implant layer that the block's cells use over the whole die, so a release with a new flavour gains that flavour's two
layers there and nothing else. Those layers are printed for each file, and they too must cover the whole die, as the
routing obstructions do. Exit status 1 on a difference, a missing file or a file without a MACRO or an OBS section."""
import re
import sys

IMPLANT = re.compile(r'^(S?L|R)VT[NP]$')


def read(path):
    """Returns the lines outside the implant obstructions, and {implant layer: [rectangle lines]}."""
    with open(path) as f:
        lines = [line.rstrip('\n') for line in f]
    kept, implants = [], {}
    in_obs = False
    layer = None
    saw_macro = saw_obs = False
    for line in lines:
        words = line.split()
        if words[:1] == ['MACRO']:
            saw_macro = True
        if words == ['OBS']:
            in_obs = saw_obs = True
            layer = None
        elif in_obs and words == ['END']:
            in_obs = False
            layer = None
        elif in_obs and words[:1] == ['LAYER']:
            layer = words[1] if len(words) > 1 else ''
            if IMPLANT.match(layer):
                implants[layer] = []
                continue
        elif in_obs and layer is not None and IMPLANT.match(layer):
            implants[layer].append(' '.join(words))
            continue
        kept.append(line)
    if not saw_macro or not saw_obs:
        raise ValueError(f'{path}: no MACRO or no OBS section')
    return kept, implants


def die(kept):
    for line in kept:
        words = line.split()
        if words[:1] == ['SIZE'] and len(words) >= 4:
            return f'RECT 0 0 {words[1]} {words[3]} ;'
    raise ValueError('no SIZE line')


def main(argv):
    if len(argv) != 3:
        print('usage: lef_compare.py OLD.lef NEW.lef')
        return 1
    try:
        old, old_implants = read(argv[1])
        new, new_implants = read(argv[2])
        outline = die(old)
    except (OSError, ValueError) as error:
        print(f'FAIL: {error}')
        return 1
    failed = 0
    if old != new:
        for number, (a, b) in enumerate(zip(old, new), 1):
            if a != b:
                print(f'FAIL: the abstracts differ outside the implant layers, line {number} of the rest: {a.strip()!r} against {b.strip()!r}')
                break
        else:
            print(f'FAIL: the abstracts differ outside the implant layers in length: {len(old)} against {len(new)} lines')
        failed += 1
    for name, implants in ((argv[1], old_implants), (argv[2], new_implants)):
        for layer, rects in sorted(implants.items()):
            if rects != [outline]:
                print(f'FAIL: {name}: the obstruction on {layer} is {rects}, not the die ({outline})')
                failed += 1
    print(f'implant layers obstructed over the die: {" ".join(sorted(old_implants))} in {argv[1]}; '
          f'{" ".join(sorted(new_implants))} in {argv[2]}')
    added = sorted(set(new_implants) - set(old_implants))
    removed = sorted(set(old_implants) - set(new_implants))
    if added or removed:
        print(f'note: implant layers added {added or "none"}, removed {removed or "none"}')
    if failed:
        return 1
    print(f'abstracts equal outside the implant layers ({len(old)} lines)')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
