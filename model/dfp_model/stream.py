# ----------------------------------------------------------------------------
# stream.py : depth pixel word packing
# ----------------------------------------------------------------------------

from dataclasses import dataclass


def pack_pixel(depth, confidence, end_of_row, row):
    return (depth & 0xFFFF) | ((confidence & 0xFF) << 16) | ((end_of_row & 1) << 24) | ((row & 0x7F) << 25)


@dataclass(frozen=True)
class Pixel:
    depth: int
    confidence: int
    end_of_row: int
    row: int

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFFFF, (word >> 16) & 0xFF, (word >> 24) & 1, (word >> 25) & 0x7F)

    def __str__(self):
        return (f"row {self.row} depth {self.depth} confidence {self.confidence}"
                f"{' end_of_row' if self.end_of_row else ''}")
