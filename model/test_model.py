import filecmp
import io
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fbc_model as model  # noqa: E402
import gen_cases  # noqa: E402
import gen_eco_cases  # noqa: E402
import gen_extra_cases  # noqa: E402
import gen_short_lines  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STEP0 = (0,) * 15
TOP = (7,) * 15


def config_with(height, steps=model.DEFAULT_STEPS, rc_init=6656):
    return model.Config(height=height, steps=steps, rc_init=rc_init, fb_base=gen_cases.FB_BASE)


def round_trip(image, config, eco=False):
    encoded = model.encode_frame(image, config, eco, trace=True)
    base = config.fb_base[1]
    memory = {base + offset: beat for offset, beat in encoded.beats.items()}
    decoded = model.decode_frame(memory, base, eco, trace=True)
    return encoded, decoded


def steps_of(encoded):
    return [record.step for record in encoded.records]


# COLOUR TRANSFORM

def test_colour_transform_reversible():
    for red in range(0, 256, 5):
        for green in range(0, 256, 5):
            for blue in range(0, 256, 5):
                pixel = (red << 16) | (green << 8) | blue
                sample = model.rgb_to_codec(pixel)
                assert 0 <= sample[0] <= 255
                assert 1 <= sample[1] <= 511 and 1 <= sample[2] <= 511
                assert model.codec_to_rgb(sample) == pixel


# ROUND TRIP

IMAGES = [
    ("natural", lambda: gen_cases.natural_image(6, 11)),
    ("noise", lambda: gen_cases.noise_image(4, 5)),
    ("smooth", lambda: gen_cases.smooth_image(4, 6)),
    ("flat_text", lambda: gen_cases.flat_text_image(6, 7)),
]
TABLES = [
    ("default", model.DEFAULT_STEPS, 6656),
    ("step0", STEP0, 6656),
    ("table_b", gen_cases.TABLE_B_STEPS, 6656),
    ("top", TOP, 6656),
    ("low_init", model.DEFAULT_STEPS, 1000),
]


@pytest.mark.parametrize("image_name, make_image", IMAGES, ids=[name for name, _ in IMAGES])
@pytest.mark.parametrize("table_name, steps, rc_init", TABLES, ids=[name for name, _, _ in TABLES])
@pytest.mark.parametrize("eco", [False, True], ids=["base", "eco"])
def test_decode_equals_encoder_recon(image_name, make_image, table_name, steps, rc_init, eco):
    image = make_image()
    config = config_with(len(image), steps, rc_init)
    encoded, decoded = round_trip(image, config, eco)
    assert decoded.recon == encoded.recon
    assert decoded.rgb == model.recon_rgb(encoded)
    assert ([model.format_record(r) for r in decoded.records]
            == [model.format_record(r) for r in encoded.records])


def test_lossless_at_step_zero():
    for seed in range(3):
        image = gen_cases.smooth_image(6, seed)
        config = config_with(6, STEP0)
        encoded, decoded = round_trip(image, config)
        assert set(steps_of(encoded)) == {0}
        assert decoded.rgb == image


def test_natural_image_not_lossless_under_default_table():
    image = gen_cases.natural_image(4, 11)
    encoded, decoded = round_trip(image, config_with(4))
    assert decoded.rgb != image


# SLOT GUARD AND BOUNDS

def test_noise_slots_within_3840_bits_at_step_zero():
    for seed in range(3):
        image = gen_cases.noise_image(6, 100 + seed)
        encoded, decoded = round_trip(image, config_with(6, STEP0))
        assert max(max(used) for used in encoded.used) <= model.SLOT_BITS
        assert model.TOP_STEP in steps_of(encoded)
        assert decoded.recon == encoded.recon


def test_guard_keeps_last_groups_covered():
    image = gen_cases.noise_image(4, 9)
    encoded = model.encode_frame(image, config_with(4, STEP0), trace=True)
    for record in encoded.records:
        remaining = model.SLICE_GROUPS - 1 - record.group
        assert record.left >= model.TOP_GROUP_BITS * remaining


def test_component_codes_within_32_bits():
    widest = 0
    for image in (gen_cases.noise_image(4, 3), gen_cases.flat_text_image(6, 4),
                  gen_cases.natural_image(4, 5)):
        for steps in (STEP0, model.DEFAULT_STEPS, TOP):
            encoded = model.encode_frame(image, config_with(len(image), steps, 4096), trace=True)
            for record in encoded.records:
                for c, component in enumerate(record.components):
                    midpoint_size = model.COMPONENT_BITS[c] - record.step
                    assert component.bits <= min(5, midpoint_size) + 3 * midpoint_size
                    assert component.bits <= 32
                    widest = max(widest, component.bits)
                assert record.bits <= model.GROUP_MAX_BITS[record.step]
    assert widest == 32


def test_group_max_table():
    assert model.GROUP_MAX_BITS == (93, 84, 75, 66, 56, 44, 32, 20)


# RATE CONTROL

def test_table_lookup_ignores_last_threshold():
    thresholds = list(model.DEFAULT_THRESHOLDS)
    thresholds[14] = 0
    rate = model.RateControl(thresholds, range(15), 0)
    assert rate.table(0) == 0
    assert rate.table(5631) == 0
    assert rate.table(5632) == 1
    assert rate.table(7935) == 13
    assert rate.table(7936) == 14
    assert rate.table(8191) == 14


def test_eco_candidate_rule():
    rate = model.RateControl(model.DEFAULT_THRESHOLDS, model.DEFAULT_STEPS, 6656, eco=True)
    assert rate.table(7168) == 5
    assert rate.candidate(7168) == 5
    assert rate.candidate(7169) == 6
    saturating = model.RateControl(model.DEFAULT_THRESHOLDS, TOP, 6656, eco=True)
    assert saturating.candidate(8000) == 7


def test_eco_changes_a_step_on_eco_noise():
    config = gen_cases.case_config(8)
    image = gen_cases.noise_image(8, 52)
    base = model.encode_frame(image, config, eco=False, trace=True)
    changed = model.encode_frame(image, config, eco=True, trace=True)
    assert steps_of(base) != steps_of(changed)
    assert any(record.fullness > model.ECO_FULLNESS for record in base.records)


def test_rule_raises_no_step_in_the_base():
    config = config_with(4)
    encoded, decoded = round_trip(gen_cases.noise_image(4, 5), config)
    assert any(record.fullness > model.ECO_FULLNESS for record in encoded.records)
    assert encoded.raised == 0 and decoded.raised == 0


# The ECO bench checks these cases against the patched encoder and decoder, so the rule must
# raise steps on both sides of each, and the files must be the patched model's.
ECO_CASES = ["cases/eco_noise", "cases_eco/noise_default", "cases_eco/noise_step0", "cases_eco/eco_rc_init"]


@pytest.mark.parametrize("folder", ECO_CASES)
def test_eco_vectors_raise_steps_on_both_sides(folder):
    case = os.path.join(ROOT, "tests", folder)
    meta = model.read_hex(os.path.join(case, "meta.hex"))
    assert meta[5] == 1
    decoder, encoder = model.raised_steps(case, io.StringIO())
    assert decoder > 0 and len(encoder) == 1 and encoder[0] > 0

    config = model.read_config(os.path.join(case, "cfg.hex"))
    pre = model.read_memory(os.path.join(case, "pre.hex"))
    out = model.read_hex(os.path.join(case, "out.hex"))[:-1]
    decoded = model.decode_frame(pre, config.fb_base[0], eco=True)
    assert [pixel for line in decoded.rgb for pixel in line] == out

    run = model.run_encoder(model.read_stream(os.path.join(case, "in.hex")), config, 0, eco=True)
    assert run.memory == model.read_memory(os.path.join(case, "fm.hex"))
    enc_out = model.read_hex(os.path.join(case, "enc_out.hex"))[:-1]
    decoded = model.decode_frame(run.memory, config.fb_base[meta[2]], eco=True)
    assert [pixel for line in decoded.rgb for pixel in line] == enc_out


# FORMAT

def test_header_words():
    config = config_with(16)
    words = config.header_words()
    assert words[0] == 0x46420010
    assert words[1] == 6656
    assert words[2] == (0x1700 << 16) | 0x1600
    assert words[9] == 0xC000 | 0x1FFF
    assert words[10:] == [0] * 6
    parsed = model.parse_header(words)
    assert parsed.thresholds == config.thresholds and parsed.steps == config.steps


def test_slot_bit_order():
    slot = 1 << (model.SLOT_BITS - 1)
    slot |= 1 << (model.SLOT_BITS - 33)
    beats = model.slot_beats(slot)
    assert beats[0] == (1 << 63) | (1 << 31)
    assert model.beats_slot(beats) == slot


def test_frame_layout():
    encoded = model.encode_frame(gen_cases.smooth_image(3, 1), config_with(3))
    assert sorted(encoded.beats) == list(range(8 + 3 * 2 * 60))


def test_bad_header_gives_blank_frame():
    encoded = model.encode_frame(gen_cases.smooth_image(2, 1), config_with(2))
    memory = dict(encoded.beats)
    memory[0] &= (1 << 48) - 1
    assert model.decode_frame(memory, 0) is None


# WEST FRAMING

def line_of(value, count=960, sof=False, eol_at=None):
    eol_at = count - 1 if eol_at is None else eol_at
    return [(int(sof and x == 0), int(x == eol_at), value + x) for x in range(count)]


def test_short_line_padded_with_last_pixel():
    stream = line_of(0, sof=True) + line_of(5000, 100)
    frames, status = model.frame_west(stream, 2)
    assert frames[0].complete
    assert frames[0].lines[1] == [5000 + x for x in range(100)] + [5099] * 860
    assert status == (1 << model.ST_SHORT_LINE) | (1 << model.ST_FRAME_DONE)


def test_long_line_tail_dropped():
    stream = line_of(0, sof=True, eol_at=-1) + line_of(9000, 5) + line_of(3000)
    frames, status = model.frame_west(stream, 2)
    assert frames[0].complete
    assert frames[0].lines[1] == [3000 + x for x in range(960)]
    assert status & (1 << model.ST_LONG_LINE)


def test_sof_in_line_and_short_frame():
    stream = line_of(0, sof=True) + line_of(100, 300, eol_at=-1)
    stream += line_of(7000, sof=True) + line_of(8000) + line_of(9000, sof=True)
    stream += line_of(10000) + line_of(11000)
    frames, status = model.frame_west(stream, 3)
    assert [frame.complete for frame in frames] == [False, False, True]
    assert frames[0].lines[1][299:] == [399] * 661
    assert len(frames[1].lines) == 2
    assert frames[2].lines[0][0] == 9000
    assert status & (1 << model.ST_SOF_IN_LINE) and status & (1 << model.ST_SHORT_FRAME)


def test_long_frame_and_resync():
    stream = [(0, 0, 1), (0, 1, 2)] + line_of(0, sof=True) + [(0, 0, 7)]
    stream += [(0, 0, 8)] * 5 + line_of(500, sof=True)
    frames, status = model.frame_west(stream, 1)
    assert [frame.complete for frame in frames] == [True, True]
    assert frames[1].lines[0][0] == 500
    expected = (1 << model.ST_LONG_FRAME) | (1 << model.ST_SYNC_DROP) | (1 << model.ST_FRAME_DONE)
    assert status == expected


def test_disabled_encoder_discards():
    frames, status = model.frame_west(line_of(0, sof=True), 1, enabled=False)
    assert frames == [] and status == 1 << model.ST_SYNC_DROP


def frame_of(value, height, count=960):
    stream = []
    for y in range(height):
        stream += line_of(value + 1000 * y, count, sof=y == 0)
    return stream


def test_skipped_frame_discards_without_framing_checks():
    # the second frame is skipped: its short line, long line and sof-free tail set nothing
    skipped = line_of(0, 100, sof=True) + line_of(500, eol_at=-1) + line_of(900, 20)
    stream = frame_of(0, 2) + skipped + frame_of(7000, 2)
    answers = iter([True, False, True])
    frames, status = model.frame_west(stream, 2, admit=lambda frames: next(answers))
    assert [frame.complete for frame in frames] == [True, True]
    assert frames[1].lines[0][0] == 7000
    assert status == (1 << model.ST_FRAME_SKIP) | (1 << model.ST_FRAME_DONE)


def test_skipped_sof_in_line_keeps_its_status():
    # sof inside a line still cuts the frame, and the held pixel is the skipped start
    stream = line_of(0, sof=True) + line_of(100, 300, eol_at=-1) + frame_of(5000, 2)
    answers = iter([True, False])
    frames, status = model.frame_west(stream, 2, admit=lambda frames: next(answers))
    assert len(frames) == 1 and not frames[0].complete
    expected = (1 << model.ST_SOF_IN_LINE) | (1 << model.ST_FRAME_SKIP)
    assert status == expected


def test_sof_after_skip_is_tried_again():
    stream = frame_of(0, 1) + frame_of(100, 1) + frame_of(200, 1)
    answers = iter([False, False, True])
    frames, status = model.frame_west(stream, 1, admit=lambda frames: next(answers))
    assert len(frames) == 1 and frames[0].lines[0][0] == 200
    assert status == (1 << model.ST_FRAME_SKIP) | (1 << model.ST_FRAME_DONE)


# FRAME BUFFERS

def test_buffers_alternate_with_nothing_displayed():
    config = config_with(1)
    stream = frame_of(0, 1) * 5
    run = model.run_encoder(stream, config)
    assert [frame.buffer for frame in run.frames] == [0, 1, 0, 1, 0]
    assert run.skipped == 0


def test_start_into_draining_buffer_is_skipped():
    config = config_with(1)
    stream = frame_of(0, 1) * 3
    run = model.run_encoder(stream, config, [0, 0, 1], drained=False)
    assert [frame.buffer for frame in run.frames] == [1, 0]
    assert run.skipped == 1 and run.status & (1 << model.ST_FRAME_SKIP)


def test_newest_frame_waits_for_the_decoder():
    config = config_with(1)
    stream = frame_of(0, 1) * 3
    run = model.run_encoder(stream, config, 0)
    assert [frame.buffer for frame in run.frames] == [1] and run.skipped == 2
    run = model.run_encoder(stream, config, [0, 1, 0])
    assert [frame.buffer for frame in run.frames] == [1, 0, 1] and run.skipped == 0


class BufferWatch:
    """Drives the buffer model with numbered frames and checks the three properties of the
    frame-buffer rules after every event."""

    def __init__(self, dec_en=True, shown=None):
        self.buffers = model.FrameBuffers(dec_en)
        self.started = 0
        self.coding = None
        self.draining = [None, None]
        self.held = [None, None]
        self.newest = None
        self.waiting = None
        self.last_buffer = 1
        if shown is not None:
            self.held[shown] = -1
            self.newest = -1
            self.buffers.mark(shown)

    def copy(self):
        other = BufferWatch.__new__(BufferWatch)
        other.buffers = self.buffers.copy()
        other.started = self.started
        other.coding = self.coding
        other.draining = list(self.draining)
        other.held = list(self.held)
        other.newest = self.newest
        other.waiting = self.waiting
        other.last_buffer = self.last_buffer
        return other

    def events(self):
        names = ["start"]
        if self.coding is not None:
            names += ["coded", "cut"]
        names += [f"done{b}" for b in range(2) if self.buffers.draining[b]]
        if self.buffers.displayed is not None:
            names.append("frame_end")
        return names

    # frames renumbered by first appearance, so that equal states meet
    def signature(self):
        buffers = self.buffers
        frames = [self.coding[0] if self.coding else None] + self.draining + self.held
        frames += [self.newest, self.waiting]
        names = {}
        for frame in frames:
            if frame is not None and frame not in names:
                names[frame] = len(names)
        rename = [None if frame is None else names[frame] for frame in frames]
        return (tuple(buffers.complete), tuple(buffers.draining), buffers.newest, buffers.displayed,
                buffers.last_started, buffers.dec_en, self.coding[1] if self.coding else None,
                tuple(rename))

    def apply(self, name):
        buffers = self.buffers
        shown = buffers.displayed
        if name == "start":
            target = buffers.target()
            assert target == (1 - self.last_buffer if shown is None else 1 - shown), "wrong target buffer"
            buffer = buffers.start()
            if buffer is None:
                # skipped only for a draining target or a newest frame not yet taken
                assert (self.draining[target] is not None
                        or (shown == 1 - target and self.held[target] is not None
                            and self.held[target] == self.newest)), "frame skipped with a free buffer"
            else:
                assert buffer != shown, "the encoder writes the displayed buffer"
                assert self.draining[buffer] is None, "two frames written into one buffer at once"
                assert self.waiting is None or self.held[buffer] != self.waiting, \
                    "a completed frame is overwritten before the decoder takes it"
                self.held[buffer] = None
                self.last_buffer = buffer
                self.coding = (self.started, buffer)
                self.started += 1
        elif name == "coded":
            frame, buffer = self.coding
            self.coding = None
            buffers.coded(buffer)
            self.draining[buffer] = frame
        elif name == "cut":
            self.coding = None
        elif name.startswith("done"):
            buffer = int(name[-1])
            frame = self.draining[buffer]
            self.draining[buffer] = None
            self.held[buffer] = frame
            self.newest = frame
            buffers.done(buffer)
            if buffers.dec_en:
                if shown is None:
                    assert buffers.displayed == buffer, "a frame completed with nothing displayed is not taken"
                else:
                    assert shown != buffer
                    self.waiting = frame
        elif name == "frame_end":
            buffers.frame_end()
            if self.waiting is not None:
                assert self.held[buffers.displayed] == self.waiting, \
                    "a completed frame is not taken at the decoder's next frame boundary"
                self.waiting = None

        # a chosen buffer holds the newest whole frame
        if buffers.displayed is not None and (buffers.displayed != shown or name == "frame_end"):
            assert self.held[buffers.displayed] is not None, "an incomplete frame is chosen"
            assert self.held[buffers.displayed] == self.newest, "an older frame is chosen"


def explore(watch):
    """Every state reachable from watch, each event checked once from each state."""
    seen = {watch.signature()}
    queue = [watch]
    transitions = 0
    while queue:
        state = queue.pop()
        for name in state.events():
            following = state.copy()
            following.apply(name)
            transitions += 1
            key = following.signature()
            if key not in seen:
                seen.add(key)
                queue.append(following)
    return len(seen), transitions


@pytest.mark.parametrize("dec_en, shown", [(True, None), (True, 0), (False, None), (False, 1)],
                         ids=["enabled", "enabled_shown", "disabled", "disabled_shown"])
def test_buffer_rules_every_reachable_state(dec_en, shown):
    states, transitions = explore(BufferWatch(dec_en, shown))
    assert states >= 10 and transitions > states


def test_buffer_rules_random_walks():
    rng = random.Random(13)
    for _ in range(300):
        watch = BufferWatch(rng.random() < 0.8, rng.choice([None, 0, 1]))
        for _ in range(80):
            watch.apply(rng.choice(watch.events()))


def test_back_to_back_frames_from_reset_are_shown():
    # R13: each frame still drains when the next one starts, with the decoder enabled
    watch = BufferWatch()
    for name in ("start", "coded", "start", "done0"):
        watch.apply(name)
    assert watch.buffers.displayed == 0 and watch.coding == (1, 1)
    for name in ("coded", "start", "done1", "start"):
        watch.apply(name)
    assert watch.started == 2 and watch.waiting == 1
    watch.apply("frame_end")
    assert watch.buffers.displayed == 1
    watch.apply("start")
    assert watch.coding == (2, 0)


# EQUAL FRAME RATES

def equal_rates(active, drain, phase, period=120, count=40):
    """Input and output frames at one period. Input frame k starts at k * period, is coded after
    active cycles and done drain cycles later; the decoder reaches a frame boundary at
    phase + j * period. Returns the coded frames, each frame's completion time, and the frame
    that every boundary takes."""
    buffers = model.FrameBuffers()
    events = [(k * period, 2, "start", k) for k in range(count)]
    events += [(phase + j * period, 1, "boundary", j) for j in range(count + 2)]
    placed = {}
    held = [None, None]
    coded = []
    completed = {}
    taken = []
    while events:
        events.sort()
        time, _, name, frame = events.pop(0)
        if name == "start":
            buffer = buffers.start()
            if buffer is not None:
                placed[frame] = buffer
                held[buffer] = None
                coded.append(frame)
                events.append((time + active, 0, "coded", frame))
        elif name == "coded":
            buffers.coded(placed[frame])
            events.append((time + drain, 0, "done", frame))
        elif name == "done":
            buffers.done(placed[frame])
            held[placed[frame]] = frame
            completed[frame] = time
        else:
            buffers.frame_end()
            if buffers.displayed is not None:
                taken.append((time, held[buffers.displayed]))
    return coded, completed, taken


@pytest.mark.parametrize("active, drain", [(90, 10), (90, 25), (90, 50), (100, 60)],
                         ids=["drain_short", "drain_near_blanking", "drain_long", "drain_longer"])
def test_equal_rates_phase_sweep(active, drain):
    period = 120
    blanking = period - active
    steady = {}
    for phase in [step + 0.5 for step in range(period)]:
        coded, completed, taken = equal_rates(active, drain, phase, period)

        # every coded frame completes, and the gap between coded frames settles
        assert sorted(completed) == coded[:len(completed)] and len(completed) >= len(coded) - 1
        gaps = {later - earlier for earlier, later in zip(coded[6:], coded[7:])}
        assert len(gaps) == 1, (phase, gaps)
        gap = gaps.pop()
        steady[phase] = gap

        # every frame where the boundary falls between a completion and the next start, every
        # third where it falls in a drain that outlasts the blanking, else every second
        if drain < blanking:
            expected = 1 if active + drain < phase < period else 2
        else:
            expected = 3 if phase < drain - blanking else 2
        assert gap == expected, (phase, gap, expected)

        # each boundary takes the newest complete frame, so no stale frame is shown for longer
        # than one output frame after a newer one completed
        for time, frame in taken:
            newest = max((f for f, done in completed.items() if done < time), default=None)
            assert frame == newest, (phase, time, frame, newest)
        for frame, done in completed.items():
            assert any(shown >= frame and done < time <= done + period for time, shown in taken), \
                (phase, frame, done)

    # every second frame at most phases, every third only when the drain outlasts the blanking
    share = sum(gap == 2 for gap in steady.values()) / len(steady)
    assert share > 0.5
    assert (3 in steady.values()) == (drain > blanking)


# TRACE AND VECTORS

def test_trace_prints_every_group():
    encoded = model.encode_frame(gen_cases.smooth_image(1, 2), config_with(1), trace=True)
    text = io.StringIO()
    model.print_trace(encoded.records, text)
    rows = text.getvalue().splitlines()
    assert len(rows) == 1 + 2 * model.SLICE_GROUPS
    assert len(rows[1].split()) == 8 + 3 * 4


def test_committed_vectors_match_generator(tmp_path):
    summaries = gen_cases.generate(str(tmp_path), quiet=True)
    committed = os.path.join(ROOT, "tests", "cases")
    for summary in summaries:
        fresh = tmp_path / summary["name"]
        names = sorted(os.listdir(fresh))
        match, mismatch, errors = filecmp.cmpfiles(fresh, os.path.join(committed, summary["name"]),
                                                   names, shallow=False)
        assert not mismatch and not errors, (summary["name"], mismatch, errors)


def test_committed_extra_vectors_match_generators(tmp_path):
    title = gen_cases.TITLE
    try:
        summaries = gen_extra_cases.generate(str(tmp_path), quiet=True)
        summaries.append(gen_short_lines.generate(str(tmp_path)))
    finally:
        gen_cases.TITLE = title
    committed = os.path.join(ROOT, "tests", "cases")
    for summary in summaries:
        fresh = tmp_path / summary["name"]
        names = sorted(os.listdir(fresh))
        match, mismatch, errors = filecmp.cmpfiles(fresh, os.path.join(committed, summary["name"]),
                                                   names, shallow=False)
        assert not mismatch and not errors, (summary["name"], mismatch, errors)


def test_committed_eco_vectors_match_generator(tmp_path):
    written = gen_eco_cases.generate(str(tmp_path), quiet=True)
    committed = os.path.join(ROOT, "tests", "cases_eco")
    assert sorted(written) == sorted(os.listdir(committed))
    for name in written:
        fresh = tmp_path / name
        names = sorted(os.listdir(fresh))
        assert names == sorted(os.listdir(os.path.join(committed, name)))
        match, mismatch, errors = filecmp.cmpfiles(fresh, os.path.join(committed, name), names, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


def test_vectors_decode_from_files():
    case = os.path.join(ROOT, "tests", "cases", "workload")
    config = model.read_config(os.path.join(case, "cfg.hex"))
    meta = model.read_hex(os.path.join(case, "meta.hex"))
    pre = model.read_memory(os.path.join(case, "pre.hex"))
    out = model.read_hex(os.path.join(case, "out.hex"))[:-1]
    decoded = model.decode_frame(pre, config.fb_base[0], bool(meta[5]))
    assert [pixel for line in decoded.rgb for pixel in line] == out
    run = model.run_encoder(model.read_stream(os.path.join(case, "in.hex")), config, [0, 1])
    fm = model.read_memory(os.path.join(case, "fm.hex"))
    assert run.memory == fm


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q", "-p", "no:cacheprovider"]))
