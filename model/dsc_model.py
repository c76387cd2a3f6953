# ============================================================================
# dsc_model.py: bit-exact reference model of the scan converter
# ============================================================================

import math
from dataclasses import dataclass
from fractions import Fraction

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and widths
# ----------------------------------------------------------------------------
DISPLAY_WIDTH  = 800
DISPLAY_HEIGHT = 600
BEAMS          = 128
SAMPLES        = 256
PARTITIONS     = 4
BANKS          = 4
BANK_WORDS     = 1024
PHASES         = 64
PHASE_BITS     = 6

CORDIC_ITERATIONS     = 14
CORDIC_MIN_ITERATIONS = 14
CORDIC_MAX_ITERATIONS = 18
CORDIC_INPUT_SHIFT    = 4
CORDIC_WIDTH          = 20
ANGLE_WIDTH           = 18
DIFF_WIDTH            = 19

RANGE_SHIFT    = 12
BEAM_SHIFT     = 16
R_FIX_MAX      = (SAMPLES - 1) << PHASE_BITS
B_FIX_MAX      = (BEAMS - 1) << PHASE_BITS

COEFFICIENT_FRACTION = 14
ACC_WIDTH            = 34
ACC_SHIFT            = 12
RANGE_SUM_WIDTH      = 22
PARTIAL_WIDTH        = 23
SUM_WIDTH            = 25
PIXEL_MAX            = 65535

KERNEL_A = Fraction(-1, 2)


def fits(value, width):
    value = np.asarray(value)
    if value.size == 0:
        return True
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return int(value.min()) >= low and int(value.max()) <= high


def require_width(value, width, name):
    if not fits(value, width):
        raise OverflowError(f"{name} exceeds {width}-bit signed range")


def sign_extend(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ----------------------------------------------------------------------------
# Geometry registers
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class Geometry:
    apex_x:      int
    apex_y:      int
    range_scale: int
    angle_start: int
    beam_scale:  int
    background:  int = 0

    def __post_init__(self):
        for name, low, high in (("apex_x", -2048, 2047),
                                ("apex_y", -2048, 2047),
                                ("range_scale", 0, 65535),
                                ("angle_start", -32768, 32767),
                                ("beam_scale", 0, 65535),
                                ("background", 0, 65535)):
            value = getattr(self, name)
            if not low <= value <= high:
                raise ValueError(f"{name} = {value} outside {low}..{high}")

    def registers(self):
        """Register words APEX_X, APEX_Y, RANGE_SCALE, ANGLE_START, BEAM_SCALE."""
        return [self.apex_x & 0xFFFF,
                self.apex_y & 0xFFFF,
                self.range_scale,
                self.angle_start & 0xFFFF,
                self.beam_scale]

    @classmethod
    def from_registers(cls, words, background=0):
        return cls(apex_x=sign_extend(words[0], 12),
                   apex_y=sign_extend(words[1], 12),
                   range_scale=words[2] & 0xFFFF,
                   angle_start=sign_extend(words[3], 16),
                   beam_scale=words[4] & 0xFFFF,
                   background=background & 0xFFFF)


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------
def cordic_angle_table(count=CORDIC_MAX_ITERATIONS):
    turn = 1 << ANGLE_WIDTH
    return [math.floor(math.atan(2.0 ** -i) / (2.0 * math.pi) * turn + 0.5)
            for i in range(count)]


ANGLE_TABLE = cordic_angle_table()


def check_iterations(iterations):
    if not CORDIC_MIN_ITERATIONS <= iterations <= CORDIC_MAX_ITERATIONS:
        raise ValueError(f"CORDIC_ITERATIONS = {iterations} outside "
                         f"{CORDIC_MIN_ITERATIONS}..{CORDIC_MAX_ITERATIONS}")


def cordic(dx, dy, iterations=CORDIC_ITERATIONS):
    """Vectoring CORDIC, returns (magnitude, angle) as int64 arrays."""
    check_iterations(iterations)
    x = np.asarray(dy, dtype=np.int64) * (1 << CORDIC_INPUT_SHIFT)
    y = np.asarray(dx, dtype=np.int64) * (1 << CORDIC_INPUT_SHIFT)
    z = np.zeros_like(x)

    for i in range(iterations):
        x_shifted = x >> i
        y_shifted = y >> i
        clockwise = y >= 0
        x, y, z = (np.where(clockwise, x + y_shifted, x - y_shifted),
                   np.where(clockwise, y - x_shifted, y + x_shifted),
                   np.where(clockwise, z + ANGLE_TABLE[i], z - ANGLE_TABLE[i]))

    require_width(x, CORDIC_WIDTH, "CORDIC x")
    require_width(y, CORDIC_WIDTH, "CORDIC y")
    require_width(z, ANGLE_WIDTH, "CORDIC z")
    return x, z


# ----------------------------------------------------------------------------
# Pixel mapping
# ----------------------------------------------------------------------------
@dataclass
class Mapping:
    x:         np.ndarray
    y:         np.ndarray
    dx:        np.ndarray
    dy:        np.ndarray
    magnitude: np.ndarray
    angle:     np.ndarray
    r_fix:     np.ndarray
    b_fix:     np.ndarray
    in_sector: np.ndarray
    r0:        np.ndarray
    fr:        np.ndarray
    b0:        np.ndarray
    fb:        np.ndarray


def display_pixels():
    """Display coordinates in raster order (y-major)."""
    y, x = np.divmod(np.arange(DISPLAY_WIDTH * DISPLAY_HEIGHT, dtype=np.int64), DISPLAY_WIDTH)
    return x, y


def map_pixels(geometry, x, y, iterations=CORDIC_ITERATIONS):
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)

    dx = x - geometry.apex_x
    dy = y - geometry.apex_y
    require_width(dx, 14, "dx")
    require_width(dy, 14, "dy")

    magnitude, angle = cordic(dx, dy, iterations)

    r_fix = (magnitude * geometry.range_scale) >> RANGE_SHIFT
    diff = angle - geometry.angle_start * 4
    require_width(diff, DIFF_WIDTH, "angle difference")
    b_fix = (diff * geometry.beam_scale) >> BEAM_SHIFT

    in_sector = ((dy > 0)
                 & (r_fix >= 0) & (r_fix <= R_FIX_MAX)
                 & (b_fix >= 0) & (b_fix <= B_FIX_MAX))

    # Out of sector the integer parts are the low bits of the fixed-point values
    # (floor division), which is what the address wrapping sees.
    phase_mask = PHASES - 1
    return Mapping(x=x, y=y, dx=dx, dy=dy, magnitude=magnitude, angle=angle,
                   r_fix=r_fix, b_fix=b_fix, in_sector=in_sector,
                   r0=r_fix >> PHASE_BITS, fr=r_fix & phase_mask,
                   b0=b_fix >> PHASE_BITS, fb=b_fix & phase_mask)


# ----------------------------------------------------------------------------
# Kernel tables
# ----------------------------------------------------------------------------
def keys_weight(s, a=KERNEL_A):
    s = abs(Fraction(s))
    if s <= 1:
        return (a + 2) * s ** 3 - (a + 3) * s ** 2 + 1
    if s < 2:
        return a * s ** 3 - 5 * a * s ** 2 + 8 * a * s - 4 * a
    return Fraction(0)


def round_half_away(value):
    value = Fraction(value)
    magnitude = math.floor(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def default_kernel(a=KERNEL_A):
    """Coefficients c(-1), c(0), c(+1), c(+2) in Q2.14 for each of the 64 phases."""
    scale = 1 << COEFFICIENT_FRACTION
    table = []
    for phase in range(PHASES):
        t = Fraction(phase, PHASES)
        row = [round_half_away(keys_weight(s, a) * scale) for s in (1 + t, t, 1 - t, 2 - t)]
        for value in row:
            if not -32768 <= value <= 32767:
                raise OverflowError(f"kernel coefficient {value} at phase {phase}")
        table.append(row)
    return np.array(table, dtype=np.int64)


def table_words(coefficients):
    """Pack a (64, 4) coefficient array into 64-bit table words, c(-1) in bits 15:0."""
    words = []
    for row in np.asarray(coefficients):
        word = 0
        for tap, value in enumerate(row):
            word |= (int(value) & 0xFFFF) << (16 * tap)
        words.append(word)
    return words


def table_coefficients(words):
    """Unpack 64-bit table words into a signed (64, 4) coefficient array."""
    return np.array([[sign_extend(int(word) >> (16 * tap), 16) for tap in range(4)]
                     for word in words], dtype=np.int64)


# ----------------------------------------------------------------------------
# Beam memory
# ----------------------------------------------------------------------------
def sample_location(beam, range_index):
    """Partition, bank, word address and half of sample (beam, range), wrapped into the frame."""
    beam = np.asarray(beam, dtype=np.int64) % BEAMS
    range_index = np.asarray(range_index, dtype=np.int64) % SAMPLES
    quad = range_index >> 2
    partition = beam & 3
    bank = range_index & 3
    address = (beam >> 2) * 32 + (quad >> 1)
    half = quad & 1
    return partition, bank, address, half


def bank_images(frame):
    """Bank contents as a (partition, bank, word) array of 32-bit words."""
    frame = np.asarray(frame, dtype=np.uint32).reshape(BEAMS, SAMPLES)
    beam, range_index = np.meshgrid(np.arange(BEAMS), np.arange(SAMPLES), indexing="ij")
    partition, bank, address, half = sample_location(beam, range_index)
    images = np.zeros((PARTITIONS, BANKS, BANK_WORDS), dtype=np.uint32)

    # Write each half separately because both halves of a word share an index.
    for select in (0, 1):
        chosen = half == select
        images[partition[chosen], bank[chosen], address[chosen]] |= frame[chosen] << (16 * select)
    return images


# ----------------------------------------------------------------------------
# Coefficients and requests
# ----------------------------------------------------------------------------
@dataclass
class Requests:
    valid:         np.ndarray
    address:       np.ndarray
    half:          np.ndarray
    range_coef:    np.ndarray
    lateral_coef:  np.ndarray
    range_tap:     np.ndarray
    beam_tap:      np.ndarray


def tap_offset(lane, base):
    """Tap offset in -1..+2 that lands base + offset on lane modulo 4."""
    return ((lane - base + 1) & 3) - 1


def tap_coefficients(table, phase, base, offset, limit, in_sector):
    coefficient = table[phase, offset + 1]
    index = base + offset
    inside = (index >= 0) & (index < limit) & in_sector
    return np.where(inside, coefficient, 0)


def form_requests(mapping, range_table, lateral_table):
    range_table = np.asarray(range_table, dtype=np.int64)
    lateral_table = np.asarray(lateral_table, dtype=np.int64)
    count = mapping.r0.shape[0]

    address = np.zeros((PARTITIONS, BANKS, count), dtype=np.int64)
    half = np.zeros((PARTITIONS, BANKS, count), dtype=np.int64)
    range_coef = np.zeros((BANKS, count), dtype=np.int64)
    lateral_coef = np.zeros((PARTITIONS, count), dtype=np.int64)
    range_tap = np.zeros((BANKS, count), dtype=np.int64)
    beam_tap = np.zeros((PARTITIONS, count), dtype=np.int64)

    # Range taps by bank
    for bank in range(BANKS):
        offset = tap_offset(bank, mapping.r0)
        range_tap[bank] = mapping.r0 + offset
        range_coef[bank] = tap_coefficients(range_table, mapping.fr, mapping.r0, offset,
                                            SAMPLES, mapping.in_sector)

    # Beam taps by partition
    for partition in range(PARTITIONS):
        offset = tap_offset(partition, mapping.b0)
        beam_tap[partition] = mapping.b0 + offset
        lateral_coef[partition] = tap_coefficients(lateral_table, mapping.fb, mapping.b0, offset,
                                                   BEAMS, mapping.in_sector)
        for bank in range(BANKS):
            _, _, address[partition, bank], half[partition, bank] = sample_location(
                beam_tap[partition], range_tap[bank])

    return Requests(valid=np.ones(count, dtype=bool), address=address, half=half,
                    range_coef=range_coef, lateral_coef=lateral_coef,
                    range_tap=range_tap, beam_tap=beam_tap)


# ----------------------------------------------------------------------------
# Partition partials and final sum
# ----------------------------------------------------------------------------
def partition_partials(images, requests):
    """partial_data of every partition, shape (4, pixels)."""
    count = requests.valid.shape[0]
    partials = np.zeros((PARTITIONS, count), dtype=np.int64)

    for partition in range(PARTITIONS):
        acc = np.zeros(count, dtype=np.int64)
        for bank in range(BANKS):
            word = images[partition, bank, requests.address[partition, bank]].astype(np.int64)
            sample = (word >> (16 * requests.half[partition, bank])) & 0xFFFF
            acc += requests.range_coef[bank] * sample
        require_width(acc, ACC_WIDTH, "range accumulator")

        range_sum = acc >> ACC_SHIFT
        require_width(range_sum, RANGE_SUM_WIDTH, "range sum")

        partials[partition] = (range_sum * requests.lateral_coef[partition]) >> COEFFICIENT_FRACTION
        require_width(partials[partition], PARTIAL_WIDTH, "partial")

    return partials


def final_sum(partials, in_sector, background=0):
    total = partials.sum(axis=0)
    require_width(total, SUM_WIDTH, "partial sum")
    rounded = (total + 2) >> 2
    pixel = np.clip(rounded, 0, PIXEL_MAX)
    pixel = np.where(in_sector, pixel, background)
    return total, rounded, pixel.astype(np.uint16)


# ----------------------------------------------------------------------------
# Whole frame
# ----------------------------------------------------------------------------
@dataclass
class Result:
    mapping:  Mapping
    requests: Requests
    partials: np.ndarray
    total:    np.ndarray
    rounded:  np.ndarray
    pixels:   np.ndarray

    @property
    def image(self):
        return self.pixels.reshape(DISPLAY_HEIGHT, DISPLAY_WIDTH)

    def summary(self):
        inside = self.mapping.in_sector
        shown = self.pixels[inside]
        return {
            "in_sector":     int(inside.sum()),
            "pixel_min":     int(shown.min()) if shown.size else 0,
            "pixel_max":     int(shown.max()) if shown.size else 0,
            "clamped_low":   int((inside & (self.rounded < 0)).sum()),
            "clamped_high":  int((inside & (self.rounded > PIXEL_MAX)).sum()),
            "partial_min":   int(self.partials.min()),
            "partial_max":   int(self.partials.max()),
        }


def convert(frame, range_table, lateral_table, geometry, iterations=CORDIC_ITERATIONS,
            x=None, y=None):
    """Convert one frame (128 x 256, beam-major) for the display or for given pixels."""
    if x is None:
        x, y = display_pixels()
    mapping = map_pixels(geometry, x, y, iterations)
    requests = form_requests(mapping, range_table, lateral_table)
    partials = partition_partials(bank_images(frame), requests)
    total, rounded, pixels = final_sum(partials, mapping.in_sector, geometry.background)
    return Result(mapping=mapping, requests=requests, partials=partials,
                  total=total, rounded=rounded, pixels=pixels)
