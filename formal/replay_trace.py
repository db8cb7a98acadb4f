#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# replay_trace.py : replay bank counterexample as one line a cycle
# ---------------------------------------------------------------------------

import re
import sys

SLOTS = 3
ALLOCATE = 6
WRITER = ['', 'write', 'write last', 'abort', 'abort, write', 'abort, write last']
EVENTS = ['', 'start', 'read', 'read last']


def steps(lines):
    start = next(n for n, line in enumerate(lines) if 'error trace for the error' in line)
    error = lines[start + 2].strip()
    found = []
    for line in lines[start:]:
        rule = re.match(r'(Startstate|Rule) "([^"]+)"(.*) fired', line)
        if rule:
            found.append((rule.group(2), dict(re.findall(r'(\w+): (\d+)', rule.group(3))), {}))
        elif found:
            change = re.match(r'(\S+):(.*)$', line)
            if change:
                found[-1][2][change.group(1)] = change.group(2)
    return error, found


def main():
    error, found = steps(open(sys.argv[1]).read().split('\n'))
    print('fails:', error)
    state = {}
    cycle = 0
    for number, (name, choice, change) in enumerate(found):
        before = dict(state)
        state.update(change)
        get = lambda key: state.get(key, 'Undefined')
        if name == 'reset':
            continue
        if name == 'rst_dac':
            print(f'{cycle:>3}  rst_dac_n')
            cycle += 1
            continue

        # choices of the cycle
        writer, schedule, event = int(choice['w']), int(choice['s']), int(choice['event'])
        if writer >= ALLOCATE:
            action = f'allocate slot {(writer - ALLOCATE) // 2}, chain {(writer - ALLOCATE) % 2}'
        else:
            action = WRITER[writer]
            if writer in (1, 2, 4, 5):
                action += f' word {before.get("writer.next")}'
        scheduled = f'schedule slot {schedule}' if schedule < SLOTS else ''
        read = EVENTS[event]
        if event == 1:
            read += f' slot {before.get("schedule.slot")}'
        if event >= 2:
            chain = 0 if before.get('reader[0].active') == 'true' else 1
            read += f' chain {chain} word {before.get(f"reader[{chain}].next")}'
        columns = [action, scheduled, read]
        if number == len(found) - 1:
            print(f'{cycle:>3}  ' + ' | '.join(columns + ['fails']))
            break

        # grant, bank write and what is left waiting
        grant = ''
        if get('fill.valid') == 'true' and any(key.startswith('fill.') for key in change):
            target = 'first row' if get('fill.target') == 'TO_FIRST' else 'reader ' + get('fill.chain')
            if get('fill.slot') == 'Undefined':
                grant = f'grant {target} (past the end)'
            else:
                grant = f'grant {target} slot {get("fill.slot")} row {get("fill.row")}'
        word = int(before.get('writer.next', '0')) if writer in (1, 2, 4, 5) else None
        posted = word is not None and (word % 2 == 1 or writer in (2, 5))
        held = int(before.get('queued', '0'))
        write = ''
        if held + posted > int(get('queued')):
            write = f'write {before.get("queue[0].slot")}.{before.get("queue[0].row")}'
            if before.get('queue[0].current') == 'false':
                write += ' (stale)'
        queued = [f'{get(f"queue[{i}].slot")}.{get(f"queue[{i}].row")}' for i in range(int(get('queued')))]
        waiting = []
        if get('first_fetch.pending') == 'true':
            waiting.append(f'first row {get("first_fetch.slot")}')
        for chain in (0, 1):
            if get(f'row_fetch[{chain}].pending') == 'true':
                waiting.append(f'reader {chain} {get(f"row_fetch[{chain}].slot")}.{get(f"row_fetch[{chain}].row")}')
        columns += [grant, write, 'queue ' + ' '.join(queued) if queued else '',
                    'requests ' + ' '.join(waiting) if waiting else '']
        print(f'{cycle:>3}  ' + ' | '.join(columns))
        cycle += 1


if __name__ == '__main__':
    main()
