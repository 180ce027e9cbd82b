# ----------------------------------------------------------------------------
# sdm_frames.py: framing, interleaver, candidate store and resolver
# ----------------------------------------------------------------------------

import math
from dataclasses import dataclass, field

from model import sdm_model as arithmetic

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

PAIRS            = 4
BEATS_PER_FRAME  = 128
POINTS_PER_FRAME = 512
LLR_BEATS        = 32
BANKS            = 16
BANK_WORDS       = 32
BUFFERS          = 2
SLOTS            = 4
CANDIDATE_WORDS  = 256
COUNTER_MAX      = 0xFFFF

COUNTERS = ("FRAME_COUNT", "DROP_COUNT", "OVERRUN_COUNT", "STALE_COUNT", "SHORT_COUNT", "LONG_COUNT",
            "EXPIRED_COUNT")
BACKLOG_COUNTERS = COUNTERS + ("BACKLOG_COUNT",)

STATUS_OVERRUN      = 1 << 0
STATUS_OVERRUN_LOST = 1 << 1
STATUS_DROP         = 1 << 2
STATUS_STALE        = 1 << 3
STATUS_SHORT        = 1 << 4
STATUS_LONG         = 1 << 5
STATUS_EXPIRED      = 1 << 6
STATUS_BACKLOG      = 1 << 7

RELEASES = ("1.0", "1.1")

# A claim acts this many edges after the edge that samples the first beat
CLAIM_DELAY = 2

# Release edges: a store released at NEVER is free at any edge, one held at HELD at none
NOISE_TC_DEFAULT = 0x6666
NEVER = -math.inf
HELD  = math.inf


# ----------------------------------------------------------------------------
# LLR interleaver
# ----------------------------------------------------------------------------

def interleaver_address(point, buffer):
    """Return (bank, word, half) of point q in buffer f."""
    return point % BANKS, BANK_WORDS // BUFFERS * buffer + point // 32, point // 16 % 2


def llr_beat_points(beat):
    """Points read by LLR beat k, in bank order."""
    return [16 * beat + bank for bank in range(BANKS)]


class Interleaver:

    def __init__(self):
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.writes = []

    def write(self, point, buffer, llr_word):
        bank, word, half = interleaver_address(point, buffer)
        keep = 0xFFFFF << (20 * (1 - half))
        self.banks[bank][word] = self.banks[bank][word] & keep | llr_word << (20 * half)
        self.writes.append((bank, word, half))

    def read_beat(self, buffer, beat):
        word = BANK_WORDS // BUFFERS * buffer + beat // 2
        half = beat % 2
        data = 0
        for bank in range(BANKS):
            data |= (self.banks[bank][word] >> (20 * half) & 0xFFFFF) << (20 * bank)
        return data


# ----------------------------------------------------------------------------
# Candidate store
# ----------------------------------------------------------------------------

class CandidateStore:

    def __init__(self):
        self.macros = [[0] * CANDIDATE_WORDS for _ in range(SLOTS)]

    def write(self, slot, point, candidate_word):
        shift = 48 * (point % 2)
        word = self.macros[slot][point // 2]
        self.macros[slot][point // 2] = word & ~(((1 << 48) - 1) << shift) | candidate_word << shift

    def read(self, slot, point):
        return self.macros[slot][point // 2] >> (48 * (point % 2)) & ((1 << 48) - 1)


# ----------------------------------------------------------------------------
# Transactions
# ----------------------------------------------------------------------------

@dataclass
class Frame:
    number: int
    buffer: int
    slot: int
    clip: int
    time_constants: tuple
    first_edge: int
    beats: int = 0
    next_point: int = 0
    unwritten: list = field(default_factory=list)
    llr_words: list = field(default_factory=lambda: [None] * POINTS_PER_FRAME)
    candidate_words: list = field(default_factory=lambda: [None] * POINTS_PER_FRAME)
    llr_data: list = field(default_factory=list)


@dataclass
class BeatResult:
    errors: list
    error_data: int
    discarded: bool = False
    started: str = ""
    frame: Frame = None
    points: list = None
    completed: Frame = None
    expired: "Resolution" = None


@dataclass
class DecodedBeat:
    data: int
    tag: int
    last: bool


@dataclass
class Resolution:
    slot: int
    stale: bool = False
    short: bool = False
    long: bool = False
    expired: bool = False
    blank: bool = False
    labels: list = field(default_factory=list)
    pcs: list = field(default_factory=list)


# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

class SdmCore:
    """Transaction-level core: beats in, frames, LLR beats and PCS beats out.

    Edges are clk edge numbers chosen by the caller. They only order the
    admission rule, so any monotonic count works. Release "1.1" adds the
    backlog rule, under which a slot that owes an expired frame admits none.
    """

    def __init__(self, coset_label=arithmetic.COSET_LABEL, release="1.0"):
        if release not in RELEASES:
            raise ValueError(f"release {release} is not one of {RELEASES}")
        self.release = release
        self.counter_names = BACKLOG_COUNTERS if release == "1.1" else COUNTERS
        self.coset_label = coset_label
        self.interleaver = Interleaver()
        self.candidate_store = CandidateStore()
        self.reset()

    def reset(self):
        self.accumulators = [arithmetic.ACCUMULATOR_RESET] * PAIRS
        self.pending_slips = 0
        self.position = 0
        self.frame = None
        self.frame_time_constants = None
        self.frame_number = 0
        self.next_buffer = 0
        self.next_slot = 0
        self.buffer_release = [NEVER] * BUFFERS
        self.slot_release = [NEVER] * SLOTS
        self.slot_state = ["free"] * SLOTS
        self.slot_expired = [0] * SLOTS
        self.debt_release = [NEVER] * SLOTS
        self.llr_queue = []
        self.counters = dict.fromkeys(self.counter_names, 0)
        self.status = 0

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def command(self, slip=False, clear=False):
        if slip:
            self.pending_slips += 1
        if clear:
            self.counters = dict.fromkeys(self.counter_names, 0)

    def clear_status(self, mask):
        self.status &= ~mask

    def noise_estimate(self, pair):
        return arithmetic.estimate(self.accumulators[pair])

    def _count(self, name, status_bit):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)
        self.status |= status_bit

    # ------------------------------------------------------------------------
    # Equalizer beats
    # ------------------------------------------------------------------------

    def beat(self, edge, samples, clip=15, noise_tc=NOISE_TC_DEFAULT, overrun=None):
        """Take one beat of eight raw samples sampled at clk edge `edge`.

        clip and noise_tc are the configuration registers at that edge.
        overrun is None, "erased" (the point FIFO replaced the beat) or
        "lost" (dropped without an erasure).
        """
        errors = [arithmetic.slicer_error(sample) for sample in samples]
        result = BeatResult(errors, arithmetic.error_word(samples))
        scales = [arithmetic.scale(accumulator) for accumulator in self.accumulators]

        # A discarded beat takes k of the frame it falls in, or between frames and
        # before frame 0 the configuration at its own edge
        if self.pending_slips:
            self.pending_slips -= 1
            time_constants = self.frame_time_constants if self.position else _split_tc(noise_tc)
            self._update_estimators(errors, time_constants)
            result.discarded = True
            return result

        # Frame start and admission
        if self.position == 0:
            self.frame_time_constants = _split_tc(noise_tc)
            # A debt that ends at this edge no longer holds the slot, while a buffer freed here is still busy
            buffer_free = self.buffer_release[self.next_buffer] < edge
            slot_owed = self.release == "1.1" and self.debt_release[self.next_slot] > edge
            if buffer_free and not slot_owed:
                result.expired = self._claim(self.next_slot, edge)
                self.frame = Frame(self.frame_number, self.next_buffer, self.next_slot,
                                   clip, self.frame_time_constants, edge)
                self.buffer_release[self.next_buffer] = HELD
                self.slot_release[self.next_slot] = HELD
                self.slot_state[self.next_slot] = "filling"
                self.next_buffer = (self.next_buffer + 1) % BUFFERS
                self.next_slot = (self.next_slot + 1) % SLOTS
                self.frame_number += 1
                self._count("FRAME_COUNT", 0)
                result.started = "admitted"
            elif buffer_free:
                self.frame = None
                self._count("BACKLOG_COUNT", STATUS_BACKLOG)
                result.started = "backlog"
            else:
                self.frame = None
                self._count("DROP_COUNT", STATUS_DROP)
                result.started = "dropped"

        # Points
        frame = self.frame
        result.frame = frame
        if overrun == "lost":
            self.status |= STATUS_OVERRUN_LOST
        if overrun == "erased":
            self._count("OVERRUN_COUNT", STATUS_OVERRUN)
        if frame is not None:
            if overrun == "lost":
                frame.unwritten.extend(range(frame.next_point, frame.next_point + PAIRS))
                frame.next_point += PAIRS
            else:
                if overrun == "erased":
                    points = [arithmetic.demap_erased() for _ in range(PAIRS)]
                else:
                    points = [arithmetic.demap(samples[2 * pair], samples[2 * pair + 1],
                                               *scales[pair], frame.clip, self.coset_label)
                              for pair in range(PAIRS)]
                result.points = points
                for demapped in points:
                    self._write_point(frame, demapped)
            frame.beats += 1

        self._update_estimators(errors, self.frame_time_constants)

        # Frame end
        self.position = (self.position + 1) % BEATS_PER_FRAME
        if self.position == 0 and frame is not None:
            frame.llr_data = [self.interleaver.read_beat(frame.buffer, beat) for beat in range(LLR_BEATS)]
            self.llr_queue.append(frame)
            result.completed = frame
            self.frame = None
        return result

    def _claim(self, slot, edge):
        """A new frame takes `slot`; the frame that held it expires unless it ended.

        A frame whose decoded frame had not started gives 128 blank PCS beats,
        which the returned Resolution holds. One already resolved keeps the
        PCS beats that decoded() returned, except that the labels the
        resolver had not looked up at the claim are 0; which ones is a matter
        of cycles, so the Resolution only marks it expired.
        """
        if self.slot_release[slot] < edge + CLAIM_DELAY:
            return None
        state = self.slot_state[slot]
        if state not in ("waiting", "resolving"):
            raise ValueError(f"slot {slot} claimed while its frame is {state}")

        # Raised rather than asserted, so that python -O keeps the check.
        if self.release == "1.1" and self.slot_expired[slot]:
            raise AssertionError(f"slot {slot} claimed while it owes an expired frame")
        self._count("EXPIRED_COUNT", STATUS_EXPIRED)
        self.slot_expired[slot] += 1
        self.debt_release[slot] = HELD
        resolution = Resolution(slot, expired=True, blank=state == "waiting")
        if resolution.blank:
            resolution.labels = [0] * POINTS_PER_FRAME
            resolution.pcs = [(0, pcs_beat == BEATS_PER_FRAME - 1) for pcs_beat in range(BEATS_PER_FRAME)]
        return resolution

    def _write_point(self, frame, demapped):
        point = frame.next_point
        frame.llr_words[point] = demapped.llr_word
        frame.candidate_words[point] = demapped.candidate_word
        self.interleaver.write(point, frame.buffer, demapped.llr_word)
        self.candidate_store.write(frame.slot, point, demapped.candidate_word)
        frame.next_point += 1

    def _update_estimators(self, errors, time_constants):
        for pair in range(PAIRS):
            self.accumulators[pair] = arithmetic.estimator_step(
                self.accumulators[pair], errors[2 * pair], errors[2 * pair + 1], time_constants[pair])

    # ------------------------------------------------------------------------
    # Decoder and PCS events
    # ------------------------------------------------------------------------

    def llr_last(self, edge, tag):
        """LLR beat 31 of the oldest unreleased frame was accepted at `edge`."""
        if not self.llr_queue or self.llr_queue[0].slot != tag:
            raise ValueError(f"no completed frame with tag {tag} is next on the LLR port")
        frame = self.llr_queue.pop(0)
        self.buffer_release[frame.buffer] = edge
        self.slot_state[frame.slot] = "waiting"

    def decoded(self, beats):
        """Take one decoded frame, a list of DecodedBeat up to its last beat."""
        if any(beat.last for beat in beats[:-1]) or not beats[-1].last:
            raise ValueError("dec_bit_last must be on the final beat of the list, and only there")
        slot = beats[0].tag
        resolution = Resolution(slot)

        # Stale tag
        if self.slot_state[slot] != "waiting":
            resolution.stale = True
            self._count("STALE_COUNT", STATUS_STALE)
            return resolution

        # Short and long frames
        self.slot_state[slot] = "resolving"
        if len(beats) < LLR_BEATS:
            resolution.short = True
            self._count("SHORT_COUNT", STATUS_SHORT)
        elif len(beats) > LLR_BEATS:
            resolution.long = True
            self._count("LONG_COUNT", STATUS_LONG)

        # Labels
        bits = 0
        for index, beat in enumerate(beats[:LLR_BEATS]):
            bits |= (beat.data & ((1 << 64) - 1)) << (64 * index)
        for point in range(POINTS_PER_FRAME):
            coded = bits >> (4 * point) & 0xF
            candidate_word = self.candidate_store.read(slot, point)
            resolution.labels.append(arithmetic.resolve_label(candidate_word, coded))
        for pcs_beat in range(BEATS_PER_FRAME):
            labels = resolution.labels[4 * pcs_beat:4 * pcs_beat + 4]
            data = sum(label << (7 * pair) for pair, label in enumerate(labels))
            resolution.pcs.append((data, pcs_beat == BEATS_PER_FRAME - 1))
        return resolution

    def pcs_last(self, edge, slot):
        """The pcs_last beat of the frame in `slot` was accepted at `edge`.

        The last beat of an expired frame comes first. It leaves the frame
        that owns the slot alone and only ends the slot's debt.
        """
        # A last beat at the claim edge is taken after the claim, so it lands
        # here and the debt ends at that edge, before any later frame's start.
        if self.slot_expired[slot]:
            self.slot_expired[slot] -= 1
            if not self.slot_expired[slot]:
                self.debt_release[slot] = edge
            return
        if self.slot_state[slot] != "resolving":
            raise ValueError(f"slot {slot} is not being resolved")
        self.slot_state[slot] = "free"
        self.slot_release[slot] = edge


def _split_tc(noise_tc):
    return tuple(noise_tc >> (4 * pair) & 0xF for pair in range(PAIRS))


def decoded_beats(coded_bits, tag):
    """Split 2048 codeword bits into the 32 beats of a well-formed decoded frame."""
    return [DecodedBeat(coded_bits >> (64 * beat) & ((1 << 64) - 1), tag, beat == LLR_BEATS - 1)
            for beat in range(LLR_BEATS)]
