REG_WR = 0x1
REG_RD = 0x2
IMEM_LOAD = 0x3
DMEM_LOAD = 0x4
DMEM_READ = 0x5
CODE_LOAD = 0x6
MAILBOX = 0x7

REG_DATA = 0x8
DMEM_DATA = 0x9
REPORT = 0xA
GAP = 0xB
ERROR = 0xE

# ERROR CODES
ERR_IMEM_BUSY = 1
ERR_DMEM_BUSY = 2
ERR_CODE_IN_USE = 3
ERR_ADDRESS = 4
ERR_CUT = 5
ERR_MAILBOX_FULL = 6

# REGISTERS
REG_ID = 0x0000
REG_CORE_CTRL = 0x0001
REG_STATUS = 0x0002
REG_ERRORS = 0x0003
REG_L1_COUNT = 0x0004
REG_L5_COUNT = 0x0005
REG_CHANNEL = 0x0100

TIMING_REPORT_BASE = 0xFF00

GAP_OVERRUN = 1
GAP_STOP = 2
GAP_FLUSH = 3


def header(kind, length, address):
    return ((kind & 0xF) << 28) | ((length & 0xFFF) << 16) | (address & 0xFFFF)


def fields(word):
    return word >> 28, (word >> 16) & 0xFFF, word & 0xFFFF


def packet(kind, address, payload):
    return [header(kind, len(payload), address)] + [value & 0xFFFFFFFF for value in payload]


def split(words):
    """Split a tx word stream into packets. A cut-off last packet is kept short."""
    packets = []
    index = 0
    while index < len(words):
        length = fields(words[index])[1]
        packets.append(words[index:index + 1 + length])
        index += 1 + length
    return packets


def stream_of(packet_words):
    kind, _, address = fields(packet_words[0])
    if kind == REPORT and address >= TIMING_REPORT_BASE:
        return "timing"
    if kind == REPORT:
        return "report"
    if kind == GAP:
        return "gap"
    return "reply"


def streams(words):
    result = {"reply": [], "gap": [], "report": [], "timing": []}
    for item in split(words):
        result[stream_of(item)].append(item)
    return result
