#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# powerup.py   The RTL from random power-on states, in poppy, and its judge
# ----------------------------------------------------------------------------
# Runs tests/powerup_tb.sv on one block from states that poppy draws for the
# block's flops and memories (--two-state=random:SEED on the block's module),
# and judges each run by the rule of the interface, sections 8.1 and 8.3:
# once the reset has acted, from clk edge A+3 on, no assertion of the RTL may
# fail, and the bench's own checks must pass. An assertion that fails before
# edge A+3 judges a state that no reset has touched yet; such runs are
# counted and listed, not failed. Any other message, a missing line of the
# bench or an exit other than 0, or 1 with only such early failures, fails.
#
# Runs, for each clk period: seeds 1 to SWEEP idle; the given seeds idle and
# with three RRs streamed; and at the first period seeds 1 to SWEEP/5 with two
# RRs streamed and with rst_n falling after four clk edges. With --cut-files,
# the same bench on a copy of the RTL whose fit budget is cut must fail by
# fit_within_budget after the reset, which shows that the property can fail.
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ASSERT_RE = re.compile(r"^ERROR: (\S+):(\d+): \[ProcAssertFail\] concurrent assertion failed$")
WHERE_RE = re.compile(r"^\s+Time: (\d+)\s+Scope: (\S+)$")
ACTED_RE = re.compile(r"^POWERUP ACTED (\d+) ps$")
NOTE = "poppy: note: --two-state is a trial in this release"


def judge(log_text, status):
    """Return (acted_ps, early, late, problems) for one run."""
    lines = log_text.splitlines()
    acted = None
    passed = False
    failures = []
    problems = []
    i = 0
    while i < len(lines):
        line = lines[i]
        m = ASSERT_RE.match(line)
        if m:
            w = WHERE_RE.match(lines[i + 1]) if i + 1 < len(lines) else None
            if not w:
                problems.append("assertion without time and scope: " + line)
                i += 1
                continue
            failures.append((int(w.group(1)), w.group(2)))
            i += 2
            continue
        m = ACTED_RE.match(line)
        if m:
            if acted is not None:
                problems.append("two ACTED lines")
            acted = int(m.group(1))
        elif line.startswith("POWERUP PASS:"):
            passed = True
        elif line == NOTE:
            pass
        elif line.strip():
            problems.append("unparsed: " + line)
        i += 1
    if acted is None:
        problems.append("no POWERUP ACTED line")
    if not passed:
        problems.append("no POWERUP PASS line")
    early = [f for f in failures if acted is not None and f[0] < acted]
    late = [f for f in failures if acted is None or f[0] >= acted]
    if status not in (0, 1) or (status == 1 and not failures) or (status == 0 and failures):
        problems.append(f"exit {status} with {len(failures)} failed assertions")
    return acted, early, late, problems


def run(args, name, files, seed, plusargs):
    log = os.path.join(args.dir, name + ".log")
    cmd = ["poppy", "sim", "--threads", "1", "--build-threads", "1", "--seed", "1",
           "-D", "DUT=" + args.top, "-f", files, "--top", "powerup_tb",
           f"--two-state=random:{seed}", "--two-state-module", args.top] + plusargs
    try:
        done = subprocess.run(cmd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=args.timeout)
        text, status = done.stdout, done.returncode
    except subprocess.TimeoutExpired as exc:
        text = exc.stdout.decode() if isinstance(exc.stdout, bytes) else (exc.stdout or "")
        text, status = text + f"\ntimed out after {args.timeout} s\n", -1
    with open(log, "w") as f:
        f.write(" ".join(cmd) + "\n" + text)
    return (name,) + judge(text, status)


def short(scope):
    return re.sub(r"^powerup_tb\.dut\.", "", scope)


def main():
    p = argparse.ArgumentParser()
    p.add_argument("--top", required=True)
    p.add_argument("--files", required=True, help="file list of the bench and RTL")
    p.add_argument("--cut-files", help="file list of the bench and the RTL with the fit budget cut")
    p.add_argument("--dir", required=True)
    p.add_argument("--periods", nargs="+", type=int, required=True)
    p.add_argument("--seeds", nargs="*", type=int, default=[])
    p.add_argument("--sweep", type=int, default=100)
    p.add_argument("--jobs", type=int, default=4)
    p.add_argument("--timeout", type=int, default=300)
    args = p.parse_args()
    os.makedirs(args.dir, exist_ok=True)

    rows = []
    for period in args.periods:
        clk = f"+clk_ps={period}"
        rows += [(f"idle_{period}_{s}", args.files, s, [clk]) for s in range(1, args.sweep + 1)]
        for s in args.seeds:
            rows += [(f"seed_{period}_{s}_idle", args.files, s, [clk]),
                     (f"seed_{period}_{s}_stream", args.files, s, [clk, "+rrs=3"])]
    first = f"+clk_ps={args.periods[0]}"
    few = max(1, args.sweep // 5)
    rows += [(f"stream_{s}", args.files, s, [first, "+rrs=2"]) for s in range(1, few + 1)]
    rows += [(f"late_{s}", args.files, s, [first, "+rst_fall_ns=2.9"]) for s in range(1, few + 1)]

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda r: run(args, *r), rows))
        cut = run(args, "cut", args.cut_files, 1, [first, "+rrs=3"]) if args.cut_files else None

    failed = []
    early_runs = []
    for name, acted, early, late, problems in results:
        if late or problems:
            failed.append((name, late, problems))
        if early:
            early_runs.append((name, early))
    with open(os.path.join(args.dir, "early.txt"), "w") as f:
        f.write("Runs with assertions failed before clk edge A+3, before the reset acted\n")
        for name, early in early_runs:
            f.write(f"{name}: " + "; ".join(f"{t} ps {short(s)}" for t, s in early) + "\n")
    by_scope = {}
    for _, early in early_runs:
        for scope in {re.sub(r"\[\d+\]", "[*]", short(s)) for _, s in early}:
            by_scope[scope] = by_scope.get(scope, 0) + 1

    status = 0
    for name, late, problems in failed[:20]:
        for t, s in late:
            print(f"powerup: {args.top} {name}: {short(s)} failed at {t} ps, after the reset acted")
        for problem in problems:
            print(f"powerup: {args.top} {name}: {problem}")
    if failed:
        status = 1

    cut_text = ""
    if cut:
        name, acted, early, late, problems = cut
        budget_fails = [t for t, s in late if s.endswith("fit_within_budget")]
        if not budget_fails or problems:
            print(f"powerup: {args.top} cut budget: fit_within_budget did not fail after the reset "
                  f"({len(budget_fails)} failures; {'; '.join(problems) or 'no other problem'})")
            status = 1
        cut_text = f"; with the fit budget cut, fit_within_budget failed {len(budget_fails)} times after the reset"

    summary = (f"{len(results)} runs at {'/'.join(map(str, args.periods))} ps "
               f"(seeds 1-{args.sweep} idle, seeds {' '.join(map(str, args.seeds)) or 'none'} idle and streamed, "
               f"{few} streamed and {few} with a late rst_n fall)")
    early_text = (f"; {len(early_runs)} runs had assertions fail before edge A+3 ("
                  + ", ".join(f"{s} in {n}" for s, n in sorted(by_scope.items())) + f"), listed in {args.dir}/early.txt"
                  if early_runs else "; no assertion failed before edge A+3")
    if status == 0:
        print(f"powerup: PASS  {args.top}: {summary}, no assertion failed once the reset had acted"
              f"{early_text}{cut_text}")
    else:
        print(f"powerup: FAIL  {args.top}: {len(failed)} of {len(results)} runs failed{cut_text}; logs in {args.dir}")
    return status


if __name__ == "__main__":
    sys.exit(main())
