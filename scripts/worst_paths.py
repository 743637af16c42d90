#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# worst_paths.py : excerpt of sign-off's timing reports for runs/
# ---------------------------------------------------------------------------
# Reads the setup.rpt and hold.rpt of each mode and corner under a sign-off
# output folder (TIMING/MODE/CORNER/), sorts their paths by slack and writes
# the five worst endpoints of each report and the worst path in full.
# A report that is missing, or a path without a slack line, stops the script.
import argparse
import re
import sys
from pathlib import Path


def paths_of(report):
    text = report.read_text()
    chunks = re.split(r'(?m)^(?=Startpoint: )', text)
    paths = []
    for chunk in chunks:
        if not chunk.startswith('Startpoint: '):
            continue
        start = re.search(r'^Startpoint: (\S+)', chunk, re.M)
        end = re.search(r'^Endpoint: (\S+)', chunk, re.M)
        slack = re.search(r'^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)', chunk, re.M)
        if not (start and end and slack):
            sys.exit(f'worst_paths: {report}: a path without start, end or slack')
        paths.append((float(slack.group(1)), start.group(1), end.group(1), chunk.rstrip()))
    if not paths:
        sys.exit(f'worst_paths: {report}: no path')
    return sorted(paths, key=lambda p: p[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('timing', help='sign-off timing folder, for example build/tgen/signoff/tgen/timing')
    parser.add_argument('output')
    parser.add_argument('--run', required=True)
    parser.add_argument('--command', required=True, help='the sign-off command that wrote the reports')
    args = parser.parse_args()
    timing = Path(args.timing)
    lines = [f'Run {args.run}, sign-off\'s timing reports ({args.command}, '
             f'{timing}/MODE/CORNER), excerpt written by scripts/worst_paths.py: '
             'the five worst endpoints of each report and its worst path in full', '']
    for mode in ('func', 'shift'):
        for corner in ('SS', 'TT', 'FF'):
            for check in ('setup', 'hold'):
                report = timing / mode / corner / f'{check}.rpt'
                if not report.is_file():
                    sys.exit(f'worst_paths: missing {report}')
                paths = paths_of(report)
                lines.append(f'== mode {mode}, {corner}, {check} ({mode}/{corner}/{check}.rpt, {len(paths)} paths)')
                for slack, start, end, _ in paths[:5]:
                    lines.append(f'  {slack:.4f} ns  {start} -> {end}')
                if mode == 'func' and corner in ('SS', 'FF'):
                    lines += ['', paths[0][3]]
                lines.append('')
    Path(args.output).write_text('\n'.join(lines) + '\n')
    print(f'worst_paths: {args.output}')


if __name__ == '__main__':
    main()
