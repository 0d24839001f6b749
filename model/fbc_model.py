import argparse
import sys
from dataclasses import dataclass, field

# GEOMETRY
LINE_PIXELS = 960
SLICE_PIXELS = 480
SLICE_GROUPS = 160
SLOT_BITS = 3840
SLOT_WORDS = 120
SLOT_BEATS = 60
HEADER_BEATS = 8
HEADER_WORDS = 16
HEADER_MAGIC = 0x4642

# RATE CONTROL
FULLNESS_MAX = 8191
GROUP_TARGET_BITS = 24
TOP_STEP = 7
TOP_GROUP_BITS = 20
MAX_PREFIX = 5
ECO_FULLNESS = 7168
RANGE_ENTRIES = 15

# COMPONENTS
COMPONENT_NAMES = ("Y", "Co", "Cg")
COMPONENT_BITS = (8, 9, 9)
COMPONENT_MIDPOINT = (128, 256, 256)

# STATUS BITS
ST_SHORT_LINE = 0
ST_LONG_LINE = 1
ST_SOF_IN_LINE = 2
ST_SHORT_FRAME = 3
ST_LONG_FRAME = 4
ST_SYNC_DROP = 5
ST_FRAME_DONE = 11
ST_FRAME_SKIP = 13

# REGISTERS
REG_CTRL = 0x000
REG_COMMIT = 0x004
REG_STATUS = 0x008
REG_FB_BASE0 = 0x00C
REG_FB_BASE1 = 0x010
REG_FRAME_HEIGHT = 0x014
REG_RC_INIT = 0x018
REG_VBLANK_MIN = 0x01C
REG_RANGE = 0x040

DEFAULT_THRESHOLDS = (5632, 5888, 6144, 6400, 6528, 6656, 6784, 6912,
                      7040, 7168, 7296, 7424, 7680, 7936, 8191)
DEFAULT_STEPS = (0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 6)


def group_max_bits(step):
    total = 0
    for width in COMPONENT_BITS:
        midpoint_size = width - step
        total += min(MAX_PREFIX, midpoint_size) + 3 * midpoint_size
    return total


GROUP_MAX_BITS = tuple(group_max_bits(step) for step in range(8))


@dataclass
class Config:
    height: int = 720
    thresholds: tuple = DEFAULT_THRESHOLDS
    steps: tuple = DEFAULT_STEPS
    rc_init: int = 6656
    fb_base: tuple = (0x000000, 0x020000)
    vblank_min: int = 4096
    enc_en: bool = True
    dec_en: bool = True

    def header_words(self):
        words = [(HEADER_MAGIC << 16) | (self.height & 0x3FF), self.rc_init & 0x1FFF]
        entries = [((self.steps[k] & 7) << 13) | (self.thresholds[k] & 0x1FFF)
                   for k in range(RANGE_ENTRIES)] + [0]
        for w in range(8):
            words.append(entries[2 * w] | (entries[2 * w + 1] << 16))
        words += [0] * (HEADER_WORDS - len(words))
        return words

    def apb_writes(self, mark=0):
        writes = [(REG_FRAME_HEIGHT, self.height)]
        writes += range_writes(self.thresholds, self.steps)
        writes += [(REG_RC_INIT, self.rc_init),
                   (REG_VBLANK_MIN, self.vblank_min),
                   (REG_FB_BASE0, self.fb_base[0]),
                   (REG_FB_BASE1, self.fb_base[1]),
                   (REG_CTRL, int(self.enc_en) | (int(self.dec_en) << 1)),
                   (REG_COMMIT, 1 | ((mark & 3) << 4))]
        return writes


def range_writes(thresholds, steps):
    return [(REG_RANGE + 4 * k, ((steps[k] & 7) << 16) | (thresholds[k] & 0x1FFF))
            for k in range(RANGE_ENTRIES)]


def parse_header(words):
    if words[0] >> 16 != HEADER_MAGIC:
        return None
    thresholds = []
    steps = []
    for k in range(RANGE_ENTRIES):
        entry = (words[2 + k // 2] >> (16 * (k % 2))) & 0xFFFF
        thresholds.append(entry & 0x1FFF)
        steps.append(entry >> 13)
    return Config(height=words[0] & 0x3FF, thresholds=tuple(thresholds),
                  steps=tuple(steps), rc_init=words[1] & 0x1FFF)


# COLOUR TRANSFORM

def rgb_to_codec(pixel):
    red = (pixel >> 16) & 0xFF
    green = (pixel >> 8) & 0xFF
    blue = pixel & 0xFF
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return (y, co + 256, cg + 256)


def clamp8(value):
    return 0 if value < 0 else 255 if value > 255 else value


def codec_to_rgb(sample):
    y, co_offset, cg_offset = sample
    co = co_offset - 256
    cg = cg_offset - 256
    t = y - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = blue + co
    return (clamp8(red) << 16) | (clamp8(green) << 8) | clamp8(blue)


def pack_recon(sample):
    return sample[0] | (sample[1] << 8) | (sample[2] << 17)


# ENTROPY HELPERS

def signed_size(value):
    if value == 0:
        return 0
    if value > 0:
        return value.bit_length() + 1
    return (-value - 1).bit_length() + 1


def sign_extend(value, width):
    if width and value >> (width - 1):
        return value - (1 << width)
    return value


# RATE CONTROL

class RateControl:
    def __init__(self, thresholds, steps, rc_init, eco=False):
        self.thresholds = tuple(thresholds)
        self.steps_table = tuple(steps)
        self.rc_init = rc_init
        self.eco = eco
        self.raised = 0

    def table(self, fullness):
        for k in range(RANGE_ENTRIES - 1):
            if fullness < self.thresholds[k]:
                return self.steps_table[k]
        return self.steps_table[RANGE_ENTRIES - 1]

    def candidate(self, fullness):
        step = self.table(fullness)
        if self.eco and fullness > ECO_FULLNESS:
            step = min(step + 1, TOP_STEP)
        return step

    def start_line(self):
        self.fullness = self.rc_init
        self.used = 0
        first = self.candidate(self.rc_init)
        if first != self.table(self.rc_init):
            self.raised += 2
        self.steps = [first, first] + [None] * (SLICE_GROUPS - 2)
        self.forced = [False] * SLICE_GROUPS

    def group_done(self, group, bits):
        self.fullness = min(max(self.fullness + bits - GROUP_TARGET_BITS, 0), FULLNESS_MAX)
        self.used += bits
        assert self.used <= SLOT_BITS, "slot overflow"

        # step of the group after the one in flight
        current = group + 1
        following = group + 2
        if following >= SLICE_GROUPS:
            return
        candidate = self.candidate(self.fullness)
        left = SLOT_BITS - self.used
        remaining = 158 - current
        needed = GROUP_MAX_BITS[self.steps[current]] + GROUP_MAX_BITS[candidate] + TOP_GROUP_BITS * remaining
        if left < needed:
            self.steps[following] = TOP_STEP
            self.forced[following] = True
        else:
            self.steps[following] = candidate
            if candidate != self.table(self.fullness):
                self.raised += 1


@dataclass
class ComponentRecord:
    mode: str
    predicted: int
    size: int
    prefix: int
    bits: int


@dataclass
class GroupRecord:
    line: int
    slice: int
    group: int
    step: int
    forced: bool
    fullness: int
    left: int
    bits: int
    components: list = field(default_factory=list)


# PREDICTION

def smooth_above(above):
    last = len(above) - 1
    return [(above[max(j - 1, 0)] + 2 * above[j] + above[min(j + 1, last)] + 2) >> 2
            for j in range(len(above))]


def blend(above, smooth, j, half):
    delta = smooth[j] - above[j]
    if delta > half:
        delta = half
    elif delta < -half:
        delta = -half
    return above[j] + delta


def predict(column, left, above, smooth, half, midpoint):
    if above is None:
        return midpoint if column == 0 else left
    b = blend(above, smooth, column, half)
    if column == 0:
        return b
    c = blend(above, smooth, column - 1, half)
    gradient = left + b - c
    low = left if left < b else b
    high = b if left < b else left
    return low if gradient < low else high if gradient > high else gradient


# SLICE LINE CODER

class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, width):
        if width:
            self.value = (self.value << width) | (value & ((1 << width) - 1))
            self.length += width

    def slot(self):
        assert self.length <= SLOT_BITS, "slot overflow"
        return self.value << (SLOT_BITS - self.length)


class BitReader:
    def __init__(self, slot):
        self.slot = slot
        self.position = 0

    def get(self, width):
        if width == 0:
            return 0
        assert self.position + width <= SLOT_BITS, "read past the slot"
        self.position += width
        return (self.slot >> (SLOT_BITS - self.position)) & ((1 << width) - 1)


def encode_slice_line(samples, above, rate, line=0, slice_index=0, records=None):
    """Code 480 samples; above is the previous line's recon per component or None."""
    rate.start_line()
    writer = BitWriter()
    recon = [[0] * SLICE_PIXELS for _ in range(3)]
    smooth = [smooth_above(above[c]) for c in range(3)] if above else None
    carried = [0, 0, 0]

    for group in range(SLICE_GROUPS):
        step = rate.steps[group]
        half = (1 << step) >> 1
        first = 3 * group
        group_bits = 0
        components = []

        for c in range(3):
            width = COMPONENT_BITS[c]
            midpoint = COMPONENT_MIDPOINT[c]
            top = (1 << width) - 1
            midpoint_size = width - step
            above_c = above[c] if above else None
            smooth_c = smooth[c] if above else None
            out = recon[c]

            # normal-mode chain
            left = out[first - 1] if first else 0
            normal_q = []
            normal_recon = []
            for k in range(3):
                column = first + k
                x = samples[column][c]
                prediction = predict(column, left, above_c, smooth_c, half, midpoint)
                q = (x - prediction + half) >> step
                value = prediction + (q << step)
                value = 0 if value < 0 else top if value > top else value
                normal_q.append(q)
                normal_recon.append(value)
                left = value
            required = max(signed_size(q) for q in normal_q)

            # size prefix
            predicted = min(carried[c], midpoint_size - 1)
            largest = min(MAX_PREFIX, midpoint_size - predicted)
            size = max(required, predicted)
            delta = size - predicted
            if delta < largest:
                writer.put(((1 << delta) - 1) << 1, delta + 1)
                for q in normal_q:
                    writer.put(q, size)
                out[first:first + 3] = normal_recon
                carried[c] = required
                record = ComponentRecord("N", predicted, size, delta + 1, delta + 1 + 3 * size)
            else:
                writer.put((1 << largest) - 1, largest)
                for k in range(3):
                    q = (samples[first + k][c] - midpoint) >> step
                    writer.put(q, midpoint_size)
                    out[first + k] = midpoint + (q << step) + half
                carried[c] = midpoint_size
                record = ComponentRecord("M", predicted, midpoint_size, largest,
                                         largest + 3 * midpoint_size)
            assert record.bits <= 32
            group_bits += record.bits
            components.append(record)

        forced = rate.forced[group]
        rate.group_done(group, group_bits)
        if records is not None:
            records.append(GroupRecord(line, slice_index, group, step, forced, rate.fullness,
                                       SLOT_BITS - rate.used, group_bits, components))

    assert writer.length == rate.used
    return writer.slot(), recon, rate.used


def decode_slice_line(slot, above, rate, line=0, slice_index=0, records=None):
    rate.start_line()
    reader = BitReader(slot)
    recon = [[0] * SLICE_PIXELS for _ in range(3)]
    smooth = [smooth_above(above[c]) for c in range(3)] if above else None
    carried = [0, 0, 0]

    for group in range(SLICE_GROUPS):
        step = rate.steps[group]
        half = (1 << step) >> 1
        first = 3 * group
        start = reader.position
        components = []

        for c in range(3):
            width = COMPONENT_BITS[c]
            midpoint = COMPONENT_MIDPOINT[c]
            top = (1 << width) - 1
            midpoint_size = width - step
            out = recon[c]
            predicted = min(carried[c], midpoint_size - 1)
            largest = min(MAX_PREFIX, midpoint_size - predicted)

            # size prefix
            ones = 0
            while ones < largest and reader.get(1):
                ones += 1

            if ones < largest:
                size = predicted + ones
                values = [sign_extend(reader.get(size), size) for _ in range(3)]
                left = out[first - 1] if first else 0
                for k in range(3):
                    column = first + k
                    prediction = predict(column, left, above[c] if above else None,
                                         smooth[c] if above else None, half, midpoint)
                    value = prediction + (values[k] << step)
                    value = 0 if value < 0 else top if value > top else value
                    out[column] = value
                    left = value
                carried[c] = max(signed_size(q) for q in values)
                record = ComponentRecord("N", predicted, size, ones + 1, ones + 1 + 3 * size)
            else:
                for k in range(3):
                    q = sign_extend(reader.get(midpoint_size), midpoint_size)
                    out[first + k] = midpoint + (q << step) + half
                carried[c] = midpoint_size
                record = ComponentRecord("M", predicted, midpoint_size, largest,
                                         largest + 3 * midpoint_size)
            components.append(record)

        group_bits = reader.position - start
        forced = rate.forced[group]
        rate.group_done(group, group_bits)
        if records is not None:
            records.append(GroupRecord(line, slice_index, group, step, forced, rate.fullness,
                                       SLOT_BITS - rate.used, group_bits, components))

    return recon, reader.position


# SLOTS AND BEATS

def slot_beats(slot):
    words = [(slot >> (32 * (SLOT_WORDS - 1 - w))) & 0xFFFFFFFF for w in range(SLOT_WORDS)]
    return [(words[2 * b] << 32) | words[2 * b + 1] for b in range(SLOT_BEATS)]


def beats_slot(beats):
    slot = 0
    for beat in beats:
        slot = (slot << 64) | beat
    return slot


def header_beats(words):
    return [(words[2 * k] << 32) | words[2 * k + 1] for k in range(HEADER_BEATS)]


def slot_offset(line, slice_index):
    return HEADER_BEATS + (2 * line + slice_index) * SLOT_BEATS


# FRAMES

@dataclass
class EncodedFrame:
    beats: dict          # beat offset from the buffer base to data
    recon: list          # per line, 960 (Y, Co+256, Cg+256)
    used: list           # per line, coded bits of slice 0 and slice 1
    records: list
    raised: int = 0      # groups whose step the ECO rule raised


def encode_frame(image, config, eco=False, trace=False):
    """Code the lines of image (each 960 RGB ints) with config; fewer lines than the height are allowed."""
    rate = RateControl(config.thresholds, config.steps, config.rc_init, eco)
    beats = {}
    for k, beat in enumerate(header_beats(config.header_words())):
        beats[k] = beat
    records = [] if trace else None
    above = [None, None]
    recon_lines = []
    used_lines = []

    for line, pixels in enumerate(image):
        assert len(pixels) == LINE_PIXELS
        samples = [rgb_to_codec(pixel) for pixel in pixels]
        line_recon = []
        line_used = []
        for slice_index in range(2):
            part = samples[SLICE_PIXELS * slice_index:SLICE_PIXELS * (slice_index + 1)]
            slot, recon, used = encode_slice_line(part, above[slice_index], rate, line,
                                                  slice_index, records)
            above[slice_index] = recon
            line_used.append(used)
            line_recon += list(zip(*recon))
            base = slot_offset(line, slice_index)
            for k, beat in enumerate(slot_beats(slot)):
                beats[base + k] = beat
        recon_lines.append(line_recon)
        used_lines.append(line_used)

    return EncodedFrame(beats, recon_lines, used_lines, records, rate.raised)


@dataclass
class DecodedFrame:
    rgb: list
    recon: list
    config: Config
    records: list
    raised: int = 0


def decode_frame(memory, base, eco=False, trace=False):
    """Decode the frame at beat address base; None when the header lacks the magic."""
    words = []
    for k in range(HEADER_BEATS):
        beat = memory[base + k]
        words += [beat >> 32, beat & 0xFFFFFFFF]
    config = parse_header(words)
    if config is None:
        return None
    rate = RateControl(config.thresholds, config.steps, config.rc_init, eco)
    records = [] if trace else None
    above = [None, None]
    rgb_lines = []
    recon_lines = []

    for line in range(config.height):
        line_recon = []
        for slice_index in range(2):
            start = base + slot_offset(line, slice_index)
            slot = beats_slot(memory[start + k] for k in range(SLOT_BEATS))
            recon, _ = decode_slice_line(slot, above[slice_index], rate, line, slice_index, records)
            above[slice_index] = recon
            line_recon += list(zip(*recon))
        recon_lines.append(line_recon)
        rgb_lines.append([codec_to_rgb(sample) for sample in line_recon])

    return DecodedFrame(rgb_lines, recon_lines, config, records, rate.raised)


def recon_rgb(encoded):
    return [[codec_to_rgb(sample) for sample in line] for line in encoded.recon]


# WEST FRAMING

@dataclass
class WestFrame:
    lines: list = field(default_factory=list)
    complete: bool = False


def frame_west(stream, height, enabled=True, admit=None):
    """Split accepted west pixels (sof, eol, rgb) into frames as the encoder lines them up.

    admit, when given, is asked at every start of frame with the frames coded so far and returns
    False to skip the frame. The pixels of a skipped frame are discarded without framing checks up
    to the next pixel with sof, which is tried again as a start of frame."""
    frames = []
    status = 0
    frame = None
    line = []
    tail = False
    state = "sync"

    def finish_line():
        nonlocal line, state
        if len(line) < LINE_PIXELS:
            line += [line[-1]] * (LINE_PIXELS - len(line))
        frame.lines.append(line)
        line = []
        if len(frame.lines) == height:
            frame.complete = True
            state = "after"

    def start_frame():
        nonlocal frame, state, status
        if admit is not None and not admit(frames):
            frame = None
            state = "skip"
            status |= 1 << ST_FRAME_SKIP
            return False
        frame = WestFrame()
        frames.append(frame)
        state = "line"
        return True

    for sof, eol, pixel in stream:
        if not enabled:
            status |= 1 << ST_SYNC_DROP
            continue

        # long line tail
        if tail:
            if not sof:
                status |= 1 << ST_LONG_LINE
                if eol:
                    tail = False
                continue
            tail = False

        if state == "skip":
            if not sof or not start_frame():
                continue
        elif state == "sync":
            if not sof:
                status |= 1 << ST_SYNC_DROP
                continue
            if not start_frame():
                continue
        elif state == "after":
            if not sof:
                status |= 1 << ST_LONG_FRAME
                state = "sync"
                continue
            if not start_frame():
                continue
        elif sof:
            if line:
                status |= 1 << ST_SOF_IN_LINE
                finish_line()
                frame.complete = False
            else:
                status |= 1 << ST_SHORT_FRAME
            if not start_frame():
                continue

        line.append(pixel)
        if len(line) == LINE_PIXELS:
            tail = not eol
            finish_line()
        elif eol:
            status |= 1 << ST_SHORT_LINE
            finish_line()

    if any(f.complete for f in frames):
        status |= 1 << ST_FRAME_DONE
    return frames, status


# FRAME BUFFERS

class FrameBuffers:
    """Complete, draining and newest flags of the two buffers and the decoder's choice, moved one
    event at a time: start, coded and done from the encoder side, frame_end from the decoder."""

    def __init__(self, dec_en=True):
        self.dec_en = dec_en
        self.complete = [False, False]
        self.draining = [False, False]
        self.newest = 0
        self.displayed = None
        self.last_started = 1

    def copy(self):
        other = FrameBuffers(self.dec_en)
        other.complete = list(self.complete)
        other.draining = list(self.draining)
        other.newest = self.newest
        other.displayed = self.displayed
        other.last_started = self.last_started
        return other

    def target(self):
        if self.displayed is not None:
            return 1 - self.displayed
        return 1 - self.last_started

    def busy(self, buffer):
        if self.draining[buffer]:
            return True
        return self.displayed == 1 - buffer and self.complete[buffer] and self.newest == buffer

    def start(self):
        """Start of frame: the buffer that the frame goes to, or None when it is skipped."""
        buffer = self.target()
        if self.busy(buffer):
            return None
        self.complete[buffer] = False
        self.last_started = buffer
        return buffer

    def coded(self, buffer):
        """The last pixel of a complete frame has been framed."""
        self.draining[buffer] = True

    def done(self, buffer):
        """The last beat of the frame has been taken by the frame memory."""
        assert self.draining[buffer], "done without a coded frame"
        self.draining[buffer] = False
        self.complete[buffer] = True
        self.newest = buffer
        self.choose()

    def frame_end(self):
        """The decoder has taken the last line of its frame, is idle and chooses again."""
        self.displayed = None
        self.choose()

    def mark(self, buffer):
        self.complete[buffer] = True
        self.newest = buffer
        self.choose()

    def choose(self):
        if self.displayed is not None or not self.dec_en:
            return
        if self.complete[self.newest]:
            self.displayed = self.newest
        elif self.complete[1 - self.newest]:
            self.displayed = 1 - self.newest


@dataclass
class FrameWrite:
    index: int
    buffer: int
    complete: bool
    lines: list
    encoded: EncodedFrame

    def memory_beats(self, config):
        base = config.fb_base[self.buffer]
        return {base + offset: beat for offset, beat in sorted(self.encoded.beats.items())}


@dataclass
class EncoderRun:
    frames: list
    memory: dict
    status: int
    skipped: int = 0


def run_encoder(stream, config, displayed=None, eco=False, trace=False, drained=True):
    """Encode a west stream into the buffers that the frame-buffer rules give.

    displayed is the buffer that the decoder shows, or None when nothing is shown and the decoder
    chooses nothing. It can also be a list with the buffer shown at each start of frame, skipped
    ones included; the decoder then reaches a frame boundary wherever the entry changes and must
    choose that buffer. A complete frame is done before the next start of frame, or with drained
    False just after it, as with a frame memory slower than the input."""
    schedule = list(displayed) if isinstance(displayed, (list, tuple)) else [displayed]
    buffers = FrameBuffers(dec_en=schedule[0] is not None)
    if schedule[0] is not None:
        buffers.mark(schedule[0])
    placed = []
    settled = [0]
    attempts = [0]
    skipped = [0]
    late = []

    # a coded frame is complete by the next start of frame, or was cut short by it
    def settle(frames, drain):
        while settled[0] < len(frames):
            index = settled[0]
            settled[0] += 1
            if frames[index].complete:
                buffers.coded(placed[index])
                if drain:
                    buffers.done(placed[index])
                else:
                    late.append(placed[index])

    def admit(frames):
        settle(frames, drained)
        wanted = schedule[min(attempts[0], len(schedule) - 1)]
        attempts[0] += 1
        if wanted != buffers.displayed:
            buffers.frame_end()
            assert buffers.displayed == wanted, "the decoder cannot move to the buffer asked for"
        buffer = buffers.start()
        if buffer is None:
            skipped[0] += 1
        for late_buffer in late:
            buffers.done(late_buffer)
        late.clear()
        if buffer is None:
            return False
        placed.append(buffer)
        return True

    west_frames, status = frame_west(stream, config.height, config.enc_en, admit)
    settle(west_frames, True)
    frames = []
    memory = {}
    for index, west in enumerate(west_frames):
        encoded = encode_frame(west.lines, config, eco, trace)
        write = FrameWrite(index, placed[index], west.complete, west.lines, encoded)
        memory.update(write.memory_beats(config))
        frames.append(write)
    return EncoderRun(frames, memory, status, skipped[0])


# TRACE

TRACE_TITLE = ("line slice group step forced F L bits"
               "  Y:mode p s prefix  Co:mode p s prefix  Cg:mode p s prefix")


def format_record(record):
    text = (f"{record.line:4d} {record.slice:1d} {record.group:3d} {record.step:1d} "
            f"{int(record.forced):1d} {record.fullness:4d} {record.left:4d} {record.bits:2d}")
    for component in record.components:
        text += f"  {component.mode} {component.predicted} {component.size} {component.prefix}"
    return text


def print_trace(records, file=None, line=None, slice_index=None):
    """Print one row a group: F and L are the fullness and the bits left after the group."""
    file = file or sys.stdout
    print(TRACE_TITLE, file=file)
    for record in records:
        if line is not None and record.line != line:
            continue
        if slice_index is not None and record.slice != slice_index:
            continue
        print(format_record(record), file=file)


# VECTOR FILES

def read_hex(path):
    entries = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                entries.append(int(text.replace("_", ""), 16))
    return entries


def read_memory(path):
    memory = {}
    for entry in read_hex(path):
        address = entry >> 64
        if address == 0xFFFFFF:
            break
        memory[address] = entry & ((1 << 64) - 1)
    return memory


def read_stream(path):
    stream = []
    for entry in read_hex(path):
        if entry >> 27:
            break
        stream.append(((entry >> 25) & 1, (entry >> 24) & 1, entry & 0xFFFFFF))
    return stream


def read_config(path):
    config = Config()
    thresholds = list(config.thresholds)
    steps = list(config.steps)
    bases = list(config.fb_base)
    for entry in read_hex(path):
        address = entry >> 32
        data = entry & 0xFFFFFFFF
        if address == 0xFFF:
            break
        if address == REG_FRAME_HEIGHT:
            config.height = data & 0x3FF
        elif address == REG_RC_INIT:
            config.rc_init = data & 0x1FFF
        elif address == REG_VBLANK_MIN:
            config.vblank_min = data & 0xFFFF
        elif address in (REG_FB_BASE0, REG_FB_BASE1):
            bases[(address - REG_FB_BASE0) // 4] = data & 0xFFFFFF
        elif address == REG_CTRL:
            config.enc_en = bool(data & 1)
            config.dec_en = bool(data & 2)
        elif REG_RANGE <= address < REG_RANGE + 4 * RANGE_ENTRIES:
            k = (address - REG_RANGE) // 4
            thresholds[k] = data & 0x1FFF
            steps[k] = (data >> 16) & 7
    config.thresholds = tuple(thresholds)
    config.steps = tuple(steps)
    config.fb_base = tuple(bases)
    return config


def trace_case(case, source, line=None, slice_index=None, file=None):
    config = read_config(f"{case}/cfg.hex")
    meta = read_hex(f"{case}/meta.hex")
    eco = bool(meta[5])
    if source == "in":
        run = run_encoder(read_stream(f"{case}/in.hex"), config,
                          0 if meta[3] else None, eco, trace=True)
        for frame in run.frames:
            state = "complete" if frame.complete else "incomplete"
            print(f"frame {frame.index} buffer {frame.buffer} {state}", file=file or sys.stdout)
            print_trace(frame.encoded.records, file, line, slice_index)
        return
    if source == "pre":
        memory = read_memory(f"{case}/pre.hex")
        base = config.fb_base[0]
    else:
        memory = read_memory(f"{case}/fm.hex")
        base = config.fb_base[meta[2]]
    if base not in memory:
        print(f"no frame at {base:06x}", file=file or sys.stdout)
        return
    decoded = decode_frame(memory, base, eco, trace=True)
    if decoded is None:
        print("header without magic", file=file or sys.stdout)
        return
    print_trace(decoded.records, file, line, slice_index)


def raised_steps(case, file=None):
    """Groups whose step the ECO rule raised, in the decode of pre.hex and the encode of in.hex."""
    file = file or sys.stdout
    config = read_config(f"{case}/cfg.hex")
    meta = read_hex(f"{case}/meta.hex")
    eco = bool(meta[5])
    decoder = None
    memory = read_memory(f"{case}/pre.hex")
    if config.fb_base[0] in memory:
        decoder = decode_frame(memory, config.fb_base[0], eco).raised
        print(f"decoder, pre.hex: {decoder} groups raised", file=file)
    run = run_encoder(read_stream(f"{case}/in.hex"), config, 0 if meta[3] else None, eco)
    encoder = [frame.encoded.raised for frame in run.frames]
    for frame, count in zip(run.frames, encoder):
        print(f"encoder, frame {frame.index} of in.hex: {count} groups raised", file=file)
    return decoder, encoder


def main(argv=None):
    parser = argparse.ArgumentParser(description="Lucknow-FBC reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="per-group trace of a test case")
    trace.add_argument("case", help="folder such as tests/cases/workload")
    trace.add_argument("--source", choices=("pre", "fm", "in"), default="in",
                       help="decode pre.hex or fm.hex, or encode in.hex")
    trace.add_argument("--line", type=int)
    trace.add_argument("--slice", type=int, choices=(0, 1))
    raised = commands.add_parser("raised", help="groups whose step the ECO rule raised, on each side")
    raised.add_argument("case", help="folder such as tests/cases/eco_noise")
    arguments = parser.parse_args(argv)
    if arguments.command == "trace":
        try:
            trace_case(arguments.case, arguments.source, arguments.line, arguments.slice)
        except BrokenPipeError:
            sys.stderr.close()
    elif arguments.command == "raised":
        raised_steps(arguments.case)


if __name__ == "__main__":
    main()
