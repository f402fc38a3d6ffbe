#!/usr/bin/env python3
"""Cells of the top by unit."""

# Share the cells of a flat netlist among units by the registers they feed
import collections
import re
import sys

netlist = sys.argv[1]
text = open(netlist).read()
body = text[text.index('module rmf_top'):]
outputs = {'X', 'Y', 'Q', 'Q_N', 'L_HI', 'L_LO', 'GCLK', 'A_DOUT', 'B_DOUT'}
cell_re = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
pin_re = re.compile(r'\.(\w+)\(([^()]*)\)')
ports_out = set()
for m in re.finditer(r'^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+);', body, re.M):
    ports_out.add(m.group(1))

top_prefix = [
    ('cf_', 'coef: seed rounding and writes'), ('seeds_ready', 'coef: bin sums and control'),
    ('slice_first', 'coef: bin sums and control'), ('slice_last', 'coef: bin sums and control'),
    ('range_err', 'coef: slice preparation'),
    ('cfg_', 'register file'), ('ctrl_enable', 'register file'), ('reg_', 'register file'),
    ('sp_ready', 'input'), ('wr_', 'input'), ('focus_bank', 'input'), ('release_bank', 'input'),
    ('ctl_', 'sequencer'), ('line_', 'sequencer'),
    ('sum_', 'accumulator'), ('mag_', 'magnitude'), ('img_', 'output'),
]
coef_prefix = [
    ('queue', 'coef: configuration queue'),
    ('u_divider.', 'coef: divider'), ('divider_', 'coef: divider'),
    ('u_multiplier.', 'coef: multiplier'), ('mul_', 'coef: multiplier'),
    ('gen_', 'coef: slice preparation'), ('prep_state', 'coef: slice preparation'),
    ('slice_range', 'coef: slice preparation'), ('buffer_', 'coef: slice preparation'),
    ('bin_', 'coef: bin sums and control'), ('step_', 'coef: bin sums and control'),
    ('part_', 'coef: bin sums and control'), ('current_', 'coef: bin sums and control'),
    ('emit_', 'coef: seed rounding and writes'), ('d0_', 'coef: seed rounding and writes'),
    ('d2_', 'coef: seed rounding and writes'), ('phi', 'coef: seed rounding and writes'),
    ('qf', 'coef: seed rounding and writes'),
]
unit_prefix = [('u_coef.', None), ('u_mag.', 'magnitude'), ('u_accum.', 'accumulator'),
               ('u_input.', 'input'), ('u_output.', 'output'), ('u_regs.', 'register file'),
               ('u_seq.', 'sequencer'), ('u_core_reset.', 'resets'), ('u_reg_reset.', 'resets')]

def group_of_register(name):
    name = name.lstrip('\\')
    for prefix, group in unit_prefix:
        if name.startswith(prefix):
            if group:
                return group
            rest = name[len(prefix):]
            for coef, coef_group in coef_prefix:
                if rest.startswith(coef):
                    return coef_group
            raise SystemExit(f'unit_cells: no group for {name}')
    for prefix, group in top_prefix:
        if name.startswith(prefix):
            return group
    raise SystemExit(f'unit_cells: no group for {name}')

cells = {}
loads = collections.defaultdict(list)
for m in cell_re.finditer(body):
    kind, name, pins = m.group(1), m.group(2), m.group(3)
    if kind in ('module', 'input', 'output', 'wire'):
        continue
    connections = {p: n.strip() for p, n in pin_re.findall(pins)}
    cells[name] = (kind, connections)
    for pin, net in connections.items():
        if pin not in outputs and net:
            loads[net].append(name)

def sink_group(name):
    kind, _ = cells[name]
    if kind == 'sg13g2_dfrbp_1':
        return group_of_register(name)
    if kind.startswith('RM_'):
        return 'accumulator'
    if kind == 'rmf_part':
        return 'partition inputs'
    return None

memo = {}
sys.setrecursionlimit(100000)
def reach(name):
    if name in memo:
        return memo[name]
    memo[name] = frozenset()
    kind, connections = cells[name]
    groups = set()
    for pin, net in connections.items():
        if pin not in outputs:
            continue
        bare = re.sub(r'\[\d+\]$', '', net)
        if bare in ports_out:
            for prefix, group in top_prefix:
                if bare.startswith(prefix):
                    groups.add(group)
        for load in loads.get(net, []):
            group = sink_group(load)
            if group:
                groups.add(group)
            else:
                groups |= reach(load)
    memo[name] = frozenset(groups)
    return memo[name]

share = collections.Counter()
flops = collections.Counter()
unplaced = 0
for name, (kind, _) in cells.items():
    if kind.startswith('RM_') or kind == 'rmf_part':
        continue
    group = sink_group(name)
    if group:
        share[group] += 1
        flops[group] += 1
        continue
    groups = reach(name)
    if not groups:
        unplaced += 1
        continue
    for group in groups:
        share[group] += 1 / len(groups)

total = sum(share.values())
print(f'{"unit":40s} {"cells":>8s} {"flops":>6s}')
for group in sorted(share):
    print(f"{group:40s} {share[group]:10.2f} {flops[group]:6d}")
print(f'{"total":40s} {total:8.0f} {sum(flops.values()):6d}   unplaced {unplaced}')
