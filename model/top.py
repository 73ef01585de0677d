CODE_WORDS = 2048
WORD_CHIPS = 128
WINDOW_CHIPS = 15
COPY_CHIPS = 128
CHIP_ADDRESS_BITS = 18
MASK128 = (1 << 128) - 1
WINDOW_MASK = (1 << WINDOW_CHIPS) - 1
MASK256 = (1 << 256) - 1

GPS = 0
GALILEO = 1
BEIDOU = 2
GLONASS = 3
SEGMENTS = 8
GLONASS_SLOTS = range(-7, 7)

BUFFER_RECORDS = 512
FIFO_RECORDS = 2

UNCONTENDED_ROUND_TRIP = 4


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def shift_round_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# RECORD FIELDS

# name: (low bit, width, signed)
RECORD_FIELDS = {
    'early_i': (0, 24, True),
    'early_q': (24, 24, True),
    'prompt_i': (48, 24, True),
    'prompt_q': (72, 24, True),
    'late_i': (96, 24, True),
    'late_q': (120, 24, True),
    'channel': (144, 6, False),
    'band': (150, 2, False),
    'constellation': (152, 2, False),
    'slot': (154, 4, True),
    'saturation_flag': (158, 1, False),
    'reserved_flag': (159, 1, False),
    'code_phase': (160, 24, True),
    'code_rate': (184, 16, False),
    'carrier_rate': (200, 16, True),
    'time_tag': (216, 24, False),
    'epoch_count': (240, 16, False),
}


def record_field(record, name):
    low, width, is_signed = RECORD_FIELDS[name]
    value = (record >> low) & ((1 << width) - 1)
    return signed(value, width) if is_signed else value


def set_record_field(record, name, value):
    low, width, _ = RECORD_FIELDS[name]
    mask = ((1 << width) - 1) << low
    return (record & ~mask & MASK256) | ((value << low) & mask)


def pack_record(**fields):
    record = 0
    for name, value in fields.items():
        record = set_record_field(record, name, value)
    return record


def unpack_record(record):
    return {name: record_field(record, name) for name in RECORD_FIELDS}


def record_beats(record):
    return [(record >> (64 * b)) & ((1 << 64) - 1) for b in range(4)]


def record_from_beats(beats):
    return sum(beat << (64 * b) for b, beat in enumerate(beats))


# CODE MEMORY

class CodeMemory:
    def __init__(self):
        self.words = [0] * CODE_WORDS

    def write(self, word, value):
        self.words[word % CODE_WORDS] = value & MASK128

    def read(self, word):
        return self.words[word % CODE_WORDS]

    def window(self, address):
        word = (address >> 7) % CODE_WORDS
        offset = address % WORD_CHIPS
        pair = self.words[word] | (self.words[(word + 1) % CODE_WORDS] << WORD_CHIPS)
        return (pair >> offset) & WINDOW_MASK

    def chip(self, address):
        word = (address >> 7) % CODE_WORDS
        return (self.words[word] >> (address % WORD_CHIPS)) & 1

    def store_code(self, base, chips):
        # The copy of the first chips keeps every window of the code inside memory.
        stored = list(chips) + list(chips[:COPY_CHIPS])
        if base + len(stored) > CODE_WORDS * WORD_CHIPS:
            raise ValueError('code does not fit the code memory')
        for i, chip in enumerate(stored):
            address = base + i
            word = address >> 7
            bit = 1 << (address % WORD_CHIPS)
            if chip:
                self.words[word] |= bit
            else:
                self.words[word] &= ~bit & MASK128
        return base + len(stored)


def code_window(memory, code_base, chip_index):
    return memory.window(code_base + chip_index)


# DELAY TABLES

class DelayTables:
    def __init__(self):
        self.segments = {c: [(0, 0)] * SEGMENTS for c in (GPS, GALILEO, BEIDOU)}
        self.glonass = {k: (0, 0) for k in GLONASS_SLOTS}

    def set_segment(self, constellation, segment, slope, offset):
        entries = list(self.segments[constellation])
        entries[segment] = (saturate(slope, 16), saturate(offset, 16))
        self.segments[constellation] = entries

    def set_slot(self, slot, slope, offset):
        self.glonass[slot] = (saturate(slope, 16), saturate(offset, 16))

    def entry(self, constellation, slot, carrier_rate):
        if constellation == GLONASS:
            return self.glonass.get(slot, (0, 0))
        segment = (carrier_rate & 0xFFFF) >> 13
        return self.segments[constellation][segment]

    def registers(self):
        # Word address of each table field and its 32-bit value
        values = {}
        for constellation in (GPS, GALILEO, BEIDOU):
            for s, (slope, offset) in enumerate(self.segments[constellation]):
                address = 0x0100 + 0x10 * constellation + 2 * s
                values[address] = ((slope & 0xFFFF) << 16) | (offset & 0xFFFF)
        for k in GLONASS_SLOTS:
            slope, offset = self.glonass[k]
            values[0x0130 + 2 * (k + 7)] = ((slope & 0xFFFF) << 16) | (offset & 0xFFFF)
        return values

    def write_register(self, address, value):
        slope = signed(value >> 16, 16)
        offset = signed(value, 16)
        if 0x0100 <= address < 0x0130 and address % 2 == 0:
            index = (address - 0x0100) // 2
            self.set_segment(index // SEGMENTS, index % SEGMENTS, slope, offset)
        elif 0x0130 <= address < 0x0130 + 2 * len(GLONASS_SLOTS) and address % 2 == 0:
            self.set_slot((address - 0x0130) // 2 - 7, slope, offset)
        else:
            raise ValueError('not a delay table address')


# GROUP DELAY CORRECTION

def group_delay(tables, constellation, slot, carrier_rate):
    slope, offset = tables.entry(constellation, slot, carrier_rate)
    if constellation == GLONASS:
        delay = offset + ((slope * signed(carrier_rate, 16)) >> 16)
    else:
        x = carrier_rate & 0x1FFF
        delay = offset + ((slope * x) >> 13)
    return saturate(delay, 16)


def phase_correction(delay, code_rate):
    return shift_round_even(delay * code_rate, 10)


def corrected_phase(tables, code_phase, code_rate, carrier_rate, constellation, slot):
    delay = group_delay(tables, constellation, slot, carrier_rate)
    return saturate(code_phase + phase_correction(delay, code_rate), 24)


def correct_record(tables, record):
    phase = corrected_phase(
        tables,
        record_field(record, 'code_phase'),
        record_field(record, 'code_rate'),
        record_field(record, 'carrier_rate'),
        record_field(record, 'constellation'),
        record_field(record, 'slot'),
    )
    return set_record_field(record, 'code_phase', phase & 0xFFFFFF)


# CODE ARBITER

def code_round_trips(requests, last_grant=3):
    # requests: (cycle, partition) with code_req_valid high at the partition's output.
    # Returns the round trip of each request, in the order given.
    arrivals = sorted(range(len(requests)), key=lambda i: requests[i][0])
    pending = {}
    latency = [None] * len(requests)
    cycle = min((c for c, _ in requests), default=0) + 1
    next_arrival = 0
    while next_arrival < len(arrivals) or pending:
        while next_arrival < len(arrivals):
            i = arrivals[next_arrival]
            if requests[i][0] + 1 != cycle:
                break
            partition = requests[i][1]
            if partition in pending:
                raise ValueError('second request of partition %d outstanding' % partition)
            pending[partition] = i
            next_arrival += 1
        for step in range(1, 5):
            candidate = (last_grant + step) % 4
            if candidate in pending:
                i = pending.pop(candidate)
                latency[i] = cycle - requests[i][0] + UNCONTENDED_ROUND_TRIP - 1
                last_grant = candidate
                break
        cycle += 1
    return latency


# DUMP BUFFER

class DumpBuffer:
    # Count of records kept and dropped at the buffer, with the output FIFO stalled or not.
    def __init__(self, capacity=BUFFER_RECORDS):
        self.capacity = capacity
        self.records = []
        self.dropped = 0

    def push(self, record):
        if len(self.records) >= self.capacity:
            self.dropped = min(self.dropped + 1, (1 << 32) - 1)
            return False
        self.records.append(record)
        return True

    def pop(self):
        return self.records.pop(0)

    def level(self):
        return len(self.records)
