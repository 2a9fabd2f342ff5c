#!/usr/bin/env python3
import sys

DATA_BYTES = 30720
HALF_BYTES = 32768
EGRESS_WORDS = HALF_BYTES // 4
TABLE_WORDS = 512
ENTRY_LIMIT = 511
TABLE_BASE_WORD = DATA_BYTES // 4

RECORD_END = 1
FILEMARK = 2
ACCESS_POINT = 3

CONTROL_BIT = 1 << 32
WORD_MASK = (1 << 32) - 1


# CRC-32C AS ISCSI

def _crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            if value & 1:
                value = (value >> 1) ^ 0x82F63B78
            else:
                value >>= 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32c(data):
    value = 0xFFFFFFFF
    for byte in data:
        value = (value >> 8) ^ CRC_TABLE[(value ^ byte) & 0xFF]
    return value ^ 0xFFFFFFFF


# WORD BUILDERS

def data_words(record, filler=0):
    """Ingress words for one record, its record end included.

    Bytes past the record's end in its last data word are set to filler,
    which the chip must ignore.
    """
    if not record:
        raise ValueError("a record holds at least one byte")
    words = []
    for start in range(0, len(record), 4):
        chunk = bytes(record[start:start + 4])
        pad = bytes([filler & 0xFF]) * (4 - len(chunk))
        words.append(int.from_bytes(chunk + pad, "little"))
    last_bytes = len(record) - 4 * (len(words) - 1)
    words.append(control_word(RECORD_END, last_bytes - 1))
    return words


def control_word(kind, low=0):
    return CONTROL_BIT | (kind << 28) | low


def entry_word(kind, offset, truncated=False, continued=False):
    return (kind << 30) | (int(truncated) << 29) | (int(continued) << 28) | offset


def header_word(number, entries, bytes_used):
    return ((number & 0xFF) << 24) | (entries << 15) | bytes_used


# DATASET

class Dataset:
    """One closed half as egress sends it."""

    def __init__(self, number, data, entries, reason):
        self.number = number
        self.data = bytes(data)
        self.entries = list(entries)
        self.reason = reason

    @property
    def bytes_used(self):
        return len(self.data)

    @property
    def header(self):
        return header_word(self.number, len(self.entries), self.bytes_used)

    def table(self):
        words = [self.header] + self.entries
        return words + [0] * (TABLE_WORDS - len(words))

    def words(self):
        area = self.data + bytes(DATA_BYTES - len(self.data))
        words = [int.from_bytes(area[4 * j:4 * j + 4], "little") for j in range(TABLE_BASE_WORD)]
        return words + self.table()


# PACKER

class GenetModel:
    """Takes ingress words in the order they leave the FIFO and keeps the closed datasets."""

    def __init__(self):
        self.datasets = []
        self.core_reset()

    def core_reset(self):
        self.dataset_count = 0
        self.record_count = 0
        self.mark_count = 0
        self.errors = {"protocol": 0, "truncated": 0}
        self.flush_done = 0
        self.flush_dropped = 0
        self.flush_pending = False
        self._data = bytearray()
        self._entries = []
        self._held = None
        self._record = None
        self._record_start = 0

    # ingress words

    def take(self, word):
        if word >> 33:
            raise ValueError("ingress word wider than 33 bits: %x" % word)
        if not word & CONTROL_BIT:
            self._take_data(word)
            return
        kind = (word >> 28) & 0xF
        if kind == RECORD_END:
            if self._held is None:
                self.errors["protocol"] += 1
                return
            self._commit(self._held[:(word & 3) + 1])
            self._held = None
            self._end_record(truncated=False)
        elif kind in (FILEMARK, ACCESS_POINT):
            if self._held is not None:
                self._drop_in_record()
                return
            self._log(entry_word(kind, len(self._data)))
            self.mark_count += 1
            self._check_close()
        elif self._held is not None:
            self._drop_in_record()
        else:
            self.errors["protocol"] += 1

    def _drop_in_record(self):
        # Pack the held data word whole, because the chip issues it before the
        # record end and its valid bytes are visible. The empty held word keeps
        # the record open.
        self.errors["protocol"] += 1
        self._commit(self._held)
        self._held = b""

    def _take_data(self, word):
        if self._held is not None:
            self._commit(self._held)
        self._held = (word & WORD_MASK).to_bytes(4, "little")

    def _commit(self, chunk):
        if self._record is None:
            self._record = bytearray()
            self._record_start = self.dataset_count
        self._record += chunk
        self._write(chunk)

    # requests

    def flush(self):
        if self._held is not None:
            self.flush_pending = True
        else:
            self._flush_now()

    def ingress_reset(self):
        if self._held is None:
            return
        self._commit(self._held)
        self._held = None
        self._end_record(truncated=True)

    # buffer and table

    def _write(self, chunk, ends_record=False):
        position = 0
        while position < len(chunk):
            room = DATA_BYTES - len(self._data)
            piece = chunk[position:position + room]
            self._data += piece
            position += len(piece)
            # A record's entry belongs to the half holding its last CRC byte,
            # so that half closes only after the entry is logged.
            if len(self._data) == DATA_BYTES and (position < len(chunk) or not ends_record):
                self._close("data")

    def _end_record(self, truncated):
        record = bytes(self._record)
        self._write(crc32c(record).to_bytes(4, "little"), ends_record=True)
        continued = self.dataset_count != self._record_start
        self._log(entry_word(RECORD_END, len(self._data), truncated, continued))
        self.record_count += 1
        if truncated:
            self.errors["truncated"] += 1
        self._record = None
        closes = self.dataset_count
        self._check_close()
        if self.flush_pending:
            self.flush_pending = False
            if self.dataset_count != closes:
                self.flush_done += 1
            else:
                self._flush_now()

    def _log(self, word):
        self._entries.append(word)

    def _check_close(self):
        if len(self._data) == DATA_BYTES:
            self._close("data")
        elif len(self._entries) == ENTRY_LIMIT:
            self._close("table")

    def _flush_now(self):
        if self._data or self._entries:
            self._close("flush")
            self.flush_done += 1
        else:
            self.flush_dropped += 1

    def _close(self, reason):
        self.datasets.append(Dataset(self.dataset_count, self._data, self._entries, reason))
        self.dataset_count += 1
        self._data = bytearray()
        self._entries = []

    # views

    @property
    def record_open(self):
        return self._held is not None

    @property
    def open_bytes(self):
        return len(self._data)

    @property
    def open_entries(self):
        return len(self._entries)

    def egress(self):
        for dataset in self.datasets:
            for index, word in enumerate(dataset.words()):
                yield int(index == 0), word


# STREAM RUNNER

def run(stream, model=None):
    """Run a stream of ingress words (int) and events through a model.

    Events are "flush", "core_reset", "ingress_reset" and
    ("ingress_reset", taken). With a count, only the first taken words
    sent since the previous reset event left the FIFO and the rest are lost.
    """
    model = model or GenetModel()
    items = list(stream)
    lost = set()
    since_reset = []
    for position, item in enumerate(items):
        if isinstance(item, int):
            since_reset.append(position)
            continue
        name, taken = (item, None) if isinstance(item, str) else item
        if name not in ("flush", "core_reset", "ingress_reset"):
            raise ValueError("unknown event %r" % (item,))
        if name == "ingress_reset" and taken is not None:
            lost.update(since_reset[taken:])
        if name != "flush":
            since_reset = []

    for position, item in enumerate(items):
        if position in lost:
            continue
        if isinstance(item, int):
            model.take(item)
            continue
        name = item if isinstance(item, str) else item[0]
        getattr(model, name)()
    return model


# HEX FILES

def read_ingress(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            value = int(text, 16)
            if value >> 33:
                raise ValueError("%s:%d: more than 33 bits" % (path, number))
            words.append(value)
    return words


def write_egress(path, model):
    with open(path, "w") as handle:
        for first, word in model.egress():
            handle.write("%09x\n" % ((first << 32) | word))


def main(arguments):
    if len(arguments) != 2:
        sys.stderr.write("usage: genet_model.py INGRESS_HEX EGRESS_HEX\n")
        return 2
    model = run(read_ingress(arguments[0]) + ["flush"])
    write_egress(arguments[1], model)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
