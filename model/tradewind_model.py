"""Bit-exact reference model of Tradewind-MOS."""

from dataclasses import dataclass, field

import numpy as np

LANES = 8
LABELS = 1024
LAST_LABEL = 1022
SINK = 1023
ALT_ENTRIES = 64

RES_SAT = 254
RES_NO_VECTOR = 255

BACKGROUND = 0
WEAK = 1
STRONG = 2
NO_VECTOR = 3

COUNT_MASK = (1 << 21) - 1
RESSUM_MASK = (1 << 28) - 1
PARAM_MIN = -(1 << 23)
PARAM_MAX = (1 << 23) - 1

MAP_RECORD_BIT = 192
MAP_LAST_BIT = 193


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat24(value):
    return max(PARAM_MIN, min(PARAM_MAX, value))


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


@dataclass(frozen=True)
class Config:
    width: int
    height: int
    weak_thr: int
    strong_thr: int
    conf_min: int
    min_size: int

    def __post_init__(self):
        if not (1 <= self.width <= 1024 and 1 <= self.height <= 1024):
            raise ValueError("frame size out of range")

    @classmethod
    def from_registers(cls, frame, thresh, min_size):
        return cls(
            width=(frame & 0x3FF) + 1,
            height=((frame >> 16) & 0x3FF) + 1,
            weak_thr=thresh & 0xFF,
            strong_thr=(thresh >> 8) & 0xFF,
            conf_min=(thresh >> 16) & 0xFF,
            min_size=min_size & COUNT_MASK,
        )

    @property
    def frame_register(self):
        return (self.width - 1) | ((self.height - 1) << 16)

    @property
    def thresh_register(self):
        return self.weak_thr | (self.strong_thr << 8) | (self.conf_min << 16)

    @property
    def min_size_register(self):
        return self.min_size

    @property
    def groups_per_row(self):
        return (self.width + LANES - 1) // LANES

    @property
    def group_count(self):
        return self.groups_per_row * self.height

    @property
    def columns(self):
        return self.groups_per_row * LANES


# Port words

def vector_lane(mvx, mvy, conf):
    return (mvx & 0xFFF) | ((mvy & 0xFFF) << 12) | ((conf & 0xFF) << 24)


def label_word(label, cls, foreground, valid, pass_no):
    return label | (cls << 10) | (foreground << 12) | (valid << 13) | (pass_no << 14)


def pack_lanes(lanes, width):
    word = 0
    for index, lane in enumerate(lanes):
        word |= int(lane) << (width * index)
    return word


def unpack_lanes(word, width):
    mask = (1 << width) - 1
    return [(word >> (width * index)) & mask for index in range(LANES)]


def map_word(data, record=False, last=False):
    return data | (int(record) << MAP_RECORD_BIT) | (int(last) << MAP_LAST_BIT)


def groups_from_arrays(cfg, lane_words, lane_bytes):
    """Pack an array of lane words (height x columns) into group words."""
    lane_words = np.asarray(lane_words, dtype=np.uint64)
    columns = lane_words.shape[1]
    raw = np.zeros(lane_words.shape + (lane_bytes,), dtype=np.uint8)
    for byte in range(lane_bytes):
        raw[..., byte] = (lane_words >> np.uint64(8 * byte)) & np.uint64(0xFF)
    raw = raw.reshape(lane_words.shape[0], columns // LANES, LANES * lane_bytes)
    return [int.from_bytes(group.tobytes(), "little") for row in raw for group in row]


def arrays_from_groups(cfg, groups, lane_bytes):
    if len(groups) != cfg.group_count:
        raise ValueError(f"expected {cfg.group_count} groups, got {len(groups)}")
    raw = b"".join(int(word).to_bytes(LANES * lane_bytes, "little") for word in groups)
    lanes = np.frombuffer(raw, dtype=np.uint8).reshape(cfg.height, cfg.columns, lane_bytes)
    words = np.zeros((cfg.height, cfg.columns), dtype=np.int64)
    for byte in range(lane_bytes):
        words |= lanes[..., byte].astype(np.int64) << (8 * byte)
    return words


@dataclass
class Blocks:
    mvx: np.ndarray
    mvy: np.ndarray
    conf: np.ndarray
    valid: np.ndarray
    rb_label: np.ndarray = None
    rb_pass: np.ndarray = None


def decode_groups(cfg, groups, readback):
    words = arrays_from_groups(cfg, groups, 6 if readback else 4)

    mvx = words & 0xFFF
    mvx = np.where(mvx >= 0x800, mvx - 0x1000, mvx)
    mvy = (words >> 12) & 0xFFF
    mvy = np.where(mvy >= 0x800, mvy - 0x1000, mvy)
    conf = (words >> 24) & 0xFF

    valid = np.zeros((cfg.height, cfg.columns), dtype=bool)
    valid[:, :cfg.width] = True

    blocks = Blocks(mvx=mvx, mvy=mvy, conf=conf, valid=valid)
    if readback:
        word = (words >> 32) & 0xFFFF
        blocks.rb_label = word & 0x3FF
        blocks.rb_pass = (word >> 14) & 0x3
    return blocks


# Classification

def predict(model, columns, height):
    a0, a1, a2, a3, a4, a5 = (int(value) for value in model)
    x = np.arange(columns, dtype=np.int64)[None, :]
    y = np.arange(height, dtype=np.int64)[:, None]
    px = (a0 * 256 + a1 * x + a2 * y + 32768) >> 16
    py = (a3 * 256 + a4 * x + a5 * y + 32768) >> 16
    return px, py


def classify(cfg, model, blocks):
    px, py = predict(model, cfg.columns, cfg.height)
    residual = np.abs(blocks.mvx - px) + np.abs(blocks.mvy - py)
    residual = np.minimum(residual, RES_SAT)
    no_vector = blocks.conf == 0
    residual = np.where(no_vector, RES_NO_VECTOR, residual)

    cls = np.full(residual.shape, BACKGROUND, dtype=np.int64)
    cls[residual >= cfg.weak_thr] = WEAK
    cls[residual >= cfg.strong_thr] = STRONG
    cls[no_vector] = NO_VECTOR

    cls[~blocks.valid] = BACKGROUND
    residual = np.where(blocks.valid, residual, 0)
    return residual, cls


# Neighbourhood

def shifted(mask, dy, dx):
    """mask[y + dy, x + dx], False outside the array."""
    height, columns = mask.shape
    out = np.zeros_like(mask)
    ys = slice(max(0, -dy), min(height, height - dy))
    xs = slice(max(0, -dx), min(columns, columns - dx))
    ys_src = slice(max(0, dy), min(height, height + dy))
    xs_src = slice(max(0, dx), min(columns, columns + dx))
    out[ys, xs] = mask[ys_src, xs_src]
    return out


def neighbourhood(cfg, cls):
    strong = cls == STRONG
    weak = cls == WEAK

    near_strong = np.zeros_like(strong)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            if dy or dx:
                near_strong |= shifted(strong, dy, dx)
    foreground = strong | (weak & near_strong)

    noise = np.zeros_like(foreground)
    if cfg.min_size >= 2:
        joined = shifted(foreground, 0, -1) | shifted(foreground, 0, 1)
        for dx in (-1, 0, 1):
            joined |= shifted(foreground, -1, dx)
        active = strong | weak
        for dx in (-1, 0, 1):
            joined |= shifted(active, 1, dx)
        noise = foreground & ~joined
    return foreground, noise


# Active label table

class ActiveLabelTable:

    def __init__(self, capacity=ALT_ENTRIES):
        self.capacity = capacity
        self.entries = []
        self.by_loser = {}
        self.overflow = False

    def translate(self, label):
        entry = self.by_loser.get(label)
        return entry[1] if entry is not None else label

    def apply(self, merges, y, g):
        if not merges:
            return
        rewrite = dict(merges)
        for entry in self.entries:
            if entry[1] in rewrite:
                entry[1] = rewrite[entry[1]]

        for loser, winner in merges:
            if len(self.entries) == self.capacity:
                dropped = self.entries.pop(0)
                del self.by_loser[dropped[0]]
                self.overflow = True
            assert loser not in self.by_loser, "two live entries for one loser"
            entry = [loser, winner, y, g]
            self.entries.append(entry)
            self.by_loser[loser] = entry

    def finish_group(self, y, g):
        if not self.entries:
            return
        kept = []
        for entry in self.entries:
            if entry[2] == y - 1 and entry[3] == g:
                del self.by_loser[entry[0]]
            else:
                kept.append(entry)
        self.entries = kept


# Labeller

def _segments(mask):
    runs = []
    lane = 0
    while lane < LANES:
        if mask >> lane & 1:
            start = lane
            while lane < LANES and mask >> lane & 1:
                lane += 1
            runs.append((start, lane - 1))
        else:
            lane += 1
    return tuple(runs)


SEGMENTS = tuple(_segments(mask) for mask in range(256))


class Labeller:

    def __init__(self, alt_capacity=ALT_ENTRIES):
        self.table = ActiveLabelTable(alt_capacity)
        self.labels_used = 0
        self.sink_used = False

    def new_label(self):
        if self.labels_used == LAST_LABEL:
            self.sink_used = True
            return SINK
        self.labels_used += 1
        return self.labels_used

    def label_group(self, mask, above, left):
        """Label one group.

        mask has bit i set for a foreground lane i (noise cleared), above holds
        P[-1..8] and left is W. Returns the eight lane labels and the merges
        (loser, winner) in ascending order of loser, without touching the table.
        """
        labels = [0] * LANES
        segments = SEGMENTS[mask]
        if not segments:
            return labels, []

        translate = self.table.translate
        window = [translate(label) for label in above]
        left = translate(left)

        candidates = []
        for first, last in segments:
            found = {window[k + 1] for k in range(first - 1, last + 2)}
            if first == 0:
                found.add(left)
            found.discard(0)
            candidates.append(found)

        # local components
        component = list(range(len(segments)))
        for a in range(len(segments)):
            for b in range(a + 1, len(segments)):
                if (candidates[a] & candidates[b]) - {SINK}:
                    old, new = component[b], component[a]
                    component = [new if c == old else c for c in component]

        merges = []
        chosen = {}
        for index, (first, last) in enumerate(segments):
            key = component[index]
            if key not in chosen:
                members = [k for k in range(len(segments)) if component[k] == key]
                real = set().union(*(candidates[k] for k in members)) - {SINK}
                if real:
                    winner = min(real)
                    merges.extend((loser, winner) for loser in real if loser != winner)
                    chosen[key] = winner
                elif SINK in candidates[index]:
                    chosen[key] = SINK
                else:
                    chosen[key] = self.new_label()
            if chosen[key] == SINK:
                self.sink_used = True
            for lane in range(first, last + 1):
                labels[lane] = chosen[key]

        merges.sort()
        return labels, merges


def label_frame(cfg, active, alt_capacity=ALT_ENTRIES):
    """Raster-order labelling; returns labels, merges and per-group merge counts."""
    labeller = Labeller(alt_capacity)
    table = labeller.table
    groups_per_row = cfg.groups_per_row
    columns = cfg.columns

    weights = (1 << np.arange(LANES)).astype(np.int64)
    masks = (active.reshape(cfg.height, groups_per_row, LANES).astype(np.int64) * weights).sum(axis=2)
    masks = masks.tolist()

    labels = np.zeros((cfg.height, columns), dtype=np.int64)
    merge_counts = np.zeros(cfg.group_count, dtype=np.int64)
    all_merges = []

    above = [0] * (columns + 2)
    for y in range(cfg.height):
        row = [0] * (columns + 2)
        row_masks = masks[y]
        for g in range(groups_per_row):
            mask = row_masks[g]
            if mask:
                base = LANES * g
                lane_labels, merges = labeller.label_group(mask, above[base:base + 10], row[base])
                row[base + 1:base + 1 + LANES] = lane_labels
                if merges:
                    table.apply(merges, y, g)
                    all_merges.extend(merges)
                    merge_counts[y * groups_per_row + g] = len(merges)
            table.finish_group(y, g)
        labels[y] = row[1:columns + 1]
        above = row

    return labels, all_merges, merge_counts, labeller


# Statistics and resolve

@dataclass
class Component:
    count: int = 0
    ressum: int = 0
    xmin: int = 1023
    xmax: int = 0
    ymin: int = 1023
    ymax: int = 0


def resolve(cfg, labels, residual, merges, labels_used):
    flat = labels.ravel()
    used = (flat > 0) & (flat < SINK)
    label_list = flat[used]
    counts = np.bincount(label_list, minlength=LABELS)
    ressums = np.bincount(label_list, weights=residual.ravel()[used].astype(np.float64), minlength=LABELS)

    ys, xs = np.nonzero((labels > 0) & (labels < SINK))
    box_labels = labels[ys, xs]
    xmin = np.full(LABELS, 1023, dtype=np.int64)
    xmax = np.zeros(LABELS, dtype=np.int64)
    ymin = np.full(LABELS, 1023, dtype=np.int64)
    ymax = np.zeros(LABELS, dtype=np.int64)
    np.minimum.at(xmin, box_labels, xs)
    np.maximum.at(xmax, box_labels, xs)
    np.minimum.at(ymin, box_labels, ys)
    np.maximum.at(ymax, box_labels, ys)

    # union by smallest root
    parent = list(range(LABELS))

    def find(label):
        while parent[label] != label:
            parent[label] = parent[parent[label]]
            label = parent[label]
        return label

    for loser, winner in merges:
        a, b = find(loser), find(winner)
        if a != b:
            parent[max(a, b)] = min(a, b)

    roots = [0] * LABELS
    components = {}
    for label in range(1, labels_used + 1):
        root = find(label)
        roots[label] = root
        comp = components.setdefault(root, Component())
        comp.count += int(counts[label])
        comp.ressum += int(round(ressums[label]))
        comp.xmin = min(comp.xmin, int(xmin[label]))
        comp.xmax = max(comp.xmax, int(xmax[label]))
        comp.ymin = min(comp.ymin, int(ymin[label]))
        comp.ymax = max(comp.ymax, int(ymax[label]))

    kept = np.zeros(LABELS, dtype=bool)
    records = []
    for label in range(1, labels_used + 1):
        root = roots[label]
        comp = components[root]
        is_kept = comp.count >= cfg.min_size
        kept[label] = is_kept
        record = label | (root << 10) | (int(is_kept) << 20)
        if root == label:
            record |= 1 << 21
            record |= (comp.count & COUNT_MASK) << 22
            record |= (comp.ressum & RESSUM_MASK) << 43
            record |= comp.xmin << 71
            record |= comp.xmax << 81
            record |= comp.ymin << 91
            record |= comp.ymax << 101
        records.append(record)

    kept_count = sum(1 for root, comp in components.items() if comp.count >= cfg.min_size)
    return records, kept, kept_count, roots, components


# Least-squares fit

SUM_NAMES = ("n", "sx", "sy", "sxx", "sxy", "syy", "su", "sxu", "syu", "sv", "sxv", "syv")


def fit_sums(fitted, mvx, mvy):
    ys, xs = np.nonzero(fitted)
    u = mvx[ys, xs]
    v = mvy[ys, xs]
    values = (
        len(xs),
        xs.sum(), ys.sum(),
        (xs * xs).sum(), (xs * ys).sum(), (ys * ys).sum(),
        u.sum(), (xs * u).sum(), (ys * u).sum(),
        v.sum(), (xs * v).sum(), (ys * v).sum(),
    )
    return dict(zip(SUM_NAMES, (int(value) for value in values)))


def solve(sums, fallback):
    """Integer cofactor solve; returns (model, singular)."""
    n, sx, sy = sums["n"], sums["sx"], sums["sy"]
    sxx, sxy, syy = sums["sxx"], sums["sxy"], sums["syy"]

    c00 = sxx * syy - sxy * sxy
    c01 = sxy * sy - sx * syy
    c02 = sx * sxy - sxx * sy
    c11 = n * syy - sy * sy
    c12 = sx * sy - n * sxy
    c22 = n * sxx - sx * sx
    det = n * c00 + sx * c01 + sy * c02
    if det == 0:
        return tuple(fallback), True

    model = []
    for s, sx_m, sy_m in ((sums["su"], sums["sxu"], sums["syu"]), (sums["sv"], sums["sxv"], sums["syv"])):
        n0 = c00 * s + c01 * sx_m + c02 * sy_m
        n1 = c01 * s + c11 * sx_m + c12 * sy_m
        n2 = c02 * s + c12 * sx_m + c22 * sy_m
        model.append(sat24(trunc_div(n0 * 256, det)))
        model.append(sat24(trunc_div(n1 * 65536, det)))
        model.append(sat24(trunc_div(n2 * 65536, det)))
    return tuple(model), False


def model_word(model, pass_no, singular, flags, kept_count):
    word = 0
    for index, value in enumerate(model):
        word |= (value & 0xFFFFFF) << (24 * index)
    word |= pass_no << 144
    word |= int(singular) << 146
    word |= int(flags["alt_overflow"]) << 147
    word |= int(flags["sink_used"]) << 148
    word |= int(flags["rb_mismatch"]) << 149
    word |= kept_count << 150
    return word


# Pass and case

@dataclass
class PassResult:
    pass_no: int
    map: list
    model_word: int
    model: tuple
    singular: bool
    kept: np.ndarray
    merge_counts: np.ndarray
    labels: np.ndarray
    residual: np.ndarray
    cls: np.ndarray
    foreground: np.ndarray
    noise: np.ndarray
    fitted: np.ndarray
    merges: list
    records: list
    roots: list
    labels_used: int
    kept_count: int
    sink_blocks: int
    flags: dict
    sums: dict

    @property
    def extra_cycles(self):
        return int(np.sum((np.maximum(self.merge_counts - 2, 0) + 1) // 2))

    @property
    def map_groups(self):
        return self.map[:len(self.merge_counts)]

    @property
    def trailer(self):
        return self.map[-1]


def map_lanes(cfg, pass_no, labels, residual, cls, foreground, valid):
    lane = (labels | (cls << 10) | (foreground.astype(np.int64) << 12)
            | (1 << 13) | (pass_no << 14) | (residual << 16))
    return np.where(valid, lane, 0)


def run_pass(cfg, model, groups, kept_prev=None, pass_no=1, alt_capacity=ALT_ENTRIES):
    """Run one pass.

    groups are vector group words for pass 1 and readback group words for
    passes 2 and 3. kept_prev holds the previous pass's 1,024 kept flags.
    """
    if pass_no not in (1, 2, 3):
        raise ValueError("pass must be 1, 2 or 3")
    readback = pass_no != 1
    blocks = decode_groups(cfg, groups, readback)
    valid = blocks.valid

    residual, cls = classify(cfg, model, blocks)
    foreground, noise = neighbourhood(cfg, cls)
    labels, merges, merge_counts, labeller = label_frame(cfg, foreground & ~noise, alt_capacity)
    records, kept, kept_count, roots, _ = resolve(cfg, labels, residual, merges, labeller.labels_used)
    sink_blocks = int(np.count_nonzero(labels == SINK))

    # fit selection
    confident = valid & (blocks.conf != 0) & (blocks.conf >= cfg.conf_min)
    rb_mismatch = False
    if readback:
        if kept_prev is None:
            kept_prev = np.zeros(LABELS, dtype=bool)
        kept_prev = np.asarray(kept_prev, dtype=bool)
        rb_label = blocks.rb_label
        background = (rb_label == 0) | ((rb_label < SINK) & ~kept_prev[rb_label])
        fitted = confident & background
        rb_mismatch = bool(np.any(valid & (blocks.rb_pass != pass_no - 1)))
    else:
        fitted = confident & (cls == BACKGROUND)

    sums = fit_sums(fitted, blocks.mvx, blocks.mvy)
    result, singular = solve(sums, model)

    flags = {
        "alt_overflow": labeller.table.overflow,
        "sink_used": labeller.sink_used,
        "rb_mismatch": rb_mismatch,
    }

    # map transfers
    lanes = map_lanes(cfg, pass_no, labels, residual, cls, foreground, valid)
    transfers = groups_from_arrays(cfg, lanes, 3)
    transfers += [map_word(record, record=True) for record in records]
    trailer = (labeller.labels_used | (kept_count << 10) | ((sink_blocks & COUNT_MASK) << 20)
               | (int(flags["alt_overflow"]) << 41) | (int(flags["sink_used"]) << 42)
               | (int(flags["rb_mismatch"]) << 43) | (pass_no << 44))
    transfers.append(map_word(trailer, record=True, last=True))

    return PassResult(
        pass_no=pass_no,
        map=transfers,
        model_word=model_word(result, pass_no, singular, flags, kept_count),
        model=result,
        singular=singular,
        kept=kept,
        merge_counts=merge_counts,
        labels=labels,
        residual=residual,
        cls=cls,
        foreground=foreground,
        noise=noise,
        fitted=fitted,
        merges=merges,
        records=records,
        roots=roots,
        labels_used=labeller.labels_used,
        kept_count=kept_count,
        sink_blocks=sink_blocks,
        flags=flags,
        sums=sums,
    )


def readback_groups(cfg, vector_words, result):
    """Readback as the DMA reader returns it: the pass's vectors with its map label words."""
    map_label = arrays_from_groups(cfg, result.map_groups, 3) & 0xFFFF
    return groups_from_arrays(cfg, vector_words | (map_label << 32), 6)


@dataclass
class CaseResult:
    cfg: Config
    seed: tuple
    passes: list = field(default_factory=list)
    inputs: list = field(default_factory=list)


def run_case(cfg, seed, vector_groups, passes=(1,), craft=None, alt_capacity=ALT_ENTRIES):
    """Run a frame's passes in order, carrying the model and kept flags.

    craft(pass_no, groups) may replace the input groups of a pass.
    """
    case = CaseResult(cfg=cfg, seed=tuple(seed))
    model = tuple(seed)
    kept = np.zeros(LABELS, dtype=bool)
    vector_words = arrays_from_groups(cfg, vector_groups, 4)
    previous = None

    for pass_no in passes:
        if pass_no == 1:
            groups = list(vector_groups)
        else:
            groups = readback_groups(cfg, vector_words, previous)
        if craft is not None:
            groups = craft(pass_no, groups)

        result = run_pass(cfg, model, groups, kept, pass_no, alt_capacity)
        case.inputs.append(groups)
        case.passes.append(result)

        if pass_no != 1:
            vector_words = arrays_from_groups(cfg, groups, 6) & 0xFFFFFFFF
        model = result.model
        kept = result.kept
        previous = result
    return case
