from collections import defaultdict, deque

# BEAT GEOMETRY
CELLS = 64
SLICES = 4
SLICE_CELLS = CELLS // SLICES
PAGES = 6
WORDS = 256
COLUMNS = CELLS * WORDS
TABLE_SIZES = (32, 64, 128)

# CONFIGURATION ADDRESSES
ADDR_PAGE_OFFSET = 0x0000
ADDR_FILL = 0x0008
ADDR_NEXT_CLASS_MAP = 0x0010
ADDR_PREV_CLASS_MAP = 0x0011
ADDR_COUNT = 0x0100
ADDR_SAMPLE_ENABLE = 0x0200

# RESET VALUES
FILL_RESET = 0x3F
NEXT_CLASS_MAP_RESET = 0xFA50
PREV_CLASS_MAP_RESET = {0: 0x0, 1: 0xF0, 2: 0xFA50}
DEFAULT_LLR = (15, 9, 5, 2, -2, -5, -9, -15)

# UPDATE LOOP
EVENT_CREDITS = 4
QUEUE_DEPTH = 4
GENERATIONS = 4
COUNT_LIMIT = 65535
LLR_LIMIT = 31
RETURN_TO_CAPTURE = 5     # return beat transfer to event capture (loop cycle 0)
CAPTURE_TO_QUEUE = 2      # loop cycle 2
COUNT_WRITE_TO_PICK = 2   # COUNT write reaching the slice to the pick register
PICK_TO_UPDATE = 1        # loop cycle 4
UPDATE_TO_TABLE = 6       # loop cycle 10
PICK_TO_CREDIT = 3        # loop cycle 6, usable by a capture one edge later

# FAIL CODES
RETURN_NORMAL = 0x00
RETURN_FAILED = 0x01
RETURN_NO_LAST = 0xFF


def index_bits(entries):
    if entries not in TABLE_SIZES:
        raise ValueError(f"TABLE_ENTRIES must be one of {TABLE_SIZES}, not {entries}")
    return entries.bit_length() - 1


def prev_class_bits(entries):
    return index_bits(entries) - 5


def default_llr(entry):
    return DEFAULT_LLR[entry % 8]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# LLR FUNCTION

def log_value(x):
    if not 1 <= x <= COUNT_LIMIT:
        raise ValueError(f"log operand {x} outside 1 to {COUNT_LIMIT}")
    position = x.bit_length() - 1
    mantissa = ((16 * x) >> position) % 16
    return 16 * position + mantissa


def llr_of_counts(n0, n1):
    difference = log_value(n0 + 1) - log_value(n1 + 1)
    return max(-LLR_LIMIT, min(LLR_LIMIT, (difference + 4) // 8))


def saturate(a0, a1):
    if a0 == COUNT_LIMIT or a1 == COUNT_LIMIT:
        return a0 >> 1, a1 >> 1
    return a0, a1


# REGISTER DECODE

def decode(address, entries):
    if ADDR_PAGE_OFFSET <= address < ADDR_PAGE_OFFSET + PAGES:
        return "offset", address - ADDR_PAGE_OFFSET
    if address == ADDR_FILL:
        return "fill", None
    if address == ADDR_NEXT_CLASS_MAP:
        return "next_class_map", None
    if address == ADDR_PREV_CLASS_MAP:
        return "prev_class_map", None
    if ADDR_COUNT <= address < ADDR_COUNT + entries:
        return "count", address - ADDR_COUNT
    if address == ADDR_SAMPLE_ENABLE:
        return "sample_enable", None
    return None


class AlignerConfig:
    def __init__(self, entries):
        self.entries = entries
        self.class_bits = prev_class_bits(entries)
        self.offsets = [0] * PAGES
        self.fill = FILL_RESET
        self.next_class_map = NEXT_CLASS_MAP_RESET
        self.prev_class_map = PREV_CLASS_MAP_RESET[self.class_bits]

    def write(self, address, data):
        register = decode(address, self.entries)
        if register is None:
            return
        name, argument = register
        if name == "offset":
            self.offsets[argument] = signed(data, 9)
        elif name == "fill":
            self.fill = data & 0x3F
        elif name == "next_class_map":
            self.next_class_map = data & 0xFFFF
        elif name == "prev_class_map":
            self.prev_class_map = data & ((1 << (8 * self.class_bits)) - 1)

    def copy(self):
        other = AlignerConfig(self.entries)
        other.offsets = list(self.offsets)
        other.fill = self.fill
        other.next_class_map = self.next_class_map
        other.prev_class_map = self.prev_class_map
        return other


# INDEX FORMING

# bit x of the result is P[x + offset], or the fill bit outside the codeword
def neighbor_page(page, offset, fill):
    everything = (1 << COLUMNS) - 1
    if offset >= 0:
        shifted = page >> offset
        outside = ((1 << offset) - 1) << (COLUMNS - offset)
    else:
        shifted = (page << -offset) & everything
        outside = (1 << -offset) - 1
    return shifted | outside if fill else shifted & ~outside


# pages are six 16,384-bit integers, sense is 256 lists of 64 regions
def form_indices(pages, sense, config):
    bits = config.class_bits
    columns = []
    for page in range(PAGES):
        neighbor = neighbor_page(pages[page], config.offsets[page], (config.fill >> page) & 1)
        columns.append(format(neighbor, f"0{COLUMNS}b")[::-1])

    next_class = [(config.next_class_map >> (2 * state)) & 3 for state in range(8)]
    prev_class = [(config.prev_class_map >> (bits * state)) & ((1 << bits) - 1) for state in range(8)]
    indices = []
    for beat in range(WORDS):
        row = []
        for cell in range(CELLS):
            x = CELLS * beat + cell
            state_prev = int(columns[2][x] + columns[1][x] + columns[0][x], 2)
            state_next = int(columns[5][x] + columns[4][x] + columns[3][x], 2)
            row.append((next_class[state_next] << (3 + bits)) | (prev_class[state_prev] << 3) | sense[beat][cell])
        indices.append(row)
    return indices


# UPDATE LOOP

class ReturnBeat:
    def __init__(self, indices, bits, generation, fail=False):
        self.indices = indices
        self.bits = bits
        self.generation = generation
        self.fail = fail


class UpdateLoop:
    def __init__(self, entries):
        self.entries = entries
        self.edge = 0
        self.counts = [[0, 0] for _ in range(entries)]
        self.table = [default_llr(entry) for entry in range(entries)]
        self.credits = [[EVENT_CREDITS] * SLICES for _ in range(SLICES)]           # [source][owner]
        self.queues = [[deque() for _ in range(SLICES)] for _ in range(SLICES)]    # [owner][source]
        self.pointer = [0] * SLICES                                                # source 0 first after reset
        self.count_writes = [deque() for _ in range(SLICES)]
        self.generation = 0
        self.sense_since_advance = False
        self.packet_has_count = False
        self.sample_enable = 1
        self.start = 0

        self.samples = {}
        self.arrivals = defaultdict(list)
        self.updates = defaultdict(list)
        self.table_writes = defaultdict(list)
        self.credit_returns = defaultdict(list)

        self.write_log = []
        self.events_sent = 0
        self.events_dropped = 0

    # one clock edge
    def step(self, return_beat=None, config=None, sense_beat=False):
        edge = self.edge
        captured = self._sample(edge)
        self._pick(edge)
        self._update(edge)
        self._write_tables(edge)

        for source, owner in self.credit_returns.pop(edge, []):
            self.credits[source][owner] += 1
            assert self.credits[source][owner] <= EVENT_CREDITS

        for owner, source, event in self.arrivals.pop(edge, []):
            self.queues[owner][source].append(event)
            assert len(self.queues[owner][source]) <= QUEUE_DEPTH

        for owner, source, event in captured:
            self.arrivals[edge + CAPTURE_TO_QUEUE].append((owner, source, event))

        if config is not None:
            self._configure(edge, *config)

        tag = self.sense() if sense_beat else None

        if return_beat is not None and not return_beat.fail:
            self.samples[edge + RETURN_TO_CAPTURE] = (return_beat, self.start)
            self.start = (self.start + 1) % SLICE_CELLS

        self.edge += 1
        return tag

    def _sample(self, edge):
        captured = []
        due = self.samples.pop(edge, None)
        if due is None or not self.sample_enable:
            return captured
        beat, start = due
        for source in range(SLICES):
            for step in range(SLICE_CELLS):
                lane = (start + step) % SLICE_CELLS
                cell = SLICE_CELLS * source + lane
                entry = beat.indices[cell]
                owner = entry % SLICES
                if self.credits[source][owner] > 0:
                    self.credits[source][owner] -= 1
                    bit = (beat.bits >> cell) & 1
                    captured.append((owner, source, (entry, bit, beat.generation)))
                    self.events_sent += 1
                    break
        return captured

    def _pick(self, edge):
        for owner in range(SLICES):
            writes = self.count_writes[owner]
            if writes and writes[0][0] <= edge:
                _, entry, n0, n1 = writes.popleft()
                self.updates[edge + PICK_TO_UPDATE].append(("write", entry, (n0, n1)))
                continue
            for step in range(SLICES):
                source = (self.pointer[owner] + step) % SLICES
                queue = self.queues[owner][source]
                if not queue:
                    continue
                entry, bit, generation = queue.popleft()
                self.pointer[owner] = (source + 1) % SLICES
                self.credit_returns[edge + PICK_TO_CREDIT].append((source, owner))

                # a stale event still takes the pick cycle and moves the pointer
                if generation != self.generation:
                    self.events_dropped += 1
                else:
                    self.updates[edge + PICK_TO_UPDATE].append(("event", entry, bit))
                break

    def _update(self, edge):
        for kind, entry, value in self.updates.pop(edge, []):
            if kind == "write":
                a0, a1 = value
            else:
                a0, a1 = self.counts[entry]
                if value:
                    a1 += 1
                else:
                    a0 += 1
            a0, a1 = saturate(a0, a1)
            self.counts[entry] = [a0, a1]
            self.table_writes[edge + UPDATE_TO_TABLE].append((entry, llr_of_counts(a0, a1)))

    # every update is written, whatever the generation when it lands
    def _write_tables(self, edge):
        for entry, llr in self.table_writes.pop(edge, []):
            self.table[entry] = llr
            self.write_log.append((edge, entry, llr))

    def _configure(self, edge, address, data, last):
        register = decode(address, self.entries)
        if register is not None:
            name, entry = register
            if name == "count":
                # picks compare against the new generation from the next edge
                if not self.packet_has_count and self.sense_since_advance:
                    self.generation = (self.generation + 1) % GENERATIONS
                    self.sense_since_advance = False
                self.packet_has_count = True
                n0 = data & 0xFFFF
                n1 = (data >> 16) & 0xFFFF
                self.count_writes[entry % SLICES].append((edge + COUNT_WRITE_TO_PICK, entry, n0, n1))
            elif name == "sample_enable":
                self.sample_enable = data & 1
        if last:
            self.packet_has_count = False

    # index beat written into the ring, returns its generation
    def sense(self):
        self.sense_since_advance = True
        return self.generation

    # state queries
    def quiescent(self):
        pending = (self.samples, self.arrivals, self.updates, self.table_writes, self.credit_returns)
        if any(pending):
            return False
        if any(any(queue) for queues in self.queues for queue in queues):
            return False
        return not any(self.count_writes)

    def drain(self, limit=10000):
        taken = 0
        while not self.quiescent():
            self.step()
            taken += 1
            if taken > limit:
                raise RuntimeError("update loop did not drain")
        return taken

    # a lookup sees the writes of earlier edges only
    def lookup(self, entry, edge):
        value = default_llr(entry)
        for write_edge, written, llr in self.write_log:
            if written == entry and write_edge < edge:
                value = llr
        return value


# RETURNS

# (beat, last, fail) of every beat of one return
def return_shape(code):
    if code == RETURN_NORMAL:
        return [(beat, beat == WORDS - 1, False) for beat in range(WORDS)]
    if code == RETURN_FAILED:
        return [(0, True, True)]
    if code == RETURN_NO_LAST:
        return [(beat, False, False) for beat in range(WORDS)]
    end = code - 2
    if not 0 <= end < WORDS - 1:
        raise ValueError(f"fail code {code:#x} is not defined")
    return [(beat, beat == end, False) for beat in range(end + 1)]


# CASE SIMULATION

# The packets before codeword n reach the slices before the return of codeword n - 1 starts, because
# they follow its sense beats directly. That return is taken to end before the packets before n + 1.
def default_schedule(codewords, packet_slots):
    order = []
    for position in range(codewords + 1):
        if position in packet_slots:
            order.append(("packet", position))
        if position >= 1:
            order.append(("return", position - 1))
        if position < codewords:
            order.append(("sense", position))
    return order


# Each step of the order runs alone and the loop drains after it. Packets maps before_codeword to a
# list of packets of (address, data). The drain is counted in edges after a return's last beat.
def run_schedule(entries, indices, bits, fails, packets, order):
    loop = UpdateLoop(entries)
    tags = {}
    longest_drain = 0
    for kind, position in order:
        if kind == "packet":
            for packet in packets[position]:
                for number, (address, data) in enumerate(packet):
                    loop.step(config=(address, data, number == len(packet) - 1))
                loop.drain()
        elif kind == "sense":
            tags[position] = loop.sense()
        else:
            sent = loop.events_sent
            for beat, last, fail in return_shape(fails[position]):
                loop.step(return_beat=ReturnBeat(indices[position][beat], bits[position][beat], tags[position], fail))
            drain = loop.drain()
            if loop.events_sent > sent:
                longest_drain = max(longest_drain, drain)
    return loop, longest_drain
