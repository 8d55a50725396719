# Matapedia-SCT reference model

import argparse
import dataclasses
import json
import pathlib
import sys
from typing import NamedTuple

LANES = 2
SAMPLE_BITS = 12
WORD_SAMPLES = 10
TAPS = 6
BRANCHES = 4
COEFF_BITS = 16
BRANCH_SHIFT = 8
MU_BITS = 14
FRACTION_BITS = 30
OUT_BITS = 16
RATIO_MIN = 0x7800_0000
RATIO_MAX = 0x8800_0000

WEIGHT_BITS = 13
PRODUCT_BITS = 24
SUM_BITS = 48
QUOTIENT_BITS = 24
QUOTIENT_FRACTION_BITS = 20
ERROR_BITS = 37
ERROR_SUM_BITS = 48
SLOPE_SCALE = 20861
DENOMINATOR_FLOOR_SHIFT = 40
DIVIDER_BITS = 32

COUNTER_LIMIT = 0xFFFF
REVISION = 0x02
ID_VALUE = 0x5C70_0000 | (REVISION << 8)
ONE = 1 << FRACTION_BITS
LIVE_START = 2 * ONE

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
COEFFICIENT_PATH = REPOSITORY / "tests" / "cases" / "coefficients.hex"


# Integer arithmetic

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sign(value):
    return (value > 0) - (value < 0)


# Coefficients

def read_hex_lines(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(text)
    return values


def load_coefficients(path=COEFFICIENT_PATH):
    words = read_hex_lines(path)
    if len(words) != BRANCHES * TAPS:
        raise ValueError(f"{path}: expected {BRANCHES * TAPS} coefficients, found {len(words)}")
    flat = [to_signed(int(word, 16), COEFF_BITS) for word in words]
    return [flat[k * TAPS:(k + 1) * TAPS] for k in range(BRANCHES)]


COEFFICIENTS = load_coefficients()


# Farrow interpolator

def branch_outputs(taps, coefficients=COEFFICIENTS):
    branches = []
    for k in range(BRANCHES):
        total = 0
        for i in range(TAPS):
            total += coefficients[k][i] * taps[i]
        branches.append(total >> BRANCH_SHIFT)
    return branches


def horner(branches, mu):
    accumulator = branches[3]
    for k in (2, 1, 0):
        accumulator = branches[k] + ((accumulator * mu) >> MU_BITS)
    return accumulator


def round_output(accumulator):
    quotient = accumulator >> 2
    remainder = accumulator & 3

    # Round half to even on the two dropped bits
    if remainder > 2 or (remainder == 2 and quotient & 1):
        quotient += 1
    return saturate(quotient, OUT_BITS)


def farrow(taps, mu, coefficients=COEFFICIENTS):
    return round_output(horner(branch_outputs(taps, coefficients), mu))


def split_position(position):
    sample = position >> FRACTION_BITS
    mu = (position >> (FRACTION_BITS - MU_BITS)) & ((1 << MU_BITS) - 1)
    return sample, mu


def interpolate(stream, position, coefficients=COEFFICIENTS, origin=0):
    sample, mu = split_position(position)
    first = sample - 2 + origin
    if first < 0:
        raise IndexError(f"taps of position {position:#x} begin before the buffer's first sample")
    if first + TAPS > len(stream):
        raise IndexError(f"taps of position {position:#x} run past sample {len(stream) - 1 - origin}")
    window = stream[first:first + TAPS]
    taps_i = [pair[0] for pair in window]
    taps_q = [pair[1] for pair in window]
    return farrow(taps_i, mu, coefficients), farrow(taps_q, mu, coefficients)


# Estimator

class Decision(NamedTuple):
    stream: int
    code_i: int
    code_q: int
    tone: int
    y_i: int
    y_q: int
    replay: bool = False


def decision_terms(code_i, code_q, tone, y_i, y_q):
    level_i = 2 * code_i - 63
    level_q = 2 * code_q - 63
    weight = level_i * level_i + level_q * level_q
    product = y_q * level_i - y_i * level_q
    assert 0 <= weight < (1 << WEIGHT_BITS)
    assert fits_signed(product, PRODUCT_BITS)
    return weight, product


@dataclasses.dataclass
class Sums:
    s0: int = 0
    s1: int = 0
    s2: int = 0
    t0: int = 0
    t1: int = 0

    def add(self, tone, weight, product):
        self.s0 = to_signed(self.s0 + weight, SUM_BITS)
        self.s1 = to_signed(self.s1 + tone * weight, SUM_BITS)
        self.s2 = to_signed(self.s2 + tone * tone * weight, SUM_BITS)
        self.t0 = to_signed(self.t0 + product, SUM_BITS)
        self.t1 = to_signed(self.t1 + tone * product, SUM_BITS)


def accumulate(decisions, stream_enable=0b11):
    sums = Sums()
    for decision in decisions:
        if decision.replay:
            continue
        if not (stream_enable >> decision.stream) & 1:
            continue
        weight, product = decision_terms(decision.code_i, decision.code_q, decision.tone, decision.y_i, decision.y_q)
        sums.add(decision.tone, weight, product)
    return sums


def cross_products(sums):
    numerator = sums.s0 * sums.t1 - sums.s1 * sums.t0
    denominator = max(0, sums.s0 * sums.s2 - sums.s1 * sums.s1)
    return numerator, denominator


def normalize(numerator, denominator):
    shift = max(0, denominator.bit_length() - DIVIDER_BITS)
    return shift, numerator >> shift, denominator >> shift


def divide(numerator, denominator):
    magnitude = (abs(numerator) << QUOTIENT_FRACTION_BITS) // denominator
    magnitude = min(magnitude, (1 << (QUOTIENT_BITS - 1)) - 1)
    return sign(numerator) * magnitude


def timing_error(quotient):
    return (-quotient * SLOPE_SCALE) >> 2


@dataclasses.dataclass
class Close:
    numerator: int
    denominator: int
    skip: bool
    shift: int = 0
    quotient: int = 0
    error: int = 0


def close_symbol(sums, den_floor):
    numerator, denominator = cross_products(sums)

    # Skip a symbol whose tones do not define a slope
    if denominator <= den_floor << DENOMINATOR_FLOOR_SHIFT:
        return Close(numerator, denominator, True)

    shift, numerator_short, denominator_short = normalize(numerator, denominator)
    quotient = divide(numerator_short, denominator_short)
    error = timing_error(quotient)
    assert fits_signed(error, ERROR_BITS)
    return Close(numerator, denominator, False, shift, quotient, error)


# Loop filter

def clamp_ratio(ratio):
    return max(RATIO_MIN, min(RATIO_MAX, ratio))


def loop_filter(error, ratio_integral, error_sum, kp, ki):
    ratio_integral = clamp_ratio(ratio_integral + (error >> ki))
    ratio = clamp_ratio(ratio_integral + (error >> kp))
    error_sum = error_sum + error
    assert fits_signed(error_sum, ERROR_SUM_BITS)
    return ratio, ratio_integral, error_sum


# Replay base

def replay_base(mid, diff, middle, ratio_integral):
    return mid + diff - middle * ratio_integral


# Block model

@dataclasses.dataclass
class Settings:
    control: int = 0xF
    symbol_length: int = 5120
    middle: int = 3072
    threshold: int = 0x0400_0000
    gains: int = 0x0C08
    ratio_init: int = 0x8000_0000
    den_floor: int = 1
    shift_limit: int = 0x8000_0000

    @property
    def kp(self):
        return self.gains & 0x1F

    @property
    def ki(self):
        return (self.gains >> 8) & 0x1F

    @property
    def stream_enable(self):
        return self.control & 0b11

    @property
    def loop_enable(self):
        return bool((self.control >> 2) & 1)

    @property
    def replay_enable(self):
        return bool((self.control >> 3) & 1)

    @property
    def read_clear(self):
        return bool((self.control >> 4) & 1)


# Counter registers as software sees them
# A cleared counter starts again from the events of the clearing cycle, so with read-to-clear set the
# reads of a register add up to its events unless a counter saturates between two reads.
class Counters:
    REGISTERS = {"UPDATE_COUNT": ("skips", "updates"), "REPLAY_COUNT": ("replays_dropped", "replays_started"),
                 "EVENT_COUNT": ("decisions_dropped", "replays_overtaken")}

    def __init__(self):
        self.counts = {name: 0 for pair in self.REGISTERS.values() for name in pair}

    def reset(self):
        for name in self.counts:
            self.counts[name] = 0

    def cycle(self, events, read=None, clear=False, read_clear=False):
        cleared = set()
        value = None
        if read is not None:
            high, low = self.REGISTERS[read]
            value = (self.counts[high] << 16) | self.counts[low]
            if read_clear:
                cleared.update((high, low))
        if clear:
            cleared.update(self.counts)
        for name in self.counts:
            count = 0 if name in cleared else self.counts[name]
            self.counts[name] = min(count + events.get(name, 0), COUNTER_LIMIT)
        return value


# Stream enables and the denominator floor belong to the estimator's symbol,
# so each update carries its own. None takes the packet-start settings.
# The replay position, the two drop flags and an early end depend on cycle
# timing, so the testbench reads them from the design and passes them in.
@dataclasses.dataclass
class Update:
    decisions: list
    index: int = None
    stream_enable: int = None
    den_floor: int = None
    replay_position: int = None
    replay_running: bool = False
    buffer_margin: bool = False
    replay_advances: int = None


@dataclasses.dataclass
class Record:
    symbol: int
    start: int
    length: int
    middle: int
    mid: int = None
    snapshot: int = None
    replayed: bool = False


@dataclasses.dataclass
class Beat:
    replay: bool
    first: bool
    symbol: int
    advance: int
    positions: list
    samples: list = None


@dataclasses.dataclass
class UpdateResult:
    sums: Sums
    close: Close
    applied: bool = False
    index: int = None
    ratio: int = None
    ratio_integral: int = None
    error_sum: int = None
    candidate: int = None
    diff: int = None
    outcome: str = "none"


@dataclasses.dataclass
class Result:
    beats: list
    records: list
    updates: list
    live_positions: list
    live_ratios: list
    ratio: int
    ratio_integral: int
    error_sum: int
    update_index: int = 0
    update_count: int = 0
    skip_count: int = 0
    replays_started: int = 0
    replays_dropped: int = 0
    replays_overtaken: int = 0

    def registers(self):
        return {
            "RATIO": self.ratio,
            "RATIO_INT": self.ratio_integral,
            "ERROR_SUM": to_unsigned(self.error_sum, 32),
            "UPDATE_INDEX": self.update_index,
            "UPDATE_COUNT": (min(self.skip_count, COUNTER_LIMIT) << 16) | min(self.update_count, COUNTER_LIMIT),
            "REPLAY_COUNT": (min(self.replays_dropped, COUNTER_LIMIT) << 16) | min(self.replays_started, COUNTER_LIMIT),
            "EVENT_COUNT": min(self.replays_overtaken, COUNTER_LIMIT),
        }


class Block:
    def __init__(self, settings, streams=None, updates=(), changes=None, lanes=LANES, coefficients=COEFFICIENTS, start=0):
        self.initial = dataclasses.replace(settings)
        self.current = dataclasses.replace(settings)
        # Keep the words written before the packet, because a replay of its
        # first symbol with a negative shift reads them. The packer closes the
        # partial word at the start strobe with zeros.
        self.origin = 0
        self.streams = None
        if streams is not None:
            boundary = start - start % WORD_SAMPLES
            padding = (WORD_SAMPLES - (start - boundary)) % WORD_SAMPLES
            self.origin = start + padding
            self.streams = [list(stream[:start]) + [(0, 0)] * padding + list(stream[start:]) for stream in streams]
        self.pending = list(updates)
        self.changes = changes or {}
        self.lanes = lanes
        self.coefficients = coefficients

        self.ratio = clamp_ratio(settings.ratio_init)
        self.ratio_integral = self.ratio
        self.error_sum = 0
        self.position = LIVE_START
        self.replays = {}

        self.result = Result([], [], [], [], [], self.ratio, self.ratio_integral, 0)

    def sample_values(self, positions):
        if self.streams is None:
            return None
        values = []
        for stream in self.streams:
            values.append([interpolate(stream, position, self.coefficients, self.origin) for position in positions])
        return values

    def live_advance_fits(self, positions):
        if self.streams is None:
            return True
        last_sample, _ = split_position(positions[-1])
        return all(last_sample + 3 + self.origin < len(stream) for stream in self.streams)

    def candidate(self, index):
        ended = [record for record in self.result.records if record.start + record.length <= index]
        if not ended or ended[-1].replayed:
            return None
        return ended[-1]

    def apply_update(self, update, index):
        stream_enable = self.initial.stream_enable if update.stream_enable is None else update.stream_enable
        den_floor = self.initial.den_floor if update.den_floor is None else update.den_floor
        sums = accumulate(update.decisions, stream_enable)
        close = close_symbol(sums, den_floor)
        outcome = UpdateResult(sums, close)
        self.result.updates.append(outcome)

        # Count a skipped symbol
        if close.skip:
            self.result.skip_count += 1
            outcome.outcome = "skipped"
            return

        # Take gains, threshold and enables from the symbol of the last live
        # advance, because the load always falls after that advance.
        if not self.current.loop_enable:
            outcome.outcome = "loop disabled"
            return
        if update.index is None:
            raise ValueError("an update that changes the ratio needs its live index")

        # Load the new ratio and error sum
        self.ratio, self.ratio_integral, self.error_sum = loop_filter(
            close.error, self.ratio_integral, self.error_sum, self.current.kp, self.current.ki)
        self.result.update_count += 1
        self.result.update_index = index
        outcome.applied = True
        outcome.index = index
        outcome.ratio = self.ratio
        outcome.ratio_integral = self.ratio_integral
        outcome.error_sum = self.error_sum

        # Compare the candidate with the new error sum
        candidate = self.candidate(index)
        if candidate is None:
            outcome.outcome = "no candidate"
            return
        diff = self.error_sum - candidate.snapshot
        outcome.candidate = candidate.symbol
        outcome.diff = diff
        if not self.current.replay_enable:
            outcome.outcome = "replay disabled"
            return
        if abs(diff) < self.current.threshold:
            outcome.outcome = "below threshold"
            return

        # Drop or start the replay
        if update.replay_running:
            outcome.outcome = "dropped, replay running"
        elif abs(diff) > self.current.shift_limit:
            outcome.outcome = "dropped, shift limit"
        elif update.buffer_margin:
            outcome.outcome = "dropped, buffer margin"
        else:
            outcome.outcome = "started"
        if outcome.outcome != "started":
            self.result.replays_dropped += 1
            return
        self.result.replays_started += 1
        candidate.replayed = True

        # Queue the replay at its place in the beat sequence
        position = index if update.replay_position is None else update.replay_position
        if position < index or position % self.lanes:
            raise ValueError(f"replay position {position} must be a multiple of {self.lanes} from {index} on")
        base = replay_base(candidate.mid, diff, candidate.middle, self.ratio_integral)
        self.replays.setdefault(position, []).append((candidate, base, self.ratio_integral, update.replay_advances))

    def emit_replay(self, candidate, base, ratio, limit):
        advances = candidate.length // self.lanes
        if limit is not None and limit < advances:
            advances = limit
            self.result.replays_overtaken += 1

        for advance in range(advances):
            start = base + advance * self.lanes * ratio
            positions = [start + lane * ratio for lane in range(self.lanes)]
            samples = self.sample_values(positions)
            self.result.beats.append(Beat(True, advance == 0, candidate.symbol, advance, positions, samples))

    def run(self, outputs=None):
        if outputs is None and self.streams is None:
            raise ValueError("give the number of live outputs when no samples are modelled")
        if outputs is not None and outputs % self.lanes:
            raise ValueError(f"live outputs must be a multiple of {self.lanes}")

        record = None
        advance = 0
        while outputs is None or advance * self.lanes < outputs:
            index = advance * self.lanes

            # Apply the updates that load before this advance
            while self.pending and self.pending[0].index in (None, index):
                self.apply_update(self.pending.pop(0), index)
            if self.pending and self.pending[0].index < index:
                raise ValueError(f"update index {self.pending[0].index} is not a live advance in order")

            # Insert the replays that start here
            for candidate, base, ratio, limit in self.replays.pop(index, []):
                self.emit_replay(candidate, base, ratio, limit)

            positions = [self.position + lane * self.ratio for lane in range(self.lanes)]
            if not self.live_advance_fits(positions):
                if outputs is not None:
                    raise ValueError(f"samples end before live output {index}")
                break

            # Start a live symbol
            if record is None or index == record.start + record.length:
                for name, value in self.changes.get(len(self.result.records), {}).items():
                    setattr(self.current, name, value)
                if self.current.symbol_length % self.lanes or self.current.middle % self.lanes:
                    raise ValueError("symbol length and middle must be multiples of the lane count")
                record = Record(len(self.result.records), index, self.current.symbol_length, self.current.middle)
                self.result.records.append(record)

            if index == record.start + record.middle:
                record.mid = self.position

            samples = self.sample_values(positions)
            self.result.beats.append(Beat(False, index == record.start, record.symbol, advance, positions, samples))
            self.result.live_positions.append(self.position)
            self.result.live_ratios.append(self.ratio)

            if index == record.start + record.length - self.lanes:
                record.snapshot = self.error_sum

            self.position += self.lanes * self.ratio
            advance += 1

        # Apply updates that load after the last advance
        end = advance * self.lanes
        while self.pending and self.pending[0].index in (None, end):
            self.apply_update(self.pending.pop(0), end)
        if self.pending:
            raise ValueError(f"update at index {self.pending[0].index} lies beyond live output {end}")
        for position, queued in sorted(self.replays.items()):
            if position != end:
                raise ValueError(f"replay position {position} lies beyond live output {end}")
            for candidate, base, ratio, limit in queued:
                self.emit_replay(candidate, base, ratio, limit)

        self.result.ratio = self.ratio
        self.result.ratio_integral = self.ratio_integral
        self.result.error_sum = self.error_sum
        return self.result


def run(settings, streams=None, updates=(), changes=None, outputs=None, lanes=LANES, coefficients=COEFFICIENTS, start=0):
    block = Block(settings, streams, updates, changes, lanes, coefficients, start)
    return block.run(outputs)


def pack_lanes(values):
    word = 0
    for lane, value in enumerate(values):
        word |= to_unsigned(value, OUT_BITS) << (OUT_BITS * lane)
    return word


def beat_words(beat, chain):
    lanes = beat.samples[chain]
    word_i = pack_lanes([pair[0] for pair in lanes])
    word_q = pack_lanes([pair[1] for pair in lanes])
    return word_i, word_q


# Command line

def load_scenario(path):
    scenario = json.loads(pathlib.Path(path).read_text())
    settings = Settings(**scenario.get("settings", {}))
    changes = {int(symbol): fields for symbol, fields in scenario.get("changes", {}).items()}
    streams = scenario.get("streams")
    if streams is not None:
        streams = [[tuple(pair) for pair in stream] for stream in streams]

    updates = []
    for entry in scenario.get("updates", []):
        fields = dict(entry)
        fields["decisions"] = [Decision(*decision) for decision in entry["decisions"]]
        updates.append(Update(**fields))
    return settings, streams, updates, changes, scenario.get("outputs"), scenario.get("lanes", LANES), scenario.get("start", 0)


def summary(result):
    return {
        "registers": result.registers(),
        "records": [dataclasses.asdict(record) for record in result.records],
        "updates": [
            {
                "outcome": outcome.outcome,
                "skip": outcome.close.skip,
                "quotient": outcome.close.quotient,
                "error": outcome.close.error,
                "index": outcome.index,
                "ratio": outcome.ratio,
                "ratio_integral": outcome.ratio_integral,
                "error_sum": outcome.error_sum,
                "candidate": outcome.candidate,
                "diff": outcome.diff,
            }
            for outcome in result.updates
        ],
        "live_ratios": result.live_ratios,
    }


def beat_lines(result, lanes):
    digits = OUT_BITS * lanes // 4
    lines = []
    for beat in result.beats:
        fields = [str(int(beat.replay)), str(int(beat.first))]
        for chain in range(len(beat.samples)):
            word_i, word_q = beat_words(beat, chain)
            fields.append(format(word_i, f"0{digits}x"))
            fields.append(format(word_q, f"0{digits}x"))
        lines.append("_".join(fields))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Run the block model on a JSON scenario.")
    parser.add_argument("scenario", help="JSON file with settings, changes, streams, updates and outputs")
    parser.add_argument("--summary", help="write records, updates, ratios and registers as JSON to this file")
    parser.add_argument("--beats", help="write one line a beat to this file")
    arguments = parser.parse_args()

    settings, streams, updates, changes, outputs, lanes, start = load_scenario(arguments.scenario)
    print(f"sct_model: running {arguments.scenario}", file=sys.stderr)
    result = run(settings, streams, updates, changes, outputs, lanes, start=start)
    replays = sum(1 for beat in result.beats if beat.replay)
    print(f"sct_model: {len(result.beats) - replays} live and {replays} replayed beats, "
          f"{len(result.records)} records, {len(result.updates)} closes", file=sys.stderr)

    if arguments.summary:
        pathlib.Path(arguments.summary).write_text(json.dumps(summary(result), indent=1) + "\n")
    if arguments.beats:
        if streams is None:
            raise SystemExit("sct_model: beats need sample streams")
        text = [
            "// Expected FFT beats, generated by model/sct_model.py",
            "// replay_first_i0_q0_i1_q1: tags, then each chain's lanes packed with lane 0 lowest",
        ]
        pathlib.Path(arguments.beats).write_text("\n".join(text + beat_lines(result, lanes)) + "\n")


if __name__ == "__main__":
    main()
