"""Write the bench cases of tests/cases from the reference model.

Usage: python3 -m model.gen tests/cases [RUN ...]
       python3 -m model.gen --check tests/cases [RUN ...]

Each run is simulated at the nominal core speed and again at other speeds and
rx rates. The expected output must be the same in every variant, apart from
the payload of the firmware's timing reports, or the run is rejected.
"""

import argparse
import os
import random
import sys
from dataclasses import dataclass, field

from . import block, codes, packets, signal
from .block import Event, Stimulus, Timing
from .channel import CTRL, CARR_RATE, SAMPLE_PTR
from .errors import CaseError
from .hexio import read_hex, read_image, write_hex

COMMAND = "python3 -m model.gen"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SAMPLES_PER_OP = 4
CHANNELS = 2 * SAMPLES_PER_OP
L5_FIRST = SAMPLES_PER_OP             # channels from here on are on L5


@dataclass
class Case:
    name: str
    stimulus: Stimulus
    params: dict = field(default_factory=dict)
    variants: list = field(default_factory=lambda: [Timing(cpi=1.6), Timing(cpi=0.7, rx_spacing=2.5)])


# HOST PACKETS
def image(name):
    return read_image(os.path.join(ROOT, "fw", "images", name + ".hex"))


def load_program(name):
    words = image(name)
    if len(words) > block.MEMORY_WORDS:
        raise CaseError(f"firmware {name} holds {len(words)} words")
    return packets.packet(packets.IMEM_LOAD, 0, words)


def channel_setup(channel, ctrl, settings, code_init=0, sample_ptr=0):
    """Fields 1 to 8 first and CTRL last, so no field is unknown while enabled."""
    values = [
        settings["carr_rate"],
        settings["carr_phase"],
        settings["code_rate"],
        settings["code_frac"],
        settings["code_chip"],
        code_init,
        settings["history"],
        sample_ptr,
    ]
    base = packets.REG_CHANNEL + 16 * channel
    return packets.packet(packets.REG_WR, base + CARR_RATE, values) + \
        packets.packet(packets.REG_WR, base + CTRL, [ctrl])


def start_core():
    return packets.packet(packets.REG_WR, packets.REG_CORE_CTRL, [1])


def ctrl_word(source, slot=0, boc=False, enable=True):
    return int(enable) | (source << 1) | (int(boc) << 3) | (slot << 4)


# SIGNALS
def codes_rate(chip_rate, doppler, carrier):
    return chip_rate * (1 + doppler / carrier) / signal.SAMPLE_RATE


def nominal_rate(source, doppler):
    """Chips a sample at the source's chip rate with code Doppler."""
    if source == codes.SOURCE_L5:
        return codes_rate(signal.L5_CHIP_RATE, doppler, signal.L5_CARRIER)
    return codes_rate(signal.CA_CHIP_RATE, doppler, signal.L1_CARRIER)


def cn0_amplitude(cn0_dbhz, noise=1.0):
    """Carrier amplitude for a C/N0 against complex noise of deviation noise per axis."""
    return (2 * noise * noise * 10 ** (cn0_dbhz / 10) / signal.SAMPLE_RATE) ** 0.5


def replica(satellite, sample, carrier_error=0.0, code_error=0.0):
    """Channel settings with an acquisition error in Hz and chips."""
    shifted = signal.Satellite(satellite.chips, satellite.code_rate, satellite.code_phase + code_error,
                               satellite.carrier_rate + carrier_error / signal.SAMPLE_RATE,
                               satellite.carrier_phase, satellite.amplitude, satellite.boc)
    return signal.nco_settings(shifted, sample)


# CHANNEL GROUPS
@dataclass
class Member:
    channel: int
    source: int
    code: int                 # PRN, or memory code slot
    rate: float               # chips per sample
    start_chip: float         # code phase at the start word
    boc: bool = False
    doppler: float = None     # carrier Doppler in Hz, drawn when None
    cn0: float = 56.0         # dB-Hz
    exact: bool = False       # no acquisition error in the channel settings


def member_satellite(rng, member, start, memory_chips):
    doppler = rng.uniform(-3000, 3000) if member.doppler is None else member.doppler
    amplitude = cn0_amplitude(member.cn0)
    if member.source == codes.SOURCE_CA:
        chips = codes.ca_code(codes.ca_init(member.code))
        carrier = signal.L1_IF + doppler
    elif member.source == codes.SOURCE_L5:
        chips = codes.l5_code(codes.l5_init(member.code))
        carrier = signal.L5_IF + doppler
    else:
        chips = memory_chips[member.code]
        carrier = signal.L1_IF + doppler
    return signal.Satellite(chips, member.rate, member.start_chip - start * member.rate,
                            carrier / signal.SAMPLE_RATE, rng.random(), amplitude, member.boc)


def member_setup(rng, member, satellite, start_word, first_sample=0):
    sample = first_sample + 8 * start_word
    if member.exact:
        settings = signal.nco_settings(satellite, sample)
    else:
        settings = replica(satellite, sample, rng.uniform(-15, 15), rng.uniform(-0.15, 0.15))
    code_init = 0
    if member.source == codes.SOURCE_CA:
        code_init = codes.ca_init(member.code)
    elif member.source == codes.SOURCE_L5:
        code_init = codes.l5_init(member.code)
    slot = member.code if member.source == codes.SOURCE_MEMORY else 0
    ctrl = ctrl_word(member.source, slot, member.boc)
    return channel_setup(member.channel, ctrl, settings, code_init, start_word), settings


def epoch_pointer(settings, length, start_word):
    """Sample pointer after the first epoch of a channel that starts at a word."""
    phase = (settings["code_chip"] << 32) + settings["code_frac"]
    samples = -(-((length << 32) - phase) // settings["code_rate"])
    return start_word + samples // 8


class Groups:
    """Channels set up together, with their signals.

    In the epochs program a group is also the unit of its protocol: the
    program reads the number of groups and then one channel mask a group from
    the mailbox, steps the members to their epochs and reports them.
    """

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.memory_chips = {slot: codes.random_memory_code(self.rng) for slot in (0, 1)}
        self.code_memory = [0] * 256
        for slot, chips in self.memory_chips.items():
            self.code_memory[128 * slot:128 * slot + 128] = codes.memory_code_words(chips)
        self.satellites = {0: [], 1: []}
        self.setups = []
        self.masks = []
        self.ends = []
        self.first_samples = []
        self.alone = {0: [], 1: []}
        self.alone_from = None

    def add(self, members, start_word, first_sample=0, alone=False):
        """Set up a group at a start word; returns the pointer after its last epoch.

        first_sample is the sample that word count 0 starts with. With alone,
        the group's signals replace all others from its start word on.
        """
        setup = []
        pointers = []
        if alone:
            self.alone_from = first_sample + 8 * start_word
        for member in members:
            satellite = member_satellite(self.rng, member, first_sample + 8 * start_word,
                                         self.memory_chips)
            band = 0 if member.channel < SAMPLES_PER_OP else 1
            (self.alone if alone else self.satellites)[band].append(satellite)
            words, settings = member_setup(self.rng, member, satellite, start_word, first_sample)
            setup += words
            pointers.append(epoch_pointer(settings, codes.CODE_LENGTH[member.source], start_word))
        self.setups.append(setup)
        self.masks.append(sum(1 << member.channel for member in members))
        self.ends.append(max(pointers))
        self.first_samples.append(first_sample)
        return max(pointers)

    def end_time(self, stimulus, index):
        """Time of the last epoch word of a group."""
        return block.sample_edges(stimulus, self.first_samples[index] + 8 * self.ends[index] + 8)[-1]

    def samples(self, count, seed):
        start = count if self.alone_from is None else self.alone_from
        shared = signal.merge(signal.band_samples(self.satellites[0], start, 1.0, seed),
                              signal.band_samples(self.satellites[1], start, 1.0, seed + 1))
        if start == count:
            return shared

        # A lone strong signal is quantized against the noise, not its own
        # power, so that nearly every sample takes magnitude 3.
        alone = signal.merge(
            signal.band_samples(self.alone[0], count - start, 1.0, seed + 2, threshold=1.0, offset=start),
            signal.band_samples(self.alone[1], count - start, 1.0, seed + 3, threshold=1.0, offset=start))
        return shared[:start] + alone


def disable(channel):
    return packets.packet(packets.REG_WR, packets.REG_CHANNEL + 16 * channel + CTRL, [0])


# TIMELINE
def word_time(stimulus, word):
    """Edge of the last sample of a word, taking the idle edges into account."""
    return block.sample_edges(stimulus, 8 * word + 8)[-1]


def event_in_idle(stimulus, sample, kind, duration, lead=12, tail=36):
    """Add an event with idle smp_clk edges around it, before sample `sample`.

    The event starts half a period after the lead-th idle edge. The idle edges
    cover the acknowledge of a stop or the length of a reset, then tail more.
    """
    before = block.sample_edges(stimulus, sample)[-1]
    time = before + (lead + 0.5) * block.SMP_PERIOD_NS
    if kind == "smp_stop":
        idle = lead + block.STOP_ACK_EDGES + 1 + tail
    else:
        idle = lead + int(duration / block.SMP_PERIOD_NS) + 1 + tail
    stimulus.smp_idle[sample] = stimulus.smp_idle.get(sample, 0) + idle
    event = Event(round(time, 3), kind, duration)
    stimulus.events.append(event)
    return event


def tx_words_after(stimulus, until=None):
    """tx words up to the end of the last firmware report, for an rx wait.

    With until, the stimulus is cut there, so that later events, which assume
    later rx words, play no part.
    """
    if until is not None:
        stimulus = Stimulus(rx=stimulus.rx, samples=stimulus.samples,
                            events=[event for event in stimulus.events if event.time < until],
                            rx_waits=stimulus.rx_waits, smp_idle=stimulus.smp_idle,
                            smp_start_ns=stimulus.smp_start_ns, end_ns=until)
    words = block.simulate(stimulus, Timing(), SAMPLES_PER_OP).tx
    position = 0
    through = 0
    for item in packets.split(words):
        position += len(item)
        if packets.fields(item[0])[0] == packets.REPORT:
            through = position
    return through


# RUNS
def overrun_in_idle(stimulus, word, lost, lead, idle):
    """A core stop while the program polls before `word`, until both buffers overrun.

    The program waits with every channel at the start of the round, so the
    buffers fill from there and drop `lost` words after their 512. The stream
    then pauses for `idle` edges, long enough for every variant's channels to
    leave the gap, since words that find the buffer still full would make a
    second record.
    """
    stimulus.smp_idle[8 * word] = stimulus.smp_idle.get(8 * word, 0) + lead
    start = round_start(word)
    resume = start + block.BUFFER_WORDS + lost
    stop = word_time(stimulus, word - 1) + (lead - 20) * block.SMP_PERIOD_NS
    stimulus.smp_idle[8 * resume] = stimulus.smp_idle.get(8 * resume, 0) + idle
    end = word_time(stimulus, resume - 1) + 20 * block.SMP_PERIOD_NS
    event = Event(round(stop, 3), "core_stop", round(end - stop, 3))
    stimulus.events.append(event)
    return event


WORKLOAD_START = 384                   # start word of every channel
ROUND_WORDS = 64                       # words of a round of the workload program
PERIOD_WORDS = 4096                    # words of a period of its timing report
CATCH_UP_EDGES = 2500                  # idle edges that let the slowest variant reach the poll


def round_start(word):
    return word - (word - WORKLOAD_START) % ROUND_WORDS


def build_workload():
    rng = random.Random(0x5EED0001)
    ca = codes.SOURCE_CA
    l5 = codes.SOURCE_L5
    memory = codes.SOURCE_MEMORY
    groups = Groups(0x5EED0002)

    # Every channel from one start word, at the nominal chip rates, with the
    # memory codes on the last two L1 channels. Channel 0 has no Doppler and
    # starts on chip 0 exactly, so its first epoch lies on a word boundary and
    # gives integration_cycles.
    members = [Member(0, ca, 1, nominal_rate(ca, 0.0), 0.0, doppler=0.0, cn0=48.0, exact=True)]
    for channel in range(1, CHANNELS):
        doppler = rng.uniform(-4000, 4000)
        if channel < L5_FIRST - 2:
            source, code, boc = ca, channel + 1, False
        elif channel < L5_FIRST:
            source, code, boc = memory, channel - (L5_FIRST - 2), True
        else:
            source, code, boc = l5, channel - L5_FIRST + 1, False
        # The program needs integrations shorter than 8,192 words, so the
        # memory codes run at four times the C/A chip rate.
        rate = nominal_rate(source, doppler) * (4 if source == memory else 1)
        phase = rng.uniform(0, codes.CODE_LENGTH[source])
        members.append(Member(channel, source, code, rate, phase, boc, doppler=doppler,
                              cn0=rng.uniform(44, 50)))
    groups.add(members, WORKLOAD_START)
    periods = 4
    count = 8 * (WORKLOAD_START + periods * PERIOD_WORDS + 300)

    rx = load_program("workload") + packets.packet(packets.CODE_LOAD, 0x000, groups.code_memory)
    rx += groups.setups[0]
    rx += packets.packet(packets.MAILBOX, 0, [periods]) + start_core()
    stimulus = Stimulus(rx=rx, samples=groups.samples(count, 11), smp_start_ns=2000.0)

    # GAPS
    # The first period runs without a gap and each later one meets one gap,
    # in the middle of a round, while the program polls for the round's words.
    # Every channel then stands at the round start whatever the core's pace.
    # The flush falls 42 words into its round and on the epoch of channel 5,
    # so the release skips that epoch. The overrun drops 230 words, so every
    # channel leaves the gap three rounds ahead and channel 6 skips its epoch.
    event_in_idle(stimulus, 8 * 4842, "smp_reset", 400.0, lead=CATCH_UP_EDGES)
    overrun_in_idle(stimulus, 10130, 230, CATCH_UP_EDGES, 7000)
    event_in_idle(stimulus, 8 * 12760, "smp_stop", 800.0, lead=CATCH_UP_EDGES)
    stimulus.events.sort(key=lambda event: event.time)
    stimulus.end_ns = block.sample_edges(stimulus)[-1] + 100000.0

    # The ID register is read after the last timing report, so the bench,
    # which ends once every compared packet is in, sees the report first.
    stimulus.rx_waits[len(stimulus.rx)] = (tx_words_after(stimulus), 0.0)
    stimulus.rx += read_request(packets.REG_RD, packets.REG_ID, 1)
    variants = [Timing(cpi=1.1), Timing(cpi=0.8, rx_spacing=2.5)]
    params = {"integration_channel": 0, "resume_channels": CHANNELS}
    return Case("workload", stimulus, params, variants)


def read_request(kind, address, count):
    return [packets.header(kind, count, address)]


def build_isa():
    rx = load_program("isa") + start_core()
    stimulus = Stimulus(rx=rx, samples=b"", end_ns=200000.0)
    reports = tx_words_after(stimulus)
    results = sum(len(item) - 1 for item in packets.streams(block.simulate(stimulus).tx)["report"])

    # After the last report the core has halted itself, so CORE_CTRL reads 0
    # and the data memory can be read back.
    stimulus.rx_waits[len(rx)] = (reports, 0.0)
    stimulus.rx += read_request(packets.REG_RD, packets.REG_CORE_CTRL, 3)
    stimulus.rx += read_request(packets.DMEM_READ, 0x000, 10)
    stimulus.rx += read_request(packets.DMEM_READ, 0x100, results)

    # The bench then checks the reset release in test mode.
    return Case("isa", stimulus, {"scan_release_check": 1})


def build_host_config():
    rng = random.Random(0x5EED0003)
    rx = []
    waits = {}
    events = []

    # REGISTERS AT REST
    # The first read waits until both sample streams are surely open.
    waits[len(rx)] = (0, 5000.0)
    rx += read_request(packets.REG_RD, packets.REG_ID, 6)

    # CHANNEL REGISTERS
    # Channel 3 takes memory code slot 5, so code memory 1 is in use. Its
    # pointer lies far ahead of the samples, so it never despreads.
    chips = codes.random_memory_code(rng)
    code_words = codes.memory_code_words(chips)
    rx += packets.packet(packets.CODE_LOAD, 0x200 | 0x080, code_words)
    settings = {"carr_rate": 0x20031234, "carr_phase": 0x89ABCDEF, "code_rate": 0x08001000,
                "code_frac": 0xC0000000, "code_chip": 4000, "history": 0}
    for back in range(8):
        settings["history"] |= chips[(4000 - 1 - back) % codes.MEMORY_LENGTH] << back
    rx += channel_setup(3, ctrl_word(codes.SOURCE_MEMORY, 5, boc=True), settings, 0, 0x40000000)
    l5_settings = {"carr_rate": 0x1FFC0000, "carr_phase": 0x00000001, "code_rate": 0x50001111,
                   "code_frac": 0x7FFFFFFF, "code_chip": 0, "history": 0xA5}
    l5_channel = L5_FIRST + 2
    rx += channel_setup(l5_channel, ctrl_word(codes.SOURCE_L5, enable=False), l5_settings,
                        codes.l5_init(3), 0x12345678)
    rx += read_request(packets.REG_RD, packets.REG_CHANNEL + 16 * 3, 11)
    rx += read_request(packets.REG_RD, packets.REG_CHANNEL + 16 * l5_channel, 11)

    # MEMORIES WHILE HALTED
    data = [rng.getrandbits(32) for _ in range(40)]
    rx += packets.packet(packets.DMEM_LOAD, 0x1D8, data)
    rx += read_request(packets.DMEM_READ, 0x1D8, 40)
    rx += packets.packet(packets.CODE_LOAD, 0x000, [rng.getrandbits(32) for _ in range(16)])
    rx += packets.packet(packets.CODE_LOAD, 0x280, code_words[:4])
    rx += load_program("isa")

    # MAILBOX
    # The isa program never pops, so the seventeenth word finds it full.
    rx += packets.packet(packets.MAILBOX, 0x0007, [0x1000 + index for index in range(12)])
    rx += packets.packet(packets.MAILBOX, 0x0008, [0x2000 + index for index in range(5)])

    # REFUSED WHILE THE CORE RUNS
    rx += start_core()
    rx += read_request(packets.REG_RD, packets.REG_CORE_CTRL, 1)
    rx += packets.packet(packets.IMEM_LOAD, 0x010, [0x00000013] * 3)
    rx += packets.packet(packets.DMEM_LOAD, 0x000, [0x11111111] * 2)
    rx += read_request(packets.DMEM_READ, 0x000, 4)

    # REFUSED AT ANY TIME
    rx += packets.packet(packets.CODE_LOAD, 0x200, [0x22222222] * 2)
    rx += read_request(packets.REG_RD, 0x0006, 1)
    rx += read_request(packets.REG_RD, packets.REG_CHANNEL + 16 * (CHANNELS - 1) + 8, 9)
    rx += packets.packet(packets.REG_WR, 0x0004, [1, 2, 3])
    rx += packets.packet(0x0, 0x1234, [0x33333333] * 2)
    rx += packets.packet(packets.REG_DATA, 0x0000, [0x44444444])
    rx += packets.packet(0xF, 0xFFFF, [])
    rx += packets.packet(packets.CODE_LOAD, 0x400, [0x55555555])
    rx += packets.packet(packets.CODE_LOAD, 0x1F0, [0x66666666] * 17)

    # A stop of the sample clock gives a gap record on each band. Channel 3 is
    # already past the gap, so the gaps retire at once.
    samples = bytes(rng.getrandbits(8) for _ in range(800))
    stimulus = Stimulus(rx=rx, samples=samples, rx_waits=waits, events=events,
                        smp_start_ns=6000.0, end_ns=400000.0)
    event_in_idle(stimulus, 404, "smp_stop", 700.0)
    reports = tx_words_after(stimulus)

    # AFTER THE PROGRAM HALTED
    # The isa program halts after its last report, so the loads are accepted again.
    waits[len(rx)] = (reports, 0.0)
    rx += read_request(packets.REG_RD, packets.REG_CORE_CTRL, 3)
    rx += packets.packet(packets.IMEM_LOAD, 0x1FC, [0x00000013, 0x00100073, 0x0, 0x0])
    rx += packets.packet(packets.IMEM_LOAD, 0x1FE, [0x0, 0x0, 0x0])
    rx += packets.packet(packets.DMEM_LOAD, 0x000, [0x11111111] * 2)
    rx += read_request(packets.DMEM_READ, 0x000, 2)
    rx += read_request(packets.DMEM_READ, 0x1F8, 8)
    rx += read_request(packets.REG_RD, packets.REG_ERRORS, 1)
    rx += read_request(packets.REG_RD, packets.REG_L1_COUNT, 2)
    rx += read_request(packets.REG_RD, packets.REG_CHANNEL + 16 * 3 + 9, 2)
    return Case("host_config", stimulus)


def build_epochs():
    ca = codes.SOURCE_CA
    l5 = codes.SOURCE_L5
    memory = codes.SOURCE_MEMORY
    groups = Groups(0x5EED0004)

    # Two and three epochs in consecutive despreads, on one band and on both.
    # Slot 0 is a BOC memory code whose fast rate crosses a 32-chip word of the
    # code memory every eight or nine despreads. A group is set up before the
    # members of the one ahead of it are disabled, so the two share no channel.
    members = [
        [Member(0, ca, 3, 0.90, 1023 - 380.1), Member(1, memory, 0, 0.90, 4092 - 410.8, True),
         Member(2, ca, 4, 0.75, 1023 - 330.4)],
        [Member(3, memory, 1, 0.30, 4092 - 150.2), Member(L5_FIRST, l5, 1, 0.95, 10230 - 450.5)],
        [Member(0, ca, 1, 0.90, 1023 - 420.3), Member(1, ca, 2, 0.85, 1023 - 395.6)],
        [Member(2, ca, 5, 0.60, 1023 - 260.9), Member(L5_FIRST + 1, l5, 2, 0.90, 10230 - 400.2),
         Member(L5_FIRST + 2, l5, 3, 0.99, 10230 - 470.7)],
    ]

    # A band with no enabled channel releases every word at once, so each
    # group starts well after the host can have set it up.
    start_word = 64
    for group in members:
        start_word = groups.add(group, start_word) + 48

    # The last group integrates one strong signal, alone on L1, at 7 x 2^-18
    # chips a sample over the last four chips of PRN 1, which are all zero.
    # E + L then exceeds 2^21 and the span is chosen so that the fourth
    # division stage takes digit 2 with a remainder above 2^21. A second
    # member would have to end within a few hundred words of this one, or the
    # firmware falls behind the samples.
    loud = [Member(0, ca, 1, 7 / 2 ** 18, 1023 - 3.99, doppler=500.0, cn0=100.0)]
    members.append(loud)
    start_word = groups.add(loud, start_word, alone=True) + 48

    stimulus = epochs_start(groups, 8 * (start_word + 16), 41)
    for index in range(1, len(members)):
        next_group(stimulus, groups, index, members[index - 1])
    return Case("epochs", stimulus)


def build_gaps():
    ca = codes.SOURCE_CA
    memory = codes.SOURCE_MEMORY
    groups = Groups(0x5EED0005)

    # OVERRUN
    # Channel 0 reaches its epoch first and is held there, so it keeps the L1
    # buffer while channel 1, on a code of 4,092 chips at its normal rate, runs
    # on until the words after it are dropped.
    groups.add([Member(0, ca, 1, 0.90, 1023 - 500.4),
                Member(1, memory, 0, nominal_rate(ca, 500.0), 1000.2)], 64)

    # FLUSH
    groups.add([Member(2, ca, 2, 0.5, 100.6),
                Member(L5_FIRST, codes.SOURCE_L5, 4, 0.5, 200.3)], 1200)

    # LOADS FROM A SLOT BEING DUMPED
    start_c = 1300
    groups.add([Member(3, ca, 6, 0.9, 1023 - 300.8)], start_c)
    restart_chip = 1023 - 150

    count = 8 * (start_c + 150)
    rx = load_program("gaps") + packets.packet(packets.CODE_LOAD, 0x000, groups.code_memory)
    rx += groups.setups[0]
    # Channel 0 is despread for 600 words after its release.
    rx += packets.packet(packets.MAILBOX, 0, [0, 1, 600, 600 * 8 // SAMPLES_PER_OP])
    rx += start_core()
    stimulus = Stimulus(rx=rx, samples=groups.samples(count, 51), smp_start_ns=20000.0,
                        end_ns=20000.0 + count * block.SMP_PERIOD_NS + 200000.0)

    # The samples stop after the first dropped word, so the overrun loses
    # exactly one word, and start again once both channels are disabled.
    first = block.simulate(stimulus, Timing(), SAMPLES_PER_OP)
    if not first.drops[0]:
        raise CaseError("gaps: no overrun")
    stimulus.smp_idle[first.drops[0][0] + 1] = 4000
    phase_a = tx_words_after(stimulus)

    stimulus.rx_waits[len(stimulus.rx)] = (phase_a, 0.0)
    stimulus.rx += read_request(packets.REG_RD, packets.REG_STATUS, 4)
    stimulus.rx += read_request(packets.REG_RD, packets.REG_CHANNEL + 8, 3)
    stimulus.rx += read_request(packets.REG_RD, packets.REG_CHANNEL + 16 + 8, 3)
    stimulus.rx += disable(0) + disable(1)
    stimulus.rx += groups.setups[1]
    reads = len(stimulus.rx)
    stimulus.rx += read_request(packets.REG_RD, packets.REG_STATUS, 1)

    # A sample reset flushes both buffers while channel 2 and the first L5
    # channel wait for words far ahead, and holds them at the flush gap.
    reset = event_in_idle(stimulus, 8 * 1000, "smp_reset", 300.0)
    stimulus.rx_waits[reads] = (0, reset.time + reset.duration + 3000.0)
    stimulus.rx += read_request(packets.REG_RD, packets.REG_CHANNEL + 16 * 2 + 8, 3)
    stimulus.rx += read_request(packets.REG_RD, packets.REG_CHANNEL + 16 * L5_FIRST + 8, 3)
    stimulus.rx += disable(2) + disable(L5_FIRST)

    stimulus.rx += load_program("dumpload")
    stimulus.rx += groups.setups[2]
    stimulus.rx += packets.packet(packets.MAILBOX, 0, [3, restart_chip])
    stimulus.rx += start_core()
    overrun_second_lap(stimulus, groups)
    return Case("gaps", stimulus)


def overrun_second_lap(stimulus, groups):
    """Overruns on both bands once the buffer pointers are in their second lap.

    The flush at word 1000 restarts the 10-bit buffer pointers, so from word
    1512 on every pointer is in its upper half. An L5 channel is held at its
    epoch while a second one meets the overrun, as in the first part of the
    run. An L1 channel that is never despread fills the L1 buffer a little
    earlier. The samples end after the first dropped L5 word, so both lost
    counts follow the samples alone.
    """
    ca = codes.SOURCE_CA
    l5 = codes.SOURCE_L5
    held = L5_FIRST + 1
    overrun = L5_FIRST + 2
    holder = 0
    start = 1560
    groups.add([Member(held, l5, 2, 0.90, 10230 - 300.4),
                Member(overrun, l5, 3, nominal_rate(l5, -700.0), 2000.6)], start)
    groups.add([Member(holder, ca, 5, 0.5, 400.3)], start + 10)

    stimulus.rx_waits[len(stimulus.rx)] = (tx_words_after(stimulus), 0.0)
    stimulus.rx += disable(3)
    stimulus.rx += load_program("gaps")
    stimulus.rx += groups.setups[3] + groups.setups[4]
    stimulus.rx += packets.packet(packets.MAILBOX, 0, [held, overrun, 600, 100 * 8 // SAMPLES_PER_OP])
    stimulus.rx += start_core()

    count = 8 * (groups.ends[3] + 600)
    stimulus.samples = groups.samples(count, 51)
    stimulus.end_ns = block.sample_edges(stimulus)[-1] + 200000.0
    first = block.simulate(stimulus, Timing(), SAMPLES_PER_OP)
    l1_drops = [sample for sample in first.drops[0] if sample >= 8 * start]
    if not first.drops[1] or not l1_drops or l1_drops[0] >= first.drops[1][0]:
        raise CaseError("gaps: the L1 buffer must overrun before the L5 buffer in the second lap")
    stimulus.samples = stimulus.samples[:first.drops[1][0] + 1]
    stimulus.end_ns = block.sample_edges(stimulus)[-1] + 200000.0

    # The L1 record leaves once the holder is disabled.
    stimulus.rx_waits[len(stimulus.rx)] = (tx_words_after(stimulus), 0.0)
    stimulus.rx += read_request(packets.REG_RD, packets.REG_STATUS, 4)
    stimulus.rx += disable(holder)


def build_reset_host():
    ca = codes.SOURCE_CA
    l5 = codes.SOURCE_L5
    groups = Groups(0x5EED0006)
    end = groups.add([Member(0, ca, 1, 0.8, 1023 - 300.4),
                      Member(L5_FIRST, l5, 1, 0.9, 10230 - 280.7)], 64)

    # The second group starts before the reset and reaches its epochs well
    # after it, so the core despreads all through the reset.
    groups.add([Member(1, ca, 2, 0.30, 1023 - 500.2),
                Member(L5_FIRST + 1, l5, 2, 0.35, 10230 - 640.1),
                Member(L5_FIRST + 2, l5, 3, 0.40, 10230 - 700.3)], end + 48)
    count = 8 * (groups.ends[-1] + 64)

    rx = load_program("epochs") + packets.packet(packets.CODE_LOAD, 0x000, groups.code_memory)
    rx += groups.setups[0] + packets.packet(packets.MAILBOX, 0, [2, groups.masks[0]]) + start_core()
    stimulus = Stimulus(rx=rx, samples=groups.samples(count, 61), smp_start_ns=20000.0,
                        end_ns=20000.0 + count * block.SMP_PERIOD_NS + 100000.0)
    first = block.simulate(stimulus, Timing(), SAMPLES_PER_OP)
    stimulus.rx_waits[len(stimulus.rx)] = (len(first.tx), 0.0)
    stimulus.rx += groups.setups[1] + disable(0) + disable(L5_FIRST)
    stimulus.rx += packets.packet(packets.MAILBOX, 0, [groups.masks[1]])

    # A write to the last channel is cut after two of its four words. The
    # received words take effect, and the packet is reported as error 5.
    last_channel = packets.REG_CHANNEL + 16 * (CHANNELS - 1)
    stimulus.rx += [packets.header(packets.REG_WR, 4, last_channel + 1), 0x01234567, 0x89ABCDEF]
    reset = Event(round(max(first.tx_times) + 12000.0, 3), "host_reset", 400.0)
    stimulus.events.append(reset)
    if word_time(stimulus, groups.ends[-1] - 20) < reset.time + 30000.0:
        raise CaseError("reset_host: the second group ends too close to the reset")

    stimulus.rx_waits[len(stimulus.rx)] = (0, reset.time + reset.duration)
    stimulus.rx += read_request(packets.REG_RD, packets.REG_ID, 4)
    stimulus.rx += read_request(packets.REG_RD, last_channel + 1, 2)

    # HOST RESET DURING A CORE STOP
    # After the program has halted, a second host reset falls inside a core
    # stop. The tx FIFO has carried a number of words since the first reset
    # that is not a multiple of its 32 pointer values, so the stopped core
    # side still shows a write pointer away from zero. The host port must stay
    # closed until the core clock runs again and the core side acknowledges.
    halted = block.simulate(stimulus, Timing(), SAMPLES_PER_OP)
    since_reset = sum(1 for time in halted.tx_times if time > reset.time)
    if since_reset % 32 == 0:
        raise CaseError("reset_host: the tx FIFO pointers are back at zero before the second reset")
    stop = Event(round(max(halted.tx_times) + 20000.0, 3), "core_stop", 3000.0)
    second = Event(round(stop.time + 1000.0, 3), "host_reset", 400.0)
    stimulus.events += [stop, second]
    stimulus.end_ns = max(stimulus.end_ns, stop.time + stop.duration + 100000.0)
    stimulus.rx_waits[len(stimulus.rx)] = (0, second.time + second.duration)
    stimulus.rx += read_request(packets.REG_RD, packets.REG_ID, 1)
    return Case("reset_host", stimulus)


def epochs_start(groups, count, seed):
    rx = load_program("epochs") + packets.packet(packets.CODE_LOAD, 0x000, groups.code_memory)
    rx += groups.setups[0]
    rx += packets.packet(packets.MAILBOX, 0, [len(groups.setups), groups.masks[0]]) + start_core()
    return Stimulus(rx=rx, samples=groups.samples(count, seed), smp_start_ns=20000.0,
                    end_ns=20000.0 + count * block.SMP_PERIOD_NS + 150000.0)


def next_group(stimulus, groups, index, previous, first=()):
    """Set up group index once the reports before it have left."""
    until = groups.end_time(stimulus, index - 1) + 60000.0
    stimulus.rx_waits[len(stimulus.rx)] = (tx_words_after(stimulus, until), 0.0)
    stimulus.rx += list(first)
    stimulus.rx += groups.setups[index]
    for member in previous:
        stimulus.rx += disable(member.channel)
    stimulus.rx += packets.packet(packets.MAILBOX, 0, [groups.masks[index]])


def build_reset_core():
    ca = codes.SOURCE_CA
    l5 = codes.SOURCE_L5
    memory = codes.SOURCE_MEMORY
    groups = Groups(0x5EED0007)
    first_members = [Member(0, ca, 1, 0.8, 1023 - 300.4),
                     Member(L5_FIRST, l5, 1, 0.9, 10230 - 280.7)]
    end = groups.add(first_members, 64)
    second_members = [Member(1, ca, 2, 0.30, 1023 - 500.2),
                      Member(L5_FIRST + 1, l5, 2, 0.35, 10230 - 640.1)]
    groups.add(second_members, end + 48)

    # The reset falls on a word boundary of a long idle, so the first word
    # after it, count 0, starts with sample reset_sample.
    reset_word = end + 48 + 100
    reset_sample = 8 * reset_word
    third_members = [Member(2, memory, 0, 0.6, 4092 - 400.9, True),
                     Member(L5_FIRST + 2, l5, 3, 0.5, 10230 - 300.2)]
    third_end = groups.add(third_members, 48, reset_sample)
    count = reset_sample + 8 * (third_end + 64)
    stimulus = epochs_start(groups, count, 71)
    next_group(stimulus, groups, 1, first_members)

    # CORE STOP WITH A RESET INSIDE
    # Empty mailbox packets fill the rx FIFO while the core clock is stopped,
    # and the reset flushes them.
    idle_start = word_time(stimulus, reset_word - 1) + 0.5 * block.SMP_PERIOD_NS
    stop = Event(round(idle_start + 12.5 * block.SMP_PERIOD_NS, 3), "core_stop", 3000.0)
    reset = Event(round(stop.time + 1000.0, 3), "core_reset", 500.0)
    stimulus.events += [stop, reset]
    stimulus.smp_idle[reset_sample] = int((stop.duration + 3000.0) / block.SMP_PERIOD_NS) + 12
    stimulus.rx_waits[len(stimulus.rx)] = (0, stop.time + 300.0)
    stimulus.rx += [packets.header(packets.MAILBOX, 0, 0)] * 40

    # AFTER THE RESET
    stimulus.rx_waits[len(stimulus.rx)] = (0, reset.time + reset.duration)
    stimulus.rx += read_request(packets.REG_RD, packets.REG_ID, 2)
    stimulus.rx += read_request(packets.REG_RD, packets.REG_ERRORS, 1)
    stimulus.rx += groups.setups[2]
    stimulus.rx += packets.packet(packets.MAILBOX, 0, [1, groups.masks[2]]) + start_core()
    return Case("reset_core", stimulus)


def build_reset_smp():
    ca = codes.SOURCE_CA
    l5 = codes.SOURCE_L5
    groups = Groups(0x5EED0008)

    # Three members first, so every result register of the program holds a
    # value when the flushed group reports.
    first_members = [Member(0, ca, 1, 0.8, 1023 - 300.4), Member(1, ca, 2, 0.7, 1023 - 280.1),
                     Member(L5_FIRST, l5, 1, 0.9, 10230 - 280.7)]
    end = groups.add(first_members, 64)
    second_start = end + 48
    second_members = [Member(2, ca, 3, 0.30, 1023 - 500.2),
                      Member(L5_FIRST + 1, l5, 2, 0.35, 10230 - 640.1)]
    second_end = groups.add(second_members, second_start)

    # The sample reset falls five samples into a word, in the middle of the
    # second group. Its samples up to then are dumped as gap dumps.
    flush_word = second_start + 100
    third_members = [Member(3, ca, 4, 0.6, 1023 - 350.5),
                     Member(L5_FIRST + 2, l5, 3, 0.5, 10230 - 300.2)]
    third_end = groups.add(third_members, flush_word + 48, 5)
    count = 5 + 8 * (third_end + 64)
    stimulus = epochs_start(groups, count, 81)
    next_group(stimulus, groups, 1, first_members)
    reset = event_in_idle(stimulus, 8 * flush_word + 5, "smp_reset", 400.0, lead=100)
    next_group(stimulus, groups, 2, second_members,
               read_request(packets.REG_RD, packets.REG_STATUS, 1)
               + read_request(packets.REG_RD, packets.REG_CHANNEL + 16 * 2 + 8, 3))
    return Case("reset_smp", stimulus)


def first_word_after(stimulus, time):
    """First word whose samples all come after a time."""
    word = 0
    edges = block.sample_edges(stimulus)
    while 8 * word < len(edges) and edges[8 * word] <= time:
        word += 1
    return word


def build_restart():
    for attempt in range(20):
        try:
            case = restart_case(0x5EED0010 + attempt)
            simulate(case)
            return case
        except CaseError as error:
            last_error = error
    raise CaseError(f"restart: no stop schedule found, the last failure was: {last_error}")


def restart_case(seed):
    rng = random.Random(seed)
    ca = codes.SOURCE_CA
    l5 = codes.SOURCE_L5
    memory = codes.SOURCE_MEMORY
    groups = Groups(seed)

    # GROUPS BEFORE THE CORE RESET
    # The second group lasts long enough for a core stop of 95 us, which
    # leaves the L1 buffer nearly full.
    before = [
        [Member(0, ca, 1, 0.8, 1023 - 500.4), Member(L5_FIRST, l5, 1, 0.9, 10230 - 600.7)],
        [Member(1, ca, 2, 0.2, 1023 - 760.2), Member(2, memory, 0, 0.2, 4092 - 770.5, True)],
        [Member(3, ca, 3, 0.7, 1023 - 520.1), Member(L5_FIRST + 1, l5, 2, 0.8, 10230 - 560.9),
         Member(0, ca, 4, 0.6, 1023 - 430.3)],
        [Member(1, memory, 1, 0.5, 4092 - 420.8), Member(L5_FIRST + 2, l5, 3, 0.7, 10230 - 500.6)],
    ]
    # The catch-up after the long core stop takes about ten instructions a
    # word, so the group after it starts later.
    starts = [64]
    for index, members in enumerate(before):
        end = groups.add(members, starts[-1])
        starts.append(end + (600 if index == 1 else 48))

    # Empty samples stand in for the signal until the timeline is known.
    stimulus = Stimulus(rx=[], samples=bytes(8 * (starts[-1] + 2000)), smp_start_ns=20000.0)
    events = stimulus.events

    # SAMPLE STOPS
    # One stop in each group but the second, a few samples into a word while
    # the members wait for it. The last one has a sample reset inside.
    smp_events = []
    for index in (0, 2, 3):
        span = groups.ends[index] - starts[index]
        word = starts[index] + rng.randrange(span // 4, span // 2)
        duration = rng.uniform(300.0, 2500.0)
        smp_events.append(event_in_idle(stimulus, 8 * word + rng.randrange(1, 8), "smp_stop",
                                        round(duration, 3), lead=60))
    flush_stop = smp_events[2]
    events.append(Event(round(flush_stop.time + 0.3 * flush_stop.duration, 3), "smp_reset",
                        round(0.4 * flush_stop.duration, 3)))

    # CORE STOPS
    # A core stop starts inside the first sample stop and the second sample
    # stop starts inside a core stop, so both orders occur. A stop of 95 us
    # in the second group leaves the L1 buffer nearly full.
    first, second = smp_events[0], smp_events[1]
    events.append(Event(round(first.time + 0.4 * first.duration, 3), "core_stop", 1500.0))
    events.append(Event(round(second.time - 500.0, 3), "core_stop", round(second.duration, 3)))
    long_word = starts[1] + (groups.ends[1] - starts[1]) // 5
    events.append(Event(round(word_time(stimulus, long_word) + 300.0, 3), "core_stop", 95000.0))
    added = 0
    while added < 6:
        time = word_time(stimulus, rng.randrange(starts[0], groups.ends[-1])) + rng.uniform(0, 200)
        candidate = Event(round(time, 3), "core_stop", round(rng.uniform(100.0, 2000.0), 3))
        if not any(clash(candidate, event) for event in events if event.kind == "core_stop"):
            events.append(candidate)
            added += 1
    return restart_stimulus(stimulus, groups, before, rng)


def clash(first, second, spacing=2000.0):
    return first.time <= second.time + second.duration + spacing and \
        second.time <= first.time + first.duration + spacing


def restart_stimulus(stimulus, groups, before, rng):
    ca = codes.SOURCE_CA
    l5 = codes.SOURCE_L5
    events = stimulus.events
    events.sort(key=lambda event: event.time)
    for index, event in enumerate(events):
        for other in events[index + 1:]:
            if other.kind == event.kind and clash(event, other):
                raise CaseError("two stops of one clock overlap")

    rx = load_program("epochs") + packets.packet(packets.CODE_LOAD, 0x000, groups.code_memory)
    rx += groups.setups[0]
    rx += packets.packet(packets.MAILBOX, 0, [len(before), groups.masks[0]]) + start_core()
    stimulus.rx = rx
    stimulus.end_ns = word_time(stimulus, groups.ends[-1]) + 100000.0
    for index in range(1, len(before)):
        next_group(stimulus, groups, index, before[index - 1])
    last = block.simulate(stimulus, Timing(), SAMPLES_PER_OP)

    # CORE STOP WITH A RESET INSIDE
    # The program has halted after its last group. The reset falls in an idle
    # stretch that starts on a word boundary, so count 0 starts there.
    reset_word = first_word_after(stimulus, max(last.tx_times) + 25000.0)
    reset_sample = 8 * reset_word
    idle_start = word_time(stimulus, reset_word - 1) + 0.5 * block.SMP_PERIOD_NS
    stop = Event(round(idle_start + 12.5 * block.SMP_PERIOD_NS, 3), "core_stop", 2000.0)
    reset = Event(round(stop.time + 600.0, 3), "core_reset", 600.0)
    stimulus.smp_idle[reset_sample] = stimulus.smp_idle.get(reset_sample, 0) + \
        int((stop.duration + 3000.0) / block.SMP_PERIOD_NS) + 12
    events += [stop, reset]

    after = [
        [Member(2, ca, 5, 0.8, 1023 - 450.9), Member(L5_FIRST + 3, l5, 4, 0.9, 10230 - 500.1)],
        [Member(3, ca, 6, 0.7, 1023 - 400.2), Member(L5_FIRST, l5, 5, 0.6, 10230 - 350.4),
         Member(0, ca, 7, 0.5, 1023 - 300.7)],
    ]
    after_starts = [48]
    for members in after:
        after_starts.append(groups.add(members, after_starts[-1], reset_sample) + 48)
    stimulus.rx_waits[len(stimulus.rx)] = (0, reset.time + reset.duration)
    stimulus.rx += read_request(packets.REG_RD, packets.REG_CORE_CTRL, 1)
    stimulus.rx += groups.setups[len(before)]
    stimulus.rx += packets.packet(packets.MAILBOX, 0, [len(after), groups.masks[len(before)]])
    stimulus.rx += start_core()

    # A sample stop after the reset, inside the first group of the restart
    word = after_starts[0] + (groups.ends[len(before)] - after_starts[0]) // 3
    event_in_idle(stimulus, reset_sample + 8 * word + rng.randrange(1, 8), "smp_stop", 800.0,
                  lead=60)
    events.sort(key=lambda event: event.time)

    # Once both members are released from the stop gaps, no enabled channel is
    # marked for them, so STATUS shows neither band's gap held.
    next_group(stimulus, groups, len(before) + 1, after[0],
               read_request(packets.REG_RD, packets.REG_STATUS, 1))

    count = reset_sample + 8 * (after_starts[-1] + 16)
    stimulus.samples = groups.samples(count, 91)
    stimulus.end_ns = block.sample_edges(stimulus)[-1] + 100000.0

    # The stops are placed on the timeline of the groups, so the variants
    # stay within the speeds at which the groups keep to it.
    return Case("restart", stimulus, variants=[Timing(cpi=1.3), Timing(cpi=0.8, rx_spacing=2.5)])


RUNS = {
    "workload": build_workload,
    "isa": build_isa,
    "host_config": build_host_config,
    "epochs": build_epochs,
    "gaps": build_gaps,
    "reset_host": build_reset_host,
    "reset_core": build_reset_core,
    "reset_smp": build_reset_smp,
    "restart": build_restart,
}


# EXPECTED OUTPUT
def comparable(words):
    """The tx stream less the payload of timing reports, which depends on timing."""
    result = {}
    for name, items in packets.streams(words).items():
        if name == "timing":
            result[name] = [item[0] for item in items]
        else:
            result[name] = items
    return result


def first_difference(reference, other):
    for name in reference:
        ours = reference[name]
        theirs = other[name]
        for index in range(max(len(ours), len(theirs))):
            a = ours[index] if index < len(ours) else None
            b = theirs[index] if index < len(theirs) else None
            if a != b:
                return f"{name} packet {index}: {fmt(a)} against {fmt(b)}"
    return None


def fmt(item):
    if item is None:
        return "none"
    if isinstance(item, int):
        return f"{item:08x}"
    return " ".join(f"{word:08x}" for word in item[:6]) + (" ..." if len(item) > 6 else "")


def simulate(case):
    result = block.simulate(case.stimulus, Timing(), SAMPLES_PER_OP)
    reference = comparable(result.tx)
    for timing in case.variants:
        other = block.simulate(case.stimulus, timing, SAMPLES_PER_OP)
        difference = first_difference(reference, comparable(other.tx))
        if difference:
            raise CaseError(f"{case.name}: output depends on timing (cpi {timing.cpi}, "
                            f"rx spacing {timing.rx_spacing:.2f}), {difference}")
    return result


def case_files(case, result):
    command = f"{COMMAND} tests/cases {case.name}"
    stimulus = case.stimulus
    last_tx = max(result.tx_times) if result.tx_times else 0.0
    params = {
        "smp_start_ns": f"{stimulus.smp_start_ns:.3f}",
        "timeout_ns": f"{2 * last_tx + 200000.0:.0f}",
        "tx_words": str(len(result.tx)),
    }
    params.update({name: str(value) for name, value in case.params.items()})
    return {
        "rx.hex": ([word for word in stimulus.rx], 8),
        "smp.hex": (list(stimulus.samples), 2),
        "tx.hex": (result.tx, 8),
        "events.txt": [event.line() for event in sorted(stimulus.events, key=lambda e: e.time)],
        "params.txt": [f"{name} {value}" for name, value in params.items()],
        "rx_wait.txt": [f"{word} {tx_words} {time:.3f}"
                        for word, (tx_words, time) in sorted(stimulus.rx_waits.items())],
        "smp_idle.txt": [f"{sample} {edges}" for sample, edges in sorted(stimulus.smp_idle.items())],
    }, command


def write_case(folder, case, result):
    files, command = case_files(case, result)
    os.makedirs(folder, exist_ok=True)
    for name, content in files.items():
        path = os.path.join(folder, name)
        if name.endswith(".hex"):
            values, digits = content
            write_hex(path, values, digits, command)
        else:
            with open(path, "w") as handle:
                handle.write(f"# generated by {command}\n")
                for line in content:
                    handle.write(line + "\n")


def check_case(folder, case, result):
    """Compare the committed files with a fresh run, without the header lines."""
    files, _ = case_files(case, result)
    problems = []
    for name, content in files.items():
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            problems.append(f"{path} is missing")
            continue
        if name.endswith(".hex"):
            if read_hex(path) != list(content[0]):
                problems.append(f"{path} differs from the model")
        else:
            with open(path) as handle:
                lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
            if lines != content:
                problems.append(f"{path} differs from the model")
    return problems


def summary(case, result):
    streams = packets.streams(result.tx)
    fill = max(result.max_fill)
    return (f"{case.name}: {len(result.tx)} tx words ({len(streams['report'])} reports, "
            f"{len(streams['gap'])} gaps, {len(streams['reply'])} replies, "
            f"{len(streams['timing'])} timing), {len(result.dumps)} dumps, "
            f"{result.core.instructions} instructions, largest buffer fill {fill}, "
            f"last tx at {max(result.tx_times, default=0):.0f} ns")


def main(argv=None):
    parser = argparse.ArgumentParser(prog=COMMAND, description="Write the bench cases.")
    parser.add_argument("--check", action="store_true",
                        help="compare the case files with the model instead of writing them")
    parser.add_argument("folder")
    parser.add_argument("runs", nargs="*", help="runs to build, all by default")
    arguments = parser.parse_args(argv)

    names = arguments.runs or list(RUNS)
    failures = 0
    for name in names:
        if name not in RUNS:
            print(f"{name}: no such run", file=sys.stderr)
            failures += 1
            continue
        try:
            case = RUNS[name]()
            result = simulate(case)
        except (CaseError, OSError) as error:
            print(f"{name}: FAIL {error}", file=sys.stderr)
            failures += 1
            continue
        if result.warnings:
            # A read of a register or memory word that nothing wrote gives an
            # unknown value in the RTL, so the case cannot be trusted.
            for text in sorted(set(result.warnings)):
                print(f"{name}: FAIL {text}", file=sys.stderr)
            failures += 1
            continue
        folder = os.path.join(arguments.folder, name)
        if arguments.check:
            problems = check_case(folder, case, result)
            for problem in problems:
                print(f"{name}: FAIL {problem}", file=sys.stderr)
            failures += bool(problems)
            if not problems:
                print(f"{name}: case files match the model")
        else:
            write_case(folder, case, result)
            print(summary(case, result))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
