# ============================================================================
# test_model.py: checks of the scan converter reference model
# ============================================================================

import math
import random

import numpy as np
import pytest

import dsc_model as model

SPECIFIED_ANGLES = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163,
                   81, 41, 20, 10, 5, 3, 1, 1, 0]

VIRUS   = model.Geometry(400, -300, 2560, -9830, 6773)
SECTOR  = model.Geometry(400,   20, 5000, -7282, 9144)
EDGES   = model.Geometry(400,   60, 5300, -8192, 8128)


@pytest.fixture(scope="module")
def kernel():
    return model.default_kernel()


def ramp_frame(range_step=200, beam_step=100, offset=1000):
    beam, range_index = np.meshgrid(np.arange(model.BEAMS), np.arange(model.SAMPLES), indexing="ij")
    return offset + range_step * range_index + beam_step * beam


# ----------------------------------------------------------------------------
# Plain per-pixel reference
# ----------------------------------------------------------------------------
def reference_pixel(frame, range_table, lateral_table, geometry, x, y, iterations=model.CORDIC_ITERATIONS):
    dx = x - geometry.apex_x
    dy = y - geometry.apex_y

    cx = dy * 16
    cy = dx * 16
    cz = 0
    for i in range(iterations):
        if cy >= 0:
            cx, cy, cz = cx + (cy >> i), cy - (cx >> i), cz + SPECIFIED_ANGLES[i]
        else:
            cx, cy, cz = cx - (cy >> i), cy + (cx >> i), cz - SPECIFIED_ANGLES[i]

    r_fix = (cx * geometry.range_scale) >> 12
    b_fix = ((cz - geometry.angle_start * 4) * geometry.beam_scale) >> 16
    in_sector = dy > 0 and 0 <= r_fix <= 255 * 64 and 0 <= b_fix <= 127 * 64

    partials = [0, 0, 0, 0]
    if in_sector:
        r0, fr = divmod(r_fix, 64)
        b0, fb = divmod(b_fix, 64)
        for j in (-1, 0, 1, 2):
            beam = b0 + j
            if beam < 0 or beam > 127:
                continue
            acc = 0
            for i in (-1, 0, 1, 2):
                sample = r0 + i
                if 0 <= sample <= 255:
                    acc += range_table[fr][i + 1] * frame[beam][sample]
            partials[beam % 4] = ((acc >> 12) * lateral_table[fb][j + 1]) >> 14

    total = sum(partials)
    pixel = min(max((total + 2) >> 2, 0), 65535) if in_sector else 0
    return {"r_fix": r_fix, "b_fix": b_fix, "in_sector": in_sector,
            "partials": partials, "pixel": pixel}


def random_geometry(generator):
    if generator.random() < 0.2:
        return model.Geometry(generator.randint(-2048, 2047), generator.randint(-2048, 2047),
                              generator.randint(0, 65535), generator.randint(-32768, 32767),
                              generator.randint(0, 65535))
    half_span = generator.randint(2000, 14000)
    range_end = generator.randint(300, 1400)
    return model.Geometry(generator.randint(-200, 1000), generator.randint(-600, 300),
                          int(255 * 16384 / (1.6468 * range_end)),
                          -half_span + generator.randint(-1500, 1500),
                          min(65535, 8128 * 8192 // half_span))


def random_table(generator):
    choices = (-32768, 32767, 0)
    return np.array([[generator.choice(choices) if generator.random() < 0.3
                      else generator.randint(-32768, 32767) for _ in range(4)]
                     for _ in range(model.PHASES)], dtype=np.int64)


# ----------------------------------------------------------------------------
# Constants and tables
# ----------------------------------------------------------------------------
def test_angle_table_matches_list():
    assert model.ANGLE_TABLE == SPECIFIED_ANGLES


def test_default_kernel_values(kernel):
    assert kernel[0].tolist() == [0, 16384, 0, 0]
    assert kernel[32].tolist() == [-1024, 9216, 9216, -1024]

    # Every coefficient has at most 5 fraction bits before rounding, so floats are exact here.
    for phase in range(model.PHASES):
        t = phase / 64
        for tap, s in enumerate((1 + t, t, 1 - t, 2 - t)):
            s = abs(s)
            if s <= 1:
                weight = 1.5 * s ** 3 - 2.5 * s ** 2 + 1
            else:
                weight = -0.5 * s ** 3 + 2.5 * s ** 2 - 4 * s + 2
            value = weight * 16384
            expected = int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)
            assert kernel[phase, tap] == expected

    assert (kernel.sum(axis=1) == 16384).all()
    assert (kernel[1:, 0] == kernel[:0:-1, 3]).all()


def test_table_words_round_trip(kernel):
    words = model.table_words(kernel)
    assert words[0] == 0x0000000040000000
    assert (model.table_coefficients(words) == kernel).all()


def test_geometry_registers_round_trip():
    geometry = model.Geometry(-2048, 2047, 65535, -32768, 0)
    assert geometry.registers() == [0xF800, 0x07FF, 0xFFFF, 0x8000, 0x0000]
    assert model.Geometry.from_registers(geometry.registers()) == geometry
    with pytest.raises(ValueError):
        model.Geometry(2048, 0, 0, 0, 0)


def test_iterations_limits(kernel):
    frame = ramp_frame()
    for iterations in (14, 18):
        model.convert(frame, kernel, kernel, VIRUS, iterations, x=np.array([400]), y=np.array([300]))
    for iterations in (13, 19):
        with pytest.raises(ValueError):
            model.cordic(np.array([0]), np.array([1]), iterations)


# ----------------------------------------------------------------------------
# Known values
# ----------------------------------------------------------------------------
def test_centre_pixel_on_sample(kernel):
    # Apex 200 lines straight above the display centre. The scales are searched so
    # that the centre lands exactly on sample 100 of beam 64.
    magnitude, angle = model.cordic(np.array([0]), np.array([200]))
    magnitude = int(magnitude[0])
    angle = int(angle[0])
    gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(16))
    assert abs(magnitude - gain * 3200) < 16
    assert abs(angle) < 16

    range_scale = next(scale for scale in range(65536) if (magnitude * scale) >> 12 == 100 * 64)
    beam_scale = 8128
    angle_start = next(start for start in range(-16384, 0)
                       if ((angle - 4 * start) * beam_scale) >> 16 == 64 * 64)
    geometry = model.Geometry(400, 100, range_scale, angle_start, beam_scale)

    frame = np.arange(model.BEAMS * model.SAMPLES).reshape(model.BEAMS, model.SAMPLES) % 60000
    result = model.convert(frame, kernel, kernel, geometry, x=np.array([400]), y=np.array([300]))
    assert result.mapping.r0[0] == 100 and result.mapping.fr[0] == 0
    assert result.mapping.b0[0] == 64 and result.mapping.fb[0] == 0
    assert result.pixels[0] == frame[64, 100]
    assert result.partials[:, 0].tolist() == [4 * frame[64, 100], 0, 0, 0]


def test_ramp_reproduced(kernel):
    frame = ramp_frame()
    result = model.convert(frame, kernel, kernel, SECTOR)
    mapping = result.mapping

    # On sample grid points the kernel is a unit impulse, so the ramp is exact.
    on_grid = mapping.in_sector & (mapping.fr == 0) & (mapping.fb == 0)
    assert on_grid.sum() > 20
    expected = frame[mapping.b0[on_grid], mapping.r0[on_grid]]
    assert (result.pixels[on_grid] == expected).all()

    # Between samples cubic convolution reproduces a ramp up to coefficient rounding.
    inside = (mapping.in_sector & (mapping.r0 >= 1) & (mapping.r0 <= 253)
              & (mapping.b0 >= 1) & (mapping.b0 <= 125))
    ideal = (1000 + 200 * (mapping.r_fix[inside] / 64.0) + 100 * (mapping.b_fix[inside] / 64.0))
    assert np.abs(result.pixels[inside] - ideal).max() <= 2.0


def test_out_of_sector_is_zero(kernel):
    frame = np.full((model.BEAMS, model.SAMPLES), 50000)
    result = model.convert(frame, kernel, kernel, SECTOR)
    outside = ~result.mapping.in_sector
    assert 100000 < outside.sum() < 480000
    assert (result.pixels[outside] == 0).all()
    assert (result.requests.range_coef[:, outside] == 0).all()
    assert (result.requests.lateral_coef[:, outside] == 0).all()
    assert (result.partials[:, outside] == 0).all()
    assert result.requests.valid.all()

    mapping = result.mapping
    interior = (mapping.in_sector & (mapping.r0 >= 1) & (mapping.r0 <= 253)
                & (mapping.b0 >= 1) & (mapping.b0 <= 125))
    assert (np.abs(result.pixels[interior].astype(int) - 50000) <= 1).all()


def test_out_of_sector_takes_background(kernel):
    frame = np.full((model.BEAMS, model.SAMPLES), 50000)
    plain = model.convert(frame, kernel, kernel, SECTOR)
    level = model.Geometry(SECTOR.apex_x, SECTOR.apex_y, SECTOR.range_scale,
                           SECTOR.angle_start, SECTOR.beam_scale, background=0x1234)
    result = model.convert(frame, kernel, kernel, level)
    outside = ~result.mapping.in_sector
    assert (result.pixels[outside] == 0x1234).all()
    assert (result.pixels[~outside] == plain.pixels[~outside]).all()
    assert (result.partials == plain.partials).all()
    with pytest.raises(ValueError):
        model.Geometry(0, 0, 0, 0, 0, background=65536)


def test_virus_geometry_fills_display(kernel):
    mapping = model.map_pixels(VIRUS, *model.display_pixels())
    assert mapping.in_sector.all()


def test_clamping(kernel):
    # A step from 0 to full scale overshoots on both sides with a = -0.5.
    frame = np.zeros((model.BEAMS, model.SAMPLES), dtype=np.int64)
    frame[:, 128:] = 65535
    result = model.convert(frame, kernel, kernel, SECTOR)
    inside = result.mapping.in_sector
    high = inside & (result.rounded > 65535)
    low = inside & (result.rounded < 0)
    assert high.sum() > 0 and low.sum() > 0
    assert (result.pixels[high] == 65535).all()
    assert (result.pixels[low] == 0).all()
    assert result.summary()["clamped_high"] == high.sum()


# ----------------------------------------------------------------------------
# Memory organisation and taps
# ----------------------------------------------------------------------------
def test_sample_locations_are_unique():
    beam, range_index = np.meshgrid(np.arange(model.BEAMS), np.arange(model.SAMPLES), indexing="ij")
    partition, bank, address, half = model.sample_location(beam, range_index)
    slot = ((partition * 4 + bank) * 1024 + address) * 2 + half
    assert np.unique(slot).size == model.BEAMS * model.SAMPLES
    assert address.max() == 1023

    frame = ramp_frame(range_step=1, beam_step=256, offset=0)
    images = model.bank_images(frame)
    assert images[1, 2, 32 * 2 + 3] == (frame[9, 30] << 16) | frame[9, 26]


def test_every_bank_read_once(kernel):
    result = model.convert(ramp_frame(), kernel, kernel, SECTOR)
    requests = result.requests
    assert ((requests.beam_tap % 4) == np.arange(4)[:, None]).all()
    assert ((requests.range_tap % 4) == np.arange(4)[:, None]).all()
    assert np.sort(requests.beam_tap - result.mapping.b0, axis=0).tolist() == \
        [[-1] * requests.valid.size, [0] * requests.valid.size, [1] * requests.valid.size, [2] * requests.valid.size]


def test_tap_wrapping_at_frame_edges(kernel):
    frame = ramp_frame()
    result = model.convert(frame, kernel, kernel, EDGES)
    mapping = result.mapping
    requests = result.requests
    inside = mapping.in_sector

    # Beam -1 is read from beam 127 and beams 128, 129 from beams 0, 1.
    cases = {
        "first beam": inside & (mapping.b0 == 0),
        "last beam":  inside & (mapping.b0 == 127),
        "first sample": inside & (mapping.r0 == 0),
        "last sample":  inside & (mapping.r0 == 255),
    }
    for name, chosen in cases.items():
        assert chosen.sum() > 0, name

    for pixel in np.flatnonzero(cases["first beam"])[:50]:
        assert requests.beam_tap[3, pixel] == -1
        assert requests.lateral_coef[3, pixel] == 0
        assert (requests.address[3, :, pixel] // 32 == 31).all()
    for pixel in np.flatnonzero(cases["last beam"])[:50]:
        assert requests.beam_tap[0, pixel] == 128 and requests.beam_tap[1, pixel] == 129
        assert requests.lateral_coef[0, pixel] == 0 and requests.lateral_coef[1, pixel] == 0
        assert (requests.address[0, :, pixel] // 32 == 0).all()
    for pixel in np.flatnonzero(cases["first sample"])[:50]:
        assert requests.range_tap[3, pixel] == -1 and requests.range_coef[3, pixel] == 0
        assert (requests.address[:, 3, pixel] % 32 == 31).all()
        assert (requests.half[:, 3, pixel] == 1).all()
    for pixel in np.flatnonzero(cases["last sample"])[:50]:
        assert requests.range_tap[0, pixel] == 256 and requests.range_tap[1, pixel] == 257
        assert (requests.range_coef[0:2, pixel] == 0).all()
        assert (requests.address[:, 0:2, pixel] % 32 == 0).all()

    # Data behind a wrapped tap never reaches the pixel.
    edge = cases["first beam"] | cases["last beam"] | cases["first sample"] | cases["last sample"]
    for pixel in np.flatnonzero(edge)[:200]:
        expected = reference_pixel(frame.tolist(), kernel.tolist(), kernel.tolist(), EDGES,
                                   int(mapping.x[pixel]), int(mapping.y[pixel]))
        assert result.pixels[pixel] == expected["pixel"]


# ----------------------------------------------------------------------------
# Agreement with the plain reference
# ----------------------------------------------------------------------------
def test_agrees_with_plain_reference(kernel):
    generator = random.Random(20)
    checked = 0
    shown = 0
    for trial in range(40):
        geometry = random_geometry(generator)
        iterations = generator.choice((14, 16, 16, 18))
        if trial % 2:
            range_table, lateral_table = kernel, kernel
        else:
            range_table, lateral_table = random_table(generator), random_table(generator)
        frame = np.array([[generator.choice((0, 65535)) if generator.random() < 0.2
                           else generator.randint(0, 65535) for _ in range(model.SAMPLES)]
                          for _ in range(model.BEAMS)], dtype=np.int64)

        x = np.array([generator.randint(0, 799) for _ in range(100)])
        y = np.array([generator.randint(0, 599) for _ in range(100)])
        result = model.convert(frame, range_table, lateral_table, geometry, iterations, x=x, y=y)

        frame_list = frame.tolist()
        range_list = range_table.tolist()
        lateral_list = lateral_table.tolist()
        for index in range(x.size):
            expected = reference_pixel(frame_list, range_list, lateral_list, geometry,
                                       int(x[index]), int(y[index]), iterations)
            assert bool(result.mapping.in_sector[index]) == expected["in_sector"]
            assert result.mapping.r_fix[index] == expected["r_fix"]
            assert result.mapping.b_fix[index] == expected["b_fix"]
            assert result.partials[:, index].tolist() == expected["partials"]
            assert result.pixels[index] == expected["pixel"]
            checked += 1
            shown += expected["in_sector"]

    assert checked == 4000
    assert shown > 1000


# ----------------------------------------------------------------------------
# Widths
# ----------------------------------------------------------------------------
def test_partials_within_23_bits(kernel):
    frame = np.full((model.BEAMS, model.SAMPLES), 65535)
    negative = np.full((model.PHASES, 4), -32768, dtype=np.int64)
    result = model.convert(frame, negative, negative, SECTOR)
    inside = result.mapping.in_sector

    # Four range taps at -2 on full-scale samples, then a lateral weight of -2.
    corner = inside & (result.requests.range_coef != 0).all(axis=0) & \
        (result.requests.lateral_coef != 0).all(axis=0)
    assert corner.sum() > 0
    assert result.partials.max() == 4194240
    assert model.fits(result.partials, 23)
    assert model.fits(result.total, 25)
    assert (result.pixels[corner] == 65535).all()

    for geometry in (VIRUS, SECTOR, model.Geometry(-2048, -2048, 750, 7282, 65535)):
        result = model.convert(np.where(ramp_frame() % 3 == 0, 65535, 0), kernel, kernel, geometry)
        assert model.fits(result.partials, 23)
