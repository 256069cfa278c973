MASK32 = 0xFFFFFFFF

OPCODE_LOAD = 0x03
OPCODE_CUSTOM0 = 0x0B
OPCODE_MISC_MEM = 0x0F
OPCODE_OP_IMM = 0x13
OPCODE_AUIPC = 0x17
OPCODE_STORE = 0x23
OPCODE_CUSTOM1 = 0x2B
OPCODE_OP = 0x33
OPCODE_LUI = 0x37
OPCODE_BRANCH = 0x63
OPCODE_JALR = 0x67
OPCODE_JAL = 0x6F
OPCODE_SYSTEM = 0x73

# Custom operations as seen by the array (cmd_op).
CORR_DSP = 0
CORR_WR = 1
CORR_RD = 2
CORR_RUN = 3

STALL = object()


def signed(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class Core:
    """Instruction-level RV32IM with the correlator instructions, no pipeline timing.

    The system object gives fetch(word_address), load(address, size),
    store(address, size, value), custom(op, source, data, rd) and warn(text).
    load and custom may return STALL, and the instruction is then retried.
    """

    def __init__(self, system):
        self.system = system
        self.regs = [0] * 32
        self.written = [False] * 32
        self.pc = 0
        self.running = False
        self.instructions = 0

    def start(self):
        self.pc = 0
        self.running = True
        self.written = [False] * 32
        self.written[0] = True

    def read_reg(self, index):
        if not self.written[index]:
            self.system.warn(f"x{index} read before written at pc 0x{self.pc:x}")
            self.written[index] = True
        return self.regs[index]

    def write_reg(self, index, value):
        if index:
            self.regs[index] = value & MASK32
            self.written[index] = True

    def step(self):
        """Execute one instruction. Returns False when it stalled."""
        pc = self.pc
        word = self.system.fetch(pc >> 2)
        opcode = word & 0x7F
        rd = (word >> 7) & 0x1F
        funct3 = (word >> 12) & 7
        rs1 = (word >> 15) & 0x1F
        rs2 = (word >> 20) & 0x1F
        funct7 = word >> 25
        next_pc = (pc + 4) & MASK32

        if opcode == OPCODE_LUI:
            self.write_reg(rd, word & 0xFFFFF000)

        elif opcode == OPCODE_AUIPC:
            self.write_reg(rd, pc + (word & 0xFFFFF000))

        elif opcode == OPCODE_JAL:
            offset = (((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12) \
                | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1)
            self.write_reg(rd, next_pc)
            next_pc = (pc + sign_extend(offset, 21)) & MASK32

        elif opcode == OPCODE_JALR and funct3 == 0:
            target = (self.read_reg(rs1) + sign_extend(word >> 20, 12)) & ~1 & MASK32
            self.write_reg(rd, next_pc)
            next_pc = target

        elif opcode == OPCODE_BRANCH and funct3 not in (2, 3):
            first = self.read_reg(rs1)
            second = self.read_reg(rs2)
            if funct3 == 0:
                taken = first == second
            elif funct3 == 1:
                taken = first != second
            elif funct3 == 4:
                taken = signed(first) < signed(second)
            elif funct3 == 5:
                taken = signed(first) >= signed(second)
            elif funct3 == 6:
                taken = first < second
            else:
                taken = first >= second
            if taken:
                offset = (((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11) \
                    | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1)
                next_pc = (pc + sign_extend(offset, 13)) & MASK32

        elif opcode == OPCODE_LOAD and funct3 in (0, 1, 2, 4, 5):
            address = (self.read_reg(rs1) + sign_extend(word >> 20, 12)) & MASK32
            size = 1 << (funct3 & 3)
            value = self.system.load(address, size)
            if value is STALL:
                return False
            if funct3 == 0:
                value = sign_extend(value, 8)
            elif funct3 == 1:
                value = sign_extend(value, 16)
            self.write_reg(rd, value)

        elif opcode == OPCODE_STORE and funct3 in (0, 1, 2):
            offset = sign_extend(((word >> 25) << 5) | ((word >> 7) & 0x1F), 12)
            address = (self.read_reg(rs1) + offset) & MASK32
            size = 1 << funct3
            if self.system.store(address, size, self.read_reg(rs2)) is STALL:
                return False

        elif opcode == OPCODE_OP_IMM:
            source = self.read_reg(rs1)
            immediate = sign_extend(word >> 20, 12)
            shift = (word >> 20) & 0x1F
            if funct3 == 0:
                self.write_reg(rd, source + immediate)
            elif funct3 == 2:
                self.write_reg(rd, int(signed(source) < immediate))
            elif funct3 == 3:
                self.write_reg(rd, int(source < (immediate & MASK32)))
            elif funct3 == 4:
                self.write_reg(rd, source ^ immediate)
            elif funct3 == 6:
                self.write_reg(rd, source | immediate)
            elif funct3 == 7:
                self.write_reg(rd, source & immediate)
            elif funct3 == 1 and funct7 == 0:
                self.write_reg(rd, source << shift)
            elif funct3 == 5 and funct7 == 0:
                self.write_reg(rd, source >> shift)
            elif funct3 == 5 and funct7 == 0x20:
                self.write_reg(rd, signed(source) >> shift)

        elif opcode == OPCODE_OP and funct7 in (0, 0x20):
            first = self.read_reg(rs1)
            second = self.read_reg(rs2)
            key = (funct7, funct3)
            if key == (0, 0):
                self.write_reg(rd, first + second)
            elif key == (0x20, 0):
                self.write_reg(rd, first - second)
            elif key == (0, 1):
                self.write_reg(rd, first << (second & 0x1F))
            elif key == (0, 2):
                self.write_reg(rd, int(signed(first) < signed(second)))
            elif key == (0, 3):
                self.write_reg(rd, int(first < second))
            elif key == (0, 4):
                self.write_reg(rd, first ^ second)
            elif key == (0, 5):
                self.write_reg(rd, first >> (second & 0x1F))
            elif key == (0x20, 5):
                self.write_reg(rd, signed(first) >> (second & 0x1F))
            elif key == (0, 6):
                self.write_reg(rd, first | second)
            elif key == (0, 7):
                self.write_reg(rd, first & second)

        elif opcode == OPCODE_OP and funct7 == 1:
            self.write_reg(rd, multiply_divide(funct3, self.read_reg(rs1), self.read_reg(rs2)))

        elif opcode == OPCODE_CUSTOM0 and funct3 == 0 and funct7 == 0:
            result = self.system.custom(CORR_DSP, self.read_reg(rs1), 0, rd)
            if result is STALL:
                return False
            if result is not None:
                self.write_reg(rd, result)

        elif opcode == OPCODE_CUSTOM1 and funct3 in (0, 1, 2) and funct7 == 0:
            op = (CORR_WR, CORR_RD, CORR_RUN)[funct3]
            data = self.read_reg(rs2) if op == CORR_WR else 0
            result = self.system.custom(op, self.read_reg(rs1), data, rd)
            if result is STALL:
                return False
            if op == CORR_RD:
                self.write_reg(rd, result)

        elif opcode == OPCODE_SYSTEM and funct3 == 0 and (word >> 20) in (0, 1) \
                and rs1 == 0 and rd == 0:
            self.running = False

        # CSR access, FENCE and every other encoding execute as no-ops.

        self.pc = next_pc
        self.instructions += 1
        return True


def multiply_divide(funct3, first, second):
    if funct3 == 0:
        return first * second
    if funct3 == 1:
        return (signed(first) * signed(second)) >> 32
    if funct3 == 2:
        return (signed(first) * second) >> 32
    if funct3 == 3:
        return (first * second) >> 32
    if funct3 == 4:
        if second == 0:
            return MASK32
        if signed(first) == -(1 << 31) and signed(second) == -1:
            return first
        return truncate_divide(signed(first), signed(second))
    if funct3 == 5:
        return MASK32 if second == 0 else first // second
    if funct3 == 6:
        if second == 0:
            return first
        if signed(first) == -(1 << 31) and signed(second) == -1:
            return 0
        quotient = truncate_divide(signed(first), signed(second))
        return signed(first) - quotient * signed(second)
    return first if second == 0 else first % second


def truncate_divide(first, second):
    quotient = abs(first) // abs(second)
    return -quotient if (first < 0) != (second < 0) else quotient
