# Replay checks

import cmath
import math

import pytest

import sct_model
import stimulus

SHORT = sct_model.Settings(symbol_length=256, middle=128, ratio_init=0x8000_1000)


def replay_beats(result, symbol=None):
    return [beat for beat in result.beats if beat.replay and (symbol is None or beat.symbol == symbol)]


def middle_beat(result, record):
    beats = replay_beats(result, record.symbol)
    return beats[record.middle // sct_model.LANES]


def test_replay_middle_lands_exactly_at_mid_plus_diff():
    update = sct_model.Update(stimulus.tone_decisions(0.2), index=300)
    result = sct_model.run(SHORT, updates=[update], outputs=600)
    outcome = result.updates[0]
    record = result.records[0]
    beats = replay_beats(result)
    print(f"diff {outcome.diff / sct_model.ONE:+.5f} samples, live ratio {outcome.ratio:#x}, integral {outcome.ratio_integral:#x}")

    # Run the replay at the integral ratio, not the live one
    assert outcome.outcome == "started"
    assert outcome.candidate == 0
    assert outcome.ratio != outcome.ratio_integral
    assert len(beats) == record.length // sct_model.LANES
    for beat in beats:
        step = beat.positions[1] - beat.positions[0]
        assert step == outcome.ratio_integral

    # Land the middle output exactly on the corrected window middle
    assert middle_beat(result, record).positions[0] == record.mid + outcome.diff

    # Tag the beats and insert them ahead of live output u
    assert [beat.first for beat in beats] == [True] + [False] * (len(beats) - 1)
    first_replay = result.beats.index(beats[0])
    assert not result.beats[first_replay - 1].replay
    assert result.beats[first_replay - 1].advance == 300 // sct_model.LANES - 1
    assert result.beats[first_replay + len(beats)].advance == 300 // sct_model.LANES


def test_replay_lands_at_the_corrected_phase():
    frequency = 0.05
    amplitude = 1500.0
    delay = 0.4
    stream = stimulus.tone_stream(frequency, amplitude, delay, length=1400)
    true_start = sct_model.LIVE_START + round(delay * sct_model.ONE)

    # Measure symbol 0 where the live pass placed it
    first_pass = sct_model.run(SHORT, [stream, stream], outputs=600)
    window = stimulus.window_delay(first_pass.records[0], true_start, 0x8000_1000)
    update = sct_model.Update(stimulus.tone_decisions(window), index=300)
    result = sct_model.run(SHORT, [stream, stream], updates=[update], outputs=600)

    record = result.records[0]
    live = result.beats[(record.start + record.middle) // sct_model.LANES]
    replayed = middle_beat(result, record)
    assert live.positions[0] == record.mid
    assert replayed.positions[0] == record.mid + result.updates[0].diff

    # Compare both middle samples with the tone at the ideal window middle
    ideal_phase = 2.0 * math.pi * frequency * (record.mid / sct_model.ONE)
    live_error = phase_error(live.samples[0][0], ideal_phase)
    replay_error = phase_error(replayed.samples[1][0], ideal_phase)
    print(f"window delay {window:+.4f}: live phase error {live_error:+.4f} rad, replay {replay_error:+.4f} rad")
    assert abs(live_error) > 0.1
    assert abs(replay_error) < 0.01
    assert replayed.samples[0][0] == sct_model.interpolate(stream, record.mid + result.updates[0].diff)


def phase_error(sample, ideal_phase):
    measured = cmath.phase(complex(sample[0], sample[1]))
    return (measured - ideal_phase + math.pi) % (2.0 * math.pi) - math.pi


@pytest.mark.parametrize("latency", ["before middle", "after middle"])
def test_snapshot_at_last_advance_gives_one_correction(latency):
    settings = sct_model.Settings(symbol_length=512, middle=256, threshold=1)
    true_start = sct_model.LIVE_START + round(0.2 * sct_model.ONE)
    true_ratio = 0x8000_0000
    first_index = 512 + 64 if latency == "before middle" else 512 + 256 + 64
    second_index = 1024 + 64

    # Close symbol 0, applied inside symbol 1 on either side of its middle
    result = sct_model.run(settings, outputs=first_index)
    first = sct_model.Update(stimulus.tone_decisions(stimulus.window_delay(result.records[0], true_start, true_ratio)), index=first_index)

    # Close symbol 1 from the window it actually got
    result = sct_model.run(settings, updates=[first], outputs=second_index)
    second = sct_model.Update(stimulus.tone_decisions(stimulus.window_delay(result.records[1], true_start, true_ratio), seed=2), index=second_index)
    result = sct_model.run(settings, updates=[first, second], outputs=second_index + 512)

    record = result.records[1]
    first_error = result.updates[0].close.error
    second_error = result.updates[1].close.error
    ideal = true_start + (record.start + record.middle) * true_ratio
    landing = middle_beat(result, record).positions[0]
    print(f"{latency}: e0 {first_error / sct_model.ONE:+.4f}, e1 {second_error / sct_model.ONE:+.4f}, "
          f"landing error {(landing - ideal) / sct_model.ONE:+.5f} samples")

    # Replay symbol 1 by its own error only
    assert record.snapshot == first_error
    assert result.updates[1].outcome == "started"
    assert result.updates[1].candidate == 1
    assert result.updates[1].diff == second_error
    assert abs(landing - ideal) < 0.01 * sct_model.ONE

    # Show that a snapshot taken at the window middle would correct twice
    if latency == "after middle":
        snapshot_at_middle = 0
        landing_from_middle = record.mid + (result.updates[1].error_sum - snapshot_at_middle)
        assert abs(landing_from_middle - ideal) > 0.1 * sct_model.ONE


def test_request_outcomes_and_counters():
    large = stimulus.tone_decisions(0.6)
    small = stimulus.tone_decisions(0.01)
    cases = [
        (sct_model.Settings(symbol_length=256, middle=128), sct_model.Update(small, index=300), "below threshold", 0, 0),
        (sct_model.Settings(symbol_length=256, middle=128, control=0x7), sct_model.Update(large, index=300), "replay disabled", 0, 0),
        (sct_model.Settings(symbol_length=256, middle=128, shift_limit=0x2000_0000), sct_model.Update(large, index=300), "dropped, shift limit", 0, 1),
        (sct_model.Settings(symbol_length=256, middle=128), sct_model.Update(large, index=300, replay_running=True), "dropped, replay running", 0, 1),
        (sct_model.Settings(symbol_length=256, middle=128), sct_model.Update(large, index=300, buffer_margin=True), "dropped, buffer margin", 0, 1),
        (sct_model.Settings(symbol_length=256, middle=128), sct_model.Update(large, index=300), "started", 1, 0),
    ]
    for settings, update, outcome, started, dropped in cases:
        result = sct_model.run(settings, updates=[update], outputs=600)
        print(f"{outcome}: diff {result.updates[0].diff / sct_model.ONE:+.4f} samples")
        assert result.updates[0].outcome == outcome
        assert result.registers()["REPLAY_COUNT"] == (dropped << 16) | started
        assert len(replay_beats(result)) == 128 * started


def test_no_candidate_before_the_first_symbol_ends():
    result = sct_model.run(SHORT, updates=[sct_model.Update(stimulus.tone_decisions(0.6), index=200)], outputs=600)
    assert result.updates[0].outcome == "no candidate"


def test_symbol_is_replayed_at_most_once():
    updates = [sct_model.Update(stimulus.tone_decisions(0.6), index=300), sct_model.Update(stimulus.tone_decisions(0.6), index=400)]
    result = sct_model.run(SHORT, updates=updates, outputs=600)
    assert [outcome.outcome for outcome in result.updates] == ["started", "no candidate"]


def test_dropped_candidate_can_be_requested_again():
    updates = [
        sct_model.Update(stimulus.tone_decisions(0.6), index=300, buffer_margin=True),
        sct_model.Update(stimulus.tone_decisions(0.1), index=400),
    ]
    result = sct_model.run(SHORT, updates=updates, outputs=600)
    assert [outcome.outcome for outcome in result.updates] == ["dropped, buffer margin", "started"]
    assert result.updates[1].diff == result.updates[1].error_sum
    assert result.registers()["REPLAY_COUNT"] == (1 << 16) | 1


def test_overtaken_replay_ends_at_a_beat_boundary():
    update = sct_model.Update(stimulus.tone_decisions(0.6), index=300, replay_advances=10)
    result = sct_model.run(SHORT, updates=[update], outputs=600)
    assert len(replay_beats(result)) == 10
    assert result.registers()["EVENT_COUNT"] == 1
    assert result.registers()["REPLAY_COUNT"] == 1


def test_replay_can_follow_later_live_beats():
    update = sct_model.Update(stimulus.tone_decisions(0.6), index=300, replay_position=306)
    result = sct_model.run(SHORT, updates=[update], outputs=600)
    first_replay = result.beats.index(replay_beats(result)[0])
    assert result.beats[first_replay - 1].advance == 306 // sct_model.LANES - 1
    assert result.live_ratios[150] == result.updates[0].ratio
