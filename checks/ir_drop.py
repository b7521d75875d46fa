#!/usr/bin/env python3
import hashlib
import json
import os
import re
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 22), b''):
            sha.update(block)
    return sha.hexdigest()


def rail_drops(path, layout):
    # the drop of every rail, from a sign-off report of the final layout as it is on disk now
    with open(path) as stream:
        report = json.load(stream)
    if layout not in report.get('inputs', {}):
        raise ValueError(f'{path} was not made from {layout}')
    for name, recorded in report.get('inputs', {}).items():
        if not name.endswith(('.def', '.odb', '.gds')):
            continue
        if not os.path.exists(name):
            raise ValueError(f'{path} was made from {name}, which is gone')
        if digest(name) != recorded:
            raise ValueError(f'{path} is stale: {name} has changed since')
    check = report.get('checks', {}).get('ir')
    if not check:
        raise ValueError(f'{path} has no ir check')
    drops = {}
    for item in check.get('items', []):
        match = re.match(r'^drop/(\S+)$', item.get('name', ''))
        if not match:
            continue
        value = re.match(r'^\s*([0-9.]+)\s*%', item.get('text', ''))
        if not value:
            raise ValueError(f'{path}: unparsed ir item {item}')
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError(f'{path}: the ir check ({check.get("status")}) gives no drop per rail')
    return drops


def main():
    limit = float(os.environ['IR_LIMIT_PCT'])
    pairs = [argument.split('=', 1) for argument in sys.argv[1:]]
    if len(pairs) < 2 or any(len(pair) != 2 for pair in pairs):
        print('FAIL  ir_drop                need REPORT=LAYOUT for both levels')
        return 1
    drops = []
    failed = 0
    for path, layout in pairs:
        try:
            drops.append((path, rail_drops(path, layout)))
        except (OSError, ValueError, json.JSONDecodeError) as error:
            print(f'FAIL  ir_drop                {error}')
            failed = 1
    if failed:
        return 1
    rails = sorted(set().union(*(found.keys() for _, found in drops)))
    for rail in rails:
        missing = [path for path, found in drops if rail not in found]
        if missing:
            print(f'FAIL  ir_drop_{rail:<14} no figure in {" ".join(missing)}')
            failed = 1
            continue
        total = sum(found[rail] for _, found in drops)
        parts = ' + '.join(f'{found[rail]:.3f}' for _, found in drops)
        ok = total <= limit
        failed |= not ok
        print(f'{"pass" if ok else "FAIL":<5} ir_drop_{rail:<14} {total:.3f}% = {parts} (levels summed, at most {limit:g}%)')
    return failed


if __name__ == '__main__':
    sys.exit(main())
