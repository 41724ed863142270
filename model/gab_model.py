from dataclasses import dataclass, field

READ = 1
STORE = 2
STORE64 = 3
FETCH_ADD = 4
SWAP = 5
COMPARE_SWAP = 6
READ_DATA = 8
READ_ERROR = 9
STORE_ACK = 10
STORE_ERROR = 11
ATOMIC_DATA = 12
ATOMIC_ERROR = 13

REQUESTS = (READ, STORE, STORE64, FETCH_ADD, SWAP, COMPARE_SWAP)
ATOMICS = (FETCH_ADD, SWAP, COMPARE_SWAP)
RESPONSES = (READ_DATA, READ_ERROR, STORE_ACK, STORE_ERROR, ATOMIC_DATA, ATOMIC_ERROR)
FLIT_COUNT = {READ: 1, STORE: 1, STORE64: 3, FETCH_ADD: 1, SWAP: 1, COMPARE_SWAP: 1}

OKAY = 0
SLVERR = 2

MASK_48 = (1 << 48) - 1
MASK_64 = (1 << 64) - 1


@dataclass
class Flit:
    dest: int
    src: int
    opcode: int
    tag: int
    first: bool
    last: bool
    epoch: int
    data: int = 0

    def head(self):
        return (self.dest << 29 | self.src << 17 | self.opcode << 13 | self.tag << 5
                | int(self.first) << 4 | int(self.last) << 3 | self.epoch)

    @classmethod
    def from_head(cls, head, data=0):
        return cls(head >> 29 & 0xFFF, head >> 17 & 0xFFF, head >> 13 & 0xF, head >> 5 & 0xFF,
                   bool(head >> 4 & 1), bool(head >> 3 & 1), head & 7, data)


@dataclass
class Segment:
    valid: bool = False
    read_allowed: bool = False
    write_allowed: bool = False
    dest: int = 0
    base: int = 0
    limit: int = 0

    @classmethod
    def decode(cls, bits):
        return cls(bool(bits & 1), bool(bits >> 1 & 1), bool(bits >> 2 & 1), bits >> 4 & 0xFFF,
                   bits >> 16 & MASK_48, bits >> 64 & 0xFFFFFFFF)

    def encode(self):
        return (int(self.valid) | int(self.read_allowed) << 1 | int(self.write_allowed) << 2
                | self.dest << 4 | (self.base & MASK_48) << 16 | self.limit << 64)


def burst_bytes(addr, length, size):
    aligned = addr & ~((1 << size) - 1)
    return aligned, aligned + ((length + 1) << size) - 1


def beat_addresses(addr, length, size):
    aligned = addr & ~((1 << size) - 1)
    return [addr] + [aligned + (i << size) for i in range(1, length + 1)]


def translate(segment, addr, length, size, burst, write):
    """Return (dest, remote block or lane address) or None when the request gets SLVERR."""
    if size > 4:
        return None
    if burst != 1 and length != 0:
        return None
    first, last = burst_bytes(addr, length, size)
    if first >> 6 != last >> 6:
        return None
    if not segment.valid:
        return None
    if not (segment.write_allowed if write else segment.read_allowed):
        return None
    if last & 0xFFFFFFFF > segment.limit:
        return None
    remote = ((segment.base & ~0x3F) + (addr & 0xFFFFFFFF)) & MASK_48
    return segment.dest, remote


class Memory:
    def __init__(self):
        self.bytes = {}
        self.error_blocks = set()

    def read(self, addr, count):
        return bytes(self.bytes.get(addr + i, 0) for i in range(count))

    def write(self, addr, data, strobes):
        for i, value in enumerate(data):
            if strobes >> i & 1:
                self.bytes[addr + i] = value

    def read_word(self, addr):
        return int.from_bytes(self.read(addr, 8), "little")

    def write_word(self, addr, value):
        self.write(addr, value.to_bytes(8, "little"), 0xFF)

    def fails(self, addr):
        return addr >> 6 in self.error_blocks


@dataclass
class Read:
    id: int
    tag: int
    beats: list
    error: bool = False
    done: bool = False
    halves: list = field(default_factory=lambda: [None, None])
    ticks: int = 0
    timed_out: bool = False


@dataclass
class Write:
    id: int
    entry: int
    error: bool = False
    done: bool = False
    ticks: int = 0
    timed_out: bool = False


class Requester:
    def __init__(self, node, tags=256, entries=64, epoch=0):
        self.node = node
        self.tags = tags
        self.entries = entries
        self.epoch = epoch
        self.timeout = 0x100
        self.segments = [Segment() for _ in range(256)]
        self.outbox = []
        self.r_beats = []
        self.b_responses = []
        self.dropped = []
        self._forget()

    def _forget(self):
        self.reads = {}
        self.writes = {}
        self.held_tags = {}
        self.held_entries = {}
        self.read_order = {}
        self.write_order = []
        self.pending_write = None

    def core_reset(self):
        self._forget()
        self.outbox = []
        self.epoch = (self.epoch + 1) % 8

    def free_tag(self):
        for tag in range(self.tags):
            if tag not in self.reads and tag not in self.held_tags:
                return tag
        return None

    def free_entry(self):
        for entry in range(self.entries):
            if entry not in self.writes and entry not in self.held_entries:
                return entry
        return None

    # CPU port

    def ar(self, id, addr, length=0, size=4, burst=1):
        tag = self.free_tag()
        if tag is None:
            return None
        beats = beat_addresses(addr, length, size)
        read = Read(id, tag, beats)
        self.reads[tag] = read
        self.read_order.setdefault(id, []).append(tag)
        route = translate(self.segments[addr >> 32 & 0xFF], addr, length, size, burst, False)
        if route is None:
            read.error = True
            read.done = True
        else:
            dest, remote = route
            self.outbox.append(Flit(dest, self.node, READ, tag, True, True, self.epoch, remote & ~0x3F))
        self._drain_r()
        return tag

    def aw(self, id, addr, length=0, size=4, burst=1):
        if self.pending_write is not None:
            raise ValueError("the model takes one write at a time")
        entry = self.free_entry()
        if entry is None:
            return None
        write = Write(id, entry)
        self.writes[entry] = write
        self.write_order.append(entry)
        route = translate(self.segments[addr >> 32 & 0xFF], addr, length, size, burst, True)
        self.pending_write = (write, route, beat_addresses(addr, length, size), [])
        return entry

    def w(self, data, strobes, last):
        write, route, beats, received = self.pending_write
        received.append((data, strobes))
        if not last:
            return
        self.pending_write = None
        if route is None or len(received) != len(beats):
            write.error = True
            write.done = True
            self._drain_b()
            return
        dest, remote = route
        block = remote & ~0x3F
        if len(beats) == 1:
            lane = beats[0] >> 4 & 3
            data, strobes = received[0]
            payload = block + lane * 16 | strobes << 48 | data << 128
            self.outbox.append(Flit(dest, self.node, STORE, write.entry, True, True, self.epoch, payload))
            return
        image = bytearray(64)
        mask = 0
        for address, (data, strobes) in zip(beats, received):
            lane = address >> 4 & 3
            image[lane * 16:lane * 16 + 16] = data.to_bytes(16, "little")
            mask |= strobes << lane * 16
        low = int.from_bytes(image[:32], "little")
        high = int.from_bytes(image[32:], "little")
        self.outbox.append(Flit(dest, self.node, STORE64, write.entry, True, False, self.epoch, block | mask << 64))
        self.outbox.append(Flit(dest, self.node, STORE64, write.entry, False, False, self.epoch, low))
        self.outbox.append(Flit(dest, self.node, STORE64, write.entry, False, True, self.epoch, high))

    # response in

    def response(self, flit):
        reason = self._match(flit)
        if reason is not None:
            self.dropped.append((flit, reason))
        self._drain_r()
        self._drain_b()
        return reason

    def _match(self, flit):
        if flit.epoch != self.epoch:
            return "stale epoch"
        if flit.opcode in (READ_DATA, READ_ERROR):
            read = self.reads.get(flit.tag)
            if read is None or read.done:
                return "tag not waiting"
            if flit.opcode == READ_ERROR:
                read.error = True
                read.done = True
                return None
            half = 0 if flit.first else 1
            if read.halves[half] is not None:
                return "half already arrived"
            read.halves[half] = flit.data
            read.done = None not in read.halves
            return None
        if flit.opcode in (STORE_ACK, STORE_ERROR):
            write = self.writes.get(flit.tag & 0x3F)
            if write is None or write.done:
                return "entry not waiting"
            write.error = flit.opcode == STORE_ERROR
            write.done = True
            return None
        return "not a response"

    def tick(self):
        if self.timeout == 0:
            return
        for table, held in ((self.reads, self.held_tags), (self.writes, self.held_entries)):
            for key in list(held):
                held[key] += 1
                if held[key] == 3:
                    del held[key]
            for request in table.values():
                if request.done:
                    continue
                request.ticks += 1
                if request.ticks == 3:
                    request.error = True
                    request.done = True
                    request.timed_out = True
        self._drain_r()
        self._drain_b()

    def _drain_r(self):
        for id, order in self.read_order.items():
            while order and self.reads[order[0]].done:
                read = self.reads.pop(order.pop(0))
                block = b""
                if not read.error:
                    block = read.halves[0].to_bytes(32, "little") + read.halves[1].to_bytes(32, "little")
                for i, address in enumerate(read.beats):
                    lane = address >> 4 & 3
                    data = 0 if read.error else int.from_bytes(block[lane * 16:lane * 16 + 16], "little")
                    self.r_beats.append((id, data, SLVERR if read.error else OKAY, i == len(read.beats) - 1))
                if read.timed_out:
                    self.held_tags[read.tag] = 0

    def _drain_b(self):
        while self.write_order and self.writes[self.write_order[0]].done:
            write = self.writes.pop(self.write_order.pop(0))
            self.b_responses.append((write.id, SLVERR if write.error else OKAY))
            if write.timed_out:
                self.held_entries[write.entry] = 0


@dataclass
class Work:
    src: int
    opcode: int
    tag: int
    epoch: int
    flits: list


class Target:
    def __init__(self, node, memory=None):
        self.node = node
        self.memory = memory if memory is not None else Memory()
        self.open_packet = None
        self.queue = []
        self.responses = []
        self.dropped = []

    def core_reset(self):
        self.open_packet = None
        self.queue = []

    # request decode

    def take(self, flit):
        if flit.opcode not in REQUESTS:
            self.dropped.append((flit, "not a request"))
            return
        if flit.first:
            if self.open_packet is not None:
                self.dropped.append((self.open_packet.flits[0], "packet abandoned"))
            self.open_packet = Work(flit.src, flit.opcode, flit.tag, flit.epoch, [flit])
        elif self.open_packet is None:
            self.dropped.append((flit, "body flit with no open packet"))
            return
        else:
            self.open_packet.flits.append(flit)
        if flit.last:
            work = self.open_packet
            self.open_packet = None
            if len(work.flits) != FLIT_COUNT[work.opcode] or any(f.opcode != work.opcode for f in work.flits):
                self.dropped.append((work.flits[0], "wrong flit count"))
            else:
                self.queue.append(work)

    # service in arrival order

    def run(self):
        while self.queue:
            self._serve(self.queue.pop(0))

    def _respond(self, work, opcode, data=0, first=True, last=True):
        self.responses.append(Flit(work.src, self.node, opcode, work.tag, first, last, work.epoch, data))

    def _serve(self, work):
        payload = work.flits[0].data
        addr = payload & MASK_48
        memory = self.memory
        if work.opcode == READ:
            block = addr & ~0x3F
            if memory.fails(block):
                self._respond(work, READ_ERROR)
                return
            data = memory.read(block, 64)
            self._respond(work, READ_DATA, int.from_bytes(data[:32], "little"), True, False)
            self._respond(work, READ_DATA, int.from_bytes(data[32:], "little"), False, True)
        elif work.opcode == STORE:
            lane = addr & ~0xF
            if memory.fails(lane):
                self._respond(work, STORE_ERROR)
                return
            memory.write(lane, (payload >> 128).to_bytes(16, "little"), payload >> 48 & 0xFFFF)
            self._respond(work, STORE_ACK)
        elif work.opcode == STORE64:
            block = addr & ~0x3F
            if memory.fails(block):
                self._respond(work, STORE_ERROR)
                return
            image = work.flits[1].data.to_bytes(32, "little") + work.flits[2].data.to_bytes(32, "little")
            memory.write(block, image, payload >> 64 & MASK_64)
            self._respond(work, STORE_ACK)
        else:
            self._serve_atomic(work, addr, payload)

    def _serve_atomic(self, work, addr, payload):
        if addr & 7 or self.memory.fails(addr):
            self._respond(work, ATOMIC_ERROR)
            return
        operand = payload >> 64 & MASK_64
        old = self.memory.read_word(addr)
        if work.opcode == FETCH_ADD:
            new = (old + operand) & MASK_64
        elif work.opcode == SWAP:
            new = operand
        else:
            new = operand if old == payload >> 128 & MASK_64 else old
        self.memory.write_word(addr, new)
        self._respond(work, ATOMIC_DATA, old)


def atomic_payload(addr, operand=0, compare=0):
    return addr & MASK_48 | (operand & MASK_64) << 64 | (compare & MASK_64) << 128


def store_payload(lane_addr, data, strobes=0xFFFF):
    return lane_addr & MASK_48 | strobes << 48 | data << 128
