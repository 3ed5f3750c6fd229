#!/usr/bin/env python3
"""Run a command and sample the memory of its whole process tree.

Every INTERVAL seconds the script walks /proc for the command's descendants and sums their
resident set (RSS) and proportional set (PSS, shared pages split between the processes that
map them, from /proc/PID/smaps_rollup). It also sums each subtree whose command line is a
'signoff run' by that run's --out folder, so that each level's sign-off has its own peak.
It writes one CSV line a sample and, at the end, a summary of the peaks. The command's exit
code is passed on. A sample that cannot read a process that has just ended skips that process.
"""
import argparse, csv, os, subprocess, sys, time

def children_map():
    kids = {}
    for d in os.listdir('/proc'):
        if not d.isdigit():
            continue
        try:
            with open(f'/proc/{d}/stat') as f:
                s = f.read()
            ppid = int(s[s.rfind(')') + 2:].split()[1])
        except (OSError, ValueError, IndexError):
            continue
        kids.setdefault(ppid, []).append(int(d))
    return kids

def mem_of(pid):
    rss = pss = 0
    try:
        with open(f'/proc/{pid}/smaps_rollup') as f:
            for line in f:
                if line.startswith('Rss:'):
                    rss = int(line.split()[1])
                elif line.startswith('Pss:'):
                    pss = int(line.split()[1])
    except OSError:
        return None
    return rss, pss

def cmdline(pid):
    try:
        with open(f'/proc/{pid}/cmdline', 'rb') as f:
            return f.read().split(b'\0')
    except OSError:
        return []

def run_label(argv):
    """The --out folder of a 'signoff run' process, whether it runs as its launcher script or as the Python
    process that the launcher execs (whose arguments hold the package path, then 'run')."""
    a = [x.decode(errors='replace') for x in argv if x]
    is_signoff = any(os.path.basename(x) == 'signoff' or 'signoff.cli' in x for x in a)
    if is_signoff and 'run' in a:
        if '--out' in a and a.index('--out') + 1 < len(a):
            return a[a.index('--out') + 1]
        return 'signoff'
    return None

def main():
    p = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    p.add_argument('--interval', type=float, default=5.0)
    p.add_argument('--log', required=True, help='CSV of the samples')
    p.add_argument('--summary', required=True, help='text file of the peaks')
    p.add_argument('cmd', nargs=argparse.REMAINDER)
    a = p.parse_args()
    cmd = a.cmd[1:] if a.cmd and a.cmd[0] == '--' else a.cmd
    if not cmd:
        p.error('no command given')
    t0 = time.time()
    proc = subprocess.Popen(cmd)
    peak = {'total_rss': (0, 0), 'total_pss': (0, 0)}
    runs = {}
    with open(a.log, 'w', newline='') as f:
        w = csv.writer(f)
        w.writerow(['seconds', 'processes', 'rss_mib', 'pss_mib', 'signoff_runs'])
        while True:
            done = proc.poll() is not None
            kids = children_map()
            stack = [(proc.pid, None)]
            n = rss = pss = 0
            per = {}
            while stack:
                pid, label = stack.pop()
                lab = run_label(cmdline(pid)) or label
                m = mem_of(pid)
                if m:
                    n += 1; rss += m[0]; pss += m[1]
                    if lab:
                        r = per.setdefault(lab, [0, 0]); r[0] += m[0]; r[1] += m[1]
                for c in kids.get(pid, []):
                    stack.append((c, lab))
            t = round(time.time() - t0)
            if rss > peak['total_rss'][0]: peak['total_rss'] = (rss, t)
            if pss > peak['total_pss'][0]: peak['total_pss'] = (pss, t)
            for lab, (r, q) in per.items():
                pr = runs.setdefault(lab, {'rss': (0, 0), 'pss': (0, 0), 'first': t, 'last': t})
                pr['last'] = t
                if r > pr['rss'][0]: pr['rss'] = (r, t)
                if q > pr['pss'][0]: pr['pss'] = (q, t)
            w.writerow([t, n, rss // 1024, pss // 1024,
                        ';'.join(f'{k}={v[1] // 1024}' for k, v in sorted(per.items()))])
            f.flush()
            if done:
                break
            time.sleep(a.interval)
    rc = proc.returncode
    with open(a.summary, 'w') as s:
        s.write(f'command: {" ".join(cmd)}\nexit code: {rc}\nwall seconds: {round(time.time() - t0)}\n')
        s.write(f'sample interval: {a.interval} s\n')
        s.write(f'peak of the whole tree: RSS {peak["total_rss"][0] / 1048576:.2f} GiB at {peak["total_rss"][1]} s, '
                f'PSS {peak["total_pss"][0] / 1048576:.2f} GiB at {peak["total_pss"][1]} s\n')
        for lab, pr in sorted(runs.items()):
            s.write(f'signoff run --out {lab}: from {pr["first"]} s to {pr["last"]} s, peak RSS {pr["rss"][0] / 1048576:.2f} GiB '
                    f'at {pr["rss"][1]} s, peak PSS {pr["pss"][0] / 1048576:.2f} GiB at {pr["pss"][1]} s\n')
    sys.exit(rc)

if __name__ == '__main__':
    main()
