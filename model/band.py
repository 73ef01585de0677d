import heapq

from model import codes
from model import correlator
from model import decimator

CHANNELS = 48
CHUNK_SAMPLES = 64
SAMPLE_CLOCKS = 12
CHUNK_CLOCKS = CHUNK_SAMPLES * SAMPLE_CLOCKS
SLOT_CLOCKS = 16
MEMORY_CODE = 7

MASK16 = (1 << 16) - 1
MASK20 = (1 << 20) - 1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK256 = (1 << 256) - 1
ACCUMULATOR_BITS = 24
CHIP_ADDRESS_MASK = (1 << 18) - 1

# Slot timeline in clocks, counted from the chunk_done of the chunk before the
# frame. The frame's channels start at FRAME_START and slot c's load is decided at
# LOAD_DECISION + 16 c. The last beat of its record leaves RECORD_DELAY clocks
# after that decision, and its state words are written back WRITE_BACK_DELAY clocks
# after it.
FRAME_START = 746
LOAD_DECISION = 747
RECORD_DELAY = 52
WRITE_BACK_DELAY = 49

# REGISTERS (word addresses of the low halves)

ID = 0x0000
FREQ = 0x0010
CONTROL = 0x0012
EPOCH_LENGTH = 0x0014
SATURATION = 0x0016
CHUNK = 0x0018
ENABLE_LOW = 0x001A
ENABLE_HIGH = 0x001C
CHANNEL_BASE = 0x1000
CHANNEL_STRIDE = 0x40
ACC_OFFSET = 0x20

NCO = 'nco'
ACC = 'acc'

# Channel word fields: number -> (name, low bit, width)
NCO_FIELDS = {
    0: ('carrier_phase', 0, 32),
    1: ('carrier_rate', 32, 32),
    2: ('code_fraction', 64, 32),
    3: ('code_rate', 96, 32),
    4: ('chip_index', 128, 20),
    5: ('state', 148, 28),
    6: ('start_state', 176, 28),
    7: ('code_length', 204, 20),
    8: ('config', 224, 16),
    9: ('previous_chip', 240, 1),
}

ACC_FIELDS = {
    0: ('early_i', 0, 24),
    1: ('early_q', 24, 24),
    2: ('prompt_i', 48, 24),
    3: ('prompt_q', 72, 24),
    4: ('late_i', 96, 24),
    5: ('late_q', 120, 24),
    6: ('integration_count', 144, 20),
    7: ('integration_length', 164, 20),
    8: ('epoch_count', 184, 16),
    9: ('code_base', 200, 18),
}

SUM_NAMES = ('early_i', 'early_q', 'prompt_i', 'prompt_q', 'late_i', 'late_q')

# Record fields: name -> (low bit, width, signed)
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


# FIELD HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def field_table(memory):
    return ACC_FIELDS if memory == ACC else NCO_FIELDS


def unpack_word(memory, word):
    fields = {}
    for name, low, width in field_table(memory).values():
        fields[name] = (word >> low) & ((1 << width) - 1)
    return fields


def pack_word(memory, fields):
    word = 0
    for name, low, width in field_table(memory).values():
        word |= (fields.get(name, 0) & ((1 << width) - 1)) << low
    return word


def pack_record(fields):
    record = 0
    for name, (low, width, _) in RECORD_FIELDS.items():
        record |= (fields.get(name, 0) & ((1 << width) - 1)) << low
    return record


def unpack_record(record):
    fields = {}
    for name, (low, width, is_signed) in RECORD_FIELDS.items():
        value = (record >> low) & ((1 << width) - 1)
        fields[name] = signed(value, width) if is_signed else value
    return fields


def record_beats(record):
    return [(record >> (64 * b)) & ((1 << 64) - 1) for b in range(4)]


# ADDRESSES AND RING WRITES

def field_address(channel, memory, field):
    """Word address of the low half of a channel field."""
    offset = ACC_OFFSET if memory == ACC else 0
    return CHANNEL_BASE + CHANNEL_STRIDE * channel + offset + 2 * field


def decode_field_address(address, channels=CHANNELS):
    """Channel, memory and field of a channel field address, or None."""
    if address < CHANNEL_BASE or address & 1:
        return None
    relative = address - CHANNEL_BASE
    channel = relative // CHANNEL_STRIDE
    memory = ACC if relative & ACC_OFFSET else NCO
    field = (relative & 0x1F) >> 1
    if channel >= channels or field >= 10:
        return None
    return channel, memory, field


def field_writes(address, value):
    """The two ring writes of a 32-bit field, low half first."""
    return [(address, value & MASK16), (address + 1, (value >> 16) & MASK16)]


def channel_ring_writes(channel, nco, acc):
    """Ring writes (word address, 16-bit data) that load a channel's two state words.

    nco and acc are dictionaries keyed by the field names of NCO_FIELDS and
    ACC_FIELDS. Fields that are absent are written as 0.
    """
    writes = []
    for memory, values in ((NCO, nco), (ACC, acc)):
        for field, (name, _, width) in field_table(memory).items():
            value = values.get(name, 0) & ((1 << width) - 1)
            writes += field_writes(field_address(channel, memory, field), value)
    return writes


def strobe_clock(epoch, epoch_length):
    """Clock of the band epoch strobe that ends epoch `epoch` (0, 1, ...), in Band.write terms.

    Returns (chunk, clock). A write given a chunk and clock before these is seen by
    that strobe, so an enable written there starts the channel with the first chunk
    after the strobe.
    """
    sample = (epoch + 1) * epoch_length - 1
    chunk = sample // CHUNK_SAMPLES
    return chunk, SAMPLE_CLOCKS * (sample % CHUNK_SAMPLES + 1)


def enable_ring_writes(mask):
    return field_writes(ENABLE_LOW, mask & MASK32) + field_writes(ENABLE_HIGH, (mask >> 32) & MASK16)


# JOB ARITHMETIC

def dump_step(count, length, advance):
    """Integration count after a job, and whether the job ends an integration."""
    count += advance
    if count < length:
        return count, False
    count -= length
    if count >= length:
        count = 0
    return count, True


def record_code_phase(count, fraction):
    value = (count << 16) + (fraction >> 16)
    return min(value, (1 << 23) - 1)


def accumulate(accumulator, job_sum):
    return saturate(signed(accumulator, ACCUMULATOR_BITS) + job_sum, ACCUMULATOR_BITS)


def code_window(nco, acc, code_memory):
    """Window bits 0 to 15 and the generator state for the chip index after the job."""
    chip_index = nco['chip_index']
    advance = ((nco['code_fraction'] + (nco['code_rate'] << 6)) >> 32)
    code_type = nco['config'] & 0xF
    if code_type == MEMORY_CODE:
        if code_memory is None:
            raise ValueError('memory code without a code memory')
        address = (acc['code_base'] + chip_index) & CHIP_ADDRESS_MASK
        chips = code_memory.window(address) & 0x7FFF
        next_state = nco['state']
    else:
        chips, next_state = codes.window(code_type, nco['state'], nco['start_state'],
                                         chip_index, nco['code_length'], advance)
    return (chips << 1) | nco['previous_chip'], next_state, advance


def run_job(nco, acc, samples_i, samples_q, chunk, band_id, code_memory, revision='A'):
    """One job on one chunk. Updates nco and acc in place and returns a record or None."""
    window, next_state, advance = code_window(nco, acc, code_memory)
    code_type = nco['config'] & 0xF
    narrow = revision == 'B' and bool(nco['config'] >> 15 & 1)
    sums = correlator.job_sums(samples_i, samples_q, nco['carrier_phase'], nco['carrier_rate'],
                               nco['code_fraction'], nco['code_rate'], nco['chip_index'],
                               window, code_type, narrow)
    totals = [accumulate(acc[name], value) for name, value in zip(SUM_NAMES, sums)]

    fraction = (nco['code_fraction'] + (nco['code_rate'] << 6)) & MASK32
    nco['carrier_phase'] = (nco['carrier_phase'] + (nco['carrier_rate'] << 6)) & MASK32
    nco['code_fraction'] = fraction
    nco['chip_index'] = (nco['chip_index'] + advance) % nco['code_length']
    nco['state'] = next_state
    nco['previous_chip'] = (window >> advance) & 1

    count, dump = dump_step(acc['integration_count'], acc['integration_length'], advance)
    acc['integration_count'] = count
    record = None
    if dump:
        acc['epoch_count'] = (acc['epoch_count'] + 1) & MASK16
        fields = dict(zip(SUM_NAMES, totals))
        fields.update(
            band=band_id,
            constellation=(nco['config'] >> 4) & 3,
            slot=(nco['config'] >> 6) & 0xF,
            code_phase=record_code_phase(count, fraction),
            code_rate=(nco['code_rate'] >> 14) & MASK16,
            carrier_rate=(nco['carrier_rate'] >> 16) & MASK16,
            time_tag=chunk & MASK24,
            epoch_count=acc['epoch_count'],
        )
        record = fields
        totals = [0] * 6
    for name, value in zip(SUM_NAMES, totals):
        acc[name] = value & MASK24
    return record


# PARTITION

class Band:
    """Sequencer behaviour of one partition on its decimated samples.

    Register writes are timed in clocks: write(address, value, chunk, clock) is a
    core-bus request `clock` clocks after the chunk_done of chunk `chunk` - 1. Output
    sample 64 chunk + i leaves the decimator 12 (i + 1) clocks after that chunk_done.
    Channel words can also be preset with set_channel before the run.
    """

    def __init__(self, band_id=0, epoch_length=75000, slot_offset=None, code_memory=None,
                 revision='A', lanes=4):
        self.band_id = band_id
        # 12 channels a lane; jobs are packed at sample granularity, so channel c
        # starts 64 c / lanes clocks into the frame.
        self.lanes = lanes
        self.channels = 12 * lanes
        self.code_memory = code_memory
        self.revision = revision
        self.registers = {
            FREQ: 0,
            CONTROL: (band_id * 4 if slot_offset is None else slot_offset) << 4,
            EPOCH_LENGTH: epoch_length,
            ENABLE_LOW: 0,
            ENABLE_HIGH: 0,
        }
        self.nco = [0] * self.channels
        self.acc = [0] * self.channels
        self.armed = 0
        self.starting = 0
        self.active = 0
        self.first = 0
        self.pending = [[] for _ in range(self.channels)]
        self.writes = []
        self.epoch_position = 0
        self.record_clocks = []
        self.write_backs = [[] for _ in range(self.channels)]

    # CONFIGURATION

    def set_channel(self, channel, nco=None, acc=None):
        if nco is not None:
            self.nco[channel] = pack_word(NCO, nco)
        if acc is not None:
            self.acc[channel] = pack_word(ACC, acc)

    def channel_fields(self, channel):
        return unpack_word(NCO, self.nco[channel]), unpack_word(ACC, self.acc[channel])

    def write(self, address, value, chunk=0, clock=0):
        self.writes.append((CHUNK_CLOCKS * chunk - 1 + clock, address, value & MASK32))

    @property
    def enable(self):
        high = self.registers[ENABLE_HIGH] & ((1 << (self.channels - 32)) - 1)
        return self.registers[ENABLE_LOW] | high << 32

    @property
    def slot_offset(self):
        return (self.registers[CONTROL] >> 4) & 0xF

    def running(self):
        return (self.armed | self.starting | self.active) & self.enable

    # EVENTS

    def _register_write(self, address, value):
        if address in (FREQ, CONTROL, EPOCH_LENGTH, ENABLE_LOW, ENABLE_HIGH):
            self.registers[address] = value
        enable = self.enable
        self.armed &= enable
        self.starting &= enable
        self.active &= enable
        self.first &= enable
        for channel in range(self.channels):
            if not enable >> channel & 1 and self.pending[channel]:
                for memory, field, data in self.pending[channel]:
                    self._merge(channel, memory, field, data)
                self.pending[channel] = []

    def _field_write(self, address, value):
        decoded = decode_field_address(address, self.channels)
        if decoded is None:
            return
        channel, memory, field = decoded
        if self.running() >> channel & 1:
            self.pending[channel].append((memory, field, value))
        else:
            self._merge(channel, memory, field, value)

    def _merge(self, channel, memory, field, value):
        _, low, width = field_table(memory)[field]
        mask = ((1 << width) - 1) << low
        if memory == ACC:
            self.acc[channel] = (self.acc[channel] & ~mask & MASK256) | ((value << low) & mask)
        else:
            self.nco[channel] = (self.nco[channel] & ~mask & MASK256) | ((value << low) & mask)

    def _sample(self, sample):
        if self.epoch_position == (self.registers[EPOCH_LENGTH] & MASK20) - 1:
            self.epoch_position = 0
            self.armed |= self.enable & ~self.active & ~self.starting
        else:
            self.epoch_position = (self.epoch_position + 1) & MASK20
        if sample % CHUNK_SAMPLES == CHUNK_SAMPLES - 1:
            self.starting = (self.starting | self.armed) & self.enable
            self.armed = 0
            return True
        return False

    def _frame_start(self):
        enable = self.enable
        self.active = (self.active | self.starting) & enable
        self.first = (self.first | self.starting) & enable
        self.starting = 0

    def _load(self, channel, chunk, samples_i, samples_q):
        if not (self.active & self.enable) >> channel & 1:
            return None
        nco, acc = self.channel_fields(channel)
        if self.first >> channel & 1:
            self.first &= ~(1 << channel)
            for name in SUM_NAMES + ('integration_count', 'epoch_count'):
                acc[name] = 0
            self.acc[channel] = pack_word(ACC, acc)
        for memory, field, data in self.pending[channel]:
            self._merge(channel, memory, field, data)
        self.pending[channel] = []
        nco, acc = self.channel_fields(channel)
        low = CHUNK_SAMPLES * chunk
        record = run_job(nco, acc, samples_i[low:low + CHUNK_SAMPLES],
                         samples_q[low:low + CHUNK_SAMPLES], chunk, self.band_id,
                         self.code_memory, self.revision)
        self.nco[channel] = pack_word(NCO, nco)
        self.acc[channel] = pack_word(ACC, acc)
        if record is None:
            return None
        record['channel'] = channel
        return pack_record(record)

    # RUN

    def run_adc(self, adc_i_codes, adc_q_codes):
        """run() on the decimator model's output, with FREQ and CONTROL as set before the run."""
        gain_shift = self.registers[CONTROL] & 7
        samples_i, samples_q, _ = decimator.decimate(adc_i_codes, adc_q_codes,
                                                     self.registers[FREQ], gain_shift)
        return self.run([int(x) for x in samples_i], [int(x) for x in samples_q])

    def run(self, samples_i, samples_q):
        """Records (chunk, 256-bit record) of every job on the complete chunks, in order.

        A register write is seen from the clock after its request. A field write to a
        channel that runs or is about to start, as seen in the clock of the request,
        goes into the channel's next load decided from that clock on. Any other field
        write takes effect at once.
        """
        chunks = len(samples_i) // CHUNK_SAMPLES
        queue = []
        sequence = 0

        def push(clock, order, kind, *arguments):
            nonlocal sequence
            sequence += 1
            heapq.heappush(queue, (clock, order, sequence, kind, arguments))

        for clock, address, value in self.writes:
            if address >= CHANNEL_BASE:
                push(clock, 0, 'field', address, value)
            else:
                push(clock + 1, 0, 'register', address, value)
        if chunks:
            push(SAMPLE_CLOCKS - 1, 1, 'sample', 0)

        records = []
        while queue:
            clock, _, _, kind, arguments = heapq.heappop(queue)
            if kind == 'register':
                self._register_write(*arguments)
            elif kind == 'field':
                self._field_write(*arguments)
            elif kind == 'sample':
                sample = arguments[0]
                chunk_done = self._sample(sample)
                chunk = sample // CHUNK_SAMPLES
                if chunk_done and chunk + 1 < chunks:
                    offset = self.slot_offset
                    push(clock + FRAME_START + offset, 2, 'frame')
                    for channel in range(self.channels):
                        start = CHUNK_SAMPLES * channel // self.lanes
                        decision = clock + LOAD_DECISION + offset + start
                        push(decision, 3, 'load', channel, chunk + 1)
                if sample + 1 < chunks * CHUNK_SAMPLES:
                    push(clock + SAMPLE_CLOCKS, 1, 'sample', sample + 1)
            elif kind == 'frame':
                self._frame_start()
            elif kind == 'load':
                channel, chunk = arguments
                record = self._load(channel, chunk, samples_i, samples_q)
                if (self.active & self.enable) >> channel & 1:
                    self.write_backs[channel].append((clock + WRITE_BACK_DELAY, self.nco[channel], self.acc[channel]))
                if record is not None:
                    push(clock + RECORD_DELAY, 4, 'record', chunk, record)
            else:
                records.append(arguments)
                self.record_clocks.append(clock)
        return records
