# Demapper service

from dataclasses import dataclass

from .params import LANES

HOLD_CYCLES = 4
LAST_ENTRY = 5


@dataclass
class Decision:
    lane: int
    k: int
    push: int
    shown: int = None
    ready: int = None
    record: int = None
    lost: bool = False


@dataclass
class Queue:
    # One lane's two-entry decision queue and its acknowledge registers
    head: Decision = None
    tail: Decision = None
    take_q: bool = False
    take_d: bool = False


def serve(decisions, edges=None):
    # Run the four lanes' queues and the demapper edge by edge from the edge
    # that ends their reset (edge 0), and fill in the edge at which each
    # decision is first shown, dec_ready is raised for it and its record is
    # registered. Each decision is pushed at its push edge.
    pushes = {}
    for decision in decisions:
        pushes.setdefault(decision.push, []).append(decision)
    if edges is None:
        last = max(pushes, default=0)
        edges = last + 8 * LANES * 8

    queues = [Queue() for lane in range(LANES)]
    shown = [None] * LANES
    hold = [0] * LANES
    ready = [False] * LANES
    last_lane = LANES - 1
    job = None
    look = None
    look_entry = 0
    term = None
    term_last = False

    for edge in range(edges + 1):
        # Select a lane after the last one served
        eligible = [shown[lane] is not None and hold[lane] == 0 for lane in range(LANES)]
        grant = None
        for offset in range(1, LANES + 1):
            lane = (last_lane + offset) % LANES
            if eligible[lane]:
                grant = lane
                break
        look_last = look is not None and look_entry in (look.k - 1, LAST_ENTRY)
        look_load = job is not None and (look is None or look_last)
        take = grant is not None and (job is None or look_load)

        # Register the record of the lookup that ended
        if term is not None and term_last:
            term.record = edge

        # Step the queues
        heads = [queue.head for queue in queues]
        for lane, queue in enumerate(queues):
            push = [decision for decision in pushes.get(edge, []) if decision.lane == lane]
            arriving = push[0] if push else None
            pop = queue.take_d and queue.head is not None
            queue.take_d = queue.take_q
            queue.take_q = ready[lane] and queue.head is not None
            if arriving is not None and queue.tail is not None and not pop:
                arriving.lost = True
                arriving = None
            if pop:
                queue.head = queue.tail if queue.tail is not None else arriving
                queue.tail = arriving if queue.tail is not None else None
                if queue.head is not None:
                    queue.head.shown = edge
            elif arriving is not None:
                if queue.head is None:
                    queue.head = arriving
                    arriving.shown = edge
                else:
                    queue.tail = arriving

        # Step the demapper
        for lane in range(LANES):
            ready[lane] = take and grant == lane
            hold[lane] = HOLD_CYCLES if ready[lane] else max(hold[lane] - 1, 0)
        term = look
        term_last = look_last
        if look_load:
            look = job
            look_entry = 0
        elif look_last:
            look = None
        elif look is not None:
            look_entry += 1
        if take:
            job = shown[grant]
            job.ready = edge
            last_lane = grant
        elif look_load:
            job = None
        shown = heads

    return decisions
