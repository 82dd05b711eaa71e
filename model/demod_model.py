RECEIVERS = 16
DRIVE_TONES = 16
FIRST_LISTEN = 20
LANES = 4
SLOTS = 8
TABLE_WORDS = 256
BASELINE_WORDS = RECEIVERS * DRIVE_TONES
BLOCK_VECTORS = 32
VECTOR_BEATS = 4
VECTOR_CYCLES = 144

# Frames in a case either follow in the next vector slot or after a long idle.
# The hop step of a frame ends after a back-to-back successor has started and
# before the frame after that, or within the long idle. A case may instead
# start a frame inside the hop step, after a given number of its hop beats.
BACK_TO_BACK_GAP = VECTOR_CYCLES
SETTLED_GAP = VECTOR_CYCLES + 10000

# REGISTER MAP
CTRL = 0x000
CONFIG = 0x004
STATUS = 0x008
DROPS = 0x00C
STALE = 0x010
BLOCKED = 0x014
FRAMES = 0x018
INFO = 0x01C
THRESH = 0x040
SCHED = 0x080
FREQ = 0x100
BL = 0x800
TT = 0x1000
TT_STRIDE = 0x400

# STATUS BITS
FRAME_ACTIVE = 1 << 0
HOP_BLOCKED = 1 << 2
STROBE_IN_FRAME = 1 << 3
STATUS_STICKY = 0x1E

CONFIG_STORED = 0x00070F77
SCHED_STORED = 0x9F9F9F9F
WORD = 0xFFFFFFFF
SUM_LIMIT = WORD


class TimingError(Exception):
    pass


class UnloadedMemory(Exception):
    pass


# ARITHMETIC
def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def negate10(value):
    return signed(-value, 10)


def phase(frequency, vector):
    return (frequency * vector) % 1024


def rotate(word, quadrant):
    cosine = signed(word, 10)
    sine = signed(word >> 16, 10)
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return negate10(sine), cosine
    if quadrant == 2:
        return negate10(cosine), negate10(sine)
    return sine, negate10(cosine)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def close_value(value, shift, baseline):
    return saturate(round_shift(value, shift) - baseline, 16)


def magnitude(in_phase, quadrature):
    larger = max(abs(in_phase), abs(quadrature))
    smaller = min(abs(in_phase), abs(quadrature))
    return larger + smaller // 2


def pack_result(first, second):
    beat = (first[0] & 0xFFFF) | (first[1] & 0xFFFF) << 16
    if second is not None:
        beat |= (second[0] & 0xFFFF) << 32 | (second[1] & 0xFFFF) << 48
    return beat


def pack_beat(samples):
    data = 0
    for index, sample in enumerate(samples):
        if not -512 <= sample <= 511:
            raise ValueError(f"sample {sample} is not 10-bit")
        data |= (sample & 0x3FF) << (10 * index)
    return data


def unpack_beat(data):
    return [signed(data >> (10 * index), 10) for index in range(4)]


def table_word(cosine, sine, spare=0):
    return (sine & 0x3FF) << 16 | (cosine & 0x3FF) | spare


# FIELDS
def config_fields(value):
    return {
        "blocks": (value & 0x7) + 1,
        "windows": ((value >> 4) & 0xF) + 1,
        "shift": (value >> 8) & 0xF,
        "slots": ((value >> 16) & 0x7) + 1,
    }


def config_value(blocks, windows, shift, slots):
    return (blocks - 1) | (windows - 1) << 4 | shift << 8 | (slots - 1) << 16


def sched_lanes(value):
    lanes = []
    for lane in range(LANES):
        field = (value >> (8 * lane)) & 0xFF
        lanes.append((bool(field & 0x80), field & 0x1F))
    return lanes


def sched_value(bins, valid=None):
    value = 0
    for lane, number in enumerate(bins):
        if number is None:
            continue
        on = True if valid is None else valid[lane]
        value |= (number & 0x1F | (0x80 if on else 0)) << (8 * lane)
    return value


class Exchange:
    def __init__(self, tone, listen):
        self.tone = tone
        self.listen = listen
        self.active_from = None

    def names(self, number):
        return number in (self.tone, self.listen)


class Frame:
    def __init__(self, index, table, config, schedule, start):
        self.index = index
        self.table = table
        self.shift = config["shift"]
        self.window_vectors = config["blocks"] * BLOCK_VECTORS
        self.windows = config["windows"]
        self.schedule = schedule
        self.scheduled = {number for _, _, number in schedule}
        self.samples = []
        self.beat_data = []
        self.last_time = start
        self.sums = {}

    def vectors(self):
        return self.windows * self.window_vectors


class Demodulator:
    def __init__(self, bins):
        if not 24 <= bins <= 30:
            raise ValueError("BINS must be 24 to 30")
        self.bins = bins
        self.result_beats = (bins + 1) // 2
        self.ctrl = 0
        self.config = 0
        self.status = 0
        self.stale = 0
        self.blocked = 0
        self.frames = 0
        self.thresh = [WORD] * DRIVE_TONES
        self.sched = [0] * SLOTS
        self.freq = [0] * bins
        self.baseline = [None] * BASELINE_WORDS
        self.tone = [[None] * TABLE_WORDS for _ in range(LANES)]

        self.results = []
        self.hops = []
        self.hop_log = []
        self.frame_tables = []
        self.exchanges = []
        self.collecting = None
        self.pending = None
        self.split = None
        self.started = 0
        self.next_slot = 0
        self.slot_time = 0
        self.slot_beats = 0

    # APB
    def running(self):
        return self.collecting is not None or self.pending is not None

    def write(self, address, data):
        address &= 0x1FFC
        data &= WORD
        running = self.running()

        if address == CTRL:
            self.ctrl = data & 1
        elif address == CONFIG:
            if running or config_fields(data)["shift"] > 12:
                return False
            self.config = data & CONFIG_STORED
        elif address == STATUS:
            self.status &= ~(data & STATUS_STICKY)
        elif address == DROPS:
            pass  # no drops in the model
        elif address == STALE:
            self.stale &= ~data & 0xFFFF
        elif address == BLOCKED:
            self.blocked &= ~data & 0xFFFF
        elif address in (FRAMES, INFO):
            raise ValueError("a write to a read-only register is not specified")
        elif THRESH <= address < THRESH + 4 * DRIVE_TONES:
            self.thresh[(address - THRESH) // 4] = data
        elif SCHED <= address < SCHED + 4 * SLOTS:
            if running or not self.sched_allowed(data):
                return False
            self.sched[(address - SCHED) // 4] = data & SCHED_STORED
        elif FREQ <= address < FREQ + 4 * self.bins:
            if running:
                return False
            self.freq[(address - FREQ) // 4] = data & 0x3FF
        elif BL <= address < BL + 4 * BASELINE_WORDS:
            self.baseline[(address - BL) // 4] = data
        elif TT <= address < TT + LANES * TT_STRIDE:
            if running:
                return False
            lane, word = divmod(address - TT, TT_STRIDE)
            self.tone[lane][word // 4] = data
        else:
            return False
        return True

    def read(self, address):
        address &= 0x1FFC

        if address == CTRL:
            return self.ctrl
        if address == CONFIG:
            return self.config
        if address == STATUS:
            return self.status | (FRAME_ACTIVE if self.running() else 0)
        if address == DROPS:
            return 0
        if address == STALE:
            return self.stale
        if address == BLOCKED:
            return self.blocked
        if address == FRAMES:
            return self.frames
        if address == INFO:
            return self.bins
        if THRESH <= address < THRESH + 4 * DRIVE_TONES:
            return self.thresh[(address - THRESH) // 4]
        if SCHED <= address < SCHED + 4 * SLOTS:
            return self.sched[(address - SCHED) // 4]
        if FREQ <= address < FREQ + 4 * self.bins:
            return self.freq[(address - FREQ) // 4]
        if BL <= address < BL + 4 * BASELINE_WORDS:
            return self.loaded(self.baseline[(address - BL) // 4], address)
        if TT <= address < TT + LANES * TT_STRIDE:
            if self.running():
                return None
            lane, word = divmod(address - TT, TT_STRIDE)
            return self.loaded(self.tone[lane][word // 4], address)
        return None

    def sched_allowed(self, value):
        named = [number for valid, number in sched_lanes(value) if valid]
        return len(set(named)) == len(named) and all(number < self.bins for number in named)

    @staticmethod
    def loaded(value, address):
        if value is None:
            raise UnloadedMemory(f"word at 0x{address:04X} was never written")
        return value

    # SAMPLE BUS
    def idle(self, cycles):
        if self.slot_beats:
            raise TimingError("an idle item may only come between vectors")
        self.next_slot += cycles
        if self.pending is not None and self.next_slot - self.pending.last_time >= SETTLED_GAP:
            self.hop_step(self.pending)

    def beat(self, data, strobe=False):
        if self.slot_beats == 0:
            self.slot_time = self.next_slot
            self.next_slot += VECTOR_CYCLES
        self.slot_beats = (self.slot_beats + 1) % VECTOR_BEATS

        if self.collecting is None:
            if not (strobe and self.ctrl & 1):
                return
            self.start_frame()
        elif strobe:
            self.status |= STROBE_IN_FRAME

        frame = self.collecting
        frame.beat_data.append(data)
        frame.last_time = self.slot_time
        if len(frame.beat_data) % VECTOR_BEATS == 0:
            vector = []
            for beat_data in frame.beat_data[-VECTOR_BEATS:]:
                vector.extend(unpack_beat(beat_data))
            frame.samples.append(vector)
            if len(frame.samples) % frame.window_vectors == 0:
                self.close_window(frame)
            if len(frame.samples) == frame.vectors():
                self.collecting = None
                self.pending = frame

    def finish(self):
        if self.collecting is not None:
            raise TimingError("the case ends inside a frame")
        if self.pending is not None:
            self.hop_step(self.pending)

    def start_in_hop_step(self, beats_before):
        # The next frame starts inside the pending frame's hop step, after that many of its hop beats.
        self.split = beats_before

    def start_frame(self):
        previous = self.pending
        split = self.split
        self.split = None
        if previous is None and split is not None:
            raise TimingError("no hop step is pending for the frame to start in")
        if previous is not None and split is None:
            gap = self.slot_time - previous.last_time
            if gap >= SETTLED_GAP:
                self.hop_step(previous)
                previous = None
            elif gap != BACK_TO_BACK_GAP:
                raise TimingError(f"frame starts {gap} cycles after the last one ended")

        schedule = []
        config = config_fields(self.config)
        for slot in range(config["slots"]):
            for lane, (valid, number) in enumerate(sched_lanes(self.sched[slot])):
                if valid:
                    schedule.append((slot, lane, number))
        table = list(self.freq)
        self.activate(self.started)

        # SPLIT HOP STEP
        # Its decisions do not depend on where the frame starts, only which exchanges the frame uses.
        if previous is not None and split is not None:
            made = len(self.exchanges)
            self.hop_step(previous)
            early = self.exchanges[made:made + split]
            if len(early) != split:
                raise TimingError(f"the hop step made {len(self.exchanges) - made} exchanges, not {split}")
            for exchange in early:
                table[exchange.tone], table[exchange.listen] = table[exchange.listen], table[exchange.tone]
                exchange.active_from = self.started
            previous = None

        self.collecting = Frame(self.started, table, config, schedule, self.slot_time)
        self.frame_tables.append(table)
        self.started += 1

        if previous is not None:
            self.hop_step(previous)

    def activate(self, frame):
        for exchange in self.exchanges:
            if exchange.active_from is None:
                exchange.active_from = frame

    # WINDOW CLOSE
    def close_window(self, frame):
        last = len(frame.samples)
        vectors = range(last - frame.window_vectors, last)
        for receiver in range(RECEIVERS):
            accumulators = [[0, 0] for _ in range(self.bins)]
            for vector in vectors:
                sample = frame.samples[vector][receiver]
                for _, lane, number in frame.schedule:
                    angle = phase(frame.table[number], vector)
                    word = self.tone[lane][angle & 0xFF]
                    if word is None:
                        raise UnloadedMemory(f"TT{lane} word {angle & 0xFF} was never written")
                    cosine, sine = rotate(word, angle >> 8)
                    accumulator = accumulators[number]
                    accumulator[0] = signed(accumulator[0] + sample * cosine, 28)
                    accumulator[1] = signed(accumulator[1] + sample * sine, 28)

            closed = []
            for number, (in_phase, quadrature) in enumerate(accumulators):
                base_i = base_q = 0
                if number < DRIVE_TONES:
                    word = self.baseline[DRIVE_TONES * receiver + number]
                    if word is None:
                        raise UnloadedMemory(f"BL word {DRIVE_TONES * receiver + number} was never written")
                    base_i = signed(word, 16)
                    base_q = signed(word >> 16, 16)
                result = (close_value(in_phase, frame.shift, base_i), close_value(quadrature, frame.shift, base_q))
                closed.append(result)
                if number < DRIVE_TONES or number >= FIRST_LISTEN:
                    total = frame.sums.get(number, 0) + magnitude(*result)
                    frame.sums[number] = min(total, SUM_LIMIT)

            for pair in range(self.result_beats):
                second = closed[2 * pair + 1] if 2 * pair + 1 < self.bins else None
                self.results.append(pack_result(closed[2 * pair], second))

    # TONE HOPPING
    def exempt(self, tone, frame):
        for exchange in self.exchanges:
            if exchange.names(tone):
                if exchange.active_from is None:
                    return "waiting"
                if exchange.active_from >= frame:
                    return "active"
        return None

    def listen_free(self, number, frame):
        for exchange in self.exchanges:
            if exchange.names(number):
                if exchange.active_from is None or exchange.active_from > frame:
                    return False
        return True

    def hop_step(self, frame):
        listen = range(FIRST_LISTEN, self.bins)
        step = {"frame": frame.index, "sums": dict(frame.sums), "events": []}
        for tone in range(DRIVE_TONES):
            over = frame.sums[tone] > self.thresh[tone]
            if not over:
                continue
            if tone not in frame.scheduled:
                step["events"].append(("unscheduled", tone))
                continue
            reason = self.exempt(tone, frame.index)
            if reason is not None:
                step["events"].append(("exempt_" + reason, tone))
                continue

            eligible = [number for number in listen if number in frame.scheduled and self.listen_free(number, frame.index)]
            if not eligible:
                self.blocked |= 1 << tone
                self.status |= HOP_BLOCKED
                step["events"].append(("blocked", tone))
                continue

            chosen = min(eligible, key=lambda number: (frame.sums[number], number))
            self.hops.append((tone, self.freq[chosen]))
            self.freq[tone], self.freq[chosen] = self.freq[chosen], self.freq[tone]
            self.stale |= 1 << tone
            self.exchanges.append(Exchange(tone, chosen))
            step["events"].append(("hop", tone, chosen, eligible))

        self.hop_log.append(step)
        self.frames = (self.frames + 1) & 0xFFFF
        self.pending = None
