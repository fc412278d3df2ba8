TRACKER_DEPTH = 35
NUM_BANKS = 4
NUM_SETS = 256
NUM_WAYS = 4

OP_LOOKUP = 0x1
OP_CFG_WRITE = 0x4
OP_CFG_READ = 0x5

NTC_FILL = 0b01
NTC_EVICT = 0b10

SNP_MERGE = 0b01
SNP_CANCEL = 0b10

REASON_NONE = 0
REASON_BUSY = 1
REASON_FULL = 2
REASON_DISABLED = 3

CFG_CTRL = 0x00
CFG_STATUS = 0x01
CFG_LOOKUPS = 0x02
CFG_EARLY_READS = 0x03
CFG_CANCELS = 0x04
CFG_ID = 0x0F
BLOCK_ID = 0x5250
CTRL_RESET = 0x0001

COUNTER_MASK = (1 << 15) - 1


class AmbiguousCase(Exception):
    pass


def line_fields(line):
    return {
        "index": line & 0x3F,
        "bank": (line >> 6) & 0x3,
        "set": (line >> 8) & 0xFF,
        "tag": (line >> 16) & ((1 << 30) - 1),
    }


def make_line(tag, set_index, bank, index):
    return (tag << 16) | (set_index << 8) | (bank << 6) | index


def request_word(opcode, source, txn_id, line):
    return (opcode << 68) | (source << 62) | (txn_id << 46) | line


def notice_word(kind, line):
    return (kind << 46) | line


def outcome_word(op, entry):
    return (op << 14) | entry


def early_read_word(erd_class, txn_id, line):
    return (erd_class << 62) | (txn_id << 46) | line


def lookup_response(miss, hit, issued, reason, entry):
    return (miss << 14) | (hit << 13) | (issued << 12) | (reason << 10) | entry


def config_response(data):
    return 0x8000 | (data & COUNTER_MASK)


class Way:
    def __init__(self):
        self.valid = False
        self.nrf = False
        self.tag = 0
        self.bitmap = 0


class RegionTable:
    def __init__(self):
        self.banks = [[[Way() for _ in range(NUM_WAYS)] for _ in range(NUM_SETS)] for _ in range(NUM_BANKS)]

    def ways(self, line):
        f = line_fields(line)
        return self.banks[f["bank"]][f["set"]]

    def find(self, line):
        tag = line_fields(line)["tag"]
        for number, way in enumerate(self.ways(line)):
            if way.valid and way.tag == tag:
                return number
        return None

    def lookup(self, line):
        number = self.find(line)
        if number is None:
            return False, False
        bit = (self.ways(line)[number].bitmap >> line_fields(line)["index"]) & 1
        return True, bool(bit)

    def victim(self, ways):
        for number, way in enumerate(ways):
            if not way.valid:
                return number
        for number, way in enumerate(ways):
            if way.nrf:
                return number
        return 0

    def touch(self, ways, number):
        ways[number].nrf = False
        if not any(way.valid and way.nrf for way in ways):
            for other, way in enumerate(ways):
                if other != number and way.valid:
                    way.nrf = True

    def notice(self, kind, line):
        ways = self.ways(line)
        bit = 1 << line_fields(line)["index"]
        number = self.find(line)
        if kind == NTC_FILL:
            if number is None:
                number = self.victim(ways)
                ways[number].valid = True
                ways[number].tag = line_fields(line)["tag"]
                ways[number].bitmap = 0
            ways[number].bitmap |= bit
            self.touch(ways, number)
        elif kind == NTC_EVICT and number is not None:
            ways[number].bitmap &= ~bit

    def resident(self, line):
        return self.find(line) is not None


class Entry:
    def __init__(self, line, txn_id, erd_class):
        self.line = line
        self.txn_id = txn_id
        self.erd_class = erd_class
        self.read = "queued"
        self.outcome = None
        self.cancel = None


class Rmp:
    # each operation settles before the next, and an egress channel is either ready,
    # so that its items leave at once, or stalled, so that they wait in order

    def __init__(self, depth=TRACKER_DEPTH):
        self.depth = depth
        self.reset()

    def reset(self):
        self.table = RegionTable()
        self.entries = [None] * self.depth
        self.read_order = []
        self.cancel_order = []
        self.ctrl = CTRL_RESET
        self.bad_outcome = False
        self.bad_notice = False
        self.bad_opcode = False
        self.lookups = 0
        self.early_reads = 0
        self.cancels = 0
        self.rsp_ready = True
        self.erd_ready = True
        self.erc_ready = True
        self.responses = []
        self.early_reads_out = []
        self.cancels_out = []

    def live(self):
        return sum(1 for entry in self.entries if entry is not None)

    # egress
    def set_ready(self, rsp, erd, erc):
        self.rsp_ready, self.erd_ready, self.erc_ready = rsp, erd, erc
        self.settle()

    def read_position(self, number):
        return self.read_order.index(number) if number in self.read_order else None

    def settle(self):
        if self.erd_ready:
            while self.read_order:
                number = self.read_order.pop(0)
                entry = self.entries[number]
                entry.read = "accepted"
                self.early_reads_out.append(early_read_word(entry.erd_class, entry.txn_id, entry.line))
                if entry.outcome == "merge":
                    self.entries[number] = None
                elif entry.outcome == "cancel":
                    entry.cancel = "due"
                    self.cancel_order.append(number)
        elif self.read_order:
            self.entries[self.read_order[0]].read = "presented"
        if self.erc_ready:
            while self.cancel_order:
                number = self.cancel_order.pop(0)
                self.cancels_out.append(self.entries[number].txn_id)
                self.cancels = (self.cancels + 1) & COUNTER_MASK
                self.entries[number] = None

    # requests
    def request(self, opcode, txn_id, line):
        if opcode == OP_LOOKUP:
            self.responses.append(self.lookup(txn_id, line))
        elif opcode == OP_CFG_WRITE:
            self.config_write(line & 0xFF, (line >> 8) & COUNTER_MASK)
        elif opcode == OP_CFG_READ:
            self.responses.append(config_response(self.config_read(line & 0xFF)))
        else:
            self.bad_opcode = True
        self.settle()

    def busy(self, txn_id, line):
        for entry in self.entries:
            if entry is None:
                continue
            if entry.line == line:
                return True
            if entry.cancel is not None and entry.txn_id == txn_id:
                return True
        return False

    def lookup(self, txn_id, line):
        self.lookups = (self.lookups + 1) & COUNTER_MASK
        hit, cached = self.table.lookup(line)
        if cached:
            return lookup_response(0, int(hit), 0, REASON_NONE, 0)
        if not self.ctrl & 1:
            return lookup_response(1, int(hit), 0, REASON_DISABLED, 0)
        busy = self.busy(txn_id, line)
        free = [n for n, entry in enumerate(self.entries) if entry is None]
        if busy and not free:
            raise AmbiguousCase("busy and full at once")
        if busy:
            return lookup_response(1, int(hit), 0, REASON_BUSY, 0)
        if not free:
            return lookup_response(1, int(hit), 0, REASON_FULL, 0)
        number = free[0]
        self.entries[number] = Entry(line, txn_id, (self.ctrl >> 1) & 3)
        self.read_order.append(number)
        self.early_reads = (self.early_reads + 1) & COUNTER_MASK
        return lookup_response(1, int(hit), 1, REASON_NONE, number)

    # snoop outcomes
    def outcome(self, op, number):
        entry = self.entries[number] if number < self.depth else None
        if op not in (SNP_MERGE, SNP_CANCEL) or entry is None or entry.outcome is not None:
            self.bad_outcome = True
            return
        position = self.read_position(number)
        # the interface leaves open how far a stalled read is presented, so only the
        # read on the port and reads well behind it are used
        if entry.read == "queued" and position is not None and 0 < position < 3:
            raise AmbiguousCase("outcome for a read that may sit in the egress staging register")
        if op == SNP_MERGE:
            entry.outcome = "merge"
            if entry.read == "accepted":
                self.entries[number] = None
        else:
            entry.outcome = "cancel"
            if entry.read == "queued":
                self.read_order.remove(number)
                self.entries[number] = None
            elif entry.read == "accepted":
                entry.cancel = "due"
                self.cancel_order.append(number)
        self.settle()

    # notices
    def notice(self, kind, line):
        if kind in (NTC_FILL, NTC_EVICT):
            self.table.notice(kind, line)
        else:
            self.bad_notice = True

    # configuration registers
    def config_write(self, address, data):
        if address == CFG_CTRL:
            self.ctrl = data & 0x7
        elif address == CFG_STATUS:
            self.bad_outcome = self.bad_notice = self.bad_opcode = False
        elif address == CFG_LOOKUPS:
            self.lookups = 0
        elif address == CFG_EARLY_READS:
            self.early_reads = 0
        elif address == CFG_CANCELS:
            self.cancels = 0

    def config_read(self, address):
        if address == CFG_CTRL:
            return self.ctrl
        if address == CFG_STATUS:
            return (self.live() | (self.bad_outcome << 6) | (self.bad_notice << 7)
                    | (self.bad_opcode << 8))
        if address == CFG_LOOKUPS:
            return self.lookups
        if address == CFG_EARLY_READS:
            return self.early_reads
        if address == CFG_CANCELS:
            return self.cancels
        if address == CFG_ID:
            return BLOCK_ID
        return 0
