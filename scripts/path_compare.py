#!/usr/bin/env python3
# Path comparison between two stages

import re
import sys
from collections import defaultdict

ROW = re.compile(r'^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)')
NET = re.compile(r'^\s+(\S+) \(net\)$')


def fail(message):
    print(f"path_compare: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_path(path):
    """Rows of a full_clock_expanded report, with the section each falls in."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    rows = []
    section = 'launch'
    for line in text.splitlines():
        if 'data arrival time' in line and section != 'capture':
            section = 'capture'
            continue
        match = ROW.match(line)
        if match:
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            if section == 'launch' and pin.endswith(('/Q', '/QN')) and not pin.startswith('mcr_'):
                section = 'data'
            rows.append(dict(section=section, fanout=fanout, cap=cap, slew=float(slew), delay=float(delay),
                             time=float(time), pin=pin, cell=cell, net=None))
            continue
        match = NET.match(line)
        if match and rows:
            rows[-1]['net'] = match.group(1)
    extras = {}
    for key in ('clock uncertainty', 'clock reconvergence pessimism', 'library setup time', 'slack'):
        match = re.search(r'(-?[\d.]+)\s+(?:-?[\d.]+\s+)?' + key, text)
        if match:
            extras[key] = float(match.group(1))
    if not rows or 'slack' not in extras:
        fail(f"{path} holds no timing path")
    return rows, extras


def read_net_reports(path):
    """Wire capacitance and pin locations per net from report_net output."""
    nets = {}
    name = None
    for line in open(path):
        if line.startswith('Net '):
            name = line.split()[1]
            nets[name] = dict(wire=None, points=[])
        elif name and line.startswith(' Wire capacitance:'):
            nets[name]['wire'] = float(line.split(':')[1].split('-')[-1])
        elif name:
            match = re.search(r'\((-?\d+), (-?\d+)\)\s*$', line)
            if match:
                nets[name]['points'].append((int(match.group(1)), int(match.group(2))))
    return nets


def read_table(path):
    lines = open(path).read().splitlines()
    header = lines[0].split('\t')
    table = {}
    for line in lines[1:]:
        fields = line.split('\t')
        fields += [''] * (len(header) - len(fields))
        table[fields[0]] = dict(zip(header, fields))
    return table


def read_parasitics(spef, names):
    """Total, coupling capacitance (fF) and summed resistance (ohm) of the named nets in a SPEF file."""
    wanted = set(names)
    index = {}
    result = {}
    current = None
    section = None
    scale = {'PF': 1000.0, 'FF': 1.0, 'OHM': 1.0, 'KOHM': 1000.0}
    cap_scale = res_scale = 1.0
    with open(spef) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                cap_scale = float(line.split()[1]) * scale[line.split()[2].upper()]
            elif line.startswith('*R_UNIT'):
                res_scale = float(line.split()[1]) * scale[line.split()[2].upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif section == 'map' and not line.startswith('*D_NET') and not line.startswith('*PORTS'):
                parts = line.split()
                if len(parts) == 2 and parts[1].replace('\\', '') in wanted:
                    index[parts[0]] = parts[1].replace('\\', '')
            elif line.startswith('*D_NET'):
                parts = line.split()
                current = index.get(parts[1], parts[1] if parts[1] in wanted else None)
                if current:
                    result[current] = dict(total=float(parts[2]) * cap_scale, coupling=0.0, resistance=0.0)
                section = None
            elif current is None:
                continue
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                section = current = None
            elif section == 'cap':
                parts = line.split()
                if len(parts) == 4:
                    result[current]['coupling'] += float(parts[3]) * cap_scale
            elif section == 'res':
                parts = line.split()
                if len(parts) == 4:
                    result[current]['resistance'] += float(parts[3]) * res_scale
    return result


def layer_total(text):
    total = 0.0
    layers = {}
    for item in filter(None, text.split(',')):
        layer, length = item.split(':')
        if float(length) > 0:
            layers[layer] = float(length)
            total += float(length)
    return total, layers


def stages(rows):
    """Per data net: driver row, load row on the path."""
    data = [row for row in rows if row['section'] == 'data']
    result = []
    for driver, load in zip(data, data[1:]):
        if driver['net'] and load['net'] is None:
            result.append((driver, load))
    return result


def main():
    if len(sys.argv) != 4:
        fail("usage: path_compare.py GRT_DIR SPEF_DIR SPEF (the directories written by path_nets.tcl)")
    before, after = sys.argv[1], sys.argv[2]
    rows_before, extras_before = read_path(f"{before}/worst_path_through.rpt")
    rows_after, extras_after = read_path(f"{after}/worst_path.rpt")

    # Compare the sections of the path
    def section_time(rows, section):
        part = [row for row in rows if row['section'] == section]
        return part[0]['time'], part[-1]['time']

    print("section\tbefore_ps\tafter_ps\tchange_ps")
    launch_before = section_time(rows_before, 'launch')[1]
    launch_after = section_time(rows_after, 'launch')[1]
    data_before = section_time(rows_before, 'data')[1] - launch_before
    data_after = section_time(rows_after, 'data')[1] - launch_after
    capture_before = section_time(rows_before, 'capture')[1] - 943.0
    capture_after = section_time(rows_after, 'capture')[1] - 943.0
    for label, one, two in (('launch clock arrival', launch_before, launch_after),
                            ('data path', data_before, data_after),
                            ('capture clock arrival', capture_before, capture_after),
                            ('reconvergence credit', extras_before['clock reconvergence pessimism'],
                             extras_after['clock reconvergence pessimism']),
                            ('setup time', -extras_before['library setup time'], -extras_after['library setup time']),
                            ('slack', extras_before['slack'], extras_after['slack'])):
        print(f"{label}\t{one:.2f}\t{two:.2f}\t{two - one:+.2f}")

    # Compare each data net
    table_before = read_table(f"{before}/nets.tsv")
    table_after = read_table(f"{after}/nets.tsv")
    caps_before = read_net_reports(f"{before}/net_reports.rpt")
    caps_after = read_net_reports(f"{after}/net_reports.rpt")
    names = [driver['net'] for driver, _ in stages(rows_after)]
    estimate = read_parasitics(f"{before}/estimate.spef", names)
    extraction = read_parasitics(sys.argv[3], names)
    loads_before = {driver['net']: (driver, load) for driver, load in stages(rows_before)}
    print()
    print("net\tdriver\tloads\thpwl_um\tgrt_um\tgrt_layers\troute_um\troute_layers\twire_ff_grt\twire_ff_ext\t"
          "coupling_ff\tres_ohm_grt\tres_ohm_ext\tload_slew_grt\tload_slew_ext\tnet_delay_grt\tnet_delay_ext\tstage_grt\tstage_ext\tstage_change")
    total_change = 0.0
    for driver, load in stages(rows_after):
        name = driver['net']
        old_driver, old_load = loads_before[name]
        points = caps_after[name]['points']
        hpwl = (max(x for x, _ in points) - min(x for x, _ in points)) + (max(y for _, y in points) - min(y for _, y in points))
        grt, grt_layers = layer_total(table_before[name]['guide_layers'])
        routed, routed_layers = layer_total(table_after[name]['wire_layers'])
        stage_before = old_driver['delay'] + old_load['delay']
        stage_after = driver['delay'] + load['delay']
        total_change += stage_after - stage_before
        near = extraction.get(name, {})
        print('\t'.join(str(value) for value in (
            name, f"{table_after[name]['driver']} ({table_after[name]['driver_master']})", table_after[name]['loads'],
            hpwl, f"{grt:.1f}", ' '.join(f"{k}:{v:.1f}" for k, v in sorted(grt_layers.items())),
            f"{routed:.1f}", ' '.join(f"{k}:{v:.1f}" for k, v in sorted(routed_layers.items())),
            caps_before[name]['wire'], caps_after[name]['wire'],
            f"{near.get('coupling', float('nan')):.2f}",
            f"{estimate.get(name, {}).get('resistance', float('nan')):.0f}", f"{near.get('resistance', float('nan')):.0f}",
            old_load['slew'], load['slew'], old_load['delay'], load['delay'],
            f"{stage_before:.2f}", f"{stage_after:.2f}", f"{stage_after - stage_before:+.2f}")))
    print(f"\ndata stages total change {total_change:+.2f} ps")


main()
