import copy

import numpy as np

# CONSTANTS

ID_VALUE = 0x58544501
WORD_MASK = 0xFFFFFFFF

REGISTER_BASE = 0x000000
TEMPLATE_BASE = 0x010000
BANK_BASE = 0x020000
BANK_STRIDE = 0x400
SNAPSHOT_BASE = 0x030000

MIN_SECTOR = 1024
MAX_LEN_FLOOR = 1024
MAX_LEN_CEILING = 262144
COUNTER_LIMIT = 65535
PROFILE_BASE = 192
PROFILE_ENTRIES = 64
FIFO_WORDS = 32
RECORD_WORDS = 3

# Storage that the output FIFO may have beyond its 32 words (the fabric-side
# output register and a possible skid word). A record meeting 1 or 2 free words
# during a stall could go either way, so such a run is refused.
FIFO_SLACK = 2

OP_WRITE = 1
OP_READ = 2
OP_STATUS = 3

TYPE_READ = 0xA
TYPE_STATUS = 0xB
TYPE_RECORD = 0xC
TYPE_ERROR = 0xE

# registers
REG_ID = 0x00
REG_PARAM = 0x01
REG_CTRL = 0x02
REG_MAX_LEN = 0x03
REG_TRIM = 0x04
REG_COMMIT = 0x05
REG_VALID_CLEAR = 0x06
REG_VALID = 0x07
REG_STATE = 0x08
REG_STATUS = 0x10
REG_SLOT = 0x20
REG_SKEW = 0x40

# record flags
FLAG_OVERLONG = 1 << 0
FLAG_UNCOMMITTED = 1 << 1
FLAG_FIRST = 1 << 2
FLAG_ZERO_DEN = (1 << 3, 1 << 4)
FLAG_RATIO_SAT = (1 << 5, 1 << 6)
FLAG_EST_SAT = (1 << 7, 1 << 8)

COUNTERS = ("orphan_end", "restart", "short", "overlong", "dropped",
            "packet_error", "unsupported")


class ModelError(Exception):
    pass


class UndefinedRead(ModelError):
    pass


class OutcomeUncertain(ModelError):
    pass


# INTEGER HELPERS

def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def pack_samples(samples):
    word = 0
    for phase, sample in enumerate(samples):
        word |= (int(sample) & 0x3F) << (6 * phase)
    return word


def unpack_samples(word):
    return [to_signed(word >> (6 * phase), 6) for phase in range(4)]


def smallest_shift(values, bits=24):
    shift = 0
    while not all(fits_signed(value >> shift, bits) for value in values):
        shift += 1
    return shift


# GEOMETRY

class Geometry:
    def __init__(self, tile_lags=5):
        if tile_lags not in (3, 4, 5):
            raise ValueError("TILE_LAGS must be 3, 4 or 5")
        self.tile_lags = tile_lags
        self.lags = 8 * tile_lags
        self.drain_words = 4 * tile_lags
        self.slots = 64 // (4 * tile_lags)
        self.bank_words = 2 * tile_lags
        self.contexts = min(32, 256 // (2 * tile_lags))
        self.template_words = 12 * tile_lags
        self.param = (tile_lags | self.lags << 4 | self.contexts << 12
                      | self.slots << 20)

    def lag_place(self, lag):
        """Bank word offset within a context and lane holding a lag."""
        tile, local = divmod(lag, self.tile_lags)
        half, lane = divmod(tile, 4)
        return 2 * local + half, lane

    def template_place(self, track, part, lag):
        """Template word and byte holding T[track][part][lag]."""
        offset, lane = self.lag_place(lag)
        word = track * 4 * self.tile_lags + part * 2 * self.tile_lags + offset
        return word, lane


# TEMPLATE PACKING

def pack_templates(templates, profile, geometry):
    """Template bank words (address offset to value) for T[3][2][lags] and P[64]."""
    words = {}
    for track in range(3):
        for part in range(2):
            for lag in range(geometry.lags):
                value = int(templates[track][part][lag])
                if not fits_signed(value, 8):
                    raise ValueError("template value out of 8-bit range")
                word, lane = geometry.template_place(track, part, lag)
                words[word] = words.get(word, 0) | (value & 0xFF) << (8 * lane)
    for index, value in enumerate(profile):
        if not fits_signed(int(value), 12):
            raise ValueError("profile value out of 12-bit range")
        words[PROFILE_BASE + index] = int(value) & 0xFFF
    return words


def unpack_templates(bank, geometry):
    templates = np.zeros((3, 2, geometry.lags), dtype=np.int64)
    for track in range(3):
        for part in range(2):
            for lag in range(geometry.lags):
                word, lane = geometry.template_place(track, part, lag)
                value = bank[word]
                if value is None:
                    raise UndefinedRead("template word %d used before written" % word)
                templates[track, part, lag] = to_signed(value >> (8 * lane), 8)
    return templates


def unpack_profile(bank):
    profile = []
    for index in range(PROFILE_ENTRIES):
        value = bank[PROFILE_BASE + index]
        if value is None:
            raise UndefinedRead("profile entry %d used before written" % index)
        profile.append(to_signed(value, 12))
    return profile


# SOLVER ARITHMETIC

def commit_templates(templates):
    """Held adjugate At[3][3] and its shift from T[3][2][lags]."""
    flat = [[int(value) for value in templates[track].reshape(-1)] for track in range(3)]
    gram = [[sum(x * y for x, y in zip(flat[i], flat[j])) for j in range(3)]
            for i in range(3)]
    for row in gram:
        for value in row:
            assert fits_signed(value, 22)

    g00, g01, g02 = gram[0]
    g11, g12 = gram[1][1], gram[1][2]
    g22 = gram[2][2]
    a00 = g11 * g22 - g12 * g12
    a01 = g02 * g12 - g01 * g22
    a02 = g01 * g12 - g02 * g11
    a11 = g00 * g22 - g02 * g02
    a12 = g01 * g02 - g00 * g12
    a22 = g00 * g11 - g01 * g01
    adjugate = [[a00, a01, a02], [a01, a11, a12], [a02, a12, a22]]
    values = [value for row in adjugate for value in row]
    for value in values:
        assert fits_signed(value, 43)

    shift = smallest_shift(values)
    held = [[value >> shift for value in row] for row in adjugate]
    return held, shift, gram


def solve_reader(templates, held, observations, profile, trim):
    """One reader's solve. observations[2][lags] are the 32-bit running values."""
    truncated = [[int(value) >> 8 for value in row] for row in observations]

    rhs = []
    for track in range(3):
        total = 0
        for part in range(2):
            total += sum(int(t) * r for t, r in zip(templates[track][part], truncated[part]))
        assert fits_signed(total, 38)
        rhs.append(total)
    shift = smallest_shift(rhs)
    rhs_truncated = [value >> shift for value in rhs]

    weights = []
    for track in range(3):
        total = sum(held[track][i] * rhs_truncated[i] for i in range(3))
        assert fits_signed(total, 49)
        weights.append(total)

    numerator = weights[1] - weights[2]
    denominator = weights[0] + weights[1] + weights[2]
    ratio, zero_den, ratio_sat = ratio_of(numerator, denominator)
    offset = profile_lookup(ratio, profile)

    estimate = offset + trim
    est_sat = False
    if estimate > 2047:
        estimate = 2047
        est_sat = True
    elif estimate < -2048:
        estimate = -2048
        est_sat = True

    detail = {"rhs": rhs, "rhs_shift": shift, "weights": weights,
              "numerator": numerator, "denominator": denominator,
              "ratio": ratio, "offset": offset}
    return estimate, zero_den, ratio_sat, est_sat, detail


def ratio_of(numerator, denominator):
    """Signed 12-bit fraction of 2^11 with the zero_den and ratio_sat flags."""
    if denominator == 0:
        return 0, True, False
    if abs(numerator) >= abs(denominator):
        return (2047 if (numerator > 0) == (denominator > 0) else -2048), False, True
    ratio = abs(numerator) * 2048 // abs(denominator)
    if (numerator > 0) != (denominator > 0):
        ratio = -ratio
    return ratio, False, False


def profile_lookup(ratio, profile):
    position = ratio + 2048
    index = position >> 6
    fraction = position & 63
    low = profile[index]
    high = profile[min(index + 1, PROFILE_ENTRIES - 1)]
    return low + (((high - low) * fraction) >> 6)


# AVERAGING ARITHMETIC

def average_lane(stored, sector_value, shift):
    difference = sector_value - stored
    assert fits_signed(difference, 33)
    value = stored + (difference >> shift)
    assert fits_signed(value, 32)
    return value


# PACKET HELPERS

def header(kind, length, field):
    return (kind & 0xF) << 28 | (length & 0xF) << 24 | (field & 0xFFFFFF)


def write_packet(address, data):
    return [header(OP_WRITE, len(data), address)] + [value & WORD_MASK for value in data]


def read_packet(address, length):
    return [header(OP_READ, length, address)]


def status_packet():
    return [header(OP_STATUS, 0, 0)]


def region_of(address):
    if REGISTER_BASE <= address < REGISTER_BASE + 256:
        return ("registers", 0)
    if TEMPLATE_BASE <= address < TEMPLATE_BASE + 256:
        return ("templates", 0)
    if BANK_BASE <= address < BANK_BASE + 4 * BANK_STRIDE:
        return ("bank", (address - BANK_BASE) // BANK_STRIDE)
    if SNAPSHOT_BASE <= address < SNAPSHOT_BASE + 512:
        return ("snapshot", 0)
    return None


# MODEL

class Slot:
    def __init__(self):
        self.context = 0
        self.shift = 0
        self.overlong = False
        self.full = False
        self.sequence = 0
        self.end = None  # word index of the sector end, model only

    def register(self):
        return (self.context | self.shift << 5 | int(self.overlong) << 8
                | int(self.full) << 9 | self.sequence << 16)


class Sector:
    def __init__(self, start, context, shift, max_len):
        self.start = start
        self.context = context
        self.shift = shift
        self.max_len = max_len


class XteModel:
    """Record-level model of xte_top. Memories survive core_reset()."""

    def __init__(self, tile_lags=5):
        self.geometry = Geometry(tile_lags)
        self.template_bank = [None] * 256
        self.banks = np.zeros((4, 256, 4), dtype=np.int64)
        self.bank_defined = np.zeros((4, 256, 4), dtype=bool)
        self.snapshot = np.zeros((64, 8), dtype=np.int64)
        self.snapshot_defined = np.zeros((64, 8), dtype=bool)
        self.records = []
        self.responses = []
        self.sectors = []
        self.events = []
        self.now = 0
        self.word_count = 0
        self.raw_a = []
        self.raw_b = []
        self.aligned_a = []
        self.aligned_b = []
        self.core_reset()

    # RESET

    def core_reset(self):
        geometry = self.geometry
        self.ctrl_shift = 2
        self.max_len = MAX_LEN_CEILING
        self.trim = [0, 0]
        self.skew = [0] * 32
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.valid = [False] * 32
        self.sequence = 0
        self.slot_table = [Slot() for _ in range(geometry.slots)]
        self.slot_write = 0
        self.slot_read = 0
        self.held = [[0] * 3 for _ in range(3)]
        self.held_shift = 0
        self.uncommitted = True
        self.undefined_registers = set()

        self.in_sector = False
        self.sector = None
        self.skew_in_use = 0
        self.history_floor = 4 * self.word_count

        self.stalled = False
        self.fifo_used = 0
        self.held_record = None
        self.pending_solve = None
        self.after_update = {}

    def fabric_reset(self):
        if self.fifo_used:
            raise OutcomeUncertain("fabric reset with packets still in the output FIFO")

    # SAMPLE SIDE

    def push_word(self, a_word, b_word, sos, eos, context):
        index = self.word_count
        self.raw_a.extend(unpack_samples(a_word))
        self.raw_b.extend(unpack_samples(b_word))

        # sector start
        if sos:
            if self.in_sector:
                self._count("restart")
            self.in_sector = True
            self.sector = Sector(index, context, self.ctrl_shift, self.max_len)
            self.skew_in_use = self.skew[context]
            self.events.append(("latch", self.now, 0))

        # alignment
        distance = self.skew_in_use & 15
        delay_b = self.skew_in_use >> 4 & 1
        for phase in range(4):
            position = 4 * index + phase
            source = position - distance
            delayed_a = self._raw(self.raw_a, source)
            delayed_b = self._raw(self.raw_b, source)
            now_a = self._raw(self.raw_a, position)
            now_b = self._raw(self.raw_b, position)
            self.aligned_a.append(now_a if delay_b else delayed_a)
            self.aligned_b.append(delayed_b if delay_b else now_b)

        # sector end
        length = index - self.sector.start + 1 if self.in_sector else 0
        if eos:
            if not self.in_sector:
                self._count("orphan_end")
            elif length < MIN_SECTOR:
                self._count("short")
                self.in_sector = False
            else:
                self._accept(index, overlong=False)
        elif self.in_sector and length >= self.sector.max_len:
            self._count("overlong")
            self._accept(index, overlong=True)

        self.word_count += 1

    def _raw(self, stream, position):
        if position < self.history_floor:
            return 0
        return stream[position]

    def correlate(self, first_word, last_word):
        """R[type][lag] of the aligned stream over the given words."""
        lags = self.geometry.lags
        low = 4 * first_word
        high = 4 * last_word + 4
        begin = max(low - lags, 0)
        pad = lags - (low - begin)
        a = np.concatenate([np.zeros(pad, np.int64),
                            np.array(self.aligned_a[begin:high], np.int64)])
        b = np.concatenate([np.zeros(pad, np.int64),
                            np.array(self.aligned_b[begin:high], np.int64)])
        count = high - low
        a_now = a[lags:]
        b_now = b[lags:]
        result = np.zeros((4, lags), dtype=np.int64)
        for lag in range(lags):
            a_past = a[lags - lag:lags - lag + count]
            b_past = b[lags - lag:lags - lag + count]
            result[0, lag] = np.dot(a_now, a_past)
            result[1, lag] = np.dot(b_now, b_past)
            result[2, lag] = np.dot(a_now, b_past)
            result[3, lag] = np.dot(b_now, a_past)
        return np.vectorize(lambda value: to_signed(value, 32))(result).astype(np.int64)

    # DRAIN

    def _accept(self, last_word, overlong):
        sector = self.sector
        self.in_sector = False
        sequence = self.sequence
        self.sequence = (self.sequence + 1) & 0xFFFF
        values = self.correlate(sector.start, last_word)
        self.sectors.append({"start": sector.start, "end": last_word,
                             "context": sector.context, "sequence": sequence,
                             "overlong": overlong, "values": values})
        self.events.append(("sector", self.now, 0))

        slot = self.slot_write
        descriptor = self.slot_table[slot]
        if descriptor.full:
            self._count("dropped")
            self.sectors[-1]["dropped"] = True
            return

        geometry = self.geometry
        base = slot * geometry.drain_words
        for kind in range(4):
            for local in range(geometry.tile_lags):
                for tile in range(8):
                    address = base + kind * geometry.tile_lags + local
                    self.snapshot[address, tile] = values[kind, geometry.tile_lags * tile + local]
                    self.snapshot_defined[address, tile] = True
        descriptor.context = sector.context
        descriptor.shift = sector.shift
        descriptor.overlong = overlong
        descriptor.sequence = sequence
        descriptor.end = last_word
        descriptor.full = True
        self.slot_write = (slot + 1) % geometry.slots
        self._advance()

    # AVERAGING AND SOLVE

    def _advance(self):
        # A slot is released when its last bank word is written, even while its
        # solve waits behind a record that has no room in the output FIFO.
        geometry = self.geometry
        solves = 0
        while True:
            if self.pending_solve is not None:
                if self.held_record is not None:
                    return
                descriptor, first = self.pending_solve
                self.pending_solve = None
                self.events.append(("solve", self.now, solves))
                solves += 1
                self._emit_record(self._solve(descriptor, first))
                continue

            slot = self.slot_read
            descriptor = self.slot_table[slot]
            if not descriptor.full:
                return
            self.slot_read = (slot + 1) % geometry.slots
            self.events.append(("average", self.now, solves))
            if descriptor.context >= geometry.contexts:
                descriptor.full = False
                self._count("unsupported")
                continue
            first = self._average(slot, descriptor)
            descriptor.full = False
            self.pending_solve = (copy.copy(descriptor), first)

            # packet accesses that reach the banks between the update and the solve
            for action in self.after_update.pop(descriptor.end, []):
                action()

    def _average(self, slot, descriptor):
        geometry = self.geometry
        context = descriptor.context
        first = not self.valid[context]
        base = slot * geometry.drain_words
        for kind in range(4):
            for local in range(geometry.tile_lags):
                source = self.snapshot[base + kind * geometry.tile_lags + local]
                for half in range(2):
                    address = context * geometry.bank_words + 2 * local + half
                    for lane in range(4):
                        sector_value = int(source[4 * half + lane])
                        if first:
                            value = sector_value
                        else:
                            if not self.bank_defined[kind, address, lane]:
                                raise UndefinedRead("averaging read of an undefined bank word")
                            stored = int(self.banks[kind, address, lane])
                            value = average_lane(stored, sector_value, descriptor.shift)
                        self.banks[kind, address, lane] = value
                        self.bank_defined[kind, address, lane] = True
        self.valid[context] = True
        return first

    def observations(self, context, reader):
        geometry = self.geometry
        kinds = (0, 2) if reader == 0 else (1, 3)
        rows = []
        for kind in kinds:
            row = []
            for lag in range(geometry.lags):
                offset, lane = geometry.lag_place(lag)
                address = context * geometry.bank_words + offset
                if not self.bank_defined[kind, address, lane]:
                    raise UndefinedRead("solve read of an undefined bank word")
                row.append(int(self.banks[kind, address, lane]))
            rows.append(row)
        return rows

    def _solve(self, descriptor, first):
        templates = unpack_templates(self.template_bank, self.geometry)
        profile = unpack_profile(self.template_bank)
        flags = int(descriptor.overlong) * FLAG_OVERLONG
        flags |= int(self.uncommitted) * FLAG_UNCOMMITTED
        flags |= int(first) * FLAG_FIRST
        estimates = []
        for reader in range(2):
            estimate, zero_den, ratio_sat, est_sat, _ = solve_reader(
                templates, self.held, self.observations(descriptor.context, reader),
                profile, self.trim[reader])
            estimates.append(estimate)
            flags |= int(zero_den) * FLAG_ZERO_DEN[reader]
            flags |= int(ratio_sat) * FLAG_RATIO_SAT[reader]
            flags |= int(est_sat) * FLAG_EST_SAT[reader]
        return [header(TYPE_RECORD, 2, descriptor.context << 16 | descriptor.sequence),
                (estimates[0] & 0xFFFF) << 16 | (estimates[1] & 0xFFFF),
                flags]

    # OUTPUT FIFO DURING STALLS

    def stall_output(self):
        self.stalled = True
        self.fifo_used = 0

    def release_output(self):
        self.stalled = False
        self.fifo_used = 0
        if self.held_record is not None:
            self.records.append(self.held_record)
            self.held_record = None
        self._advance()

    def _room(self):
        return FIFO_WORDS - self.fifo_used

    def _emit_record(self, record):
        if self.stalled:
            room = self._room()
            if room < RECORD_WORDS <= room + FIFO_SLACK:
                raise OutcomeUncertain("record meets %d free words" % room)
            if room < RECORD_WORDS:
                self.held_record = record
                return
            self.fifo_used += RECORD_WORDS
        self.records.append(record)

    def _emit_response(self, packet):
        if self.stalled:
            if len(packet) > self._room():
                raise OutcomeUncertain("response would block the parser during a stall")
            self.fifo_used += len(packet)
        self.responses.append(packet)

    # PACKET REQUESTS

    def request(self, words, may_be_cut=False):
        """Execute one request packet. Returns the response packet or None."""
        first = words[0]
        opcode = first >> 28 & 0xF
        length = first >> 24 & 0xF
        address = first & 0xFFFFFF
        data = list(words[1:])
        response = None

        if may_be_cut:
            self._scratch(opcode, length, address, data)
            return None

        if opcode == OP_WRITE:
            count = min(length, len(data))
            for index in range(count):
                self._write(address, address + index, data[index])
            if length == 0 or len(data) != length:
                response = self._error(first)
        elif opcode == OP_READ:
            if length == 0 or data:
                response = self._error(first)
            else:
                response = [header(TYPE_READ, length, address)]
                response += [self._read(address, address + index) for index in range(length)]
        elif opcode == OP_STATUS:
            if data:
                response = self._error(first)
            else:
                response = [header(TYPE_STATUS, 4, 0)]
                response += [self._read_register(REG_STATUS + index) for index in range(4)]
        else:
            response = self._error(first)

        if response is not None:
            self._emit_response(response)
        return response

    def _scratch(self, opcode, length, address, data):
        """A packet that a reset may cut: only scratch skew entries may change."""
        if opcode == OP_WRITE:
            if length == 0 or len(data) != length:
                raise ModelError("a packet that may be cut must be well formed")
            for index in range(length):
                target = address + index
                if not REG_SKEW <= target < REG_SKEW + 32:
                    raise ModelError("a packet that may be cut may only write skew entries")
                self.undefined_registers.add(target)
        elif opcode == OP_READ:
            if length == 0 or data:
                raise ModelError("a packet that may be cut must be well formed")
        elif opcode != OP_STATUS or data:
            raise ModelError("a packet that may be cut must be well formed")

    def _error(self, first):
        self._count("packet_error")
        return [header(TYPE_ERROR, 0, first & 0xFFFFFF)]

    def _count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_LIMIT)
        if name not in ("packet_error", "dropped", "unsupported"):
            self.events.append(("framing", self.now, 0))

    def _read(self, start, address):
        region = region_of(start)
        if region is None or region_of(address) != region:
            return 0
        kind = region[0]
        if kind == "registers":
            return self._read_register(address - REGISTER_BASE)
        if kind == "templates":
            value = self.template_bank[address - TEMPLATE_BASE]
            if value is None:
                raise UndefinedRead("template word 0x%x read before written" % address)
            return value
        if kind == "bank":
            offset = address - BANK_BASE - region[1] * BANK_STRIDE
            word, lane = divmod(offset, 4)
            if not self.bank_defined[region[1], word, lane]:
                raise UndefinedRead("bank address 0x%x read before written" % address)
            return int(self.banks[region[1], word, lane]) & WORD_MASK
        word, lane = divmod(address - SNAPSHOT_BASE, 8)
        if not self.snapshot_defined[word, lane]:
            raise UndefinedRead("snapshot address 0x%x read before written" % address)
        return int(self.snapshot[word, lane]) & WORD_MASK

    def _write(self, start, address, value):
        region = region_of(start)
        if region is None or region_of(address) != region:
            return
        kind = region[0]
        if kind == "registers":
            self._write_register(address - REGISTER_BASE, value)
        elif kind == "templates":
            self.template_bank[address - TEMPLATE_BASE] = value & WORD_MASK
            self.uncommitted = True
        elif kind == "bank":
            offset = address - BANK_BASE - region[1] * BANK_STRIDE
            word, lane = divmod(offset, 4)
            self.banks[region[1], word, lane] = to_signed(value, 32)
            self.bank_defined[region[1], word, lane] = True

    def _read_register(self, offset):
        geometry = self.geometry
        if offset in self.undefined_registers:
            raise UndefinedRead("register 0x%x was written by a packet that may be cut" % offset)
        counters = self.counters
        if offset == REG_ID:
            return ID_VALUE
        if offset == REG_PARAM:
            return geometry.param
        if offset == REG_CTRL:
            return self.ctrl_shift
        if offset == REG_MAX_LEN:
            return self.max_len
        if offset == REG_TRIM:
            return (self.trim[0] & 0xFFF) | (self.trim[1] & 0xFFF) << 16
        if offset == REG_VALID:
            return sum(1 << context for context in range(32) if self.valid[context])
        if offset == REG_STATE:
            return int(self.uncommitted)
        if offset == REG_STATUS:
            return counters["orphan_end"] | counters["restart"] << 16
        if offset == REG_STATUS + 1:
            return counters["short"] | counters["overlong"] << 16
        if offset == REG_STATUS + 2:
            return counters["dropped"] | counters["packet_error"] << 16
        if offset == REG_STATUS + 3:
            return counters["unsupported"] | self.sequence << 16
        if REG_SLOT <= offset < REG_SLOT + geometry.slots:
            return self.slot_table[offset - REG_SLOT].register()
        if REG_SKEW <= offset < REG_SKEW + 32:
            return self.skew[offset - REG_SKEW]
        return 0

    def _write_register(self, offset, value):
        if offset == REG_CTRL:
            self.ctrl_shift = value & 7
        elif offset == REG_MAX_LEN:
            self.max_len = min(max(value & 0x7FFFF, MAX_LEN_FLOOR), MAX_LEN_CEILING)
        elif offset == REG_TRIM:
            self.trim = [to_signed(value, 12), to_signed(value >> 16, 12)]
        elif offset == REG_COMMIT:
            self.commit()
        elif offset == REG_VALID_CLEAR:
            for context in range(32):
                if value >> context & 1:
                    self.valid[context] = False
        elif REG_SKEW <= offset < REG_SKEW + 32:
            self.skew[offset - REG_SKEW] = value & 0x1F
            self.undefined_registers.discard(offset)

    def commit(self):
        # A commit here takes effect at once. The RTL runs commits and solves in
        # request order, except that a solve waiting when a commit ends goes
        # ahead of a commit requested while that one ran. Templates cannot be
        # written between two such commits, so both give the same adjugate and
        # the order changes no record.
        templates = unpack_templates(self.template_bank, self.geometry)
        self.held, self.held_shift, _ = commit_templates(templates)
        self.uncommitted = False
        self.events.append(("commit", self.now, 0))
