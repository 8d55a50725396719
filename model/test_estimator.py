# Estimator checks

import math

import pytest

import sct_model
import stimulus


@pytest.mark.parametrize("streams", [(0,), (0, 1)])
@pytest.mark.parametrize("delay", [-0.3, -0.1, -0.02, 0.02, 0.1, 0.3])
def test_recovers_a_known_window_delay(delay, streams):
    decisions = stimulus.tone_decisions(delay, streams=streams)
    close = sct_model.close_symbol(sct_model.accumulate(decisions), 1)
    expected = -2.0 * delay * sct_model.ONE

    # Allow for the sine of the largest tone phase, which the slope cannot follow
    largest_phase = 2.0 * math.pi * max(stimulus.DATA_TONES) * abs(delay) / stimulus.FFT_SIZE
    tolerance = largest_phase ** 2 / 6.0 + 0.001
    print(f"delay {delay:+.2f}: e = {close.error / sct_model.ONE:+.5f} samples, expected {expected / sct_model.ONE:+.5f}")
    assert not close.skip
    assert sign_of(close.error) == -sign_of(delay)
    assert abs(close.error / expected - 1.0) < tolerance


def sign_of(value):
    return (value > 0) - (value < 0)


def test_late_window_moves_the_position_back():
    late = sct_model.close_symbol(sct_model.accumulate(stimulus.tone_decisions(0.05)), 1)
    early = sct_model.close_symbol(sct_model.accumulate(stimulus.tone_decisions(-0.05)), 1)
    assert late.quotient > 0 and late.error < 0
    assert early.quotient < 0 and early.error > 0


def test_decision_terms():
    assert sct_model.decision_terms(63, 0, 5, 256 * 63, -256 * 63) == (2 * 63 * 63, 0)
    assert sct_model.decision_terms(32, 31, -7, 0, 256) == (2, 256)
    assert sct_model.decision_terms(0, 0, 0, 100, 0) == (2 * 63 * 63, 6300)


def test_stream_enable_and_replayed_decisions():
    stream_zero = stimulus.tone_decisions(0.1, streams=(0,), seed=7)
    stream_one = stimulus.tone_decisions(-0.1, streams=(1,), seed=8)
    replayed = [decision._replace(replay=True) for decision in stimulus.tone_decisions(0.4, streams=(0, 1), seed=9)]
    mixed = stream_zero + stream_one + replayed

    # Keep only the enabled streams and never the replayed decisions
    assert sct_model.accumulate(mixed, 0b01) == sct_model.accumulate(stream_zero)
    assert sct_model.accumulate(mixed, 0b10) == sct_model.accumulate(stream_one)
    assert sct_model.accumulate(mixed, 0b00) == sct_model.Sums()
    assert sct_model.accumulate(replayed) == sct_model.Sums()


def test_single_tone_is_skipped():
    decisions = stimulus.tone_decisions(0.2, tones=[300] * 40)
    close = sct_model.close_symbol(sct_model.accumulate(decisions), 0)
    assert close.denominator == 0
    assert close.skip


def test_floor_boundary():
    on_floor = sct_model.Sums(1 << 20, 0, 3 << 20, 0, 100)
    above_floor = sct_model.Sums(1 << 20, 0, (3 << 20) + 1, 0, 100)
    assert sct_model.close_symbol(on_floor, 3).skip
    assert not sct_model.close_symbol(above_floor, 3).skip


def test_quotient_saturates_on_both_signs():
    limit = (1 << 23) - 1
    positive = sct_model.close_symbol(sct_model.Sums(1, 0, (1 << 40) + 1, 0, 1 << 44), 1)
    negative = sct_model.close_symbol(sct_model.Sums(1, 0, (1 << 40) + 1, 0, -(1 << 44)), 1)
    assert positive.quotient == limit
    assert negative.quotient == -limit
    assert positive.error == (-limit * sct_model.SLOPE_SCALE) >> 2


def test_normalization_keeps_32_bits_and_floors_the_numerator():
    shift, numerator, denominator = sct_model.normalize(-1, (1 << 40) + 12345)
    assert shift == 9
    assert denominator.bit_length() == 32
    assert numerator == -1
    assert sct_model.divide(numerator, denominator) == -((1 << 20) // denominator)


def test_slope_constant():
    derived = 2.0 * 4096.0 / (2.0 * math.pi * 256.0) * (1 << 10) * 4.0
    assert round(derived) == sct_model.SLOPE_SCALE
