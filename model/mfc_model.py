from dataclasses import dataclass, field

LOCAL_STORE_BYTES = 256 * 1024
LINE_BYTES = 16
BLOCK_BYTES = 128
PAGE_BYTES = 4096
GROUPS = 32
SLB_ENTRIES = 8

GET = 0
PUT = 1

PERM_READ = 1
PERM_WRITE = 2


@dataclass
class Command:
    direction: int
    tag: int
    size: int
    lsa: int
    ea: int = 0
    is_list: bool = False
    list_lsa: int = 0
    fence: bool = False
    barrier: bool = False

    def encode(self):
        word = self.direction & 1
        word |= int(self.is_list) << 1
        word |= int(self.fence) << 2
        word |= int(self.barrier) << 3
        word |= (self.tag & 0x1F) << 4
        word |= (self.size & 0x7FFF) << 16
        word |= (self.lsa & 0x3FFFF) << 32
        if self.is_list:
            word |= (self.ea >> 32 & 0xFFFFFFFF) << 96
            word |= (self.list_lsa & 0x3FFFF) << 64
        else:
            word |= (self.ea & (1 << 64) - 1) << 64
        return word

    @classmethod
    def decode(cls, word):
        is_list = bool(word >> 1 & 1)
        if is_list:
            ea = (word >> 96 & 0xFFFFFFFF) << 32
            list_lsa = word >> 64 & 0x3FFFF
        else:
            ea = word >> 64 & (1 << 64) - 1
            list_lsa = 0
        return cls(
            direction=word & 1,
            tag=word >> 4 & 0x1F,
            size=word >> 16 & 0x7FFF,
            lsa=word >> 32 & 0x3FFFF,
            ea=ea,
            is_list=is_list,
            list_lsa=list_lsa,
            fence=bool(word >> 2 & 1),
            barrier=bool(word >> 3 & 1),
        )


@dataclass
class SlbEntry:
    esid: int
    vsid: int
    valid: bool = True


@dataclass
class PageEntry:
    rpn: int
    perm: int = PERM_READ | PERM_WRITE
    fault: bool = False


@dataclass
class Transfer:
    command: int
    direction: int
    ea: int
    real: int
    length: int


@dataclass
class Result:
    local_store: bytearray
    fabric: dict
    complete: int = (1 << GROUPS) - 1
    error: int = 0
    transfers: list = field(default_factory=list)
    undetermined_local: set = field(default_factory=set)
    undetermined_fabric: set = field(default_factory=set)


class CommandError(Exception):
    pass


# RULES

def plain_is_legal(size, lsa, ea):
    if size in (1, 2, 4, 8):
        return lsa % size == 0 and ea % size == 0 and lsa & 0xF == ea & 0xF
    if size % 16 == 0 and 16 <= size <= 16384:
        return lsa & 0xF == 0 and ea & 0xF == 0
    return False


def list_is_legal(length, list_lsa):
    return length % 8 == 0 and 8 <= length <= 16384 and list_lsa % 8 == 0


def element_lsa(region, ea):
    return (region & 0x3FFF0 | ea & 0xF) % LOCAL_STORE_BYTES


def next_region(lsa, size):
    return (lsa + size + 15) // 16 * 16 % LOCAL_STORE_BYTES


def split(ea, size):
    """Yield (ea, length) pieces that each lie in one aligned 128-byte block."""
    end = ea + size
    while ea < end:
        block_end = (ea // BLOCK_BYTES + 1) * BLOCK_BYTES
        length = min(end, block_end) - ea
        yield ea, length
        ea += length


# ORDERING

def ordering_pairs(commands):
    """Pairs (i, j): command i must complete before command j starts."""
    commands = [c if isinstance(c, Command) else Command.decode(c) for c in commands]
    pairs = set()
    for j, later in enumerate(commands):
        for i in range(j):
            earlier = commands[i]
            if earlier.tag != later.tag:
                continue
            if later.fence or later.barrier or earlier.barrier:
                pairs.add((i, j))
    return pairs


def order_is_legal(commands, order):
    """Check a serial execution order against the start and completion rules."""
    commands = [c if isinstance(c, Command) else Command.decode(c) for c in commands]
    if sorted(order) != list(range(len(commands))):
        return False
    position = {index: step for step, index in enumerate(order)}
    for i, j in ordering_pairs(commands):
        if position[i] > position[j]:
            return False
    for j, later in enumerate(commands):
        for i in range(j):
            if commands[i].direction == later.direction and position[i] > position[j]:
                return False
    return True


# TRANSLATION

class Translator:
    def __init__(self, slb, page_table):
        self.slb = list(slb)[:SLB_ENTRIES]
        self.page_table = page_table

    def vsid(self, ea):
        esid = ea >> 28
        for entry in self.slb:
            if entry.valid and entry.esid == esid:
                return entry.vsid
        return None

    def real(self, ea, direction):
        vsid = self.vsid(ea)
        if vsid is None:
            raise CommandError("segment misses the SLB")
        page = ea >> 12 & 0xFFFF
        entry = self.page_table.get((vsid, page))
        if entry is None or entry.fault:
            raise CommandError("refill fault")
        needed = PERM_WRITE if direction == PUT else PERM_READ
        if not entry.perm & needed:
            raise CommandError("permission")
        return entry.rpn << 12 | ea & 0xFFF


# EXECUTION

class Machine:
    def __init__(self, slb, page_table, local_store, fabric, fabric_errors):
        self.translator = Translator(slb, page_table)
        self.local_store = bytearray(LOCAL_STORE_BYTES)
        if isinstance(local_store, dict):
            for address, data in local_store.items():
                self.write_local(address, data)
        elif local_store is not None:
            self.local_store[: len(local_store)] = local_store
        self.fabric = dict(fabric or {})
        self.fabric_errors = {line // LINE_BYTES * LINE_BYTES for line in fabric_errors}
        self.result = None

    def read_local(self, address, length):
        return bytes(self.local_store[(address + i) % LOCAL_STORE_BYTES] for i in range(length))

    def write_local(self, address, data):
        for i, byte in enumerate(data):
            self.local_store[(address + i) % LOCAL_STORE_BYTES] = byte

    def move(self, index, direction, ea, lsa, size):
        """Move one plain region. Translation or fabric errors raise after the
        transfers before them have been done."""
        pieces = list(split(ea, size))
        page = None
        real_base = None
        for number, (piece_ea, length) in enumerate(pieces):
            if piece_ea >> 12 != page:
                page = piece_ea >> 12
                real_base = self.translator.real(piece_ea, direction) - (piece_ea & 0xFFF)
            real = real_base | piece_ea & 0xFFF
            local = (lsa + piece_ea - ea) % LOCAL_STORE_BYTES
            self.result.transfers.append(Transfer(index, direction, piece_ea, real, length))
            if self.transfer(direction, real, local, length):
                self.mark_undetermined(direction, pieces[number + 1:], ea, lsa, real_base)
                raise CommandError("fabric error")

    def transfer(self, direction, real, local, length):
        """Return True when the fabric reports an error for this transfer."""
        lines = {(real + i) // LINE_BYTES * LINE_BYTES for i in range(length)}
        failed = bool(lines & self.fabric_errors)
        if direction == GET:
            for i in range(length):
                line = (real + i) // LINE_BYTES * LINE_BYTES
                if line in self.fabric_errors:
                    continue
                self.local_store[(local + i) % LOCAL_STORE_BYTES] = self.fabric.get(real + i, 0)
        else:
            data = self.read_local(local, length)
            for i in range(length):
                if failed:
                    self.result.undetermined_fabric.add(real + i)
                else:
                    self.fabric[real + i] = data[i]
        return failed

    def mark_undetermined(self, direction, pieces, ea, lsa, real_base):
        # Transfers issued after the failing one, before the error came back, may
        # or may not have been done, so their bytes are left open.
        for piece_ea, length in pieces:
            if direction == GET:
                for i in range(length):
                    self.result.undetermined_local.add((lsa + piece_ea - ea + i) % LOCAL_STORE_BYTES)
                continue
            try:
                real = self.translator.real(piece_ea, direction)
            except CommandError:
                continue
            self.result.undetermined_fabric.update(range(real, real + length))

    def run_plain(self, index, command):
        if not plain_is_legal(command.size, command.lsa, command.ea):
            raise CommandError("illegal plain command")
        if self.translator.vsid(command.ea) is None:
            raise CommandError("segment misses the SLB")
        self.move(index, command.direction, command.ea, command.lsa, command.size)

    def run_list(self, index, command):
        if not list_is_legal(command.size, command.list_lsa):
            raise CommandError("illegal list command")
        region = command.lsa
        for number in range(command.size // 8):
            raw = int.from_bytes(self.read_local(command.list_lsa + 8 * number, 8), "little")
            ea = command.ea & 0xFFFFFFFF00000000 | raw & 0xFFFFFFFF
            size = raw >> 32 & 0x7FFF
            lsa = element_lsa(region, ea)
            if not plain_is_legal(size, lsa, ea):
                raise CommandError("illegal list element")
            self.move(index, command.direction, ea, lsa, size)
            region = next_region(lsa, size)

    def run(self, commands, order):
        self.result = Result(local_store=self.local_store, fabric=self.fabric)
        for index in order:
            command = commands[index]
            try:
                if command.is_list:
                    self.run_list(index, command)
                else:
                    self.run_plain(index, command)
            except CommandError:
                self.result.error |= 1 << command.tag
        return self.result


def run(commands, slb, page_table, local_store=None, fabric=None, order=None, fabric_errors=()):
    """Run commands to completion and return the final state.

    commands: Command objects or 128-bit command words, in enqueue order.
    page_table: {(vsid, page): PageEntry}, page being EA bits 27:12.
    local_store: bytes from address 0, or {address: bytes}.
    fabric: {real byte address: byte}; absent bytes read as 0.
    order: a serial order of command indices; enqueue order by default.
    fabric_errors: real addresses whose 16-byte line fails on the fabric.
    """
    commands = [c if isinstance(c, Command) else Command.decode(c) for c in commands]
    if order is None:
        order = list(range(len(commands)))
    if not order_is_legal(commands, order):
        raise ValueError("order breaks the fence, barrier or direction rules")
    machine = Machine(slb, page_table, local_store, fabric, fabric_errors)
    return machine.run(commands, order)
