#!/usr/bin/env python3
"""Figures of one full-length run, from its event directory, its logs, the checker's verdict and the
observers of tb/long_monitor.sv.

usage: scripts/long_report.py --form FORM --seconds N --run-status N --check-status N SCENARIO RUN_DIR

The run passes only when the simulation ended cleanly, the checker passed every group and every figure
below could be read. The figures are printed either way."""
import argparse
import os
import re
import sys

CORE_NS = 20.0
CAP_BITS = 4e9
# cap level in half bytes, one a nanosecond, up to a ceiling of 3 bytes (the checker's replay)
CAP_CEILING = 6
TX_NS = 8


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f'no {path}')
    with open(path) as handle:
        return handle.read()


def match(pattern, text, what):
    found = re.search(pattern, text, re.M)
    if not found:
        raise Missing(f'no {what}')
    return found


def feed_figures(run):
    sizes = []
    for line in read(os.path.join(run, 'ev', 'port0.ev')).splitlines():
        fields = line.split()
        if fields and fields[0] in ('P', 'G'):
            sizes.append(int(fields[2]))
    frames = [line.split() for line in read(os.path.join(run, 'out', 'rx.log')).splitlines()
              if line.startswith('Q 0 ')]
    if not sizes or len(frames) != len(sizes):
        raise Missing(f'feed frames: {len(sizes)} in port0.ev, {len(frames)} on port 0 in rx.log')
    start, end = int(frames[0][2]), int(frames[-1][3])
    wire = sum(size + 20 for size in sizes)
    return len(sizes), wire * 8e9 / (end - start), start, end


def session_configs(run):
    configs, fields = {}, {}
    for line in read(os.path.join(run, 'ev', 'host.ev')).splitlines():
        words = line.split()
        if len(words) != 4 or words[0] != 'W':
            continue
        address, value = int(words[2], 16), int(words[3], 16)
        if address in (0x100, 0x104, 0x108, 0x10C):
            fields[address] = value
        elif address == 0x110 and len(fields) == 4:
            configs[fields[0x100] & 0x3FF] = {
                'time': int(words[1]), 'size': fields[0x104] & 0x7FF,
                'rate': (fields[0x108] & 0xFFFF) / 256e3, 'depth': fields[0x10C] & 0xFFFFF}
    return configs


def tx_frames(run):
    frames = []
    for line in read(os.path.join(run, 'out', 'tx.log')).splitlines():
        words = line.split()
        if words[:1] != ['F'] or len(words) < 5 + 48:
            continue
        data = words[5:]
        frames.append({'port': int(words[1]), 'start': int(words[2]), 'end': int(words[3]),
                       'wire': int(words[4]) + 20, 'first': int(data[45], 16) & 1,
                       'session': int(data[46] + data[47], 16)})
    if not frames:
        raise Missing('no frames in tx.log')
    frames.sort(key=lambda frame: frame['start'])
    return frames


def uncovered(low, high, windows):
    # length of [low, high) outside the union of the sorted windows
    length, reach = 0, low
    for start, stop in windows:
        if stop <= reach:
            continue
        if start >= high:
            break
        if start > reach:
            length += start - reach
        reach = max(reach, stop)
        if reach >= high:
            break
    return length + max(0, high - reach)


def cap_negative(frames):
    windows, level, last = [], CAP_CEILING, 0
    for frame in frames:
        level = min(CAP_CEILING, level + (frame['start'] - last)) - 2 * frame['wire']
        last = frame['start']
        windows.append((frame['start'], frame['start'] - level))
    return windows


def request_ends(run):
    ends = {}
    for line in read(os.path.join(run, 'out', 'rx.log')).splitlines():
        words = line.split()
        if words[:1] == ['Q'] and words[1] != '0':
            ends.setdefault(int(words[1]), []).append(int(words[3]))
    return ends


def ceiling_time(run, low, high):
    """Time of the window in which the replayed cap level stands at its ceiling, where its refill is lost,
    sampled every TX cycle and split by what the client ports were doing. A port is on the wire from its start
    to 96 ns after its end. A hold stands from 160 ns before a request's last byte until the next first frame
    starts on its port, or for 10 us."""
    import bisect
    frames = tx_frames(run)
    ports = sorted({frame['port'] for frame in frames})
    busy = {port: [(frame['start'], frame['end'] + 96) for frame in frames if frame['port'] == port]
            for port in ports}
    firsts = {port: [frame['start'] for frame in frames if frame['port'] == port and frame['first']]
              for port in ports}
    holds = {}
    for port, ends in request_ends(run).items():
        for end in ends:
            index = bisect.bisect_left(firsts.get(port, []), end)
            stop = end + 10000
            if index < len(firsts.get(port, [])):
                stop = min(stop, firsts[port][index])
            holds.setdefault(port, []).append((end - 160, stop))
    for windows in holds.values():
        windows.sort()
    hold_starts = {port: [window[0] for window in windows] for port, windows in holds.items()}
    busy_starts = {port: [window[0] for window in windows] for port, windows in busy.items()}

    # windows of one port, sorted by start and never longer than reach
    def inside(windows, starts, time, reach):
        index = bisect.bisect_right(starts, time)
        return any(window[1] > time for window in windows[bisect.bisect_right(starts, time - reach):index])

    # intervals at the ceiling between one start and the next
    spans, level, last = [], CAP_CEILING, 0
    for frame in frames:
        full = last + (CAP_CEILING - level)
        if frame['start'] > full:
            spans.append((max(full, low), min(frame['start'], high)))
        level = min(CAP_CEILING, level + (frame['start'] - last)) - 2 * frame['wire']
        last = frame['start']
    # slots of idle ports from the session monitor, in the core's view of the TX events
    slots = {port: [] for port in ports}
    for found in re.finditer(r'^idle (\d+) (\d+) (\d+) ([rbfn])$', read(os.path.join(run, 'out', 'monitor.log')),
                             re.M):
        slots.setdefault(int(found.group(1)), []).append((int(found.group(2)), int(found.group(3)), found.group(4)))
    slot_starts = {port: [segment[0] for segment in segments] for port, segments in slots.items()}

    def slot_state(port, time):
        index = bisect.bisect_right(slot_starts.get(port, []), time) - 1
        if index >= 0 and slots[port][index][1] > time:
            return slots[port][index][2]
        return 'n'

    counts = {'all on the wire': 0, 'every idle port held': 0, 'a port idle and not held': 0}
    kinds = {'r': 0, 'b': 0, 'f': 0, 'n': 0}
    idle_unheld = {port: 0 for port in ports}
    total = 0
    for start, stop in spans:
        time = start
        while time < stop:
            idle = [port for port in ports if not inside(busy[port], busy_starts[port], time, 12400)]
            unheld = [port for port in idle
                      if not inside(holds.get(port, []), hold_starts.get(port, []), time, 10160)]
            if not idle:
                counts['all on the wire'] += TX_NS
            elif not unheld:
                counts['every idle port held'] += TX_NS
            else:
                counts['a port idle and not held'] += TX_NS
                states = {slot_state(port, time) for port in unheld}
                kinds[next(kind for kind in 'rbfn' if kind in states or kind == 'n')] += TX_NS
            for port in unheld:
                idle_unheld[port] += TX_NS
            total += TX_NS
            time += TX_NS
    return total, counts, idle_unheld, kinds, any(slots.values())


def own_wait(run):
    """Wait of each continuation frame after its replayed bucket first held it, counted only while its port
    had nothing on the wire and the replayed cap level was not negative. The bucket replay is the checker's
    (continuous refill, ceiling at the depth, full at the commit, charged at the start)."""
    import bisect
    configs = session_configs(run)
    frames = tx_frames(run)
    cap = cap_negative(frames)
    busy = {}
    for frame in frames:
        busy.setdefault(frame['port'], []).append((frame['start'], frame['end'] + 96))
    starts = {port: [window[0] for window in windows] for port, windows in busy.items()}
    cap_starts = [window[0] for window in cap]
    state, results = {}, {}
    for frame in frames:
        session = frame['session']
        config = configs.get(session)
        if config is None:
            continue
        bucket, previous = state.get(session, (config['depth'], config['time']))
        bucket = min(bucket + config['rate'] * (frame['start'] - previous), config['depth'])
        entry = results.setdefault(session, {'frames': 0, 'over': 0, 'worst': 0, 'sum': 0, 'wire': 0,
                                             'first_start': frame['start'], 'last_start': frame['start']})
        if not frame['first'] and session in state:
            held, since = state[session]
            conforming = since + max(0.0, (frame['wire'] - held) / config['rate'])
            low, high = int(conforming), frame['start']
            if high > low:
                port_windows = busy[frame['port']]
                index = max(0, bisect.bisect_left(starts[frame['port']], low) - 1)
                window_list = sorted(port_windows[index:bisect.bisect_left(starts[frame['port']], high)] +
                                     cap[max(0, bisect.bisect_left(cap_starts, low - 400000)):
                                         bisect.bisect_left(cap_starts, high)])
                wait = uncovered(low, high, window_list)
            else:
                wait = 0
            entry['frames'] += 1
            entry['sum'] += wait
            entry['worst'] = max(entry['worst'], wait)
            entry['over'] += wait > 1100
        entry['wire'] += frame['wire']
        entry['last_start'] = frame['start']
        state[session] = (bucket - frame['wire'], frame['start'])
    return configs, results


def counter_value(scenario_text, run, name):
    index = match(r'^counter\s+' + re.escape(name) + r'\s+(\d+)', scenario_text, f'counter {name}')
    address = 0x1000 + 4 * int(index.group(1))
    values = [line.split() for line in read(os.path.join(run, 'out', 'host.log')).splitlines()
              if line.startswith('R ') and int(line.split()[2], 16) == address]
    if not values:
        raise Missing(f'no read of {name} in host.log')
    return int(values[-1][3], 16)


def scenario_text(path):
    text = ''
    folder = os.path.dirname(path)
    for line in read(path).splitlines():
        words = line.split('#')[0].split()
        if words[:1] == ['include']:
            text += scenario_text(os.path.join(folder, words[1]))
        else:
            text += line + '\n'
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--form', required=True)
    parser.add_argument('--seconds', type=int, required=True)
    parser.add_argument('--run-status', type=int, required=True)
    parser.add_argument('--check-status', type=int, required=True)
    parser.add_argument('scenario')
    parser.add_argument('run')
    options = parser.parse_args()
    run = options.run
    name = os.path.splitext(os.path.basename(options.scenario))[0]
    problems = []
    rows = []

    def figure(label, compute):
        try:
            rows.append((label, compute()))
        except (Missing, ValueError, IndexError, ZeroDivisionError) as error:
            problems.append(f'{label}: {error}')
            rows.append((label, 'not available'))

    text = scenario_text(options.scenario)
    check = ''
    try:
        check = read(os.path.join(run, 'check.txt'))
    except Missing as error:
        problems.append(str(error))

    def simulated():
        end = match(r'^tb_top: end at (\d+) ns, (\d+) errors', read(os.path.join(run, 'out', 'sim.log')),
                    'end line in sim.log')
        return f'{int(end.group(1)) / 1e6:.3f} ms simulated in {options.seconds} s ({options.seconds / 3600:.2f} h)'

    figure('run', simulated)

    def feed():
        frames, rate, start, end = feed_figures(run)
        logged = counter_value(text, run, 'logger.records')
        return (f'{frames} frames, {rate / 1e9:.3f} Gb/s of wire bytes from {start / 1e3:.3f} to {end / 1e3:.3f} us, '
                f'logger.records {logged}')

    figure('feed', feed)

    window = None
    try:
        found = match(r'^\w+ throughput: ([\d.]+) Gb/s from ([\d.]+) us to ([\d.]+) us', check, 'throughput line')
        window = (float(found.group(2)) * 1e3, float(found.group(3)) * 1e3)
        rows.append(('egress', f'{found.group(1)} Gb/s from {found.group(2)} to {found.group(3)} us, '
                               f'{float(found.group(1)) * 1e9 / CAP_BITS * 100:.1f}% of the cap'))
    except Missing as error:
        if re.search(r'^throughput ', text, re.M):
            problems.append(f'egress: {error}')
        rows.append(('egress', 'no throughput statement' if not re.search(r'^throughput ', text, re.M)
                     else 'not available'))

    def ceiling():
        if not window:
            return 'no throughput statement'
        low, high = window
        total, counts, idle_unheld, kinds, monitored = ceiling_time(run, low, high)
        span = high - low
        parts = ', '.join(f'{name} {count * 100 / span:.2f}%' for name, count in counts.items())
        ports = ' '.join(f'{port}:{count * 100 / span:.2f}%' for port, count in sorted(idle_unheld.items()))
        names = {'r': 'a continuation ready', 'b': 'a continuation being built', 'f': 'a first frame alone',
                 'n': 'nothing dispatched'}
        slots = ', '.join(f'{names[kind]} {count * 100 / span:.2f}%' for kind, count in kinds.items())
        if not monitored:
            problems.append('cap at its ceiling: no idle lines in monitor.log')
            slots = 'not recorded'
        return (f'{total * 100 / span:.2f}% of the throughput window ({total * CAP_BITS / span / 1e9:.3f} Gb/s '
                f'of refill lost): {parts} (by the best slot of those ports: {slots}); idle and not held by port '
                f'{ports}')

    figure('cap at its ceiling', ceiling)

    def sram():
        monitor = read(os.path.join(run, 'out', 'bank_monitor.log'))
        intervals = [tuple(map(int, found.groups())) for found in
                     re.finditer(r'^interval (\d+) (\d+) reads (\d+) writes (\d+)', monitor, re.M)]
        if not intervals:
            raise Missing('no intervals in bank_monitor.log')
        low, high = window if window else (intervals[0][0], intervals[-1][1])
        inside = [item for item in intervals if item[0] >= low and item[1] <= high]
        if not inside:
            raise Missing('no interval inside the throughput window')
        span = inside[-1][1] - inside[0][0]
        reads = sum(item[2] for item in inside)
        writes = sum(item[3] for item in inside)
        peak = max((item[2] + item[3]) * 8e3 / (item[1] - item[0]) for item in inside)
        return (f'{(reads + writes) * 8e3 / span:.1f} MB/s from {inside[0][0] / 1e3:.0f} to {inside[-1][1] / 1e3:.0f} us '
                f'({reads * 8e3 / span:.1f} read, {writes * 8e3 / span:.1f} write), highest 100 us interval '
                f'{peak:.1f} MB/s, core side of the banks in 64-bit words')

    figure('SRAM bandwidth', sram)

    def cap():
        found = match(r'^\w+ cap window: largest 100 us window (\d+) wire bytes of (\d+)', check, 'cap window line')
        return f'{found.group(1)} wire bytes (bound {found.group(2)})'

    figure('largest cap window', cap)

    def latency():
        found = match(r'^\w+ latency: (\d+) qualifying requests, longest counted wait ([\d.]+) us, longest wait '
                      r'([\d.]+) us', check, 'latency line')
        return (f'{found.group(2)} us counted over {found.group(1)} qualifying requests '
                f'(longest uncounted {found.group(3)} us)')

    figure('worst first-frame latency', latency)

    def reader_wait():
        monitor = read(os.path.join(run, 'out', 'bank_monitor.log'))
        parts = []
        for kind in ('first', 'continuation'):
            found = match(r'^reader_wait ' + kind + r' grants (\d+) max_cycles (\d+) reader (-?\d+) bank (-?\d+) '
                          r'at_ns (\d+)', monitor, f'reader_wait {kind}')
            cycles = int(found.group(2))
            parts.append(f'{kind} frames {cycles} cycles ({cycles * CORE_NS / 1e3:.2f} us, reader {found.group(3)} '
                         f'bank {found.group(4)} at {int(found.group(5)) / 1e3:.3f} us, {found.group(1)} grants)')
        return ', '.join(parts)

    figure('largest reader wait for a bank grant', reader_wait)

    def build():
        monitor = read(os.path.join(run, 'out', 'monitor.log'))
        parts = []
        for kind in ('continuation', 'first'):
            found = match(r'^build ' + kind + r' handed (\d+) mean_ns (\d+) max_ns (\d+)', monitor, f'build {kind}')
            parts.append(f'{kind} frames {found.group(1)}, mean {int(found.group(2)) / 1e3:.2f} us, '
                         f'longest {int(found.group(3)) / 1e3:.2f} us')
        return ', '.join(parts)

    figure('dispatch to hand-off', build)

    def late():
        monitor = read(os.path.join(run, 'out', 'monitor.log'))
        found = match(r'^late handed (\d+) port_free (\d+) lost_ns (\d+) max_ns (\d+) session (-?\d+) at_ns (\d+)',
                      monitor, 'late line')
        return (f'{found.group(1)} continuations handed after their earliest start, {found.group(2)} of them '
                f'while their port was free, {int(found.group(3)) / 1e3:.2f} us of port time in all, longest '
                f'{int(found.group(4)) / 1e3:.2f} us (session {found.group(5)} at {int(found.group(6)) / 1e3:.3f} us)')

    figure('late for the bucket', late)

    def pacing():
        configs, results = own_wait(run)
        counted = [(session, entry) for session, entry in results.items() if entry['frames']]
        if not counted:
            raise Missing('no continuation frames')
        frames = sum(entry['frames'] for _, entry in counted)
        over = sum(entry['over'] for _, entry in counted)
        session, worst = max(counted, key=lambda item: item[1]['worst'])
        text = (f'{frames} continuations of {len(counted)} sessions, {over} waited more than 1.1 us with the port '
                f'free and the cap level not negative, longest {worst["worst"] / 1e3:.2f} us (session {session})')
        if len(counted) <= 16:
            for session, entry in sorted(counted):
                span = entry['last_start'] - entry['first_start']
                rate = configs[session]['rate'] * 8e9
                achieved = (entry['wire'] - 0) * 8e9 / span if span else 0.0
                text += (f'; session {session} {achieved / 1e6:.1f} of {rate / 1e6:.1f} Mb/s, mean wait '
                         f'{entry["sum"] / entry["frames"] / 1e3:.2f} us')
        return text

    figure('own wait of continuations', pacing)

    groups = re.findall(r'^(PASS|FAIL) ([^:]+):', check, re.M)
    failed = [group for verdict, group in groups if verdict == 'FAIL']
    total = re.search(r'^(\d+) passed, (\d+) failed', check, re.M)
    if not total:
        problems.append('no verdict line in check.txt')
    if options.run_status != 0:
        problems.append(f'tb/run.sh ended with status {options.run_status}')
    if options.check_status != 0:
        problems.append(f'checker ended with status {options.check_status}: ' + ', '.join(failed))

    print(f'# {name}, {options.form} form')
    print()
    print('| item | figure |')
    print('|---|---|')
    for label, value in rows:
        print(f'| {label} | {value} |')
    print()
    print('Checker groups: ' + ', '.join(f'{group} {verdict}' for verdict, group in groups) + '.')
    if problems:
        print()
        for problem in problems:
            print(f'FAIL: {problem}')
        return 1
    print()
    print(f'PASS: {name} on the {options.form} form')
    return 0


if __name__ == '__main__':
    sys.exit(main())
