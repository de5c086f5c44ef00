"""Corner cases of the reference model, each worked out by hand."""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tradewind_model as tm  # noqa: E402

ZERO_MODEL = (0, 0, 0, 0, 0, 0)

# With the zero model every prediction is 0, so these offsets are the residuals
# against weak_thr 10 and strong_thr 30.
OFFSETS = {".": (0, 0), "w": (20, 0), "s": (60, 0), "n": (0, 0)}


def config(width, height, min_size=2, weak_thr=10, strong_thr=30, conf_min=16):
    return tm.Config(width, height, weak_thr, strong_thr, conf_min, min_size)


def art(text):
    return [list(line.strip()) for line in text.strip().splitlines()]


def vector_groups(cfg, kinds, conf=200):
    words = np.zeros((cfg.height, cfg.columns), dtype=np.int64)
    for y, row in enumerate(kinds):
        for x, kind in enumerate(row):
            du, dv = OFFSETS[kind]
            words[y, x] = tm.vector_lane(du, dv, 0 if kind == "n" else conf)
    return tm.groups_from_arrays(cfg, words, 4)


def readback_groups(cfg, lanes):
    """lanes: rows of (mvx, mvy, conf, label, pass) tuples."""
    words = np.zeros((cfg.height, cfg.columns), dtype=np.int64)
    for y, row in enumerate(lanes):
        for x, (mvx, mvy, conf, label, pass_no) in enumerate(row):
            words[y, x] = tm.vector_lane(mvx, mvy, conf) | (tm.label_word(label, 0, 0, 1, pass_no) << 32)
    return tm.groups_from_arrays(cfg, words, 6)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def record_fields(record):
    return {
        "label": field(record, 0, 10),
        "root": field(record, 10, 10),
        "kept": field(record, 20, 1),
        "is_root": field(record, 21, 1),
        "count": field(record, 22, 21),
        "ressum": field(record, 43, 28),
        "xmin": field(record, 71, 10),
        "xmax": field(record, 81, 10),
        "ymin": field(record, 91, 10),
        "ymax": field(record, 101, 10),
    }


def components(result):
    """Blocks grouped by component, as sets of (y, x)."""
    roots = np.array(result.roots + [0] * (tm.LABELS - len(result.roots)))
    groups = {}
    for y, x in zip(*np.nonzero((result.labels > 0) & (result.labels < tm.SINK))):
        groups.setdefault(roots[result.labels[y, x]], set()).add((int(y), int(x)))
    return sorted(sorted(blocks) for blocks in groups.values())


# Labelling

def test_specification_example():
    labeller = tm.Labeller()
    labels, merges = labeller.label_group(0xFF, [0, 7, 7, 0, 0, 5, 5, 0, 3, 3], 0)
    assert labels == [3] * 8
    assert merges == [(5, 3), (7, 3)]


def test_new_labels_in_lane_order():
    # F = 10110001: segments at lanes 0, 2-3 and 7, nothing above
    labeller = tm.Labeller()
    labels, merges = labeller.label_group(0b10001101, [0] * 10, 0)
    assert labels == [1, 0, 2, 2, 0, 0, 0, 3]
    assert merges == []


def test_segments_joined_through_shared_candidate():
    # lanes 0-1 and 3-4 both touch P[2] = 6; lane 7 touches P[8] = 2 alone
    labeller = tm.Labeller()
    above = [0, 0, 0, 6, 0, 9, 0, 0, 0, 2]
    labels, merges = labeller.label_group(0b10011011, above, 0)
    assert labels == [6, 6, 0, 6, 6, 0, 0, 2]
    assert merges == [(9, 6)]


def test_u_shape():
    cfg = config(8, 4)
    kinds = art("""
        .s..s...
        .s..s...
        .s..s...
        .ssss...
    """)
    result = tm.run_pass(cfg, ZERO_MODEL, vector_groups(cfg, kinds))

    assert result.labels[0, 1] == 1 and result.labels[0, 4] == 2
    assert result.labels[3, 1:5].tolist() == [1, 1, 1, 1]
    assert result.merges == [(2, 1)]
    assert result.labels_used == 2 and result.kept_count == 1

    # one root with all ten blocks, and a record for the merged label too
    first = record_fields(result.records[0])
    second = record_fields(result.records[1])
    assert first == {"label": 1, "root": 1, "kept": 1, "is_root": 1, "count": 10, "ressum": 600,
                     "xmin": 1, "xmax": 4, "ymin": 0, "ymax": 3}
    assert second == {"label": 2, "root": 1, "kept": 1, "is_root": 0, "count": 0, "ressum": 0,
                      "xmin": 0, "xmax": 0, "ymin": 0, "ymax": 0}
    assert result.kept[1] and result.kept[2] and not result.kept[3]

    # 4 map groups, 2 records, 1 trailer
    assert len(result.map) == 7
    assert [field(word, 192, 2) for word in result.map] == [0, 0, 0, 0, 1, 1, 3]
    assert field(result.map[-1], 0, 46) == 2 | (1 << 10) | (1 << 44)


def test_chained_merges():
    table = tm.ActiveLabelTable()
    table.apply([(7, 5)], 6, 0)
    assert table.translate(7) == 5
    table.apply([(5, 3)], 6, 1)
    assert (table.translate(7), table.translate(5), table.translate(3)) == (3, 3, 3)

    cfg = config(40, 8, min_size=1)
    kinds = [["."] * 40 for _ in range(8)]
    for x, rows in ((26, range(0, 8)), (28, range(0, 8)), (11, range(1, 6)), (30, range(1, 8)),
                    (5, range(2, 6)), (32, range(2, 8)), (7, range(3, 8))):
        for y in rows:
            kinds[y][x] = "s"
    kinds[6][0:16] = ["s"] * 16
    result = tm.run_pass(cfg, ZERO_MODEL, vector_groups(cfg, kinds))

    # 7 into 5 at group 0 of row 6, then 5 into 3 at group 1
    assert result.labels[5, 5] == 5 and result.labels[5, 7] == 7 and result.labels[5, 11] == 3
    assert result.merges == [(7, 5), (5, 3)]
    assert result.merge_counts[6 * 5] == 1 and result.merge_counts[6 * 5 + 1] == 1
    assert result.labels[6, 0:8].tolist() == [5] * 8
    assert result.labels[6, 8:16].tolist() == [3] * 8
    assert result.labels[7, 7] == 3
    assert record_fields(result.records[6])["root"] == 3


# Active label table

def test_table_frees_after_one_row():
    table = tm.ActiveLabelTable()
    table.apply([(9, 4)], 3, 2)
    table.finish_group(3, 2)
    table.finish_group(3, 3)
    table.finish_group(4, 1)
    assert table.translate(9) == 4
    table.finish_group(4, 2)
    assert table.translate(9) == 9 and not table.entries


def test_table_drops_oldest_at_64():
    table = tm.ActiveLabelTable()
    for loser in range(100, 164):
        table.apply([(loser, 1)], 0, loser)
    assert not table.overflow and len(table.entries) == 64
    table.apply([(200, 2)], 1, 0)
    assert table.overflow and len(table.entries) == 64
    assert table.translate(100) == 100
    assert table.translate(101) == 1
    assert table.translate(200) == 2


def test_drop_before_free_sets_overflow():
    # the full table's oldest entry is freed after group 0 of row 1 anyway, but
    # the group's merge is added first and drops it
    table = tm.ActiveLabelTable()
    table.apply([(loser, 1) for loser in range(100, 164)], 0, 0)
    table.apply([(200, 2)], 1, 0)
    table.finish_group(1, 0)
    assert table.overflow
    assert [entry[0] for entry in table.entries] == [200]


def test_rewrite_keeps_entry_age():
    table = tm.ActiveLabelTable(capacity=2)
    table.apply([(7, 5)], 0, 0)
    table.apply([(5, 3)], 0, 1)
    assert table.translate(7) == 3
    table.apply([(9, 8)], 0, 2)
    assert table.translate(7) == 7 and table.translate(5) == 3 and table.translate(9) == 8


def rail_frame():
    # U closed at row 5 with labels 74 (left arm) into 1 (right arm), then 72
    # pickets on a rail at row 5. The U's entry is the oldest when the rail's
    # merges overflow the table, so row 6 reads label 74 again.
    cfg = config(176, 8)
    kinds = [["."] * 176 for _ in range(8)]
    for y in range(0, 6):
        kinds[y][20] = "s"
    for y in range(1, 6):
        kinds[y][2] = "s"
    for x in range(2, 21):
        kinds[5][x] = "s"
        kinds[6][x] = "s"
    for x in range(24, 24 + 2 * 72, 2):
        for y in range(8):
            kinds[y][x] = "s"
    for x in range(24, 167):
        kinds[5][x] = "s"
    return cfg, vector_groups(cfg, kinds)


def test_overflow_gives_same_components():
    cfg, groups = rail_frame()
    small = tm.run_pass(cfg, ZERO_MODEL, groups)
    large = tm.run_pass(cfg, ZERO_MODEL, groups, alt_capacity=10_000)

    assert small.flags["alt_overflow"] and not large.flags["alt_overflow"]
    assert small.labels[5, 2] == 74 and small.labels[5, 16] == 1
    assert small.labels[6, 2] == 74 and large.labels[6, 2] == 1
    assert small.merges.count((74, 1)) == 2 and large.merges.count((74, 1)) == 1

    assert components(small) == components(large)
    assert len(components(small)) == 2
    assert small.kept_count == large.kept_count == 2
    assert small.records[0] == large.records[0] and small.records[1] == large.records[1]


def flood_fill(mask):
    height, width = mask.shape
    seen = np.zeros(mask.shape, dtype=bool)
    found = []
    for y, x in zip(*np.nonzero(mask)):
        if seen[y, x]:
            continue
        seen[y, x] = True
        stack, blocks = [(y, x)], set()
        while stack:
            a, b = stack.pop()
            blocks.add((int(a), int(b)))
            for c in range(max(0, a - 1), min(height, a + 2)):
                for d in range(max(0, b - 1), min(width, b + 2)):
                    if mask[c, d] and not seen[c, d]:
                        seen[c, d] = True
                        stack.append((c, d))
        found.append(sorted(blocks))
    return sorted(found)


def test_components_match_flood_fill():
    # random frames against an 8-connected flood fill, with a full and a tiny table
    rng = np.random.default_rng(7)
    for _ in range(60):
        width, height = int(rng.integers(1, 40)), int(rng.integers(1, 12))
        cfg = config(width, height, min_size=int(rng.integers(0, 3)))
        draw = rng.random((height, width))
        kinds = np.where(draw < 0.35, "s", np.where(draw < 0.5, "w", ".")).tolist()
        groups = vector_groups(cfg, kinds)
        for capacity in (64, 1):
            result = tm.run_pass(cfg, ZERO_MODEL, groups, alt_capacity=capacity)
            assert components(result) == flood_fill(result.foreground & ~result.noise)


# Label exhaustion and the sink

def test_exhaustion_and_sink():
    # 1,024 vertical pairs in eight bands, so the last two pairs get 1,023
    cfg = config(256, 32, min_size=2)
    kinds = [["."] * 256 for _ in range(32)]
    for band in range(8):
        for x in range(0, 256, 2):
            kinds[3 * band][x] = "s"
            kinds[3 * band + 1][x] = "s"
    # a run below pair 1,022 and a sink pair: it keeps 1,022 and merges nothing
    for x in range(250, 253):
        kinds[23][x] = "s"
    # a large object after exhaustion
    for y in range(25, 29):
        for x in range(10, 21):
            kinds[y][x] = "s"

    result = tm.run_pass(cfg, ZERO_MODEL, vector_groups(cfg, kinds))
    assert result.labels_used == 1022
    assert result.labels[22, 250] == 1022 and result.labels[22, 252] == tm.SINK
    assert result.labels[23, 250:253].tolist() == [1022, 1022, 1022]
    assert np.all(result.labels[25:29, 10:21] == tm.SINK)
    assert result.merges == []
    assert result.sink_blocks == 4 + 44
    assert result.flags["sink_used"]

    assert len(result.records) == 1022
    assert record_fields(result.records[-1])["count"] == 5
    assert not result.kept[tm.SINK]
    trailer = result.trailer
    assert field(trailer, 0, 10) == 1022 and field(trailer, 20, 21) == 48 and field(trailer, 42, 1) == 1
    assert field(result.model_word, 148, 1) == 1


def test_sink_candidate_alone_gets_sink():
    labeller = tm.Labeller()
    labeller.labels_used = tm.LAST_LABEL
    labels, merges = labeller.label_group(0b00000111, [0, 1023, 0, 0, 0, 0, 0, 0, 0, 0], 0)
    assert labels == [1023, 1023, 1023, 0, 0, 0, 0, 0]
    assert merges == []
    labels, merges = labeller.label_group(0b00000001, [0, 1023, 40, 0, 0, 0, 0, 0, 0, 0], 1023)
    assert labels[0] == 40 and merges == []
    labels, merges = labeller.label_group(0b10000000, [0] * 10, 0)
    assert labels[7] == 1023 and labeller.labels_used == 1022


# Noise

NOISE_ART = """
    s.......
    ........
    ...s....
    ........
    .....s..
    .....w..
"""


def test_noise_blocks_use_no_label():
    kinds = art(NOISE_ART)
    cfg = config(8, 6, min_size=2)
    result = tm.run_pass(cfg, ZERO_MODEL, vector_groups(cfg, kinds))

    # (0,0) and (3,2) are noise; (5,4) has a weak block below and makes a pair
    assert result.noise[0, 0] and result.noise[2, 3] and not result.noise[4, 5]
    assert result.labels[0, 0] == 0 and result.labels[2, 3] == 0
    assert result.labels[4, 5] == 1 and result.labels[5, 5] == 1
    assert result.labels_used == 1 and len(result.records) == 1
    assert record_fields(result.records[0])["count"] == 2

    # a noise block keeps its foreground bit on the map
    lane = field(result.map[2], 24 * 3, 24)
    assert lane == tm.label_word(0, tm.STRONG, 1, 1, 1) | (60 << 16)


def test_no_noise_below_min_size_two():
    kinds = art(NOISE_ART)
    cfg = config(8, 6, min_size=1)
    result = tm.run_pass(cfg, ZERO_MODEL, vector_groups(cfg, kinds))
    assert not result.noise.any()
    assert result.labels[0, 0] == 1 and result.labels[2, 3] == 2 and result.labels[4, 5] == 3
    assert result.labels_used == 3 and result.kept_count == 3


def test_noise_below_is_class_not_foreground():
    # a weak block below with no strong neighbour of its own still counts
    kinds = art("""
        ........
        ..s.....
        ...w....
    """)
    cfg = config(8, 3, min_size=2)
    result = tm.run_pass(cfg, ZERO_MODEL, vector_groups(cfg, kinds))
    assert not result.noise[1, 2]
    assert result.labels[1, 2] == 1 and result.labels[2, 3] == 1


# Residual 254 and 255

def test_saturated_residual_and_no_vector():
    # model predicts (1500, 0); S is at -2048 (residual 3548, saturates to 254)
    cfg = config(8, 2, min_size=2, weak_thr=100, strong_thr=254)
    model = (1500 * 256, 0, 0, 0, 0, 0)
    lanes = [
        [(1500, 0, 200), (-2048, 0, 200), (1677, 0, 200), (0, 0, 0), (1677, 0, 200), (1500, 0, 200),
         (1754, 0, 200), (1753, 0, 200)],
        [(1500, 0, 200)] * 8,
    ]
    words = np.array([[tm.vector_lane(*lane) for lane in row] for row in lanes], dtype=np.int64)
    result = tm.run_pass(cfg, model, tm.groups_from_arrays(cfg, words, 4))

    assert result.residual[0].tolist() == [0, 254, 177, 255, 177, 0, 254, 253]
    assert result.cls[0].tolist() == [0, 2, 1, 3, 1, 0, 2, 1]

    # lane 2 is weak beside the saturated block, lane 4 only beside no vector
    assert result.foreground[0].tolist() == [0, 1, 1, 0, 0, 0, 1, 1]
    assert field(result.map[0], 24 * 3, 24) == tm.label_word(0, tm.NO_VECTOR, 0, 1, 1) | (255 << 16)
    assert field(result.map[0], 24 * 1, 24) == tm.label_word(1, tm.STRONG, 1, 1, 1) | (254 << 16)


# Fit selection

def test_confidence_zero_excluded_in_pass_two():
    cfg = config(8, 1, conf_min=0)
    row = [(40, 0, 200, 0, 1), (40, 0, 200, 0, 1), (0, 0, 0, 0, 1), (0, 0, 0, 0, 1),
           (40, 0, 1, 0, 1), (40, 0, 200, 0, 1), (0, 0, 0, 0, 1), (40, 0, 200, 0, 1)]
    result = tm.run_pass(cfg, ZERO_MODEL, readback_groups(cfg, [row]), np.zeros(1024, bool), 2)
    assert result.fitted[0].tolist() == [1, 1, 0, 0, 1, 1, 0, 1]
    assert result.sums["n"] == 5 and result.sums["su"] == 200 and result.sums["sx"] == 17

    cfg = config(8, 1, conf_min=16)
    result = tm.run_pass(cfg, ZERO_MODEL, readback_groups(cfg, [row]), np.zeros(1024, bool), 2)
    assert result.fitted[0].tolist() == [1, 1, 0, 0, 0, 1, 0, 1]
    assert result.sums["n"] == 4


def test_readback_label_selection():
    cfg = config(8, 1)
    kept = np.zeros(1024, bool)
    kept[5] = True
    labels = [0, 5, 6, 1023, 1022, 5, 0, 6]
    row = [(10 * x, 0, 200, label, 1) for x, label in enumerate(labels)]
    result = tm.run_pass(cfg, ZERO_MODEL, readback_groups(cfg, [row]), kept, 2)

    # 1,023 counts as foreground, like a kept label
    assert result.fitted[0].tolist() == [1, 0, 1, 0, 1, 0, 1, 1]
    assert result.sums["n"] == 5
    assert not result.flags["rb_mismatch"]


def test_readback_pass_field():
    cfg = config(4, 1)
    row = [(0, 0, 200, 0, 2), (0, 0, 200, 0, 2), (0, 0, 200, 0, 2), (0, 0, 200, 0, 2)]
    result = tm.run_pass(cfg, ZERO_MODEL, readback_groups(cfg, [row]), None, 3)
    assert not result.flags["rb_mismatch"]

    row[3] = (0, 0, 200, 0, 1)
    result = tm.run_pass(cfg, ZERO_MODEL, readback_groups(cfg, [row]), None, 3)
    assert result.flags["rb_mismatch"]
    assert field(result.model_word, 149, 1) == 1 and field(result.trailer, 43, 1) == 1


def test_invalid_lanes_ignored():
    # width 3: lanes 3 to 7 carry strong vectors and a wrong pass field
    cfg = config(3, 1, min_size=1)
    row = [(0, 0, 200, 0, 1)] * 3 + [(60, 0, 200, 9, 3)] * 5
    words = np.zeros((1, 8), dtype=np.int64)
    for x, (mvx, mvy, conf, label, pass_no) in enumerate(row):
        words[0, x] = tm.vector_lane(mvx, mvy, conf) | (tm.label_word(label, 0, 0, 1, pass_no) << 32)
    result = tm.run_pass(cfg, ZERO_MODEL, tm.groups_from_arrays(cfg, words, 6), None, 2)
    assert not result.flags["rb_mismatch"] and result.labels_used == 0
    assert result.sums["n"] == 3
    assert result.map[0] >> 72 == 0


def test_pass_one_fits_background_only():
    kinds = art("""
        .ws.n...
    """)
    cfg = config(8, 1, min_size=1)
    result = tm.run_pass(cfg, ZERO_MODEL, vector_groups(cfg, kinds))
    assert result.fitted[0].tolist() == [1, 0, 0, 1, 0, 1, 1, 1]


# Solver

def test_exact_plane():
    # u = 10 + 2x - 3y and v = -4 + y at (0,0), (1,0), (0,1)
    cfg = config(2, 2)
    row0 = [(10, -4, 200, 0, 1), (12, -4, 200, 0, 1)]
    row1 = [(7, -3, 200, 0, 1), (0, 0, 0, 0, 1)]
    result = tm.run_pass(cfg, ZERO_MODEL, readback_groups(cfg, [row0, row1]), None, 2)
    assert not result.singular
    assert result.model == (2560, 131072, -196608, -1024, 0, 65536)


def test_truncation_toward_zero():
    # least squares over (0,0) (1,0) (2,0) (0,1) with u = 0 and (1,1) with u = -1
    # gives u = 0.2 - 0.2x - 0.6y, so a0 = 51.2, a1 = -13107.2 and a2 = -39321.6
    sums = {"n": 5, "sx": 4, "sy": 2, "sxx": 6, "sxy": 1, "syy": 2,
            "su": -1, "sxu": -1, "syu": -1, "sv": 0, "sxv": 0, "syv": 0}
    model, singular = tm.solve(sums, ZERO_MODEL)
    assert not singular
    assert model == (51, -13107, -39321, 0, 0, 0)


def test_singular_without_fitted_blocks():
    cfg = config(8, 2)
    seed = (256, -2, 3, -256, 4, -5)
    result = tm.run_pass(cfg, seed, vector_groups(cfg, [["s"] * 8, ["n"] * 8]))
    assert result.sums["n"] == 0 and result.singular
    assert result.model == seed
    word = result.model_word
    assert [tm.to_signed(field(word, 24 * i, 24), 24) for i in range(6)] == list(seed)
    assert field(word, 144, 2) == 1 and field(word, 146, 1) == 1


def test_singular_single_column():
    # every fitted block at x = 0, so Sxx * n = Sx * Sx and det = 0
    cfg = config(8, 3)
    kinds = [list(".ssssss."), list(".ssssss."), list(".ssssss.")]
    kinds[0][7] = kinds[1][7] = kinds[2][7] = "n"
    result = tm.run_pass(cfg, ZERO_MODEL, vector_groups(cfg, kinds))
    assert result.sums["n"] == 3 and result.sums["sx"] == 0
    assert result.singular and result.model == ZERO_MODEL


def test_parameter_saturation():
    # u = 200x gives a1 = 13,107,200, and u = -200x gives -13,107,200
    cfg = config(2, 2)
    for slope, expected in ((200, tm.PARAM_MAX), (-200, tm.PARAM_MIN)):
        row0 = [(0, 0, 200, 0, 1), (slope, 0, 200, 0, 1)]
        row1 = [(0, 0, 200, 0, 1), (slope, 0, 200, 0, 1)]
        result = tm.run_pass(cfg, ZERO_MODEL, readback_groups(cfg, [row0, row1]), None, 2)
        assert result.model[1] == expected
        assert field(result.model_word, 24, 24) == expected & 0xFFFFFF
    assert tm.sat24(8_388_608) == 8_388_607 and tm.sat24(-8_388_609) == -8_388_608


def test_prediction_rounds_half_up():
    # a0 = 128 is half a quarter pel: 0.5 rounds to 1, and -0.5 rounds to 0
    px, py = tm.predict((128, 0, 0, -128, 0, 0), 1, 1)
    assert px[0, 0] == 1 and py[0, 0] == 0
    px, _ = tm.predict((0, 32768, 0, 0, 0, 0), 4, 1)
    assert px[0].tolist() == [0, 1, 1, 2]


# Passes

def test_trailer_without_labels():
    cfg = config(8, 2)
    result = tm.run_pass(cfg, ZERO_MODEL, vector_groups(cfg, [["."] * 8] * 2))
    assert len(result.map) == 3
    assert result.map[-1] == (3 << 192) | (1 << 44)
    assert sum(field(word, 193, 1) for word in result.map) == 1


def test_kept_flags_and_model_carried():
    cfg = config(8, 4, min_size=3)
    kinds = art("""
        .s....s.
        .s....s.
        .s......
        ........
    """)
    case = tm.run_case(cfg, ZERO_MODEL, vector_groups(cfg, kinds), (1, 2, 3))
    first, second, third = case.passes

    # label 1 is kept (3 blocks), label 2 dropped (2 blocks)
    assert first.kept[1] and not first.kept[2]
    assert first.sums["n"] == 27 and second.sums["n"] == 29 and third.sums["n"] == 29

    readback = tm.arrays_from_groups(cfg, case.inputs[2], 6)
    assert ((readback[0, 1] >> 32) & 0x3FF) == 1 and ((readback[0, 1] >> 46) & 3) == 2
    assert not second.flags["rb_mismatch"] and not third.flags["rb_mismatch"]
    assert [field(result.model_word, 144, 2) for result in case.passes] == [1, 2, 3]


def test_extra_cycles():
    result = tm.run_pass(config(8, 1), ZERO_MODEL, vector_groups(config(8, 1), [["."] * 8]))
    result.merge_counts = np.array([0, 1, 2, 3, 4, 5, 6])
    assert result.extra_cycles == 0 + 0 + 0 + 1 + 1 + 2 + 2


# Full frame

def test_full_frame_one_component():
    cfg = tm.Config(1024, 1024, 10, 30, 16, 2)
    words = np.full((1024, 1024), tm.vector_lane(60, 0, 200), dtype=np.int64)
    result = tm.run_pass(cfg, ZERO_MODEL, tm.groups_from_arrays(cfg, words, 4))
    assert result.labels_used == 1 and result.kept_count == 1
    record = record_fields(result.records[0])
    assert record["count"] == 1_048_576
    assert record["ressum"] == 1_048_576 * 60
    assert (record["xmax"], record["ymax"]) == (1023, 1023)
    assert len(result.map) == 131_072 + 2


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
