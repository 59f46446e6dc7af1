#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_cells.py : top netlist cells by unit and buffer part
# ---------------------------------------------------------------------------
# A logic cell counts with the round buffer (or output buffer) when it feeds
# only those registers, or is fed only by them and their read select.
import re, sys, collections
text = open(sys.argv[1]).read()
outs = {'Y','QN','Q','CON','SN','GCLK','H','L'}
cells = {}   # name -> (master, {pin: net})
for m in re.finditer(r'^\s+(\w+_ASAP7_75t_\w+|dunlin_tile)\s+(\S+)\s*\((.*?)\);', text, re.M | re.S):
    master, name, body = m.groups()
    pins = dict(re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body))
    cells[name.lstrip('\\')] = (master, pins)
if not cells:
    sys.exit('unit_cells: no cell found in ' + sys.argv[1])
driver = {}; loads = collections.defaultdict(list)
for n,(mst,pins) in cells.items():
    for p,net in pins.items():
        if not net: continue
        if mst == 'dunlin_tile':
            continue
        if p in outs: driver[net] = n
        else: loads[net].append(n)
tile_out_nets = set()
for n,(mst,pins) in cells.items():
    if mst == 'dunlin_tile':
        for p,net in pins.items():
            for member in net.strip('{} ').split(','):
                tile_out_nets.add(member.strip())
tile_out_nets = {n for n in tile_out_nets if n not in driver}
print('tile output nets', len(tile_out_nets))
def is_reg(n): return re.match(r'(DFF|SDF|ICG|DHL|DLL)', cells[n][0]) is not None
def base(n): return re.sub(r'\[\d+\]', '', n.split('$')[0])
import functools
sys.setrecursionlimit(100000)
@functools.lru_cache(None)
def fwd(n):
    s=set()
    for p,net in cells[n][1].items():
        if p not in outs or not net: continue
        ls = loads.get(net, [])
        if not ls: s.add('port/tile')
        for l in ls:
            s |= {base(l)} if is_reg(l) else fwd(l)
    return frozenset(s)
@functools.lru_cache(None)
def bwd(n):
    s=set()
    for p,net in cells[n][1].items():
        if p in outs or not net: continue
        d = driver.get(net)
        if d is None: s.add('tile' if net in tile_out_nets else 'port/const'); continue
        s |= {base(d)} if is_reg(d) else bwd(d)
    return frozenset(s)
def unit(n):
    m=re.match(r'(u_[a-z_]+?)(_\d+)?[./]', n)
    return m.group(1) if m else 'top'
table=collections.Counter()
for n,(mst,pins) in cells.items():
    if mst=='dunlin_tile': continue
    u=unit(n); b=base(n); reg=is_reg(n)
    part=None
    if u=='u_ingress':
        rb={'u_ingress.round_q'}
        if reg: part = 'round buffer' if b in rb else 'rest'
        elif fwd(n) <= rb or bwd(n) <= rb|{'u_ingress.load_half_q'}: part='round buffer'
        else: part='rest'
    elif u=='u_collector':
        fb={'u_collector.fifo_q'}
        if reg: part = 'output buffer' if b in fb else 'rest'
        elif fwd(n) <= fb or bwd(n) <= fb|{'u_collector.fifo_rd_q'}: part='output buffer'
        else: part='rest'
    elif u=='u_boundary':
        if 'u_clock_gate' in n: part='clock gate'
        elif not reg and any(cells[n][1].get(p) in tile_out_nets for p in cells[n][1] if p not in outs): part='clamp'
        else: part='rest'
    elif u in ('u_sync_rst','u_sync_preset') or '.u_sync_' in n: part='sync'
    else: part='-'
    table[(u,part, 'reg' if reg else 'comb')]+=1
for k in sorted(table): print(k, table[k])
print(sum(table.values()))
