#!/usr/bin/env python3
"""Cases for the stats unit bench, with results from our own union-find of the specification."""
import random
import sys

SINK = 1023


class Case:
    def __init__(self, name, min_size, pass_no=1, rdy=0, stall=0):
        self.name = name
        self.min_size = min_size
        self.pass_no = pass_no
        self.rdy = rdy          # percent of cycles rec_ready is low
        self.stall = stall      # percent of cycles another unit stalls
        self.groups = []        # (closures, merges)
        self.labels_used = 0
        self.sink_blocks = 0
        self.flags = 0

    def expected(self):
        stats = {}
        for closures, _ in self.groups:
            for (label, count, ressum, xmin, xmax, y) in closures:
                if label == 0 or label == SINK:
                    continue
                s = stats.setdefault(label, [0, 0, 1023, 0, 1023, 0])
                s[0] += count
                s[1] += ressum
                s[2] = min(s[2], xmin)
                s[3] = max(s[3], xmax)
                s[4] = min(s[4], y)
                s[5] = max(s[5], y)
        parent = list(range(1024))

        def find(x):
            while parent[x] != x:
                x = parent[x]
            return x

        for _, merges in self.groups:
            for (a, b) in merges:
                if a in (0, SINK) or b in (0, SINK):
                    continue
                ra, rb = find(a), find(b)
                if ra != rb:
                    parent[max(ra, rb)] = min(ra, rb)
        comp = {}
        for label in range(1, self.labels_used + 1):
            r = find(label)
            c = comp.setdefault(r, [0, 0, 1023, 0, 1023, 0])
            s = stats.get(label, [0, 0, 1023, 0, 1023, 0])
            c[0] += s[0]
            c[1] += s[1]
            c[2] = min(c[2], s[2])
            c[3] = max(c[3], s[3])
            c[4] = min(c[4], s[4])
            c[5] = max(c[5], s[5])
        records = []
        kept_count = 0
        for label in range(1, self.labels_used + 1):
            r = find(label)
            kept = int(comp[r][0] >= self.min_size)
            if r == label:
                kept_count += kept
                records.append([label, r, kept, 1] + comp[r])
            else:
                records.append([label, r, kept, 0, 0, 0, 0, 0, 0, 0])
        return records, kept_count


def closure(label, rng, y=None, count=None):
    count = count if count is not None else rng.randint(1, 40)
    x0 = rng.randint(0, 1023 - min(count, 1023))
    y = y if y is not None else rng.randint(0, 1023)
    return (label, count, rng.randint(0, 254 * count), x0, min(1023, x0 + count - 1), y)


def random_case(rng, name, labels, merges, min_size, rdy=0, stall=0, chains=0, sink=False,
                extra_merge_groups=True):
    c = Case(name, min_size, pass_no=rng.randint(1, 3), rdy=rdy, stall=stall)
    c.labels_used = labels
    items = []
    for label in range(1, labels + 1):
        for _ in range(rng.choice([1, 1, 2, 3])):
            items.append(("c", closure(label, rng)))
    for _ in range(merges):
        if labels < 2:
            break
        a = rng.randint(2, labels)
        b = rng.randint(1, a - 1)
        items.append(("m", (a, b)))
    # long chains: k+1 into k, then stale merges across them
    for _ in range(chains):
        if labels < 80:
            break
        start = rng.randint(1, labels - 75)
        length = rng.randint(65, min(200, labels - start))
        for k in range(start, start + length):
            items.append(("m", (k + 1, k)))
        for _ in range(4):
            a = rng.randint(start + 1, start + length)
            items.append(("m", (a, rng.randint(start, a - 1))))
    if sink:
        for _ in range(20):
            items.append(("c", closure(SINK, rng)))
            items.append(("m", (SINK, rng.randint(1, labels))))
        c.sink_blocks = rng.randint(1, 100000)
        c.flags = 0b010
    rng.shuffle(items)
    # merges are issued after both labels exist in reality, but stats must not care
    while items:
        ncl = rng.choice([0, 1, 1, 2, 2, 3, 4])
        nmg = rng.choice([0, 0, 0, 1, 2, 3, 4, 6]) if extra_merge_groups else rng.choice([0, 0, 1, 2])
        cls, mgs = [], []
        rest = []
        for kind, it in items:
            if kind == "c" and len(cls) < ncl:
                cls.append(it)
            elif kind == "m" and len(mgs) < nmg:
                mgs.append(it)
            else:
                rest.append((kind, it))
        items = rest
        if not cls and not mgs and items:
            kind, it = items.pop(0)
            (cls if kind == "c" else mgs).append(it)
        c.groups.append((cls, mgs))
    c.flags |= rng.randint(0, 7) & 0b101
    return c


def fence_case(rng, rows):
    # four one-block pickets a group, labels in four banks, every row the same labels
    c = Case("fence", 2)
    width_groups = 32
    labels = width_groups * 4
    c.labels_used = labels
    for y in range(rows):
        for g in range(width_groups):
            cls = []
            for k in range(4):
                label = g * 4 + k + 1
                cls.append((label, 1, rng.randint(0, 254), g * 8 + 2 * k, g * 8 + 2 * k, y))
            c.groups.append((cls, []))
    return c


def stair_case(rng, width_groups=32, shift=1, bar_rows=3, lead=0):
    # Pickets on lanes 1, 3, 5 and 7 of every group, group g starting a row later than group
    # g + 1 and all of them standing on a bar. A group closes its pickets on lanes 1, 3 and
    # 5 and the lane 7 picket carried from the group before. The last group of a row also
    # closes its own lane 7, so the carried closure comes fifth, in the labeller's extra
    # cycle, just as a burst of groups has filled the banks.
    c = Case("stair", 2)
    label_of = {}
    groups_top = [(width_groups - 1 - g + shift) % width_groups for g in range(width_groups)]

    def picket(g, k, y):
        if (g, k) not in label_of:
            label_of[(g, k)] = len(label_of) + 1
        x = g * 8 + 2 * k + 1
        return (label_of[(g, k)], 1, rng.randint(0, 254), x, x, y)

    def standing(g, y):
        return 0 <= g < width_groups and groups_top[g] <= y

    # background groups ahead of the stair move its bursts against the end of the bank clear
    c.groups = [([], [])] * lead

    for y in range(width_groups + 1):
        for g in range(width_groups):
            cls = []
            if standing(g, y):
                cls += [picket(g, k, y) for k in range(3)]
                if g == width_groups - 1:
                    cls.append(picket(g, 3, y))
            if standing(g - 1, y):
                cls.append(picket(g - 1, 3, y))
            c.groups.append((cls, []))

    # the first bar row merges every picket into the bar, four merges a group
    bar_label = len(label_of) + 1
    c.labels_used = bar_label
    for y in range(width_groups + 1, width_groups + 1 + bar_rows):
        for g in range(width_groups):
            cls = []
            mgs = []
            if y == width_groups + 1:
                mgs = [(bar_label, label_of[(g, k)]) for k in range(4)]
            if g == width_groups - 1:
                cls.append((bar_label, 8 * width_groups, rng.randint(0, 254 * 8 * width_groups),
                            0, 8 * width_groups - 1, y))
            c.groups.append((cls, mgs))
    return c


def holes_case(rng, rows):
    # FFFBFFFB: one label, two closures a group in one bank
    c = Case("holes", 2)
    c.labels_used = 1
    for y in range(rows):
        for g in range(64):
            cls = [(1, 3, 30, g * 8, g * 8 + 2, y), (1, 3, 30, g * 8 + 4, g * 8 + 6, y)]
            c.groups.append((cls, []))
    return c


def busy_case(rng, rows):
    # blobs: each group closes one or two runs of recently used labels
    c = Case("busy", 4)
    labels = 1000
    c.labels_used = labels
    next_label = 1
    active = []
    for y in range(rows):
        for g in range(128):
            cls = []
            for _ in range(rng.choice([0, 1, 1, 2])):
                if next_label <= labels and (not active or rng.random() < 0.05):
                    active.append(next_label)
                    next_label += 1
                if active:
                    cls.append(closure(rng.choice(active[-60:]), rng, y=y, count=rng.randint(1, 6)))
            mgs = []
            if len(active) > 2 and rng.random() < 0.01:
                a = rng.choice(active[1:])
                mgs.append((a, rng.randint(1, a - 1)))
            c.groups.append((cls, mgs))
    c.labels_used = max(1, next_label - 1)
    return c


def big_case(rng):
    # a full 1,024 x 1,024 frame in two labels merged into one component (count 2^20)
    c = Case("big", 1048576)
    c.labels_used = 2
    for y in range(1024):
        c.groups.append(([(1 + (y % 2), 1024, 1024 * 254, 0, 1023, y)], []))
    c.groups.append(([], [(2, 1)]))
    return c


def write(cases, path):
    out = []
    out.append(str(len(cases)))
    for c in cases:
        records, kept_count = c.expected()
        out.append(" ".join(str(v) for v in (c.labels_used, c.min_size, c.sink_blocks, c.flags,
                                              c.pass_no, c.rdy, c.stall, len(c.groups),
                                              kept_count)))
        for cls, mgs in c.groups:
            out.append(f"{len(cls)} {len(mgs)}")
            for it in cls:
                out.append(" ".join(str(v) for v in it))
            for it in mgs:
                out.append(" ".join(str(v) for v in it))
        for r in records:
            out.append(" ".join(str(v) for v in r))
    with open(path, "w") as f:
        f.write("\n".join(out) + "\n")


def main():
    seed = int(sys.argv[1])
    which = sys.argv[2]
    path = sys.argv[3]
    rng = random.Random(seed)
    cases = []
    if which == "random":
        cases.append(random_case(rng, "tiny", 1, 0, 1))
        cases.append(random_case(rng, "none", 0, 0, 2))
        cases.append(random_case(rng, "small", 12, 10, 0, rdy=30))
        cases.append(random_case(rng, "mid", 200, 150, 2, rdy=50, stall=20))
        cases.append(random_case(rng, "chains", 600, 100, 5, chains=3, rdy=20))
        cases.append(random_case(rng, "full", 1022, 900, 2, sink=True, rdy=40, stall=10))
        cases.append(random_case(rng, "large", 800, 300, 100000, chains=1))
        cases.append(random_case(rng, "min1", 300, 400, 1, rdy=70))
        cases.append(random_case(rng, "dense", 1022, 3000, 30, chains=2, sink=True))
        cases.append(big_case(rng))
    elif which == "fence":
        cases.append(fence_case(rng, 16))
    elif which == "stair":
        for lead in range(0, 64, 4):
            cases.append(stair_case(rng, lead=lead))
        cases.append(stair_case(rng, width_groups=29, shift=0))
        cases.append(stair_case(rng, width_groups=2, shift=0))
    elif which == "holes":
        cases.append(holes_case(rng, 16))
    elif which == "busy":
        cases.append(busy_case(rng, 64))
    write(cases, path)
    for c in cases:
        print(c.name, c.labels_used, len(c.groups), file=sys.stderr)


if __name__ == "__main__":
    main()
