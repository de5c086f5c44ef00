#!/usr/bin/env python3
"""Cases and expected results for the labeler unit bench, and the check of its dump."""
import argparse
import pickle
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import tradewind_model as tm  # noqa: E402

LANES = 8
SINK = 1023


class Case:
    def __init__(self, name, width, height, fg, noise, pass_no=1, seed=0):
        self.name = name
        self.width = width
        self.height = height
        self.pass_no = pass_no
        rng = np.random.default_rng(seed)
        cols = (width + 7) // 8 * 8
        self.cols = cols
        self.valid = np.zeros((height, cols), dtype=bool)
        self.valid[:, :width] = True
        self.fg = np.zeros((height, cols), dtype=bool)
        self.fg[:, :width] = fg[:, :width]
        self.noise = np.zeros((height, cols), dtype=bool)
        self.noise[:, :width] = noise[:, :width] & fg[:, :width]
        self.cls = rng.integers(0, 4, size=(height, cols))
        self.cls[self.fg] = rng.integers(1, 3, size=int(self.fg.sum()))
        self.residual = rng.integers(0, 255, size=(height, cols))
        self.residual[self.fg] = rng.integers(0, 255, size=int(self.fg.sum()))
        self.residual[~self.valid] = 0


def lane_word(case, y, x):
    return (int(case.residual[y, x]) << 5 | int(case.cls[y, x]) << 3 | int(case.fg[y, x]) << 2
            | int(case.noise[y, x]) << 1 | int(case.valid[y, x]))


def expected(case):
    cfg = tm.Config(width=case.width, height=case.height, weak_thr=1, strong_thr=2,
                    conf_min=0, min_size=2)
    active = case.fg & ~case.noise & case.valid
    labels, merges, counts, labeller = tm.label_frame(cfg, active)
    groups = cfg.groups_per_row
    maps = []
    for y in range(case.height):
        for g in range(groups):
            word = 0
            for lane in range(LANES):
                x = 8 * g + lane
                if case.valid[y, x]:
                    lw = (int(labels[y, x]) | int(case.cls[y, x]) << 10 | int(case.fg[y, x]) << 12
                          | 1 << 13 | case.pass_no << 14 | int(case.residual[y, x]) << 16)
                    word |= lw << (24 * lane)
            maps.append(word)
    merge_list = []
    pos = 0
    for index, n in enumerate(counts.tolist()):
        for k in range(n):
            merge_list.append((index, merges[pos + k]))
        pos += n
    assert pos == len(merges)

    closures = []
    for y in range(case.height):
        x = 0
        while x < case.cols:
            if not active[y, x]:
                x += 1
                continue
            start = x
            while x < case.cols and active[y, x]:
                x += 1
            end = x - 1
            run = labels[y, start:end + 1]
            if run[-1] == SINK:
                continue
            real = start
            while labels[y, real] == SINK:
                real += 1
            assert all(labels[y, k] != SINK for k in range(real, end + 1))
            g = end // 8
            emit = g
            if end % 8 == 7 and g != groups - 1:
                emit = g + 1
            closures.append((y * groups + emit, int(run[-1]), end - real + 1,
                             int(case.residual[y, real:end + 1].sum()), real, end, y))
    own = own_label_frame(case.width, case.height, active)
    assert np.array_equal(own[0], labels), f"{case.name}: own golden and model disagree on labels"
    assert own[1] == list(merges), f"{case.name}: own golden and model disagree on merges"
    assert own[3] == (labeller.labels_used, labeller.sink_used, labeller.table.overflow)
    sink_blocks = int(np.count_nonzero(labels == SINK))
    extra = int(np.sum((np.maximum(counts - 2, 0) + 1) // 2))
    final = (labeller.labels_used, sink_blocks, int(labeller.sink_used), int(labeller.table.overflow))
    per_group = [(max(n - 2, 0) + 1) // 2 for n in counts.tolist()]
    emitted = {}
    for c in closures:
        emitted[c[0]] = emitted.get(c[0], 0) + 1
    for index, n in emitted.items():
        if n > 4:
            per_group[index] += 1
    occupancy = own[4].pop("occupancy")
    return dict(maps=maps, merges=merge_list, closures=sorted(closures), final=final,
                groups=groups * case.height, extra=extra, labels=labels, events=own[4],
                cost=per_group, occupancy=occupancy, narrow=groups < 5)


# Own golden of the Labelling and Active label table sections, with event counters

def own_label_frame(width, height, active):
    groups = (width + 7) // 8
    cols = groups * 8
    table = []            # [loser, winner, y, g] in insertion order
    used = 0
    sink_used = False
    overflow = False
    events = dict(value_join=0, chain=0, duplicate=0, critical_drop=0, extra=0)
    occupancy = []
    labels = np.zeros((height, cols), dtype=np.int64)
    merges_out = []
    counts = []
    dropped_last = set()
    previous_winners = set()

    def T(label):
        for e in table:
            if e[0] == label:
                return e[1]
        return label

    for y in range(height):
        for g in range(groups):
            f = [bool(active[y, 8 * g + i]) for i in range(8)]
            raw = [int(labels[y - 1, x]) if y > 0 and 0 <= x < cols else 0
                   for x in range(8 * g - 1, 8 * g + 9)]
            w_raw = int(labels[y, 8 * g - 1]) if g > 0 else 0
            if any(r and r in dropped_last for r in raw + [w_raw]) and any(f):
                events["critical_drop"] += 1
            P = [T(r) if r else 0 for r in raw]
            W = T(w_raw) if w_raw else 0
            segs = []
            i = 0
            while i < 8:
                if f[i]:
                    j = i
                    while j + 1 < 8 and f[j + 1]:
                        j += 1
                    segs.append((i, j))
                    i = j + 1
                else:
                    i += 1
            cands = []
            positions = []
            for (i, j) in segs:
                c = {P[k + 1] for k in range(i - 1, j + 2)} - {0}
                if i == 0 and W:
                    c.add(W)
                cands.append(c)
                positions.append({k for k in range(i - 1, j + 2) if P[k + 1] not in (0, SINK)})
            n = len(segs)
            parent = list(range(n))

            def find(a):
                while parent[a] != a:
                    a = parent[a]
                return a
            for a in range(n):
                for b in range(a + 1, n):
                    if (cands[a] & cands[b]) - {SINK}:
                        if not (positions[a] & positions[b]):
                            events["value_join"] += 1
                        ra, rb = find(a), find(b)
                        if ra != rb:
                            parent[max(ra, rb)] = min(ra, rb)
            merges = []
            chosen = {}
            for idx, (i, j) in enumerate(segs):
                r = find(idx)
                if r not in chosen:
                    real = set().union(*(cands[k] for k in range(n) if find(k) == r)) - {SINK}
                    if real:
                        win = min(real)
                        merges += [(l, win) for l in real if l != win]
                        chosen[r] = win
                    elif SINK in cands[idx]:
                        chosen[r] = SINK
                    elif used < 1022:
                        used += 1
                        chosen[r] = used
                    else:
                        chosen[r] = SINK
                if chosen[r] == SINK:
                    sink_used = True
                labels[y, 8 * g + i:8 * g + j + 1] = chosen[r]
            merges.sort()
            losers = [l for l, _ in merges]
            if merges and previous_winners & set(losers):
                events["chain"] += 1
            slot_of = ["pm", 0, 0, 1, 1, 2, 2, 3, 3, "pn"]
            multi = [v for v in set(losers)
                     if len({slot_of[k] for k in range(10) if P[k] == v}) > 1]
            if multi:
                events["duplicate"] += 1
            if len(merges) > 2:
                events["extra"] += 1
            previous_winners = {w for _, w in merges}
            dropped_last = set()
            if merges:
                for e in table:
                    for l, w in merges:
                        if e[1] == l:
                            e[1] = w
                for l, w in merges:
                    if len(table) == 64:
                        dropped_last.add(table.pop(0)[0])
                        overflow = True
                    table.append([l, w, y, g])
            occupancy.append(len(table))
            table = [e for e in table if not (e[2] == y - 1 and e[3] == g)]
            merges_out += merges
            counts.append(len(merges))
    events["occupancy"] = occupancy
    return labels, merges_out, counts, (used, sink_used, overflow), events


# Patterns

def random_field(rng, width, height, density, blob):
    field = rng.random((height, width)) < density
    if blob:
        for _ in range(max(1, width * height // 40)):
            cy, cx = rng.integers(0, height), rng.integers(0, width)
            h, w = rng.integers(1, 5), rng.integers(1, 12)
            field[cy:cy + h, cx:cx + w] = True
    return field


def noise_of(rng, fg, rate):
    return fg & (rng.random(fg.shape) < rate)


def pickets(count, rows_above, rail_rows=1, below=2, staircase=True):
    width = 2 * count
    height = rows_above + rail_rows + below + (count // 4 if staircase else 0)
    field = np.zeros((height, width), dtype=bool)
    top0 = count // 4 if staircase else 0
    for i in range(count):
        top = (count - 1 - i) // 4 if staircase else 0
        field[top:top0 + rows_above, 2 * i] = True
    field[top0 + rows_above:top0 + rows_above + rail_rows, :] = True
    field[top0 + rows_above + rail_rows:, 0::3] = True
    return field


def u_shapes(width, height, rng):
    field = np.zeros((height, width), dtype=bool)
    for x0 in range(0, width - 10, 11):
        top = rng.integers(0, 3)
        arm = rng.integers(2, 5)
        field[top, x0:x0 + 8] = True
        for k in range(x0, x0 + 8, int(rng.integers(2, 4))):
            field[top:top + arm, k] = True
        field[top + arm - 1, x0 + 1:x0 + 3] = True
        field[top + arm, x0 + 4:x0 + 9] = True
    return field


def chains(width, height):
    # components whose labels decrease to the right, joined by a rail that crosses groups
    field = np.zeros((height, width), dtype=bool)
    count = width // 3
    for i in range(count):
        top = (count - 1 - i)
        if top < height - 2:
            field[top:height - 2, 3 * i] = True
    field[height - 2, :] = True
    return field


def exhaustion(width, height):
    field = np.zeros((height, width), dtype=bool)
    for y in range(0, height, 2):
        field[y, ::2] = True
    for y in range(1, height, 4):
        field[y, 0:width:5] = True
    return field


def diagonal_rails(width, height, rails, period=4):
    y, x = np.mgrid[0:height, 0:width]
    field = (x - y) % period == 0
    for r in rails:
        field[r, :] = True
    return field


def strokes(rng, width, height, count):
    field = np.zeros((height, width), dtype=bool)
    for _ in range(count):
        x, y = int(rng.integers(0, width)), int(rng.integers(0, height))
        if rng.random() < 0.6:
            field[y:y + int(rng.integers(2, 12)), x] = True
        else:
            field[y, x:x + int(rng.integers(2, 30))] = True
    return field


def five_closures():
    width, height = 16, 3
    field = np.zeros((height, width), dtype=bool)
    field[:, 4:8] = True
    field[:, 9:16:2] = True
    return field


def build_cases(seed):
    rng = np.random.default_rng(seed)
    cases = []
    k = 0

    def add(name, field, noise_rate=0.0, pass_no=1):
        nonlocal k
        h, w = field.shape
        noise = noise_of(rng, field, noise_rate)
        cases.append(Case(name, w, h, field, noise, pass_no, seed * 1000 + k))
        k += 1

    add("five_closures", five_closures())
    add("chains", chains(96, 40))
    add("u_shapes", u_shapes(120, 12, rng))
    add("rail72", pickets(72, 3))
    add("rail72_flat", pickets(72, 3, staircase=False))
    add("rail72_double", pickets(72, 3, rail_rows=2))
    add("rail128_triple", pickets(128, 2, rail_rows=3))
    for width in range(1, 25):
        add(f"narrow{width}", random_field(rng, width, 12, 0.45, width > 4), 0.05)
    for width in (28, 32, 36, 40, 44, 48):
        add(f"mid{width}", random_field(rng, width, 16, 0.5, True), 0.05)
    for i in range(6):
        w = int(rng.integers(25, 200))
        h = int(rng.integers(2, 20))
        add(f"random{i}", random_field(rng, w, h, float(rng.uniform(0.2, 0.7)), i % 2 == 0),
            0.05 * (i % 3), pass_no=int(rng.integers(1, 4)))
    add("dense", random_field(rng, 160, 16, 0.75, False))
    add("diag_rails", diagonal_rails(512, 200, [150, 151, 170, 185]))
    add("diag_rails3", diagonal_rails(384, 160, list(range(100, 160, 7)), 3))
    for i in range(3):
        add(f"strokes{i}", strokes(rng, int(rng.integers(64, 400)), int(rng.integers(20, 60)),
                                   int(rng.integers(200, 900))))
    add("exhaustion", exhaustion(256, 34))
    add("wide", random_field(rng, 1024, 4, 0.5, True))
    return cases


def write_stimulus(cases, path):
    with open(path, "w") as f:
        for case in cases:
            groups = case.cols // 8
            f.write(f"{case.width - 1:x} {case.height - 1:x} {case.pass_no:x}\n")
            for y in range(case.height):
                for g in range(groups):
                    word = 0
                    for lane in range(LANES):
                        word |= lane_word(case, y, 8 * g + lane) << (13 * lane)
                    f.write(f"{word:026x}\n")
        f.write("0 0 0\n")


def parse_dump(path):
    runs = []
    cur = None
    for line in open(path):
        p = line.split()
        if not p:
            continue
        if p[0] == "CASE":
            cur = dict(maps=[], merges=[], closures=[], final=None, cycles=None)
            runs.append(cur)
        elif p[0] == "MAP":
            cur["maps"].append(int(p[2], 16))
            cur.setdefault("map_cycles", []).append(int(p[3]))
        elif p[0] == "MG":
            cur["merges"].append((int(p[1]), (int(p[2]), int(p[3]))))
        elif p[0] == "CL":
            cur["closures"].append(tuple(int(v) for v in p[1:]))
        elif p[0] == "END":
            cur["final"] = tuple(int(v) for v in p[1:5])
            cur["cycles"] = int(p[5])
    return runs


def gap_problems(e, r):
    """Cycles between consecutive map groups against the merge and closure extra cycles.

    A group may take one more cycle only while the table is nearly full (drop hazard).
    """
    problems = []
    cycles = r.get("map_cycles", [])
    for i in range(len(cycles) - 1):
        gap = cycles[i + 1] - cycles[i]
        want = 1 + e["cost"][i]
        near_full = max(e["occupancy"][max(i - 1, 0):i + 2]) >= 62
        if gap != want and not (near_full and gap == want + 1):
            problems.append(f"group {i}: {gap} cycles, expected {want}")
    return problems


def check(cases, exp, dump, quiet=False, timing=False):
    runs = parse_dump(dump)
    failures = 0
    if len(runs) != len(cases):
        print(f"FAIL: {len(runs)} cases in the dump, {len(cases)} expected")
        return 1
    for case, e, r in zip(cases, exp, runs):
        problems = []
        if r["final"] is None:
            problems.append("no label_done")
        if len(r["maps"]) != len(e["maps"]):
            problems.append(f"{len(r['maps'])} map groups, expected {len(e['maps'])}")
        for i, (a, b) in enumerate(zip(r["maps"], e["maps"])):
            if a != b:
                problems.append(f"map group {i}: {a:048x} expected {b:048x}")
                break
        if r["merges"] != e["merges"]:
            first = next((i for i, (a, b) in enumerate(zip(r["merges"], e["merges"])) if a != b),
                         min(len(r["merges"]), len(e["merges"])))
            got = r["merges"][first] if first < len(r["merges"]) else None
            want = e["merges"][first] if first < len(e["merges"]) else None
            problems.append(f"merge {first}: {got} expected {want} "
                            f"({len(r['merges'])} vs {len(e['merges'])})")
        if sorted(r["closures"]) != e["closures"]:
            a, b = set(r["closures"]), set(e["closures"])
            problems.append(f"closures: extra {sorted(a - b)[:3]} missing {sorted(b - a)[:3]}")
        if timing and not e["narrow"]:
            gaps = gap_problems(e, r)
            if gaps:
                problems.append(f"{len(gaps)} groups off rate, first {gaps[0]}")
        if r["final"] is not None and r["final"] != e["final"]:
            problems.append(f"final {r['final']} expected {e['final']}")
        status = "ok" if not problems else "FAIL"
        if problems:
            failures += 1
        if not quiet or problems:
            rate = e["groups"] / r["cycles"] if r["cycles"] else 0.0
            print(f"{status:4} {case.name:14} {case.width:5}x{case.height:<4} groups {e['groups']:6} "
                  f"merges {len(e['merges']):5} closures {len(e['closures']):5} "
                  f"cycles {r['cycles']} (ideal {e['groups'] + e['extra']}) overflow {e['final'][3]} "
                  + " ".join(f"{k}={v}" for k, v in e["events"].items() if v))
            for p in problems[:4]:
                print("     ", p)
    return failures


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("command", choices=["gen", "check"])
    ap.add_argument("--seed", default="1")
    ap.add_argument("--dir", default=".")
    ap.add_argument("--quiet", action="store_true")
    ap.add_argument("--timing", action="store_true")
    args = ap.parse_args()
    stim = f"{args.dir}/stim_{args.seed}.txt"
    exp_path = f"{args.dir}/expect_{args.seed}.pkl"
    if args.command == "gen":
        cases = build_cases(int(args.seed))
        exp = [expected(c) for c in cases]
        write_stimulus(cases, stim)
        with open(exp_path, "wb") as f:
            pickle.dump((cases, exp), f)
        total = {}
        for e in exp:
            for k, v in e["events"].items():
                total[k] = total.get(k, 0) + v
        print(f"{len(cases)} cases, {sum(e['groups'] for e in exp)} groups, "
              f"{sum(len(e['merges']) for e in exp)} merges -> {stim}; events {total}")
    else:
        with open(exp_path, "rb") as f:
            cases, exp = pickle.load(f)
        failures = check(cases, exp, f"{args.dir}/dump_{args.seed}.txt", args.quiet,
                         args.timing)
        print("UNIT PASS" if failures == 0 else f"UNIT FAIL ({failures} cases)")
        sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
