# Loop filter and framing checks

import pytest

import sct_model
import stimulus

SHORT = sct_model.Settings(symbol_length=256, middle=128)


def test_loop_filter_step():
    ratio, integral, error_sum = sct_model.loop_filter(-(1 << 30), 0x8000_0000, 5, kp=8, ki=12)
    assert integral == 0x8000_0000 - (1 << 18)
    assert ratio == integral - (1 << 22)
    assert error_sum == 5 - (1 << 30)


def test_gain_shifts_truncate_towards_minus_infinity():
    assert sct_model.loop_filter(-1, 0x8000_0000, 0, kp=4, ki=4)[:2] == (0x8000_0000 - 2, 0x8000_0000 - 1)
    assert sct_model.loop_filter(1, 0x8000_0000, 0, kp=4, ki=4)[:2] == (0x8000_0000, 0x8000_0000)


@pytest.mark.parametrize("error, integral, expected_ratio, expected_integral", [
    (-(1 << 36), 0x7800_0010, sct_model.RATIO_MIN, sct_model.RATIO_MIN),
    ((1 << 36) - 1, 0x87FF_FFF0, sct_model.RATIO_MAX, sct_model.RATIO_MAX),
    (1 << 34, sct_model.RATIO_MIN, sct_model.RATIO_MIN + (1 << 22) + (1 << 26), sct_model.RATIO_MIN + (1 << 22)),
    (-(1 << 34), sct_model.RATIO_MIN + (1 << 23), sct_model.RATIO_MIN, sct_model.RATIO_MIN + (1 << 22)),
])
def test_ratio_is_clamped(error, integral, expected_ratio, expected_integral):
    ratio, new_integral, _ = sct_model.loop_filter(error, integral, 0, kp=8, ki=12)
    assert new_integral == expected_integral
    assert ratio == expected_ratio


def test_packet_start_clamps_the_initial_ratio():
    settings = sct_model.Settings(symbol_length=256, middle=128, ratio_init=0x9000_0000)
    result = sct_model.run(settings, outputs=8)
    assert result.live_positions[0] == sct_model.LIVE_START
    assert result.live_ratios == [sct_model.RATIO_MAX] * 4
    assert result.live_positions[1] == sct_model.LIVE_START + 2 * sct_model.RATIO_MAX


def test_ratio_changes_exactly_at_the_update_index():
    update = sct_model.Update(stimulus.tone_decisions(0.1), index=300)
    result = sct_model.run(SHORT, updates=[update], outputs=600)
    applied = result.updates[0]
    first_new = 300 // sct_model.LANES
    assert applied.applied
    assert result.live_ratios[:first_new] == [0x8000_0000] * first_new
    assert set(result.live_ratios[first_new:]) == {applied.ratio}
    assert result.registers()["UPDATE_INDEX"] == 300
    assert result.registers()["UPDATE_COUNT"] == 1

    # Step each base by the ratio of its own advance
    for advance in range(len(result.live_positions) - 1):
        step = result.live_positions[advance + 1] - result.live_positions[advance]
        assert step == sct_model.LANES * result.live_ratios[advance]


def test_disabled_loop_changes_nothing():
    settings = sct_model.Settings(symbol_length=256, middle=128, control=0xB)
    update = sct_model.Update(stimulus.tone_decisions(0.3), index=300)
    result = sct_model.run(settings, updates=[update], outputs=600)
    assert result.updates[0].outcome == "loop disabled"
    assert set(result.live_ratios) == {0x8000_0000}
    assert result.error_sum == 0
    assert result.registers()["UPDATE_COUNT"] == 0


def test_skipped_symbol_is_counted():
    update = sct_model.Update(stimulus.tone_decisions(0.2, tones=[100] * 10))
    result = sct_model.run(SHORT, updates=[update], outputs=600)
    assert result.updates[0].outcome == "skipped"
    assert result.registers()["UPDATE_COUNT"] == 1 << 16


def test_framing_follows_register_changes():
    changes = {2: {"symbol_length": 128, "middle": 64}, 3: {"symbol_length": 512, "middle": 256}}
    result = sct_model.run(SHORT, changes=changes, outputs=1664)
    starts = [(record.start, record.length, record.middle) for record in result.records]
    assert starts == [(0, 256, 128), (256, 256, 128), (512, 128, 64), (640, 512, 256), (1152, 512, 256)]
    first_beats = [beat.advance * sct_model.LANES for beat in result.beats if beat.first]
    assert first_beats == [0, 256, 512, 640, 1152]

    # Record the middle at the advance of output start + middle
    for record in result.records:
        advance = (record.start + record.middle) // sct_model.LANES
        assert record.mid == result.live_positions[advance]


@pytest.mark.parametrize("offset_ppm", [20.0, -35.0])
def test_loop_converges(offset_ppm):
    settings = sct_model.Settings(symbol_length=4352, middle=2304, gains=0x0F0D, control=0x7)
    true_ratio = round(2.0 * (1.0 + offset_ppm * 1e-6) * sct_model.ONE)
    true_start = sct_model.LIVE_START + int(0.3 * sct_model.ONE)
    result, delays = stimulus.closed_loop(settings, 16, true_start, true_ratio, latency=400)
    ratio_error_ppm = (result.ratio_integral - true_ratio) / true_ratio * 1e6
    print(f"offset {offset_ppm} ppm: window delays " + " ".join(f"{delay:+.3f}" for delay in delays))
    print(f"integral ratio off by {ratio_error_ppm:+.2f} ppm")
    assert max(abs(delay) for delay in delays) > 0.1
    assert max(abs(delay) for delay in delays[-4:]) < 0.01
    assert abs(ratio_error_ppm) < 1.0
