#!/usr/bin/env python3
"""Checks of the reference model and of the committed bench cases.

Usage: python3 tests/model_check.py
"""

import math
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import block, codes, discriminator, gen, packets  # noqa: E402
from model.hexio import read_hex  # noqa: E402
from model.rv32 import MASK32, multiply_divide  # noqa: E402


# CODE GENERATORS
def check_ca_states():
    """The G2 states from the first chips of each PRN give the tap-pair codes."""
    for prn in codes.CA_PRN_TABLE:
        assert codes.ca_code(codes.ca_init(prn)) == codes.ca_code_by_taps(prn), f"PRN {prn}"


def check_l5_state():
    # IS-GPS-705, Table 3-Ia: initial XB code state of I5 PRN 1, stage 1 first.
    table = "0101011100100"
    state = codes.l5_init(1)
    assert "".join(str((state >> stage) & 1) for stage in range(13)) == table


def check_code_balance():
    for prn in range(1, 9):
        assert sum(codes.ca_code(codes.ca_init(prn))) == 512, f"C/A PRN {prn}"


# DISCRIMINATOR
def check_cordic():
    assert discriminator.ANGLES[0] == 8192
    rng = random.Random(7)
    for _ in range(2000):
        angle = rng.uniform(-math.pi, math.pi)
        radius = rng.uniform(1e4, 8e6)
        phase = discriminator.phase(int(radius * math.cos(angle)), int(radius * math.sin(angle)))
        error = (phase - angle * 32768 / math.pi + 32768) % 65536 - 32768
        assert abs(error) < 8, f"angle {angle:.4f}, phase {phase}"


def check_code_error():
    assert discriminator.code_error(0, 0, 0, 0) == 0
    assert discriminator.code_error(100, 0, 100, 0) == 0
    assert discriminator.code_error(100, 0, 0, 0) == 32767
    assert discriminator.code_error(0, 0, -40, 30) == (-32767) & 0xFFFF
    assert discriminator.code_error(300, 0, 100, 0) == 16384


def radix4_steps(numerator, denominator):
    """Digit and remainder of each of the seven restoring steps of the code error."""
    remainder = numerator
    steps = []
    for _ in range(7):
        digit = min(4 * remainder // denominator, 3)
        remainder = 4 * remainder - digit * denominator
        steps.append((digit, remainder))
    return steps


def check_division_reach():
    """Epochs reports take every digit of steps 1 to 6, and digit 2 of step 3 above 2^21.

    Digit 3 of step 0 needs |E - L| of at least three quarters of E + L, which
    no case gives.
    """
    seen = set()
    upper_digit_two = False
    for item in packets.streams(read_hex(os.path.join(ROOT, "tests/cases/epochs/tx.hex")))["report"]:
        taps = [word - (1 << 32) if word >> 31 else word for word in item[2:12]]
        early = discriminator.magnitude(taps[2], taps[3])
        late = discriminator.magnitude(taps[6], taps[7])
        if early == 0 or late == 0:
            continue
        for stage, (digit, remainder) in enumerate(radix4_steps(abs(early - late), early + late)):
            seen.add((stage, digit))
            if stage == 3 and digit == 2 and remainder >> 21:
                upper_digit_two = True
    missing = sorted({(stage, digit) for stage in range(1, 7) for digit in range(4)} - seen)
    assert not missing, f"(stage, digit) never taken: {missing}"
    assert upper_digit_two, "no digit 2 of step 3 leaves a remainder of 2^21 or more"


# INTERPRETER
def check_divide_corners():
    minimum = 0x80000000
    assert multiply_divide(4, 7, 0) == MASK32
    assert multiply_divide(5, 7, 0) == MASK32
    assert multiply_divide(6, 7, 0) == 7
    assert multiply_divide(7, 7, 0) == 7
    assert multiply_divide(4, minimum, MASK32) == minimum
    assert multiply_divide(6, minimum, MASK32) == 0
    assert multiply_divide(4, (-7) & MASK32, 2) & MASK32 == (-3) & MASK32
    assert multiply_divide(6, (-7) & MASK32, 2) & MASK32 == (-1) & MASK32
    assert multiply_divide(1, MASK32, MASK32) & MASK32 == 0
    assert multiply_divide(3, MASK32, MASK32) & MASK32 == 0xFFFFFFFE


# PACKETS
def check_packet_split():
    words = packets.packet(packets.REPORT, 0x0012, [1, 2]) + packets.packet(packets.GAP, 0, [3, 4])
    streams = packets.streams(words)
    assert streams["report"] == [words[:3]]
    assert streams["gap"] == [words[3:]]


# GAP RECORDS AND PACKET ORDER
def gap_stimulus(words, stops):
    """No signal, channel 0 on L1 enabled at word 0 and never despread, and
    stops of the sample clock three samples into the given words."""
    settings = {"carr_rate": 0, "carr_phase": 0, "code_rate": 0x10000000, "code_frac": 0,
                "code_chip": 0, "history": 0}
    rx = gen.channel_setup(0, gen.ctrl_word(codes.SOURCE_CA), settings, codes.ca_init(1), 0)
    stimulus = block.Stimulus(rx=rx, samples=bytes(8 * words), smp_start_ns=2000.0)
    for word in stops:
        gen.event_in_idle(stimulus, 8 * word + 3, "smp_stop", 300.0)
    stimulus.end_ns = block.sample_edges(stimulus)[-1] + 100000.0
    return stimulus


def gap_records(result):
    return [(record[0] >> 28, band, record[0] & 0xFFFFFF, record[1], time)
            for time, band, record in result.gap_records]


def check_record_queue():
    """A full record queue holds a gap back, and stops behind a held gap wait.

    host_tx takes nothing until every stop is over, so each band's ninth stop
    waits for queue room. On L1, channel 0 holds the first stop gap until it
    is disabled. The second stop is sent and waits for its declaration. The
    third opens a gap with words written behind it, and the fourth takes them
    back as lost, so the later stops form one gap with every word after the
    third.
    """
    stops = [10 + 15 * index for index in range(9)]
    stimulus = gap_stimulus(150, stops)
    last_stop = max(event.time for event in stimulus.events)
    release = last_stop + 3000.0
    read = stimulus.events[4].time + 1000.0
    stimulus.rx_waits[len(stimulus.rx)] = (0, read)
    stimulus.rx += gen.read_request(packets.REG_RD, packets.REG_STATUS, 1)
    stimulus.rx_waits[len(stimulus.rx)] = (0, release)
    stimulus.rx += gen.disable(0)
    model = block.Block(stimulus, samples_per_op=gen.SAMPLES_PER_OP)
    model.tx_open = release + 5000.0
    model.run()
    records = gap_records(model)

    l5 = [(kind, lost, word) for kind, band, lost, word, _ in records if band == 1]
    assert l5 == [(packets.GAP_STOP, 0, word) for word in stops], f"L5 records {l5}"
    late = [index for index, item in enumerate(item for item in records if item[1] == 1)
            if item[4] >= model.tx_open]
    assert late == [8], f"L5 stops declared after tx opens: {late}"

    l1 = [(kind, lost, word, time) for kind, band, lost, word, time in records if band == 0]
    assert [item[:3] for item in l1[:2]] == [(packets.GAP_STOP, 0, word) for word in stops[:2]], \
        f"L1 records {l1}"
    assert l1[0][3] < release <= l1[1][3], "the second L1 stop is not held back by the first"
    assert len(l1) == 4, f"L1 records {l1}"
    overrun, stop = l1[2:]
    assert overrun[0] == packets.GAP_OVERRUN and stop[0] == packets.GAP_STOP \
        and overrun[2] == stop[2] == stops[2] + overrun[1] and overrun[1] > 0, f"L1 records {l1}"

    # ORDER
    assert model.completions == sorted(model.completions), "packets leave out of completion order"
    items = packets.split(model.tx)
    reply = [index for index, item in enumerate(items) if item[0] >> 28 == packets.REG_DATA]
    ahead = sum(1 for *_, time in records if time <= read)
    assert reply == [ahead], f"STATUS reply at packet {reply}, {ahead} records complete before it"


def check_overrun_before_stop():
    """Words dropped before and after a stop, with none written between, form
    one gap whose overrun and stop records lie after all of them.

    Channel 0 keeps the L1 buffer, so L1 drops 40 words before the stop and
    20 after it. The gap is sent once channel 0 is disabled.
    """
    stop = block.BUFFER_WORDS + 40
    stimulus = gap_stimulus(stop + 20, [stop])
    release = stimulus.end_ns - 80000.0
    stimulus.rx_waits[len(stimulus.rx)] = (0, release)
    stimulus.rx += gen.disable(0)
    model = block.simulate(stimulus, samples_per_op=gen.SAMPLES_PER_OP)
    records = [(kind, band, lost, word) for kind, band, lost, word, _ in gap_records(model)]
    expected = [(packets.GAP_STOP, 1, 0, stop), (packets.GAP_OVERRUN, 0, 60, stop + 20),
                (packets.GAP_STOP, 0, 0, stop + 20)]
    assert records == expected, f"records {records}"
    assert model.bands[0].count == model.bands[1].count == stop + 20, "word counts differ"


def check_overrun_before_flush():
    """A sample reset while L1 drops words keeps them in the L1 word count.

    The overrun record comes first, both flush gaps lie at one count, and
    neither waits for channel 0 to be released.
    """
    flush = block.BUFFER_WORDS + 49
    stimulus = gap_stimulus(flush + 20, [])
    reset = gen.event_in_idle(stimulus, 8 * flush + 3, "smp_reset", 300.0)
    stimulus.end_ns = block.sample_edges(stimulus)[-1] + 100000.0
    release = stimulus.end_ns - 80000.0
    stimulus.rx_waits[len(stimulus.rx)] = (0, release)
    stimulus.rx += gen.disable(0)
    model = block.simulate(stimulus, samples_per_op=gen.SAMPLES_PER_OP)
    records = gap_records(model)
    expected = [(packets.GAP_OVERRUN, 0, 49, flush), (packets.GAP_FLUSH, 0, 0, flush),
                (packets.GAP_FLUSH, 1, 0, flush)]
    assert [item[:4] for item in records] == expected, f"records {records}"
    assert max(item[4] for item in records) < reset.time + 1000.0, "a flush record waits"
    assert model.bands[0].count == model.bands[1].count, "word counts differ"


def check_flush_drops_undeclared_gap():
    """A flush drops a stop gap that waits for queue room, and the words
    written behind it are lost at the flush.

    No channel is enabled and host_tx takes nothing until after the sample
    reset, so each band's ninth stop is never declared.
    """
    stops = [10 + 15 * index for index in range(9)]
    flush = 160
    stimulus = gap_stimulus(170, stops)
    stimulus.rx = []
    reset = gen.event_in_idle(stimulus, 8 * flush + 3, "smp_reset", 300.0)
    stimulus.end_ns = block.sample_edges(stimulus)[-1] + 100000.0
    model = block.Block(stimulus, samples_per_op=gen.SAMPLES_PER_OP)
    model.tx_open = reset.time + 5000.0
    model.run()
    for band in (0, 1):
        records = [(kind, lost, word) for kind, number, lost, word, _ in gap_records(model)
                   if number == band]
        expected = [(packets.GAP_STOP, 0, word) for word in stops[:8]]
        expected += [(packets.GAP_OVERRUN, flush - stops[8], flush), (packets.GAP_FLUSH, 0, flush)]
        assert records == expected, f"{block.BAND_NAMES[band]} records {records}"
    assert model.bands[0].count == model.bands[1].count, "word counts differ"


def check_stops_inside_core_stop():
    """Sample stops that begin and end while the core clock is stopped are
    declared on both bands once the core runs again, each at its own count.

    The second stop waits on the sample side while the first is not yet
    acknowledged, and the words between the two are written, not lost.
    """
    stops = [40, 50]
    stimulus = gap_stimulus(80, stops)
    stimulus.rx = []
    first, second = sorted(stimulus.events, key=lambda event: event.time)
    core_stop = block.Event(first.time - 500.0, "core_stop",
                            second.time + second.duration + 2000.0 - first.time)
    stimulus.events.append(core_stop)
    model = block.simulate(stimulus, samples_per_op=gen.SAMPLES_PER_OP)
    records = gap_records(model)
    expected = [(packets.GAP_STOP, band, 0, word) for word in stops for band in (0, 1)]
    assert [item[:4] for item in records] == expected, f"records {records}"
    restart = core_stop.time + core_stop.duration
    assert min(item[4] for item in records) >= restart, "stop declared while the core clock is stopped"
    assert not model.drops[0] and not model.drops[1], "words lost between the stops"


# WORKLOAD GAPS
def signed(word):
    return word - (1 << 32) if word >> 31 else word


def check_workload_tracking():
    """Every channel of the workload case tracks again after its gaps.

    Each channel sends a tracking report after the last gap record. Every
    integration of at least 1,000 despreads that starts after the channel's
    first gap keeps at least 0.4 of the best prompt magnitude a despread that
    the channel reached before that gap, so a replica left behind by a gap
    fails. A gap report (address 0x10 plus the channel) covers the
    integration that its gap cut.
    """
    channels = 8
    band_gaps = [0, 0]
    reported = [False] * channels
    integrations = []               # channel, gaps before its start, despreads, magnitude
    path = os.path.join(ROOT, "tests/cases/workload/tx.hex")
    for item in packets.split(read_hex(path)):
        kind, length, address = packets.fields(item[0])
        words = [signed(word) for word in item[1:]]
        if kind == packets.GAP:
            band_gaps[(item[1] >> 24) & 1] += 1
            reported = [False] * channels
        elif kind == packets.REPORT and address < 0x10 and length == 7:
            reported[address] = True
            integrations.append((address, band_gaps[address // 4], words[6], math.hypot(words[1], words[2])))
        elif kind == packets.REPORT and 0x10 <= address < 0x10 + channels and length == 16:
            channel = address - 0x10
            integrations.append((channel, band_gaps[channel // 4] - 1, words[15], math.hypot(words[4], words[5])))
    assert min(band_gaps) > 0, "the workload case holds no gap on one of the bands"
    silent = [channel for channel in range(channels) if not reported[channel]]
    assert not silent, f"channels {silent} send no tracking report after the last gap"
    for channel in range(channels):
        before = [size / count for index, gaps, count, size in integrations
                  if index == channel and gaps == 0 and count >= 500]
        assert before, f"channel {channel} has no integration of 500 despreads before its first gap"
        for index, gaps, count, size in integrations:
            if index == channel and gaps > 0 and count >= 1000:
                ratio = size / count / max(before)
                assert ratio >= 0.4, (f"channel {channel}: an integration of {count} despreads after "
                                      f"gap {gaps} keeps {ratio:.2f} of the prompt magnitude before")


# CASES
def check_cases():
    """The committed cases are what the model writes from the current firmware."""
    result = subprocess.run([sys.executable, "-m", "model.gen", "--check", "tests/cases"],
                            cwd=ROOT, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stdout.write(result.stderr)
    assert result.returncode == 0, "case files differ from the model"


CHECKS = [
    check_ca_states,
    check_l5_state,
    check_code_balance,
    check_cordic,
    check_code_error,
    check_division_reach,
    check_divide_corners,
    check_packet_split,
    check_record_queue,
    check_overrun_before_stop,
    check_overrun_before_flush,
    check_flush_drops_undeclared_gap,
    check_stops_inside_core_stop,
    check_workload_tracking,
    check_cases,
]


def main():
    passed = 0
    failed = 0
    for check in CHECKS:
        try:
            check()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {check.__name__}: {error}")
        else:
            passed += 1
            print(f"ok   {check.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
