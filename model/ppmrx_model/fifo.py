# Record FIFO write side and overflow flag

FIFO_DEPTH = 256

# Edges from the one that writes CONTROL to the one at which each soft reset
# reaches the write side
WRITE_SIDE_DELAY = {"output": 0, "core": 1}


def write_side_reset_edge(kind, control_edge):
    return control_edge + WRITE_SIDE_DELAY[kind]


class RecordFifo:
    # One step is one core_clk edge. The overflow flag is set at the edge at
    # which a record finds the FIFO full, and the register file takes it into
    # EVENTS[4] at the next edge. A reset that reaches the write side at an
    # edge clears the flag set at that same edge before it is taken.

    def __init__(self):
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
        self.overflow = record and self.level >= FIFO_DEPTH
        if self.overflow:
            return "overflow"
        if record:
            self.level += 1
            return "written"
        return "idle"

    def clear_events(self):
        self.events = False


def stalled_fill(record_edges, reset_edge=None, last_edge=None):
    # Run a FIFO that nothing reads, with records at the given edges and the
    # write side reset from reset_edge on. Return the FIFO after last_edge.
    fifo = RecordFifo()
    writes = set(record_edges)
    last_edge = last_edge if last_edge is not None else max(writes) + 2
    for edge in range(last_edge + 1):
        resetting = reset_edge is not None and edge >= reset_edge
        fifo.edge(record=edge in writes, reset=resetting)
    return fifo
