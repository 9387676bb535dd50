import copy
import filecmp
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import conv_model as cm
import make_cases

COLUMNS = cm.package_columns()
CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def random_unit(seed, groups, rows, fault=0, dw_shift=8, pw_shift=9, asymmetric=True):
    rng = np.random.default_rng(seed)
    cin = 8 * groups
    taps = make_cases.kernels(rng, cin, asymmetric)
    weights = rng.integers(-128, 128, (COLUMNS, cin))
    image = rng.integers(-128, 128, (rows, cm.WIDTH, cin))
    unit = cm.ConvUnit(COLUMNS)
    unit.write_fault(fault)
    unit.load_weights(cm.tap_packet(0, taps) + cm.pointwise_packet(0, weights))
    layer = cm.Layer(groups, 0, 0, dw_shift, pw_shift)
    unit.run_features(cm.feature_beats(image), [(layer.encode(), rows)])
    return unit, taps, weights, image


def result_bytes(unit, rows):
    data = np.array([beat for _, _, beat in unit.results], dtype=object)
    table = np.zeros((rows, cm.STRIPE, COLUMNS, cm.PARTS), np.int64)
    for index, beat in enumerate(data):
        group, output = divmod(index, COLUMNS)
        row, column = divmod(group, cm.STRIPE)
        table[row, column, output] = cm.unpack_bytes(beat)
    return table


def check_names(unit):
    return {failure[0] for failure in unit.check_failures}


# arithmetic

def test_rounding_and_saturation_corners():
    assert cm.rshr(5, 1) == 3
    assert cm.rshr(-5, 1) == -2
    assert cm.rshr(-6, 2) == -1
    assert cm.rshr(-7, 2) == -2
    assert cm.rshr(7, 0) == 7
    assert cm.rshr(-1, 23) == 0
    assert cm.sat8(128) == 127
    assert cm.sat8(-129) == -128
    assert cm.sat8(-128) == -128
    assert cm.wrap(1 << 23, 24) == -(1 << 23)
    assert cm.flip(0, 19, 20) == -(1 << 19)
    assert cm.Layer.decode(31 << 24).pw_shift_used == 23
    assert cm.frame_rows(0) == 2
    assert cm.frame_rows(1) == 2
    assert cm.frame_rows(0x403) == 3


def test_depthwise_extremes():
    assert cm.depthwise_sum([127] * 9, np.full((3, 3), 127)) == 145161
    assert cm.requantize(145161, 0) == 127
    assert cm.depthwise_sum([-128] * 9, np.full((3, 3), -128)) == 147456
    assert cm.depthwise_sum([-128] * 9, np.full((3, 3), 127)) == -146304
    assert cm.requantize(-146304, 0) == -128
    assert 147456 < 1 << 19


def test_hand_example_one_pixel():
    # pixel (1, 45) is stripe column 15 of partition 1, and only channel 0 is non-zero
    taps = np.zeros((8, 9), np.int64)
    taps[0] = [1, 2, 3, 4, 5, 6, 7, 8, 9]
    weights = np.zeros((COLUMNS, 8), np.int64)
    weights[0:5, 0] = [5, -128, 127, 1, -1]
    image = np.zeros((3, cm.WIDTH, 8), np.int64)
    image[0:3, 44:47, 0] = [[1, 0, -1], [2, 0, -2], [3, 0, -3]]

    # D = 1 - 3 + 8 - 12 + 21 - 27 = -12, d = (-12 + 2) >> 2 = -3
    assert cm.depthwise_sum(taps[0], image[0:3, 44:47, 0]) == -12
    assert cm.requantize(-12, 2) == -3

    unit = cm.ConvUnit(COLUMNS)
    unit.load_weights(cm.tap_packet(0, taps) + cm.pointwise_packet(0, weights))
    layer = cm.Layer(1, 0, 0, dw_shift=2, pw_shift=1)
    unit.run_features(cm.feature_beats(image), [(layer.encode(), 3)])
    table = result_bytes(unit, 3)

    # A = -15, 384, -381, -3, 3 and y = rshr(A, 1) saturated
    assert list(table[1, 15, 0:6, 1]) == [-7, 127, -128, -1, 2, 0]
    assert not unit.check_failures
    assert len(unit.results) == 3 * cm.STRIPE * COLUMNS
    assert unit.results[-1][1] == 1
    assert sum(last for _, last, _ in unit.results) == 1


def brute_force(taps, weights, image, dw_shift, pw_shift):
    rows, width, cin = image.shape
    out = np.zeros((rows, width, COLUMNS), np.int64)
    for row in range(rows):
        for x in range(width):
            d = []
            for c in range(cin):
                total = 0
                for a in range(3):
                    for b in range(3):
                        y, z = row - 1 + a, x - 1 + b
                        if 0 <= y < rows and 0 <= z < width:
                            total += int(taps[c][3 * a + b]) * int(image[y, z, c])
                if dw_shift:
                    total = (total + (1 << (dw_shift - 1))) >> dw_shift
                d.append(min(max(total, -128), 127))
            for o in range(COLUMNS):
                acc = sum(int(weights[o][c]) * d[c] for c in range(cin))
                acc = ((acc + (1 << 23)) & 0xFFFFFF) - (1 << 23)
                if pw_shift:
                    acc = (acc + (1 << (pw_shift - 1))) >> pw_shift
                out[row, x, o] = min(max(acc, -128), 127)
    return out


def test_results_match_plain_loops():
    unit, taps, weights, image = random_unit(3, 1, 2, dw_shift=7, pw_shift=8)
    expected = brute_force(taps, weights, image, 7, 8)
    table = result_bytes(unit, 2)
    for part in range(cm.PARTS):
        columns = slice(cm.STRIPE * part, cm.STRIPE * part + cm.STRIPE)
        assert np.array_equal(table[:, :, :, part], expected[:, columns, :])


# checks on clean data

@pytest.mark.parametrize("groups", [1, 3, 4])
def test_clean_frame_passes_every_check(groups):
    unit, _, _, _ = random_unit(40 + groups, groups, 3)
    assert unit.check_failures == []
    assert unit.replays == 0
    assert unit.uncorrected == 0
    assert unit.tile_entries == []
    assert unit.status_sticky() == 0


def test_segment_identity_random_asymmetric_kernels():
    rng = np.random.default_rng(7)
    for trial in range(20):
        kernel = rng.integers(-128, 128, 9)
        kernel[rng.integers(0, 9, 3)] = 0
        part = trial % cm.PARTS
        rows = rng.integers(-128, 128, (3, 32))
        if part == 0:
            rows[:, 0] = 0
        if part == cm.PARTS - 1:
            rows[:, 31] = 0
        total = 0
        for column in range(cm.STRIPE):
            window = rows[:, column:column + 3]
            depthwise = cm.depthwise_sum(kernel, window)
            total += cm.segment_term(kernel, window, depthwise, column)
        assert total == 0


def test_segment_check_fails_without_end_correction():
    rng = np.random.default_rng(8)
    kernel = rng.integers(-128, 128, 9)
    rows = rng.integers(-128, 128, (3, 32))
    total = 0
    for column in range(cm.STRIPE):
        window = rows[:, column:column + 3]
        depthwise = cm.depthwise_sum(kernel, window)
        total += cm.segment_term(kernel, window, depthwise, column if column else 1)
    assert total != 0


def test_single_tap_sum_cannot_check_depthwise():
    # two kernels with equal tap sums give different correct sums over the same inputs
    window = np.arange(9).reshape(3, 3) - 4
    top_left = [1, 0, 0, 0, 0, 0, 0, 0, 0]
    centre = [0, 0, 0, 0, 1, 0, 0, 0, 0]
    assert sum(top_left) == sum(centre)
    assert cm.depthwise_sum(top_left, window) != cm.depthwise_sum(centre, window)


def test_checks_fail_on_broken_input():
    rng = np.random.default_rng(9)
    weights = rng.integers(-128, 128, (COLUMNS, 8))
    sums = weights.sum(axis=0)
    d = rng.integers(-128, 128, 8)
    accumulators = weights @ d
    assert not cm.row_fails(sums, d, accumulators)
    broken = accumulators.copy()
    broken[4] += 1 << 10
    assert cm.row_fails(sums, d, broken)
    assert cm.row_fails(sums, d, accumulators + np.eye(COLUMNS, dtype=np.int64)[0])

    kernel = rng.integers(-128, 128, (3, 3))
    window = rng.integers(-128, 128, (3, 3))
    reference = cm.residue_reference(kernel, window)
    depthwise = int((kernel * window).sum())
    assert not cm.residue_fails([depthwise], [reference])
    assert cm.residue_fails([depthwise + 1], [reference])
    assert cm.residue_fails([cm.flip(depthwise, 6, 20)], [reference])

    vector = rng.integers(-3000, 3000, 8)
    column_sums = (weights @ vector) & cm.MASK24
    assert not cm.column_fails(column_sums, weights, vector).any()
    vector[3] ^= 1 << 12
    failing = cm.column_fails(column_sums, weights, vector)
    assert list(failing) == list(weights[:, 3] != 0)

    taps = rng.integers(-128, 128, 9)
    stored = int(taps.sum()) & 0xFFF
    assert not cm.tap_sum_fails(taps, stored)
    assert cm.tap_sum_fails(taps, stored ^ 4)


# fault sites

def fault(site, part, chan, col, bit, persist=0):
    return cm.Fault(1, persist, site, part, chan, col, bit).encode()


def test_site0_depthwise_found_by_residue_and_corrected():
    clean, _, _, _ = random_unit(50, 4, 3)
    unit, _, _, _ = random_unit(50, 4, 3, fault(cm.SITE_DEPTHWISE, 6, 27, 29, 11))
    assert unit.check_failures == [("residue", 0, 0, 29, 6)]
    assert unit.replays == 1
    assert unit.uncorrected == 0
    assert unit.tile_entries == []
    assert unit.results == clean.results


def test_site0_persistent_uncorrected_and_depthwise_entry():
    unit, _, _, _ = random_unit(51, 2, 3, fault(cm.SITE_DEPTHWISE, 2, 5, 10, 3, persist=1))
    assert check_names(unit) == {"residue", "segment"}
    assert unit.replays == 3
    assert unit.uncorrected == 3
    assert [(e.kind, e.part, e.row, e.chan) for e in unit.tile_entries] == \
        [(cm.ENTRY_DEPTHWISE, 2, row, 5) for row in range(3)]
    flagged = [index // COLUMNS for index, beat in enumerate(unit.results) if beat[0]]
    assert flagged == [group for group in (10, 40, 70) for _ in range(COLUMNS)]


def test_site1_accumulator_found_by_row_check():
    clean, _, _, _ = random_unit(52, 2, 3)
    unit, _, _, _ = random_unit(52, 2, 3, fault(cm.SITE_ACCUMULATOR, 3, 19, 7, 23))
    assert unit.check_failures == [("row", 0, 0, 7, 3)]
    assert unit.replays == 1
    assert unit.results == clean.results


def test_site1_persistent_gives_element_entries():
    unit, _, _, _ = random_unit(53, 2, 3, fault(cm.SITE_ACCUMULATOR, 0, 19, 4, 2, persist=1))
    assert check_names(unit) == {"row", "column"}
    assert unit.uncorrected == 3
    kinds = [(e.kind, e.chan, e.first, e.last) for e in unit.tile_entries]
    assert kinds == [(cm.ENTRY_ELEMENT, 19 % COLUMNS, 4, 4)] * 3


def test_site2_weight_found_by_row_check():
    unit, _, weights, _ = random_unit(54, 4, 3, fault(cm.SITE_WEIGHT, 4, 9, 21, 13))
    assert check_names(unit) == {"row"}
    assert unit.replays > 60
    assert unit.uncorrected == unit.replays
    assert all(failure[4] == 4 for failure in unit.check_failures)
    assert [e.kind for e in unit.tile_entries] == [cm.ENTRY_PIXEL] * 3
    output = 21 % COLUMNS
    stored = unit.store.weight_memory[4, 0, output, 9]
    assert stored == cm.flip(int(weights[output, 9]), 5, 8)
    assert unit.store.weight_memory[3, 0, output, 9] == weights[output, 9]


def test_site3_tap_word_found_by_tap_check():
    unit, taps, _, _ = random_unit(55, 2, 3, fault(cm.SITE_TAP_WORD, 5, 11, 0, 30))
    assert check_names(unit) == {"tap"}
    assert [(e.kind, e.part, e.chan, e.first, e.last) for e in unit.tile_entries] == \
        [(cm.ENTRY_TAP, 5, 11, 0, 29)] * 3
    read, stored = cm.read_tap_words(unit.store.tap_memory[5, 0, 11])
    assert read[0] == cm.flip(int(taps[11, 0]), 2, 8)
    assert stored == int(taps[11].sum()) & 0xFFF


def test_site3_tap_sum_bits():
    unit, taps, _, _ = random_unit(56, 1, 2, fault(cm.SITE_TAP_WORD, 0, 3, 0, 25))
    read, _ = cm.read_tap_words(unit.store.tap_memory[0, 0, 3])
    assert list(read) == list(taps[3])
    assert check_names(unit) == {"tap"}


def test_site4_column_vector_found_by_column_check():
    clean, _, _, _ = random_unit(57, 4, 3)
    unit, _, weights, _ = random_unit(57, 4, 3, fault(cm.SITE_COLUMN_SUM, 2, 12, 0, 7))
    assert check_names(unit) == {"column"}
    first = int(np.flatnonzero(weights[:, 12])[0])
    assert [(e.kind, e.part, e.row, e.chan) for e in unit.tile_entries] == \
        [(cm.ENTRY_COLUMN, 2, 0, first)]
    assert unit.replays == 0
    assert unit.results == clean.results


def test_site4_persistent_every_row_and_overflow():
    unit, _, _, _ = random_unit(58, 1, 6, fault(cm.SITE_COLUMN_SUM, 1, 5, 29, 12, persist=1))
    assert [e.row for e in unit.tile_entries] == list(range(6))
    assert [e.row for e in unit.error_log] == [0, 1, 2, 3]
    assert len(unit.recompute_queue) == 4
    assert unit.status_sticky() == 0xC
    unit.pop(3)
    assert [e.row for e in unit.error_log] == [1, 2, 3]
    assert len(unit.recompute_queue) == 3


def test_site5_segment_found_by_segment_check():
    unit, _, _, _ = random_unit(59, 3, 3, fault(cm.SITE_SEGMENT, 7, 21, 15, 30))
    assert check_names(unit) == {"segment"}
    assert [(e.kind, e.part, e.row, e.chan) for e in unit.tile_entries] == \
        [(cm.ENTRY_DEPTHWISE, 7, 0, 21)]


def test_fault_elsewhere_does_not_match():
    # channel beyond CIN, column beyond the stripe, and ARM low
    for word in (fault(cm.SITE_DEPTHWISE, 1, 20, 3, 4), fault(cm.SITE_SEGMENT, 1, 2, 30, 4),
                 fault(cm.SITE_COLUMN_SUM, 1, 2, 3, 4) & ~1):
        unit, _, _, _ = random_unit(60, 2, 2, word)
        assert unit.check_failures == []


def test_counts_saturate():
    unit = cm.ConvUnit(COLUMNS)
    unit.replays = 0xFFFF
    unit.uncorrected = 0xFFFF
    rng = np.random.default_rng(61)
    unit.write_fault(fault(cm.SITE_ACCUMULATOR, 0, 0, 0, 0, persist=1))
    unit.load_weights(cm.tap_packet(0, rng.integers(-128, 128, (8, 9)))
                      + cm.pointwise_packet(0, rng.integers(-128, 128, (COLUMNS, 8))))
    image = rng.integers(-128, 128, (2, cm.WIDTH, 8))
    unit.run_features(cm.feature_beats(image), [(cm.Layer(1, 0, 0, 8, 8).encode(), 2)])
    assert unit.replays == 0xFFFF
    assert unit.uncorrected == 0xFFFF


# streams

@pytest.mark.parametrize("groups", [1, 2, 4])
def test_feature_stream_order(groups):
    order = cm.feature_order(groups)
    assert len(order) == cm.WIDTH * groups
    assert sorted(order) == sorted((x, g) for x in range(cm.WIDTH) for g in range(groups))
    assert order[0] == (29, 0)
    assert order[-groups:] == [(239, g) for g in range(groups)]
    rng = np.random.default_rng(groups)
    image = rng.integers(-128, 128, (3, cm.WIDTH, 8 * groups))
    beats = cm.feature_beats(image)
    assert [last for last, _ in beats].count(1) == 1
    assert beats[-1][0] == 1
    decoded, tlast_ok = cm.decode_frame(beats, groups, 3)
    assert tlast_ok
    assert np.array_equal(decoded, image)
    first = cm.unpack_bytes(beats[0][1])
    assert list(first) == list(image[0, 29, 0:8])


def test_feature_tlast_error():
    rng = np.random.default_rng(70)
    image = rng.integers(-128, 128, (2, cm.WIDTH, 8))
    beats = cm.feature_beats(image)
    beats[5] = (1, beats[5][1])
    _, tlast_ok = cm.decode_frame(beats, 1, 2)
    assert not tlast_ok


def test_weight_packets():
    taps = np.arange(18).reshape(2, 9) - 9
    beats = cm.tap_packet(1, taps)
    assert len(beats) == 5
    assert beats[0] == (0, (1 << 60) | (1 << 56) | 1)
    assert list(cm.unpack_bytes(beats[1][1])) == list(taps[0, :8])
    assert beats[2][1] == taps[0, 8] & 0xFF
    assert beats[4][0] == 1

    weights = np.arange(COLUMNS * 3).reshape(COLUMNS, 3) - 20
    beats = cm.pointwise_packet(2, weights)
    assert beats[0] == (0, (2 << 60) | (2 << 56) | 2)
    assert list(cm.unpack_bytes(beats[3][1])) == list(weights[0:8, 1])
    upper = list(weights[8:COLUMNS, 1]) + [0] * (16 - COLUMNS)
    assert list(cm.unpack_bytes(beats[4][1])) == upper


def test_ignored_weight_bits_have_no_effect():
    rng = np.random.default_rng(71)
    taps = rng.integers(-128, 128, (8, 9))
    weights = rng.integers(-128, 128, (12, 8))
    plain = cm.ConvUnit(12)
    plain.load_weights(cm.tap_packet(1, taps) + cm.pointwise_packet(3, weights))
    noisy = cm.ConvUnit(12)
    junk = np.random.default_rng(72)
    noisy_beats = cm.tap_packet(1, taps, junk) + cm.pointwise_packet(3, weights, junk)
    assert noisy_beats != cm.tap_packet(1, taps) + cm.pointwise_packet(3, weights)
    noisy.load_weights(noisy_beats)
    assert np.array_equal(plain.store.tap_memory, noisy.store.tap_memory)
    assert np.array_equal(plain.store.weight_memory, noisy.store.weight_memory)
    assert np.array_equal(plain.store.weight_sums, noisy.store.weight_sums)
    assert not noisy.wgt_err


def test_weight_stream_errors():
    taps = np.zeros((1, 9), np.int64)
    unit = cm.ConvUnit(COLUMNS)
    unit.load_weights([(1, 7 << 60)] + cm.tap_packet(0, taps))
    assert unit.wgt_err
    assert unit.store.tap_loaded[0, 0]

    unit = cm.ConvUnit(COLUMNS)
    beats = cm.tap_packet(0, taps)
    beats[1] = (1, beats[1][1])
    unit.load_weights(beats)
    assert unit.wgt_err

    unit = cm.ConvUnit(COLUMNS)
    unit.load_weights(cm.tap_packet(0, taps))
    assert not unit.wgt_err


def test_result_beat_byte_order():
    assert cm.result_beat([1, 2, 3, 4, 5, 6, 7, -1]) == 0xFF07060504030201


def test_unloaded_set_is_refused():
    unit = cm.ConvUnit(COLUMNS)
    unit.load_weights(cm.tap_packet(0, np.zeros((8, 9), np.int64)))
    image = np.zeros((2, cm.WIDTH, 8), np.int64)
    with pytest.raises(ValueError):
        unit.run_features(cm.feature_beats(image), [(cm.Layer(1).encode(), 2)])


# case files

def same_tree(left, right):
    names = sorted(os.listdir(left))
    if names != sorted(os.listdir(right)):
        return False
    for name in names:
        files = sorted(os.listdir(os.path.join(left, name)))
        if files != sorted(os.listdir(os.path.join(right, name))):
            return False
        match, mismatch, errors = filecmp.cmpfiles(os.path.join(left, name),
                                                   os.path.join(right, name), files, shallow=False)
        if mismatch or errors:
            return False
    return True


def test_make_cases_is_deterministic(tmp_path):
    first = tmp_path / "first"
    second = tmp_path / "second"
    make_cases.write(str(first), quiet=True)
    make_cases.write(str(second), quiet=True)
    assert same_tree(first, second)
    assert same_tree(first, CASES_DIR), "tests/cases is out of date: run model/make_cases.py"

    path = second / "weight" / "res.hex"
    lines = path.read_text().splitlines()
    lines[7] = lines[7][:-1] + ("1" if lines[7][-1] == "0" else "0")
    path.write_text("\n".join(lines) + "\n")
    assert not same_tree(first, second)


def test_case_files_format():
    for case in make_cases.CASES + make_cases.EXTRA_CASES:
        folder = os.path.join(CASES_DIR, case.name)
        widths = {"cfg.hex": 8, "wgt.hex": 17, "feat.hex": 17, "res.hex": 17, "log.hex": 16,
                  "rq.hex": 8}
        content = {}
        for name, width in widths.items():
            with open(os.path.join(folder, name)) as handle:
                lines = handle.read().splitlines()
            assert lines[0] == make_cases.TITLE
            assert all(len(line) == width and int(line, 16) >= 0 for line in lines[1:])
            content[name] = [int(line, 16) for line in lines[1:]]
        config = content["cfg.hex"]
        assert len(config) == 18
        assert config[7] == len(content["wgt.hex"])
        assert config[8] == len(content["feat.hex"])
        assert config[9] == len(content["res.hex"])
        assert config[10] == len(content["log.hex"]) <= 4
        assert config[13] == len(content["rq.hex"]) <= 4
        assert config[17] == COLUMNS
        assert sum(word >> 64 & 1 for word in content["res.hex"]) == config[0]
        assert sum(word >> 64 & 1 for word in content["feat.hex"]) == config[0]


EXPECTED_CASES = {
    # name: replays, uncorrected, entry kinds, STATUS[11:8]
    "workload": (0, 0, [], 0),
    "cin8": (0, 0, [], 0),
    "replay16": (1, 0, [], 0),
    "residue": (1, 0, [], 0),
    "column": (0, 0, [cm.ENTRY_COLUMN], 0),
    "segment": (0, 0, [cm.ENTRY_DEPTHWISE], 0),
    "weight": (None, None, [cm.ENTRY_PIXEL] * 3, 0),
    "tap": (0, 0, [cm.ENTRY_TAP] * 6, 0xC),
    "backpressure": (0, 0, [], 0),
    "layers": (0, 0, [], 0),
    "resets": (0, 0, [], 0),
    "axil": (0, 0, [cm.ENTRY_COLUMN] * 6, 0xC),
    "element": (4, 4, [cm.ENTRY_ELEMENT] * 4, 0),
    "segment_even": (0, 0, [cm.ENTRY_DEPTHWISE], 0),
    "reload": (0, 0, [], 0),
    "replay_taps": (1, 0, [], 0),
    "weight_odd": (None, None, [cm.ENTRY_PIXEL] * 2, 0),
    "frame_start": (0, 0, [], 0),
    "frame_start16": (0, 0, [], 0),
    "pointwise_odd": (0, 0, [], 0),
    "pointwise_stall": (0, 0, [], 0),
}


@pytest.mark.parametrize("case", make_cases.CASES + make_cases.EXTRA_CASES,
                         ids=lambda case: case.name)
def test_case_outcome(case):
    _, unit = make_cases.build(case)
    replays, uncorrected, kinds, status = EXPECTED_CASES[case.name]
    if replays is None:
        assert unit.replays > 20
        assert unit.uncorrected == unit.replays
    else:
        assert unit.replays == replays
        assert unit.uncorrected == uncorrected
    assert [entry.kind for entry in unit.tile_entries] == kinds
    assert unit.status_sticky() == status

    # results spread over the int8 range, except where PW_SHIFT is clamped to 23
    y = []
    start = 0
    for frame in case.frames:
        count = frame.rows * cm.STRIPE * cm.PARTS
        if frame.layer.pw_shift < 23:
            y += unit.y_values[start:start + count]
        start += count
    y = np.concatenate(y)
    assert np.mean((y == 127) | (y == -128)) < 0.1
    assert y.std() > 25


def extra_case(name):
    return next(case for case in make_cases.EXTRA_CASES if case.name == name)


def clean_build(case):
    clean = copy.copy(case)
    clean.fault = None
    return make_cases.build(clean)[1]


def read_case(name):
    content = {}
    for file in ("cfg.hex", "wgt.hex", "feat.hex", "res.hex", "log.hex", "rq.hex"):
        with open(os.path.join(CASES_DIR, name, file)) as handle:
            content[file] = [int(line, 16) for line in handle.read().splitlines()[1:]]
    return content


def stream_beats(words):
    return [(word >> 64 & 1, word & ((1 << 64) - 1)) for word in words]


def play_case(content, hold_late=True):
    config = content["cfg.hex"]
    weights = stream_beats(content["wgt.hex"])
    features = stream_beats(content["feat.hex"])
    frames = [(config[1], config[2]), (config[3], config[4])][:config[0]]
    split = cm.WIDTH * cm.Layer.decode(config[1]).groups * cm.frame_rows(config[2])

    unit = cm.ConvUnit(config[17])
    unit.write_fault(config[5])
    unit.load_weights(weights[:config[6]] if hold_late else weights)
    unit.run_features(features[:split], frames[:1])
    if hold_late:
        unit.load_weights(weights[config[6]:])
    if len(frames) > 1:
        unit.run_features(features[split:], frames[1:])
    return unit


def packet_headers(beats):
    headers = []
    index = 0
    while index < len(beats):
        header = beats[index][1]
        headers.append((header >> 60 & 0xF, header >> 56 & 3))
        index += 1 + 2 * ((header & 0x1F) + 1)
    return headers


@pytest.mark.parametrize("case", make_cases.EXTRA_CASES, ids=lambda case: case.name)
def test_case_files_match_model(case):
    content = read_case(case.name)
    config = content["cfg.hex"]
    unit = play_case(content)
    assert [(user << 65) | (last << 64) | data for user, last, data in unit.results] == \
        content["res.hex"]
    assert [(entry.log1 << 32) | entry.log0 for entry in unit.error_log] == content["log.hex"]
    assert [entry.recompute for entry in unit.recompute_queue] == content["rq.hex"]
    assert config[11:13] == [unit.replays, unit.uncorrected]
    assert config[15:17] == [unit.status_sticky(), len(unit.tile_entries)]


def test_element_case():
    case = extra_case("element")
    fault = cm.Fault.decode(case.fault)
    assert [frame.height for frame in case.frames] == [0, 1]
    assert [frame.rows for frame in case.frames] == [2, 2]
    assert cm.Layer.decode(case.frames[0].layer.encode()).pw_shift_used == 23
    assert fault.persist and fault.bit == 23

    _, unit = make_cases.build(case)
    clean = clean_build(case)
    output = fault.chan % COLUMNS
    expected = [(cm.ENTRY_ELEMENT, fault.part, row, output, fault.col, fault.col,
                 frame.layer.pw_set, index)
                for index, frame in enumerate(case.frames) for row in range(frame.rows)]
    assert [(e.kind, e.part, e.row, e.chan, e.first, e.last, e.pw_set, e.frame)
            for e in unit.tile_entries] == expected

    # only the struck byte changes, and it is flagged with its whole group
    rows = sum(frame.rows for frame in case.frames)
    groups = [cm.STRIPE * row + fault.col for row in range(rows)]
    flagged = sorted({index // COLUMNS for index, beat in enumerate(unit.results) if beat[0]})
    assert flagged == groups
    changed = []
    for index, (beat, clean_beat) in enumerate(zip(unit.results, clean.results)):
        struck = cm.unpack_bytes(beat[2])
        plain = cm.unpack_bytes(clean_beat[2])
        for part in np.flatnonzero(struck != plain):
            changed.append((index // COLUMNS, index % COLUMNS, part, struck[part] - plain[part]))
    assert [change[:3] for change in changed] == [(group, output, fault.part) for group in groups]

    # at a shift of 23 the flip of bit 23 moves the byte by exactly one
    assert [abs(change[3]) for change in changed[:case.frames[0].rows]] == \
        [1] * case.frames[0].rows


def test_segment_even_case():
    case = extra_case("segment_even")
    fault = cm.Fault.decode(case.fault)
    assert fault.site == cm.SITE_SEGMENT
    assert fault.chan % 2 == 0 and fault.chan < case.frames[0].layer.cin
    assert fault.col == cm.STRIPE - 1

    _, unit = make_cases.build(case)
    assert unit.check_failures == [("segment", 0, 0, cm.STRIPE - 1, fault.part)]
    assert [(e.kind, e.part, e.row, e.chan, e.first, e.last) for e in unit.tile_entries] == \
        [(cm.ENTRY_DEPTHWISE, fault.part, 0, fault.chan, 0, cm.STRIPE - 1)]
    assert unit.results == clean_build(case).results


def test_reload_case():
    content = read_case("reload")
    config = content["cfg.hex"]
    weights = stream_beats(content["wgt.hex"])
    pw_set = cm.Layer.decode(config[1]).pw_set
    assert config[0] == 2 and cm.Layer.decode(config[3]).pw_set == pw_set

    # the late packet rewrites the set of frame 0 with new weights
    late = weights[config[6]:]
    assert packet_headers(late) == [(cm.KIND_POINTWISE, pw_set)]
    early_store = cm.ConvUnit(COLUMNS)
    early_store.load_weights(weights[:config[6]])
    late_store = cm.ConvUnit(COLUMNS)
    late_store.load_weights(late)
    assert not np.array_equal(early_store.store.weight_memory[:, pw_set],
                              late_store.store.weight_memory[:, pw_set])

    # frame 0 keeps the old weights, frame 1 takes the new ones
    held = play_case(content)
    early = play_case(content, hold_late=False)
    first = len(held.results) - cm.frame_rows(config[4]) * cm.STRIPE * COLUMNS
    assert held.results[:first] != early.results[:first]
    assert held.results[first:] == early.results[first:]


def test_replay_taps_case():
    case = extra_case("replay_taps")
    content = read_case("replay_taps")
    config = content["cfg.hex"]
    weights = stream_beats(content["wgt.hex"])
    fault = cm.Fault.decode(case.fault)
    first, second = (frame.layer for frame in case.frames)
    assert first.tap_set != second.tap_set

    # the tap set of frame 1 arrives while frame 0 runs
    assert (cm.KIND_TAPS, second.tap_set) not in packet_headers(weights[:config[6]])
    assert (cm.KIND_TAPS, second.tap_set) in packet_headers(weights[config[6]:])

    # one replay in frame 0, corrected
    _, unit = make_cases.build(case)
    assert unit.check_failures == [("row", 0, 0, fault.col, fault.part)]
    assert unit.results == clean_build(case).results


def test_weight_odd_case():
    case = extra_case("weight_odd")
    fault = cm.Fault.decode(case.fault)
    assert fault.site == cm.SITE_WEIGHT and fault.part == cm.PARTS - 1

    # the first span starts on an odd column and ends on an even one
    _, unit = make_cases.build(case)
    spans = [(e.kind, e.part, e.row, e.first, e.last) for e in unit.tile_entries]
    assert spans[0] == (cm.ENTRY_PIXEL, fault.part, 0, 7, 22)
    assert [span[:3] for span in spans] == [(cm.ENTRY_PIXEL, fault.part, row) for row in range(2)]


@pytest.mark.parametrize("name", ["frame_start", "frame_start16"])
def test_frame_start_cases(name):
    content = read_case(name)
    config = content["cfg.hex"]
    assert config[0] == 2 and config[1:3] == config[3:5]
    assert config[6] == config[7]

    # frame B repeats no result of frame A
    first = len(content["res.hex"]) // 2
    assert content["res.hex"][:first] != content["res.hex"][first:]


def test_pointwise_odd_case():
    case = extra_case("pointwise_odd")
    content = read_case("pointwise_odd")
    weights = stream_beats(content["wgt.hex"])
    pw_set = case.frames[0].layer.pw_set
    counts = case.pointwise_counts
    assert counts[0] == cm.MAX_CIN and all(count % 2 == 1 for count in counts[1:])

    # each channel holds the weights of the last packet that reached it
    packets = []
    index = 0
    while index < len(weights):
        header = weights[index][1]
        length = 1 + 2 * ((header & 0x1F) + 1)
        if header >> 60 & 0xF == cm.KIND_POINTWISE:
            packets.append(weights[index:index + length])
        index += length
    assert [len(packet) // 2 for packet in packets] == list(counts)
    unit = cm.ConvUnit(COLUMNS)
    unit.load_weights(weights)
    for channel in range(cm.MAX_CIN):
        last = max(n for n, count in enumerate(counts) if count > channel)
        alone = cm.ConvUnit(COLUMNS)
        alone.load_weights(packets[last])
        assert np.array_equal(unit.store.weight_memory[:, pw_set, :, channel],
                              alone.store.weight_memory[:, pw_set, :, channel])
        assert unit.store.weight_sums[pw_set, channel] == alone.store.weight_sums[pw_set, channel]

    # the channel above each odd packet's last one is live in the frame
    for count in counts[1:]:
        assert count < case.frames[0].layer.cin
        assert np.any(unit.store.weight_memory[:, pw_set, :, count] != 0)
