"""Reference model of the operand collector at the top ports, in acceptance order.

The model has no cycles. A writeback changes the register file at once, so a caller
applies every writeback accepted in the same cycle as an instruction, or earlier,
before it asks for that instruction's outputs. Operand values are given for every lane,
whatever the mask, and so are special-function results.
"""

import sys
from dataclasses import dataclass, field
from pathlib import Path
from typing import List, Optional

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sfu  # noqa: E402

LANES = 4
SLICES = 8
WARP = SLICES * LANES
NREGS = 512
TABLE_ENTRIES = 256

KIND_FP32 = 0
KIND_FP64 = 1
KIND_SFU = 2

MASK32 = 0xFFFFFFFF


@dataclass
class Instruction:
    kind: int
    tag: int
    dst: int
    mask: int
    sources: List[int] = field(default_factory=lambda: [0, 0, 0])
    enables: int = 0b111
    func: int = 0


@dataclass
class OperandResult:
    """What the operand port shows for one instruction (opd_*)."""
    tag: int
    kind: int
    dst: int
    mask: int
    a: List[int]
    b: List[int]
    c: List[int]


@dataclass
class SfuResult:
    """What the special-function port shows for one instruction (sfu_*)."""
    tag: int
    dst: int
    mask: int
    result: List[int]


class CoefficientTable:
    """The eight broadcast tables and the table-valid bit."""

    def __init__(self):
        self.words = np.zeros(TABLE_ENTRIES, dtype=np.uint64)
        self.valid = False
        self.address = 0
        self.commits = 0

    def reset(self):
        self.valid = False

    def bist(self):
        """BIST overwrites every table, so the contents are unknown and not valid."""
        self.valid = False

    def set_address(self, address):
        """TBL_ADDR write: the next commit goes to this entry and the count restarts."""
        self.address = address & 0xFF
        self.commits = 0

    def commit(self, word):
        """TBL_WDATA_HI write: one word into every table, then the entry increments."""
        self.words[self.address] = np.uint64(word)
        self.address = (self.address + 1) & 0xFF
        self.commits += 1
        self.valid = self.commits == TABLE_ENTRIES

    def load(self, words):
        """A complete load from entry 0."""
        self.set_address(0)
        for word in words:
            self.commit(int(word))

    def read(self, address):
        return int(self.words[address & 0xFF])


class OpcModel:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.warp = SLICES * lanes
        self.registers = np.zeros((NREGS, self.warp), dtype=np.uint64)
        self.table = CoefficientTable()

    # Register file

    def reset(self):
        """Core reset clears the table-valid bit. Register contents are left as they were,
        since the macros are not reset; a bench must not rely on them."""
        self.table.reset()

    def writeback(self, wide, dst, mask, data):
        """wb_*: data holds 64 bits per lane. A 32-bit writeback writes the low half to
        dst. A wide one writes the low half to dst & ~1 and the high half to dst | 1."""
        for lane in range(self.warp):
            if not (mask >> lane) & 1:
                continue
            low = int(data[lane]) & MASK32
            high = (int(data[lane]) >> 32) & MASK32
            if wide:
                self.registers[dst & ~1 & (NREGS - 1), lane] = low
                self.registers[(dst | 1) & (NREGS - 1), lane] = high
            else:
                self.registers[dst & (NREGS - 1), lane] = low

    def register(self, number, lane):
        return int(self.registers[number & (NREGS - 1), lane])

    # Operand assembly

    def operand(self, kind, source, enabled, lane):
        """One 64-bit operand: a single register in the low half with zero above, a pair
        for FP64 (bit 0 of the source ignored), or zero for a source that is not read."""
        if not enabled:
            return 0
        if kind == KIND_FP64:
            low = self.register(source & ~1, lane)
            high = self.register(source | 1, lane)
            return (high << 32) | low
        return self.register(source, lane)

    def operands(self, instruction: Instruction) -> OperandResult:
        columns = []
        for index in range(3):
            enabled = (instruction.enables >> index) & 1
            columns.append([self.operand(instruction.kind, instruction.sources[index], enabled, lane)
                            for lane in range(self.warp)])
        return OperandResult(instruction.tag, instruction.kind, instruction.dst,
                             instruction.mask, columns[0], columns[1], columns[2])

    # Special functions

    def special_function(self, instruction: Instruction) -> SfuResult:
        """The argument is the low 32 bits of source 0 in every lane."""
        arguments = [self.operand(KIND_FP32, instruction.sources[0],
                                  instruction.enables & 1, lane) & MASK32
                     for lane in range(self.warp)]
        results = sfu.evaluate(self.table.words, np.full(self.warp, instruction.func),
                               np.array(arguments, dtype=np.int64), self.table.valid)
        return SfuResult(instruction.tag, instruction.dst, instruction.mask,
                         [int(value) for value in results])

    def issue(self, instruction: Instruction):
        """Outputs of one accepted instruction: an SfuResult for KIND_SFU, else an
        OperandResult (kind 3 is treated as FP32)."""
        if instruction.kind == KIND_SFU:
            return self.special_function(instruction)
        return self.operands(instruction)

    # Slices

    def slice_lanes(self, values, slice_index):
        """This slice's lanes of a warp-wide list."""
        return values[slice_index * self.lanes:(slice_index + 1) * self.lanes]


def load_image(path: Optional[str] = None):
    """Table image words; the committed image by default."""
    if path is None:
        path = Path(__file__).resolve().parent / "sfu_table.hex"
    return sfu.load_table(str(path))
