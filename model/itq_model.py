# ITQ reference model

from dataclasses import dataclass, field, replace
from fractions import Fraction

QUIET_NAN = 0x7FC00000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000

COUNT_OVERFLOW = 1
IDLE_RESULT = 2
MALFORMED = 4

MAX_COUNT = 255


# FP32 fields

def sign_of(word):
    return (word >> 31) & 1


def exponent_of(word):
    return (word >> 23) & 0xFF


def mantissa_of(word):
    return word & 0x7FFFFF


def is_nan(word):
    return exponent_of(word) == 0xFF and mantissa_of(word) != 0


def is_infinity(word):
    return exponent_of(word) == 0xFF and mantissa_of(word) == 0


def is_zero_after_flush(word):
    return exponent_of(word) == 0


def value_of(word):
    if is_zero_after_flush(word):
        return Fraction(0)
    magnitude = Fraction((1 << 23) | mantissa_of(word)) * Fraction(2) ** (exponent_of(word) - 150)
    return -magnitude if sign_of(word) else magnitude


def round_to_fp32(exact):
    sign = 1 if exact < 0 else 0
    magnitude = -exact if sign else exact

    # Find the binade with an unbounded exponent
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    # Round the significand to 24 bits, ties to even
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1

    # Flush below the smallest normal and saturate to infinity above the largest
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def fma(a, b, c):
    """Return round(a * b + c) as an fp32 bit pattern, one rounding."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QUIET_NAN

    product_sign = sign_of(a) ^ sign_of(b)
    product_infinite = is_infinity(a) or is_infinity(b)
    product_zero = is_zero_after_flush(a) or is_zero_after_flush(b)

    # Infinite operands
    if product_infinite:
        if product_zero:
            return QUIET_NAN
        if is_infinity(c) and sign_of(c) != product_sign:
            return QUIET_NAN
        return (product_sign << 31) | POSITIVE_INFINITY
    if is_infinity(c):
        return c

    # Zero product or addend
    if product_zero:
        if is_zero_after_flush(c):
            if sign_of(c) == product_sign:
                return product_sign << 31
            return 0
        return c

    exact = value_of(a) * value_of(b) + value_of(c)
    if exact == 0:
        return 0
    return round_to_fp32(exact)


# Transform

def transform(matrix_rows, ray):
    """Return {org' x, org' y, org' z, dir' x, dir' y, dir' z} for one pair.

    matrix_rows holds three rows of four words (m_r0, m_r1, m_r2, m_r3) and
    ray holds six words (org x, y, z, dir x, y, z).
    """
    origin = ray[0:3]
    direction = ray[3:6]
    transformed_origin = []
    transformed_direction = []
    for row in matrix_rows:
        accumulator = fma(row[2], origin[2], row[3])
        accumulator = fma(row[1], origin[1], accumulator)
        transformed_origin.append(fma(row[0], origin[0], accumulator))
        accumulator = fma(row[2], direction[2], NEGATIVE_ZERO)
        accumulator = fma(row[1], direction[1], accumulator)
        transformed_direction.append(fma(row[0], direction[0], accumulator))
    return transformed_origin + transformed_direction


# Hit state

@dataclass(frozen=True)
class Result:
    hit: int
    instance: int = 0
    t: int = 0
    primitive: int = 0
    bary: int = 0


@dataclass(frozen=True)
class Record:
    t: int = 0
    primitive: int = 0
    bary: int = 0
    instance: int = 0
    hit: int = 0
    end: int = 0
    pending: int = 0
    pairs: int = 0

    @property
    def idle(self):
        return self.end == 0 and self.pairs == 0


@dataclass(frozen=True)
class FinalHit:
    pairs: int
    hit: int
    instance: int
    t: int
    primitive: int
    bary: int


IDLE = Record()


def is_malformed(t):
    return (sign_of(t) and t != NEGATIVE_ZERO) or is_nan(t)


def merge(record, result):
    """Merge one result into an open record and return (record, errors).

    A result for an idle record, or for an open record that has no result
    outstanding, is dropped and reported as IDLE_RESULT.
    """
    if record.idle or (record.pending == 0 and not record.end):
        return record, IDLE_RESULT

    errors = 0
    hit = result.hit
    if hit and is_malformed(result.t):
        errors |= MALFORMED
        hit = 0

    pending = (record.pending - 1) % 256
    if not hit:
        return replace(record, pending=pending), errors

    t_key = 0 if result.t == NEGATIVE_ZERO else result.t
    new_key = (t_key << 46) | (result.primitive << 14) | result.instance
    stored_key = (record.t << 46) | (record.primitive << 14) | record.instance
    if record.hit and new_key >= stored_key:
        return replace(record, pending=pending), errors
    return replace(record, pending=pending, hit=1, t=t_key, primitive=result.primitive,
                   instance=result.instance, bary=result.bary), errors


def apply(record, op):
    """Apply "INC", "END" or a Result; return (record, final hit or None, errors)."""
    errors = 0
    if op == "INC":
        if record.idle:
            record = replace(IDLE, pending=1, pairs=1)
        else:
            pairs = record.pairs
            if pairs == MAX_COUNT:
                errors |= COUNT_OVERFLOW
            else:
                pairs += 1
            record = replace(record, pending=(record.pending + 1) % 256, pairs=pairs)
    elif op == "END":
        record = replace(IDLE, end=1) if record.idle else replace(record, end=1)
    else:
        record, errors = merge(record, op)

    # Release the final hit
    if record.end and record.pending == 0:
        final = FinalHit(record.pairs, record.hit, record.instance, record.t,
                         record.primitive, record.bary)
        return IDLE, final, errors
    return record, None, errors


def final_hit(pair_count, results):
    """Predict the final hit of one ray from its pair count and its results in arrival order."""
    record = IDLE
    for _ in range(pair_count):
        record, _, _ = apply(record, "INC")
    errors = 0
    for result in results:
        record, _, flags = apply(record, result)
        errors |= flags
    record, final, _ = apply(record, "END")
    return final, errors


def final_hit_choices(pair_count, results):
    """Return every final hit the block may give when results can arrive in any order.

    Only results with equal keys and different bary can change the outcome, so
    the choices differ in bary alone.
    """
    final, _ = final_hit(pair_count, results)
    if not final.hit:
        return {final}
    choices = set()
    for result in results:
        if not result.hit or is_malformed(result.t):
            continue
        t_key = 0 if result.t == NEGATIVE_ZERO else result.t
        if (t_key, result.primitive, result.instance) == (final.t, final.primitive, final.instance):
            choices.add(replace(final, bary=result.bary))
    return choices


# Message fields

def field_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def pack_hit(ray_id, final):
    word = ray_id << 119
    word |= final.pairs << 111
    word |= final.hit << 110
    word |= final.instance << 96
    word |= final.t << 64
    word |= final.primitive << 32
    word |= final.bary
    return word


def unpack_result(word):
    ray_id = field_of(word, 111, 11)
    result = Result(hit=field_of(word, 110, 1), instance=field_of(word, 96, 14), t=field_of(word, 64, 32),
                    primitive=field_of(word, 32, 32), bary=field_of(word, 0, 32))
    return ray_id, result


def pack_result(ray_id, result):
    return ((ray_id << 111) | (result.hit << 110) | (result.instance << 96) | (result.t << 64)
            | (result.primitive << 32) | result.bary)


def pack_ray_out(ray_id, instance, root, t_max, words, lane=0):
    word = (lane << 289) | (ray_id << 278) | (instance << 264) | (root << 224) | (t_max << 192)
    for index, value in enumerate(words):
        word |= value << (32 * index)
    return word


# Block prediction

@dataclass
class Descriptor:
    rows: list
    instance: int
    root: int


@dataclass
class RayLife:
    pairs: int = 0
    ended: bool = False
    results: list = field(default_factory=list)


class BlockPredictor:
    """Predicts ray_out and hit_data words of the block as sets per ray.

    Feed it what the testbench drives (pairs, ray ends, results) in port
    order. Batching reorders rays, so compare ray_out words without the lane
    field against the per-ray multiset, and compare every hit word against
    the set returned by expected_hits.
    """

    def __init__(self, descriptors):
        self.descriptors = descriptors
        self.lives = {}
        self.rays_out = {}
        self.finished = {}
        self.errors = 0

    def pair(self, ray_id, desc_line, t_max, ray_words):
        life = self.lives.setdefault(ray_id, RayLife())
        if life.pairs == MAX_COUNT:
            self.errors |= COUNT_OVERFLOW
        else:
            life.pairs += 1
        descriptor = self.descriptors[desc_line]
        words = transform(descriptor.rows, ray_words)
        expected = pack_ray_out(ray_id, descriptor.instance, descriptor.root, t_max, words)
        self.rays_out.setdefault(ray_id, []).append(expected)
        return expected

    def ray_end(self, ray_id):
        life = self.lives.setdefault(ray_id, RayLife())
        life.ended = True
        self._close_if_complete(ray_id)

    def result(self, ray_id, result):
        life = self.lives.get(ray_id)
        if life is None or len(life.results) >= life.pairs:
            self.errors |= IDLE_RESULT
            return
        if result.hit and is_malformed(result.t):
            self.errors |= MALFORMED
        life.results.append(result)
        self._close_if_complete(ray_id)

    def _close_if_complete(self, ray_id):
        life = self.lives[ray_id]
        if life.ended and len(life.results) == life.pairs:
            choices = final_hit_choices(life.pairs, life.results)
            self.finished.setdefault(ray_id, []).append({pack_hit(ray_id, choice) for choice in choices})
            del self.lives[ray_id]

    def expected_hits(self, ray_id):
        """Return one set of acceptable hit_data words per finished life of the ray."""
        return self.finished.get(ray_id, [])

    def expected_rays(self, ray_id):
        return sorted(self.rays_out.get(ray_id, []))
