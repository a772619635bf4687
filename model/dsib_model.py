PANEL_COLUMNS = 320
PANEL_ROWS = 240
NUM_BANKS = 10
LANES = 4
WORDS_PER_ROW = PANEL_COLUMNS // LANES

DT_DCS_LONG_WRITE = 0x39
DCS_CASET = 0x2A
DCS_PASET = 0x2B
DCS_WRITE_START = 0x2C
DCS_WRITE_CONTINUE = 0x3C

LONG_TYPES = frozenset(
    [0x09, 0x19, 0x29, 0x39, 0x0C, 0x1C, 0x2C, 0x0D, 0x1D, 0x3D, 0x0E, 0x1E, 0x2E, 0x3E])

EVENT_NAMES = ("ECC_CORRECTED", "HEADER_DROPPED", "CRC_ERROR", "WINDOW_ERROR")
COUNT_LIMIT = 0xFFFF

FULL_PANEL = (0, PANEL_COLUMNS - 1, 0, PANEL_ROWS - 1)

GUARD_MAX = 3                   # CTRL.GUARD, ECO revision
GUARD_RESET = 0                 # CTRL.GUARD after the register reset


# HEADER ECC AND CHECKSUM

# data bits covered by each of the six parity bits P0 to P5
PARITY_BITS = (
    (0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 22, 23),
    (0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 21, 22, 23),
    (0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 20, 21, 22),
    (1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 20, 21, 23),
    (4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 20, 22, 23),
    (10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23),
)

SYNDROME_OF_BIT = {}
for parity, bits in enumerate(PARITY_BITS):
    for bit in bits:
        SYNDROME_OF_BIT[bit] = SYNDROME_OF_BIT.get(bit, 0) | (1 << parity)
BIT_OF_SYNDROME = {syndrome: bit for bit, syndrome in SYNDROME_OF_BIT.items()}


def header_ecc(data24):
    ecc = 0
    for parity, bits in enumerate(PARITY_BITS):
        value = 0
        for bit in bits:
            value ^= (data24 >> bit) & 1
        ecc |= value << parity
    return ecc


def check_header(header_bytes):
    """Return (status, data24) with status 'ok', 'corrected' or 'dropped'."""
    data24 = header_bytes[0] | (header_bytes[1] << 8) | (header_bytes[2] << 16)
    syndrome = (header_bytes[3] & 0x3F) ^ header_ecc(data24)
    if syndrome == 0:
        return "ok", data24
    if syndrome in BIT_OF_SYNDROME:
        return "corrected", data24 ^ (1 << BIT_OF_SYNDROME[syndrome])
    if syndrome & (syndrome - 1) == 0:
        return "corrected", data24
    return "dropped", data24


def crc16_step(crc, byte):
    crc ^= byte
    for _ in range(8):
        if crc & 1:
            crc = (crc >> 1) ^ 0x8408
        else:
            crc >>= 1
    return crc


def crc16(payload):
    crc = 0xFFFF
    for byte in payload:
        crc = crc16_step(crc, byte)
    return crc


def is_long_type(data_type):
    return (data_type & 0x3F) in LONG_TYPES


# FRAME BUFFER MAP AND PIXELS

def frame_address(column, row):
    """Bank, word and lane of pixel (column, row)."""
    return row % NUM_BANKS, (row // NUM_BANKS) * WORDS_PER_ROW + column // LANES, column % LANES


def expand_rgb565(pixel):
    red = (pixel >> 11) & 0x1F
    green = (pixel >> 5) & 0x3F
    blue = pixel & 0x1F
    return (((red << 3) | (red >> 2)) << 16) | (((green << 2) | (green >> 4)) << 8) | ((blue << 3) | (blue >> 2))


def inside(window, column, row):
    start_column, end_column, start_row, end_row = window
    return start_column <= column <= end_column and start_row <= row <= end_row


# LINK RECEIVER

class LinkReceiver:
    """Byte-level parser of one link, emitting window and pixel beats in stream order."""

    def __init__(self, counts):
        self.counts = counts
        self.beats = []
        self.reset()

    def reset(self):
        self.in_burst = False
        self.state = "header"
        self.header = []

    # WORDS

    def take_word(self, data, first, last, keep=0xF):
        if first:
            if self.in_burst:
                self._end_burst()
            self.in_burst = True
            self.state = "header"
            self.header = []
        if not self.in_burst:
            return
        lanes = LANES
        if last:
            if keep not in (0x1, 0x3, 0x7, 0xF):
                raise ValueError("keep must be 0001, 0011, 0111 or 1111, got %x" % keep)
            lanes = bin(keep).count("1")
        for lane in range(lanes):
            if not self.in_burst:
                break
            self._take_byte((data >> (8 * lane)) & 0xFF)
        if last and self.in_burst:
            self._end_burst()

    def _end_burst(self):
        if self.state != "header" or self.header:
            self.counts.add("CRC_ERROR")
        self.in_burst = False
        self.state = "header"
        self.header = []

    # BYTES

    def _take_byte(self, byte):
        if self.state == "header":
            self.header.append(byte)
            if len(self.header) == 4:
                self._start_packet()
        elif self.state == "payload":
            self._take_payload(byte)
        elif self.state == "checksum":
            self.checksum.append(byte)
            if len(self.checksum) == 2:
                self._end_packet()

    def _start_packet(self):
        status, data24 = check_header(self.header)
        self.header = []
        if status == "dropped":
            self.counts.add("HEADER_DROPPED")
            self.in_burst = False
            return
        if status == "corrected":
            self.counts.add("ECC_CORRECTED")
        data_type = data24 & 0x3F
        if not is_long_type(data_type):
            return
        self.data_type = data_type
        self.remaining = data24 >> 8
        self.payload_index = 0
        self.crc = 0xFFFF
        self.command = None
        self.parameters = []
        self.odd_byte = None
        self.first_pixel_pending = False
        self.checksum = []
        self.state = "payload" if self.remaining else "checksum"

    def _take_payload(self, byte):
        self.crc = crc16_step(self.crc, byte)
        if self.data_type == DT_DCS_LONG_WRITE:
            if self.payload_index == 0:
                self.command = byte
                self.first_pixel_pending = True
            elif self.command in (DCS_CASET, DCS_PASET):
                if len(self.parameters) < 4:
                    self.parameters.append(byte)
            elif self.command in (DCS_WRITE_START, DCS_WRITE_CONTINUE):
                if self.odd_byte is None:
                    self.odd_byte = byte
                else:
                    pixel = (self.odd_byte << 8) | byte
                    self.odd_byte = None
                    self.beats.append(("pixel", self.first_pixel_pending,
                                       self.command == DCS_WRITE_START, pixel))
                    self.first_pixel_pending = False
        self.payload_index += 1
        self.remaining -= 1
        if self.remaining == 0:
            self.state = "checksum"

    def _end_packet(self):
        received = self.checksum[0] | (self.checksum[1] << 8)
        self.state = "header"
        if received != self.crc:
            self.counts.add("CRC_ERROR")
            return
        if self.data_type == DT_DCS_LONG_WRITE and self.command in (DCS_CASET, DCS_PASET):
            kind = "column" if self.command == DCS_CASET else "page"
            if len(self.parameters) < 4:
                self.beats.append(("short_window", kind))
            else:
                start = (self.parameters[0] << 8) | self.parameters[1]
                end = (self.parameters[2] << 8) | self.parameters[3]
                self.beats.append(("window", kind, start, end))

    def take_beats(self):
        beats = self.beats
        self.beats = []
        return beats


# WINDOW GENERATOR

class WindowGenerator:
    def __init__(self, counts):
        self.counts = counts
        self.reset()

    def reset(self):
        self.window = FULL_PANEL
        self.last = None
        self.memory_window = None

    def take_beat(self, beat):
        """Return (column, row, pixel, starts_memory_write) or None."""
        if beat[0] == "short_window":
            self.counts.add("WINDOW_ERROR")
            return None
        if beat[0] == "window":
            _, kind, start, end = beat
            limit = PANEL_COLUMNS - 1 if kind == "column" else PANEL_ROWS - 1
            if start > end or end > limit:
                self.counts.add("WINDOW_ERROR")
                return None
            start_column, end_column, start_row, end_row = self.window
            if kind == "column":
                self.window = (start, end, start_row, end_row)
            else:
                self.window = (start_column, end_column, start, end)
            return None
        _, first, restart, pixel = beat
        if first:
            self.memory_window = self.window
        if first and (restart or self.last is None):
            self.last = (self.window[0], self.window[2])
        else:
            self.last = self._after(self.last)
        column, row = self.last
        return column, row, pixel, first

    def _after(self, position):
        # A last pixel left outside a newer window still steps towards it,
        # which is why the compares are at-or-beyond rather than equal.
        column, row = position
        start_column, end_column, start_row, end_row = self.window
        if column < end_column:
            return column + 1, row
        if row < end_row:
            return start_column, row + 1
        return start_column, start_row


# EVENT COUNTS

class EventCounts:
    def __init__(self):
        self.values = dict.fromkeys(EVENT_NAMES, 0)

    def add(self, name):
        self.values[name] = min(self.values[name] + 1, COUNT_LIMIT)

    def clear(self, name=None):
        for key in ([name] if name else EVENT_NAMES):
            self.values[key] = 0

    def __getitem__(self, name):
        return self.values[name]

    def as_dict(self):
        return dict(self.values)


# BRIDGE

class Bridge:
    """Both links, the frame buffer, link A priority and the tear guard, with writes applied in feed order.

    The base revision has no GUARD field, so its guard is always that of GUARD = 0. prio and guard are
    CTRL's fields as the resets leave them, guard being its reset value unless given.
    """

    def __init__(self, prio=1, guard=None, eco=False):
        if guard is None:
            guard = GUARD_RESET
        if guard and not eco:
            raise ValueError("the base revision has no GUARD field")
        if not 0 <= guard <= GUARD_MAX:
            raise ValueError("GUARD must be 0 to %d, got %d" % (GUARD_MAX, guard))
        self.eco = eco
        self.ctrl_prio = prio
        self.ctrl_guard = guard
        self.frame = [None] * (PANEL_COLUMNS * PANEL_ROWS)
        self.counts = {"A": EventCounts(), "B": EventCounts()}
        self.receivers = {link: LinkReceiver(self.counts[link]) for link in "AB"}
        self.windows = {link: WindowGenerator(self.counts[link]) for link in "AB"}
        self.dropped = 0
        self.core_reset()

    # RESETS AND CONFIGURATION

    def core_reset(self):
        for link in "AB":
            self.receivers[link].reset()
            self.receivers[link].beats = []
            self.windows[link].reset()
            self.counts[link].clear()
        self.prio = self.ctrl_prio
        self.guard = self.ctrl_guard
        self.protected_window = None
        self.a_written = False
        self.blank = True
        self.scan_row = 0
        self.row_leaving = False

    def register_reset(self):
        self.ctrl_prio = 1
        self.ctrl_guard = GUARD_RESET

    def write_ctrl(self, value):
        """A CTRL write with byte 0 strobed. Bits 5:4 are reserved in the base revision."""
        self.ctrl_prio = value & 1
        if self.eco:
            self.ctrl_guard = (value >> 4) & GUARD_MAX

    def frame_boundary(self):
        """The core takes CTRL.PRIO and CTRL.GUARD at the line request for row 0."""
        if self.ctrl_prio and not self.prio:
            self.a_written = False
        self.prio = self.ctrl_prio
        self.guard = self.ctrl_guard

    @property
    def ctrl_register(self):
        return (self.ctrl_guard << 4) | self.ctrl_prio

    @property
    def status_register(self):
        return ((self.guard << 18) | (int(self.protection_active) << 17) | (self.prio << 16)
                | (self.scan_row << 8) | (int(self.blank) << 1) | int(self.blank))

    # SCAN AND TEAR GUARD

    def line_request(self):
        """Start the next row and return True, or return False while the row is still leaving."""
        if self.row_leaving:
            return False
        if self.blank:
            self.frame_boundary()
            self.scan_row = 0
            self.blank = False
        else:
            self.scan_row += 1
        self.row_leaving = True
        return True

    def row_done(self):
        """The row's last pixel is taken. Blanking starts after row 239."""
        self.row_leaving = False
        if not self.blank and self.scan_row == PANEL_ROWS - 1:
            self.blank = True

    # Rows behind the scan are never held, so the guard does not wrap from
    # row 239 to row 0.
    def write_held(self, row):
        return not self.blank and 0 <= row - self.scan_row <= self.guard + 1

    def merge_read_held(self, row):
        return not self.blank and 0 <= row - self.scan_row <= self.guard + 2

    def guarded_rows(self):
        """Rows held for writes and for merge reads at this point of the scan."""
        rows = range(PANEL_ROWS)
        return ([row for row in rows if self.write_held(row)],
                [row for row in rows if self.merge_read_held(row)])

    @property
    def protection_active(self):
        return bool(self.prio) and self.a_written and self.protected_window is not None

    # LINK INPUT

    def feed_word(self, link, data, first=False, last=False, keep=0xF):
        receiver = self.receivers[link]
        receiver.take_word(data, first, last, keep)
        for beat in receiver.take_beats():
            self._apply(link, beat)

    def feed_words(self, link, words):
        for flags, data in words:
            self.feed_word(link, data, bool(flags & 0x20), bool(flags & 0x10), flags & 0xF)

    def _apply(self, link, beat):
        generator = self.windows[link]
        written = generator.take_beat(beat)
        if written is None:
            return
        column, row, pixel, starts_memory_write = written
        if link == "A":
            if starts_memory_write:
                self.protected_window = generator.memory_window
            self.a_written = True
        elif self.protection_active and inside(self.protected_window, column, row):
            self.dropped += 1
            return
        self.frame[row * PANEL_COLUMNS + column] = pixel

    # RESULTS

    def pixel(self, column, row):
        return self.frame[row * PANEL_COLUMNS + column]

    def panel_image(self):
        """RGB888 pixels in panel order, with None where a pixel was never written."""
        return [None if pixel is None else expand_rgb565(pixel) for pixel in self.frame]

    def window_registers(self, link):
        start_column, end_column, start_row, end_row = self.windows[link].window
        return (end_column << 16) | start_column, (end_row << 16) | start_row

    def event_counts(self, link):
        return self.counts[link].as_dict()


# STREAM BUILDING

def header_bytes(data_type, data16, virtual_channel=0):
    identifier = ((virtual_channel & 3) << 6) | (data_type & 0x3F)
    data24 = identifier | ((data16 & 0xFFFF) << 8)
    return [identifier, data16 & 0xFF, (data16 >> 8) & 0xFF, header_ecc(data24)]


def long_packet(data_type, payload, checksum=None):
    payload = list(payload)
    if checksum is None:
        checksum = crc16(payload)
    return header_bytes(data_type, len(payload)) + payload + [checksum & 0xFF, checksum >> 8]


def short_packet(data_type, data0=0, data1=0):
    return header_bytes(data_type, data0 | (data1 << 8))


def dcs_long(command, parameters=(), checksum=None):
    return long_packet(DT_DCS_LONG_WRITE, [command] + list(parameters), checksum)


def window_command(command, start, end, checksum=None):
    return dcs_long(command, [start >> 8, start & 0xFF, end >> 8, end & 0xFF], checksum)


def pixel_bytes(pixels):
    out = []
    for pixel in pixels:
        out += [(pixel >> 8) & 0xFF, pixel & 0xFF]
    return out


def burst_words(stream):
    """Pack a burst's bytes into (flags, data) link words, flags = {first, last, keep}."""
    words = []
    for offset in range(0, len(stream), LANES):
        chunk = stream[offset:offset + LANES]
        data = 0
        for lane, byte in enumerate(chunk):
            data |= byte << (8 * lane)
        first = offset == 0
        last = offset + LANES >= len(stream)
        keep = (1 << len(chunk)) - 1 if last else 0xF
        words.append(((0x20 if first else 0) | (0x10 if last else 0) | keep, data))
    return words


# HEX FILES

END_OF_STREAM = "ffffffffff"


def write_stream(path, words):
    with open(path, "w") as handle:
        for flags, data in words:
            handle.write("%02x%08x\n" % (flags, data))
        handle.write(END_OF_STREAM + "\n")


def read_stream(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line == END_OF_STREAM:
                return words
            words.append((int(line[:2], 16), int(line[2:], 16)))
    raise ValueError("%s has no end-of-stream line" % path)


def write_image(path, image):
    with open(path, "w") as handle:
        for value in image:
            handle.write("%06x\n" % value)


def read_image(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]
