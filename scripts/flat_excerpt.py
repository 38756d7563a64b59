"""Cut each corner's summary and worst paths out of scripts/flat_timing.tcl's reports.

usage: flat_excerpt.py REPORTS OUT
"""
import os
import re
import sys

reports, out_dir = sys.argv[1], sys.argv[2]
os.makedirs(out_dir, exist_ok=True)
written = 0
for mode in ('func', 'shift'):
    for corner in ('SS', 'TT', 'FF'):
        summary = os.path.join(reports, f'{mode}_{corner}.txt')
        text = open(summary).read()
        if f'session_done_{mode}_{corner} 1' not in text:
            sys.exit(f'{summary}: the session did not end')
        lines = [text.rstrip('\n')]
        for check in ('setup', 'hold'):
            report = open(os.path.join(reports, f'{mode}_{corner}_{check}.rpt')).read()
            paths = re.findall(r'(Startpoint:.*?slack \((?:MET|VIOLATED)\))', report, re.S)
            if not paths:
                sys.exit(f'no path in {mode}_{corner}_{check}.rpt')
            worst = min(paths, key=lambda path: float(re.search(r'(-?[0-9.]+)\s+slack \(', path).group(1)))
            lines += ['', f'worst {check} path', worst]
        with open(os.path.join(out_dir, f'{mode}_{corner}.txt'), 'w') as out:
            out.write('\n'.join(lines) + '\n')
        written += 1
print(f'{written} corners written to {out_dir}')
