import heapq
import math
from dataclasses import dataclass, field

from . import codes, packets
from .channel import Channel, MASK32, SAMPLE_PTR
from .errors import CaseError
from .rv32 import Core, STALL, CORR_WR, CORR_RD, CORR_RUN

BUFFER_WORDS = 512
MEMORY_WORDS = 512
CSUM_WORDS = 256
MAILBOX_DEPTH = 16
REPORT_FIFO_DEPTH = 32
ID_BASE = 0xC0220000

# Bench timing that the sample positions depend on.
SMP_PERIOD_NS = 30.547
STOP_ACK_EDGES = 4
EVENT_KINDS = ("core_stop", "smp_stop", "core_reset", "smp_reset", "host_reset")
FIRST_RELEASE_NS = 240.0

# Margins that keep a case independent of latencies inside the block and of
# the random parts of the bench.
BUSY_BEFORE_EDGES = 8
BUSY_AFTER_EDGES = 28
REOPEN_NS = 1000.0
RX_QUIET_NS = 500.0
TX_QUIET_NS = 8000.0

BAND_NAMES = ("L1", "L5")
RECORD_QUEUE = 8                # gap records a band can have waiting for host_tx

# Packets complete on one edge leave in this order.
RANK_REPLY = 0
RANK_REPORT = 3

# Core-domain actions, which wait while the core clock is stopped.
CORE_ACTIONS = ("word_written", "gap_arrives", "flush_seen", "next_gap", "push_records")


@dataclass
class Timing:
    core_ns: float = 13.333
    host_ns: float = 20.0
    rx_spacing: float = 8.0 / 7.0
    cpi: float = 1.0
    sync_cycles: int = 3


@dataclass
class Event:
    time: float
    kind: str
    duration: float

    def line(self):
        return f"{self.time:.3f} {self.kind} {self.duration:.3f}"


@dataclass
class Stimulus:
    rx: list
    samples: bytes
    events: list = field(default_factory=list)
    rx_waits: dict = field(default_factory=dict)    # rx word: (tx words, time in ns)
    smp_idle: dict = field(default_factory=dict)    # sample: idle edges before it
    smp_start_ns: float = 2000.0
    end_ns: float = 100000.0


@dataclass
class Gap:
    kind: int
    word: int
    lost: int


@dataclass(eq=False)
class SentGap:
    lost: int
    stop: bool
    declared: bool = False


class BandSide:
    """Both sides of one sample-buffer crossing, in word counts."""

    def __init__(self):
        # SAMPLE SIDE
        self.write_count = 0            # count of the next word the sample side writes
        self.buffer = {}
        self.gap_open = False
        self.gap_count = 0              # count at which the open gap lies
        self.lost = 0
        self.stop_joined = False
        self.sent = None                # gap sent and not yet acknowledged
        self.shown = 0                  # count of the next word shown to the core side
        self.flush_due = False          # sample reset not yet seen by the core side
        self.closed_until = 0.0

        # CORE SIDE
        self.count = 0
        self.gap = None                 # declared gap
        self.received = None            # gap sent, waiting for its declaration
        self.owed = []                  # records of the declared gap not yet pushed
        self.queue_starts = []          # tx times of every record pushed to the band's queue
        self.declarations = 0

    @property
    def overrun(self):
        """A gap is open or not yet declared, and the core side has every word
        written before it."""
        waiting = self.gap_open or (self.sent is not None and not self.sent.declared)
        return waiting and self.count == self.gap_count


class Block:
    def __init__(self, stimulus, timing=None, samples_per_op=8, strict=False):
        self.stimulus = stimulus
        self.timing = timing or Timing()
        self.samples_per_op = samples_per_op
        self.strict = strict
        self.warnings = []

        self.imem = [0] * MEMORY_WORDS
        self.dmem = [0] * MEMORY_WORDS
        self.dmem_written = [0] * MEMORY_WORDS             # byte lanes written
        self.csum_written = [[False] * CSUM_WORDS, [False] * CSUM_WORDS]
        self.code_memory = [[0] * MEMORY_WORDS, [0] * MEMORY_WORDS]
        self.csum = [[0] * CSUM_WORDS, [0] * CSUM_WORDS]
        self.channels = [Channel(index, samples_per_op) for index in range(2 * samples_per_op)]
        self.core = Core(self)
        self.chip_cache = {}

        self.now = 0.0
        self.queue = []
        self.sequence = 0
        self.tx = []
        self.tx_times = []
        self.completed = []             # packets complete at the current time, not yet queued
        self.completions = []           # completion time and rank of every packet, in tx order
        self.tx_free = 0.0
        self.tx_open = FIRST_RELEASE_NS + REOPEN_NS
        self.core_next = 0.0
        self.core_stops = []
        self.smp_stops = []             # last edge before the gate closes, restart
        self.gap_records = []
        self.dumps = []
        self.stalled_forever = False
        self.max_fill = [0, 0]
        self.drops = [[], []]           # last sample of every dropped word

        self.rx_index = 0
        self.rx_last = -math.inf
        self.rx_open = FIRST_RELEASE_NS + REOPEN_NS
        self.rx_times = []

        self.reset_core_domain(FIRST_RELEASE_NS)
        self.prepare_samples()
        self.prepare_events()

    def reset_core_domain(self, time):
        self.core.running = False
        self.core_reset_time = time
        self.errors = 0
        self.mailbox = []
        self.report = []
        self.report_left = 0
        self.report_skip = False
        self.report_out = []
        self.packet = None
        self.bands = [BandSide(), BandSide()]
        self.held_before = {}           # channels held at a gap before its declaration
        for channel in self.channels:
            channel.reset()

    # SCHEDULING
    def schedule(self, time, action, *arguments):
        self.sequence += 1
        heapq.heappush(self.queue, (time, self.sequence, action, arguments))

    def sync_delay(self):
        return self.timing.sync_cycles * self.timing.core_ns

    def prepare_samples(self):
        """Edge of every sample as the bench drives it, and the packed words.

        Each real smp_clk edge from smp_start_ns carries the next sample or one
        of the idle edges of smp_idle. A stop holds the clock after the
        acknowledge, and the edges start again at its end.
        """
        busy = []
        resets = []
        for event in self.stimulus.events:
            finish = event.time + event.duration
            # A core reset during a core stop lasts, as the bench sees it, until
            # the clock runs again.
            for stop in self.stimulus.events:
                if event.kind == "core_reset" and stop.kind == "core_stop" \
                        and stop.time <= event.time <= stop.time + stop.duration:
                    finish = max(finish, stop.time + stop.duration)
            if event.kind in ("smp_stop", "smp_reset", "core_reset"):
                busy.append((event.time - BUSY_BEFORE_EDGES * SMP_PERIOD_NS,
                             finish + BUSY_AFTER_EDGES * SMP_PERIOD_NS, event))
            if event.kind == "smp_reset":
                resets.append(event.time)
        resets.sort()

        edges = sample_edges(self.stimulus)

        for low, high, event in busy:
            for index, edge in enumerate(edges):
                if low <= edge <= high:
                    raise CaseError(f"sample {index} at {edge:.0f} ns is too close to the "
                                    f"{event.kind} at {event.time:.0f} ns")
        self.sample_edges = edges

        packed = []
        reset_index = 0
        for index, edge in enumerate(edges):
            while reset_index < len(resets) and resets[reset_index] < edge:
                packed = []
                reset_index += 1
            packed.append(self.stimulus.samples[index])
            if len(packed) == 8:
                l1 = 0
                l5 = 0
                for position, byte in enumerate(packed):
                    l1 |= (byte & 0xF) << (4 * position)
                    l5 |= (byte >> 4) << (4 * position)
                self.schedule(edge, self.word_complete, (l1, l5), index)
                packed = []

    def prepare_events(self):
        for event in self.stimulus.events:
            if event.kind not in EVENT_KINDS:
                raise CaseError(f"unknown event {event.kind}")
            if event.kind == "core_stop":
                self.core_stops.append((event.time, event.time + event.duration))
            elif event.kind == "smp_stop":
                stopped = event.time + STOP_ACK_EDGES * SMP_PERIOD_NS
                self.smp_stops.append((stopped, event.time + event.duration))
                self.schedule(stopped, self.stop_sampled)
            elif event.kind == "smp_reset":
                self.schedule(event.time, self.smp_reset, event)
            elif event.kind == "core_reset":
                self.schedule(event.time, self.core_reset, event)
            elif event.kind == "host_reset":
                self.schedule(event.time, self.host_reset, event)

    def run(self):
        end = self.stimulus.end_ns
        while True:
            event_time = self.queue[0][0] if self.queue else math.inf
            core_time = self.core_next if self.core.running else math.inf
            if self.completed and min(event_time, core_time, self.next_rx_time()) > self.now:
                self.queue_completed()
            rx_time = self.next_rx_time()
            time = min(event_time, rx_time, core_time)
            if time > end:
                break
            if event_time <= rx_time and event_time <= core_time:
                _, _, action, arguments = heapq.heappop(self.queue)
                self.now = event_time
                stopped_until = self.core_stopped_until(event_time)
                if action.__name__ in CORE_ACTIONS and stopped_until:
                    self.schedule(stopped_until, action, *arguments)
                    continue
                action(*arguments)
            elif rx_time <= core_time:
                self.now = rx_time
                self.rx_word()
            else:
                self.now = core_time
                self.core_step()
        self.queue_completed()
        return self

    def core_stopped_until(self, time):
        """End of the core stop that holds the core clock at a time, or None."""
        for start, finish in self.core_stops:
            if start <= time < finish:
                return finish
        return None

    def smp_stopped_until(self, time):
        """Restart of the sample clock when it is stopped at a time, or None."""
        for start, finish in self.smp_stops:
            if start < time < finish:
                return finish
        return None

    def core_step(self):
        stopped_until = self.core_stopped_until(self.now)
        if stopped_until:
            self.core_next = stopped_until
            return
        if self.core.step():
            self.core_next = self.now + self.timing.cpi * self.timing.core_ns
            return
        following = min(self.queue[0][0] if self.queue else math.inf, self.next_rx_time())
        if following == math.inf:
            self.stalled_forever = True
        self.core_next = max(following, self.now + self.timing.core_ns)

    def complete(self, words, rank, time=None):
        """A packet complete now, or at a later time. Its tx times are filled in
        once nothing else can complete on the same edge."""
        times = []
        self.completed.append((self.now if time is None else time, rank, len(self.completed),
                               words, times))
        return times

    def queue_completed(self):
        for time, rank, _, words, times in sorted(self.completed, key=lambda item: item[:3]):
            start = max(time, self.tx_free, self.tx_open)
            times.extend(start + index * self.timing.host_ns for index in range(len(words)))
            self.tx.extend(words)
            self.tx_times.extend(times)
            self.tx_free = start + len(words) * self.timing.host_ns
            self.completions.append((time, rank))
        self.completed = []

    # SAMPLE SIDE
    def word_complete(self, words, last_sample):
        for band, word in enumerate(words):
            side = self.bands[band]
            if self.now < side.closed_until:
                raise CaseError(f"{BAND_NAMES[band]} word completes at {self.now:.0f} ns while "
                                "the crossing is closed")
            self.max_fill[band] = max(self.max_fill[band], len(side.buffer))

            # A gap sent on this edge takes the word as its first word after.
            self.try_send(band)
            full = len(side.buffer) >= BUFFER_WORDS
            if side.gap_open and (full or side.lost):
                self.merge(band)
            elif full:
                side.gap_open = True
                side.gap_count = side.write_count
            else:
                side.buffer[side.write_count] = word
                side.write_count = (side.write_count + 1) & MASK32
                self.show(band)
                continue
            self.drops[band].append(last_sample)
            side.lost += 1

    def merge(self, band):
        """Words written behind an open stop gap become lost, since a gap has
        one place in the buffer."""
        side = self.bands[band]
        while side.write_count != side.gap_count:
            side.write_count = (side.write_count - 1) & MASK32
            del side.buffer[side.write_count]
            side.lost += 1

    def stop_sampled(self):
        """Last sample edge before the gate closes for a stop."""
        for band in (0, 1):
            side = self.bands[band]
            if self.now < side.closed_until:
                continue
            side.stop_joined = True
            if not side.gap_open:
                side.gap_open = True
                side.gap_count = side.write_count
                self.try_send(band)
                continue

            # A stop that joins an open gap keeps it from being sent on this edge.
            self.merge(band)
            restart = self.smp_stopped_until(self.now + SMP_PERIOD_NS)
            self.schedule(restart or self.now + SMP_PERIOD_NS, self.try_send, band)

    def show(self, band):
        """Written words reach the core side up to an open gap, and not
        while a sent gap waits."""
        side = self.bands[band]
        if side.sent is not None:
            return
        limit = side.gap_count if side.gap_open else side.write_count
        while side.shown != limit:
            side.shown = (side.shown + 1) & MASK32
            self.schedule(self.now + self.sync_delay(), self.word_written, band)

    def try_send(self, band):
        """An open gap is sent once the last one is acknowledged, the buffer
        has room and the core side sees every word written before it."""
        side = self.bands[band]
        if not side.gap_open or side.sent is not None or side.shown != side.gap_count \
                or len(side.buffer) >= BUFFER_WORDS or self.now < side.closed_until:
            return
        restart = self.smp_stopped_until(self.now)
        if restart:
            self.schedule(restart, self.try_send, band)
            return
        gap = SentGap(side.lost, side.stop_joined)
        side.sent = gap
        if side.lost:
            side.write_count = (side.write_count + side.lost) & MASK32
            side.shown = side.write_count
        side.gap_open = False
        side.lost = 0
        side.stop_joined = False
        self.schedule(self.now + self.sync_delay(), self.gap_arrives, band, gap)

    def gap_acknowledged(self, band, gap):
        side = self.bands[band]
        if side.sent is not gap:
            return
        restart = self.smp_stopped_until(self.now)
        if restart:
            self.schedule(restart, self.gap_acknowledged, band, gap)
            return
        side.sent = None
        self.show(band)
        self.try_send(band)

    def smp_reset(self, event):
        for band in (0, 1):
            side = self.bands[band]
            side.closed_until = event.time + event.duration + REOPEN_NS
            side.flush_due = True
        self.schedule(self.now + self.sync_delay(), self.flush_seen)

    # CORE SIDE
    def word_written(self, band):
        side = self.bands[band]

        # Words the core side has not taken in by the sample reset, for
        # example while its clock was stopped, are lost at the flush.
        if side.flush_due:
            return
        side.count = (side.count + 1) & MASK32
        self.release(band)

    def gap_arrives(self, band, gap):
        side = self.bands[band]
        if side.sent is gap and not side.flush_due:
            side.received = gap
            self.next_gap(band)

    def next_gap(self, band):
        side = self.bands[band]
        if side.gap is not None or side.received is None or side.owed:
            return
        if not self.record_room(band):
            self.schedule(self.room_time(band), self.next_gap, band)
            return
        gap = side.received
        side.received = None
        gap.declared = True
        side.count = (side.count + gap.lost) & MASK32
        kind = packets.GAP_OVERRUN if gap.lost else packets.GAP_STOP
        if gap.lost:
            side.owed.append([packets.GAP_OVERRUN, gap.lost, side.count])
        if gap.stop:
            side.owed.append([packets.GAP_STOP, 0, side.count])
        self.schedule(self.now + self.sync_delay(), self.gap_acknowledged, band, gap)
        self.declare_gap(band, kind, side.count, gap.lost)

    def flush_seen(self):
        """The flush lies after every word completed before the sample reset.

        Words dropped into a gap or written behind one that waits are lost at
        the flush. It replaces a declared gap and drops one not yet declared,
        and records still waiting for queue room take its count.
        """
        for band in (0, 1):
            side = self.bands[band]
            word = (side.write_count + (side.lost if side.gap_open else 0)) & MASK32
            lost = (word - side.count) & MASK32
            side.count = word
            for record in side.owed:
                record[2] = word
            if lost:
                if side.owed and side.owed[0][0] == packets.GAP_OVERRUN:
                    side.owed[0][1] += lost
                else:
                    side.owed.insert(0, [packets.GAP_OVERRUN, lost, word])
            if not any(record[0] == packets.GAP_FLUSH for record in side.owed):
                side.owed.append([packets.GAP_FLUSH, 0, word])

            side.buffer.clear()
            side.write_count = word
            side.gap_open = False
            side.lost = 0
            side.stop_joined = False
            side.sent = None
            side.shown = word
            side.received = None
            side.flush_due = False

            for channel in self.band_channels(band):
                if channel.enabled and not channel.held_gap:
                    channel.gap_pending = not channel.held_epoch
                    channel.held_gap = True
            self.declare_gap(band, packets.GAP_FLUSH, word, 0)

    def record_room(self, band):
        side = self.bands[band]
        side.queue_starts = [times for times in side.queue_starts if not times or times[0] > self.now]
        return len(side.queue_starts) < RECORD_QUEUE

    def room_time(self, band):
        starts = [times[0] for times in self.bands[band].queue_starts if times]
        return min(starts) if starts else self.now + self.timing.core_ns

    def push_records(self, band):
        """Records go into the queue in order, each when there is room."""
        side = self.bands[band]
        while side.owed and self.record_room(band):
            kind, lost, word = side.owed.pop(0)
            record = [(kind << 28) | (band << 24) | (lost & 0xFFFFFF), word]
            self.gap_records.append((self.now, band, record))
            side.queue_starts.append(self.complete(packets.packet(packets.GAP, 0, record), 1 + band))
        if side.owed:
            self.schedule(self.room_time(band), self.push_records, band)
        else:
            self.next_gap(band)

    def declare_gap(self, band, kind, word, lost):
        side = self.bands[band]
        side.gap = Gap(kind, word, lost)
        side.declarations += 1
        for channel in self.band_channels(band):
            if channel.enabled:
                channel.gap_ahead = True
        self.push_records(band)
        self.retire(band)

    def band_channels(self, band):
        size = self.samples_per_op
        return self.channels[band * size:(band + 1) * size]

    def release_pointer(self, band):
        pointers = [channel.sample_ptr for channel in self.band_channels(band) if channel.enabled]
        return min(pointers) if pointers else self.bands[band].count

    def release(self, band):
        side = self.bands[band]
        lowest = min(self.release_pointer(band), side.count)
        for count in [count for count in side.buffer if count < lowest]:
            del side.buffer[count]
        self.try_send(band)
        self.retire(band)

    def retire(self, band):
        side = self.bands[band]
        gap = side.gap
        if gap is None:
            return
        for channel in self.band_channels(band):
            if channel.enabled and (channel.gap_ahead or channel.held_gap):
                return
        if self.release_pointer(band) < gap.word:
            return
        side.gap = None
        self.next_gap(band)

    # RESETS
    def check_quiet_host(self, name):
        if self.tx_times and self.tx_times[-1] > self.now - TX_QUIET_NS:
            raise CaseError(f"tx packet less than {TX_QUIET_NS:.0f} ns before the {name} "
                            f"at {self.now:.0f} ns")
        # Empty mailbox packets change nothing, so losing them in a FIFO is harmless.
        for time, harmless in reversed(self.rx_times):
            if time <= self.now - RX_QUIET_NS:
                break
            if not harmless:
                raise CaseError(f"rx traffic less than {RX_QUIET_NS:.0f} ns before the {name} "
                                f"at {self.now:.0f} ns")

    def core_reset(self, event):
        self.check_quiet_host("core reset")
        finish = event.time + event.duration
        self.reset_core_domain(finish)
        reopen = finish + REOPEN_NS
        for side in self.bands:
            side.closed_until = reopen
        self.rx_open = max(self.rx_open, reopen)
        self.tx_open = max(self.tx_open, reopen)

    def host_reset(self, event):
        self.check_quiet_host("host reset")
        # The core side acknowledges the reset only with its clock running.
        finish = max(event.time + event.duration, self.core_stopped_until(event.time) or 0.0)
        reopen = finish + REOPEN_NS
        self.rx_open = max(self.rx_open, reopen)
        self.tx_open = max(self.tx_open, reopen)
        if self.packet is not None:
            address = self.packet["address"]
            self.packet = None
            self.refuse(packets.ERR_CUT, address, reopen)

    # HOST RX
    def next_rx_time(self):
        if self.rx_index >= len(self.stimulus.rx):
            return math.inf
        time = max(self.rx_last + self.timing.host_ns * self.timing.rx_spacing, self.rx_open)
        time = self.core_stopped_until(time) or time
        wait = self.stimulus.rx_waits.get(self.rx_index)
        if wait is not None:
            tx_words, wait_ns = wait
            time = max(time, wait_ns)
            if tx_words:
                if len(self.tx_times) < tx_words:
                    return math.inf
                time = max(time, self.tx_times[tx_words - 1] + self.timing.host_ns)
        return self.core_stopped_until(time) or time

    def rx_word(self):
        word = self.stimulus.rx[self.rx_index]
        self.rx_index += 1
        self.rx_last = self.now
        item = self.packet
        harmless = item is None and word >> 28 == packets.MAILBOX and not (word >> 16) & 0xFFF
        self.rx_times.append((self.now, harmless))
        if item is None:
            kind, length, address = packets.fields(word)
            item = {"kind": kind, "length": length, "address": address, "next": address,
                    "left": length, "error": self.check_packet(kind, length, address)}
            self.packet = item
            if kind in (packets.REG_RD, packets.DMEM_READ):
                item["left"] = 0
        else:
            self.payload_word(item, word)
            item["left"] -= 1
        if item["left"] == 0:
            self.packet = None
            self.finish_packet(item)

    def payload_word(self, item, word):
        """Payload words take effect as they arrive, as in the packet engine."""
        if item["error"]:
            return
        kind = item["kind"]
        address = item["next"]
        item["next"] += 1
        if kind == packets.REG_WR:
            self.write_register(address, word)
        elif kind == packets.IMEM_LOAD:
            self.imem[address] = word
        elif kind == packets.DMEM_LOAD:
            self.dmem[address] = word
            self.dmem_written[address] = 0xF
        elif kind == packets.CODE_LOAD:
            self.code_memory[(address >> 9) & 1][address & 0x1FF] = word
            self.chip_cache.clear()
        elif kind == packets.MAILBOX:
            if len(self.mailbox) < MAILBOX_DEPTH:
                self.mailbox.append(word)
            else:
                item["error"] = packets.ERR_MAILBOX_FULL

    def finish_packet(self, item):
        kind = item["kind"]
        address = item["address"]
        if item["error"]:
            self.refuse(item["error"], address)
        elif kind == packets.REG_RD:
            values = [self.read_register(address + offset) for offset in range(item["length"])]
            self.complete(packets.packet(packets.REG_DATA, address, values), RANK_REPLY)
        elif kind == packets.DMEM_READ:
            values = [self.read_dmem(address + offset) for offset in range(item["length"])]
            self.complete(packets.packet(packets.DMEM_DATA, address, values), RANK_REPLY)

    def check_packet(self, kind, length, address):
        end = address + length
        if kind in (packets.REG_WR, packets.REG_RD):
            channel_end = packets.REG_CHANNEL + 16 * len(self.channels)
            if end <= packets.REG_L5_COUNT + 1 or (address >= packets.REG_CHANNEL and end <= channel_end):
                return 0
            return packets.ERR_ADDRESS
        if kind == packets.IMEM_LOAD:
            if self.core.running:
                return packets.ERR_IMEM_BUSY
            return packets.ERR_ADDRESS if end > MEMORY_WORDS else 0
        if kind in (packets.DMEM_LOAD, packets.DMEM_READ):
            if self.core.running:
                return packets.ERR_DMEM_BUSY
            return packets.ERR_ADDRESS if end > MEMORY_WORDS else 0
        if kind == packets.CODE_LOAD:
            if address >> 10 or length >= 1024 or (address & 0x1FF) + length > MEMORY_WORDS:
                return packets.ERR_ADDRESS
            if self.code_in_use((address >> 9) & 1):
                return packets.ERR_CODE_IN_USE
            return 0
        if kind == packets.MAILBOX:
            return 0
        return packets.ERR_ADDRESS

    def code_in_use(self, memory):
        for channel in self.channels:
            if channel.enabled and channel.source == codes.SOURCE_MEMORY \
                    and channel.memory_slot // 4 == memory:
                return True
        return False

    def refuse(self, code, address, time=None):
        self.errors += 1
        self.complete(packets.packet(packets.ERROR, address, [code]), RANK_REPLY, time)

    # REGISTERS
    def status_word(self):
        value = int(self.core.running)
        for band in (0, 1):
            side = self.bands[band]
            value |= int(self.now >= side.closed_until) << (1 + band)
            value |= int(side.gap is not None) << (3 + band)
        return value

    def read_register(self, address):
        if address == packets.REG_ID:
            return ID_BASE + self.samples_per_op
        if address == packets.REG_CORE_CTRL:
            return int(self.core.running)
        if address == packets.REG_STATUS:
            return self.status_word()
        if address == packets.REG_ERRORS:
            return self.errors
        if address == packets.REG_L1_COUNT:
            return self.bands[0].count
        if address == packets.REG_L5_COUNT:
            return self.bands[1].count
        offset = address - packets.REG_CHANNEL
        return self.read_channel(self.channels[offset >> 4], offset & 0xF)

    def read_channel(self, channel, field_index):
        unknown = channel.unwritten(field_index)
        if unknown:
            self.warn(f"channel {channel.index} field {field_index} read while {unknown} was never "
                      "written")
        return channel.read(field_index)

    def write_register(self, address, value):
        if address == packets.REG_CORE_CTRL:
            if value & 1 and not self.core.running:
                # A report that the last run left partly stored is dropped.
                self.report = []
                self.report_left = 0
                self.report_skip = False
                self.core.start()
                self.core_next = self.now + self.timing.core_ns
            elif not value & 1:
                self.core.running = False
        elif address >= packets.REG_CHANNEL:
            offset = address - packets.REG_CHANNEL
            self.write_channel(self.channels[offset >> 4], offset & 0xF, value)

    def write_channel(self, channel, field_index, value):
        was_enabled = channel.enabled
        channel.write(field_index, value)
        if was_enabled != channel.enabled or field_index == SAMPLE_PTR:
            self.release(channel.band)

    # CORE MEMORY MAP
    def fetch(self, word_address):
        if word_address >= MEMORY_WORDS:
            raise CaseError(f"fetch outside the instruction memory at 0x{word_address * 4:x}")
        return self.imem[word_address]

    def load(self, address, size):
        lane = (address & 3) & ~(size - 1)
        value = self.load_word(address & ~3 & MASK32, ((1 << size) - 1) << lane)
        if size == 4:
            return value
        return (value >> (8 * lane)) & ((1 << (8 * size)) - 1)

    def read_dmem(self, index, lanes=0xF):
        if lanes & ~self.dmem_written[index]:
            self.warn(f"data memory word 0x{index:03x} read before written")
        return self.dmem[index]

    def load_word(self, address, lanes=0xF):
        if 0x10000000 <= address < 0x10000000 + 4 * MEMORY_WORDS:
            return self.read_dmem((address - 0x10000000) >> 2, lanes)
        if 0x20000000 <= address < 0x20000000 + 8 * CSUM_WORDS:
            offset = (address - 0x20000000) >> 2
            band = offset // CSUM_WORDS
            if not self.csum_written[band][offset % CSUM_WORDS]:
                self.warn(f"{BAND_NAMES[band]} coherent-sum word {offset % CSUM_WORDS} read before "
                          "written")
            return self.csum[band][offset % CSUM_WORDS]
        if 0x30000000 <= address < 0x30000020:
            return self.mmio_read((address >> 2) & 7)
        return 0

    def mmio_read(self, index):
        if index == 0:
            return self.mailbox.pop(0) if self.mailbox else 0
        if index == 1:
            return len(self.mailbox)
        if index == 3:
            return REPORT_FIFO_DEPTH - self.report_fifo_used()
        if index == 4:
            return self.bands[0].count
        if index == 5:
            return self.bands[1].count
        if index == 6:
            return self.status_word()
        if index == 7:
            cycles = (self.now - self.core_reset_time) / self.timing.core_ns
            return int(max(cycles, 0)) & MASK32
        return 0

    def store(self, address, size, value):
        if 0x10000000 <= address < 0x10000000 + 4 * MEMORY_WORDS:
            index = (address - 0x10000000) >> 2
            lane = (address & 3) & ~(size - 1)
            self.dmem_written[index] |= ((1 << size) - 1) << lane
            if size == 4:
                self.dmem[index] = value & MASK32
            else:
                mask = ((1 << (8 * size)) - 1) << (8 * lane)
                self.dmem[index] = (self.dmem[index] & ~mask & MASK32) | ((value << (8 * lane)) & mask)
            return None
        if (address & ~3) == 0x30000008:
            return self.report_push(value & MASK32)
        return None

    # REPORT FIFO
    def report_fifo_used(self):
        self.report_out = [(words, times) for words, times in self.report_out
                           if not times or times[-1] > self.now]
        waiting = 0
        for words, times in self.report_out:
            waiting += sum(1 for time in times if time > self.now) if times else words
        return len(self.report) + waiting

    def report_push(self, value):
        if self.report_fifo_used() >= REPORT_FIFO_DEPTH:
            return STALL
        if self.report_left == 0:
            # A report longer than the FIFO could never complete and is dropped.
            length = packets.fields(value)[1]
            if value >> 28 != packets.REPORT:
                self.warn(f"TX_DATA word 0x{value:08x} outside a report is dropped")
                return None
            self.report_skip = length >= REPORT_FIFO_DEPTH
            if self.report_skip:
                self.warn(f"report 0x{value:08x} is longer than the report FIFO and is dropped")
            self.report_left = length
            self.report = [] if self.report_skip else [value]
        else:
            self.report_left -= 1
            if not self.report_skip:
                self.report.append(value)
        if self.report_left == 0 and not self.report_skip:
            self.report_out.append((len(self.report), self.complete(self.report, RANK_REPORT)))
            self.report = []
        return None

    def warn(self, text):
        if self.strict:
            raise CaseError(text)
        self.warnings.append(text)

    # CORRELATOR
    def chips(self, channel):
        if channel.source == codes.SOURCE_MEMORY:
            slot = channel.memory_slot
            if slot not in self.chip_cache:
                self.chip_cache[slot] = codes.memory_code_chips(self.code_memory[slot // 4], slot)
            return self.chip_cache[slot]
        return codes.shift_register_code(channel.source, channel.code_init)

    def custom(self, op, source, data, rd):
        channel = self.channels[source & 0xF]
        if op == CORR_WR:
            self.write_channel(channel, (source >> 8) & 0xF, data)
            return None
        if op == CORR_RD:
            return self.read_channel(channel, (source >> 8) & 0xF)
        if op == CORR_RUN:
            return self.run_channel(channel)
        return self.despread(channel)

    def run_channel(self, channel):
        if channel.held_gap:
            side = self.bands[channel.band]
            gap = side.gap
            if gap is None or self.held_before.get(channel.index) == side.declarations:
                raise CaseError(f"corr.run of channel {channel.index} held at a gap that is not "
                                "yet declared, so its new pointer depends on timing")
            channel.sample_ptr = gap.word
            channel.first = 0
            channel.held_gap = False
            channel.gap_ahead = False
            self.held_before.pop(channel.index, None)
        channel.held_epoch = False
        self.release(channel.band)
        return None

    def despread(self, channel):
        if not channel.enabled:
            channel.ignored += 1
            return None
        side = self.bands[channel.band]
        if channel.gap_pending:
            channel.gap_pending = False
            return self.write_dump(channel, *channel.dump(gap=True))
        if channel.held:
            channel.ignored += 1
            return None

        word_count = channel.sample_ptr
        gap = side.gap
        if channel.gap_ahead and gap is not None and word_count >= gap.word - gap.lost:
            channel.held_gap = True
            return self.write_dump(channel, *channel.dump(gap=True))
        if word_count >= side.count:
            if side.overrun:
                channel.held_gap = True
                self.held_before[channel.index] = side.declarations
                return self.write_dump(channel, *channel.dump(gap=True))
            return STALL
        if word_count not in side.buffer:
            raise CaseError(f"channel {channel.index} despreads word {word_count}, which is no "
                            "longer in the sample buffer")

        outcome = channel.despread(side.buffer[word_count], word_count, self.chips(channel))
        self.release(channel.band)
        if outcome is None:
            return None
        return self.write_dump(channel, *outcome)

    def write_dump(self, channel, words, rd, slot):
        base = 32 * (channel.index % self.samples_per_op) + 16 * slot
        memory = self.csum[channel.band]
        for offset, value in enumerate(words):
            memory[base + offset] = value
            self.csum_written[channel.band][base + offset] = True
        self.dumps.append((self.now, channel.index, list(words)))
        return rd


def edge_times(stimulus):
    """Real smp_clk edges from smp_start_ns on."""
    stops = sorted((event.time, event.time + event.duration)
                   for event in stimulus.events if event.kind == "smp_stop")
    time = stimulus.smp_start_ns
    for start, finish in stops:
        if start < time:
            raise CaseError(f"smp_stop at {start:.0f} ns before the first sample")
        while time <= start:
            yield time
            time += SMP_PERIOD_NS
        for _ in range(STOP_ACK_EDGES):
            yield time
            time += SMP_PERIOD_NS
        time = max(time, finish)
    while True:
        yield time
        time += SMP_PERIOD_NS


def sample_edges(stimulus, count=None):
    """Edge that carries each sample, after the idle edges of smp_idle."""
    times = edge_times(stimulus)
    edges = []
    for index in range(len(stimulus.samples) if count is None else count):
        for _ in range(stimulus.smp_idle.get(index, 0)):
            next(times)
        edges.append(next(times))
    return edges


def simulate(stimulus, timing=None, samples_per_op=8, strict=False):
    return Block(stimulus, timing, samples_per_op, strict).run()
