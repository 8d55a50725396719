# Farrow interpolator checks

import random

import numpy
import pytest

import gen_coefficients
import sct_model
import stimulus

MU_LIMIT = 1 << sct_model.MU_BITS
SAMPLE_LIMIT = 1 << (sct_model.SAMPLE_BITS - 1)
PASSBAND = 0.25


def float_coefficients():
    return numpy.array(sct_model.COEFFICIENTS, dtype=float) / (1 << 14)


def kernel_response(frequencies, points=256):
    coefficients = float_coefficients()
    mu = (numpy.arange(points) + 0.5) / points
    times = []
    values = []

    # Sample the piecewise-cubic kernel, tap i covering t = mu + 2 - i
    for tap in range(sct_model.TAPS):
        times.append(mu + 2 - tap)
        values.append(sum(coefficients[k, tap] * mu ** k for k in range(sct_model.BRANCHES)))
    times = numpy.concatenate(times)
    values = numpy.concatenate(values) / points
    return numpy.abs(numpy.exp(-2j * numpy.pi * numpy.outer(frequencies, times)) @ values)


def test_committed_files_match_generator():
    coefficients = gen_coefficients.design()
    assert coefficients == sct_model.COEFFICIENTS
    assert gen_coefficients.PACKAGE_PATH.read_text() == gen_coefficients.package_text(coefficients)
    assert gen_coefficients.HEX_PATH.read_text() == gen_coefficients.hex_text(coefficients)


def test_widths_hold_for_full_scale_input():
    gen_coefficients.check_coefficients(sct_model.COEFFICIENTS)
    branch, horner = gen_coefficients.check_widths(sct_model.COEFFICIENTS)
    print(f"largest |t_k| {max(max(-low, high) for low, high in branch)}, largest |a_k| {max(max(-low, high) for low, high in horner)}")

    # Confirm the bound on random full-scale patterns
    generator = random.Random(3)
    for _ in range(2000):
        taps = [generator.choice([-SAMPLE_LIMIT, SAMPLE_LIMIT - 1]) for _ in range(sct_model.TAPS)]
        mu = generator.randrange(MU_LIMIT)
        branches = sct_model.branch_outputs(taps)
        assert all(sct_model.fits_signed(value, 23) for value in branches)
        assert sct_model.fits_signed(sct_model.horner(branches, mu), 24)


@pytest.mark.parametrize("value", [-SAMPLE_LIMIT, -1, 0, 1, 1234, SAMPLE_LIMIT - 1])
def test_constant_input_gives_16x_at_every_mu(value):
    taps = [value] * sct_model.TAPS
    outputs = {sct_model.farrow(taps, mu) for mu in range(MU_LIMIT)}
    assert outputs == {16 * value}


def test_mu_zero_returns_centre_tap():
    generator = random.Random(4)
    for _ in range(500):
        taps = [generator.randrange(-SAMPLE_LIMIT, SAMPLE_LIMIT) for _ in range(sct_model.TAPS)]
        assert sct_model.farrow(taps, 0) == 16 * taps[2]


@pytest.mark.parametrize("accumulator, expected", [
    (2, 0), (6, 2), (10, 2), (-2, 0), (-6, -2), (-10, -2), (3, 1), (-3, -1), (5, 1),
    (131066, 32766), (131070, 32767), (131072, 32767), (-131072, -32768), (-131078, -32768),
])
def test_output_rounds_half_to_even_and_saturates(accumulator, expected):
    assert sct_model.round_output(accumulator) == expected


def test_passband_is_flat():
    frequencies = numpy.linspace(0.0, PASSBAND, 201)
    response = 20.0 * numpy.log10(kernel_response(frequencies))
    print(f"passband {response.min():.4f} dB to {response.max():.4f} dB")
    assert response.max() < 0.05
    assert response.min() > -0.05


def test_images_are_rejected():
    frequencies = numpy.linspace(0.75, 4.25, 2801)
    frequencies = frequencies[numpy.abs(frequencies - numpy.round(frequencies)) <= PASSBAND]
    response = 20.0 * numpy.log10(kernel_response(frequencies))
    print(f"images of the passband at most {response.max():.1f} dB")
    assert response.max() < -50.0


def test_fractional_delay_error_is_small_at_every_mu():
    coefficients = float_coefficients()
    offsets = numpy.arange(sct_model.TAPS) - 2
    frequencies = numpy.linspace(0.0, PASSBAND, 101)
    worst = 0.0

    # Compare every mu with the ideal delay of a complex tone
    for mu in numpy.arange(0, MU_LIMIT, 128) / MU_LIMIT:
        weights = numpy.array([sum(coefficients[k, tap] * mu ** k for k in range(sct_model.BRANCHES)) for tap in range(sct_model.TAPS)])
        response = numpy.exp(2j * numpy.pi * numpy.outer(frequencies, offsets - mu)) @ weights
        worst = max(worst, numpy.abs(response - 1.0).max())
    print(f"worst fractional-delay error {20.0 * numpy.log10(worst):.1f} dB")
    assert 20.0 * numpy.log10(worst) < -45.0


@pytest.mark.parametrize("frequency, delay", [(0.03, 0.37), (0.11, -1.6), (0.2, 2.25), (0.245, 0.5)])
def test_delayed_sinusoid_interpolates_at_the_right_phase(frequency, delay):
    amplitude = 1800.0
    stream = stimulus.tone_stream(frequency, amplitude, delay, length=400)
    generator = random.Random(5)
    worst = 0.0

    # Interpolate at random positions and compare with the tone itself
    for _ in range(400):
        position = generator.randrange(4 << 30, 390 << 30)

        # Drop the position bits below mu, which the interpolator never sees
        effective = (position >> 16) << 16
        expected_i, expected_q = stimulus.ideal_tone(frequency, amplitude, effective / sct_model.ONE, delay)
        actual_i, actual_q = sct_model.interpolate(stream, position)
        worst = max(worst, abs(complex(actual_i - expected_i, actual_q - expected_q)))
    error = 20.0 * numpy.log10(worst / (16.0 * amplitude))
    print(f"f = {frequency}, delay {delay}: worst error {error:.1f} dB below the tone")
    assert error < -44.0
