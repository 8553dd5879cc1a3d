"""Reference model of the Hawkesbury-ERU command semantics."""

from __future__ import annotations

from collections import deque
from dataclasses import dataclass, field
from enum import IntEnum


# Sizes
SLICES = 8
MIN_SLICES = 5
PORTS = 4
EREGS = 4096
REGISTERS_PER_SLICE = 512
VECTOR_LENGTH = 8
DESCRIPTORS = 8
TABLE_ENTRIES = 32
WAITING_READERS = 16
OUTSTANDING_ENTRIES = 128
MAX_MASK_ONES = 16
ADDRESS_BITS = 40
FAULT_CLASSES = 4

WORD_MASK = (1 << 64) - 1


class Opcode(IntEnum):
    LOAD = 0
    STORE = 1
    GET = 2
    PUT = 3
    VGET = 4
    VPUT = 5
    FADD = 6
    SWAP = 7
    CAS = 8
    DESC = 9


class RequestOp(IntEnum):
    READ = 0
    WRITE = 1
    FADD = 2
    SWAP = 3
    CAS = 4


class FaultClass(IntEnum):
    TRANSLATION = 0
    ADDRESS_RANGE = 1
    BAD_COMMAND = 2
    RESPONSE_ERROR = 3


class ReturnStatus(IntEnum):
    GOOD = 0
    ERROR = 1
    REJECTED = 2


class HResp(IntEnum):
    OKAY = 0
    ERROR = 1


# AHB-Lite register map
HSIZE_WORD = 2
TABLE_ADDRESS = 0x000
ERR_STATUS_ADDRESS = 0x080
STATUS_ADDRESS = 0x084
CONFIG_ADDRESS = 0x088

# Fault class of a command whose slice field is SLICES or more
REJECTED_COMMAND_CLASS = FaultClass.BAD_COMMAND


class PortNotReady(RuntimeError):
    """A command was offered while the command ports are not ready."""


# Bit fields

def bits(word: int, high: int, low: int) -> int:
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def place(value: int, high: int, low: int, name: str) -> int:
    width = high - low + 1
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} {value:#x} does not fit in {width} bits")
    return value << low


def to_signed(value: int, width: int) -> int:
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value: int, width: int, name: str) -> int:
    if not -(1 << (width - 1)) <= value < (1 << width):
        raise ValueError(f"{name} {value} does not fit in {width} bits")
    return value & ((1 << width) - 1)


def popcount(value: int) -> int:
    return bin(value).count("1")


def pack_tag(epoch: int, entry: int) -> int:
    return place(epoch, 7, 7, "epoch") | place(entry, 6, 0, "entry")


def unpack_tag(tag: int) -> tuple[int, int]:
    return bits(tag, 7, 7), bits(tag, 6, 0)


def fault_bit(slice_number: int, fault_class: int) -> int:
    return 1 << (FAULT_CLASSES * slice_number + fault_class)


# Register interleaving

def slice_of(ereg: int) -> int:
    return bits(ereg, 5, 3)


def local_index(ereg: int) -> int:
    return (bits(ereg, 11, 6) << 3) | bits(ereg, 2, 0)


def ereg_of(slice_number: int, local: int) -> int:
    return (bits(local, 8, 3) << 6) | (slice_number << 3) | bits(local, 2, 0)


# Command word

@dataclass(frozen=True)
class Command:
    opcode: int
    desc: int = 0
    ereg: int = 0
    tag: int = 0
    stride: int = 0
    operand: int = 0
    reserved: int = 0

    def pack(self) -> int:
        return (place(self.opcode, 127, 124, "opcode")
                | place(self.desc, 123, 121, "desc")
                | place(self.ereg, 120, 109, "ereg")
                | place(self.tag, 108, 103, "tag")
                | place(self.reserved, 102, 96, "reserved")
                | place(to_unsigned(self.stride, 32, "stride"), 95, 64, "stride")
                | place(self.operand, 63, 0, "operand"))

    @classmethod
    def unpack(cls, word: int) -> Command:
        return cls(opcode=bits(word, 127, 124),
                   desc=bits(word, 123, 121),
                   ereg=bits(word, 120, 109),
                   tag=bits(word, 108, 103),
                   reserved=bits(word, 102, 96),
                   stride=to_signed(bits(word, 95, 64), 32),
                   operand=bits(word, 63, 0))

    @property
    def mask(self) -> int:
        return self.operand

    @property
    def base(self) -> int:
        return bits(self.pack(), 103, 64)


def desc_command(desc: int, mask: int, base: int, ereg: int = 0) -> Command:
    # The DESC base overlays tag bit 0, the reserved bits and the stride.
    place(base, 39, 0, "base")
    return Command(opcode=Opcode.DESC, desc=desc, ereg=ereg,
                   tag=bits(base, 39, 39), reserved=bits(base, 38, 32),
                   stride=to_signed(bits(base, 31, 0), 32), operand=mask)


# Request, response and return words

@dataclass
class Request:
    op: int
    node: int
    offset: int
    operand0: int = 0
    operand1: int = 0
    tag: int | None = None
    ereg: int | None = field(default=None, compare=False)

    def pack(self) -> int:
        if self.tag is None:
            raise ValueError("request has no tag yet")
        return (place(self.node, 191, 176, "node")
                | place(self.offset, 175, 136, "offset")
                | place(self.operand0, 135, 72, "operand0")
                | place(self.operand1, 71, 8, "operand1")
                | place(self.tag, 7, 0, "tag"))

    @classmethod
    def unpack(cls, op: int, data: int) -> Request:
        return cls(op=op,
                   node=bits(data, 191, 176),
                   offset=bits(data, 175, 136),
                   operand0=bits(data, 135, 72),
                   operand1=bits(data, 71, 8),
                   tag=bits(data, 7, 0))


@dataclass(frozen=True)
class Response:
    data: int
    tag: int
    status: int = 0
    source: int = 0

    def pack(self) -> int:
        return (place(self.data, 95, 32, "data")
                | place(self.tag, 31, 24, "tag")
                | place(self.status, 23, 16, "status")
                | place(self.source, 15, 0, "source"))

    @classmethod
    def unpack(cls, word: int) -> Response:
        return cls(data=bits(word, 95, 32), tag=bits(word, 31, 24),
                   status=bits(word, 23, 16), source=bits(word, 15, 0))


@dataclass(frozen=True)
class Return:
    port: int
    status: int
    tag: int
    data: int

    def pack(self) -> int:
        return (place(self.status, 71, 70, "status")
                | place(self.tag, 69, 64, "tag")
                | place(self.data, 63, 0, "data"))

    @classmethod
    def unpack(cls, word: int, port: int) -> Return:
        return cls(port=port, status=bits(word, 71, 70),
                   tag=bits(word, 69, 64), data=bits(word, 63, 0))


# Translation table entry and table copy

@dataclass(frozen=True)
class TableEntry:
    valid: bool = False
    node_base: int = 0
    limit: int = 0

    def pack(self) -> int:
        return (place(int(self.valid), 27, 27, "valid")
                | place(self.node_base, 26, 11, "node_base")
                | place(self.limit, 10, 0, "limit"))

    @classmethod
    def unpack(cls, word: int) -> TableEntry:
        return cls(valid=bool(bits(word, 27, 27)),
                   node_base=bits(word, 26, 11), limit=bits(word, 10, 0))


TABLE_COPY_OPCODE = 15


def pack_table_copy(epoch: int, index: int, entry: TableEntry) -> int:
    return (place(TABLE_COPY_OPCODE, 127, 124, "opcode")
            | place(epoch, 123, 123, "epoch")
            | place(index, 36, 32, "index")
            | entry.pack())


def unpack_table_copy(word: int) -> tuple[int, int, TableEntry]:
    if bits(word, 127, 124) != TABLE_COPY_OPCODE:
        raise ValueError("not a table copy")
    return bits(word, 123, 123), bits(word, 36, 32), TableEntry.unpack(word)


# Centrifuge and translation

@dataclass(frozen=True)
class Descriptor:
    mask: int = 0
    base: int = 0


@dataclass(frozen=True)
class Centrifuged:
    vnode: int
    offset: int
    address: int
    range_fault: bool


@dataclass(frozen=True)
class Route:
    node: int | None = None
    offset: int | None = None
    fault: FaultClass | None = None


def gather(value: int, mask: int) -> int:
    result = 0
    position = 0
    for bit in range(64):
        if (mask >> bit) & 1:
            result |= ((value >> bit) & 1) << position
            position += 1
    return result


def centrifuge(index: int, mask: int, base: int) -> Centrifuged:
    if popcount(mask) > MAX_MASK_ONES:
        raise ValueError("a descriptor mask has at most 16 ones")
    vnode = gather(index, mask)
    offset = gather(index, ~mask & WORD_MASK)
    address = offset + base
    return Centrifuged(vnode, offset, address, address >= 1 << ADDRESS_BITS)


def translate(vnode: int, table) -> int | None:
    entry = table[bits(vnode, 15, 11)]
    node_local = bits(vnode, 10, 0)
    if not entry.valid or node_local > entry.limit:
        return None
    return (entry.node_base + node_local) & 0xFFFF


def route(index: int, descriptor: Descriptor, table) -> Route:
    placed = centrifuge(index, descriptor.mask, descriptor.base)

    # range fault wins
    if placed.range_fault:
        return Route(fault=FaultClass.ADDRESS_RANGE)
    node = translate(placed.vnode, table)
    if node is None:
        return Route(fault=FaultClass.TRANSLATION)
    return Route(node=node, offset=bits(placed.address, 39, 0))


def element_index(operand: int, stride: int, element: int) -> int:
    return (operand + element * to_signed(stride, 32)) & WORD_MASK


def memory_action(op: int, word: int, operand0: int = 0,
                  operand1: int = 0) -> tuple[int, int]:
    """Home memory word after the request, and the word it returns."""
    if op == RequestOp.READ:
        return word, word
    if op == RequestOp.WRITE:
        return operand0, 0
    if op == RequestOp.FADD:
        return (word + operand0) & WORD_MASK, word
    if op == RequestOp.SWAP:
        return operand0, word
    if op == RequestOp.CAS:
        return (operand1 if word == operand0 else word), word
    raise ValueError(f"no request op {op}")


# Unit state

@dataclass(frozen=True)
class RegisterState:
    data: int
    full: bool
    error: bool


@dataclass
class Operation:
    ereg: int
    opcode: Opcode
    request: Request
    epoch: int
    entry: int | None = None


@dataclass(frozen=True)
class Reader:
    ereg: int
    port: int
    tag: int


@dataclass
class Outcome:
    requests: list[Request] = field(default_factory=list)
    returns: list[Return] = field(default_factory=list)


@dataclass
class PendingWrite:
    address: int
    data: int
    size: int
    failed: bool = False
    abandoned: bool = False


class Slice:
    def __init__(self, number: int):
        self.number = number
        self.table = [TableEntry()] * TABLE_ENTRIES
        self.epoch = 0
        self.clear()

    def clear(self):
        self.data = [0] * REGISTERS_PER_SLICE
        self.full = [True] * REGISTERS_PER_SLICE
        self.error = [False] * REGISTERS_PER_SLICE
        self.descriptors = [Descriptor()] * DESCRIPTORS
        self.readers: list[Reader] = []
        self.queue: deque[tuple[int, Command]] = deque()
        self.outstanding: dict[int, Operation] = {}
        self.entries: dict[int, Operation] = {}


REMOTE_OPS = {
    Opcode.GET: RequestOp.READ,
    Opcode.PUT: RequestOp.WRITE,
    Opcode.VGET: RequestOp.READ,
    Opcode.VPUT: RequestOp.WRITE,
    Opcode.FADD: RequestOp.FADD,
    Opcode.SWAP: RequestOp.SWAP,
    Opcode.CAS: RequestOp.CAS,
}


class EregisterUnit:
    """Architectural state of the unit, driven one event at a time."""

    def __init__(self, slices: int = SLICES):
        if not MIN_SLICES <= slices <= SLICES:
            raise ValueError("SLICES must be 5 to 8")
        self.slice_count = slices
        self.slices = [Slice(number) for number in range(slices)]
        self.table = [TableEntry()] * TABLE_ENTRIES
        self.epoch = 0
        self.err_status = 0
        self.core_in_reset = False
        self.fabric_in_reset = False
        self.copy_pending = False
        self.draining = False
        self.pending_write: PendingWrite | None = None

    # Inspection

    @property
    def ports_ready(self) -> bool:
        return not (self.core_in_reset or self.fabric_in_reset
                    or self.copy_pending or self.draining)

    def slice_for(self, ereg: int) -> Slice:
        number = slice_of(ereg)
        if number >= self.slice_count:
            raise ValueError(f"register {ereg:#x} is in no slice")
        return self.slices[number]

    def register(self, ereg: int) -> RegisterState:
        home = self.slice_for(ereg)
        local = local_index(ereg)
        return RegisterState(home.data[local], home.full[local],
                             home.error[local])

    def outstanding(self, ereg: int) -> Operation | None:
        return self.slice_for(ereg).outstanding.get(ereg)

    def descriptor(self, slice_number: int, desc: int) -> Descriptor:
        return self.slices[slice_number].descriptors[desc]

    def waiting_readers(self, slice_number: int) -> list[Reader]:
        return list(self.slices[slice_number].readers)

    def waiting_commands(self, slice_number: int) -> list[tuple[int, Command]]:
        return list(self.slices[slice_number].queue)

    # Commands

    def command(self, port: int, word: int | Command) -> Outcome:
        if not 0 <= port < PORTS:
            raise ValueError(f"no port {port}")
        if not self.ports_ready:
            raise PortNotReady("command ports are not ready")
        command = word if isinstance(word, Command) else Command.unpack(word)
        outcome = Outcome()

        if command.opcode == Opcode.DESC:
            for home in self.slices:
                home.queue.append((port, command))
                self._advance(home, outcome)
            return outcome

        number = slice_of(command.ereg)
        if number >= self.slice_count:
            self._fault(number, REJECTED_COMMAND_CLASS)
            if command.opcode == Opcode.LOAD:
                outcome.returns.append(
                    Return(port, ReturnStatus.REJECTED, command.tag, 0))
            return outcome

        home = self.slices[number]
        home.queue.append((port, command))
        self._advance(home, outcome)
        return outcome

    def _advance(self, home: Slice, outcome: Outcome):
        while home.queue:
            port, command = home.queue[0]
            if not self._execute(home, port, command, outcome):
                return
            home.queue.popleft()

    def _execute(self, home: Slice, port: int, command: Command,
                 outcome: Outcome) -> bool:
        opcode = command.opcode
        ereg = command.ereg

        if opcode == Opcode.DESC:
            if popcount(command.mask) > MAX_MASK_ONES:
                self._fault(home.number, FaultClass.BAD_COMMAND)
            else:
                home.descriptors[command.desc] = Descriptor(command.mask,
                                                            command.base)
            return True

        if opcode > Opcode.DESC:
            self._fault(home.number, FaultClass.BAD_COMMAND)
            return True

        if opcode == Opcode.LOAD:
            return self._load(home, Reader(ereg, port, command.tag), outcome)

        if opcode in (Opcode.VGET, Opcode.VPUT):
            if bits(ereg, 2, 0) != 0:
                self._fault(home.number, FaultClass.BAD_COMMAND)
                return True
            needed = [ereg + element for element in range(VECTOR_LENGTH)]
        elif opcode == Opcode.CAS:
            needed = [ereg, ereg ^ 1]
        else:
            needed = [ereg]

        # wait in order until every register is full
        if not all(home.full[local_index(r)] for r in needed):
            return False

        if opcode == Opcode.STORE:
            local = local_index(ereg)
            home.data[local] = command.operand
            home.error[local] = False
        elif opcode in (Opcode.VGET, Opcode.VPUT):
            for element, target in enumerate(needed):
                index = element_index(command.operand, command.stride, element)
                self._issue(home, opcode, target, index, command.desc, outcome)
        else:
            self._issue(home, opcode, ereg, command.operand, command.desc,
                        outcome)
        return True

    def _load(self, home: Slice, reader: Reader, outcome: Outcome) -> bool:
        if home.full[local_index(reader.ereg)]:
            outcome.returns.append(self._read_out(home, reader))
            return True
        if len(home.readers) >= WAITING_READERS:
            return False
        home.readers.append(reader)
        return True

    def _read_out(self, home: Slice, reader: Reader) -> Return:
        local = local_index(reader.ereg)
        if home.error[local]:
            return Return(reader.port, ReturnStatus.ERROR, reader.tag, 0)
        return Return(reader.port, ReturnStatus.GOOD, reader.tag,
                      home.data[local])

    def _issue(self, home: Slice, opcode: Opcode, ereg: int, index: int,
               desc: int, outcome: Outcome):
        local = local_index(ereg)
        target = route(index, home.descriptors[desc], home.table)
        if target.fault is not None:
            self._fault(home.number, target.fault)
            home.error[local] = True
            return

        op = REMOTE_OPS[opcode]
        operand0 = 0 if op == RequestOp.READ else home.data[local]
        operand1 = home.data[local_index(ereg ^ 1)] if op == RequestOp.CAS else 0
        request = Request(op, target.node, target.offset, operand0, operand1,
                          ereg=ereg)
        home.full[local] = False
        home.outstanding[ereg] = Operation(ereg, opcode, request, home.epoch)
        outcome.requests.append(request)

    def _fault(self, slice_number: int, fault_class: int):
        self.err_status |= fault_bit(slice_number, fault_class)

    # Responses

    def assign_entry(self, request: Request, entry: int | None = None) -> int:
        """Bind a request to an outstanding-table entry and return its tag.

        The entry is the design's choice: a testbench passes the entry that
        the design put in the tag. Without one the lowest free entry is used.
        """
        home = self.slice_for(request.ereg)
        operation = home.outstanding.get(request.ereg)
        if operation is None or operation.request is not request:
            raise ValueError("request is not outstanding")
        if operation.entry is not None:
            raise ValueError("request already has an entry")
        if entry is None:
            entry = min(set(range(OUTSTANDING_ENTRIES)) - home.entries.keys())
        if entry in home.entries:
            raise ValueError(f"entry {entry} is in use")
        operation.entry = entry
        home.entries[entry] = operation
        request.tag = pack_tag(operation.epoch, entry)
        return request.tag

    def apply_response(self, slice_number: int,
                       response: int | Response) -> Outcome:
        if self.core_in_reset:
            raise RuntimeError("the response link is in reset")
        if not isinstance(response, Response):
            response = Response.unpack(response)
        home = self.slices[slice_number]
        epoch, entry = unpack_tag(response.tag)
        operation = home.entries.get(entry)

        # stale or free entry
        if operation is None or operation.epoch != epoch:
            if not self.draining:
                self._fault(slice_number, FaultClass.RESPONSE_ERROR)
            return Outcome()

        del home.entries[entry]
        return self._complete(home, operation, response.status, response.data)

    def respond(self, ereg: int, status: int = 0, data: int = 0) -> Outcome:
        """Apply the response of the operation outstanding on a register."""
        if self.core_in_reset:
            raise RuntimeError("the response link is in reset")
        home = self.slice_for(ereg)
        operation = home.outstanding.get(ereg)
        if operation is None:
            raise ValueError(f"no operation outstanding on {ereg:#x}")
        if operation.entry is not None:
            del home.entries[operation.entry]
        return self._complete(home, operation, status, data)

    def _complete(self, home: Slice, operation: Operation, status: int,
                  data: int) -> Outcome:
        local = local_index(operation.ereg)
        del home.outstanding[operation.ereg]

        # A PUT's acknowledgement leaves the data as it was
        if status != 0:
            home.error[local] = True
        else:
            if operation.request.op != RequestOp.WRITE:
                home.data[local] = data
            home.error[local] = False
        home.full[local] = True

        # release waiting readers, then the held commands
        outcome = Outcome()
        released = [r for r in home.readers if r.ereg == operation.ereg]
        home.readers = [r for r in home.readers if r.ereg != operation.ereg]
        outcome.returns.extend(self._read_out(home, r) for r in released)
        self._advance(home, outcome)
        return outcome

    # Resets

    def assert_core_reset(self):
        self.core_in_reset = True
        for home in self.slices:
            home.clear()
        self.err_status = 0
        self.draining = False
        if not self.fabric_in_reset:
            self.epoch ^= 1
        if self.pending_write is not None:
            self.pending_write.failed = True

    def release_core_reset(self):
        # Responses to lost operations are dropped silently from here until
        # end_drain_window(), which stands for the 1,024-cycle drain.
        self.core_in_reset = False
        self.draining = True
        self.copy_pending = True
        self._copy_table()

    def end_drain_window(self):
        self.draining = False

    def assert_fabric_reset(self):
        self.fabric_in_reset = True
        self.table = [TableEntry()] * TABLE_ENTRIES
        self.epoch = 0
        if self.pending_write is not None:
            self.pending_write.abandoned = True

    def release_fabric_reset(self):
        self.fabric_in_reset = False
        self.copy_pending = True
        self._copy_table()

    def _copy_table(self):
        # The slices keep their old table and epoch until the hub copies the
        # master, which needs both domains out of reset.
        if self.core_in_reset or self.fabric_in_reset:
            return
        for home in self.slices:
            home.table = list(self.table)
            home.epoch = self.epoch
        self.copy_pending = False

    def core_reset(self):
        self.assert_core_reset()
        self.release_core_reset()

    def fabric_reset(self):
        self.assert_fabric_reset()
        self.release_fabric_reset()

    def both_resets(self):
        self.assert_core_reset()
        self.assert_fabric_reset()
        self.release_fabric_reset()
        self.release_core_reset()

    # AHB-Lite registers

    @staticmethod
    def _decode(address: int, size: int) -> str | None:
        if size != HSIZE_WORD:
            return None
        if TABLE_ADDRESS <= address < TABLE_ADDRESS + 4 * TABLE_ENTRIES \
                and address % 4 == 0:
            return "TABLE"
        return {ERR_STATUS_ADDRESS: "ERR_STATUS", STATUS_ADDRESS: "STATUS",
                CONFIG_ADDRESS: "CONFIG"}.get(address)

    def _check_bus(self):
        if self.fabric_in_reset:
            raise RuntimeError("the AHB-Lite block is in reset")

    def ahb_read(self, address: int, size: int = HSIZE_WORD) -> tuple[HResp, int]:
        self._check_bus()
        name = self._decode(address, size)
        if name is None:
            return HResp.ERROR, 0
        if name == "TABLE":
            return HResp.OKAY, self.table[(address - TABLE_ADDRESS) // 4].pack()
        if name == "ERR_STATUS":
            return HResp.OKAY, self.err_status
        if name == "STATUS":
            return HResp.OKAY, self.epoch | (int(not self.ports_ready) << 1)
        return HResp.OKAY, self.slice_count

    def start_ahb_write(self, address: int, data: int,
                        size: int = HSIZE_WORD):
        self._check_bus()
        if self.pending_write is not None:
            raise RuntimeError("a write is already pending")
        self.pending_write = PendingWrite(address, data, size,
                                          failed=self.core_in_reset)

    def finish_ahb_write(self) -> HResp | None:
        """Complete the pending write; None when a fabric reset abandoned it."""
        pending = self.pending_write
        if pending is None:
            raise RuntimeError("no write is pending")
        self.pending_write = None
        if pending.abandoned:
            return None
        name = self._decode(pending.address, pending.size)
        if name is None:
            return HResp.ERROR

        # TABLE and ERR_STATUS writes need the core domain
        if name in ("TABLE", "ERR_STATUS"):
            if pending.failed or self.core_in_reset:
                return HResp.ERROR
            if name == "TABLE":
                index = (pending.address - TABLE_ADDRESS) // 4
                entry = TableEntry.unpack(pending.data)
                self.table[index] = entry
                for home in self.slices:
                    home.table[index] = entry
            else:
                self.err_status &= ~pending.data

        # STATUS and CONFIG are read-only
        if name in ("STATUS", "CONFIG"):
            return HResp.ERROR
        return HResp.OKAY

    def ahb_write(self, address: int, data: int,
                  size: int = HSIZE_WORD) -> HResp | None:
        self.start_ahb_write(address, data, size)
        return self.finish_ahb_write()
