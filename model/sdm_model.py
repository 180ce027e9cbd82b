# ----------------------------------------------------------------------------
# sdm_model.py: bit-exact slicer, estimator and demapper arithmetic
# ----------------------------------------------------------------------------

from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SAMPLE_BITS        = 12
ERROR_BITS         = 6
LLR_BITS           = 5
CANDIDATE_BITS     = 3
ACCUMULATOR_BITS   = 24
ACCUMULATOR_RESET  = 1 << 23
SCALE_PRODUCT_BITS = 27

RECIP = (241, 216, 195, 178, 164, 152, 141, 132)
GRAY  = (0b00, 0b01, 0b11, 0b10)

# Coset label c[3:0] = {gray(b0), gray(a0)}, indexed [a0][b0]
COSET_LABEL = tuple(tuple(GRAY[a0] | GRAY[b0] << 2 for b0 in range(4)) for a0 in range(4))


# ----------------------------------------------------------------------------
# Bit helpers
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ----------------------------------------------------------------------------
# Modulo slicer
# ----------------------------------------------------------------------------

def fold(sample):
    return signed(sample, 10)


def decide(folded):
    return 64 * (folded >> 6) + 32


def slicer_error(sample):
    folded = fold(sample)
    return folded - decide(folded)


def error_word(samples):
    """Pack the eight errors of a beat as err_data (sample s of pair p at 12p + 6s)."""
    word = 0
    for index, sample in enumerate(samples):
        word |= unsigned(slicer_error(sample), ERROR_BITS) << (ERROR_BITS * index)
    return word


# ----------------------------------------------------------------------------
# Noise estimator
# ----------------------------------------------------------------------------

def estimator_step(accumulator, error0, error1, k):
    square_sum = error0 * error0 + error1 * error1
    return accumulator + (((square_sum << 12) - accumulator) >> k)


def estimate(accumulator):
    return accumulator >> 8 & 0xFFFF


def scale_of_estimate(estimate_value):
    """Return (R, H) for a 16-bit E; E = 0 is taken as 1."""
    value = max(estimate_value & 0xFFFF, 1)
    leading = value.bit_length() - 1
    mantissa = (value << 3 >> leading) & 0b111
    return RECIP[mantissa], leading + 5


def scale(accumulator):
    return scale_of_estimate(estimate(accumulator))


# ----------------------------------------------------------------------------
# Constellation and labeling
# ----------------------------------------------------------------------------

def point_label(i, j, coset_label=COSET_LABEL):
    a = (i + j) // 2
    b = (i - j) // 2
    g = a // 4
    h = b // 4
    index = (g & 1) | (((g >> 1) ^ (h >> 1)) & 1) << 1 | (h & 1) << 2
    return index << 4 | coset_label[a % 4][b % 4]


def constellation(coset_label=COSET_LABEL):
    """The 128 DSQ128 points as (x, y, label)."""
    points = []
    for i in range(16):
        for j in range(16):
            if (i + j) % 2 == 0:
                points.append((64 * i - 480, 64 * j - 480, point_label(i, j, coset_label)))
    return points


def check_labeling(points):
    """Raise ValueError unless every 7-bit label is used by exactly one point."""
    labels = sorted(label for _, _, label in points)
    if len(points) != 128 or labels != list(range(128)):
        missing = sorted(set(range(128)) - set(labels))
        raise ValueError(f"labels not a permutation of 0..127 (missing {missing[:8]})")


# ----------------------------------------------------------------------------
# Demapper
# ----------------------------------------------------------------------------

@dataclass
class Demapped:
    llrs: list          # four coded-bit LLRs, clipped
    products: list      # Q before the clip, per coded bit
    candidates: list    # sixteen 3-bit indices, by coset label
    distances: dict     # D of each coset label

    @property
    def llr_word(self):
        return pack(self.llrs, LLR_BITS)

    @property
    def candidate_word(self):
        return pack(self.candidates, CANDIDATE_BITS)


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= unsigned(value, bits) << (bits * index)
    return word


def nearest_line(offset):
    """Residual and index of the nearest line of spacing 512; -256 stays -256.

    The index is (offset - residual) >>> 9. A plain offset >>> 9 would give
    the line below whenever the residual is negative.
    """
    residual = signed(offset, 9)
    return residual, (offset - residual) >> 9


def demap(sample_x, sample_y, recip, shift, clip, coset_label=COSET_LABEL):
    fx = fold(sample_x)
    fy = fold(sample_y)
    u = fx + fy
    v = fx - fy

    # Distances and candidates per coset
    distances = {}
    candidates = [0] * 16
    for a0 in range(4):
        ru, gu = nearest_line(u - 64 - 128 * a0)
        for b0 in range(4):
            rv, hv = nearest_line(v - 128 * b0)
            label = coset_label[a0][b0]
            distances[label] = ru * ru + rv * rv

            # The -64 in the u offset puts line gu two lines below the point's own g (a = 4g + a0).
            g = gu + 2
            candidates[label] = (g & 1) | (((g >> 1) ^ (hv >> 1)) & 1) << 1 | (hv & 1) << 2

    # Max-log LLR per coded bit
    llrs = []
    products = []
    for bit in range(4):
        d0 = min(d for label, d in distances.items() if not label >> bit & 1)
        d1 = min(d for label, d in distances.items() if label >> bit & 1)
        product = signed((d1 - d0) * recip, SCALE_PRODUCT_BITS)
        quotient = product >> shift
        products.append(quotient)
        llrs.append(min(max(quotient, -clip), clip))

    return Demapped(llrs, products, candidates, distances)


def demap_erased():
    return Demapped([0] * 4, [0] * 4, [0] * 16, {})


def resolve_label(candidate_word, coded):
    return (candidate_word >> (CANDIDATE_BITS * coded) & 0b111) << 4 | coded


def sample_images(level):
    """The level and its modulo images that fit a 12-bit sample."""
    low = -(1 << (SAMPLE_BITS - 1))
    high = (1 << (SAMPLE_BITS - 1)) - 1
    return [level + 1024 * shift for shift in range(-2, 3) if low <= level + 1024 * shift <= high]


def check_noiseless_demap(points, candidate_word_of=None):
    """Raise ValueError unless every point and image demaps to its own label.

    candidate_word_of(x, y) gives the 48-bit candidate word of raw samples;
    the default is the demapper above.
    """
    if candidate_word_of is None:
        candidate_word_of = lambda x, y: demap(x, y, RECIP[0], 5, 15).candidate_word
    for x, y, label in points:
        for image_x in sample_images(x):
            for image_y in sample_images(y):
                found = resolve_label(candidate_word_of(image_x, image_y), label & 0xF)
                if found != label:
                    raise ValueError(f"point ({image_x}, {image_y}) labelled {label:#04x} demaps to {found:#04x}")
