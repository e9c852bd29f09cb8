"""Reference model of the vertex reuse cache at its ports."""

from collections import deque
from dataclasses import dataclass, field
import random

SLICES = 8
SETS = 64
WAYS = 8
LANES = 3
QUEUE_DEPTH = 32
FIFO_DEPTH = 8
MISS_ENTRIES = 40
OUTPUT_BUFFER = 8
SEQ_MODULO = 256
AGE_OLD_MIN = 1
AGE_OLD_MAX = 224
SCRUB_LAG_LIMIT = 8
SCRUB_AGE_OFFSET = 64
INVALIDATE_CYCLES = 64
MASK32 = 0xFFFFFFFF

# Edges after the index transfer, as the interface fixes them
TAG_READ_EDGE = 3
RESULT_EDGE = 7
REQUEST_RISE_EDGE = 8
ARRIVAL_DELAY = 3
BROADCAST_DELAY = 4
RETIRE_EDGES = 7
HEAD_DELAY = 2
RETIRE_WINDOW = 3


def index_hash(index):
    return ((index & 0x1FF) ^ ((index >> 9) & 0x1FF) ^ ((index >> 18) & 0x1FF)
            ^ ((index >> 27) & 0x1F))


def slice_of(index):
    return index_hash(index) & 7


def set_of(index):
    return index_hash(index) >> 3


def index_for(slice_number, set_number, remainder):
    """An index with the given remainder that lands in the given slice and set."""
    upper = (remainder << 9) & MASK32
    fold = index_hash(upper)
    low = fold ^ ((set_number << 3) | slice_number)
    return upper | low


def position(index):
    """Words x, y, z, w of the position that the shader returns for an index."""
    x = index & MASK32
    y = (index * 0x9E3779B1) & MASK32
    z = (((index << 13) | (index >> 19)) & MASK32) ^ 0x5EED0000
    w = ~index & MASK32
    return (x, y, z, w)


def pack_position(index):
    x, y, z, w = position(index)
    return x | (y << 32) | (z << 64) | (w << 96)


def pack_primitive(indices):
    value = 0
    for lane, index in enumerate(indices):
        value |= pack_position(index) << (128 * lane)
    return value


def is_old(head, age):
    return AGE_OLD_MIN <= (head - age) % SEQ_MODULO <= AGE_OLD_MAX


@dataclass
class Triangle:
    indices: tuple
    batch: int = 0
    draw_start: bool = False


class PortError(Exception):
    pass


class Hang(Exception):
    pass


class FunctionalModel:
    """What the ports must show, whatever the pipeline's timing."""

    def __init__(self, miss_entries=MISS_ENTRIES):
        self.miss_entries = miss_entries
        self.reset()

    def reset(self):
        self.queue = deque()
        self.live = {}
        self.fetching = {}
        self.outstanding = {}
        self.loaded = set()
        self.older_than_draw = None
        self.counters = dict.fromkeys(
            ("TRIANGLES_IN", "TRIANGLES_OUT", "MISSES", "FILLS_DROPPED", "DRAWS"), 0)

    def _drained_for_draw(self):
        if self.outstanding:
            raise PortError("a draw start went ahead with requests outstanding")
        self.loaded.clear()
        self.older_than_draw = None

    def accept(self, triangle):
        """A draw start clears the tags once every older triangle has left."""
        if triangle.draw_start:
            self.counters["DRAWS"] += 1
            self.older_than_draw = len(self.queue)
            if not self.queue:
                self._drained_for_draw()
        self.queue.append(triangle)
        for index in triangle.indices:
            self.live[index] = self.live.get(index, 0) + 1
        self.counters["TRIANGLES_IN"] += 1

    def request(self, index, tag):
        if self.live.get(index, 0) == 0:
            raise PortError(f"request for index {index:#x} that no queued triangle needs")
        if index in self.fetching:
            raise PortError(f"second request for index {index:#x} while it is fetched")
        if tag in self.outstanding:
            raise PortError(f"tag {tag:#x} reused while outstanding")
        if tag >> 6 != slice_of(index):
            raise PortError(f"tag {tag:#x} names another slice than index {index:#x}")
        if tag & 0x3F >= self.miss_entries:
            raise PortError(f"tag {tag:#x} names no miss entry")
        self.outstanding[tag] = index
        self.fetching[index] = tag
        self.loaded.add(index)
        self.counters["MISSES"] += 1

    def fill(self, tag):
        """Returns the fill data, or None for a fill that the block drops."""
        index = self.outstanding.pop(tag, None)
        if index is None:
            self.counters["FILLS_DROPPED"] += 1
            return None
        del self.fetching[index]
        return pack_position(index)

    def primitive(self, data, batch):
        if not self.queue:
            raise PortError("primitive with no triangle queued")
        triangle = self.queue.popleft()
        for index in triangle.indices:
            if index not in self.loaded:
                raise PortError(f"index {index:#x} left without a request since the tags were cleared")
            self.live[index] -= 1
            if self.live[index] == 0:
                del self.live[index]
        if data != pack_primitive(triangle.indices) or batch != triangle.batch:
            raise PortError(f"primitive for {triangle.indices} carries wrong data or batch")
        self.counters["TRIANGLES_OUT"] += 1
        if self.older_than_draw is not None:
            self.older_than_draw -= 1
            if self.older_than_draw == 0:
                self._drained_for_draw()

    def expected_counters(self):
        """Register values once the block is idle: every lookup is a hit or a miss."""
        values = dict(self.counters)
        values["HITS"] = 3 * values["TRIANGLES_IN"] - values["MISSES"]
        return values


@dataclass
class Way:
    valid: bool = False
    index: int = 0
    age: int = 0


@dataclass
class Entry:
    index: int
    set_number: int
    way: int
    fill_edge: int = None

    @property
    def pair(self):
        return (self.way ^ self.set_number) & 1


@dataclass
class Lookup:
    triangle: "Flight"
    lane: int
    index: int
    slice_number: int
    set_number: int
    arrive_edge: int = 0
    issue_edge: int = None
    entry: Entry = None
    way: int = None
    hit: bool = None
    ready_edge: int = None


@dataclass
class Flight:
    triangle: Triangle
    seq: int = 0
    accept_edge: int = 0
    allocate_edge: int = None
    lookups: list = field(default_factory=list)
    read_edges: dict = field(default_factory=dict)
    buffered: bool = False
    load_edge: int = None
    leave_edge: int = None
    head_edge: int = None

    def complete_edge(self):
        edges = [lookup.ready_edge for lookup in self.lookups]
        return None if None in edges else max(edges)


class SliceState:

    def __init__(self, number, miss_entries):
        self.number = number
        self.fifo = deque()
        self.credits_used = 0
        self.credit_returns = deque()
        self.tags = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.entries = [None] * miss_entries
        self.requests = deque()
        self.scrub_set = 0
        self.scrub_owed = 0
        self.stalled = False
        self.retrying = False
        self.waits_for_way = False
        self.reads = {}
        self.writes = deque()

    def busy_entry(self, set_number, way):
        for entry in self.entries:
            if entry and entry.set_number == set_number and entry.way == way:
                return entry
        return None

    def free_entry(self):
        for number, entry in enumerate(self.entries):
            if entry is None:
                return number
        return None


class PipelineModel:
    """Cycle model of the plan's pipeline, edge by edge, with full forwarding.

    It follows the specification's rules: the victim is the lowest-numbered
    invalid way, else the lowest-numbered old one, a stalled lookup retries
    every other tag cycle, the arbiter takes one request a clock from any
    slice, and the retire scheduler loads complete triangles one per clock into a
    window of three that competes for the slices oldest first. Way w of set s
    is in data-store pair w[0] ^ s[0]. A fill is written on the edge that its
    entry records it, unless a retire read or an earlier fill takes its pair,
    and otherwise on the first edge that leaves its pair free. The entry is
    free from the edge of that write.

    Flaws put back faults that the design review found, so that the tests can
    show that a workload exposes them: "invalid_ages" (an invalid way takes the
    age test, O2 and L5), "no_scrub" (O2) and "scrub_yields" (a stalled lookup
    is retried every cycle, ahead of the scrub even when it is behind).
    """

    def __init__(self, triangles, shader_latency=lambda number, rng: 8, prim_ready=lambda edge: True,
                 shreq_ready=lambda edge: True, idx_valid=lambda edge: True, miss_entries=MISS_ENTRIES,
                 output_buffer=OUTPUT_BUFFER, seed=1, start_seq=0, flaws=()):
        self.stream = deque(Triangle(*t) if isinstance(t, tuple) else t for t in triangles)
        self.shader_latency = shader_latency
        self.prim_ready = prim_ready
        self.shreq_ready = shreq_ready
        self.idx_valid = idx_valid
        self.miss_entries = miss_entries
        self.output_buffer = output_buffer
        self.rng = random.Random(seed)
        self.flaws = set(flaws)
        self.slices = [SliceState(number, miss_entries) for number in range(SLICES)]
        self.next_seq = start_seq % SEQ_MODULO
        self.input_buffer = deque()
        self.input_ready = True
        self.queue = deque()
        self.done = []
        self.head_history = deque([self.next_seq] * (HEAD_DELAY + 1), maxlen=HEAD_DELAY + 1)
        self.arbiter_register = None
        self.south_register = None
        self.arbiter_next = 0
        self.requests_sent = []
        self.shader_pending = []
        self.fills = []
        self.output_register = None
        self.invalidate_until = None
        self.stall_cycles = 0
        self.retire_pulses = 0
        self.edge = 0

    # Shader and fills

    def _fill(self, edge):
        due = [item for item in self.shader_pending if item[0] <= edge]
        if not due:
            return
        item = min(due)
        self.shader_pending.remove(item)
        _, _, slice_number, entry = item
        entry.fill_edge = edge
        self.fills.append((edge, entry.index))
        self.slices[slice_number].writes.append(entry)
        for flight in self.queue:
            for lookup in flight.lookups:
                if lookup.entry is entry and lookup.ready_edge is None:
                    lookup.ready_edge = edge + BROADCAST_DELAY

    def _data_writes(self, edge):
        for state in self.slices:
            taken = {state.reads.get(edge)}
            held = [entry for entry in state.writes if entry.fill_edge + ARRIVAL_DELAY < edge]
            arriving = [entry for entry in state.writes if entry.fill_edge + ARRIVAL_DELAY == edge]

            # one held fill, then the fill on arrival
            for entry in held:
                if entry.pair not in taken:
                    taken.add(entry.pair)
                    self._free(state, entry)
                    break
            for entry in arriving:
                if entry.pair not in taken:
                    taken.add(entry.pair)
                    self._free(state, entry)

    def _free(self, state, entry):
        state.writes.remove(entry)
        for number, busy in enumerate(state.entries):
            if busy is entry:
                state.entries[number] = None

    # Shader requests

    def _requests(self, edge):
        if self.south_register and self.south_register[0] < edge and self.shreq_ready(edge):
            load_edge, slice_number, entry, rise_lookup = self.south_register
            latency = self.shader_latency(len(self.requests_sent), self.rng)
            self.requests_sent.append((edge, load_edge, entry.index, rise_lookup))
            self.shader_pending.append((edge + latency, edge, slice_number, entry))
            self.south_register = None
        if self.south_register is None and self.arbiter_register:
            slice_number, entry, lookup = self.arbiter_register
            self.south_register = (edge, slice_number, entry, lookup)
            self.arbiter_register = None
        if self.arbiter_register is None:
            for step in range(SLICES):
                number = (self.arbiter_next + step) % SLICES
                state = self.slices[number]
                if state.requests and state.requests[0][0] < edge:
                    _, entry, lookup = state.requests.popleft()
                    self.arbiter_register = (number, entry, lookup)
                    self.arbiter_next = (number + 1) % SLICES
                    break

    # Primitives

    def _output(self, edge):
        if self.output_register and self.output_register.load_edge < edge and self.prim_ready(edge):
            flight = self.output_register
            flight.leave_edge = edge
            self.queue.popleft()
            self.done.append(flight)
            self.output_register = None
            self.retire_pulses += 1
            if self.retire_pulses % 2 == 0:
                for state in self.slices:
                    state.scrub_owed += 1
            if self.queue:
                self.queue[0].head_edge = edge
        if self.output_register is None and self.queue:
            flight = self.queue[0]
            reads = flight.read_edges.values()
            if len(reads) == LANES and max(reads) + RETIRE_EDGES - 1 <= edge:
                flight.load_edge = edge
                self.output_register = flight

    def _retire_reads(self, edge):
        used = set()
        buffered = sum(1 for flight in self.queue if flight.buffered and flight.load_edge is None)
        window = [flight for flight in self.queue if flight.buffered and len(flight.read_edges) < LANES]
        for flight in self.queue:
            if not flight.buffered:
                complete = flight.complete_edge()
                if complete is None or complete >= edge or buffered >= self.output_buffer:
                    break
                if len(window) >= RETIRE_WINDOW:
                    break
                flight.buffered = True
                buffered += 1
                window.append(flight)
            if flight not in window:
                continue
            for lookup in flight.lookups:
                if lookup.lane in flight.read_edges or lookup.slice_number in used:
                    continue
                used.add(lookup.slice_number)
                flight.read_edges[lookup.lane] = edge
                self.slices[lookup.slice_number].reads[edge + 2] = (lookup.way ^ lookup.set_number) & 1

    # Lookups and the age scrub

    def _lookups(self, edge):
        head = self.head_history[0]
        for state in self.slices:
            state.reads.pop(edge - 4, None)
            while state.credit_returns and state.credit_returns[0] <= edge:
                state.credit_returns.popleft()
                state.credits_used -= 1
            if self.invalidate_until is not None and edge <= self.invalidate_until:
                continue
            ready = state.fifo and state.fifo[0].arrive_edge <= edge
            yields = "scrub_yields" in self.flaws and state.retrying
            forced = state.scrub_owed > SCRUB_LAG_LIMIT and not yields
            if "no_scrub" not in self.flaws and (forced or (state.scrub_owed and not ready)):
                self._scrub(state, head)
                continue
            if not ready:
                continue
            if state.stalled:
                state.stalled = False
                self.stall_cycles += state.waits_for_way
                if state.scrub_owed and "no_scrub" not in self.flaws:
                    self._scrub(state, head)
                continue
            lookup = state.fifo[0]
            if self._lookup(state, lookup, edge, head):
                state.fifo.popleft()
                state.credit_returns.append(edge + 2)
                state.retrying = False
            else:
                state.stalled = "scrub_yields" not in self.flaws
                state.retrying = True
                self.stall_cycles += state.waits_for_way

    def _scrub(self, state, head):
        for way in state.tags[state.scrub_set]:
            if way.valid and is_old(head, way.age):
                way.age = (head - SCRUB_AGE_OFFSET) % SEQ_MODULO
        state.scrub_set = (state.scrub_set + 1) % SETS
        state.scrub_owed -= 1

    def _lookup(self, state, lookup, edge, head):
        ways = state.tags[lookup.set_number]
        seq = lookup.triangle.seq
        for number, way in enumerate(ways):
            if way.valid and way.index == lookup.index:
                way.age = seq
                lookup.way = number
                lookup.issue_edge = edge
                entry = state.busy_entry(lookup.set_number, number)
                lookup.entry = entry
                if entry is None or (entry.fill_edge is not None and entry.fill_edge + ARRIVAL_DELAY <= edge + 2):
                    lookup.ready_edge = edge + RESULT_EDGE - TAG_READ_EDGE
                elif entry.fill_edge is not None:
                    lookup.ready_edge = max(edge + RESULT_EDGE - TAG_READ_EDGE, entry.fill_edge + BROADCAST_DELAY)
                lookup.hit = True
                return True
        slot = state.free_entry()
        invalid_old = "invalid_ages" not in self.flaws
        candidates = [number for number, way in enumerate(ways)
                      if ((invalid_old and not way.valid) or is_old(head, way.age))
                      and state.busy_entry(lookup.set_number, number) is None]
        state.waits_for_way = not candidates
        if slot is None or not candidates:
            return False
        invalid = [number for number in candidates if not ways[number].valid]
        victim = invalid[0] if invalid else candidates[0]
        ways[victim] = Way(True, lookup.index, seq)
        entry = Entry(lookup.index, lookup.set_number, victim)
        state.entries[slot] = entry
        state.requests.append((edge + 3, entry, lookup))
        lookup.way = victim
        lookup.entry = entry
        lookup.issue_edge = edge
        lookup.hit = False
        return True

    # Index input

    def _allocate(self, edge):
        if not self.input_buffer:
            return
        flight = self.input_buffer[0]
        if flight.accept_edge >= edge:
            return
        triangle = flight.triangle
        if triangle.draw_start and flight.allocate_edge is None:
            if self.invalidate_until is None:
                busy = any(entry for state in self.slices for entry in state.entries)
                if self.queue or busy:
                    return
                self.invalidate_until = edge + INVALIDATE_CYCLES
                for state in self.slices:
                    state.tags = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
                return
            if edge <= self.invalidate_until:
                return
            self.invalidate_until = None
        if len(self.queue) >= QUEUE_DEPTH:
            return
        need = [0] * SLICES
        for index in triangle.indices:
            need[slice_of(index)] += 1
        if any(self.slices[number].credits_used + need[number] > FIFO_DEPTH for number in range(SLICES)):
            return
        self.input_buffer.popleft()
        flight.allocate_edge = edge
        flight.seq = self.next_seq
        self.next_seq = (self.next_seq + 1) % SEQ_MODULO
        if not self.queue:
            flight.head_edge = edge
        self.queue.append(flight)
        for lane, index in enumerate(triangle.indices):
            number = slice_of(index)
            lookup = Lookup(flight, lane, index, number, set_of(index),
                            arrive_edge=edge + TAG_READ_EDGE - 1)
            flight.lookups.append(lookup)
            self.slices[number].fifo.append(lookup)
            self.slices[number].credits_used += 1

    def _accept(self, edge):
        if self.input_ready and self.stream and self.idx_valid(edge):
            flight = Flight(self.stream.popleft(), accept_edge=edge)
            self.input_buffer.append(flight)
        holding_draw = self.input_buffer and self.input_buffer[0].triangle.draw_start
        self.input_ready = len(self.input_buffer) < 2 and not holding_draw

    def step(self):
        edge = self.edge
        self._fill(edge)
        self._data_writes(edge)
        self._requests(edge)
        self._output(edge)
        self._retire_reads(edge)
        self._lookups(edge)
        self._allocate(edge)
        self._accept(edge)
        self.head_history.append(self.queue[0].seq if self.queue else self.next_seq)
        self.edge += 1

    def busy(self):
        return bool(self.stream or self.input_buffer or self.queue or self.shader_pending)

    def run(self, patience=10_000, until=None):
        while self.busy() and not (until and until()):
            last = self.done[-1].leave_edge if self.done else 0
            if self.edge - last > patience:
                raise Hang(f"no primitive left in the {patience} edges before edge {self.edge}")
            self.step()
        return self

    # Figures

    def leave_rate(self, first, last):
        """Primitives per clock between the departures of triangles first and last."""
        span = self.done[last].leave_edge - self.done[first].leave_edge
        return (last - first) / span

    def request_rate(self, first, last):
        """Shader requests per clock between requests first and last."""
        span = self.requests_sent[last][0] - self.requests_sent[first][0]
        return (last - first) / span

    def lookup_latencies(self):
        """Edge on which each triangle's first request rose, less its index transfer."""
        first = {}
        for _, load_edge, _, lookup in self.requests_sent:
            flight = lookup.triangle
            first.setdefault(id(flight), (flight, load_edge))
        return [load_edge - flight.accept_edge for flight, load_edge in first.values()]

    def retire_latencies(self):
        """Edge on which each primitive was shown, less the edge it became a complete head."""
        return [flight.load_edge - max(flight.complete_edge(), flight.head_edge) for flight in self.done]


# Index streams that the testbench builds with the same formulas


def mesh_triangle(width, base, number):
    """Triangle number of a regular grid of vertices, row by row, two per cell."""
    cell = number // 2
    top = base + (cell // (width - 1)) * width + cell % (width - 1)
    bottom = top + width
    if number % 2 == 0:
        return Triangle((top, top + 1, bottom), number & 0xFF)
    return Triangle((top + 1, bottom + 1, bottom), number & 0xFF)


def mesh(width, height, base=0):
    return [mesh_triangle(width, base, number) for number in range(2 * (width - 1) * (height - 1))]


def cold_triangle(base, number, single_slice=None):
    """Three new indices, consecutive, or all in one slice over successive sets."""
    if single_slice is None:
        indices = tuple(base + 3 * number + lane for lane in range(LANES))
    else:
        indices = tuple(index_for(single_slice, (3 * number + lane) % SETS, base + 3 * number + lane)
                        for lane in range(LANES))
    return Triangle(indices, number & 0xFF)


def cold_stream(count, base, single_slice=None):
    return [cold_triangle(base, number, single_slice) for number in range(count)]


class ScrubCase:
    """A stalled lookup that must not keep the age scrub out for good.

    Every way of slice 0 is loaded first. In each round, slice 0 then rests
    while the scrub catches up, and is kept busy with one hit per clock in set
    63, so the scrub falls eight visits behind and the sets it visited before
    the climb near 208 behind the head. With prim_ready low the queue is then
    filled so that its youngest triangle misses in a set whose eight ways its
    three predecessors hold. Last comes one miss in every set of slice 0. The
    busy stretch differs from round to round, because the sets that come
    closest to aliasing depend on the scrub's exact position.
    """

    STALL_SET = 5
    BUSY_SET = 63
    BUSY_LENGTHS = (96, 104, 112)

    def __init__(self):
        self.slice0 = [index_for(0, set_number, 0x100 + way) for way in range(WAYS) for set_number in range(SETS)]
        self.others = [index_for(1 + k % 7, (k // 7) % SETS, 0x200 + k) for k in range(60)]
        self.busy = [index_for(0, self.BUSY_SET, 0x100 + way) for way in range(WAYS)]

    def _busy(self, number):
        """One lookup in slice 0 and two elsewhere, so that slice 0 looks up on every clock."""
        return (self.busy[number % WAYS], self.others[(2 * number) % 60], self.others[(2 * number + 1) % 60])

    def load(self):
        triangles = [Triangle(tuple(self.slice0[k:k + 3])) for k in range(0, 510, 3)]
        triangles.append(Triangle((self.slice0[510], self.slice0[511], self.others[0])))
        triangles += [Triangle(tuple(self.others[k:k + 3])) for k in range(0, 60, 3)]
        return triangles

    def drift(self, busy, idle=150):
        triangles = [Triangle(tuple(self.others[(3 * number + lane) % 60] for lane in range(LANES)))
                     for number in range(idle)]
        return triangles + [Triangle(self._busy(number)) for number in range(busy)]

    def fill(self, fillers, round_number):
        """Fillers, then the three predecessors and the youngest, which stalls."""
        stall_set = self.STALL_SET + round_number
        held = [index_for(0, stall_set, 0x100 + way) for way in range(WAYS)]
        triangles = [Triangle(self._busy(number)) for number in range(fillers)]
        triangles.append(Triangle(tuple(held[0:3])))
        triangles.append(Triangle(tuple(held[3:6])))
        triangles.append(Triangle((held[6], held[7], self.busy[0])))
        triangles.append(Triangle((index_for(0, stall_set, 0x400), self.busy[1], self.busy[2])))
        return triangles

    def misses(self, round_number):
        return [Triangle((index_for(0, set_number, 0x500 + SETS * round_number + set_number),
                          self.others[(2 * set_number) % 60], self.others[(2 * set_number + 1) % 60]))
                for set_number in range(SETS)]


def stream_checksum(triangles):
    """A 32-bit sum that the testbench computes over the same stream."""
    total = 0
    for triangle in triangles:
        for index in triangle.indices:
            total = (total * 31 + index) & MASK32
    return total
