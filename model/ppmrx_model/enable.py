# Lane enable

from .lane import DECISION_PUSH
from .params import LANES

LANE_ENABLE_RESET = 0xF
from .lock import REVISION  # noqa: F401
ALL_LANES = (1 << LANES) - 1

# Demapper timing, in core_clk edges. A decision is pushed and shown at edge
# s_close + 27, and up to three decisions of other lanes can be served ahead
# of it. dec_ready follows 2 to 2a + 3 edges after it is shown and the record
# k + 2 to a + k + 1 edges after dec_ready, where a is the k of the decisions
# ahead: k itself while SYMBOL_K stays unchanged, at most K_MAX.
DECISION_SHOWN = DECISION_PUSH

# Edges from the core_clk edge before the write's request toggle to the
# edge w that carries the write out: the toggle is first sampled at one of
# the next two edges (c), and w = c + 3.
WRITE_EDGES = (4, 5)


class LaneEnable:
    # LANE_ENABLE in the model's terms: each change names the first symbol
    # whose records the new mask governs, in every lane at once.

    def __init__(self, changes=(), reset=LANE_ENABLE_RESET):
        listed = [(0, reset)] + [(symbol, mask & ALL_LANES) for symbol, mask in changes]
        self.changes = sorted(listed, key=lambda change: change[0])

    def mask(self, symbol):
        value = self.changes[0][1]
        for first, mask in self.changes:
            if first > symbol:
                break
            value = mask
        return value

    def enabled(self, lane, symbol):
        return bool((self.mask(symbol) >> lane) & 1)


def record_kept(lane, record_edge, writes, reset=LANE_ENABLE_RESET):
    # A record registered at edge e follows the mask held in the cycle
    # before e, so a write carried out at edge w governs edges w + 1 on.
    mask = reset
    for write_edge, value in sorted(writes):
        if write_edge < record_edge:
            mask = value
    return bool((mask >> lane) & 1)


def first_governed(record_edges, write_edge):
    # Return the index of the first record, in order of their edges, that a
    # write at write_edge governs.
    for index, edge in enumerate(record_edges):
        if edge > write_edge:
            return index
    return len(record_edges)


def ready_delay(k, ahead=None):
    # Edges from the decision shown to dec_ready
    ahead = k if ahead is None else ahead
    return 2, 2 * ahead + 3


def record_delay(k, ahead=None):
    # Edges from the decision shown to its record
    ahead = k if ahead is None else ahead
    return k + 4, 3 * ahead + k + 4


def record_edges(s_close, k, ahead=None):
    # Earliest and latest edge that can register the record of a symbol
    earliest, latest = record_delay(k, ahead)
    return s_close + DECISION_SHOWN + earliest, s_close + DECISION_SHOWN + latest


def enable_window(old_close, new_close, k):
    # Return the range of core_clk edges E after which a write's request
    # toggle may change so that every record of the symbol closed at
    # old_close follows the old mask and every record of the one closed at
    # new_close the new mask. The range is empty when the two can't be told
    # apart from the bounds alone.
    low = record_edges(old_close, k)[1] - WRITE_EDGES[0]
    high = record_edges(new_close, k)[0] - 1 - WRITE_EDGES[1]
    return low, high


def lost_events(lost, mask):
    # EVENTS[3:0] takes a lane's loss only with its enable set in that cycle
    return lost & mask & ALL_LANES
