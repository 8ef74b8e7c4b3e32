# Loop latency in LANE_STATUS and the host's access timing

from math import ceil

from .lane import LOOP_DELAY, LOOP_LATENCY, WINDOW_DONE

# The register file registers a lane's strobes at the edge after their cycle and
# starts or ends a measurement at the edge after that.
STROBE_EDGES = 2

# A request toggle that changes 2 ns after core_clk edge E is first sampled at
# E + 1, and the register file carries the access out at E + 4. A read
# registers there the value that the register holds after edge E + 3.
ACCESS_EDGES = 4

# A write that clears the core soft reset at edge w puts the lanes' edge 0 at w + 2.
RELEASE_EDGES = 2

# The chip bench's SPI host: spi_sck at 25 MHz, 64-bit frames and 60 ns between
# frames. A read's request edge is bit 15, 31 half periods after the frame
# starts, and a write's is bit 47. A write frame cut after bit 47 ends two half
# periods and a gap later.
SPI_HALF_PS = 20000
SPI_GAP_PS = 60000
FRAME_PS = 129 * SPI_HALF_PS + SPI_GAP_PS
READ_LEAD_PS = 31 * SPI_HALF_PS
WRITE_LEAD_PS = 95 * SPI_HALF_PS
CUT_TAIL_PS = 2 * SPI_HALF_PS + SPI_GAP_PS


def open_edge(s_close):
    # Edge at which the register file opens the measurement of a symbol
    return s_close + WINDOW_DONE + STROBE_EDGES


def load_edge(s_close):
    # Edge at which the symbol's NCO load ends its measurement and sets the field
    return s_close + LOOP_DELAY + STROBE_EDGES


def open_after(closes, edge):
    # s_close of each symbol whose measurement is open after the edge
    return [s_close for s_close in closes if open_edge(s_close) <= edge < load_edge(s_close)]


def field_read(closes, edge, measured=False):
    # Value of LANE_STATUS[13:8] that a read registered at the edge returns: 0
    # until an NCO load has reached the field since rst_n, then the loop latency.
    # Both soft resets keep it, so measured says whether an earlier segment set it.
    if measured or any(load_edge(s_close) < edge for s_close in closes):
        return LOOP_LATENCY
    return 0


def access_spacing(previous_lead_ps, next_lead_ps, cycle_ps):
    # Fewest edges between the edges that carry out two accesses, when the
    # second frame starts after the first one has ended
    return ceil((FRAME_PS - previous_lead_ps + next_lead_ps) / cycle_ps)


def first_read_after_release(cycle_ps):
    # Earliest edge, from the lanes' edge 0, that can carry out a read whose
    # frame follows a write frame that cleared the core soft reset and was cut
    # after its request edge
    return ceil((CUT_TAIL_PS + READ_LEAD_PS) / cycle_ps) - RELEASE_EDGES
