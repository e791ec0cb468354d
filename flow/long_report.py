#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path
from types import SimpleNamespace

# SPECIFICATION FIGURES
TICK_RATE = 30.72e6
REFERENCE_TOLERANCE = 100e-6
PORT_RATE = 1e9
LINK_CAPACITY = 4 * 491.52e6
FRAME_BYTES_MAX = 1518
MAC_HEADER_BYTES = 14
FCS_BYTES = 4
WIRE_BYTES = 38
SLOT_RATE = 2000
PRODUCTS_PER_CLOCK = 32
ARRAY_SPARE = 4 / 3
GAP_BYTES = 12
PAYLOAD_OFFSET = 22


# CARRIER
# Sizes are read from the package. NPRB and NGROUP are the largest carrier, and the figures of the
# run follow the carrier of the case.
def package_sizes(path):
    sizes = {}
    for name, value in re.findall(r'localparam\s+int\s+(\w+)\s*=\s*([^;]+);', path.read_text()):
        expression = re.sub(r'\b[A-Z_][A-Z0-9_]*\b', lambda word: str(sizes.get(word.group(0), word.group(0))), value)
        if re.fullmatch(r'[\d\s+*/()-]+', expression):
            sizes[name] = int(eval(expression.replace('/', '//')))
    return sizes


# The job-to-entry latency and the framer's share of a burst's slack are the model's, so the
# late-burst bound here and in the model cannot drift apart.
def model_constants(path):
    pattern = r'constexpr\s+int\s+(\w+)\s*=\s*(\d+)\s*;'
    values = {name: int(value) for name, value in re.findall(pattern, path.read_text())}
    missing = [name for name in ('kJobToLastEntryWords', 'kFramerLeadWords') if name not in values]
    if missing:
        raise ValueError(f'{path} gives no value for {", ".join(missing)}')
    return values


def carrier_figures(path, arrival, carrier):
    sizes = package_sizes(path)
    needed = ['NPRB', 'NGROUP', 'NLAYER', 'NANT', 'NLINK', 'NSC', 'NSYM_SLOT', 'TICKS_SYM_LONG', 'TICKS_SYM', 'TICKS_SLOT',
              'WORDS_PER_TICK', 'LINK_HDR_WORDS', 'LINK_PRB_WORDS', 'LINK_GROUP_WORDS', 'LINK_FRAME_WORDS',
              'GROUP_LEAD_WORDS', 'SEC_HDR_BYTES', 'SEC_PRB_BYTES', 'SEC_WEIGHT_BYTES']
    missing = [name for name in needed if name not in sizes]
    if missing:
        raise ValueError(f'{path} gives no value for {", ".join(missing)}')
    figure = SimpleNamespace(**{name.lower(): sizes[name] for name in needed})
    if figure.ngroup != -(-figure.nprb // 4):
        raise ValueError(f'{path} has NGROUP {figure.ngroup} for NPRB {figure.nprb}')
    if figure.link_frame_words != figure.link_hdr_words + figure.ngroup * figure.link_group_words + 2:
        raise ValueError(f'{path} has LINK_FRAME_WORDS {figure.link_frame_words} for NGROUP {figure.ngroup}')

    # A case without a valid carrier still gets its figures at NPRB, and fails on the carrier row.
    figure.carrier = carrier if carrier and 1 <= carrier <= figure.nprb else figure.nprb
    figure.groups = -(-figure.carrier // 4)

    figure.symbol_rate = round(figure.nsym_slot * TICK_RATE / figure.ticks_slot)
    figure.shortest_symbol = figure.ticks_sym * figure.words_per_tick
    figure.data_bits = figure.nlayer * figure.carrier * figure.sec_prb_bytes * 8
    figure.weight_bits = figure.sec_weight_bytes * 8
    figure.weight_rate = figure.groups * SLOT_RATE * figure.weight_bits

    # A layer and symbol needs as many sections as the largest frame forces.
    figure.section_prbs = (FRAME_BYTES_MAX - MAC_HEADER_BYTES - FCS_BYTES - figure.sec_hdr_bytes) // figure.sec_prb_bytes
    figure.sections = -(-figure.carrier // figure.section_prbs)
    layer_bytes = figure.sections * (WIRE_BYTES + figure.sec_hdr_bytes) + figure.carrier * figure.sec_prb_bytes
    weight_bytes = WIRE_BYTES + figure.sec_hdr_bytes + figure.sec_weight_bytes
    figure.input_wire_rate = (figure.nlayer * layer_bytes * 8 * figure.symbol_rate +
                              figure.groups * weight_bytes * 8 * SLOT_RATE)

    # A short last group costs the array a whole group, because its missing PRBs are computed as zeros.
    products = figure.nsc * figure.nlayer * figure.nant
    figure.cmac_rate = figure.carrier * products * figure.symbol_rate
    figure.group_clocks = 4 * products // PRODUCTS_PER_CLOCK
    figure.array_needed = figure.groups * figure.group_clocks

    # The smaller of the two spacing bounds is the bar (Specification, Array group spacing). It is
    # taken at the largest carrier, where it is tightest, for every carrier.
    figure.steady_bound = int(figure.shortest_symbol / ARRAY_SPARE / figure.ngroup)
    model = model_constants(arrival)
    lead = figure.group_lead_words - model['kJobToLastEntryWords'] - model['kFramerLeadWords']
    figure.burst_bound = figure.link_group_words + lead // (figure.ngroup - 1)
    figure.spacing_bar = min(figure.steady_bound, figure.burst_bound)

    figure.link_frame_words = figure.link_hdr_words + figure.groups * figure.link_group_words + 2
    figure.link_payload_words = figure.carrier * 4 * figure.link_prb_words
    figure.link_rate = figure.link_payload_words * 16 * figure.symbol_rate
    return figure


def symbol_key(frame, slot, symbol):
    return frame * 280 + slot * 14 + symbol


def content_lines(path):
    for line in path.read_text().splitlines():
        line = line.split('#', 1)[0].strip()
        if line:
            yield line


# CASE FILES
def read_ports(case):
    frames = []
    for port in range(4):
        for line in content_lines(case / f'port{port}.txt'):
            start, wire = line.split()
            frames.append((port, float(start), bytes.fromhex(wire)))
    frames.sort(key=lambda frame: frame[1])
    return frames


def frame_kind(wire):
    if wire[PAYLOAD_OFFSET - 2:PAYLOAD_OFFSET] != b'\x88\xb5':
        return None
    return {0x11: 'data', 0x12: 'weight'}.get(wire[PAYLOAD_OFFSET])


def data_symbols(frames):
    keys = set()
    for _, _, wire in frames:
        if frame_kind(wire) == 'data':
            header = wire[PAYLOAD_OFFSET:]
            keys.add(symbol_key(header[1], header[2], header[3]))
    return sorted(keys)


def read_links(case):
    links = []
    for link in range(4):
        frames = {}
        lines = list(content_lines(case / f'link{link}.txt'))
        if len(lines) % 2:
            raise ValueError(f'link{link}.txt ends inside a frame')
        for head, words in zip(lines[0::2], lines[1::2]):
            fields = head.split()
            if fields[0::2] != ['frame', 'slot', 'symbol', 'marker_ns']:
                raise ValueError(f'link{link}.txt has a frame line "{head}"')
            key = symbol_key(int(fields[1]), int(fields[3]), int(fields[5]))
            frames[key] = (float(fields[7]), [int(word, 16) for word in words.split()])
        links.append(frames)
    return links


def read_events(case):
    times = {}
    for line in content_lines(case / 'events.txt'):
        fields = line.split()
        if fields[1] == 'spi_write':
            times.setdefault(fields[2], float(fields[0]))
    return times


def read_counter_names(case):
    names = {}
    name = None
    for line in (case / 'counters.txt').read_text().splitlines():
        if line.startswith('# ') and ' ' not in line[2:].strip():
            name = line[2:].strip()
        elif line.strip() and not line.startswith('#'):
            names[line.split()[0]] = name
    return names


def contiguous(keys):
    return bool(keys) and keys == list(range(keys[0], keys[0] + len(keys)))


# SIMULATION LOG
# A line that starts like one the report reads must parse in full, and any line that is not a
# testbench line is reported, so a changed format or a simulator message cannot pass unseen.
TIME = r'\s*[\d.]+ ns  '
LOG_LINES = [
    ('matched', r'link \d+ frame .* matches ',
     TIME + r'PASS  link (\d) frame (\d+) slot (\d+) symbol (\d+) matches (\d+) words, marker ([\d.]+) ns, '
     r'model [\d.]+ ns'),
    ('offset', r'marker at [\d.]+ ns, offset',
     TIME + r'(PASS|FAIL)  link (\d) frame \d+ slot \d+ symbol \d+ marker at [\d.]+ ns, offset (\d+), '
     r'(-?[\d.]+) ns from due time \(limits -[\d.]+, \+[\d.]+\)(?:, following the previous setting)?'),
    ('counter', r'  counter [0-9a-f]{4} ',
     TIME + r'(?:PASS|FAIL)  counter ([0-9a-f]{4}) reads ([0-9a-fxz]{8}) status ([0-9a-fxz]{2})'
     r'(?: with unknown bits)?, expected [0-9a-fx]+ status .+'),
    ('status', r'spi read 0002 reads',
     TIME + r'(?:PASS|FAIL)  spi read 0002 reads ([0-9a-fxz]{8}) status ([0-9a-fxz]{2})'
     r'(?: with unknown bits)?, expected [0-9a-fx]+ status .+'),
    ('sent', r'NOTE  port \d+ sent', TIME + r'NOTE  port (\d) sent (\d+) frames, dropped (\d+)'),
    ('busy', r'NOTE  array busy \d+ word clocks in the run',
     TIME + r'NOTE  array busy (\d+) word clocks in the run, (\d+) groups aborted at their commit, (\d+) word '
     r'clocks from ([\d.]+) to ([\d.]+) ns'),
    ('aborted', r'NOTE  array busy \d+ word clocks in attempts',
     TIME + r'NOTE  array busy (\d+) word clocks in attempts aborted at their commit'),
    ('spacing', r'NOTE  array group spacing',
     TIME + r'NOTE  array group spacing (\d+) back to back, word clocks:count((?: \d+:\d+)*)'),
    ('checks', r'NOTE  \d+ checks', TIME + r'NOTE  (\d+) checks, (\d+) failed, \d+ complete marker sets'),
    ('setting', r'^precode: ', r'precode: computed groups start (\d+) word clocks apart'),
    ('verdict', r'^(PASS|FAIL)', r'PASS|FAIL \d+'),
    ('line', r'^' + TIME, TIME + r'(PASS|FAIL|NOTE)  \S.*'),
    ('simulator', r'^- ', r'- .*'),
]
LOG_FORMATS = {kind: full for kind, _, full in LOG_LINES}


def read_log(path):
    log = {'matched': [{} for _ in range(4)], 'counters': {}, 'sent': {}, 'failures': [], 'unparsed': [],
           'verdict': None, 'busy': None, 'aborted': None, 'spacing': None, 'checks': None, 'status': None,
           'setting': None, 'offsets': []}
    if not path.is_file():
        log['unparsed'].append(f'{path} not found')
        return log
    for number, line in enumerate(path.read_text(errors='replace').splitlines(), 1):
        if not line.strip():
            continue
        kind = next((kind for kind, start, _ in LOG_LINES if re.search(start, line)), None)
        match = kind and re.fullmatch(LOG_FORMATS[kind], line)
        if not match:
            log['unparsed'].append(f'log line {number} not understood: {line.strip()[:160]}')
            continue
        if kind == 'matched':
            link, frame, slot, symbol, words = (int(value) for value in match.groups()[:5])
            log['matched'][link][symbol_key(frame, slot, symbol)] = (float(match.group(6)), words)
        elif kind == 'offset':
            log['offsets'].append((match.group(1), int(match.group(2)), int(match.group(3)), float(match.group(4))))
        elif kind == 'counter' and match.group(3) == '00' and re.fullmatch(r'[0-9a-f]{8}', match.group(2)):
            log['counters'][match.group(1)] = int(match.group(2), 16)
        elif kind == 'status' and match.group(2) == '00' and re.fullmatch(r'[0-9a-f]{8}', match.group(1)):
            log['status'] = int(match.group(1), 16)
        elif kind == 'sent':
            log['sent'][int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif kind == 'busy':
            log['busy'] = [float(value) for value in match.groups()]
        elif kind == 'aborted':
            log['aborted'] = int(match.group(1))
        elif kind == 'spacing':
            log['spacing'] = {int(value): int(count) for value, count in
                              (pair.split(':') for pair in match.group(2).split())}
            if sum(log['spacing'].values()) != int(match.group(1)):
                log['unparsed'].append(f'log line {number} counts {match.group(1)} spacings and lists '
                                       f'{sum(log["spacing"].values())}')
        elif kind == 'checks':
            log['checks'] = (int(match.group(1)), int(match.group(2)))
        elif kind == 'setting':
            log['setting'] = int(match.group(1))
        elif kind == 'verdict':
            log['verdict'] = line.strip()
        if re.match(TIME + 'FAIL  ', line):
            log['failures'].append(line.strip())
    return log


def window_arguments(case):
    keys = data_symbols(read_ports(case))
    if not contiguous(keys):
        sys.exit('the data symbols of the case are not contiguous')
    markers = read_links(case)[0]
    last = keys[-1] + 1
    if keys[0] not in markers or last not in markers:
        sys.exit('the case does not compare the frames around its data symbols')
    return f'+clocks_from_ns={markers[keys[0]][0]:.1f} +clocks_to_ns={markers[last][0]:.1f}'


# REPORT
class Table:
    def __init__(self):
        self.rows = []
        self.failed = 0

    def row(self, quantity, measured, specified, ok=None):
        result = '' if ok is None else ('PASS' if ok else 'FAIL')
        if ok is False:
            self.failed += 1
        self.rows.append((quantity, measured, specified, result))

    def text(self):
        lines = ['| Quantity | Measured | Specification | Result |', '|---|---|---|---|']
        lines += [f'| {" | ".join(row)} |' for row in self.rows]
        return '\n'.join(lines)


def gbps(bits_per_second):
    return f'{bits_per_second / 1e9:.3f} Gb/s'


def case_carrier(case):
    for line in content_lines(case / 'config.txt'):
        fields = line.split()
        if fields[0] == 'nprb' and len(fields) == 2 and fields[1].isdigit():
            return int(fields[1])
    return None


# The CARRIER_PRBS write of the configuration, which must come before the 1PPS
def carrier_write(case):
    value = None
    for line in content_lines(case / 'events.txt'):
        fields = line.split()
        if fields[1] == 'pps':
            return value
        if fields[1] == 'spi_write' and fields[2] == '000a' and value is None:
            value = int(fields[3], 16)
    return None


def report(args):
    case = Path(args.case)
    carrier = case_carrier(case)
    spec = carrier_figures(Path(args.package), Path(args.arrival), carrier)
    frames = read_ports(case)
    keys = data_symbols(frames)
    links = read_links(case)
    events = read_events(case)
    names = read_counter_names(case)
    log = read_log(Path(args.log))
    counter = {names[address]: value for address, value in log['counters'].items() if address in names}
    table = Table()
    problems = list(log['unparsed'])

    # CARRIER
    # Below NPRB the case sets its carrier during configuration, and the image starts at NPRB.
    written = carrier_write(case)
    if carrier == spec.nprb:
        table.row('Carrier of the case and of the image', f'{carrier} PRBs in the case, NPRB {spec.nprb} and NGROUP '
                  f'{spec.ngroup} in the package', 'the same', written in (None, carrier))
    else:
        table.row('Carrier of the case and of the image', f'{"no" if carrier is None else carrier} PRBs in the case, '
                  f'{"none" if written is None else written} written to CARRIER_PRBS before the 1PPS, NPRB '
                  f'{spec.nprb} in the package', f'1 to {spec.nprb}, written before the 1PPS',
                  carrier is not None and 1 <= carrier < spec.nprb and written == carrier)

    # MISSING REPORTS
    for part, what in (('busy', 'the array busy time'), ('aborted', 'the busy time of aborted attempts'),
                       ('spacing', 'the array group spacing'), ('checks', 'the count of checks'),
                       ('verdict', 'the verdict'), ('status', 'the STATUS read with status 00')):
        if log[part] is None:
            problems.append(f'the log does not give {what}')
    unread = sorted(name for address, name in names.items() if address not in log['counters'])
    if unread:
        problems.append(f'counters not read with status 00: {", ".join(unread)}')
    for port in range(4):
        if port not in log['sent']:
            problems.append(f'the log gives no frame count of port {port}')

    # STEADY STATE
    # The data symbols must be contiguous and their markers, and the one after, received.
    symbols = len(keys)
    if not contiguous(keys):
        problems.append('the data symbols of the case are not contiguous')
    first, end = (keys[0], keys[0] + symbols) if keys else (0, 0)
    matched = log['matched']
    ticks = sum(spec.ticks_sym_long if key % spec.nsym_slot == 0 else spec.ticks_sym for key in range(first, end))
    nominal = ticks / TICK_RATE * 1e9
    if first in matched[0] and end in matched[0]:
        span = matched[0][end][0] - matched[0][first][0]
    else:
        span = nominal
        problems.append('the markers of the data symbols were not received on link 0')
    floor = 1 - REFERENCE_TOLERANCE

    # SYMBOL RATE
    # The first symbol of a slot is longer, so the spacing is set against the symbols' own lengths.
    symbol_rate = spec.symbol_rate * nominal / span if span > 0 else 0.0
    table.row('Symbol rate, markers of link 0', f'{symbol_rate:,.1f} /s', f'{spec.symbol_rate:,} /s ± 100 ppm',
              abs(symbol_rate / spec.symbol_rate - 1) <= REFERENCE_TOLERANCE)

    # INPUT
    # The window is one symbol period per data symbol, from the start of the first data frame. Bits in
    # the window are scaled by the measured symbol rate, which holds for windows of part of a slot too.
    data_frames = [frame for frame in frames if frame_kind(frame[2]) == 'data']
    window_start = data_frames[0][1] if data_frames else 0.0
    window_end = window_start + span
    seconds = max(symbols, 1) / max(symbol_rate, 1.0)
    wire_bits = [0] * 4
    data_bits = 0
    weight_bits = 0
    outside = 0
    for port, start, wire in frames:
        kind = frame_kind(wire)
        if not window_start <= start < window_end:
            outside += kind == 'data'
            continue
        wire_bits[port] += (len(wire) + GAP_BYTES) * 8
        if kind == 'data':
            data_bits += wire[PAYLOAD_OFFSET + 6] * spec.sec_prb_bytes * 8
        elif kind == 'weight':
            weight_bits += spec.weight_bits
    payload_rate = (data_bits + weight_bits) / seconds
    wire_rate = sum(wire_bits) / seconds
    need = spec.data_bits * spec.symbol_rate + spec.weight_rate
    table.row('Input payload, four ports', f'{gbps(payload_rate)} ({gbps(data_bits / seconds)} data, '
              f'{gbps(weight_bits / seconds)} weights)', f'{gbps(need)}', payload_rate >= need * floor)
    table.row('Input with framing and gaps', f'{gbps(wire_rate)}, {100 * wire_rate / (4 * PORT_RATE):.1f}% '
              f'of four ports', f'{gbps(spec.input_wire_rate)}, {100 * spec.input_wire_rate / (4 * PORT_RATE):.1f}% '
              f'with {spec.sections} section{"s" * (spec.sections > 1)} per layer and symbol',
              wire_rate >= spec.input_wire_rate * floor)
    for port in range(4):
        table.row(f'Port {port}', f'{gbps(wire_bits[port] / seconds)}, '
                  f'{100 * wire_bits[port] / seconds / PORT_RATE:.1f}%', '')
    table.row('Data frames outside the window', f'{outside}', '0', outside == 0)

    # SECTIONS
    # Counters run from the buffer domain's COUNTER_CLEAR to the SNAPSHOT write.
    clear = events.get('1004', 0.0)
    snapshot = events.get('0005', 1e18)
    counted = [frame for frame in frames if clear < frame[1] < snapshot]
    sent = {kind: sum(frame_kind(frame[2]) == kind for frame in counted) for kind in ('data', 'weight')}
    sent_ports = all(log['sent'].get(port, (-1, -1)) == (sum(frame[0] == port for frame in frames), 0)
                     for port in range(4))
    table.row('Frames sent by the testbench', ', '.join(f'{log["sent"].get(port, ("none",))[0]}'
              for port in range(4)), 'every frame of the case, none dropped', sent_ports)
    frames_ok = sum(counter.get(f'PORT{port}_FRAMES_OK', -1) for port in range(4))
    table.row('Frames received with good FCS', f'{frames_ok} of {len(counted)}', 'all', frames_ok == len(counted))
    accepted = counter.get('DATA_SECTIONS', -1)
    table.row('Data sections accepted', f'{accepted} of {sent["data"]}, '
              f'{accepted / max(symbols * spec.nlayer, 1):.2f} per layer and symbol',
              f'all, at least {spec.sections} per layer and symbol',
              accepted == sent['data'] and accepted >= spec.sections * spec.nlayer * symbols)
    weights = counter.get('WEIGHT_SECTIONS', -1)
    table.row('Weight sections accepted', f'{weights} of {sent["weight"]}', 'all', weights == sent['weight'])
    dropped = ['PRB_LATE', 'PRB_EARLY', 'PRB_DUPLICATE', 'PRB_ABORTED', 'WEIGHT_LATE', 'WEIGHT_EARLY',
               'WEIGHT_DUPLICATE'] + [f'PORT{port}_{name}' for port in range(4)
                                      for name in ('FCS_ERRORS', 'FIFO_OVERFLOW', 'MALFORMED', 'SECTION_ABORTS')]
    dropped += sorted(name for name in names.values() if name and name.endswith('_OVERSIZE_FRAMES'))
    losses = sum(counter.get(name, 1) for name in dropped)
    table.row('PRBs and sections dropped, FIFO overflows', f'{losses}', '0', losses == 0)

    # PRECODE
    jobs = counter.get('JOBS_DONE', -1)
    issued = counter.get('GROUPS_ISSUED', -1)
    per_symbol = jobs / max(symbols, 1)
    table.row('Groups precoded (JOBS_DONE)', f'{jobs} in {symbols} symbols, {per_symbol:.2f} per symbol, '
              f'{per_symbol / spec.groups * spec.cmac_rate / spec.symbol_rate * symbol_rate / 1e9:.3f} '
              'G complex MAC/s', f'{spec.groups} per symbol, {spec.cmac_rate / 1e9:.3f} G/s',
              jobs == spec.groups * symbols and issued == jobs and symbol_rate >= spec.symbol_rate * floor)
    muted = 0
    for link in range(4):
        for key in keys:
            words = links[link].get(key, (0, []))[1]
            group_words = [spec.link_hdr_words + spec.link_group_words * group for group in range(spec.groups)]
            muted += sum(words[word] >> 15 for word in group_words if word < len(words))
    unmatched = sum(key not in matched[link] for link in range(4) for key in keys)
    table.row('Groups muted in the data symbols, four links',
              f'{muted}' + (f', {unmatched} frame{"s" * (unmatched > 1)} not matched' if unmatched else ''), '0',
              muted == 0 and unmatched == 0)
    framer = sum(counter.get(f'LINK{link}_{name}', 1) for link in range(4) for name in ('MUTED_FRAMER', 'STALE'))
    table.row('Groups muted or stale at the framers', f'{framer}', '0', framer == 0)
    table.row('Groups muted by the scheduler (GROUPS_MUTED)', f'{counter.get("GROUPS_MUTED", "none")}, '
              'counted from the clear, start-up symbols included', '')

    # ARRAY
    # Attempts aborted at their commit while the framers had no room are idle time, not a group's cost.
    if log['busy'] and log['aborted'] is not None:
        busy_total, aborts, clocks, clocks_from, clocks_to = log['busy']
        busy = busy_total / max(symbols, 1)
        restarts = log['aborted'] / max(symbols, 1)
        groups = (busy_total - log['aborted']) / max(symbols, 1)
        available = clocks / max(symbols, 1)
        word_rate = clocks / ((clocks_to - clocks_from) * 1e-9)
        table.row('Array busy per data symbol', f'{busy:,.1f} word clocks, of which {restarts:,.1f} in '
                  f'{aborts / max(symbols, 1):.1f} attempts aborted at their commit', '', None)
        table.row('Array busy on groups per data symbol', f'{groups:,.1f} word clocks, '
                  f'{groups / max(per_symbol, 1):.1f} per group', f'{spec.array_needed:,} needed, '
                  f'{spec.group_clocks} per group', groups >= spec.array_needed)
        table.row('Word clocks per symbol period', f'{available:,.1f}, {available / max(groups, 1):.2f}× the '
                  'array\'s busy time on groups', f'{spec.shortest_symbol:,} in the shortest symbol, '
                  f'{ARRAY_SPARE:.2f}× needed', available >= spec.shortest_symbol and available >= ARRAY_SPARE * groups)
    else:
        available = 0.0
        word_rate = 0.0
        table.row('Array busy per data symbol', 'not reported', f'{spec.array_needed:,} needed', False)

    # GROUP SPACING
    # Only groups taken back to back count (the monitor's rule), so waits for sections or room do not.
    spacing = log['spacing'] or {}
    starts = sum(spacing.values())
    setting = '' if log['setting'] is None else f', array set to {log["setting"]} by plusarg'
    measured = (f'{starts} back-to-back starts, {min(spacing)} to {max(spacing)} word clocks apart ('
                + ', '.join(f'{count} at {value}' for value, count in sorted(spacing.items())) + '), '
                f'{spec.shortest_symbol / (spec.groups * max(spacing)):.2f}× the steady rate in the shortest '
                'symbol' + setting if starts else 'no back-to-back start' + setting)
    largest = '' if spec.carrier == spec.nprb else f', the bar of {spec.nprb} PRBs'
    table.row('Array group spacing', measured, f'at most {spec.spacing_bar} word clocks{largest} (a third more than '
              f'the steady rate allows {spec.steady_bound}, the late burst {spec.burst_bound})',
              starts > 0 and max(spacing) <= spec.spacing_bar)

    # LINKS
    link_words = {words for link in range(4) for _, words in matched[link].values()}
    words = max(link_words) if link_words else 0
    table.row('Link words per symbol frame', f'{words:,} of {available:,.1f} word clocks, '
              f'{100 * words / max(available, 1):.1f}%', f'{spec.link_frame_words:,} of {spec.shortest_symbol:,}',
              link_words == {spec.link_frame_words} and words < spec.shortest_symbol)
    link_rate = spec.link_payload_words * 16 * symbol_rate
    table.row('Link payload, each link', f'{gbps(link_rate)} of {gbps(16 * word_rate)}',
              f'{gbps(spec.link_rate)} of {gbps(LINK_CAPACITY)}',
              link_rate >= spec.link_rate * floor and 16 * word_rate >= LINK_CAPACITY * floor)
    compared = [len(matched[link]) for link in range(4)]
    expected = [len(links[link]) for link in range(4)]
    table.row('Frames matching the model word for word', ', '.join(f'{got} of {want}' for got, want in
              zip(compared, expected)), 'every expected frame on every link', compared == expected and all(expected))

    # MARKERS AGAINST AIR TIME
    offsets = log['offsets']
    for side, sides, limits in (('links 0 and 1', (0, 1), '±4.07 ns'), ('links 2 and 3', (2, 3), '−12.21 to +16.28 ns')):
        errors = [error for _, link, _, error in offsets if link in sides]
        failed = sum(1 for verdict, link, _, _ in offsets if link in sides and verdict == 'FAIL')
        measured = (f'{len(errors)} markers, {min(errors):+.2f} to {max(errors):+.2f} ns, offset '
                    f'{", ".join(str(o) for o in sorted({o for _, link, o, _ in offsets if link in sides}))}'
                    if errors else 'none checked')
        table.row(f'Marker against air time less OUTPUT_OFFSET, {side}', measured, limits,
                  bool(errors) and failed == 0)

    # REFERENCE
    status = log['status']
    table.row('Reference present, STATUS bit 1 at the end of the run',
              'not read' if status is None else f'{(status >> 1) & 1} (STATUS {status:08x})', '1',
              status is not None and (status >> 1) & 1 == 1)

    # VERDICT
    checks = log['checks'] or (0, 0)
    table.row('Testbench', f'{log["verdict"] or "no verdict"}, {checks[1]} of {checks[0]} checks failed', 'PASS',
              log['verdict'] == 'PASS' and log['checks'] is not None and checks[1] == 0)
    table.failed += len(problems)

    verdict = 'PASS' if table.failed == 0 else f'FAIL {table.failed}'
    text = [f'Full-length run of {case.name} at {spec.carrier} PRBs: {symbols} data symbols, {args.simulator}, '
            f'build {args.build_seconds} s, run {args.run_seconds} s.', '',
            'Rates pass at the specification\'s figure less 100 ppm, the tolerance of the radio reference '
            'that sets the symbol rate. Input counts the frames that start in one symbol period per data '
            'symbol from the first data frame, each with its 12-byte gap. The array busy time and group '
            'spacing come from the monitor on the precode array, the rest from the SPI counters and the '
            'link receivers.', '', table.text(), '']
    text += problems + log['failures'][:20]
    text.append(verdict)
    Path(args.out).write_text('\n'.join(text) + '\n')
    return table.failed == 0


PACKAGE = Path(__file__).resolve().parent.parent / 'rtl' / 'pkg' / 'dl_pkg.sv'
ARRIVAL = Path(__file__).resolve().parent.parent / 'model' / 'src' / 'arrival.h'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--case', required=True)
    parser.add_argument('--package', default=str(PACKAGE))
    parser.add_argument('--arrival', default=str(ARRIVAL))
    parser.add_argument('--window', action='store_true')
    parser.add_argument('--log')
    parser.add_argument('--out')
    parser.add_argument('--simulator', default='')
    parser.add_argument('--build-seconds', type=int, default=0)
    parser.add_argument('--run-seconds', type=int, default=0)
    args = parser.parse_args()
    if args.window:
        print(window_arguments(Path(args.case)))
        return 0
    if not args.log or not args.out:
        parser.error('--log and --out are needed for the report')

    # A case or log that cannot be read still leaves a failing report.
    try:
        return 0 if report(args) else 1
    except (OSError, ValueError, IndexError, KeyError) as error:
        Path(args.out).write_text(f'The report of {args.case} could not be made: {error}\nFAIL 1\n')
        return 1


if __name__ == '__main__':
    sys.exit(main())
