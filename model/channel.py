from . import discriminator
from .codes import CODE_LENGTH, SOURCE_CA, SOURCE_L5, SOURCE_MEMORY

# FIELDS
CTRL = 0
CARR_RATE = 1
CARR_PHASE = 2
CODE_RATE = 3
CODE_FRAC = 4
CODE_CHIP = 5
CODE_INIT = 6
HISTORY = 7
SAMPLE_PTR = 8
STATUS = 9
REMAIN = 10

MASK32 = 0xFFFFFFFF
ACC_BITS = 24

COSINE = (3, 1, -1, -3, -3, -1, 1, 3)
SINE = (1, 3, 3, 1, -1, -3, -3, -1)

# Sample nibble {Q sign, Q magnitude, I sign, I magnitude} to (I, Q).
NIBBLE = tuple(
    ((-1 if nibble & 2 else 1) * (1 + 2 * (nibble & 1)),
     (-1 if nibble & 8 else 1) * (1 + 2 * ((nibble >> 2) & 1)))
    for nibble in range(16)
)


def wrap_acc(value):
    value &= (1 << ACC_BITS) - 1
    if value >> (ACC_BITS - 1):
        value -= 1 << ACC_BITS
    return value


class Channel:
    def __init__(self, index, samples_per_op):
        self.index = index
        self.samples_per_op = samples_per_op
        self.band = 0 if index < samples_per_op else 1
        self.ctrl = 0
        self.carr_rate = 0
        self.carr_phase = 0
        self.code_rate = 0
        self.code_frac = 0
        self.code_chip = 0
        self.code_init = 0
        self.history = 0
        self.sample_ptr = 0
        self.first = 0
        self.restarted = False
        self.written = set()
        self.acc = [0] * 10
        self.reset()

    def reset(self):
        """Core reset: the enable and the dump bookkeeping return to zero."""
        self.ctrl &= ~1
        self.held_epoch = False
        self.held_gap = False
        self.gap_pending = False
        self.gap_ahead = False
        self.ignored = 0
        self.slot = 0
        self.sequence = 0
        self.despreads = 0
        self.last_word = 0
        self.last_word_samples = 0

    # CONFIGURATION
    @property
    def source(self):
        return (self.ctrl >> 1) & 3

    @property
    def boc(self):
        return (self.ctrl >> 3) & 1

    @property
    def memory_slot(self):
        return (self.ctrl >> 4) & 7

    @property
    def source_valid(self):
        if self.band == 0:
            return self.source in (SOURCE_CA, SOURCE_MEMORY)
        return self.source == SOURCE_L5

    @property
    def enabled(self):
        return bool(self.ctrl & 1) and self.source_valid

    @property
    def length(self):
        return CODE_LENGTH.get(self.source, 0)

    @property
    def held(self):
        return self.held_epoch or self.held_gap

    def status(self):
        value = int(self.held_epoch)
        value |= int(self.held_gap) << 1
        value |= int(self.enabled) << 2
        value |= int(self.gap_pending) << 3
        value |= (self.first & 0xF) << 4
        value |= min(self.ignored, 0xFFFF) << 16
        return value

    def remain(self):
        chips = (self.length - 1 - self.code_chip) & 0xFFFF
        fraction = (0xFFFF - (self.code_frac >> 16)) & 0xFFFF
        return (chips << 16) | fraction

    def read(self, field):
        values = {
            CTRL: self.ctrl,
            CARR_RATE: self.carr_rate,
            CARR_PHASE: self.carr_phase,
            CODE_RATE: self.code_rate,
            CODE_FRAC: self.code_frac,
            CODE_CHIP: self.code_chip,
            CODE_INIT: self.code_init,
            HISTORY: self.history,
            SAMPLE_PTR: self.sample_ptr,
        }
        if field == STATUS:
            return self.status()
        if field == REMAIN:
            return self.remain()
        return values.get(field, 0)

    def unwritten(self, field):
        """A field that a read of this field depends on and that has no value yet."""
        needs = {STATUS: (), REMAIN: (CTRL, CODE_CHIP, CODE_FRAC)}.get(field, (field,))
        for name in needs:
            if name <= SAMPLE_PTR and name not in self.written:
                return name
        return None

    def write(self, field, value):
        value &= MASK32
        self.written.add(field)
        if field == CTRL:
            was_enabled = self.ctrl & 1
            self.ctrl = value & 0x7F
            # Enabling starts an empty integration, since the accumulators
            # carry no reset.
            if self.ctrl & 1 and not was_enabled:
                self.acc = [0] * 10
                self.despreads = 0
                self.ignored = 0
                self.last_word_samples = 0
            if not self.ctrl & 1:
                self.gap_ahead = False
        elif field == CARR_RATE:
            self.carr_rate = value
        elif field == CARR_PHASE:
            self.carr_phase = value
        elif field == CODE_RATE:
            self.code_rate = value
        elif field == CODE_FRAC:
            self.code_frac = value
        elif field == CODE_CHIP:
            self.code_chip = value & 0x3FFF
            self.restarted = True
        elif field == CODE_INIT:
            self.code_init = value & 0x1FFF
        elif field == HISTORY:
            self.history = value & 0xFF
        elif field == SAMPLE_PTR:
            self.sample_ptr = value
            self.first = 0

    # DESPREAD
    def group_end(self):
        """Index one past the last sample that a despread from self.first takes."""
        size = self.samples_per_op
        return (self.first // size + 1) * size

    def chip(self, chips, index):
        length = len(chips)
        if index < 0:
            if self.restarted:
                return (self.history >> (-index - 1)) & 1
            return chips[index + length]
        if index >= length:
            return chips[index - length]
        return chips[index]

    def despread(self, word, word_count, chips):
        """Despread the samples of one word from self.first.

        Returns None, or the dump words and rd result when the despread
        reaches the epoch.
        """
        first = self.first
        end = self.group_end()
        length = len(chips)
        epoch_phase = length << 32
        phase = (self.code_chip << 32) + self.code_frac
        rate = self.code_rate
        carrier = self.carr_phase
        carrier_rate = self.carr_rate
        boc = self.boc
        acc = self.acc

        epoch_sample = None
        count = 0
        for sample in range(first, end + 1):
            code_phase = phase + (sample - first) * rate
            if code_phase >= epoch_phase:
                epoch_sample = sample
                break
            if sample == end:
                break
            nibble = (word >> (4 * sample)) & 0xF
            i_value, q_value = NIBBLE[nibble]
            angle = ((carrier + (sample - first) * carrier_rate) & MASK32) >> 29
            cosine = COSINE[angle]
            sine = SINE[angle]
            i_wiped = i_value * cosine + q_value * sine
            q_wiped = q_value * cosine - i_value * sine
            half = code_phase >> 31
            for tap in range(5):
                position = half + 2 - tap
                value = 1 - 2 * self.chip(chips, position >> 1)
                if boc and position & 1:
                    value = -value
                acc[2 * tap] += value * i_wiped
                acc[2 * tap + 1] += value * q_wiped
            count += 1

        for k in range(10):
            acc[k] = wrap_acc(acc[k])

        if count:
            self.despreads += 1
            if self.last_word == word_count and self.last_word_samples:
                self.last_word_samples += count
            else:
                self.last_word = word_count
                self.last_word_samples = count

        # PHASE UPDATE
        stop = end if epoch_sample is None else epoch_sample
        phase += (stop - first) * rate
        self.carr_phase = (carrier + (stop - first) * carrier_rate) & MASK32
        if epoch_sample is not None:
            phase -= epoch_phase
            self.restarted = False
        self.code_chip = phase >> 32
        self.code_frac = phase & MASK32

        if epoch_sample is not None and epoch_sample < end:
            self.first = epoch_sample
        else:
            self.advance_pointer(end)

        if epoch_sample is None:
            return None
        self.held_epoch = True
        return self.dump(gap=False)

    def advance_pointer(self, end):
        if end >= 8:
            self.sample_ptr = (self.sample_ptr + 1) & MASK32
            self.first = 0
        else:
            self.first = end

    def dump(self, gap):
        taps = list(self.acc)
        rd = discriminator.result(taps)
        words = [value & MASK32 for value in taps]
        words.append(self.last_word & MASK32)
        words.append((self.last_word_samples & 0xF) | (self.index << 8) | (int(gap) << 16))
        words.append(self.carr_phase)
        words.append(rd)
        words.append(self.sequence & MASK32)
        words.append(self.despreads & MASK32)

        self.acc = [0] * 10
        self.despreads = 0
        self.last_word_samples = 0
        self.sequence += 1
        slot = self.slot
        self.slot ^= 1
        return words, rd, slot
