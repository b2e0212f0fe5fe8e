"""Self-test of the reference model on hand-worked streams."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rld_model as m

SEGMENTS = 8
results = {"passed": 0, "failed": 0}


def check(name, got, want):
    if got == want:
        results["passed"] += 1
        return
    results["failed"] += 1
    print(f"FAIL {name}")
    print(f"  got  {got}")
    print(f"  want {want}")


class Stream:
    def __init__(self, segments_per_row=SEGMENTS, rows_per_window=m.ROWS_PER_WINDOW):
        self.model = m.SliceModel(segments_per_row, rows_per_window)

    def run(self, row, first, last):
        self.model.apply(m.STIM_WORD, m.run_word(row, first, last))
        return self

    def tag(self, value):
        self.model.apply(m.STIM_WORD, m.config_word(m.ITEM_TAG, value))
        return self

    def config(self, item, value):
        self.model.apply(m.STIM_WORD, m.config_word(item, value))
        return self

    def raw(self, data):
        self.model.apply(m.STIM_WORD, data)
        return self

    def reset(self):
        self.model.apply(m.STIM_RESET, 4)
        return self

    def end_flags(self):
        """Tag and bit 59 of each end word produced since the last call."""
        flags = [(data >> 48 & 0x7FF, data >> 59 & 1) for op, data in self.model.output if op == m.EXP_END_WORD]
        self.model.output.clear()
        return flags

    def take(self):
        """Readable entries produced since the last call."""
        entries = [readable(op, data) for op, data in self.model.output]
        self.model.output.clear()
        return entries


def readable(op, data):
    fields = m.decode_record(data)
    if op in (m.EXP_RECORD, m.EXP_CLOSE_RECORD):
        source = "row" if op == m.EXP_RECORD else "close"
        return (source, m.CLASS_NAMES[fields["class"]], fields["tag"], fields["row"],
                fields["first"], fields["last"], fields["count"])
    if op == m.EXP_END_WORD:
        return ("end", fields["tag"], fields["dropped"], fields["errors"])
    return {m.EXP_RESET: ("reset",), m.EXP_MEASURE: ("measure",), m.EXP_END: ("stop",)}[op]


def records_of(entries, row):
    return [(e[1], e[4], e[5], e[6]) for e in entries if e[0] in ("row", "close") and e[3] == row]


# formats

def test_engine_fold():
    check("engine of row 8", m.engine_of(8), 2)
    check("engine of row 2", m.engine_of(2), 2)
    check("engine of row 12", m.engine_of(12), 3)
    check("engine of row 1023", m.engine_of(1023), 3)
    check("even rows reach every engine", sorted({m.engine_of(o) for o in range(0, 16, 2)}), [0, 1, 2, 3])
    rebuilt = sorted(m.offset_of(e, i) for e in range(4) for i in range(256))
    check("offset_of is one to one", rebuilt, list(range(1024)))
    check("offset_of keeps engine and index",
          all(m.engine_of(m.offset_of(e, i)) == e and m.offset_of(e, i) >> 2 == i
              for e in range(4) for i in range(256)), True)


# The fold as the specification writes it, for both window sizes.
def spec_engine(offset):
    return (offset ^ offset >> 2 ^ offset >> 4 ^ offset >> 6 ^ offset >> 8) & 3 ^ offset >> 10 & 1


def test_engine_fold_2k():
    check("engine of row 1024", m.engine_of(1024), 1)
    check("engine of row 1025", m.engine_of(1025), 0)
    check("engine of row 1028", m.engine_of(1028), 0)
    check("engine of row 2047", m.engine_of(2047), 2)
    check("offsets where the fold and the written formula differ",
          [o for o in range(2048) if m.engine_of(o) != spec_engine(o)], [])
    rebuilt = sorted(m.offset_of(e, i) for e in range(4) for i in range(512))
    check("offset_of is one to one over 2,048 rows", rebuilt, list(range(2048)))
    check("offset_of keeps engine and index over 2,048 rows",
          all(m.engine_of(m.offset_of(e, i)) == e and m.offset_of(e, i) >> 2 == i
              for e in range(4) for i in range(512)), True)
    check("512 rows on every engine", [sum(1 for o in range(2048) if m.engine_of(o) == e) for e in range(4)],
          [512] * 4)
    uneven = [stride for stride in (2, 4, 8, 16, 32, 64, 128, 256, 512)
              if len({sum(1 for o in range(0, 2048, stride) if m.engine_of(o) == e) for e in range(4)}) != 1]
    check("strides of 2 to 512 spread evenly", uneven, [])


def test_bank_map():
    for rows in m.WINDOW_SIZES:
        places = [m.bank_of(o, w) for o in range(rows) for w in range(4)]
        check(f"bank map one to one over {rows} rows", len(set(places)), 4 * rows)
        check(f"bank addresses fit {rows // 2} words", max(address for _, address in places), rows // 2 - 1)
        check(f"four banks for the words of a row, {rows} rows",
              all(len({m.bank_of(o, w)[0] for w in range(4)}) == 4 for o in range(rows)), True)
        check(f"every engine reaches every bank, {rows} rows",
              [len({m.bank_of(o, w)[0] for o in range(rows) if m.engine_of(o) == e for w in range(4)})
               for e in range(4)], [8] * 4)
    check("word 0 of row 1028", m.bank_of(1028, 0), (4, 512))
    check("word 3 of row 2047", m.bank_of(2047, 3), (5, 1022))
    check("word 1 of row 6", m.bank_of(6, 1), (4, 3))
    # A map that lost o[10] would put row 1028 on top of row 5.
    check("row 1028 and row 5 apart", m.bank_of(1028, 0) != m.bank_of(5, 0), True)


def test_word_encoding():
    check("run word", m.run_word(0x1234, 5, 0x3FFF), 0x0000_1234_3FFF_0005)
    check("config word", m.config_word(m.ITEM_TAG, 0x7FF), 0x4300_0000_0000_07FF)
    check("record word", m.record_word(m.HEALED, 0x7FF, 0x0402, 15, 1, 16383),
          0x27FF_0402_FFFF_C001)
    check("end word", m.end_word(3, 2, 1), 0x4003_0000_0002_0001)


# classification

def test_worked_example_direct():
    prior = m.Stored((m.Piece(0, 100, 199, 2), m.Piece(0, 300, 309, 15)), False)
    records, written = m.classify_row([(150, 249), (310, 320)], prior, 8)
    check("worked example records", [(m.CLASS_NAMES[p.cls], p.first, p.last, p.count) for p in records],
          [("healed", 100, 149, 2), ("recurring", 150, 199, 3), ("new", 200, 249, 1),
           ("healed", 300, 309, 15), ("new", 310, 320, 1)])
    check("worked example new segments", [(p.first, p.last, p.count) for p in written.segments],
          [(150, 199, 3), (200, 249, 1), (310, 320, 1)])
    check("worked example not dense", written.dense, False)


def test_worked_example_stream():
    # [100,199] reaches count 2 in two insertions, [300,309] saturates at 15
    stream = Stream()
    for tag in range(1, 16):
        stream.tag(tag)
        if tag >= 14:
            stream.run(5, 100, 199)
        stream.run(5, 300, 309)
    stream.tag(16)
    stream.take()
    stream.run(5, 150, 249).run(5, 310, 320).tag(17)
    check("worked example through the slice", records_of(stream.take(), 5),
          [("healed", 100, 149, 2), ("recurring", 150, 199, 3), ("new", 200, 249, 1),
           ("healed", 300, 309, 15), ("new", 310, 320, 1)])


def column_classes(runs, prior):
    pieces = []
    for column in range(0, 700):
        covered = any(first <= column <= last for first, last in runs)
        segment = next((s for s in prior if s.first <= column <= s.last), None)
        if covered and segment:
            label = (m.RECURRING, min(segment.count + 1, 15))
        elif covered:
            label = (m.NEW, 1)
        elif segment:
            label = (m.HEALED, segment.count)
        else:
            continue
        if pieces and pieces[-1][1] == column - 1 and pieces[-1][2] == label:
            pieces[-1][1] = column
        else:
            pieces.append([column, column, label])
    return [m.Piece(label[0], first, last, label[1]) for first, last, label in pieces]


def random_intervals(generator, counts):
    intervals = []
    column = generator.randrange(0, 40)
    for _ in range(generator.randint(1, 6)):
        last = column + generator.randrange(0, 30)
        intervals.append((column, last))
        column = last + generator.choice((1, 1, 2, 3, 20))
    if counts:
        return tuple(m.Piece(0, first, last, generator.choice(counts)) for first, last in intervals)
    return intervals


def test_sweep_against_columns():
    generator = random.Random(5)
    mismatches = 0
    for _ in range(400):
        runs = random_intervals(generator, None)
        prior = random_intervals(generator, (1, 2, 7, 14, 15))
        if m.sweep(runs, prior) != column_classes(runs, prior):
            mismatches += 1
    check("sweep equals a column-by-column classification", mismatches, 0)


def test_joining():
    stream = Stream().tag(1).run(4, 10, 19).run(4, 20, 29).run(4, 31, 40).tag(2)
    check("touching runs joined, gap kept", records_of(stream.take(), 4),
          [("new", 10, 29, 1), ("new", 31, 40, 1)])

    stream.run(4, 10, 40).tag(3)
    check("one run over two priors and a gap", records_of(stream.take(), 4),
          [("recurring", 10, 29, 2), ("new", 30, 30, 1), ("recurring", 31, 40, 2)])

    stream.run(4, 10, 20).run(4, 21, 40).tag(4)
    check("touching runs over one prior, equal counts joined", records_of(stream.take(), 4),
          [("recurring", 10, 29, 3), ("recurring", 30, 30, 2), ("recurring", 31, 40, 3)])


def test_touching_priors_saturate_and_join():
    stream = Stream().tag(1).run(6, 100, 149)
    for tag in range(2, 16):
        stream.tag(tag).run(6, 100, 199)
    stream.take()
    stream.tag(16)
    check("unequal touching counts 15 and 14 stay apart", records_of(stream.take(), 6),
          [("recurring", 100, 149, 15), ("recurring", 150, 199, 14)])
    stream.run(6, 100, 199).tag(17)
    check("equal touching counts after saturation are joined", records_of(stream.take(), 6),
          [("recurring", 100, 199, 15)])


def test_count_saturation():
    stream = Stream()
    counts = []
    for tag in range(1, 19):
        stream.tag(tag)
        counts += [r[3] for r in records_of(stream.take(), 7)]
        stream.run(7, 500, 500)
    stream.tag(19)
    counts += [r[3] for r in records_of(stream.take(), 7)]
    check("recurrence count climbs and saturates", counts, list(range(1, 16)) + [15, 15, 15])


def test_column_limits():
    stream = Stream().tag(1).run(3, 16380, 16383).tag(2)
    stream.take()
    stream.run(3, 0, 3).run(3, 16383, 16383).tag(3)
    entries = stream.take()
    check("columns 0 and 16383", records_of(entries, 3),
          [("new", 0, 3, 1), ("healed", 16380, 16382, 1), ("recurring", 16383, 16383, 2)])
    stream.run(9, 16383, 16383).run(9, 0, 5).tag(4)
    entries = stream.take()
    check("column 0 after 16383 is an order error", records_of(entries, 9), [("new", 16383, 16383, 1)])
    check("column 0 after 16383 counted", entries[-1], ("end", 3, 0, 1))


# dense rows

def test_dense_becomes():
    stream = Stream().tag(1).run(10, 0, 9).tag(2)
    stream.take()
    for k in range(9):
        stream.run(10, 5 + 20 * k, 6 + 20 * k)
    stream.tag(3)
    got = records_of(stream.take(), 10)
    check("becomes dense: pieces then dense record", got,
          [("healed", 0, 4, 1), ("recurring", 5, 6, 2), ("healed", 7, 9, 1)]
          + [("new", 5 + 20 * k, 6 + 20 * k, 1) for k in range(1, 9)]
          + [("dense", 5, 166, 9)])
    check("dense row written back dense", stream.model.stored[10], m.Stored((), True))


def test_dense_prior():
    stream = Stream().tag(1)
    for row in (20, 21):
        for k in range(9):
            stream.run(row, 100 * k, 100 * k + 50)
    stream.tag(2)
    stream.take()
    stream.run(20, 10, 19).run(20, 20, 30).run(20, 40, 40).tag(3)
    entries = stream.take()
    check("dense prior with runs: one dense record", records_of(entries, 20), [("dense", 10, 40, 3)])
    check("dense prior no runs: healed whole row at close", records_of(entries, 21),
          [("healed", 0, 16383, 0)])
    check("dense prior with runs writes joined runs with count 1", stream.model.stored[20],
          m.Stored((m.Piece(m.NEW, 10, 30, 1), m.Piece(m.NEW, 40, 40, 1)), False))
    stream.run(20, 10, 40).tag(4)
    check("after a dense prior the counts climb again", records_of(stream.take(), 20),
          [("recurring", 10, 30, 2), ("new", 31, 39, 1), ("recurring", 40, 40, 2)])


def test_dense_count_saturates():
    stream = Stream().tag(1).config(m.ITEM_THRESHOLD, 1)
    for k in range(20):
        stream.run(22, 10 * k, 10 * k + 1)
    stream.tag(2)
    check("dense record count at most 15", records_of(stream.take(), 22)[-1], ("dense", 0, 191, 15))


def test_threshold_clamp():
    def dense_rows(segments_per_row, value, runs):
        stream = Stream(segments_per_row).tag(1)
        if value is not None:
            stream.config(m.ITEM_THRESHOLD, value)
        for k in range(runs):
            stream.run(30, 10 * k, 10 * k + 1)
        stream.tag(2)
        return [r for r in records_of(stream.take(), 30) if r[0] == "dense"] != []

    check("threshold 0 gives the row size: two segments", dense_rows(8, 0, 2), False)
    check("threshold 0 gives the row size: eight segments", dense_rows(8, 0, 8), False)
    check("threshold 0 gives the row size, above", dense_rows(8, 0, 9), True)
    check("threshold 0 gives the row size of 4", dense_rows(4, 0, 4), False)
    check("threshold 0 gives the row size of 4, above", dense_rows(4, 0, 5), True)
    check("threshold 1, one segment", dense_rows(8, 1, 1), False)
    check("threshold 1, two segments", dense_rows(8, 1, 2), True)
    check("threshold 3, three segments", dense_rows(8, 3, 3), False)
    check("threshold 3, four segments", dense_rows(8, 3, 4), True)
    check("threshold 0xFFFF clamps to 8", dense_rows(8, 0xFFFF, 8), False)
    check("threshold 0xFFFF clamps to 8, above", dense_rows(8, 0xFFFF, 9), True)
    check("threshold 16 clamps to 8", dense_rows(8, 16, 8), False)
    check("threshold 16 clamps to 8, above", dense_rows(8, 16, 9), True)
    check("threshold 9 clamps to 4", dense_rows(4, 9, 4), False)
    check("threshold 9 clamps to 4, above", dense_rows(4, 9, 5), True)
    check("threshold after reset is the row size", dense_rows(6, None, 6), False)
    check("threshold after reset is the row size, above", dense_rows(6, None, 7), True)


def test_threshold_zero_after_other_values():
    def send_row(stream, row, runs):
        for k in range(runs):
            stream.run(row, 10 * k, 10 * k + 1)
        return stream

    stream = Stream().tag(1).config(m.ITEM_THRESHOLD, 1)
    send_row(stream, 31, 2).config(m.ITEM_THRESHOLD, 0)
    send_row(stream, 32, 2).config(m.ITEM_THRESHOLD, 9).config(m.ITEM_THRESHOLD, 0)
    send_row(stream, 33, 8).tag(2)
    check("two segments at threshold 1 are dense", stream.model.stored[31].dense, True)
    check("threshold 0 after 1 keeps two segments", len(stream.model.stored[32].segments), 2)
    check("threshold 0 after 9 keeps eight segments", len(stream.model.stored[33].segments), 8)

    stream = Stream().tag(1).config(m.ITEM_THRESHOLD, 1).reset().tag(2)
    send_row(stream, 34, 2).tag(3)
    check("reset undoes threshold 1", stream.model.stored[34].dense, False)

    stream = Stream().reset().config(m.ITEM_THRESHOLD, 0).tag(1)
    send_row(stream, 35, 8).tag(2)
    check("threshold 0 right after reset keeps eight segments", stream.model.stored[35].dense, False)


def test_class_filter():
    stream = Stream().tag(1).run(40, 0, 9).tag(2)
    stream.take()
    stream.config(m.ITEM_CLASSES, 0b0110)
    stream.run(40, 5, 14).config(m.ITEM_CLASSES, 0b0111)
    for k in range(9):
        stream.run(41, 10 * k, 10 * k + 1)
    stream.config(m.ITEM_CLASSES, 0b1000)
    for k in range(9):
        stream.run(42, 10 * k, 10 * k + 1)
    stream.tag(3)
    entries = stream.take()
    check("only recurring and healed leave", records_of(entries, 40),
          [("healed", 0, 4, 1), ("recurring", 5, 9, 2)])
    check("dense disabled", [r[0] for r in records_of(entries, 41)], ["new"] * 9)
    check("only dense", records_of(entries, 42), [("dense", 0, 81, 9)])
    check("write-back ignores the enables", stream.model.stored[40].segments,
          (m.Piece(m.RECURRING, 5, 9, 2), m.Piece(m.NEW, 10, 14, 1)))


# dropped words

def test_errors_counted():
    stream = Stream().tag(1)
    stream.run(1024 + 5, 10, 20)
    stream.run(2048, 30, 20)
    stream.run(50, 30, 20)
    stream.run(50, 10, 20).run(50, 20, 25).run(50, 15, 16).run(50, 10, 12).run(50, 21, 30)
    stream.raw(2 << 62 | 5).raw(3 << 62)
    for item in range(4, 16):
        stream.config(item, 1)
    stream.tag(0x0801).tag(1)
    stream.run(50, 40, 40)
    stream.tag(2)
    entries = stream.take()
    check("errors leave good runs of the row", records_of(entries, 50),
          [("new", 10, 30, 1), ("new", 40, 40, 1)])
    check("errors end word", entries[-1], ("end", 1, 2, 1 + 3 + 2 + 12 + 2))


def test_before_first_tag():
    stream = Stream().run(5, 1, 2).run(1030, 1, 2).run(6, 3, 2).raw(2 << 62).tag(3000)
    stream.tag(7).run(5, 1, 2).tag(8)
    entries = stream.take()
    check("no end word for the first tag", [e for e in entries if e[0] == "end"], [("end", 7, 1, 4)])
    check("runs before the first tag do not stand", records_of(entries, 5), [("new", 1, 2, 1)])


def test_returning_row():
    stream = Stream().tag(1).run(8, 10, 20).run(8, 30, 40).run(12, 5, 6)
    stream.run(8, 50, 60).run(8, 55, 70).run(8, 80, 90).run(13, 1, 1).tag(2)
    entries = stream.take()
    check("first visit of 8 stands", records_of(entries, 8), [("new", 10, 20, 1), ("new", 30, 40, 1)])
    check("row after the returning visit stands", records_of(entries, 13), [("new", 1, 1, 1)])
    check("each run of the return is one error", entries[-1], ("end", 1, 0, 3))
    check("first visit written back", stream.model.stored[8].segments,
          (m.Piece(m.NEW, 10, 20, 1), m.Piece(m.NEW, 30, 40, 1)))

    stream.run(8, 10, 15).run(2, 0, 0).run(8, 16, 20).run(2, 1, 1).tag(3)
    entries = stream.take()
    check("8, 2, 8 on engine 2", records_of(entries, 8),
          [("recurring", 10, 15, 2), ("healed", 16, 20, 1), ("healed", 30, 40, 1)])
    check("8, 2, 8 then 2 returns too", entries[-1], ("end", 2, 0, 2))


def test_config_between_runs():
    stream = Stream().tag(1).run(60, 0, 1).config(m.ITEM_THRESHOLD, 1).config(m.ITEM_CLASSES, 0b0001)
    stream.run(60, 3, 4).run(60, 6, 7).run(61, 0, 1).run(61, 3, 4).tag(2)
    entries = stream.take()
    check("config inside a row waits for the next row", records_of(entries, 60),
          [("new", 0, 1, 1), ("new", 3, 4, 1), ("new", 6, 7, 1)])
    check("next row takes the new config", records_of(entries, 61), [("new", 0, 1, 1), ("new", 3, 4, 1)])
    check("next row is dense at threshold 1", stream.model.stored[61].dense, True)


def test_tag_errors_do_not_end_row():
    stream = Stream().tag(1).run(70, 0, 1).tag(1).tag(4000).run(70, 5, 6).tag(2)
    entries = stream.take()
    check("bad tags leave the row open", records_of(entries, 70), [("new", 0, 1, 1), ("new", 5, 6, 1)])
    check("bad tags counted", entries[-1], ("end", 1, 0, 2))


def test_counter_saturation():
    stream = Stream().tag(1)
    for k in range(70000):
        stream.run(1024, 1, 1)
        stream.raw(2 << 62)
    stream.tag(2)
    check("both end-word counts saturate", stream.take()[-1], ("end", 1, 65535, 65535))


# insertions and the close

def test_close_order():
    stream = Stream().tag(1)
    rows = [1023, 0, 517, 4, 3, 2, 1, 64, 300]
    for row in rows:
        stream.run(row, 1, 2)
    stream.tag(2).tag(3)
    entries = stream.take()
    closes = [e for e in entries if e[0] == "close"]
    want = sorted(rows, key=lambda o: (m.engine_of(o), o >> 2))
    check("close heals every unvisited row", [e[3] for e in closes], want)
    check("close records carry the closed tag", {e[2] for e in closes}, {2})
    check("close records then end word", [e[0] for e in entries[-len(closes) - 1:]],
          ["close"] * len(closes) + ["end"])


def test_close_of_last_run():
    stream = Stream().tag(1).run(77, 10, 20).tag(2)
    stream.take()
    stream.run(77, 15, 25).tag(3)
    entries = stream.take()
    check("last run before the tag is classified, not healed", records_of(entries, 77),
          [("healed", 10, 14, 1), ("recurring", 15, 20, 2), ("new", 21, 25, 1)])
    check("visited row gives no close record", [e for e in entries if e[0] == "close"], [])


def test_window_base_change():
    w1, w2 = 1 << 10, 2 << 10
    stream = Stream().config(m.ITEM_BASE, w1 | 0x3FF).tag(1)
    stream.run(w1 + 5, 0, 9).run(w1 + 6, 0, 9).tag(10)
    stream.take()
    stream.run(w1 + 5, 0, 9).run(w2 + 5, 0, 9).config(m.ITEM_BASE, w2).run(w1 + 7, 0, 9).tag(11)
    entries = stream.take()
    check("A closes under the old base", [e for e in entries if e[0] == "close"],
          [("close", "healed", 10, w1 + 6, 0, 9, 1)])
    check("A counts the window-2 run as dropped", entries[-1], ("end", 10, 1, 0))
    check("A held the base for later runs", records_of(entries, w1 + 7), [("new", 0, 9, 1)])

    stream.run(w2 + 5, 0, 19).run(w1 + 5, 0, 9).tag(12)
    entries = stream.take()
    check("B has no prior", records_of(entries, w2 + 5), [("new", 0, 19, 1)])
    check("B's close sends nothing", [e for e in entries if e[0] == "close"], [])
    check("B drops window-1 runs", entries[-1], ("end", 11, 1, 0))

    stream.run(w2 + 5, 10, 29).tag(13)
    entries = stream.take()
    check("C has a prior", records_of(entries, w2 + 5),
          [("healed", 0, 9, 1), ("recurring", 10, 19, 2), ("new", 20, 29, 1)])

    stream.config(m.ITEM_BASE, w2 + 17).tag(14)
    check("D closes C with healed rows", stream.take(),
          [("close", "healed", 13, w2 + 5, 10, 19, 2), ("close", "healed", 13, w2 + 5, 20, 29, 1),
           ("end", 13, 0, 0)])
    check("a base word equal to the base keeps the prior", stream.model.has_prior, True)


def test_stale_enables():
    stream = Stream().tag(1)
    rows = [0, 1, 2, 3]
    for row in rows:
        stream.run(row, 10, 20)
    stream.config(m.ITEM_CLASSES, 0b0001).tag(2)
    for row in rows:
        stream.run(row, 15, 25)
    stream.tag(3).config(m.ITEM_CLASSES, 0b1111).run(0, 15, 25).tag(4)
    entries = stream.take()
    closes = [e[3] for e in entries if e[0] == "close"]
    check("close uses the enables at the tag word", closes, [1, 1, 2, 2, 3, 3])
    check("row 0 of insertion 3 against its prior", records_of(entries, 0)[-1], ("recurring", 21, 25, 2))


def test_reset():
    stream = Stream().tag(5).run(1, 0, 0).tag(6).run(2, 0, 0).run(1, 0, 0)
    stream.reset()
    entries = stream.take()
    check("records in flight before the marker", entries[-3:],
          [("row", "new", 6, 2, 0, 0, 1), ("row", "recurring", 6, 1, 0, 0, 2), ("reset",)])
    stream.tag(6).run(1, 0, 0).tag(7)
    entries = stream.take()
    check("no end word for the insertion open at reset", [e for e in entries if e[0] == "end"],
          [("end", 6, 0, 0)])
    check("no prior after reset", records_of(entries, 1), [("new", 0, 0, 1)])

    stream = Stream().reset().tag(0).tag(1)
    check("tag 0 after reset, then tag 1", stream.take(), [("reset",), ("end", 0, 0, 0)])

    stream = Stream().tag(1).config(m.ITEM_CLASSES, 1).config(m.ITEM_THRESHOLD, 1).config(m.ITEM_BASE, 1024)
    stream.reset().tag(2)
    for k in range(8):
        stream.run(3, 10 * k, 10 * k)
    stream.tag(3)
    check("config returns to its reset values", [r[0] for r in records_of(stream.take(), 3)], ["new"] * 8)


def test_reset_pulse():
    def output(op):
        model = m.SliceModel()
        stimulus = [(m.STIM_WORD, m.config_word(m.ITEM_TAG, 5)), (m.STIM_WORD, m.run_word(1, 0, 0)),
                    (m.STIM_WORD, m.config_word(m.ITEM_TAG, 6)), (m.STIM_WAIT_END, 0),
                    (m.STIM_WORD, m.run_word(1, 0, 3)), (op, 150 | 400 << 16),
                    (m.STIM_WORD, m.config_word(m.ITEM_TAG, 6)), (m.STIM_WORD, m.run_word(1, 2, 2)),
                    (m.STIM_WORD, m.config_word(m.ITEM_TAG, 7))]
        for entry_op, data in stimulus:
            model.apply(entry_op, data)
        return model.output
    check("a reset pulse is a reset", output(m.STIM_PULSE), output(m.STIM_RESET))


# the no-prior flag of the end word

def test_no_prior_word():
    stream = Stream().tag(3).run(5, 0, 9).tag(4).run(5, 0, 9).tag(5)
    check("end word of an insertion without a prior",
          [f"{data:016x}" for op, data in stream.model.output if op == m.EXP_END_WORD],
          ["4803000000000000", "4004000000000000"])


def test_no_prior_after_reset():
    stream = Stream().tag(1).run(5, 0, 9).tag(2)
    check("first insertion after power-on", stream.end_flags(), [(1, 1)])
    stream.run(5, 5, 9).tag(3)
    check("second insertion has a prior", stream.end_flags(), [(2, 0)])

    # The insertion open at the reset sends no end word, in mid-close or not.
    stream.run(5, 0, 9).reset().tag(4).run(5, 0, 9).tag(5).run(5, 0, 9).tag(6)
    check("first insertion after a reset", stream.end_flags(), [(4, 1), (5, 0)])
    stream.reset().tag(7).reset().tag(8).tag(9)
    check("reset before the first close", stream.end_flags(), [(8, 1)])


def test_no_prior_after_base_change():
    w1 = 1 << 10
    stream = Stream().tag(1).tag(2).config(m.ITEM_BASE, w1).tag(3).run(w1 + 5, 0, 9).tag(4)
    stream.run(w1 + 5, 0, 9).tag(5)
    check("a base change ends the prior", stream.end_flags(), [(1, 1), (2, 0), (3, 1), (4, 0)])

    # Only the last base word before the tag counts, and it is compared with
    # the base in force, not with the reset value.
    stream.config(m.ITEM_BASE, w1 | 0x155).tag(6)
    stream.config(m.ITEM_BASE, 0).config(m.ITEM_BASE, w1).tag(7)
    stream.config(m.ITEM_BASE, w1).config(m.ITEM_BASE, 0).tag(8).tag(9)
    check("a base word equal to the base keeps the prior", stream.end_flags(), [(5, 0), (6, 0), (7, 0), (8, 1)])

    # at the first tag after reset, both rules give no prior
    stream = Stream().config(m.ITEM_BASE, w1).tag(1).tag(2)
    stream.reset().config(m.ITEM_BASE, 0).tag(3).tag(4)
    check("base word ahead of the first tag", stream.end_flags(), [(1, 1), (3, 1)])


def test_no_prior_2k():
    w1 = 1 << 11
    stream = Stream(rows_per_window=2048).config(m.ITEM_BASE, w1).tag(1).tag(2)
    stream.config(m.ITEM_BASE, w1 | 0x400).tag(3).config(m.ITEM_BASE, 2 * w1).tag(4).tag(5)
    check("a dropped base word is no change", stream.end_flags(), [(1, 1), (2, 0), (3, 0), (4, 1)])


def test_no_prior_only_in_end_words():
    stream = Stream().tag(1).run(5, 0, 9).config(m.ITEM_BASE, 1 << 10).tag(2).tag(3).tag(4)
    words = [data for _, data in stream.model.output]
    check("bit 59 of records", [data >> 59 & 1 for data in words if data >> 62 == m.KIND_RUN], [0])
    check("bit 59 of end words", [data >> 59 & 1 for data in words if data >> 62 == m.KIND_CONFIG], [1, 1, 0])
    check("unused bits of end words",
          [data & (3 << 60 | 0xFFFF << 32) for data in words if data >> 62 == m.KIND_CONFIG], [0, 0, 0])


def test_no_prior_against_classes():
    # An insertion flagged without a prior may send only new and dense
    # records, and its close sends nothing.
    generator = random.Random(7)
    model = m.SliceModel()
    rows = [m.offset_of(e, i) for e in range(4) for i in (0, 1, 2)]
    window = [0, 1 << 10]
    classes = set()
    flagged = [0, 0]
    for step in range(3000):
        roll = generator.random()
        if roll < 0.03:
            model.apply(m.STIM_RESET, 4)
        elif roll < 0.08:
            model.apply(m.STIM_WORD, m.config_word(m.ITEM_BASE, generator.choice(window) | generator.randrange(1024)))
        elif roll < 0.2:
            model.apply(m.STIM_WORD, m.config_word(m.ITEM_TAG, step % 2048))
        else:
            row = generator.choice(window) + generator.choice(rows)
            first = generator.randrange(0, 40) * 10
            model.apply(m.STIM_WORD, m.run_word(row, first, first + generator.randrange(12)))
    model.apply(m.STIM_WORD, m.config_word(m.ITEM_TAG, 2047))
    faults = 0
    for op, data in model.output:
        if op in (m.EXP_RECORD, m.EXP_CLOSE_RECORD):
            classes.add((op, data >> 60 & 3))
        elif op == m.EXP_END_WORD:
            flag = data >> 59 & 1
            flagged[flag] += 1
            if flag and classes - {(m.EXP_RECORD, m.NEW), (m.EXP_RECORD, m.DENSE)}:
                faults += 1
            classes = set()
        else:
            classes = set()
    check("insertions flagged without a prior send only new and dense records", faults, 0)
    check("both values of the flag are seen", min(flagged) > 20, True)


# the 2K-window derivative

def test_window_2k():
    w2 = 2 << 11
    stream = Stream(rows_per_window=2048).config(m.ITEM_BASE, w2 | 0x3FF).tag(1)
    stream.run(w2 + 1500, 0, 9).run(w2 - 1, 0, 9).run(2 * w2 + 3, 0, 9).run(w2 + 1024 + 7, 0, 9)
    stream.run(w2 + 5, 0, 9).tag(2)
    entries = stream.take()
    check("rows of the upper half are in the window", [e[3] for e in entries if e[0] == "row"],
          [w2 + 1500, w2 + 1024 + 7, w2 + 5])
    check("rows outside the window are dropped", entries[-1], ("end", 1, 2, 0))

    stream.run(w2 + 1500, 5, 9).tag(3)
    entries = stream.take()
    check("close heals upper-half rows with their row", [e for e in entries if e[0] == "close"],
          [("close", "healed", 2, w2 + 5, 0, 9, 1), ("close", "healed", 2, w2 + 1024 + 7, 0, 9, 1)])
    check("upper-half row against its prior", records_of(entries, w2 + 1500),
          [("healed", 0, 4, 1), ("recurring", 5, 9, 2)])


def test_close_2k_all_entries():
    stream = Stream(rows_per_window=2048).tag(1)
    rows = [m.offset_of(3, index) for index in range(512)]
    for row in rows:
        stream.run(row, row % 100, row % 100 + 2)
    stream.tag(2).run(m.offset_of(0, 7), 1, 1).tag(3)
    closes = [e for e in stream.take() if e[0] == "close"]
    check("close heals all 512 entries of engine 3 in index order", [e[3] for e in closes], rows)
    check("healed records keep their columns", all(e[4] == e[3] % 100 and e[5] == e[4] + 2 for e in closes), True)


def test_base_rule_2k():
    w1, w2 = 1 << 11, 2 << 11

    # Base 0x0C00 against 0x0800 in force only shows in the count. Base 0x1400
    # would move the window to 0x1000 if it were read as value[15:11].
    stream = Stream(rows_per_window=2048).config(m.ITEM_BASE, w1).tag(1)
    stream.run(w1 + 5, 0, 9).run(w1 + 1030, 0, 9).tag(2)
    stream.take()
    stream.run(w1 + 5, 0, 9).config(m.ITEM_BASE, 0x0C00).run(w1 + 1030, 5, 9)
    stream.config(m.ITEM_BASE, 0x1400).tag(3)
    entries = stream.take()
    check("odd multiples of 1,024 mid-traffic are errors", entries[-1], ("end", 2, 0, 2))
    stream.run(w1 + 1030, 5, 9).run(0x1400 + 6, 0, 0).tag(4)
    entries = stream.take()
    check("the base in force stays after the dropped words", records_of(entries, w1 + 1030),
          [("recurring", 5, 9, 3)])
    check("rows of the dropped base stay out of the window", entries[-1], ("end", 3, 1, 0))
    check("the prior is kept", [e[3] for e in entries if e[0] == "close"], [w1 + 5])

    # right after reset, before any tag: counted in the first insertion's end word
    stream = Stream(rows_per_window=2048).tag(1).reset()
    stream.config(m.ITEM_BASE, 0x0400).tag(5).run(1030, 0, 0).run(0x0400 + 1, 0, 0).tag(6)
    entries = stream.take()
    check("base 0x0400 after reset leaves base 0", [e[3] for e in entries if e[0] == "row"], [1030, 0x0401])
    check("base 0x0400 after reset counted in the first end word", entries[-1], ("end", 5, 0, 1))

    # a valid base held for the next tag survives a dropped one
    stream = Stream(rows_per_window=2048).tag(1).config(m.ITEM_BASE, w2).config(m.ITEM_BASE, w1 | 0x7FF)
    stream.tag(2).run(w2 + 9, 0, 0).run(w1 + 9, 0, 0).tag(3)
    entries = stream.take()
    check("held base survives a dropped base word", entries,
          [("end", 1, 0, 1), ("row", "new", 2, w2 + 9, 0, 0, 1), ("end", 2, 1, 0)])

    # value[9:0] is ignored as before
    stream = Stream(rows_per_window=2048).config(m.ITEM_BASE, w1 | 0x3FF).tag(1).run(w1 + 2047, 0, 0).tag(2)
    check("low bits of a base word ignored", stream.take()[-2:],
          [("row", "new", 1, w1 + 2047, 0, 0, 1), ("end", 1, 0, 0)])

    # a 1,024-row window takes 0x0C00 as window 3
    stream = Stream().config(m.ITEM_BASE, 0x0C00).tag(1).run(0x0C00 + 6, 0, 0).tag(2)
    check("1,024-row window accepts an odd multiple", stream.take()[-2:],
          [("row", "new", 1, 0x0C06, 0, 0, 1), ("end", 1, 0, 0)])


def test_window_size_checked():
    try:
        m.SliceModel(8, 4096)
        raised = False
    except ValueError:
        raised = True
    check("only windows of 1,024 and 2,048 rows", raised, True)


def test_measure_marker():
    model = m.SliceModel()
    stimulus = [(m.STIM_WORD, m.config_word(m.ITEM_TAG, 1)), (m.STIM_WORD, m.run_word(1, 0, 0)),
                (m.STIM_WORD, m.config_word(m.ITEM_TAG, 2)), (m.STIM_MEASURE_START, 0),
                (m.STIM_WORD, m.run_word(1, 0, 1)), (m.STIM_MEASURE_STOP, 0),
                (m.STIM_WORD, m.config_word(m.ITEM_TAG, 3)), (m.STIM_DRAIN, 100), (m.STIM_END, 0)]
    for op, data in stimulus:
        model.apply(op, data)
    check("measure marker after the opening end word", [op for op, _ in model.output],
          [m.EXP_RECORD, m.EXP_END_WORD, m.EXP_MEASURE, m.EXP_RECORD, m.EXP_RECORD,
           m.EXP_END_WORD, m.EXP_END])


def test_end_inside_row():
    model = m.SliceModel()
    model.apply(m.STIM_WORD, m.config_word(m.ITEM_TAG, 1))
    model.apply(m.STIM_WORD, m.run_word(1, 0, 0))
    try:
        model.apply(m.STIM_END, 0)
        raised = False
    except ValueError:
        raised = True
    check("stimulus may not end inside a row", raised, True)


def main():
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            test()
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
