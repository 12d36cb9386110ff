#!/usr/bin/env python3
# Setup slack histogram by unit

import argparse
import re
import sys

BINS = [(None, 0, '<0'), (0, 10, '0-10'), (10, 20, '10-20'), (20, 40, '20-40'), (40, 80, '40-80'), (80, None, '>80')]
UNITS = ['u_credit_bank', 'u_pick', 'u_egress', 'u_staging', 'u_slot_ctrl', 'u_drop_count', 'u_regs', 'u_ingress',
         'u_expand']
STAGING = re.compile(r'^u_staging\.g_lane\[\d+\]\.(lane_data|read_bank)')


def fail(message):
    print(f"slack_histogram: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_facts(path):
    """Setup slacks, register clocks and port clocks from a sign-off sta.tsv."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    paths = []
    clocks = {}
    port_clocks = {}
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'slack' and len(fields) > 2 and fields[1] == 'max':
                if len(fields) != 7:
                    fail(f"{path}:{number}: a 'slack max' line needs 7 fields, found {len(fields)}")
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    fail(f"{path}:{number}: slack '{fields[4]}' is not a number")
                paths.append(dict(kind=fields[2], slack=slack, end=fields[5], start=fields[6]))
            elif fields[0] == 'sink' and len(fields) == 4:
                clocks[fields[2].rsplit('/', 1)[0]] = fields[1]
            elif fields[0] == 'sdc' and fields[1] in ('set_input_delay', 'set_output_delay') and '-clock' in fields:
                clock = fields[fields.index('-clock') + 1].replace('clocks:', '')
                port_clocks[fields[-1].replace('ports:', '')] = clock
    if not paths:
        fail(f"{path} holds no 'slack max' lines")
    return paths, clocks, port_clocks


def read_crossing(path):
    """Endpoints of one clock crossing from report_checks -format summary, slack in ps."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    paths = []
    with handle:
        for line in handle:
            match = re.match(r'^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[\d.]+)\s*$', line)
            if match:
                paths.append(dict(kind='setup', start=match.group(1), end=match.group(2), slack=float(match.group(3))))
    if not paths:
        fail(f"{path} holds no path lines of a summary report")
    return paths


def unit_of(path):
    end = path['end']
    if path['kind'] == 'output setup' or '/' not in end:
        return 'ports'
    instance = end.rsplit('/', 1)[0]
    return instance.split('.', 1)[0] if '.' in instance else '(top)'


def clock_of(pin, clocks, port_clocks):
    if '/' not in pin:
        return port_clocks.get(pin)
    return clocks.get(pin.rsplit('/', 1)[0])


def classes_of(path, clocks, port_clocks):
    start, end = path['start'], path['end']
    found = []
    if re.match(r'^u_pick\.(mask|frame)', start):
        found.append('pick loop')
    staging = bool(STAGING.match(start) or STAGING.match(end))
    if staging:
        found.append('staging read')
    if not staging and (end.startswith('u_egress.') or end.startswith('m_axis_')):
        found.append('egress')
    launch = clock_of(start, clocks, port_clocks)
    capture = clock_of(end, clocks, port_clocks)
    if launch and capture and launch != capture:
        found.append(f"{launch} to {capture}")
    elif not (launch and capture):
        found.append('clock not in sta.tsv')
    return found


def row(name, group, literal=False):
    counts = []
    for low, high, _ in BINS:
        counts.append(sum(1 for path in group
                          if (low is None or path['slack'] >= low) and (high is None or path['slack'] < high)))
    worst = min(group, key=lambda path: path['slack'])
    names = [f"``{worst['start']}``", f"``{worst['end']}``"] if literal else [worst['start'], worst['end']]
    return [name, str(len(group))] + [str(count) for count in counts] + [f"{worst['slack']:+.1f}"] + names


def print_table(title, rows):
    header = ['group', 'ends'] + [label for _, _, label in BINS] + ['worst ps', 'startpoint', 'endpoint']
    widths = [max(len(header[column]), *(len(line[column]) for line in rows)) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    print(title)
    print()
    print(rule)
    print('  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in rows:
        print('  '.join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description="Setup slack per endpoint, binned by unit and by path class.")
    parser.add_argument('sta_tsv', help="sign-off timing facts (sta.tsv) of one mode and corner")
    parser.add_argument('--crossing', nargs=3, action='append', default=[], metavar=('LAUNCH', 'CAPTURE', 'REPORT'),
                        help="report_checks -format summary of the paths from clock LAUNCH to clock CAPTURE, in ps; "
                             "replaces the row that sta.tsv gives for that pair")
    parser.add_argument('--rst', action='store_true', help="set pin names as literals, for a run record")
    arguments = parser.parse_args()

    # Read the endpoints
    paths, clocks, port_clocks = read_facts(arguments.sta_tsv)
    print(f"slack_histogram: {len(paths)} setup endpoints from {arguments.sta_tsv}", file=sys.stderr)

    # Bin by unit
    units = {}
    for path in paths:
        units.setdefault(unit_of(path), []).append(path)
    order = [unit for unit in UNITS if unit in units] + sorted(set(units) - set(UNITS) - {'ports'})
    if 'ports' in units:
        order.append('ports')
    rows = [row(unit, units[unit], arguments.rst) for unit in order]
    rows.append(row('all', paths, arguments.rst))
    print_table('Setup slack by unit (ps)', rows)

    # Bin by path class
    classes = {}
    for path in paths:
        for name in classes_of(path, clocks, port_clocks):
            classes.setdefault(name, []).append(path)
    for launch, capture, report in arguments.crossing:
        classes[f"{launch} to {capture}"] = read_crossing(report)
        print(f"slack_histogram: {launch} to {capture} from {report}", file=sys.stderr)
    order = [name for name in ('pick loop', 'staging read', 'egress') if name in classes]
    order += sorted(name for name in classes if ' to ' in name)
    if 'clock not in sta.tsv' in classes:
        order.append('clock not in sta.tsv')
    print_table('Setup slack by path class (ps)', [row(name, classes[name], arguments.rst) for name in order])


main()
