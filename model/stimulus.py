# Stimulus for the model checks

import cmath
import math
import random

import sct_model

FFT_SIZE = 4096
TONE_SCALE = 256
DATA_TONES = [tone for tone in range(-2036, 2037, 4) if abs(tone) >= 12]


def tone_stream(frequency, amplitude, delay=0.0, length=4096, phase=0.0):
    samples = []
    for n in range(length):
        angle = 2.0 * math.pi * frequency * (n - delay) + phase
        samples.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return samples


def ideal_tone(frequency, amplitude, position, delay=0.0, phase=0.0):
    angle = 2.0 * math.pi * frequency * (position - delay) + phase
    return 16.0 * amplitude * math.cos(angle), 16.0 * amplitude * math.sin(angle)


def tone_decisions(delay, tones=DATA_TONES, streams=(0,), seed=1):
    generator = random.Random(seed)
    decisions = []

    # Rotate each decision by the phase of a window placed late by delay
    for stream in streams:
        for tone in tones:
            code_i = generator.randrange(64)
            code_q = generator.randrange(64)
            level = complex(2 * code_i - 63, 2 * code_q - 63)
            rotation = cmath.exp(2j * math.pi * tone * delay / FFT_SIZE)
            equalized = TONE_SCALE * level * rotation
            decisions.append(sct_model.Decision(stream, code_i, code_q, tone, round(equalized.real), round(equalized.imag)))
    return decisions


def window_delay(record, true_start, true_ratio):
    ideal = true_start + (record.start + record.middle) * true_ratio
    return (record.mid - ideal) / (2.0 * sct_model.ONE)


def closed_loop(settings, symbols, true_start, true_ratio, latency, lanes=sct_model.LANES, seed=1):
    updates = []
    delays = []
    result = None

    # Close each symbol from the window the model placed for it
    for symbol in range(symbols):
        end = (symbol + 1) * settings.symbol_length
        index = end + latency
        result = sct_model.run(settings, None, updates, outputs=index + lanes, lanes=lanes)
        record = result.records[symbol]
        delay = window_delay(record, true_start, true_ratio)
        delays.append(delay)
        decisions = tone_decisions(delay, seed=seed + symbol)
        updates.append(sct_model.Update(decisions, index=index))

    result = sct_model.run(settings, None, updates, outputs=symbols * settings.symbol_length + latency + lanes, lanes=lanes)
    return result, delays
