#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# SPECIFICATION FIGURES
SYMBOL_RATE = 28000
TICK_RATE = 30.72e6
TICKS_FIRST = 1112
TICKS_OTHER = 1096
REFERENCE_TOLERANCE = 100e-6
LAYERS = 8
PRBS = 51
GROUPS = 13
DATA_BITS = LAYERS * PRBS * 224
WEIGHT_BITS = 4096
WEIGHT_RATE = GROUPS * 2000 * WEIGHT_BITS
INPUT_WIRE_RATE = 2.757e9
PORT_RATE = 1e9
CMAC_RATE = PRBS * 12 * LAYERS * 16 * SYMBOL_RATE
ARRAY_NEEDED = 2448
ARRAY_AVAILABLE = 4384
ARRAY_SPARE = 4 / 3
LINK_WORDS = 2931
LINK_PAYLOAD_WORDS = 2856
LINK_RATE = 4 * PRBS * 224 * SYMBOL_RATE
LINK_CAPACITY = 4 * 491.52e6
GAP_BYTES = 12
PAYLOAD_OFFSET = 22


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
        for head, words in zip(lines[0::2], lines[1::2]):
            fields = head.split()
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
def read_log(path):
    log = {'matched': [{} for _ in range(4)], 'counters': {}, 'sent': {}, 'failures': [],
           'verdict': None, 'busy': None, 'checks': None, 'status': None,
           'offsets': []}
    if not path.is_file():
        return log
    for line in path.read_text(errors='replace').splitlines():
        match = re.search(r'PASS  link (\d) frame (\d+) slot (\d+) symbol (\d+) matches (\d+) words, '
                          r'marker ([\d.]+) ns', line)
        if match:
            link, frame, slot, symbol, words = (int(value) for value in match.groups()[:5])
            log['matched'][link][symbol_key(frame, slot, symbol)] = (float(match.group(6)), words)
        match = re.search(r'counter ([0-9a-f]{4}) reads ([0-9a-f]{8}) status 00', line)
        if match:
            log['counters'][match.group(1)] = int(match.group(2), 16)
        match = re.search(r'NOTE  port (\d) sent (\d+) frames, dropped (\d+)', line)
        if match:
            log['sent'][int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        match = re.search(r'NOTE  array busy (\d+) word clocks in the run, (\d+) groups aborted at their '
                          r'commit, (\d+) word clocks from ([\d.]+) to ([\d.]+) ns', line)
        if match:
            log['busy'] = [float(value) for value in match.groups()]
        match = re.search(r'  (PASS|FAIL)  link (\d) .* marker at [\d.]+ ns, offset (\d+), ([-\d.]+) ns from due time', line)
        if match:
            log['offsets'].append((match.group(1), int(match.group(2)), int(match.group(3)), float(match.group(4))))
        match = re.search(r'spi read 0002 reads ([0-9a-f]{8}) status 00', line)
        if match:
            log['status'] = int(match.group(1), 16)
        match = re.search(r'NOTE  (\d+) checks, (\d+) failed', line)
        if match:
            log['checks'] = (int(match.group(1)), int(match.group(2)))
        if re.search(r' ns  FAIL  ', line):
            log['failures'].append(line.strip())
        if re.fullmatch(r'PASS|FAIL \d+', line.strip()):
            log['verdict'] = line.strip()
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


def report(args):
    case = Path(args.case)
    frames = read_ports(case)
    keys = data_symbols(frames)
    links = read_links(case)
    events = read_events(case)
    names = read_counter_names(case)
    log = read_log(Path(args.log))
    counter = {names[address]: value for address, value in log['counters'].items() if address in names}
    table = Table()
    problems = []

    # STEADY STATE
    # The data symbols must be contiguous and their markers, and the one after, received.
    symbols = len(keys)
    if not contiguous(keys):
        problems.append('the data symbols of the case are not contiguous')
    first, end = (keys[0], keys[0] + symbols) if keys else (0, 0)
    matched = log['matched']
    ticks = sum(TICKS_FIRST if key % 14 == 0 else TICKS_OTHER for key in range(first, end))
    nominal = ticks / TICK_RATE * 1e9
    if first in matched[0] and end in matched[0]:
        span = matched[0][end][0] - matched[0][first][0]
    else:
        span = nominal
        problems.append('the markers of the data symbols were not received on link 0')
    floor = 1 - REFERENCE_TOLERANCE

    # SYMBOL RATE
    # The first symbol of a slot is longer, so the spacing is set against the symbols' own lengths.
    symbol_rate = SYMBOL_RATE * nominal / span if span > 0 else 0.0
    table.row('Symbol rate, markers of link 0', f'{symbol_rate:,.1f} /s', f'{SYMBOL_RATE:,} /s ± 100 ppm',
              abs(symbol_rate / SYMBOL_RATE - 1) <= REFERENCE_TOLERANCE)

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
            data_bits += wire[PAYLOAD_OFFSET + 6] * 224
        elif kind == 'weight':
            weight_bits += WEIGHT_BITS
    payload_rate = (data_bits + weight_bits) / seconds
    wire_rate = sum(wire_bits) / seconds
    need = DATA_BITS * SYMBOL_RATE + WEIGHT_RATE
    table.row('Input payload, four ports', f'{gbps(payload_rate)} ({gbps(data_bits / seconds)} data, '
              f'{gbps(weight_bits / seconds)} weights)', f'{gbps(need)}', payload_rate >= need * floor)
    table.row('Input with framing and gaps', f'{gbps(wire_rate)}, {100 * wire_rate / (4 * PORT_RATE):.1f}% '
              f'of four ports', f'{gbps(INPUT_WIRE_RATE)}, about 69%', wire_rate >= INPUT_WIRE_RATE * floor)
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
    table.row('Data sections accepted', f'{accepted} of {sent["data"]}, {accepted / max(symbols, 1):.1f} '
              'per symbol', 'all', accepted == sent['data'])
    weights = counter.get('WEIGHT_SECTIONS', -1)
    table.row('Weight sections accepted', f'{weights} of {sent["weight"]}', 'all', weights == sent['weight'])
    dropped = ['PRB_LATE', 'PRB_EARLY', 'PRB_DUPLICATE', 'PRB_ABORTED', 'WEIGHT_LATE', 'WEIGHT_EARLY',
               'WEIGHT_DUPLICATE'] + [f'PORT{port}_{name}' for port in range(4)
                                      for name in ('FCS_ERRORS', 'FIFO_OVERFLOW', 'MALFORMED', 'SECTION_ABORTS')]
    losses = sum(counter.get(name, 1) for name in dropped)
    table.row('PRBs and sections dropped, FIFO overflows', f'{losses}', '0', losses == 0)

    # PRECODE
    jobs = counter.get('JOBS_DONE', -1)
    issued = counter.get('GROUPS_ISSUED', -1)
    per_symbol = jobs / max(symbols, 1)
    table.row('Groups precoded (JOBS_DONE)', f'{jobs} in {symbols} symbols, {per_symbol:.2f} per symbol, '
              f'{per_symbol / GROUPS * CMAC_RATE / SYMBOL_RATE * symbol_rate / 1e9:.3f} G complex MAC/s',
              f'{GROUPS} per symbol, {CMAC_RATE / 1e9:.3f} G/s',
              jobs == GROUPS * symbols and issued == jobs and symbol_rate >= SYMBOL_RATE * floor)
    muted = 0
    for link in range(4):
        for key in keys:
            words = links[link].get(key, (0, []))[1]
            muted += sum(words[4 + 225 * group] >> 15 for group in range(GROUPS) if 4 + 225 * group < len(words))
    unmatched = sum(key not in matched[link] for link in range(4) for key in keys)
    table.row('Groups muted in the data symbols, four links',
              f'{muted}' + (f', {unmatched} frame{"s" * (unmatched > 1)} not matched' if unmatched else ''), '0',
              muted == 0 and unmatched == 0)
    framer = sum(counter.get(f'LINK{link}_{name}', 1) for link in range(4) for name in ('MUTED_FRAMER', 'STALE'))
    table.row('Groups muted or stale at the framers', f'{framer}', '0', framer == 0)
    table.row('Groups muted by the scheduler (GROUPS_MUTED)', f'{counter.get("GROUPS_MUTED", "none")}, '
              'counted from the clear, start-up symbols included', '')

    # ARRAY
    # Busy time includes attempts aborted at their commit while the framers had no room.
    if log['busy']:
        busy_total, aborts, clocks, clocks_from, clocks_to = log['busy']
        busy = busy_total / max(symbols, 1)
        available = clocks / max(symbols, 1)
        word_rate = clocks / ((clocks_to - clocks_from) * 1e-9)
        table.row('Array busy per data symbol', f'{busy:,.1f} word clocks, {aborts / max(symbols, 1):.1f} groups '
                  'per symbol aborted at their commit', f'{ARRAY_NEEDED:,} needed', busy >= ARRAY_NEEDED)
        table.row('Word clocks per symbol period', f'{available:,.1f}, {available / max(busy, 1):.2f}× the '
                  'array\'s busy time', f'{ARRAY_AVAILABLE:,} in the shortest symbol, {ARRAY_SPARE:.2f}× needed',
                  available >= ARRAY_AVAILABLE and available >= ARRAY_SPARE * busy)
    else:
        available = 0.0
        word_rate = 0.0
        table.row('Array busy per data symbol', 'not reported', f'{ARRAY_NEEDED:,} needed', False)

    # LINKS
    link_words = {words for link in range(4) for _, words in matched[link].values()}
    words = max(link_words) if link_words else 0
    table.row('Link words per symbol frame', f'{words:,} of {available:,.1f} word clocks, '
              f'{100 * words / max(available, 1):.1f}%', f'{LINK_WORDS:,} of {ARRAY_AVAILABLE:,}',
              link_words == {LINK_WORDS} and words < ARRAY_AVAILABLE)
    link_rate = LINK_PAYLOAD_WORDS * 16 * symbol_rate
    table.row('Link payload, each link', f'{gbps(link_rate)} of {gbps(16 * word_rate)}',
              f'{gbps(LINK_RATE)} of {gbps(LINK_CAPACITY)}',
              link_rate >= LINK_RATE * floor and 16 * word_rate >= LINK_CAPACITY * floor)
    compared = [len(matched[link]) for link in range(4)]
    expected = [len(links[link]) for link in range(4)]
    table.row('Frames matching the model word for word', ', '.join(f'{got} of {want}' for got, want in
              zip(compared, expected)), 'every expected frame on every link', compared == expected)

    # MARKERS AGAINST AIR TIME
    offsets = log['offsets']
    for side, links, limits in (('links 0 and 1', (0, 1), '±4.07 ns'), ('links 2 and 3', (2, 3), '−12.21 to +16.28 ns')):
        errors = [error for _, link, _, error in offsets if link in links]
        failed = sum(1 for verdict, link, _, _ in offsets if link in links and verdict == 'FAIL')
        measured = (f'{len(errors)} markers, {min(errors):+.2f} to {max(errors):+.2f} ns, offset '
                    f'{", ".join(str(o) for o in sorted({o for _, link, o, _ in offsets if link in links}))}'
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
              log['verdict'] == 'PASS')
    if problems:
        table.failed += len(problems)

    verdict = 'PASS' if table.failed == 0 else f'FAIL {table.failed}'
    text = [f'Full-length run of {case.name}: {symbols} data symbols, {args.simulator}, '
            f'build {args.build_seconds} s, run {args.run_seconds} s.', '',
            'Rates pass at the specification\'s figure less 100 ppm, the tolerance of the radio reference '
            'that sets the symbol rate. Input counts the frames that start in one symbol period per data '
            'symbol from the first data frame, each with its 12-byte gap. The array busy time comes from '
            'the monitor on the precode array, the rest from the SPI counters and the link receivers.', '',
            table.text(), '']
    text += problems + log['failures'][:20]
    text.append(verdict)
    Path(args.out).write_text('\n'.join(text) + '\n')
    return table.failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--case', required=True)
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
    return 0 if report(args) else 1


if __name__ == '__main__':
    sys.exit(main())
