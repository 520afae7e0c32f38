# Reference model tests

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from itq_model import (COUNT_OVERFLOW, IDLE, IDLE_RESULT, MALFORMED, BlockPredictor, Descriptor,
                       FinalHit, Result, apply, final_hit, final_hit_choices, fma, pack_hit,
                       pack_result, transform, unpack_result)

ONE = 0x3F800000
TWO = 0x40000000
HALF = 0x3F000000
MINUS_ONE = 0xBF800000
PLUS_ZERO = 0x00000000
MINUS_ZERO = 0x80000000
PLUS_INFINITY = 0x7F800000
MINUS_INFINITY = 0xFF800000
QUIET_NAN = 0x7FC00000
LARGEST = 0x7F7FFFFF
SMALLEST_NORMAL = 0x00800000


# FMA cases worked out by hand
FMA_CASES = [
    ("one plus one", ONE, ONE, ONE, TWO),
    ("single rounding keeps the low product bits", 0x3F800001, 0x3F7FFFFF, MINUS_ONE, 0x337FFFFE),
    ("tie rounds down to even", 0x33800000, ONE, ONE, ONE),
    ("tie rounds up to even", 0x33800000, ONE, 0x3F800001, 0x3F800002),
    ("above the tie rounds up", 0x33C00000, ONE, ONE, 0x3F800001),
    ("negative tie rounds to even", 0xB3800000, ONE, 0xBF800001, 0xBF800002),
    ("exact cancellation gives plus zero", ONE, ONE, MINUS_ONE, PLUS_ZERO),
    ("negative cancellation gives plus zero", MINUS_ONE, ONE, ONE, PLUS_ZERO),
    ("plus zero product and minus zero addend", PLUS_ZERO, ONE, MINUS_ZERO, PLUS_ZERO),
    ("minus zero product and minus zero addend", MINUS_ZERO, ONE, MINUS_ZERO, MINUS_ZERO),
    ("minus zero product and plus zero addend", MINUS_ZERO, ONE, PLUS_ZERO, PLUS_ZERO),
    ("zero product passes the addend", PLUS_ZERO, LARGEST, 0x40490FDB, 0x40490FDB),
    ("subnormal input is zero", 0x00000001, 0x7F000000, PLUS_ZERO, PLUS_ZERO),
    ("negative subnormal input is minus zero", 0x80000001, ONE, MINUS_ZERO, MINUS_ZERO),
    ("subnormal addend is zero", ONE, PLUS_ZERO, 0x007FFFFF, PLUS_ZERO),
    ("result below smallest normal is zero", SMALLEST_NORMAL, HALF, PLUS_ZERO, PLUS_ZERO),
    ("negative result below smallest normal is minus zero", 0x80800000, HALF, PLUS_ZERO, MINUS_ZERO),
    ("just below smallest normal is zero", 0x3F7FFFFF, SMALLEST_NORMAL, PLUS_ZERO, PLUS_ZERO),
    ("rounds up to smallest normal", 0x3F7FFFFF, 0x00800001, PLUS_ZERO, SMALLEST_NORMAL),
    ("smallest normal stays", ONE, SMALLEST_NORMAL, PLUS_ZERO, SMALLEST_NORMAL),
    ("overflow gives infinity", LARGEST, TWO, PLUS_ZERO, PLUS_INFINITY),
    ("negative overflow gives minus infinity", LARGEST, 0xC0000000, PLUS_ZERO, MINUS_INFINITY),
    ("largest plus half ulp ties to infinity", LARGEST, ONE, 0x73000000, PLUS_INFINITY),
    ("largest plus less than half ulp stays", LARGEST, ONE, 0x72FFFFFF, LARGEST),
    ("infinity times zero", PLUS_INFINITY, PLUS_ZERO, ONE, QUIET_NAN),
    ("infinity times subnormal", PLUS_INFINITY, 0x00000001, ONE, QUIET_NAN),
    ("infinity minus infinity", PLUS_INFINITY, ONE, MINUS_INFINITY, QUIET_NAN),
    ("infinity times negative", PLUS_INFINITY, 0xC0000000, 0x40A00000, MINUS_INFINITY),
    ("infinite addend", ONE, ONE, MINUS_INFINITY, MINUS_INFINITY),
    ("signalling NaN becomes canonical", 0x7F800001, ONE, ONE, QUIET_NAN),
    ("negative NaN becomes canonical", ONE, ONE, 0xFFC00000, QUIET_NAN),
]


@pytest.mark.parametrize("name, a, b, c, expected", FMA_CASES, ids=[case[0] for case in FMA_CASES])
def test_fma_hand_cases(name, a, b, c, expected):
    assert fma(a, b, c) == expected, f"{name}: got {fma(a, b, c):08x}"


def test_fma_vector_file_matches_model():
    path = ROOT / "tests" / "cases" / "fma_vectors.hex"
    lines = path.read_text().split()
    assert 2500 <= len(lines) <= 3500
    print(f"checking {len(lines)} vectors")
    for line in lines:
        assert len(line) == 32
        a, b, c, result = (int(line[index:index + 8], 16) for index in range(0, 32, 8))
        assert fma(a, b, c) == result, line


# Transform

def test_transform_translation_and_signed_zero_direction():
    rows = [
        [ONE, PLUS_ZERO, PLUS_ZERO, TWO],
        [PLUS_ZERO, ONE, PLUS_ZERO, MINUS_ONE],
        [PLUS_ZERO, PLUS_ZERO, ONE, PLUS_ZERO],
    ]
    ray = [ONE, TWO, 0x40400000, MINUS_ZERO, MINUS_ZERO, MINUS_ZERO]
    assert transform(rows, ray) == [0x40400000, 0x3F800000, 0x40400000,
                                    MINUS_ZERO, MINUS_ZERO, MINUS_ZERO]


def test_transform_uses_row_per_component():
    rows = [
        [PLUS_ZERO, ONE, PLUS_ZERO, PLUS_ZERO],
        [PLUS_ZERO, PLUS_ZERO, ONE, PLUS_ZERO],
        [ONE, PLUS_ZERO, PLUS_ZERO, PLUS_ZERO],
    ]
    ray = [ONE, TWO, 0x40400000, HALF, ONE, TWO]
    assert transform(rows, ray) == [TWO, 0x40400000, ONE, ONE, TWO, HALF]


# Merge rule

def run(ops):
    record = IDLE
    finals = []
    errors = 0
    for op in ops:
        record, final, flags = apply(record, op)
        errors |= flags
        if final is not None:
            finals.append(final)
    return record, finals, errors


def hit(t, primitive=0, instance=0, bary=0):
    return Result(hit=1, instance=instance, t=t, primitive=primitive, bary=bary)


MISS = Result(hit=0)


def test_miss_after_hit():
    record, finals, errors = run(["INC", "INC", hit(ONE, 7, 2, 0x1234), MISS, "END"])
    assert finals == [FinalHit(2, 1, 2, ONE, 7, 0x1234)]
    assert record == IDLE and errors == 0


def test_miss_before_hit():
    record, finals, errors = run(["INC", "INC", "END", MISS, hit(ONE, 7, 2, 0x1234)])
    assert finals == [FinalHit(2, 1, 2, ONE, 7, 0x1234)]
    assert record == IDLE and errors == 0


def test_final_hit_waits_for_pending():
    record, finals, _ = run(["INC", "END", "INC"])
    assert finals == [] and record.pending == 2 and record.end == 1


@pytest.mark.parametrize("first, second", [
    (hit(MINUS_ZERO, 3), hit(PLUS_ZERO, 5)),
    (hit(PLUS_ZERO, 5), hit(MINUS_ZERO, 3)),
    (hit(PLUS_ZERO, 3), hit(MINUS_ZERO, 5)),
    (hit(MINUS_ZERO, 5), hit(PLUS_ZERO, 3)),
])
def test_signed_zero_t_ties_on_primitive(first, second):
    _, finals, errors = run(["INC", "INC", first, second, "END"])
    assert errors == 0
    assert finals[0].t == PLUS_ZERO
    assert finals[0].primitive == 3


def test_minus_zero_t_beats_positive_t():
    _, finals, _ = run(["INC", "INC", hit(0x00800000, 1), hit(MINUS_ZERO, 9), "END"])
    assert (finals[0].t, finals[0].primitive) == (PLUS_ZERO, 9)


@pytest.mark.parametrize("t", [QUIET_NAN, 0x7F800001, 0xFFC00000, MINUS_ONE, 0x80000001, MINUS_INFINITY])
def test_malformed_t_counts_as_miss(t):
    _, finals, errors = run(["INC", hit(t, 1), "END"])
    assert errors == MALFORMED
    assert finals == [FinalHit(1, 0, 0, 0, 0, 0)]


def test_malformed_t_keeps_earlier_hit():
    _, finals, errors = run(["INC", "INC", hit(TWO, 4), hit(QUIET_NAN, 1), "END"])
    assert errors == MALFORMED
    assert (finals[0].hit, finals[0].t, finals[0].primitive) == (1, TWO, 4)


def test_infinite_t_is_a_hit():
    _, finals, errors = run(["INC", hit(PLUS_INFINITY, 1), "END"])
    assert errors == 0 and finals[0].hit == 1 and finals[0].t == PLUS_INFINITY


def test_lower_t_wins():
    _, finals, _ = run(["INC", "INC", hit(TWO, 1), hit(ONE, 9), "END"])
    assert (finals[0].t, finals[0].primitive) == (ONE, 9)


def test_tie_on_t_goes_to_lower_primitive_then_instance():
    _, finals, _ = run(["INC", "INC", "INC", hit(ONE, 6, 1), hit(ONE, 5, 9), hit(ONE, 5, 3), "END"])
    assert (finals[0].primitive, finals[0].instance) == (5, 3)


def test_equal_key_keeps_stored_result():
    _, finals, _ = run(["INC", "INC", hit(ONE, 5, 3, 0xAAAA), hit(ONE, 5, 3, 0xBBBB), "END"])
    assert finals[0].bary == 0xAAAA
    assert final_hit_choices(2, [hit(ONE, 5, 3, 0xAAAA), hit(ONE, 5, 3, 0xBBBB)]) == {
        FinalHit(2, 1, 3, ONE, 5, 0xAAAA), FinalHit(2, 1, 3, ONE, 5, 0xBBBB)}


def test_zero_pair_end_leaves_at_once():
    record, finals, errors = run(["END"])
    assert finals == [FinalHit(0, 0, 0, 0, 0, 0)]
    assert record == IDLE and errors == 0


def test_idle_result_is_dropped():
    record, finals, errors = run([hit(ONE, 1)])
    assert record == IDLE and finals == [] and errors == IDLE_RESULT


def test_result_beyond_pairs_is_dropped():
    record, finals, errors = run(["INC", MISS, hit(ONE, 1)])
    assert errors == IDLE_RESULT
    assert finals == [] and record.pending == 0 and record.pairs == 1


def test_ray_id_reuse_starts_clean():
    record, finals, _ = run(["INC", hit(ONE, 1, 1, 7), "END", "INC", MISS, "END"])
    assert finals[1] == FinalHit(1, 0, 0, 0, 0, 0)


def test_pair_count_saturates():
    record, _, errors = run(["INC"] * 256)
    assert errors == COUNT_OVERFLOW
    assert record.pairs == 255 and record.pending == 0


def test_final_hit_prediction_ignores_order():
    results = [hit(TWO, 1, 1), MISS, hit(ONE, 8, 2), hit(ONE, 8, 1)]
    for rotation in range(len(results)):
        final, errors = final_hit(4, results[rotation:] + results[:rotation])
        assert errors == 0
        assert final == FinalHit(4, 1, 1, ONE, 8, 0)


# Block predictor

def test_block_predictor_round_trip():
    descriptors = {5: Descriptor(rows=[[ONE, 0, 0, 0], [0, ONE, 0, 0], [0, 0, ONE, 0]], instance=3, root=0x77)}
    predictor = BlockPredictor(descriptors)
    ray = [ONE, TWO, ONE, ONE, PLUS_ZERO, PLUS_ZERO]
    predictor.pair(12, 5, TWO, ray)
    predictor.pair(12, 5, TWO, ray)
    predictor.ray_end(12)
    assert predictor.expected_hits(12) == []

    ray_id, result = unpack_result(pack_result(12, hit(ONE, 4, 3, 0x00050006)))
    predictor.result(ray_id, result)
    predictor.result(12, MISS)
    expected = pack_hit(12, FinalHit(2, 1, 3, ONE, 4, 0x00050006))
    assert predictor.expected_hits(12) == [{expected}]
    assert len(predictor.expected_rays(12)) == 2

    predictor.result(12, MISS)
    assert predictor.errors == IDLE_RESULT


def test_no_hit_word_is_zero_apart_from_id_and_pairs():
    word = pack_hit(0x7FF, FinalHit(3, 0, 0, 0, 0, 0))
    assert word == (0x7FF << 119) | (3 << 111)
