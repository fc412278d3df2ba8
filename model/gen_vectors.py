#!/usr/bin/env python3

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rmp_ref as ref  # noqa: E402

# a notice is reflected by every lookup at least this many cycles later
NOTICE_SETTLE = 1000
# outcomes and egress handshakes settle well inside the busy window
TRACKER_SETTLE = 12


class Writer:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.model = ref.Rmp()
        self.text = []
        self.txn = 0x100
        self.reported = [0, 0, 0]
        self.request_pending = False

    def emit(self, text):
        self.text.append(text)

    def comment(self, text):
        self.emit("# " + text)

    def flush(self):
        model = self.model
        for kind, items in (("rsp", model.responses), ("erd", model.early_reads_out),
                            ("erc", model.cancels_out)):
            index = ("rsp", "erd", "erc").index(kind)
            for item in items[self.reported[index]:]:
                width = 16 if kind == "erd" else 4
                self.emit(f"{kind} {item:0{width}x}")
            self.reported[index] = len(items)

    def idle(self, cycles):
        self.emit(f"idle {cycles}")
        self.request_pending = False

    def settle_requests(self):
        # an outcome, notice or egress handshake is not ordered with a request just sent
        if self.request_pending:
            self.idle(TRACKER_SETTLE)

    def next_txn(self):
        self.txn = (self.txn + 1) & 0xFFFF
        return self.txn

    def request(self, opcode, line, txn_id=None):
        if txn_id is None:
            txn_id = self.next_txn()
        word = ref.request_word(opcode, self.rng.randrange(64), txn_id, line)
        self.emit(f"req {word:018x}")
        self.model.request(opcode, txn_id, line)
        self.flush()
        self.request_pending = True
        return txn_id

    def lookup(self, line, txn_id=None, settle=TRACKER_SETTLE):
        txn_id = self.request(ref.OP_LOOKUP, line, txn_id)
        if settle:
            self.idle(settle)
        return self.model.responses[-1], txn_id

    def read(self, address):
        self.request(ref.OP_CFG_READ, address)

    def write(self, address, data):
        self.request(ref.OP_CFG_WRITE, ((data & 0x7FFF) << 8) | address)

    def notice(self, kind, line):
        self.settle_requests()
        self.emit(f"ntc {ref.notice_word(kind, line):012x}")
        self.model.notice(kind, line)

    def outcome(self, op, entry, settle=TRACKER_SETTLE):
        self.settle_requests()
        self.emit(f"snp {ref.outcome_word(op, entry):04x}")
        self.model.outcome(op, entry)
        self.flush()
        if settle:
            self.idle(settle)

    def ready(self, rsp, erd, erc):
        self.settle_requests()
        self.emit(f"ready {int(rsp)} {int(erd)} {int(erc)}")
        self.model.set_ready(rsp, erd, erc)
        self.flush()
        self.idle(TRACKER_SETTLE)

    def read_all(self):
        for address in (ref.CFG_CTRL, ref.CFG_STATUS, ref.CFG_LOOKUPS, ref.CFG_EARLY_READS,
                        ref.CFG_CANCELS, ref.CFG_ID):
            self.read(address)
        self.idle(TRACKER_SETTLE)

    def free_all(self):
        # a merge for every live entry, so the next case starts from an empty tracker
        if not self.model.erd_ready or not self.model.erc_ready:
            self.ready(True, True, True)
        for number, entry in enumerate(self.model.entries):
            if entry is not None and entry.outcome is None:
                self.outcome(ref.SNP_MERGE, number, settle=0)
                self.idle(2)
        self.idle(TRACKER_SETTLE)
        assert self.model.live() == 0

    def random_line(self, bank=None, set_index=None, tag=None, index=None):
        return ref.make_line(self.rng.randrange(1 << 30) if tag is None else tag,
                             self.rng.randrange(256) if set_index is None else set_index,
                             self.rng.randrange(4) if bank is None else bank,
                             self.rng.randrange(64) if index is None else index)


def after_reset(w):
    w.comment("registers after reset")
    w.read_all()
    for address in (0x05, 0x0E, 0x10, 0x1F, 0x20, 0x80, 0x8F, 0xFF):
        w.read(address)
    w.idle(TRACKER_SETTLE)

    w.comment("every lookup after reset predicts a miss and issues")
    lines = [w.random_line(bank=n % 4) for n in range(24)]
    for line in lines:
        response, _ = w.lookup(line)
        assert response & (1 << 12)
        w.outcome(ref.SNP_MERGE, response & 0x3F)

    w.comment("lowest free entry")
    entries = []
    for n in range(8):
        response, _ = w.lookup(w.random_line(bank=n % 4))
        entries.append(response & 0x3F)
    w.outcome(ref.SNP_MERGE, entries[5])
    w.outcome(ref.SNP_CANCEL, entries[2])
    for n in range(3):
        w.lookup(w.random_line())
    w.read_all()
    w.free_all()


def fills_and_evictions(w):
    w.comment("fills, evictions and lookups")
    regions = [(bank, w.rng.randrange(256), w.rng.randrange(1 << 30)) for bank in range(4)]
    lines = {}
    for bank, set_index, tag in regions:
        indexes = w.rng.sample(range(64), 6) + [0, 63]
        lines[(bank, set_index, tag)] = indexes
        for index in indexes:
            w.notice(ref.NTC_FILL, ref.make_line(tag, set_index, bank, index))
    w.idle(NOTICE_SETTLE)
    for region, indexes in lines.items():
        bank, set_index, tag = region
        for index in indexes[:3] + [indexes[-1]]:
            w.lookup(ref.make_line(tag, set_index, bank, index), settle=2)
        spare = next(i for i in range(64) if i not in indexes)
        response, _ = w.lookup(ref.make_line(tag, set_index, bank, spare))
        if response & (1 << 12):
            w.outcome(ref.SNP_MERGE, response & 0x3F)

    w.comment("evictions, and an eviction for a region not in the table")
    absent = (2, regions[2][1] ^ 0x55, w.rng.randrange(1 << 30))
    for region, indexes in lines.items():
        bank, set_index, tag = region
        w.notice(ref.NTC_EVICT, ref.make_line(tag, set_index, bank, indexes[0]))
        w.notice(ref.NTC_EVICT, ref.make_line(tag, set_index, bank, indexes[-1]))
    w.notice(ref.NTC_EVICT, ref.make_line(absent[2], absent[1], absent[0], 9))
    w.idle(NOTICE_SETTLE)
    for region, indexes in lines.items():
        bank, set_index, tag = region
        for index in (indexes[0], indexes[1], indexes[-1]):
            response, _ = w.lookup(ref.make_line(tag, set_index, bank, index), settle=2)
    w.lookup(ref.make_line(absent[2], absent[1], absent[0], 9))
    w.free_all()

    w.comment("fill after eviction of the same line")
    bank, set_index, tag = regions[0]
    index = lines[regions[0]][0]
    w.notice(ref.NTC_FILL, ref.make_line(tag, set_index, bank, index))
    w.idle(NOTICE_SETTLE)
    w.lookup(ref.make_line(tag, set_index, bank, index))
    w.free_all()


def replacement(w):
    w.comment("replacement: invalid way first, then not recently filled")
    sets = []
    for bank, set_index, count in ((2, 0x7F, 7), (1, 0x00, 6), (3, 0xFF, 9), (0, 0x3C, 5)):
        tags = w.rng.sample(range(1, 1 << 30), count)
        sets.append((bank, set_index, tags, {tag: w.rng.randrange(64) for tag in tags}))
    for batch in range(8):
        for bank, set_index, tags, indexes in sets:
            chosen = tags[:4] if batch == 0 else w.rng.sample(tags, w.rng.randrange(1, min(len(tags), 7)))
            for tag in chosen:
                if batch and w.rng.random() < 0.2:
                    w.notice(ref.NTC_EVICT, ref.make_line(tag, set_index, bank, indexes[tag]))
                else:
                    index = indexes[tag] if w.rng.random() < 0.5 else w.rng.randrange(64)
                    w.notice(ref.NTC_FILL, ref.make_line(tag, set_index, bank, index))
                    indexes[tag] = index
        w.idle(NOTICE_SETTLE)
        issued = []
        for bank, set_index, tags, indexes in sets:
            for tag in tags:
                response, _ = w.lookup(ref.make_line(tag, set_index, bank, indexes[tag]), settle=2)
                if response & (1 << 12):
                    issued.append(response & 0x3F)
        w.idle(TRACKER_SETTLE)
        for entry in issued:
            w.outcome(ref.SNP_MERGE, entry, settle=2)
        w.idle(TRACKER_SETTLE)
    w.free_all()


def registers(w):
    w.comment("control register")
    line = w.random_line()
    w.write(ref.CFG_CTRL, 0x0000)
    w.read(ref.CFG_CTRL)
    w.lookup(line)
    w.write(ref.CFG_CTRL, 0x7FFF)
    w.read(ref.CFG_CTRL)
    response, _ = w.lookup(line)
    w.outcome(ref.SNP_MERGE, response & 0x3F)
    w.write(ref.CFG_CTRL, 0x0003)
    response, _ = w.lookup(w.random_line())
    w.outcome(ref.SNP_CANCEL, response & 0x3F)
    w.write(ref.CFG_CTRL, 0x0004)
    w.lookup(w.random_line(), settle=0)
    w.write(ref.CFG_CTRL, 0x0005)
    w.lookup(w.random_line(), settle=0)
    w.idle(TRACKER_SETTLE)
    for address in (0x10, 0x20, 0x40, 0x80, 0xF0, ref.CFG_ID, 0x0E):
        w.write(address, 0x0000)
    w.read(ref.CFG_CTRL)
    w.read(ref.CFG_ID)
    w.read(0x0E)
    w.free_all()
    w.write(ref.CFG_CTRL, 0x0001)

    w.comment("sticky status bits")
    for opcode in (0x0, 0x2, 0x3, 0x6, 0xF):
        w.request(opcode, w.random_line())
        w.read(ref.CFG_STATUS)
        w.write(ref.CFG_STATUS, 0x0000)
        w.read(ref.CFG_STATUS)
    for kind in (0b00, 0b11):
        w.notice(kind, w.random_line())
        w.idle(NOTICE_SETTLE)
        w.read(ref.CFG_STATUS)
        w.write(ref.CFG_STATUS, 0x7FFF)
        w.read(ref.CFG_STATUS)
    w.idle(TRACKER_SETTLE)
    for op in (0b00, 0b11):
        w.outcome(op, 0)
        w.read(ref.CFG_STATUS)
        w.write(ref.CFG_STATUS, 0x0000)
        w.read(ref.CFG_STATUS)
    w.idle(TRACKER_SETTLE)
    w.comment("outcome for a free entry, and a second outcome for one entry")
    w.outcome(ref.SNP_MERGE, 17)
    w.read(ref.CFG_STATUS)
    w.write(ref.CFG_STATUS, 0x0000)
    w.ready(True, False, True)
    response, _ = w.lookup(w.random_line())
    first = response & 0x3F
    response, _ = w.lookup(w.random_line())
    w.outcome(ref.SNP_MERGE, first)
    w.read(ref.CFG_STATUS)
    w.outcome(ref.SNP_CANCEL, first)
    w.read(ref.CFG_STATUS)
    w.outcome(ref.SNP_CANCEL, first)
    w.read(ref.CFG_STATUS)
    w.write(ref.CFG_STATUS, 0x0000)
    w.read(ref.CFG_STATUS)
    w.idle(TRACKER_SETTLE)
    w.free_all()

    w.comment("counters")
    w.read_all()
    for address in (ref.CFG_LOOKUPS, ref.CFG_EARLY_READS, ref.CFG_CANCELS):
        w.write(address, 0x1234)
        w.read(address)
    w.idle(TRACKER_SETTLE)
    for n in range(5):
        response, _ = w.lookup(w.random_line())
        w.outcome(ref.SNP_CANCEL if n % 2 else ref.SNP_MERGE, response & 0x3F)
    w.read_all()


def tracker(w):
    w.comment("full tracker, then outcomes on queued and presented reads")
    w.ready(True, False, True)
    lines = []
    for n in range(ref.TRACKER_DEPTH):
        line = w.random_line()
        lines.append(line)
        w.lookup(line, settle=0)
    w.idle(TRACKER_SETTLE)
    w.lookup(w.random_line())
    w.read(ref.CFG_STATUS)
    w.outcome(ref.SNP_CANCEL, 0)
    w.outcome(ref.SNP_CANCEL, 5)
    w.outcome(ref.SNP_MERGE, 10)
    w.outcome(ref.SNP_CANCEL, 20)
    w.read(ref.CFG_STATUS)
    w.lookup(w.random_line())
    w.lookup(w.random_line())
    w.lookup(w.random_line())
    w.outcome(ref.SNP_MERGE, 10)
    w.read(ref.CFG_STATUS)
    w.write(ref.CFG_STATUS, 0)
    w.ready(True, True, False)
    w.read(ref.CFG_STATUS)
    w.ready(True, True, True)
    w.read_all()
    w.free_all()

    w.comment("busy line and consecutive lookups to one line")
    line = w.random_line()
    response, _ = w.lookup(line)
    w.lookup(line)
    w.outcome(ref.SNP_MERGE, response & 0x3F)
    line = w.random_line()
    w.lookup(line, settle=0)
    w.lookup(line, settle=0)
    w.lookup(line)
    w.free_all()

    w.comment("transaction id reused after its cancel outcome")
    w.ready(True, True, False)
    line = w.random_line()
    response, txn_id = w.lookup(line)
    w.outcome(ref.SNP_CANCEL, response & 0x3F, settle=0)
    w.lookup(w.random_line(), txn_id=txn_id)
    w.lookup(w.random_line(), txn_id=txn_id)
    w.read(ref.CFG_STATUS)
    w.ready(True, True, True)
    response, _ = w.lookup(w.random_line(), txn_id=txn_id)
    w.outcome(ref.SNP_MERGE, response & 0x3F)
    w.comment("reuse after a dropped read")
    w.ready(True, False, True)
    response, txn_first = w.lookup(w.random_line())
    queued = []
    for n in range(5):
        response, txn_id = w.lookup(w.random_line())
        queued.append((response & 0x3F, txn_id))
    entry, txn_id = queued[-1]
    w.outcome(ref.SNP_CANCEL, entry)
    w.lookup(w.random_line(), txn_id=txn_id)
    w.free_all()

    w.comment("responses held on rsp")
    w.ready(False, True, True)
    line = w.random_line()
    w.lookup(line, settle=0)
    w.read(ref.CFG_LOOKUPS)
    w.idle(TRACKER_SETTLE)
    w.ready(True, True, True)
    w.free_all()
    w.read_all()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests/cases/vectors.txt"))
    args = parser.parse_args()

    w = Writer(args.seed)
    after_reset(w)
    fills_and_evictions(w)
    replacement(w)
    registers(w)
    tracker(w)
    w.emit("end")

    header = f"# generated by model/gen_vectors.py --seed {args.seed} from model/rmp_ref.py"
    Path(args.out).write_text("\n".join([header] + w.text) + "\n")


if __name__ == "__main__":
    main()
