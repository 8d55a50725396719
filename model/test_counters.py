# Counter register tests

import random

from sct_model import COUNTER_LIMIT, ID_VALUE, Counters, Settings


def test_read_clear_bit():
    assert not Settings().read_clear
    assert Settings(control=0x1F).read_clear
    assert ID_VALUE & 0xFF00 == 0x0200


def test_reads_add_up_to_events():
    random.seed(5)
    counters = Counters()
    caused = dict.fromkeys(counters.counts, 0)
    read = dict.fromkeys(counters.counts, 0)
    for cycle in range(20000):
        events = {name: random.random() < 0.3 for name in counters.counts}
        events["decisions_dropped"] = random.randint(0, 2)
        register = random.choice(list(Counters.REGISTERS)) if random.random() < 0.05 else None
        value = counters.cycle(events, read=register, read_clear=True)
        if value is not None:
            high, low = Counters.REGISTERS[register]
            read[high] += value >> 16
            read[low] += value & 0xFFFF
        for name, count in events.items():
            caused[name] += count
    for register, (high, low) in Counters.REGISTERS.items():
        value = counters.cycle({}, read=register, read_clear=True)
        read[high] += value >> 16
        read[low] += value & 0xFFFF
    assert read == caused


def test_clear_keeps_events_of_its_cycle():
    counters = Counters()
    counters.cycle({"updates": 1})
    counters.cycle({"updates": 1, "decisions_dropped": 2}, clear=True)
    assert counters.cycle({}, read="UPDATE_COUNT") == 1
    assert counters.cycle({}, read="EVENT_COUNT") == 2 << 16


def test_saturated_counter_at_a_read():
    counters = Counters()
    counters.counts["updates"] = COUNTER_LIMIT
    assert counters.cycle({"updates": 1}, read="UPDATE_COUNT", read_clear=True) == COUNTER_LIMIT
    assert counters.cycle({}, read="UPDATE_COUNT", read_clear=True) == 1


def test_read_without_read_clear_keeps_counts():
    counters = Counters()
    counters.cycle({"replays_started": 1})
    assert counters.cycle({}, read="REPLAY_COUNT") == 1
    assert counters.cycle({}, read="REPLAY_COUNT") == 1
