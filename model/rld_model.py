"""Reference model of the Ourinhos-RLD slice."""

import sys
from collections import namedtuple

COLUMN_MAX = 16383
COUNT_MAX = 15
COUNTER_MAX = 65535
TAG_MAX = 2047
ROWS_PER_WINDOW = 1024
WINDOW_SIZES = (1024, 2048)
ENGINES = 4

KIND_RUN = 0
KIND_CONFIG = 1
ITEM_BASE = 0
ITEM_THRESHOLD = 1
ITEM_CLASSES = 2
ITEM_TAG = 3

NEW = 0
RECURRING = 1
HEALED = 2
DENSE = 3
CLASS_NAMES = ("new", "recurring", "healed", "dense")
ALL_CLASSES = 0b1111

# stimulus file operations
STIM_WORD = 0
STIM_IDLE = 1
STIM_RESET = 2
STIM_DRAIN = 3
STIM_MEASURE_START = 5
STIM_MEASURE_STOP = 6
STIM_PULSE = 7
STIM_WAIT_END = 8
STIM_END = 15

# expected file operations
EXP_RECORD = 0
EXP_CLOSE_RECORD = 1
EXP_END_WORD = 2
EXP_RESET = 3
EXP_MEASURE = 4
EXP_END = 15

Piece = namedtuple("Piece", "cls first last count")
Stored = namedtuple("Stored", "segments dense")


# word formats and the address map

# The engine is the XOR of the offset's bit pairs. Over 2,048 rows the top pair
# is {0, o[10]}, so one fold serves both window sizes.
def engine_of(offset):
    engine = 0
    while offset:
        engine ^= offset & 3
        offset >>= 2
    return engine


def offset_of(engine, index):
    return index << 2 | (engine ^ engine_of(index)) & 3


def bank_of(offset, word):
    """Bank and bank address of word 0 to 3 of the row at this offset."""
    engine = engine_of(offset)
    return (offset >> 2 & 1) << 2 | (word + engine) % 4, (offset >> 3) << 2 | engine


def window_bits(rows_per_window):
    if rows_per_window not in WINDOW_SIZES:
        raise ValueError(f"a window holds 1,024 or 2,048 rows, not {rows_per_window}")
    return rows_per_window.bit_length() - 1


def run_word(row, first, last):
    return (row & 0xFFFF) << 32 | (last & 0x3FFF) << 16 | first & 0x3FFF


def config_word(item, value):
    return KIND_CONFIG << 62 | (item & 0xF) << 56 | value & 0xFFFF


def threshold_of(value, segments_per_row):
    """Row threshold that a threshold word sets; 0 selects the row size, as after reset."""
    if value == 0:
        return segments_per_row
    return min(value, segments_per_row)


def record_word(cls, tag, row, count, first, last):
    return ((cls & 3) << 60 | (tag & 0x7FF) << 48 | (row & 0xFFFF) << 32
            | (count & 0xF) << 28 | (last & 0x3FFF) << 14 | first & 0x3FFF)


def end_word(tag, dropped, errors, no_prior=False):
    return (KIND_CONFIG << 62 | int(no_prior) << 59 | (tag & 0x7FF) << 48
            | (dropped & 0xFFFF) << 16 | errors & 0xFFFF)


def decode_record(word):
    return {
        "kind": word >> 62,
        "class": word >> 60 & 3,
        "no_prior": word >> 59 & 1,
        "tag": word >> 48 & 0x7FF,
        "row": word >> 32 & 0xFFFF,
        "count": word >> 28 & 0xF,
        "last": word >> 14 & 0x3FFF,
        "first": word & 0x3FFF,
        "dropped": word >> 16 & 0xFFFF,
        "errors": word & 0xFFFF,
    }


def describe(op, data, rows_per_window=ROWS_PER_WINDOW):
    fields = decode_record(data)
    if op in (EXP_RECORD, EXP_CLOSE_RECORD):
        source = "row" if op == EXP_RECORD else "close"
        engine = engine_of(fields["row"] & rows_per_window - 1)
        return (f"{source} e{engine} {CLASS_NAMES[fields['class']]:9} tag {fields['tag']:4} "
                f"row {fields['row']:5} [{fields['first']},{fields['last']}] count {fields['count']}")
    if op == EXP_END_WORD:
        prior = " no prior" if fields["no_prior"] else ""
        return f"end tag {fields['tag']} dropped {fields['dropped']} errors {fields['errors']}{prior}"
    names = {EXP_RESET: "reset", EXP_MEASURE: "measure", EXP_END: "end"}
    return names.get(op, f"op {op} {data:016x}")


# classification of one row

def join(pieces):
    joined = []
    for piece in pieces:
        if joined:
            before = joined[-1]
            if (piece.first == before.last + 1 and piece.cls == before.cls
                    and piece.count == before.count):
                joined[-1] = before._replace(last=piece.last)
                continue
        joined.append(piece)
    return joined


def sweep(runs, prior):
    edges = set()
    for first, last in runs:
        edges.update((first, last + 1))
    for segment in prior:
        edges.update((segment.first, segment.last + 1))
    edges = sorted(edges)

    pieces = []
    for start, stop in zip(edges, edges[1:]):
        covered = any(first <= start <= last for first, last in runs)
        segment = next((s for s in prior if s.first <= start <= s.last), None)
        if covered and segment:
            pieces.append(Piece(RECURRING, start, stop - 1, min(segment.count + 1, COUNT_MAX)))
        elif covered:
            pieces.append(Piece(NEW, start, stop - 1, 1))
        elif segment:
            pieces.append(Piece(HEALED, start, stop - 1, segment.count))
    return join(pieces)


def classify_row(runs, prior, threshold):
    """Return the row's records in leaving order and what is written back."""
    if prior.dense:
        records = []
        segments = join([Piece(NEW, first, last, 1) for first, last in runs])
    else:
        records = sweep(runs, prior.segments)
        segments = [piece for piece in records if piece.cls != HEALED]

    # A dense prior whose joined runs are still above the threshold stays dense
    # and still gives a single dense record.
    becomes_dense = len(segments) > threshold
    if prior.dense or becomes_dense:
        records.append(Piece(DENSE, runs[0][0], runs[-1][1], min(len(runs), COUNT_MAX)))

    if becomes_dense:
        return records, Stored((), True)
    return records, Stored(tuple(segments), False)


EMPTY = Stored((), False)


class RowVisit:
    def __init__(self, row, offset, threshold, classes, returning):
        self.row = row
        self.offset = offset
        self.threshold = threshold
        self.classes = classes
        self.returning = returning
        self.runs = []


class SliceModel:
    def __init__(self, segments_per_row=8, rows_per_window=ROWS_PER_WINDOW):
        self.segments_per_row = segments_per_row
        self.rows_per_window = rows_per_window
        self.offset_bits = window_bits(rows_per_window)
        self.output = []
        self.reset()

    def reset(self):
        self.base = 0
        self.pending_base = None
        self.threshold = self.segments_per_row
        self.classes = ALL_CLASSES
        self.insertion_open = False
        self.tag = 0
        self.has_prior = False
        self.stored = {}
        self.written = {}
        self.visited = set()
        self.visit = None
        self.dropped = 0
        self.errors = 0

    # input words

    def word(self, data):
        kind = data >> 62
        if kind == KIND_RUN:
            self.run(data >> 32 & 0xFFFF, data & 0x3FFF, data >> 16 & 0x3FFF)
        elif kind == KIND_CONFIG:
            self.config(data >> 56 & 0xF, data & 0xFFFF)
        else:
            self.errors += 1

    def run(self, row, first, last):
        if row >> self.offset_bits != self.base:
            self.dropped += 1
            return
        if not self.insertion_open or first > last:
            self.errors += 1
            return

        if self.visit is not None and self.visit.row == row:
            if first <= self.visit.runs[-1][1]:
                self.errors += 1
                return
        else:
            self.end_row()
            offset = row & self.rows_per_window - 1
            self.visit = RowVisit(row, offset, self.threshold, self.classes, offset in self.visited)
            self.visited.add(offset)

        self.visit.runs.append((first, last))
        # Every run of a returning visit counts one error, whichever unit drops it,
        # so an order error inside such a visit is not counted twice.
        if self.visit.returning:
            self.errors += 1

    def config(self, item, value):
        if item == ITEM_BASE:
            self.base_word(value)
        elif item == ITEM_THRESHOLD:
            self.threshold = threshold_of(value, self.segments_per_row)
        elif item == ITEM_CLASSES:
            self.classes = value & 0xF
        elif item == ITEM_TAG:
            self.tag_word(value)
        else:
            self.errors += 1

    # Over 2,048 rows a base with value[10] set is an odd multiple of 1,024. It is
    # dropped whole, so the base in force and any base held for the next tag stay.
    def base_word(self, value):
        if value & self.rows_per_window - 1 & ~0x3FF:
            self.errors += 1
            return
        self.pending_base = value >> self.offset_bits

    def tag_word(self, value):
        # The range test also holds for the first tag after reset.
        if value > TAG_MAX or (self.insertion_open and value == self.tag):
            self.errors += 1
            return

        self.end_row()

        if self.insertion_open:
            self.close(self.classes)
            self.output.append((EXP_END_WORD, end_word(
                self.tag, min(self.dropped, COUNTER_MAX), min(self.errors, COUNTER_MAX), not self.has_prior)))
            self.dropped = 0
            self.errors = 0
            self.stored = self.written
        else:
            self.stored = {}

        # A base word equal to the base in force is not a change, so the prior is kept.
        changed = self.pending_base is not None and self.pending_base != self.base
        if self.pending_base is not None:
            self.base = self.pending_base
            self.pending_base = None

        self.has_prior = self.insertion_open and not changed
        self.insertion_open = True
        self.tag = value
        self.visited = set()
        self.written = {}

    # rows and the close

    def end_row(self):
        visit = self.visit
        self.visit = None
        if visit is None or visit.returning:
            return

        prior = self.stored.get(visit.offset, EMPTY) if self.has_prior else EMPTY
        records, written = classify_row(visit.runs, prior, visit.threshold)
        self.written[visit.offset] = written
        self.emit(EXP_RECORD, records, visit.row, visit.classes)

    def close(self, classes):
        if not self.has_prior:
            return
        for engine in range(ENGINES):
            for index in range(self.rows_per_window // ENGINES):
                offset = offset_of(engine, index)
                entry = self.stored.get(offset)
                if offset in self.visited or entry is None:
                    continue
                if entry.dense:
                    records = [Piece(HEALED, 0, COLUMN_MAX, 0)]
                else:
                    records = join([segment._replace(cls=HEALED) for segment in entry.segments])
                self.emit(EXP_CLOSE_RECORD, records, self.base << self.offset_bits | offset, classes)

    # The enables only filter what leaves, never what is written back.
    def emit(self, op, records, row, classes):
        for piece in records:
            if classes >> piece.cls & 1:
                self.output.append((op, record_word(
                    piece.cls, self.tag, row, piece.count, piece.first, piece.last)))

    # stimulus entries

    def measure_start(self):
        position = 0
        for index, (op, _) in enumerate(self.output):
            if op in (EXP_END_WORD, EXP_RESET):
                position = index + 1
        self.output.insert(position, (EXP_MEASURE, 0))

    def apply(self, op, data):
        if op == STIM_WORD:
            self.word(data)
        elif op in (STIM_RESET, STIM_PULSE):
            # The row in progress is closed as if it had ended, because any of its
            # records that left before the reset are a prefix of these.
            self.end_row()
            self.output.append((EXP_RESET, 0))
            self.reset()
        elif op == STIM_MEASURE_START:
            self.measure_start()
        elif op == STIM_END:
            if self.visit is not None:
                raise ValueError("stimulus ends inside a row, so its records are undefined")
            self.output.append((EXP_END, 0))
        elif op not in (STIM_IDLE, STIM_DRAIN, STIM_MEASURE_STOP, STIM_WAIT_END):
            raise ValueError(f"unknown stimulus operation {op}")


def expected(stimulus, segments_per_row=8, rows_per_window=ROWS_PER_WINDOW):
    model = SliceModel(segments_per_row, rows_per_window)
    for op, data in stimulus:
        model.apply(op, data)
    return model.output


def read_hex(path):
    entries = []
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if line and not line.startswith("//"):
                value = int(line, 16)
                entries.append((value >> 64, value & (1 << 64) - 1))
    return entries


# usage: rld_model.py CASE.stim.hex|CASE.exp.hex [SEGMENTS_PER_ROW [ROWS_PER_WINDOW]]
if __name__ == "__main__":
    entries = read_hex(sys.argv[1])
    segments = int(sys.argv[2]) if len(sys.argv) > 2 else 8
    rows = int(sys.argv[3]) if len(sys.argv) > 3 else ROWS_PER_WINDOW
    if sys.argv[1].endswith(".stim.hex"):
        entries = expected(entries, segments, rows)
    for entry_op, entry_data in entries:
        print(describe(entry_op, entry_data, rows))
