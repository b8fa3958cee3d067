# Reference model of the color blend slice

CONTROL_RESET = 0x0780_0801
CONSTANT_RESET = 0
CONTROL_READ_MASK = 0x07FF_FFFF

BLEND_CTRL = 0x00
BLEND_CONST = 0x08
COMMAND = 0x10
STATUS = 0x11
BIST_RESULT = 0x12
ERROR_CLEAR = 0x13

MACROS = 21
BIST_ALL_PASS = (1 << MACROS) - 1

SETS = 64
LINE_BYTES = 256
BEATS = 8

FACTORS = [
    "ZERO", "ONE", "SRC_COLOR", "ONE_MINUS_SRC_COLOR", "DST_COLOR", "ONE_MINUS_DST_COLOR",
    "SRC_ALPHA", "ONE_MINUS_SRC_ALPHA", "DST_ALPHA", "ONE_MINUS_DST_ALPHA", "CONSTANT_COLOR",
    "ONE_MINUS_CONSTANT_COLOR", "CONSTANT_ALPHA", "ONE_MINUS_CONSTANT_ALPHA",
    "SRC_ALPHA_SATURATE", "ZERO",
]
EQUATIONS = ["ADD", "SUBTRACT", "REVERSE_SUBTRACT", "MIN", "MAX", "ADD", "ADD", "ADD"]


# Channel arithmetic

def channels(word):
    return [(word >> (8 * c)) & 0xFF for c in range(4)]


def pack(values):
    word = 0
    for c, value in enumerate(values):
        word |= (value & 0xFF) << (8 * c)
    return word


def mul(a, f):
    t = a * f + 128
    return (t + (t >> 8)) >> 8


def factor(select, channel, src, dst, const):
    alpha = channel == 3
    own = 3 if alpha else channel
    if select in (0, 15):
        return 0
    if select == 1:
        return 255
    if select == 2:
        return src[own]
    if select == 3:
        return 255 - src[own]
    if select == 4:
        return dst[own]
    if select == 5:
        return 255 - dst[own]
    if select == 6:
        return src[3]
    if select == 7:
        return 255 - src[3]
    if select == 8:
        return dst[3]
    if select == 9:
        return 255 - dst[3]
    if select == 10:
        return const[own]
    if select == 11:
        return 255 - const[own]
    if select == 12:
        return const[3]
    if select == 13:
        return 255 - const[3]
    if alpha:
        return 255
    return min(src[3], 255 - dst[3])


def combine(equation, s_value, d_value, src, dst):
    if equation == 1:
        return max(0, s_value - d_value)
    if equation == 2:
        return max(0, d_value - s_value)
    if equation == 3:
        return min(src, dst)
    if equation == 4:
        return max(src, dst)
    return min(255, s_value + d_value)


def control_fields(control):
    return {
        "color_src": control & 0xF,
        "color_dst": (control >> 4) & 0xF,
        "color_equation": (control >> 8) & 0x7,
        "alpha_src": (control >> 11) & 0xF,
        "alpha_dst": (control >> 15) & 0xF,
        "alpha_equation": (control >> 19) & 0x7,
        "enable": (control >> 22) & 0x1,
        "mask": (control >> 23) & 0xF,
    }


def make_control(color_src, color_dst, color_equation, alpha_src, alpha_dst, alpha_equation,
                 enable, mask, upper=0):
    return ((color_src & 0xF) | ((color_dst & 0xF) << 4) | ((color_equation & 7) << 8)
            | ((alpha_src & 0xF) << 11) | ((alpha_dst & 0xF) << 15)
            | ((alpha_equation & 7) << 19) | ((enable & 1) << 22) | ((mask & 0xF) << 23)
            | ((upper & 0x1F) << 27))


def blend(control, constant, src_word, dst_word):
    fields = control_fields(control)
    src = channels(src_word)
    dst = channels(dst_word)
    const = channels(constant)
    result = []
    for c in range(4):
        if c < 3:
            fs, fd, equation = fields["color_src"], fields["color_dst"], fields["color_equation"]
        else:
            fs, fd, equation = fields["alpha_src"], fields["alpha_dst"], fields["alpha_equation"]
        if fields["enable"]:
            s_value = mul(src[c], factor(fs, c, src, dst, const))
            d_value = mul(dst[c], factor(fd, c, src, dst, const))
            value = combine(equation, s_value, d_value, src[c], dst[c])
        else:
            value = src[c]
        if not (fields["mask"] >> c) & 1:
            value = dst[c]
        result.append(value)
    return pack(result)


# Register map

class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.control = [CONTROL_RESET] * 8
        self.constant = [CONSTANT_RESET] * 8

    def write(self, address, value):
        value &= 0xFFFF_FFFF
        if address < 8:
            self.control[address] = value & CONTROL_READ_MASK
        elif address < 16:
            self.constant[address - 8] = value

    def read(self, address):
        if address < 8:
            return self.control[address]
        if address < 16:
            return self.constant[address - 8]
        return 0


# Geometry

def line_address(qx, qy):
    return ((qy >> 1) << 11) | (qx >> 1)


def set_index(qx, qy):
    return (((qy >> 1) & 7) << 3) | ((qx >> 1) & 7)


def line_set(line):
    return (((line >> 11) & 7) << 3) | (line & 7)


def bank_of(qx, qy, pixel):
    x = pixel & 1
    y = pixel >> 1
    return (((qx ^ qy) & 1) << 2) | (y << 1) | x


def sample_offset(qx, qy, pixel, sample):
    bank = bank_of(qx, qy, pixel)
    beat = ((bank >> 1) << 1) | (qy & 1)
    return beat * 32 + (bank & 1) * 16 + sample * 4


def beats_of(line_bytes):
    return [int.from_bytes(line_bytes[32 * k:32 * k + 32], "little") for k in range(BEATS)]


def coverage_samples(coverage):
    return bin(coverage & 0xFFFF).count("1")


def slot_count(coverage):
    count = 0
    for sample in range(4):
        if any((coverage >> (4 * pixel + sample)) & 1 for pixel in range(4)):
            count += 1
    return count


# Token order, blending and cache image

class Slice:
    """Architectural state of one slice.

    Quads are applied in token order, which is the order the ordering rules guarantee for
    every sample. The tag model is direct-mapped and looked up once per token in token order,
    so the fill sequence and the content of each write-back follow from the token order.
    """

    def __init__(self):
        self.registers = Registers()
        self.memory = {}
        self.l2 = {}
        self.tags = [None] * SETS
        self.unknown = set()
        self.fills = []
        self.victims = []
        self.bist_done = False
        self.flush_done = False
        self.no_token = False
        self.refused = False

    def status(self):
        """STATUS as read at idle."""
        return (int(self.bist_done) << 1) | (int(self.flush_done) << 3) | (1 << 4) \
            | (int(self.empty()) << 5) | (int(self.no_token) << 8) | (int(self.refused) << 9)

    def empty(self):
        """STATUS bit 5: no line allocated since the tag clear or the last flush."""
        return all(tag is None for tag in self.tags)

    def clear_errors(self, value):
        if (value >> 8) & 1:
            self.no_token = False
        if (value >> 9) & 1:
            self.refused = False

    def add_line(self, line, content):
        assert line not in self.memory
        self.memory[line] = bytearray(content)
        self.l2[line] = bytearray(content)

    def token(self, qx, qy):
        line = line_address(qx, qy)
        assert line in self.memory, "line %06x has no initial image" % line
        assert line not in self.unknown, "line %06x was lost in a reset" % line
        index = set_index(qx, qy)
        if self.tags[index] == line:
            return "hit"
        victim = self.tags[index]
        if victim is not None:
            self.l2[victim] = bytearray(self.memory[victim])
            self.victims.append((victim, bytes(self.memory[victim])))
        self.tags[index] = line
        self.fills.append(line)
        return "miss"

    def quad(self, qx, qy, colors, coverage, state):
        line = line_address(qx, qy)
        control = self.registers.control[state]
        constant = self.registers.constant[state]
        content = self.memory[line]
        for pixel in range(4):
            for sample in range(4):
                if not (coverage >> (4 * pixel + sample)) & 1:
                    continue
                offset = sample_offset(qx, qy, pixel, sample)
                dst = int.from_bytes(content[offset:offset + 4], "little")
                result = blend(control, constant, colors[pixel], dst)
                content[offset:offset + 4] = result.to_bytes(4, "little")

    def resident(self, qx, qy):
        return self.tags[set_index(qx, qy)] == line_address(qx, qy)

    def flush(self):
        written = []
        for index in range(SETS):
            line = self.tags[index]
            if line is None:
                continue
            self.l2[line] = bytearray(self.memory[line])
            written.append((line, bytes(self.memory[line])))
            self.tags[index] = None
        self.victims.extend(written)
        self.flush_done = True
        return written

    def bist(self):
        """Returns False for a start that is refused because the cache holds a line."""
        if not self.empty():
            self.refused = True
            return False
        self.bist_done = True
        return True

    def core_reset(self, touched):
        """A core reset loses the cache and its dirty lines; lines in flight become unknown."""
        for line in touched:
            self.unknown.add(line)
        self.tags = [None] * SETS
        self.registers.reset()
        self.bist_done = False
        self.flush_done = False
        self.no_token = False
        self.refused = False
