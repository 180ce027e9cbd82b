# ----------------------------------------------------------------------------
# test_model.py: checks of the reference model and its vectors
# ----------------------------------------------------------------------------

import filecmp
from fractions import Fraction

import numpy as np
import pytest

from model import gen_vectors
from model import sdm_frames as frames
from model import sdm_model as arithmetic

POINTS = arithmetic.constellation()


def random_samples(count, seed):
    generator = np.random.default_rng(seed)
    return [tuple(int(value) for value in pair) for pair in generator.integers(-2048, 2048, size=(count, 2))]


def point_vector_samples():
    return [(arithmetic.signed(record >> 116, 12), arithmetic.signed(record >> 104, 12),
             record >> 88 & 0xFFFF, record >> 84 & 0xF)
            for record in gen_vectors.point_vectors()]


# ----------------------------------------------------------------------------
# Labeling
# ----------------------------------------------------------------------------

def test_every_label_once():
    arithmetic.check_labeling(POINTS)
    assert {(x, y) for x, y, _ in POINTS} == {(64 * i - 480, 64 * j - 480)
                                                for i in range(16) for j in range(16) if (i + j) % 2 == 0}


def test_noiseless_points_demap_to_own_label():
    arithmetic.check_noiseless_demap(POINTS)


def test_noiseless_points_favour_own_bits():
    for x, y, label in POINTS:
        demapped = arithmetic.demap(x, y, *arithmetic.scale_of_estimate(0x8000), 15)
        assert demapped.distances[label & 0xF] == 0
        for bit in range(4):
            assert demapped.llrs[bit] != 0
            assert (demapped.llrs[bit] < 0) == bool(label >> bit & 1)


def test_label_is_modulo_invariant():
    for i in range(16):
        for j in range(16):
            if (i + j) % 2:
                continue
            label = arithmetic.point_label(i, j)
            for di, dj in ((16, 0), (0, 16), (-16, 0), (0, -16), (16, 16)):
                assert arithmetic.point_label(i + di, j + dj) == label


def test_wrong_label_table_fails():
    broken = [list(row) for row in arithmetic.COSET_LABEL]
    broken[3][3] = broken[0][0]
    with pytest.raises(ValueError):
        arithmetic.check_labeling(arithmetic.constellation(tuple(map(tuple, broken))))


def test_wrong_candidate_rule_fails():
    # Candidate rule read literally: gu = tu >>> 9 and cand[1] = gu[1] ^ hv[1]
    def literal_candidates(sample_x, sample_y):
        fx = arithmetic.fold(sample_x)
        fy = arithmetic.fold(sample_y)
        word = 0
        for a0 in range(4):
            gu = (fx + fy - 64 - 128 * a0) >> 9
            for b0 in range(4):
                hv = (fx - fy - 128 * b0) >> 9
                candidate = (gu & 1) | ((gu >> 1 ^ hv >> 1) & 1) << 1 | (hv & 1) << 2
                word |= candidate << (3 * arithmetic.COSET_LABEL[a0][b0])
        return word

    with pytest.raises(ValueError):
        arithmetic.check_noiseless_demap(POINTS, literal_candidates)


# ----------------------------------------------------------------------------
# Slicer and estimator
# ----------------------------------------------------------------------------

def test_slicer_every_sample():
    levels = range(-480, 481, 64)
    for sample in range(-2048, 2048):
        folded = (sample + 512) % 1024 - 512
        assert arithmetic.fold(sample) == folded
        decision = arithmetic.decide(folded)
        distance = min(abs(folded - level) for level in levels)
        assert decision in levels and abs(folded - decision) == distance

        # A tie goes to the upper level, so the error never reaches +32
        assert -32 <= arithmetic.slicer_error(sample) <= 31


def test_error_word_layout():
    samples = [-2048, 2047, 5, -5, 33, -33, 1000, -1000]
    word = arithmetic.error_word(samples)
    for index, sample in enumerate(samples):
        assert arithmetic.signed(word >> (6 * index), 6) == arithmetic.slicer_error(sample)


def test_estimator_step_exact():
    generator = np.random.default_rng(11)
    accumulator = arithmetic.ACCUMULATOR_RESET
    for _ in range(5000):
        error0, error1 = (int(value) for value in generator.integers(-32, 32, size=2))
        k = int(generator.integers(0, 16))
        step = Fraction((error0 ** 2 + error1 ** 2) * 4096 - accumulator, 2 ** k)
        expected = accumulator + (step.numerator // step.denominator)
        accumulator = arithmetic.estimator_step(accumulator, error0, error1, k)
        assert accumulator == expected
        assert 0 <= accumulator <= 1 << 23 < 1 << arithmetic.ACCUMULATOR_BITS


def test_estimator_settles_on_mean():
    for k in (0, 3, 6, 9):
        for error0, error1 in ((0, 0), (5, -3), (-32, -32), (17, 31)):
            target = (error0 ** 2 + error1 ** 2) << 12
            accumulator = arithmetic.ACCUMULATOR_RESET
            for _ in range(40 << k):
                accumulator = arithmetic.estimator_step(accumulator, error0, error1, k)
            assert target - 2 ** k < accumulator <= target


def test_scale_table():
    for mantissa, recip in enumerate(arithmetic.RECIP):
        assert recip == round(2048 / (8.5 + mantissa))
    assert arithmetic.scale(arithmetic.ACCUMULATOR_RESET) == (241, 20)
    assert arithmetic.scale_of_estimate(0) == arithmetic.scale_of_estimate(1) == (241, 5)
    worst = 0.0
    for estimate in range(1, 1 << 16):
        recip, shift = arithmetic.scale_of_estimate(estimate)
        worst = max(worst, abs(recip / 2 ** shift / (8 / estimate) - 1))
    assert worst < 0.065


# ----------------------------------------------------------------------------
# Demapper against exhaustive distances
# ----------------------------------------------------------------------------

def image_table():
    rows = [(x + 1024 * mx, y + 1024 * my, label)
            for x, y, label in POINTS for mx in range(-3, 4) for my in range(-3, 4)]
    rows.sort(key=lambda row: row[2] & 0xF)
    return np.array(rows, dtype=np.int64)


def test_llrs_and_candidates_match_exhaustive_search():
    images = image_table()
    coded = images[:, 2] & 0xF
    cases = point_vector_samples() + [(x, y, 0x0100, 15) for x, y in random_samples(2000, 7)]
    unsaturated = 0
    for sample_x, sample_y, estimate, clip in cases:
        recip, shift = arithmetic.scale_of_estimate(estimate)
        demapped = arithmetic.demap(sample_x, sample_y, recip, shift, clip)
        du = images[:, 0] + images[:, 1] - (sample_x + sample_y)
        dv = images[:, 0] - images[:, 1] - (sample_x - sample_y)
        distance = du * du + dv * dv
        assert np.array_equal(distance, 2 * ((images[:, 0] - sample_x) ** 2 + (images[:, 1] - sample_y) ** 2))

        # LLRs before the clip
        for bit in range(4):
            ones = (coded >> bit & 1) == 1
            d0 = int(distance[~ones].min())
            d1 = int(distance[ones].min())
            reference = (d1 - d0) * recip / 2 ** shift
            product = demapped.products[bit]
            assert 0 <= reference - product < 1
            assert demapped.llrs[bit] == min(max(product, -clip), clip)
            if abs(product) < clip:
                unsaturated += 1
                noise_reference = (d1 - d0) * 8 / max(estimate, 1)
                assert abs(product - noise_reference) <= 1 + 0.065 * abs(noise_reference)

        # Nearest point of each coset; a tie goes to the point above in u and then in v
        key = (distance << 28) - ((du + 8192) << 14) - (dv + 8192)
        nearest = key.reshape(16, -1).argmin(axis=1) + np.arange(16) * (len(images) // 16)
        for label in range(16):
            assert coded[nearest[label]] == label
            assert distance[nearest[label]] == demapped.distances[label]
            assert demapped.candidates[label] == images[nearest[label], 2] >> 4
    assert unsaturated > 1000


def test_half_residual_counts_as_minus_256():
    residual, index = arithmetic.nearest_line(256)
    assert (residual, index) == (-256, 1)
    residual, index = arithmetic.nearest_line(-256)
    assert (residual, index) == (-256, 0)


def test_erased_point():
    erased = arithmetic.demap_erased()
    assert erased.llr_word == 0 and erased.candidate_word == 0


# ----------------------------------------------------------------------------
# Interleaver and candidate store
# ----------------------------------------------------------------------------

def test_permutation_covers_every_location_once():
    seen = set()
    for buffer in range(frames.BUFFERS):
        locations = [frames.interleaver_address(point, buffer) for point in range(frames.POINTS_PER_FRAME)]
        assert len(set(locations)) == frames.POINTS_PER_FRAME
        seen.update(locations)
        for point in range(0, frames.POINTS_PER_FRAME, 2):
            assert locations[point][0] != locations[point + 1][0]
    assert seen == {(bank, word, half) for bank in range(16) for word in range(32) for half in range(2)}


def test_llr_beat_layout():
    interleaver = frames.Interleaver()
    words = [(point * 2654435761) & 0xFFFFF for point in range(frames.POINTS_PER_FRAME)]
    for buffer in range(frames.BUFFERS):
        for point, word in enumerate(words):
            interleaver.write(point, buffer, word ^ buffer)
    for buffer in range(frames.BUFFERS):
        for beat in range(frames.LLR_BEATS):
            data = interleaver.read_beat(buffer, beat)
            assert data >> 320 == 0
            for bit in range(64 * beat, 64 * beat + 64):
                point, coded = divmod(bit, 4)
                llr = data >> (5 * (bit - 64 * beat)) & 0x1F
                assert llr == (words[point] ^ buffer) >> (5 * coded) & 0x1F
            assert frames.llr_beat_points(beat) == [16 * beat + bank for bank in range(16)]


def test_candidate_store_layout():
    store = frames.CandidateStore()
    for point in range(frames.POINTS_PER_FRAME):
        store.write(2, point, point * 0x9E3779B97F4A7C15 & ((1 << 48) - 1))
    for point in range(frames.POINTS_PER_FRAME):
        word = store.macros[2][point // 2]
        assert word >> 96 == 0
        assert (word >> (48 * (point % 2))) & ((1 << 48) - 1) == point * 0x9E3779B97F4A7C15 & ((1 << 48) - 1)


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

def frame_samples(seed, noise=0):
    generator = np.random.default_rng(seed)
    labels = []
    beats = []
    for _ in range(frames.BEATS_PER_FRAME):
        samples = []
        for _ in range(frames.PAIRS):
            x, y, label = POINTS[int(generator.integers(0, 128))]
            labels.append(label)
            samples += [x + int(generator.integers(-noise, noise + 1)), y + int(generator.integers(-noise, noise + 1))]
        beats.append(samples)
    return labels, beats


def coded_bits(labels):
    return sum((label & 0xF) << (4 * point) for point, label in enumerate(labels))


def run_frame(core, edge, beats, **config):
    for samples in beats:
        edge += 3
        result = core.beat(edge, samples, **config)
    return edge, result


def test_frame_round_trip():
    core = frames.SdmCore()
    labels, beats = frame_samples(1, noise=6)
    edge, result = run_frame(core, 0, beats)
    frame = result.completed
    assert (frame.number, frame.buffer, frame.slot) == (0, 0, 0)
    assert len(set(core.interleaver.writes)) == len(core.interleaver.writes) == 512

    for bit in range(2048):
        beat, offset = divmod(bit, 64)
        point, coded = divmod(bit, 4)
        llr = arithmetic.signed(frame.llr_data[beat] >> (5 * offset), 5)
        assert llr == arithmetic.signed(frame.llr_words[point] >> (5 * coded), 5)
        assert (llr < 0) == bool(labels[point] >> coded & 1)

    core.llr_last(edge + 50, 0)
    resolution = core.decoded(frames.decoded_beats(coded_bits(labels), 0))
    assert resolution.labels == labels
    assert len(resolution.pcs) == 128 and resolution.pcs[-1][1] and not any(last for _, last in resolution.pcs[:-1])
    for pcs_beat, (data, _) in enumerate(resolution.pcs):
        assert [data >> (7 * pair) & 0x7F for pair in range(4)] == labels[4 * pcs_beat:4 * pcs_beat + 4]
    assert core.counters["FRAME_COUNT"] == 1 and core.status == 0


def test_admission_waits_for_buffer():
    core = frames.SdmCore()
    _, beats = frame_samples(2)
    edge = 0

    # Two frames fill both buffers, the third finds buffer 0 held
    for expected in ("admitted", "admitted", "dropped"):
        first = core.beat(edge + 3, beats[0])
        assert first.started == expected
        edge, _ = run_frame(core, edge + 3, beats[1:])
    assert core.counters["DROP_COUNT"] == 1 and core.status & frames.STATUS_DROP

    # Released at an edge equal to the next start: still dropped
    core.llr_last(edge + 3, 0)
    first = core.beat(edge + 3, beats[0])
    assert first.started == "dropped"
    edge, _ = run_frame(core, edge + 3, beats[1:])
    first = core.beat(edge + 3, beats[0])
    assert first.started == "admitted" and first.frame.buffer == 0 and first.frame.slot == 2
    assert core.counters["FRAME_COUNT"] == 3 and core.counters["DROP_COUNT"] == 2


def fill_slots(core, beats, frames_wanted, edge=0):
    """Admit frames back to back, each read out as soon as it is complete."""
    for _ in range(frames_wanted):
        edge, result = run_frame(core, edge, beats)
        core.llr_last(edge + 1, result.completed.slot)
        edge += 1
    return edge


def test_slot_claim_expires_a_frame_that_never_returns():
    core = frames.SdmCore()
    labels, beats = frame_samples(5)
    edge = fill_slots(core, beats, 4)

    # Frames 1 to 3 come back, frame 0 never does
    for slot in (1, 2, 3):
        resolution = core.decoded(frames.decoded_beats(coded_bits(labels), slot))
        assert not resolution.stale and resolution.labels == labels
        core.pcs_last(edge, slot)

    first = core.beat(edge + 3, beats[0])
    assert first.started == "admitted" and first.frame.slot == 0 and first.frame.number == 4
    expired = first.expired
    assert expired.expired and expired.blank and expired.slot == 0
    assert len(expired.pcs) == 128 and expired.pcs[-1] == (0, True)
    assert all(data == 0 for data, _ in expired.pcs) and not any(last for _, last in expired.pcs[:-1])
    assert core.counters["EXPIRED_COUNT"] == 1 and core.status & frames.STATUS_EXPIRED
    assert core.counters["DROP_COUNT"] == 0

    # The late frame is stale, and the expired frame's last beat frees nothing
    assert core.decoded(frames.decoded_beats(coded_bits(labels), 0)).stale
    core.pcs_last(edge + 10, 0)
    assert core.slot_state[0] == "filling"


def test_slot_claim_edge():
    for release, expires in ((1, False), (2, True)):
        core = frames.SdmCore()
        labels, beats = frame_samples(6)
        edge = fill_slots(core, beats, 4)
        resolution = core.decoded(frames.decoded_beats(coded_bits(labels), 0))
        start = edge + 3

        # Calls follow time order: a last beat after the start is taken after it
        if not expires:
            core.pcs_last(start + release, 0)
        first = core.beat(start, beats[0])
        if expires:
            core.pcs_last(start + release, 0)
        assert first.started == "admitted"
        assert (first.expired is not None) == expires
        if expires:
            assert first.expired.expired and not first.expired.blank
            assert resolution.labels == labels
        assert core.counters["EXPIRED_COUNT"] == int(expires)
        assert core.slot_state[0] == "filling" and core.slot_release[0] == frames.HELD


def test_slip_moves_frame_boundary():
    _, beats = frame_samples(3, noise=20)
    reference = frames.SdmCore()
    _, result = run_frame(reference, 0, beats)
    expected = result.completed.candidate_words

    core = frames.SdmCore()
    core.beat(1, beats[0])
    core.command(slip=True)
    before = list(core.accumulators)
    result = core.beat(2, beats[64])
    assert result.discarded and core.accumulators != before
    edge, result = run_frame(core, 2, beats[1:-1])
    assert result.completed is None
    edge, result = run_frame(core, edge, beats[-1:])
    assert result.completed.candidate_words == expected


def test_configuration_holds_for_a_frame():
    core = frames.SdmCore()
    _, beats = frame_samples(4, noise=20)
    core.beat(1, beats[0], clip=3, noise_tc=0x0000)
    assert core.accumulators[0] == (arithmetic.slicer_error(beats[0][0]) ** 2
                                   + arithmetic.slicer_error(beats[0][1]) ** 2) << 12
    result = None
    for edge, samples in enumerate(beats[1:], start=2):
        result = core.beat(2 * edge, samples, clip=9, noise_tc=0xFFFF)
    frame = result.completed
    assert frame.clip == 3 and frame.time_constants == (0, 0, 0, 0)
    assert all(abs(arithmetic.signed(word >> (5 * bit), 5)) <= 3 for word in frame.llr_words for bit in range(4))
    assert core.beat(400, beats[0], clip=9, noise_tc=0xFFFF).frame.clip == 9


def stored_candidate(core, slot, point, coded):
    return core.candidate_store.read(slot, point) >> (3 * coded) & 0b111


def test_resolver_error_rules():
    core = frames.SdmCore()
    labels, beats = frame_samples(5, noise=4)
    edge, _ = run_frame(core, 0, beats)
    coded = coded_bits(labels)

    # Decoded frame ahead of its LLRs: stale
    assert core.decoded(frames.decoded_beats(coded, 0)).stale
    core.llr_last(edge, 0)

    # Short frame: missing points resolve with c = 0
    short = frames.decoded_beats(coded, 0)[:10]
    short[-1].last = True
    resolution = core.decoded(short)
    assert resolution.short and len(resolution.pcs) == 128
    assert resolution.labels[:160] == labels[:160]
    for point in range(160, 512):
        assert resolution.labels[point] & 0xF == 0
        assert resolution.labels[point] >> 4 == stored_candidate(core, 0, point, 0)

    # Same tag again before pcs_last: stale
    assert core.decoded(frames.decoded_beats(coded, 0)).stale
    core.pcs_last(edge + 500, 0)

    # Long frame
    edge, _ = run_frame(core, edge + 600, beats)
    core.llr_last(edge, 1)
    long = frames.decoded_beats(coded, 1) + [frames.DecodedBeat(0, 3, True)]
    long[31].last = False
    resolution = core.decoded(long)
    assert resolution.long and resolution.labels == labels

    assert [core.counters[name] for name in ("STALE_COUNT", "SHORT_COUNT", "LONG_COUNT")] == [2, 1, 1]
    assert core.status == frames.STATUS_STALE | frames.STATUS_SHORT | frames.STATUS_LONG
    core.clear_status(frames.STATUS_STALE)
    assert core.status == frames.STATUS_SHORT | frames.STATUS_LONG


def test_overrun_erasure_and_loss():
    core = frames.SdmCore()
    _, beats = frame_samples(6, noise=4)
    edge = 0
    for index, samples in enumerate(beats):
        edge += 3
        overrun = {5: "erased", 6: "erased", 9: "lost"}.get(index)
        core.beat(edge, samples, overrun=overrun)
    frame = core.llr_queue[0]
    assert frame.llr_words[20:28] == [0] * 8 and frame.candidate_words[20:28] == [0] * 8
    assert frame.unwritten == [36, 37, 38, 39]
    assert frame.candidate_words[40:44] == [arithmetic.demap(*beats[10][2 * pair:2 * pair + 2], 241, 5, 15).candidate_word
                                            for pair in range(4)]
    assert core.counters["OVERRUN_COUNT"] == 2
    assert core.status == frames.STATUS_OVERRUN | frames.STATUS_OVERRUN_LOST


def test_counters_saturate_and_clear():
    core = frames.SdmCore()
    for _ in range(0x10005):
        core.decoded([frames.DecodedBeat(0, 1, True)])
    assert core.counters["STALE_COUNT"] == 0xFFFF
    core.command(clear=True)
    assert all(value == 0 for value in core.counters.values())
    assert core.status == frames.STATUS_STALE


def test_reset_restores_frame_zero():
    core = frames.SdmCore()
    _, beats = frame_samples(7, noise=10)
    run_frame(core, 0, beats[:50])
    core.reset()
    assert core.noise_estimate(2) == 0x8000
    first = core.beat(1000, beats[0])
    assert (first.frame.number, first.frame.buffer, first.frame.slot) == (0, 0, 0)


# ----------------------------------------------------------------------------
# Backlog (release 1.1)
# ----------------------------------------------------------------------------

def stalled_core(release, beats, frames_wanted=8):
    """Admit frames with every LLR frame read and no pcs_last accepted."""
    core = frames.SdmCore(release=release)
    edge = fill_slots(core, beats, frames_wanted)
    return core, edge


def test_owed_slot_drops_into_backlog():
    _, beats = frame_samples(8)
    core, edge = stalled_core("1.1", beats)
    assert core.slot_expired == [1, 1, 1, 1] and core.counters["EXPIRED_COUNT"] == 4

    # Buffer 0 free, slot 0 owed by frame 0
    for _ in range(2):
        first = core.beat(edge + 3, beats[0])
        assert first.started == "backlog" and first.frame is None and first.expired is None
        edge, result = run_frame(core, edge + 3, beats[1:])
        assert result.completed is None
    assert core.counters["BACKLOG_COUNT"] == 2 and core.counters["DROP_COUNT"] == 0
    assert core.counters["FRAME_COUNT"] == 8 and core.counters["EXPIRED_COUNT"] == 4
    assert core.status == frames.STATUS_EXPIRED | frames.STATUS_BACKLOG
    assert (core.frame_number, core.next_buffer, core.next_slot) == (8, 0, 0)


def test_busy_buffer_and_owed_slot_count_as_drop():
    _, beats = frame_samples(9)
    core, edge = stalled_core("1.1", beats, 6)

    # Frames 6 and 7 are never read, so buffer 0 is busy for frame 8
    edge, _ = run_frame(core, edge, beats)
    edge, _ = run_frame(core, edge, beats)
    first = core.beat(edge + 3, beats[0])
    assert first.started == "dropped"
    assert not core.debt_release[0] < edge + 3
    assert core.counters["DROP_COUNT"] == 1 and core.counters["BACKLOG_COUNT"] == 0
    assert core.status & frames.STATUS_DROP and not core.status & frames.STATUS_BACKLOG

    # Buffer 0 read, slot 0 still owed
    edge, _ = run_frame(core, edge + 3, beats[1:])
    core.llr_last(edge + 1, 2)
    first = core.beat(edge + 3, beats[0])
    assert first.started == "backlog"
    assert core.counters["DROP_COUNT"] == 1 and core.counters["BACKLOG_COUNT"] == 1


@pytest.mark.parametrize("offset", [1, 2])
def test_last_beat_up_to_claim_edge_leaves_slot_free(offset):
    labels, beats = frame_samples(10)
    core = frames.SdmCore(release="1.1")
    edge = fill_slots(core, beats, 4)
    for slot in range(4):
        core.decoded(frames.decoded_beats(coded_bits(labels), slot))
    for slot in (1, 2, 3):
        core.pcs_last(edge, slot)
    start = edge + 3
    claim = start + frames.CLAIM_DELAY

    # A last beat before the claim edge is taken before the beat, one at it after
    if offset < frames.CLAIM_DELAY:
        core.pcs_last(start + offset, 0)
    first = core.beat(start, beats[0])
    if offset == frames.CLAIM_DELAY:
        core.pcs_last(claim, 0)
    assert (first.expired is not None) == (offset == frames.CLAIM_DELAY)
    assert core.slot_expired[0] == 0
    assert core.debt_release[0] == (claim if first.expired else frames.NEVER)

    # Frame 8 takes slot 0 and expires frame 4
    edge, _ = run_frame(core, start, beats[1:])
    core.llr_last(edge + 1, 0)
    edge = fill_slots(core, beats, 3, edge + 1)
    first = core.beat(edge + 3, beats[0])
    assert first.started == "admitted" and first.frame.number == 8 and first.frame.slot == 0
    assert first.expired.blank
    assert core.counters["BACKLOG_COUNT"] == 0


@pytest.mark.parametrize("offset, started", [(-1, "admitted"), (0, "admitted"), (1, "backlog")])
def test_debt_must_end_by_start(offset, started):
    _, beats = frame_samples(11)
    core, edge = stalled_core("1.1", beats)
    start = edge + 3
    core.pcs_last(start + offset, 0)
    first = core.beat(start, beats[0])
    assert first.started == started
    assert core.counters["BACKLOG_COUNT"] == int(started == "backlog")


def test_paid_debt_admits_next_frame():
    _, beats = frame_samples(12)
    core, edge = stalled_core("1.1", beats)
    assert core.beat(edge + 3, beats[0]).started == "backlog"
    edge, _ = run_frame(core, edge + 3, beats[1:])

    # Blank frame 0 leaves, frame 8 takes slot 0 and frame 4 expires in it
    core.pcs_last(edge + 1, 0)
    first = core.beat(edge + 3, beats[0])
    assert first.started == "admitted"
    assert (first.frame.number, first.frame.buffer, first.frame.slot) == (8, 0, 0)
    assert first.expired.blank and first.expired.slot == 0
    assert core.slot_expired == [1, 1, 1, 1] and core.debt_release[0] == frames.HELD
    assert core.counters["EXPIRED_COUNT"] == 5 and core.counters["BACKLOG_COUNT"] == 1

    # Slot 1 still owes frame 1
    edge, _ = run_frame(core, edge + 3, beats[1:])
    core.llr_last(edge + 1, 0)
    assert core.beat(edge + 3, beats[0]).started == "backlog"
    assert core.counters["BACKLOG_COUNT"] == 2


def test_backlog_count_saturates_and_clears():
    _, beats = frame_samples(13)
    core, edge = stalled_core("1.1", beats)

    # Preset near the top, because every backlog drop takes 128 beats
    core.counters["BACKLOG_COUNT"] = 0xFFFD
    for _ in range(3):
        assert core.beat(edge + 3, beats[0]).started == "backlog"
        edge, _ = run_frame(core, edge + 3, beats[1:])
    assert core.counters["BACKLOG_COUNT"] == 0xFFFF

    core.command(clear=True)
    assert core.counters == dict.fromkeys(frames.BACKLOG_COUNTERS, 0)
    assert core.status == frames.STATUS_EXPIRED | frames.STATUS_BACKLOG
    core.clear_status(frames.STATUS_BACKLOG)
    assert core.status == frames.STATUS_EXPIRED


def test_reset_clears_backlog():
    _, beats = frame_samples(14)
    core, edge = stalled_core("1.1", beats)
    assert core.beat(edge + 3, beats[0]).started == "backlog"
    run_frame(core, edge + 3, beats[1:50])

    core.reset()
    assert core.counters == dict.fromkeys(frames.BACKLOG_COUNTERS, 0) and core.status == 0
    assert core.slot_expired == [0] * 4 and core.debt_release == [frames.NEVER] * 4
    first = core.beat(edge + 1000, beats[0])
    assert first.started == "admitted" and first.expired is None
    assert (first.frame.number, first.frame.buffer, first.frame.slot) == (0, 0, 0)


def test_long_stall_by_release():
    _, beats = frame_samples(15)
    with pytest.raises(ValueError):
        frames.SdmCore(release="1.2")

    # Release 1.0 admits frame 8, and slot 0 holds two expired frames
    core, edge = stalled_core("1.0", beats, 9)
    assert core.slot_expired == [2, 1, 1, 1]
    assert core.counters["FRAME_COUNT"] == 9 and core.counters["EXPIRED_COUNT"] == 5
    assert "BACKLOG_COUNT" not in core.counters and not core.status & frames.STATUS_BACKLOG

    # Release 1.1 drops it
    core, edge = stalled_core("1.1", beats)
    assert core.beat(edge + 3, beats[0]).started == "backlog"
    assert core.slot_expired == [1, 1, 1, 1]

    # With the debt forced off, the model refuses a second expired frame
    core, edge = stalled_core("1.1", beats)
    core.debt_release[0] = frames.NEVER
    with pytest.raises(AssertionError, match="owes an expired frame"):
        core.beat(edge + 3, beats[0])


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def test_vector_files_are_current(tmp_path):
    gen_vectors.generate(tmp_path)
    names = ["model_points.hex", "model_estimator.hex", "model_frame.hex"]
    match, mismatch, errors = filecmp.cmpfiles(gen_vectors.DEFAULT_DIR, tmp_path, names, shallow=False)
    assert (mismatch, errors) == ([], [])
    assert len(match) == 3


def test_estimator_vectors_reach_both_ends():
    records = gen_vectors.estimator_vectors()
    after = [record & 0xFFFFFF for record in records]
    assert 0 in after and 1 << 23 in after
    assert {record >> 60 for record in records} == set(range(16))
    for previous, record in zip(records, records[1:]):
        assert record >> 24 & 0xFFFFFF == previous & 0xFFFFFF
