# Products and their identification words

from dataclasses import dataclass

from .fifo import FIFO_DEPTH, overflow_point


@dataclass(frozen=True)
class Release:
    name: str
    chip_id: int
    revision: int
    fifo_depth: int

    @property
    def level_bits(self):
        # FIFO_LEVEL counts from 0 to the depth
        return self.fifo_depth.bit_length()

    @property
    def overflow_point(self):
        return overflow_point(self.fifo_depth)


RELEASES = {
    "2.1": Release("2.1", 0x50504D31, 0x0201, FIFO_DEPTH),
    "3.0": Release("3.0", 0x50504D32, 0x0300, 1024),
}

BASE_RELEASE = RELEASES["2.1"]
