#!/usr/bin/env python3
"""Wire estimates before routing against extraction on a routed database.

    python3 flow/scripts/correlate_rc.py --odb ROUTED.odb --spef SLOW.spef [--spef-fast FAST.spef] \
        --out DIR [--before REV_OR_FILE] [--earlier-odb ODB] [--threads 4]

run from the repository root. It runs flow/scripts/correlate_rc.tcl in OpenROAD to get, on the
routed database: each net's routed and guide lengths per layer, the pin loads, the slack of every
endpoint on the SPEF, and the flow's two estimates (estimate_parasitics -placement with
place(signal_rc) and place(clock_rc), -global_routing on the database's guides with
grt(layer_rc)) for the settings of BEFORE (a git revision's flow/config.tcl, or a file; default
the checked-out flow/config.tcl) and for values fitted here. It writes DIR/correlation.rst with the
per-layer table and the before and after correlation (also with the fast corner's capacitance
scaled as sign-off scales it), and DIR/fitted_rc.tcl with the fitted values (see fit()).
runs/wire_model.rst records a run on the database of e341aef.

Coupling capacitance in the SPEF counts to ground at factor 1, as the timer takes it without SI.
The SPEF's *C_UNIT is honoured (sign-off scales its corners there: slow 1.12, fast 0.88).
"""
import argparse, collections, os, re, subprocess, sys

import numpy as np

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def unesc(name):
    return name.replace('\\', '')


# ---------------------------------------------------------------- SPEF

def parse_spef(path, loads):
    """per net: c (pF, ground plus coupling), cg, cc, r (ohm, sum of resistors), elm (worst
    driver-to-sink Elmore delay in ps with the sink pins' loads), elm_wire (without them)"""
    names, out = {}, {}
    cscale, rscale, delim = 1.0, 1.0, ':'
    net, section = None, None
    with open(path) as handle:
        in_map = False
        for line in handle:
            if in_map:
                if line.startswith('*') and not line.startswith(('*PORTS', '*D_NET', '*POWER', '*GROUND')):
                    key, value = line.split(None, 1)
                    names[key] = unesc(value.strip())
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                cscale = float(value) * {'PF': 1.0, 'FF': 1e-3}[unit.upper()]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                rscale = float(value) * {'OHM': 1.0, 'KOHM': 1e3}[unit.upper()]
            elif line.startswith('*DELIMITER'):
                delim = line.split()[1]
            elif line.startswith('*NAME_MAP'):
                in_map = True
            elif line.startswith('*D_NET'):
                word = line.split()[1]
                net = {'name': names.get(word, unesc(word)), 'conn': [], 'cg': 0.0, 'cc': 0.0,
                       'node_cap': collections.defaultdict(float), 'res': []}
                section = None
            elif net is None:
                continue
            elif line.startswith('*CONN'):
                section = 'conn'
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                out[net['name']] = finish_net(net, cscale, rscale, delim, names, loads)
                net = None
            else:
                words = line.split()
                if not words:
                    continue
                if section == 'conn' and words[0] in ('*I', '*P'):
                    net['conn'].append((words[0], words[1], words[2]))
                elif section == 'cap':
                    value = float(words[-1])
                    net['cg' if len(words) == 3 else 'cc'] += value
                    net['node_cap'][words[1]] += value
                elif section == 'res':
                    net['res'].append((words[1], words[2], float(words[3])))
    return out


def pin_name(node, delim, names):
    if delim in node:
        inst, pin = node.rsplit(delim, 1)
        return names.get(inst, unesc(inst)) + '/' + pin
    return names.get(node, unesc(node))


def finish_net(net, cscale, rscale, delim, names, loads):
    result = {'c': (net['cg'] + net['cc']) * cscale, 'cg': net['cg'] * cscale,
              'cc': net['cc'] * cscale, 'r': sum(r[2] for r in net['res']) * rscale,
              'elm': 0.0, 'elm_wire': 0.0}
    driver, sinks = None, []
    for kind, node, direction in net['conn']:
        if (kind, direction) in (('*I', 'O'), ('*P', 'I')):
            driver = node
        else:
            sinks.append(node)
    if driver is None or not net['res']:
        return result
    adjacent = collections.defaultdict(list)
    for a, b, value in net['res']:
        adjacent[a].append((b, value * rscale))
        adjacent[b].append((a, value * rscale))
    # a spanning tree from the driver (extracted nets are trees but for rare loops)
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, value in adjacent[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    pin_loads = loads.get(net['name'], {})
    for key, with_pins in (('elm', True), ('elm_wire', False)):
        down = {}
        for node in order:
            down[node] = net['node_cap'].get(node, 0.0) * cscale
            if with_pins and node in sinks:
                down[node] += pin_loads.get(pin_name(node, delim, names), 0.0)
        for node in reversed(order):
            up = parent[node][0]
            if up is not None:
                down[up] += down[node]
        delay = {driver: 0.0}
        for node in order[1:]:
            up, value = parent[node]
            delay[node] = delay[up] + value * down[node]  # ohm * pF = ps
        result[key] = max((delay.get(s, 0.0) for s in sinks), default=0.0)
    return result


# ---------------------------------------------------------------- inputs from the dump

def read_dump(out):
    loads = collections.defaultdict(dict)
    for line in open(os.path.join(out, 'loads.tsv')):
        net, pin, cap = line.rstrip('\n').split('\t')
        loads[unesc(net)][unesc(pin)] = float(cap)
    clock = {}
    for line in open(os.path.join(out, 'nets.tsv')):
        net, is_clock, driver = line.rstrip('\n').split('\t')
        clock[unesc(net)] = is_clock == '1'
    lengths = {'grt': {}, 'drt': {}}
    for line in open(os.path.join(out, 'lengths.csv')):
        words = line.split()
        if words[0] == 'tool':
            header = words
            continue
        per_layer = [float(words[header.index(layer + '_wl')]) for layer in LAYERS]
        lengths[words[0].rstrip(':')][unesc(words[1])] = {
            'total': float(words[2]), 'vias': int(words[4]), 'layers': per_layer}
    return loads, clock, lengths


def read_slacks(path):
    slacks, summary, paths = {}, {}, {}
    for line in open(path):
        words = line.rstrip('\n').split('\t')
        if words[0] == 'summary':
            summary[words[1]] = [float(x) for x in words[2:]]
        elif words[0] == 'path':
            paths[(words[1], words[2], unesc(words[3]))] = [unesc(n) for n in words[4:]]
        else:
            slacks[(words[0], words[1], unesc(words[2]))] = (float(words[3]), unesc(words[4]))
    return slacks, summary, paths


def read_settings(text):
    """place(signal_rc), place(clock_rc), grt(layer_rc) from the text of a config.tcl"""
    found = {}
    for key in ('place(signal_rc)', 'place(clock_rc)', 'grt(layer_rc)'):
        match = re.search(r'^set ' + re.escape(key) + r' \{([^}]*)\}', text, re.M)
        if not match:
            sys.exit('no %s in the settings' % key)
        found[key] = match.group(1).split()
    words = found['grt(layer_rc)']
    layer_rc = {words[i]: (float(words[i + 1]), float(words[i + 2])) for i in range(0, len(words), 3)}
    return {'signal': tuple(map(float, found['place(signal_rc)'])),
            'clock': tuple(map(float, found['place(clock_rc)'])), 'layers': layer_rc}


def write_settings(path, settings):
    with open(path, 'w') as handle:
        handle.write('set place(signal_rc) {%.3g %.3g}\n' % settings['signal'])
        handle.write('set place(clock_rc) {%.3g %.3g}\n' % settings['clock'])
        handle.write('set grt(layer_rc) {\n')
        for layer in LAYERS:
            handle.write('    %s %.3g %.3g\n' % ((layer,) + tuple(settings['layers'][layer])))
        handle.write('}\n')


# ---------------------------------------------------------------- OpenROAD

def openroad(args, phase, env_extra):
    env = dict(os.environ)
    env.update({'FLOW_OUT': args.out, 'FLOW_THREADS': str(args.threads), 'RC_ODB': args.odb,
                'RC_SPEF': args.spef, 'RC_PHASE': phase})
    if args.spef_fast:
        env['RC_SPEF_FAST'] = args.spef_fast
    env.update(env_extra)
    log = os.path.join(args.out, '%s.log' % env_extra.get('RC_LOG', phase))
    with open(log, 'w') as handle:
        code = subprocess.call(['openroad', '-no_splash', '-threads', str(args.threads), '-exit',
                                'flow/scripts/correlate_rc.tcl'], cwd=ROOT, env=env,
                               stdout=handle, stderr=subprocess.STDOUT)
    if code:
        sys.exit('openroad failed, see %s' % log)


def estimate(args, sets, quick=(), probes=(), log='estimate', extra=None):
    """sets: list of (name, settings)"""
    words = []
    for name, settings in sets:
        path = os.path.join(args.out, 'settings_%s.tcl' % name)
        write_settings(path, settings)
        words += [name, path]
    openroad(args, 'estimate', {'RC_SETS': ' '.join(words), 'RC_QUICK': ' '.join(quick),
                                'RC_PROBES': ' '.join(probes), 'RC_LOG': log, **(extra or {})})


# ---------------------------------------------------------------- measurement

def layer_table(ext, clock, lengths):
    """per class, least squares over all routed nets of extracted C and R against routed length
    per layer (and via count for R); also C/L and R/L over the nets with 90% on one layer"""
    table = {}
    for is_clock in (False, True):
        names = [n for n in lengths['drt'] if n in ext and clock.get(n, False) == is_clock]
        length = np.array([lengths['drt'][n]['layers'] for n in names])
        vias = np.array([lengths['drt'][n]['vias'] for n in names], dtype=float)
        used = [i for i in range(len(LAYERS)) if length[:, i].sum() > 0]
        fits = {}
        for key in ('c', 'cg', 'cc', 'r'):
            y = np.array([ext[n][key] for n in names])
            x = np.column_stack([length[:, used], vias]) if key == 'r' else length[:, used]
            fits[key] = np.linalg.lstsq(x, y, rcond=None)[0]
        total = length.sum(1)
        c_all = np.array([ext[n]['c'] for n in names])
        r_all = np.array([ext[n]['r'] for n in names])
        rows = {}
        for k, i in enumerate(used):
            single = (length[:, i] >= 0.9 * total) & (total > 20)
            rows[LAYERS[i]] = {
                'length': length[:, i].sum(), 'c': fits['c'][k], 'cg': fits['cg'][k], 'cc': fits['cc'][k],
                'r': fits['r'][k], 'single_n': int(single.sum()),
                'single_c': c_all[single].sum() / total[single].sum() if single.any() else float('nan'),
                'single_r': (r_all[single] - fits['r'][-1] * vias[single]).sum() / total[single].sum()
                if single.any() else float('nan')}
        table['clock' if is_clock else 'signal'] = {'rows': rows, 'via_r': fits['r'][-1], 'nets': len(names),
                                                    'vias': vias.sum()}
    return table


def steiner_lengths(estimate_spef, clock, settings):
    """the placement estimate is the wire capacitance per micron times the Steiner length"""
    return {n: v['c'] / settings['clock' if clock.get(n, False) else 'signal'][1]
            for n, v in estimate_spef.items()}


def per_net_rows(ext, est, clock, detoured, loads):
    rows = []
    for is_clock in (False, True):
        names = [n for n in ext if n in est and clock.get(n, False) == is_clock and n not in detoured]
        ce = np.array([ext[n]['c'] for n in names])
        cs = np.array([est[n]['c'] for n in names])
        pins = np.array([sum(loads.get(n, {}).values()) for n in names])
        ee = np.array([ext[n]['elm'] for n in names])
        es = np.array([est[n]['elm'] for n in names])
        load = (cs + pins) / (ce + pins)
        slow = ee > 10.0
        rows.append({'class': 'clock' if is_clock else 'signal', 'n': len(names),
                     'c_sum': cs.sum() / ce.sum(), 'c_median': float(np.median(cs / np.maximum(ce, 1e-9))),
                     'load_median': float(np.median(load)), 'load_p90': float(np.percentile(load, 90)),
                     'elm_n': int(slow.sum()), 'elm_sum': es[slow].sum() / ee[slow].sum(),
                     'elm_median': float(np.median(es[slow] / ee[slow]))})
    return rows


def slack_rows(extracted, paths, detoured, estimate, count=200):
    """the worst endpoints on the SPEF and the same endpoints' slack with the estimate, and the
    worst endpoints by the estimate and the same endpoints' slack on the SPEF"""
    rows = []
    for key in (('slow', 'max'), ('slow', 'min'), ('fast', 'min')):
        ends = sorted((k for k in extracted if k[:2] == key), key=lambda k: extracted[k][0])
        for clean in ((False, True) if detoured else (False,)):
            if clean:
                ends = [k for k in ends if k in paths and not any(n in detoured for n in paths[k])]
            chosen = ends[:count]
            a = np.array([extracted[k][0] for k in chosen])
            b = np.array([estimate[k][0] for k in chosen])
            d = b - a
            allowed = set(ends)
            by_estimate = sorted((k for k in estimate if k in allowed), key=lambda k: estimate[k][0])[:count]
            e = np.array([estimate[k][0] - extracted[k][0] for k in by_estimate])
            rows.append({'check': '%s %s' % (key[0], 'setup' if key[1] == 'max' else 'hold'),
                         'paths': 'clean' if clean else 'all', 'worst_ext': a[0],
                         'worst_est': estimate[by_estimate[0]][0], 'same': b[0],
                         'mean': float(d.mean()), 'rms': float(np.sqrt((d * d).mean())),
                         'max': float(np.abs(d).max()), 'worst10': float(d[:10].mean()),
                         'corr': float(np.corrcoef(a, b)[0, 1]), 'by_estimate': float(e.mean())})
    return rows


# ---------------------------------------------------------------- fit

def critical_nets(paths, detoured, key):
    nets = set()
    for k, names in paths.items():
        if k[:2] == key and not any(n in detoured for n in names):
            nets.update(names)
    return nets


def load_weighted(x, y, pins):
    """least squares of y over x, each net weighted by one over its extracted load (wire and pins),
    so that the relative error of the load that drives each cell's delay is what is minimized"""
    w = 1.0 / (y + pins + 1e-4)
    return np.linalg.lstsq(x * w[:, None], y * w, rcond=None)[0]


def fit(args, ext, clock, loads, detoured, before, table, paths):
    """capacitance from the nets on the traced worst paths, against the estimate's own length:
    for the placement, signal C summed over Steiner length summed (the Steiner length is the
    routed one but for 3-7%), clock C load-weighted; for the global route, per layer and
    load-weighted over the length that the estimate itself lays on each layer (one probe
    estimate per layer), which takes out the estimate's extra length on short nets (pin to
    gcell centre, mostly on Metal2). Resistance: the measured layer values for the global route,
    which adds its own vias; for the placement the value at which the summed Elmore delay
    matches extraction."""
    out = args.out
    notes = []
    pins = {n: sum(v.values()) for n, v in loads.items()}
    place = parse_spef(os.path.join(out, 'before_placement_slow.spef'), {})
    steiner = steiner_lengths(place, clock, before)
    setup = critical_nets(paths, detoured, ('slow', 'max'))
    both = setup | critical_nets(paths, detoured, ('slow', 'min')) | critical_nets(paths, detoured, ('fast', 'min'))
    fitted = {'layers': {}}
    for cls, is_clock in (('signal', False), ('clock', True)):
        # clock nets lie on the setup and the hold paths alike
        names = [n for n in (both if is_clock else setup)
                 if n in ext and n in steiner and clock.get(n, False) == is_clock and n not in detoured]
        x = np.array([[steiner[n]] for n in names])
        y = np.array([ext[n]['c'] for n in names])
        summed = y.sum() / x.sum()
        weighted = load_weighted(x, y, np.array([pins.get(n, 0.0) for n in names]))[0]
        fitted[cls] = [None, weighted if is_clock else summed]
        notes.append('placement %s C over %d nets on the worst paths (%.0f um of Steiner length): summed '
                     '%.3g, load-weighted %.3g pF/um' % (cls, len(names), x.sum(), summed, weighted))
    probes = []
    for layer in LAYERS:
        probes.append(('probe_%s' % layer, {'signal': before['signal'], 'clock': before['clock'], 'layers': {
            l: (before['layers'][l][0], 1e-3 if l == layer else 1e-12) for l in LAYERS}}))
    estimate(args, probes, probes=[p[0] for p in probes], log='probes')
    probe_length = {}
    for i, layer in enumerate(LAYERS):
        for n, v in parse_spef(os.path.join(out, 'probe_%s_global_route_slow.spef' % layer), {}).items():
            probe_length.setdefault(n, [0.0] * len(LAYERS))[i] = v['c'] / 1e-3
    names = [n for n in setup | both if n in ext and n in probe_length and n not in detoured
             and (clock.get(n, False) or n in setup)]
    x = np.array([probe_length[n] for n in names])
    y = np.array([ext[n]['c'] for n in names])
    used = [i for i in range(len(LAYERS)) if x[:, i].sum() > 1.0]
    coef = load_weighted(x[:, used], y, np.array([pins.get(n, 0.0) for n in names]))
    plain = np.linalg.lstsq(x[:, used], y, rcond=None)[0]
    layer_c = dict((LAYERS[i], coef[k]) for k, i in enumerate(used))
    notes.append('global route C over %d nets on the worst paths, estimate length per layer (um) %s; '
                 'load-weighted %s, unweighted %s pF/um' % (
                     len(names), ', '.join('%s %.0f' % (LAYERS[i], x[:, i].sum()) for i in range(len(LAYERS))),
                     ' '.join('%.3g' % v for v in coef), ' '.join('%.3g' % v for v in plain)))
    r_signal = table['signal']['rows']
    for layer in LAYERS:
        # Metal1 carries no routed wire (pin access only) and no estimated one: as before
        r = r_signal[layer]['r'] * 1e-3 if layer in r_signal else before['layers'][layer][0]
        c = layer_c.get(layer, before['layers'][layer][1])
        fitted['layers'][layer] = (r, c if c > 0 else before['layers'][layer][1])
    # placement resistance: Elmore delay is R times downstream C, so with C fixed it scales with
    # R; first the measured wire value, then scaled to the extracted delay summed over nets above
    # 10 ps (the routed tree's vias and shape make it about twice the wire's own value)
    first = {'signal': (r_signal['Metal3']['r'] * 1e-3, fitted['signal'][1]),
             'clock': (table['clock']['rows']['Metal4']['r'] * 1e-3, fitted['clock'][1]),
             'layers': fitted['layers']}
    estimate(args, [('first', first)], quick=['first'], log='first')
    place = parse_spef(os.path.join(out, 'first_placement_slow.spef'), loads)
    route = parse_spef(os.path.join(out, 'first_global_route_slow.spef'), loads)
    for cls, is_clock in (('signal', False), ('clock', True)):
        names = [n for n in ext if n in place and clock.get(n, False) == is_clock and n not in detoured
                 and ext[n]['elm'] > 10.0]
        scale = sum(ext[n]['elm'] for n in names) / sum(place[n]['elm'] for n in names)
        fitted[cls] = (first[cls][0] * scale, first[cls][1])
        notes.append('placement %s: Elmore over %d nets above 10 ps is %.2f times the estimate at r = %.3g'
                     % (cls, len(names), scale, first[cls][0]))
    names = [n for n in ext if n in route and n not in detoured and ext[n]['elm'] > 10.0]
    ratio = sum(route[n]['elm'] for n in names) / sum(ext[n]['elm'] for n in names)
    notes.append('global route: Elmore over %d nets above 10 ps, estimate/extraction %.3f with the '
                 'measured layer resistance' % (len(names), ratio))
    return fitted, notes


# ---------------------------------------------------------------- report

def rst_table(header, rows):
    cells = [header] + [[str(c) for c in row] for row in rows]
    widths = [max(len(r[i]) for r in cells) for i in range(len(header))]
    line = '  '.join('=' * w for w in widths)
    text = [line, '  '.join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), line]
    text += ['  '.join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in cells[1:]]
    text.append(line)
    return '\n'.join(text) + '\n'


def settings_rows(name, s):
    rows = [[name, 'place(signal_rc)', '%.3g' % s['signal'][0], '%.3g' % s['signal'][1]],
            [name, 'place(clock_rc)', '%.3g' % s['clock'][0], '%.3g' % s['clock'][1]]]
    rows += [[name, 'grt %s' % l, '%.3g' % s['layers'][l][0], '%.3g' % s['layers'][l][1]] for l in LAYERS]
    return rows


def round_settings(s):
    r = lambda v: float('%.3g' % v)
    return {'signal': tuple(map(r, s['signal'])), 'clock': tuple(map(r, s['clock'])),
            'layers': {l: tuple(map(r, v)) for l, v in s['layers'].items()}}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--odb', required=True)
    parser.add_argument('--spef', required=True, help='extracted SPEF for the slow corner')
    parser.add_argument('--spef-fast', help='extracted SPEF for the fast corner (default --spef)')
    parser.add_argument('--out', required=True)
    parser.add_argument('--before', help='git revision or file whose flow/config.tcl values are '
                        'compared (default the checked-out flow/config.tcl)')
    parser.add_argument('--earlier-odb', help='a routed database of the same block before a partial '
                        're-route (e.g. route.odb under an ECO): nets that are new or grew by 30%% and '
                        '50 um since, to more than 1.5 times their Steiner length and 50 um, count as '
                        'detoured, and the "clean" rows leave out the paths through them')
    parser.add_argument('--fast-scale', type=float, default=0.88 / 1.12,
                        help='fast-corner capacitance over slow for the extra per-corner run')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--reuse', action='store_true', help='keep an earlier dump in --out')
    args = parser.parse_args()
    for key in ('odb', 'spef', 'spef_fast', 'out', 'earlier_odb'):
        if getattr(args, key):
            setattr(args, key, os.path.abspath(getattr(args, key)))
    os.makedirs(args.out, exist_ok=True)

    if args.before is None:
        text = open(os.path.join(ROOT, 'flow/config.tcl')).read()
    elif os.path.exists(args.before):
        text = open(args.before).read()
    else:
        text = subprocess.check_output(['git', 'show', '%s:flow/config.tcl' % args.before], cwd=ROOT, text=True)
    before = read_settings(text)

    reuse = lambda name: args.reuse and os.path.exists(os.path.join(args.out, name))
    if not reuse('slacks_extracted.tsv'):
        openroad(args, 'dump', {})
    loads, clock, lengths = read_dump(args.out)
    ext = parse_spef(args.spef, loads)
    if not reuse('slacks_before_global_route.tsv'):
        estimate(args, [('before', before)], log='before')
    detoured = set()
    if args.earlier_odb:
        if not reuse('lengths_earlier.csv'):
            openroad(args, 'lengths', {'RC_ODB': args.earlier_odb, 'RC_LOG': 'lengths_earlier'})
        earlier = {}
        for line in open(os.path.join(args.out, 'lengths_earlier.csv')):
            words = line.split()
            if words[0] == 'drt:':
                earlier[unesc(words[1])] = float(words[2])
        steiner = steiner_lengths(parse_spef(os.path.join(args.out, 'before_placement_slow.spef'), {}),
                                  clock, before)
        detoured = set(n for n, v in lengths['drt'].items() if n in steiner and not clock.get(n, False)
                       and v['total'] > 1.5 * steiner[n] + 50.0
                       and (n not in earlier or v['total'] > 1.3 * earlier[n] + 50.0))

    extracted, summary, paths = read_slacks(os.path.join(args.out, 'slacks_extracted.tsv'))
    table = layer_table(ext, clock, lengths)
    fitted, notes = fit(args, ext, clock, loads, detoured, before, table, paths)
    chosen = round_settings(fitted)
    write_settings(os.path.join(args.out, 'fitted_rc.tcl'), chosen)
    estimate(args, [('fitted', chosen)], log='fitted')
    estimate(args, [('fitted_fast', chosen)], log='fitted_fast', extra={'RC_FAST_SCALE': str(args.fast_scale)})

    report = ['Wire estimates against extraction', '=' * 33, '',
              '- database: ``%s``' % args.odb, '- SPEF: ``%s`` (slow), ``%s`` (fast)' % (args.spef, args.spef_fast or args.spef),
              '- %d nets, %d of them in the clock network' % (len(ext), sum(clock.values())),
              '- %d nets detoured by a re-route since ``%s`` (%.0f um of wire), left out of the fits and of '
              'the "clean" rows' % (len(detoured), args.earlier_odb, sum(lengths['drt'][n]['total'] for n in detoured))
              if args.earlier_odb else '- no earlier database: no net is left out', '']
    report += ['Per layer', '---------', '',
               'Least squares over all routed nets of each class: extracted C against routed length per layer, '
               'R against routed length per layer and via count. C is ground plus coupling (coupling counted '
               'to ground at factor 1, as the timer takes it without SI), at the SPEF\'s own *C_UNIT; cg and '
               'cc are its two parts. "single" is C/L and (R - vias)/L over the nets with 90% of their '
               'length on that layer.', '']
    rows = []
    for cls in ('signal', 'clock'):
        t = table[cls]
        for layer, r in t['rows'].items():
            rows.append([cls, layer, '%.0f' % r['length'], '%.3f' % r['r'], '%.2e' % (r['r'] * 1e-3),
                         '%.3f' % (r['c'] * 1e3), '%.2e' % r['c'], '%.3f' % (r['cg'] * 1e3), '%.3f' % (r['cc'] * 1e3),
                         '%d' % r['single_n'], '%.3f' % (r['single_c'] * 1e3), '%.3f' % r['single_r']])
        rows.append([cls, 'via', '%d' % t['vias'], '%.1f /via' % t['via_r'], '', '', '', '', '', '', '', ''])
    report.append(rst_table(['class', 'layer', 'routed um', 'R ohm/um', 'R kohm/um', 'C fF/um', 'C pF/um',
                             'cg fF/um', 'cc fF/um', 'single n', 'single fF/um', 'single ohm/um'], rows))
    report += ['Settings', '--------', '', rst_table(['set', 'setting', 'R kohm/um', 'C pF/um'],
                                                      settings_rows('before', before) + settings_rows('fitted', chosen))]
    report += ['Fit notes:', ''] + ['- ' + n for n in notes] + ['']
    report += ['Per net', '-------', '',
               'Estimate over extraction, over the nets not detoured: C summed over all nets and the median '
               'of the ratio; load (wire and pin C) ratio, median and 90th percentile; worst driver-to-sink '
               'Elmore delay with pin loads, summed over the nets above 10 ps extracted, and its median ratio.', '']
    rows = []
    for name in ('before', 'fitted'):
        for source in ('placement', 'global_route'):
            est = parse_spef(os.path.join(args.out, '%s_%s_slow.spef' % (name, source)), loads)
            for r in per_net_rows(ext, est, clock, detoured, loads):
                rows.append([name, source, r['class'], r['n'], '%.3f' % r['c_sum'], '%.3f' % r['c_median'],
                             '%.3f' % r['load_median'], '%.3f' % r['load_p90'], r['elm_n'],
                             '%.3f' % r['elm_sum'], '%.3f' % r['elm_median']])
    report.append(rst_table(['set', 'estimate', 'class', 'nets', 'C sum', 'C median', 'load median',
                             'load p90', 'nets >10ps', 'Elmore sum', 'Elmore median'], rows))
    report += ['Slack', '-----', '',
               'Flow SDC with the tree built (the flow\'s own timing), slow and fast corners. For the 200 worst '
               'endpoints on the SPEF: the estimate minus the SPEF (mean, rms, largest, mean over the 10 worst), '
               'the correlation, and the mean difference over the 200 worst endpoints by the estimate instead. '
               '"worst" is the worst slack of each check over the endpoints counted. "clean" leaves out the '
               'endpoints whose worst extracted path crosses a detoured net (traced for the 1000 worst).', '',
               'On the SPEF: ' + ', '.join('%s setup %.3f ns, hold %.3f ns' % (c, v[0], v[2]) for c, v in summary.items()), '']
    rows = []
    for name in ('before', 'fitted', 'fitted_fast'):
        for source in ('placement', 'global_route'):
            est = read_slacks(os.path.join(args.out, 'slacks_%s_%s.tsv' % (name, source)))[0]
            for r in slack_rows(extracted, paths, detoured, est):
                rows.append([name, source, r['check'], r['paths'], '%.3f' % r['worst_ext'], '%.3f' % r['worst_est'],
                             '%+.3f' % r['mean'], '%.3f' % r['rms'], '%.3f' % r['max'], '%+.3f' % r['worst10'],
                             '%.2f' % r['corr'], '%+.3f' % r['by_estimate']])
    report.append(rst_table(['set', 'estimate', 'check', 'paths', 'worst SPEF', 'worst est', 'mean diff', 'rms',
                             'max |diff|', '10 worst', 'corr', 'by est'], rows))
    report += ['"fitted_fast" is "fitted" with the fast corner\'s capacitance at %.3f times the slow one '
               '(set_wire_rc and set_layer_rc -corner fast), as sign-off scales its corners.' % args.fast_scale, '']
    with open(os.path.join(args.out, 'correlation.rst'), 'w') as handle:
        handle.write('\n'.join(report))
    print('\n'.join(report))


if __name__ == '__main__':
    main()
