# Record FIFO write side and overflow flag

FIFO_DEPTH = 256

# Edges from the one that writes CONTROL to the one at which each soft reset
# reaches the write side
WRITE_SIDE_DELAY = {"output": 0, "core": 1}

# The deep FIFO's macro takes a write at most every second edge, and its
# write buffer holds the records that wait for port A.
WRITE_BUFFER = 2
WRITE_SPACING = 2


def write_side_reset_edge(kind, control_edge):
    return control_edge + WRITE_SIDE_DELAY[kind]


class RecordFifo:
    # One step is one core_clk edge. The overflow flag is set at the edge at
    # which a record finds the FIFO full, and the register file takes it into
    # EVENTS[4] at the next edge. A reset that reaches the write side at an
    # edge clears the flag set at that same edge before it is taken. The level
    # counts every accepted record, those in a write buffer included.

    def __init__(self, depth=FIFO_DEPTH):
        self.depth = depth
        self.level = 0
        self.overflow = False
        self.events = False

    def edge(self, record=False, pops=0, reset=False):
        self.events = self.events or self.overflow
        self.level = max(self.level - pops, 0)
        if reset:
            self.level = 0
            self.overflow = False
            return "reset"
        self.overflow = record and self.level >= self.depth
        if self.overflow:
            return "overflow"
        if record:
            self.level += 1
            return "written"
        return "idle"

    def clear_events(self):
        self.events = False


def stalled_fill(record_edges, reset_edge=None, last_edge=None, depth=FIFO_DEPTH):
    # Run a FIFO that nothing reads, with records at the given edges and the
    # write side reset from reset_edge on. Return the FIFO after last_edge.
    fifo = RecordFifo(depth)
    writes = set(record_edges)
    last_edge = last_edge if last_edge is not None else max(writes) + 2
    for edge in range(last_edge + 1):
        resetting = reset_edge is not None and edge >= reset_edge
        fifo.edge(record=edge in writes, reset=resetting)
    return fifo


def overflow_point(depth=FIFO_DEPTH):
    # Count the records that an empty FIFO, which nothing reads, takes before
    # it refuses one
    fifo = RecordFifo(depth)
    taken = 0
    while fifo.edge(record=True) == "written":
        taken += 1
    return taken


class WriteBuffer:
    # Port A of the deep FIFO's macro. Each step is one core_clk edge, with
    # the record that the FIFO accepts at that edge, if any. A record goes to
    # the macro at once when the last write is at least WRITE_SPACING edges
    # back, and waits in the buffer otherwise, oldest first.

    def __init__(self):
        self.waiting = 0
        self.last_write = None
        self.peak = 0
        self.writes = []

    def edge(self, edge, accepted=False):
        self.waiting += int(accepted)
        if self.waiting and (self.last_write is None or edge - self.last_write >= WRITE_SPACING):
            self.waiting -= 1
            self.last_write = edge
            self.writes.append(edge)
        self.peak = max(self.peak, self.waiting)
        return self.waiting


def buffer_run(accept_edges, tail=8):
    # Run the write buffer over the edges at which the FIFO accepts records
    buffer = WriteBuffer()
    accepted = set(accept_edges)
    for edge in range(min(accepted, default=0), max(accepted, default=0) + tail + 1):
        buffer.edge(edge, edge in accepted)
    return buffer
