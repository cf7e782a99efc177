"""Cine loop records and ring"""

import numpy as np

RECORD_WORDS = 16384
HEADER_WORDS = 8
HOST_WORDS = HEADER_WORDS + 2 * RECORD_WORDS
DATA_BASE = 0x040000
RECORD_STRIDE = 0x4000
HEADER_BASE = 0xF40000
MAX_FRAMES = 60
MASK32 = 0xFFFFFFFF


def copy_component(x):
    """One 18-bit line-store component as the copy stores it."""
    x = np.asarray(x, dtype=np.int64)
    return np.clip((x + 2) >> 2, -(1 << 15), (1 << 15) - 1)


def zeroed_channels(flags=0, channel_enable=MASK32):
    channels = np.arange(32)
    flagged = ((int(flags) >> (channels >> 3)) & 1) == 1
    disabled = ((int(channel_enable) >> channels) & 1) == 0
    return flagged | disabled


def flag_mask(flags):
    """Header word 2: every channel of a flagged front end."""
    mask = 0
    for front_end in range(4):
        if (flags >> front_end) & 1:
            mask |= 0xFF << (8 * front_end)
    return mask


def record_words(cond_i, cond_q, flags=0, channel_enable=MASK32):
    """The 16,384 64-bit words of one record, sample-major."""
    i = copy_component(cond_i)
    q = copy_component(cond_q)
    zero = zeroed_channels(flags, channel_enable)
    i[zero] = 0
    q[zero] = 0
    half = ((i & 0xFFFF) << 16) | (q & 0xFFFF)

    # Word 32 p + ch holds sample 2p low and 2p + 1 high
    low = half[:, 0::2].T.astype(np.uint64)
    high = half[:, 1::2].T.astype(np.uint64)
    return ((high << np.uint64(32)) | low).reshape(RECORD_WORDS)


def host_words(words):
    """Data words of a cine data packet, low half of each word first."""
    words = np.asarray(words, dtype=np.uint64)
    out = np.empty(2 * len(words), dtype=np.uint64)
    out[0::2] = words & np.uint64(MASK32)
    out[1::2] = words >> np.uint64(32)
    return out


def header_words(frame, record, event, last, flags=0):
    words = [0] * HEADER_WORDS
    words[0] = frame & 0xFFFF
    words[1] = (record & 0xFFFF) | ((event & 15) << 16) | (int(bool(last)) << 20)
    words[2] = flag_mask(flags)
    return words


def fifo_header(frame, event, last, flags=0):
    """Cine FIFO word ahead of a record (65 bits)."""
    return ((1 << 64) | (frame & 0xFFFF) | ((event & 15) << 16) | (int(bool(last)) << 20)
            | ((flags & 15) << 24))


def sdram_header(header):
    """The eight 64-bit SDRAM words of a record header."""
    words = [header[2 * i] | (header[2 * i + 1] << 32) for i in range(4)]
    return words + [0] * 4


def data_address(record):
    return DATA_BASE + RECORD_STRIDE * record


def header_address(record):
    return HEADER_BASE + 8 * record


def ring_length(value):
    value &= 0x3F
    return value if 1 <= value <= MAX_FRAMES else MAX_FRAMES


class CineLoop:
    """Recording, freeze and read acceptance of the memory domain."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.control = 0
        self.frames_register = MAX_FRAMES
        self.length = MAX_FRAMES
        self.held = {}
        self.newest = 0
        self.next_slot = 0
        self.fresh = True
        self.recording = None
        self.reading = False

    @property
    def frozen(self):
        return self.control == 0 and self.recording is None

    def status(self):
        return (int(self.recording is not None) | (int(self.frozen) << 1) | (int(self.reading) << 2)
                | (self.newest << 8) | (len(self.held) << 16) | (self.length << 24))

    def write_control(self, value):
        self.control = value & 1
        if self.frozen:
            self.fresh = True

    def write_frames(self, value):
        self.frames_register = value & 0x3F

    def engine_reset(self):
        self._abandon()

    def _abandon(self):
        if self.recording is not None:
            self.next_slot = self.recording["slot"]
            self.recording = None
            if self.frozen:
                self.fresh = True

    def _start(self, frame):
        if self.fresh:
            self.held = {}
            self.length = ring_length(self.frames_register)
            self.next_slot = 0
            self.fresh = False
        slot = self.next_slot
        self.held.pop(slot, None)
        self.recording = {"slot": slot, "frame": frame, "next": 0}

    def record(self, frame, event, last):
        """A record reaches the memory. Returns its record number, or None if discarded."""
        if self.recording is not None and event != self.recording["next"]:
            self._abandon()
        if self.recording is None:
            if event != 0 or not self.control or self.reading:
                return None
            self._start(frame)

        slot = self.recording["slot"]
        number = 16 * slot + event
        if last:
            self.held[slot] = {"frame": self.recording["frame"], "last": event}
            self.newest = slot
            self.next_slot = (slot + 1) % self.length
            self.recording = None
            if self.frozen:
                self.fresh = True
        else:
            self.recording["next"] = event + 1
        return number

    def accepts(self, record):
        slot, event = record >> 4, record & 15
        return (self.frozen and not self.reading and slot in self.held
                and event <= self.held[slot]["last"])

    def start_read(self, record):
        if not self.accepts(record):
            return False
        self.reading = True
        return True

    def end_read(self):
        self.reading = False

    def held_slots(self):
        """Held slots from the oldest to the newest."""
        count = len(self.held)
        return [(self.newest - count + 1 + i) % self.length for i in range(count)]
