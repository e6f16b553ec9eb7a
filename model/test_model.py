import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dgs_model as model

# Setting DGS_MODEL_TEST_SKEW to a nonzero value shifts the hand-computed blend
# value and the creation numbers of the tile row test, so the suite can be seen
# to fail on a wrong expectation.
SKEW = int(os.environ.get("DGS_MODEL_TEST_SKEW", "0"))

CONFIG = model.Config(width=512, height=64, gain_short=4096, gain_long=256, clip_level=4000,
                      dark_level=64, score_weights=0x1010)


def quad(short, medium, long):
    return np.asarray([[short, medium, long]], dtype=np.int64)


# BLEND

def test_blend_one_quad():
    # Gr: s_n 6400, m_n 16000, l_n 15600, k = 100 >> 4 = 6, nominal only:
    #     (4096*6*15600 + 4096*10*16000 + 32768) >> 16 = 15850
    # R:  medium and long clipped, W = (2048, 1024, 512, 512):
    #     E_s = 16*1024 + 2048*16 = 49152, E_m = E_l = 8192
    #     (49152*70400 + 8192*65520 + 8192*16380 + 32768) >> 16 = 63038
    raw = quad([100, 1100, 0, 0], [1000, 4095, 0, 0], [3900, 4095, 0, 0])
    nominal = model.blend(raw, np.asarray([[4096, 0, 0, 0]]), CONFIG)
    mixed = model.blend(raw, np.asarray([[2048, 1024, 512, 512]]), CONFIG)
    assert nominal[0, 0] == 15850 + SKEW
    assert mixed[0, 1] == 63038
    assert nominal[0, 2] == 0 and nominal[0, 3] == 0


def test_normalize_saturates():
    config = model.Config.from_registers({"GAIN_SHORT": 65535, "GAIN_LONG": 0x1FFFF})
    short, medium, long = model.normalize(quad([4095, 1, 0, 0], [4095] * 4, [4095, 0, 0, 0]), config)
    assert short[0, 0] == model.SAT20 and short[0, 1] == 65535 >> 6
    assert medium[0, 0] == 65520 and long[0, 0] == model.SAT20


# MASK

def test_mask_terms():
    # short disagrees: |4*6400 - 4*12800| = 25600 > 256 << 4
    flag, clipped, dark = model.mask(quad([100] * 4, [800] * 4, [3200] * 4), CONFIG)
    assert flag[0] and not clipped.any() and not dark.any()
    # consistent exposures, then the same with the medium clipped
    flag, _, _ = model.mask(quad([200] * 4, [800] * 4, [3200] * 4), CONFIG)
    assert not flag[0]
    flag, clipped, _ = model.mask(quad([100] * 4, [4000, 800, 800, 800], [4095] * 4), CONFIG)
    assert not flag[0] and clipped[0, 1] and clipped[0, 2]


# INTERPOLATION

def test_interpolation_ramp():
    # two tiles, nominal beside (1, 15, 0, 0): the short weight climbs by
    # 16 * 15 per quad from x = 25 to x = 40, centred on the boundary at 32
    weights = np.asarray([[[16, 0, 0, 0], [1, 15, 0, 0]]])
    x = np.arange(64)
    w = model.quad_weights(x, np.zeros(64, dtype=np.int64), weights)
    expected = 240 * np.clip(x - 24, 0, 16)
    assert (w[:, 1] == expected).all()
    assert (w.sum(axis=1) == 4096).all()
    assert w[24, 1] == 0 and w[25, 1] == 240 and w[40, 1] == 3840


def test_interpolation_edges():
    # partial edge tiles: 260 quads wide has 9 tile columns, and the last ramps from 256
    weights = np.zeros((2, 9, 4), dtype=np.int64)
    weights[..., 0] = 16
    weights[:, 8] = (6, 0, 0, 10)
    w = model.quad_weights(np.asarray([240, 255, 256, 259]), np.asarray([0, 0, 40, 40]), weights)
    # x = 255: tiles 7 and 8, fx = 15 - 8 = 7; x = 256: fx = 8; x = 259: fx = 19 - 8 = 11
    assert list(w[:, 3]) == [0, 16 * 7 * 10, 16 * 8 * 10, 16 * 11 * 10]


# SCORES

def test_score_ties():
    # totals: A, C(s), C(m), C(l), D(s), D(m), D(l), weights 16 and 16
    totals = np.asarray([
        [10, 1, 0, 2, 0, 1, 0],   # short = medium > long: medium
        [10, 1, 2, 1, 0, 0, 0],   # short = long > medium: short
        [10, 0, 0, 0, 0, 0, 0],   # all equal: medium
        [10, 0, 1, 0, 3, 0, 0],   # long alone best
    ])
    sources, scores = model.region_sources(totals, CONFIG)
    assert list(sources) == [2, 1, 2, 3]
    assert list(scores[0]) == [144, 144, 128]


# REGIONS AND LABELS

def stripes_grid():
    # stripes C (x 30), B (x 18), A (x 6) created in rows 0, 1, 2, joined by row 5
    flags = np.zeros((12, 40), dtype=bool)
    flags[0:, 30:32] = True
    flags[1:, 18:20] = True
    flags[2:, 6:8] = True
    flags[5, 6:32] = True
    return flags


def test_three_region_merge():
    flags = stripes_grid()
    bits = np.zeros(flags.shape + (3,), dtype=bool)
    labeling = model.label_regions(flags, bits, bits)
    assert list(labeling.new_per_row[:4]) == [1, 1, 1, 0]
    assert labeling.merges_per_row[5] == 2 and labeling.merges_per_row.sum() == 2
    assert labeling.totals.shape[0] == 1 and labeling.totals[0, 0] == flags.sum()
    count = model.count_labels(labeling)
    assert (count.regions, count.peak) == (3, 3)


def test_diagonal_contact():
    flags = np.zeros((4, 8), dtype=bool)
    flags[0, 1] = flags[1, 2] = flags[2, 1] = flags[3, 0] = True
    flags[0, 6] = True
    bits = np.zeros(flags.shape + (3,), dtype=bool)
    labeling = model.label_regions(flags, bits, bits)
    assert labeling.totals.shape[0] == 2 and sorted(labeling.totals[:, 0]) == [1, 4]


def specks(rows, per_row, width=64):
    flags = np.zeros((rows, width), dtype=bool)
    for y in range(rows):
        flags[y, 2 * (y % 2):4 * per_row:4] = True
    return flags


def test_label_life():
    bits = np.zeros((8, 64, 3), dtype=bool)
    # specks live for three rows: 4 a row peak at 12, below 16 - 3
    count = model.count_labels(model.label_regions(specks(8, 4), bits, bits), labels=16)
    assert (count.regions, count.peak, count.labels_exhausted) == (32, 12, False)
    # 5 a row: row 2 takes 3 more labels, the 14th region finds none
    count = model.count_labels(model.label_regions(specks(8, 5), bits, bits), labels=16)
    assert (count.regions, count.peak, count.labels_exhausted) == (13, 13, True)


def test_merged_label_freed_after_one_row():
    # a V merges in row 1: its loser is free from row 3, its root from row 4
    bits = np.zeros((5, 16, 3), dtype=bool)
    flags = np.zeros((5, 16), dtype=bool)
    flags[0, 1] = flags[0, 3] = flags[1, 2] = True
    flags[3, 8] = flags[3, 10] = True
    count = model.count_labels(model.label_regions(flags, bits, bits), labels=6)
    assert (count.regions, count.peak, count.labels_exhausted) == (4, 3, False)
    flags[3, 12] = True
    count = model.count_labels(model.label_regions(flags, bits, bits), labels=6)
    assert (count.regions, count.peak, count.labels_exhausted) == (4, 3, True)


# CREATION NUMBERS

def numbering(flags):
    bits = np.zeros(flags.shape + (3,), dtype=bool)
    return model.label_regions(flags, bits, bits)


def test_number_from_tile_row_above():
    # speck B is tile (0, 1)'s first quad in row 3 and takes number 0; bar A takes 1 in row 10 and
    # enters tile (1, 0) in row 32, where the request keeps its number
    flags = np.zeros((64, 64), dtype=bool)
    flags[3, 40] = True
    flags[10:41, 5] = True
    labeling = numbering(flags)
    assert labeling.numbers_used == 2
    assert labeling.tile_numbers == {(0, 1): 0, (0, 0): 1 + SKEW, (1, 0): 1}


def merge_at_tile_start(left, right, left_first=True):
    # bars end in row 31 at columns left and right, and quad (left + 1, 32) joins them as the first
    # quad of tile (1, 0); a speck at (0, 0) comes first in tile (0, 0) unless left_first
    flags = np.zeros((64, 64), dtype=bool)
    if not left_first:
        flags[0, 0] = True
    flags[28:32, left] = True
    flags[28:32, right] = True
    flags[32, left + 1] = True
    flags[33, left + 2] = True
    return numbering(flags)


def test_merge_neither_numbered():
    # speck 0, then bars at 10 and 12 with no number: the request after the merge takes number 1
    labeling = merge_at_tile_start(10, 12, left_first=False)
    assert labeling.merges_per_row[32] == 1 and labeling.requests_per_row[32] == 1
    assert labeling.numbers_used == 2 and labeling.tile_numbers[(1, 0)] == 1


def test_merge_one_numbered():
    # the left bar is tile (0, 0)'s first region (number 0), the right one has none
    labeling = merge_at_tile_start(10, 12)
    assert labeling.numbers_used == 1 and labeling.tile_numbers == {(0, 0): 0, (1, 0): 0}


def test_merge_both_numbered():
    # bars at 30 and 32 take 0 and 1 in row 28; the survivor keeps 0, which tile (1, 0) gets at
    # the merge quad (31, 32) and tile (1, 1) at quad (32, 33)
    labeling = merge_at_tile_start(30, 32)
    assert labeling.numbers_used == 2
    assert labeling.tile_numbers == {(0, 0): 0, (0, 1): 1, (1, 0): 0, (1, 1): 0}


def test_numbers_against_regions():
    # 24 specks in tile (0, 0) and 8 in tile (0, 1): 32 regions, two numbers
    flags = np.zeros((32, 64), dtype=bool)
    flags[0:24:2, 0:4:2] = True
    flags[0:16:2, 40] = True
    labeling = numbering(flags)
    count = model.count_labels(labeling)
    assert count.regions == 32 and labeling.numbers_used == 2 and labeling.requests_per_row.sum() == 2


def test_refused_quads_take_no_number():
    # LABELS = 6 leaves three live labels: specks 26, 28 and 30 take them in row 0 and speck 40,
    # tile (0, 1)'s only flagged quad, is refused. Row 1's run 22 to 27 is labeled from quad 25,
    # the first that touches a labeled quad above.
    flags = np.zeros((4, 64), dtype=bool)
    flags[0, [26, 28, 30, 40]] = True
    flags[1, 22:28] = True
    labeling = numbering(flags)
    count = model.count_labels(labeling, labels=6)
    assert (count.regions, count.labels_exhausted, count.exhausted_row, count.granted_in_row) == (3, True, 0, 3)
    labeled = model.refused_after_labels(flags, count.exhausted_row, count.granted_in_row)
    assert not labeled[0, 40] and not labeled[1, 22:25].any() and labeled[1, 25:28].all()
    assert labeling.numbers_used == 2 and numbering(labeled).numbers_used == 1


# TEST FILES

def test_hex_packing():
    raw = np.arange(1, 13, dtype=np.uint16).reshape(1, 3, 4) * 341
    line = model.input_hex(raw, np.asarray([True]), np.asarray([True]), np.asarray([False]))
    assert int(line, 16) == model.pack_input(raw[0], True, True, False)
    assert line.startswith(b"6") and len(line) == 38
    out = model.output_hex(np.asarray([[1, 2, 3, 0xFFFFF]]), np.asarray([False]), np.asarray([True]))
    assert out == b"1fffff000030000200001\n"


# FRAME PROTOCOL

def frame_quads(config, pass_bit, value=(200, 800, 3200)):
    count = config.wq * config.hq
    raw = np.zeros((count, 3, 4), dtype=np.uint16)
    raw[:, 0], raw[:, 1], raw[:, 2] = value
    sof = np.zeros(count, dtype=bool)
    sof[0] = True
    eol = np.zeros(count, dtype=bool)
    eol[config.wq - 1::config.wq] = True
    return [raw, np.full(count, bool(pass_bit)), sof, eol]


def stream_of(parts, commits):
    arrays = [np.concatenate([p[i] for p in parts]) for i in range(4)]
    return model.Stream(*arrays, commits=commits)


def test_idle_drop_and_no_pass_one():
    one, two = frame_quads(CONFIG, 0), frame_quads(CONFIG, 1)
    stray = [array[5:8].copy() for array in one]
    result = model.run(stream_of([stray, one, two, two], [(0, CONFIG)]))
    first, second = result.frames
    assert first.sideband and first.causes == 0 and not first.fell_back
    assert second.causes == 1 << model.CAUSE_NO_PASS_ONE and not second.sideband
    assert len(result.out_index) == 2 * len(two[0])


def test_early_sof_and_missing_config():
    one, two = frame_quads(CONFIG, 0), frame_quads(CONFIG, 1)
    half = [array[:1000] for array in one]
    result = model.run(stream_of([half, one, two], [(0, None), (1000, CONFIG)]))
    first, second = result.frames
    # without a valid set the reset width of 4,096 pixels applies, so the
    # 512-pixel rows also give a row length error
    assert first.causes == (1 << model.CAUSE_EARLY_END) | (1 << model.CAUSE_NO_CONFIG) | (1 << model.CAUSE_ROW_LENGTH)
    assert second.start == 1000 and second.causes == 0


def test_row_error_in_pass_two():
    # one flagged tile, then a short row 3 in pass two: nominal from its last quad on
    config = CONFIG
    one = frame_quads(config, 0)
    one[0].reshape(config.hq, config.wq, 3, 4)[0:8, 0:8, 0] = 100
    two = [array.copy() for array in one]
    two[1][:] = True
    two[0][:, 1] = 1000
    wq = config.wq
    keep = np.ones(len(two[0]), dtype=bool)
    keep[3 * wq + 50:4 * wq] = False
    two = [array[keep] for array in two]
    two[3][3 * wq + 49] = True
    result = model.run(stream_of([one, two], [(0, config)]))
    frame = result.frames[0]
    assert frame.causes == 1 << model.CAUSE_ROW_LENGTH
    data = result.out_data
    nominal = model.blend(two[0], np.tile([4096, 0, 0, 0], (len(two[0]), 1)), config)
    error = 3 * wq + 49
    assert (data[error:] == nominal[error:]).all()
    assert (data[:8] != nominal[:8]).any()


def main():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass  %s" % name)
        except AssertionError as error:
            failed += 1
            print("FAIL  %s %s" % (name, error))
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
