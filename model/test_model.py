import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import road_refiner_model as model
from road_refiner_model import CONFIG_DEFAULT, LINE_LENGTH, Command


# ROW FACTORS

def test_row_700_at_default_geometry():
    # Row 700 lies 140 rows below the horizon at 560, so d0 = 0.25 * 140 = 35 px
    # and the range is 420 / 35 - 4 = 8 cells, just under the edge of cell 8.
    factors = model.row_factors(CONFIG_DEFAULT, 700, 0)
    assert factors.d0 == 560
    assert factors.inv == 29959
    assert factors.k == 2246                 # 1.2 m / 35 px
    assert factors.g == 7466                 # 35 px / 1.2 m
    assert factors.r == 7 and factors.map_row
    assert factors.s == 1123                 # 0.6 / 35 cells per pixel
    assert factors.w == 3483822              # 4 * 29.16^2 per square metre
    assert factors.kk == 19705               # 1.0 * 0.0343^2


def test_sky_and_far_rows():
    assert model.row_factors(CONFIG_DEFAULT, 560, 0).sky
    assert model.row_factors(CONFIG_DEFAULT, 563, 0).d0 == 12
    far = model.row_factors(CONFIG_DEFAULT, 564, 0)
    assert not far.sky and far.inv == 1 << 20 and not far.map_row


def test_pitch_moves_the_horizon():
    # 0.01 rad at a focal length of 1400 px is 14 rows.
    pitch = round(0.01 * 32768)
    assert model.horizon(CONFIG_DEFAULT, pitch) == 8960 - ((1400 * pitch) >> 11)
    assert model.row_factors(CONFIG_DEFAULT, 700, pitch).d0 > 560


@pytest.mark.xfail(strict=True, reason="camera height given in u4.12 instead of u3.13")
def test_wrong_camera_height_format_is_caught():
    wrong = model.Config(camera_height=round(1.2 * 4096))
    assert model.row_factors(wrong, 700, 0).k == 2246


# PIXEL PATH

def window_codes(column, base, hamming):
    codes = [0xFFFFFFFF] * (column + 1)
    for j, distance in enumerate(hamming):
        codes[column - (base + j)] = (1 << distance) - 1
    return codes


def test_lateral_cell_and_prior_centre():
    factors = model.row_factors(CONFIG_DEFAULT, 700, 0)
    assert model.lateral_cell(CONFIG_DEFAULT, factors, 960) == 8
    assert model.lateral_cell(CONFIG_DEFAULT, factors, 900) == 6
    # A prior mean of 0.1 m moves the centre by 2.9 px, and 100 per square metre
    # of precision weighs 0.117 cost per pixel squared.
    prepared = model.PreparedRow(factors, True, tuple((410, 1600) for _ in range(16)))
    codes = [0] * 961
    result = model.evaluate_pixel(CONFIG_DEFAULT, prepared, "prepared", 700, True, 960, 0, codes)
    assert result.road and result.cell == 16 * 7 + 8
    assert 560 + ((7466 * 410) >> 16) == 606
    assert (1600 * 19705) >> 20 == 30


def test_quarter_pixel_refinement():
    costs = [20] * 16
    costs[6:9] = [12, 4, 8]
    codes = window_codes(40, 2, costs)
    match = model.match_pixel(CONFIG_DEFAULT, 0, codes, 40, False, 160, 0)
    # num = 4 and den = 12 give q = 1 towards the cheaper side.
    assert match == model.Match(disparity=4 * 9 + 1, cost=4, unique=True, accepted=True)
    word = model.result_word(match, False, 0)
    assert word == 37 | 4 << 10 | 1 << 16 | 1 << 17


def test_half_pixel_match_stays_unique():
    costs = [16] * 16
    costs[7:9] = [6, 6]
    codes = window_codes(40, 2, costs)
    match = model.match_pixel(CONFIG_DEFAULT, 0, codes, 40, False, 160, 0)
    assert match.disparity == 4 * 9 + 2
    assert match.unique


def test_edge_minimum_and_invalid_columns():
    # With base 2, column 1 has no candidate inside the line and column 3 only
    # the first two.
    centre = 16 * (2 + model.WINDOW // 2)
    match = model.match_pixel(CONFIG_DEFAULT, 0, [0] * 2, 1, False, centre, 0)
    assert match.cost == 511 and not match.unique
    assert model.result_word(match, False, 0) >> 10 & 63 == 63
    match = model.match_pixel(CONFIG_DEFAULT, 0, [0] * 4, 3, False, centre, 0)
    assert match == model.Match(disparity=8, cost=0, unique=False, accepted=False)


def test_measurement_in_disparity_linear_height():
    factors = model.row_factors(CONFIG_DEFAULT, 700, 0)
    w, wh = model.measurement(CONFIG_DEFAULT, factors, 4 * 37)
    height = ((37 * 16 - 560) * 2246) >> 8
    assert height == 280                     # 2 px * 0.0343 m
    assert (w, wh) == (3483822, (3483822 * height) >> 15)
    assert model.measurement(CONFIG_DEFAULT, factors, 4 * 60) is None


def test_cell_overflow_leaves_the_cell():
    assert model.add_measurement((0xFFFFFFF0, 5), 100, 7) == (0xFFFFFFF0, 5)
    assert model.add_measurement((10, (1 << 31) - 5), 1, 10) == (10, (1 << 31) - 5)


# FRAME PASS

def test_flat_road_through_convert_and_warp():
    precision = model.initial_precision(CONFIG_DEFAULT)
    assert precision == (1 << 16) // 41
    posterior = model.convert_cell((0, precision, 0), (12345, 678), stale=True)
    assert posterior == (0, (1 << 34) // (precision << 6))
    cells = [posterior] * model.MAP_CELLS
    mean, new_precision, product = model.warp_cell(CONFIG_DEFAULT, model.warp_terms(CONFIG_DEFAULT, model.ZERO_MOTION),
                                                   cells, 10, 4)
    assert (mean, product) == (0, 0)
    assert new_precision == (1 << 28) // (posterior[1] + (105 << 4))


def test_warp_takes_the_flat_road_beyond_the_far_edge():
    # 1.5 m forward is 1.5 cells, so cell 62 samples halfway between cell 63 and
    # the flat road outside the map.
    cells = [(205, 167982)] * model.MAP_CELLS
    terms = model.warp_terms(CONFIG_DEFAULT, model.Motion(forward=384))
    assert terms[0] == 384
    mean, _, _ = model.warp_cell(CONFIG_DEFAULT, terms, cells, 62, 5)
    assert mean == (32768 * 205) >> 16


def test_streamed_height_is_metric():
    # 0.109 m of disparity-linear height is a 0.10 m bump under a 1.2 m camera.
    height, variance = model.metric_cell(CONFIG_DEFAULT, 447, 0)
    gain = (9830 << 14) // (9830 + 2 * 447)
    assert height == (447 * gain) >> 14 == 409
    beat = model.stream_beat(CONFIG_DEFAULT, 1023, 447, 0)
    assert beat == (1 << 64) | (1023 << 48) | 409


# SCHEDULER

def small_frame(rows, gap=2, blanking=600):
    commands = [Command(model.RING_RESET, value=4), Command(model.CORE_RESET, value=16),
                Command(model.WAIT, value=800)]
    for name, value in (("FRAME_WIDTH", 16), ("FRAME_HEIGHT", rows), ("CENTRE_COLUMN", 8)):
        commands.append(Command(model.RING_WRITE, address=model.REGISTER_BY_NAME[name].address, value=value))
    commands.append(Command(model.WAIT, value=400))
    for row in range(rows):
        for column in range(16):
            commands.append(Command(model.PIXEL, left=column, right=column,
                                    frame_start=row == 0 and column == 0, line_start=column == 0))
            commands.append(Command(model.WAIT, value=gap - 1 if column < 15 else blanking - 1))
    return commands


def test_one_frame_gives_results_and_one_packet():
    commands = small_frame(2) + [Command(model.WAIT_BEATS, value=None), Command(model.END)]
    outcome = model.RefinerModel().run(commands)
    assert len(outcome.results) == 32
    assert len(outcome.beats) == model.MAP_CELLS
    assert outcome.beats[-1] >> 64 == 1 and outcome.beats[0] >> 64 == 0
    assert outcome.commands[-2].value == model.MAP_CELLS


def test_pixel_one_cycle_after_another_is_dropped():
    commands = small_frame(1)
    commands.insert(-2, Command(model.PIXEL, left=1, right=1))
    outcome = model.RefinerModel().run(commands + [Command(model.WAIT_BEATS, value=None), Command(model.END)])
    assert len(outcome.results) == 16


@pytest.mark.parametrize("run", [3, 4, 5])
def test_pixels_on_consecutive_cycles_after_the_first_are_dropped(run):
    # Column 5 is followed by run - 1 extra pixels, and column 6 comes two cycles
    # after the last of them.
    commands = small_frame(1)
    commands[18:18] = [Command(model.PIXEL, left=7, right=7) for _ in range(run - 1)]
    commands += [Command(model.WAIT, value=200),
                 Command(model.RING_READ, address=model.REGISTER_BY_NAME["STATUS"].address, value=None),
                 Command(model.WAIT_BEATS, value=None), Command(model.END)]
    outcome = model.RefinerModel().run(commands)
    assert outcome.pixels == len(outcome.results) == 16
    status = outcome.commands[-3]
    assert status.mask & 1 and status.value & 1


def test_pixel_on_the_third_edge_after_a_core_reset_is_taken():
    # The pixels on the first two edges find the port flops in reset, so the one
    # right behind them is not too soon.
    commands = [Command(model.CORE_RESET, value=16)]
    commands += [Command(model.PIXEL, left=1, right=1, frame_start=True) for _ in range(3)]
    outcome = model.RefinerModel().run(commands + [Command(model.WAIT, value=2000), Command(model.END)])
    assert len(outcome.results) == 1
    with pytest.raises(model.Ambiguous):
        model.RefinerModel().run(commands + [Command(model.PIXEL, left=1, right=1, frame_start=True)])


def test_line_start_inside_the_setup_bound_is_refused():
    commands = small_frame(2, blanking=40)
    with pytest.raises(model.Ambiguous):
        model.RefinerModel().run(commands)


def line_start_run(cycles):
    commands = [Command(model.RING_RESET, value=4), Command(model.CORE_RESET, value=16),
                Command(model.WAIT, value=2)]
    for _ in range(cycles // 2):
        commands.append(Command(model.PIXEL, left=1, right=2, line_start=True))
        commands.append(Command(model.WAIT, value=1))
    commands += [Command(model.WAIT, value=2000),
                 Command(model.RING_READ, address=model.REGISTER_BY_NAME["STATUS"].address, value=None),
                 Command(model.END)]
    return model.RefinerModel().run(commands)


def test_rows_before_the_first_setup_keep_only_their_flags():
    outcome = line_start_run(200)
    assert outcome.results and all(mask == model.ROAD_FLAG_MASK for mask, _ in outcome.results)


def test_line_starts_through_the_initialisation_meet_the_row_setup():
    blanking = 1 << model.LINE_BLANKING
    read = line_start_run(720).commands[-2]
    assert read.mask & blanking and read.value & blanking
    # Line starts that stop before the latest end of the initialisation may
    # all miss the setup.
    read = line_start_run(500).commands[-2]
    assert not read.mask & blanking


def frame_pixels(rows):
    commands = []
    for row in range(rows):
        for column in range(16):
            commands.append(Command(model.PIXEL, left=column, right=column,
                                    frame_start=row == 0 and column == 0, line_start=column == 0))
            commands.append(Command(model.WAIT, value=1 if column < 15 else 599))
    return commands


def test_one_cycle_of_map_tready_takes_one_held_beat_after_a_cut():
    stall = [Command(model.WAIT_BEATS, value=10), Command(model.TREADY, value=model.READY_LOW),
             Command(model.WAIT, value=100000)]
    pulse = [Command(model.WAIT, value=84000), Command(model.TREADY, value=model.READY_HIGH),
             Command(model.TREADY, value=model.READY_LOW), Command(model.WAIT, value=50),
             Command(model.WAIT, value=1)]
    refiner = model.RefinerModel()
    refiner.run(small_frame(2) + stall + frame_pixels(2) + pulse)
    assert len(refiner.beats) == 11

    outcome = refiner.run([Command(model.TREADY, value=model.READY_HIGH),
                           Command(model.WAIT_BEATS, value=None), Command(model.END)])
    beats = outcome.beats
    assert len(beats) == 13 + model.MAP_CELLS
    assert [beat >> 48 & 0x3FF for beat in beats[10:12]] == [10, 11]
    assert beats[12] == model.CLOSING_BEAT
    assert beats[13] >> 48 == 0 and beats[-1] >> 64 == 1


def second_cut_beats(ready_cycles, setup=()):
    through_pass = [Command(model.WAIT, value=82400)]
    settle = [Command(model.WAIT, value=300)]
    pulse = []
    if ready_cycles:
        pulse.append(Command(model.TREADY, value=model.READY_HIGH))
        if ready_cycles > 1:
            pulse.append(Command(model.WAIT, value=ready_cycles - 1))
        pulse.append(Command(model.TREADY, value=model.READY_LOW))
    commands = ([Command(model.TREADY, value=model.READY_LOW)] + small_frame(1)[:-32] + list(setup)
                + small_frame(1)[-32:] + through_pass
                + frame_pixels(1) + settle + pulse + through_pass + frame_pixels(1) + settle
                + [Command(model.TREADY, value=model.READY_HIGH),
                   Command(model.WAIT_BEATS, value=4 + max(ready_cycles, 1))])
    return model.RefinerModel().run(commands).beats


def test_second_cut_queues_its_closing_beat_behind_the_first():
    beats = second_cut_beats(1)
    assert [beat >> 48 & 0x3FF for beat in beats[:2]] == [0, 1]
    assert beats[2] == beats[3] == model.CLOSING_BEAT
    # Every cell of the second packet is stale, so cell 0 of the third keeps its posterior.
    assert beats[4] >> 48 == 0 and beats[4] >> 16 & 0xFFFFFFFF != 0


def test_second_cut_keeps_the_cell_read_into_free_room():
    beats = second_cut_beats(2)
    assert beats[2] == beats[4] == model.CLOSING_BEAT
    assert beats[3] >> 48 == 0 and beats[3] != model.CLOSING_BEAT
    assert beats[5] >> 48 == 0 and beats[5] >> 16 & 0xFFFFFFFF != 0


def test_cuts_through_a_stall_give_each_packet_its_closing_beat():
    beats = second_cut_beats(0)
    assert [beat >> 48 & 0x3FF for beat in beats[:2]] == [0, 1]
    assert beats[2] == beats[3] == model.CLOSING_BEAT
    assert beats[4] >> 48 == 0 and beats[4] >> 16 & 0xFFFFFFFF != 0


def held_at_pass_start(taken):
    # One-row frames of sky rows, the second ending some 400 cycles into the stall
    stall = [Command(model.WAIT_BEATS, value=taken), Command(model.TREADY, value=model.READY_LOW),
             Command(model.WAIT, value=300)]
    status = Command(model.RING_READ, address=model.REGISTER_BY_NAME["STATUS"].address, value=None)
    tail = [Command(model.WAIT, value=300), status, Command(model.TREADY, value=model.READY_HIGH),
            Command(model.WAIT_BEATS, value=None), Command(model.END)]
    outcome = model.RefinerModel().run(small_frame(1) + stall + frame_pixels(1) + tail)
    return outcome.beats, outcome.commands[-4]


@pytest.mark.parametrize("taken", [model.MAP_CELLS - 2, model.MAP_CELLS - 1])
def test_packet_holding_its_last_beat_at_a_pass_start_is_complete(taken):
    beats, status = held_at_pass_start(taken)
    assert len(beats) == 2 * model.MAP_CELLS
    assert [beat >> 48 & 0x3FF for beat in beats[1022:1025]] == [1022, 1023, 0]
    assert beats[1023] >> 64 == 1
    assert status.mask >> model.STREAM_CUT & 1 and not status.value >> model.STREAM_CUT & 1


def test_packet_without_its_last_beat_at_a_pass_start_is_cut():
    beats, status = held_at_pass_start(model.MAP_CELLS - 3)
    assert [beat >> 48 & 0x3FF for beat in beats[1021:1023]] == [1021, 1022]
    assert beats[1023] == model.CLOSING_BEAT
    assert status.value >> model.STREAM_CUT & 1


def test_pass_start_around_the_read_of_the_last_beat_is_ambiguous():
    commands = small_frame(1) + [Command(model.WAIT_BEATS, value=model.MAP_CELLS - 2),
                                 Command(model.TREADY, value=model.READY_LOW), Command(model.WAIT, value=20)]
    with pytest.raises(model.Ambiguous, match="last beat read"):
        model.RefinerModel().run(commands + frame_pixels(1) + [Command(model.WAIT, value=300)])


def warp_end_status(offset):
    # A one-row frame starts offset cycles after the last pixel of the frame before,
    # with its pixels eight cycles apart to clear the row 0 setup of the warp end.
    commands = [Command(model.TREADY, value=model.READY_LOW)] + small_frame(1)[:-1]
    commands.append(Command(model.WAIT, value=offset - 1))
    for column in range(16):
        commands += [Command(model.PIXEL, left=column, right=column, frame_start=column == 0, line_start=column == 0),
                     Command(model.WAIT, value=7)]
    commands += [Command(model.WAIT, value=2000),
                 Command(model.RING_READ, address=model.REGISTER_BY_NAME["STATUS"].address, value=None),
                 Command(model.CORE_RESET, value=16), Command(model.WAIT, value=800), Command(model.END)]
    read = model.RefinerModel().run(commands).commands[-4]
    both = 1 << model.LINE_BLANKING | 1 << model.MAP_OVERRUN
    assert read.mask & both == both
    return read.value & both


@pytest.mark.parametrize("offset, both", [(-1, False), (0, True), (1, True)])
def test_frame_start_in_the_cycle_of_the_warp_end_begins_after_it(offset, both):
    value = warp_end_status(model.FRAME_END_TO_WARP_END + offset)
    assert value == (1 << model.LINE_BLANKING | 1 << model.MAP_OVERRUN if both else 0)


# FRAME TAG

CONTROL = model.REGISTER_BY_NAME["CONTROL"].address
PASS_SKIPPED = 1 << model.PASS_SKIPPED


def tag_of(beat):
    return beat >> model.TAG_SHIFT & 0xF


def tags_of_packets(beats):
    return [tag_of(beat) for beat in beats if beat >> 64 & 1]


def tag_frames(control, gaps):
    # One frame of one row, then one more after each gap, counted from the end of
    # the frame before.
    commands = small_frame(1)
    commands.insert(-33, Command(model.RING_WRITE, address=CONTROL, value=control))
    for gap in gaps:
        commands += [Command(model.WAIT, value=gap)] + frame_pixels(1)
    return commands


def drained(commands):
    return model.RefinerModel().run(commands + [Command(model.WAIT_BEATS, value=None), Command(model.END)])


def test_frame_tag_counts_frame_ends_from_the_core_reset():
    outcome = drained(tag_frames(0x7, (130000, 130000)))
    assert len(outcome.beats) == 3 * model.MAP_CELLS
    assert [tag_of(beat) for beat in outcome.beats[::model.MAP_CELLS]] == [1, 2, 3]
    assert all(tag_of(beat) == 2 for beat in outcome.beats[model.MAP_CELLS:2 * model.MAP_CELLS])
    assert all(beat >> 62 & 0x3 == 0 for beat in outcome.beats)


def test_frame_tag_clear_gives_zero_and_the_count_goes_on():
    commands = tag_frames(0x3, (130000,))
    commands += [Command(model.RING_WRITE, address=CONTROL, value=0x7), Command(model.WAIT, value=130000)]
    outcome = drained(commands + frame_pixels(1))
    assert tags_of_packets(outcome.beats) == [0, 0, 3]
    assert not any(tag_of(beat) for beat in outcome.beats[:2 * model.MAP_CELLS])


def test_skipped_frame_end_leaves_a_gap_in_the_tags():
    status = Command(model.RING_READ, address=model.REGISTER_BY_NAME["STATUS"].address, value=None)
    outcome = drained(tag_frames(0x7, (20000, 110000)) + [Command(model.WAIT, value=2000), status])
    assert tags_of_packets(outcome.beats) == [1, 3]
    read = outcome.commands[-3]
    assert read.mask & PASS_SKIPPED and read.value & PASS_SKIPPED


def test_frame_end_count_wraps_after_sixteen():
    # Frame ends 2 to 15 come during the first pass, so the one after is the sixteenth.
    outcome = drained(tag_frames(0x7, (5000,) * 14 + (60000, 130000)))
    assert tags_of_packets(outcome.beats) == [1, 0, 1]


def test_core_reset_restarts_the_count():
    commands = tag_frames(0x7, (130000,)) + [Command(model.WAIT, value=130000),
                                             Command(model.CORE_RESET, value=16), Command(model.WAIT, value=800)]
    outcome = drained(commands + frame_pixels(1))
    assert tags_of_packets(outcome.beats) == [1, 2, 1]


def test_frame_end_before_the_initialisation_starts_no_pass():
    # The second frame start ends a short frame four cycles after the core release,
    # long before the map is initialised. That frame end still counts for the tag, so
    # the pass of the next one has tag 2.
    commands = [Command(model.RING_RESET, value=4), Command(model.WAIT, value=800),
                Command(model.CORE_RESET, value=16), Command(model.WAIT, value=2)]
    commands += [Command(model.PIXEL, left=1, right=1, frame_start=True), Command(model.WAIT, value=1)] * 2
    commands += [Command(model.WAIT, value=400), Command(model.RING_WRITE, address=CONTROL, value=0x7),
                 Command(model.WAIT, value=3000), Command(model.PIXEL, left=1, right=1, frame_start=True),
                 Command(model.WAIT, value=2000),
                 Command(model.RING_READ, address=model.REGISTER_BY_NAME["STATUS"].address, value=None)]
    outcome = drained(commands)
    assert outcome.passes == 1
    assert tags_of_packets(outcome.beats) == [2]
    read = outcome.commands[-3]
    assert read.mask & PASS_SKIPPED and read.value & PASS_SKIPPED


def test_frame_tag_written_in_a_packet_changes_nothing_in_it():
    commands = tag_frames(0x3, ())
    commands += [Command(model.WAIT, value=100000), Command(model.RING_WRITE, address=CONTROL, value=0x7),
                 Command(model.WAIT, value=30000)] + frame_pixels(1)
    commands += [Command(model.WAIT, value=100000), Command(model.RING_WRITE, address=CONTROL, value=0x3),
                 Command(model.WAIT, value=30000)] + frame_pixels(1)
    outcome = drained(commands)
    assert [tag_of(beat) for beat in outcome.beats[::model.MAP_CELLS]] == [0, 2, 0]
    assert {tag_of(beat) for beat in outcome.beats[model.MAP_CELLS:2 * model.MAP_CELLS]} == {2}


def test_frame_tag_write_near_the_frame_end_is_ambiguous():
    commands = tag_frames(0x3, ())
    commands.insert(-20, Command(model.RING_WRITE, address=CONTROL, value=0x7))
    with pytest.raises(model.Ambiguous):
        drained(commands)


def tagged_second_cut_beats(ready_cycles):
    write = [Command(model.RING_WRITE, address=CONTROL, value=0x7), Command(model.WAIT, value=400)]
    beats = second_cut_beats(ready_cycles, write)
    return [tag_of(beat) for beat in beats]


def test_closing_beat_carries_the_tag_of_the_packet_it_closes():
    # The first closing beat is pushed before the second cut, so it no longer waits.
    assert tagged_second_cut_beats(1)[:5] == [1, 1, 1, 2, 3]


def test_closing_beats_waiting_together_share_the_first_tag():
    assert tagged_second_cut_beats(0)[:5] == [1, 1, 1, 1, 3]


# TEST MODE AND MEMORY BIST

def test_mode_loses_the_pass_and_the_block_starts_again():
    scan = Command(model.TEST_MODE, value=24 << 24 | 16 << 16 | 200)
    commands = small_frame(2) + [Command(model.WAIT, value=1000), scan] + small_frame(2)
    outcome = model.RefinerModel().run(commands + [Command(model.WAIT_BEATS, value=None), Command(model.END)])
    assert len(outcome.results) == 64
    assert len(outcome.beats) == model.MAP_CELLS


@pytest.mark.parametrize("wait, kept", [(0, 7), (1, 7), (2, 8), (17, 15), (18, 16)])
def test_mode_loses_the_results_in_flight(wait, kept):
    # Pixels 0 to 15 come two cycles apart, the last one wait + 1 cycles before the entry.
    commands = small_frame(1)[:-1] + [Command(model.WAIT, value=wait), Command(model.TEST_MODE, value=200),
                                      Command(model.RING_RESET, value=4), Command(model.CORE_RESET, value=16),
                                      Command(model.WAIT, value=800), Command(model.END)]
    assert len(model.RefinerModel().run(commands).results) == kept


def test_mode_entry_near_a_result_is_ambiguous():
    commands = small_frame(1)[:-1] + [Command(model.RING_READ, address=0, value=None),
                                      Command(model.TEST_MODE, value=200)]
    with pytest.raises(model.Ambiguous, match="result around the test mode entry"):
        model.RefinerModel().run(commands)


def bist_run(fail, faults=((14, 0x21, 40, 0),)):
    commands = [Command(model.RING_RESET, value=4), Command(model.CORE_RESET, value=16),
                Command(model.WAIT, value=800)]
    for macro, address, bit, level in faults:
        commands.append(Command(model.SRAM_FAULT, value=macro << 24 | address << 16 | bit << 8 | level))
    commands += [Command(model.MBIST, value=1), Command(model.WAIT_MBIST, value=fail), Command(model.MBIST, value=0),
                 Command(model.SRAM_FAULT, value=model.CLEAR_FAULTS << 24), Command(model.END)]
    return model.RefinerModel().run(commands)


def test_bist_fails_only_on_a_stuck_bit():
    bist_run(1)
    bist_run(0, faults=())
    with pytest.raises(model.Ambiguous):
        bist_run(0)
    with pytest.raises(model.Ambiguous):
        bist_run(1, faults=())


def late_fault_run(fail, macro, wait, address=255, bit=0, level=0):
    commands = [Command(model.RING_RESET, value=4), Command(model.CORE_RESET, value=16),
                Command(model.WAIT, value=800), Command(model.MBIST, value=1), Command(model.WAIT, value=wait),
                Command(model.SRAM_FAULT, value=macro << 24 | address << 16 | bit << 8 | level),
                Command(model.WAIT_MBIST, value=fail), Command(model.MBIST, value=0),
                Command(model.SRAM_FAULT, value=model.CLEAR_FAULTS << 24), Command(model.END)]
    return model.RefinerModel().run(commands)


def test_stuck_bit_planted_in_bist_meets_only_later_reads():
    # word 255 of a line bank, between its r0 of down(r0, w1) and the final up(r0) on port B
    late_fault_run(1, 5, 9600)
    with pytest.raises(model.Ambiguous):
        late_fault_run(0, 5, 9600)

    # the map banks have no port B, so their last read is long past
    late_fault_run(0, 12, 9600)

    # stuck at the level every later read expects
    late_fault_run(0, 5, 9600, bit=1)

    # too close to the final read to say
    with pytest.raises(model.Ambiguous):
        late_fault_run(1, 5, 10236)


def test_stuck_bits_are_cleared_outside_bist_only():
    commands = [Command(model.RING_RESET, value=4), Command(model.CORE_RESET, value=16), Command(model.MBIST, value=1),
                Command(model.SRAM_FAULT, value=model.CLEAR_FAULTS << 24)]
    with pytest.raises(model.Ambiguous):
        model.RefinerModel().run(commands)


# SHORT FRAME AGAINST A ROW SETUP

SHORT_FRAME_CAMERA = {"FRAME_WIDTH": 16, "FRAME_HEIGHT": 8, "CENTRE_COLUMN": 8, "LATERAL_GAIN": 2800,
                      "HORIZON_ROW": 24, "FOCAL_LENGTH": 108, "ROW_GAIN": 58982, "RANGE_GAIN": 1872}


def short_frame_run(gap):
    # Row 4 is the first map row, and its setup starts at the end of row 3. The next
    # frame starts gap cycles later, and its short rows 0 to 3 leave row 4 to that setup.
    commands = [Command(model.RING_RESET, value=4), Command(model.CORE_RESET, value=16),
                Command(model.WAIT, value=800)]
    for name, value in SHORT_FRAME_CAMERA.items():
        commands.append(Command(model.RING_WRITE, address=model.REGISTER_BY_NAME[name].address, value=value))
    commands.append(Command(model.WAIT, value=400))

    for frame, rows in enumerate(((16,) * 4, (4,) * 4 + (16,))):
        for row, length in enumerate(rows):
            if row:
                commands.append(Command(model.WAIT, value=599 if frame == 0 else 199))
            for column in range(length):
                if column:
                    commands.append(Command(model.WAIT, value=1))
                commands.append(Command(model.PIXEL, left=column, right=column,
                                        frame_start=row == 0 and column == 0, line_start=column == 0))
        if frame == 0:
            commands.append(Command(model.WAIT, value=gap - 1))
    commands += [Command(model.WAIT_BEATS, value=None), Command(model.END)]
    return model.RefinerModel().run(commands)


@pytest.mark.parametrize("gap, with_prior", [(2, False), (10, False), (54, False), (70, True)])
def test_short_frame_start_against_the_prior_reads_of_a_setup(gap, with_prior):
    # The drain starts 18 cycles after the frame start and refuses the reads that
    # the setup has not made by then, up to 81 cycles after its row end.
    outcome = short_frame_run(gap)
    first_row = outcome.results[64:68]
    row_4 = outcome.results[80:96]
    assert all(mask == model.ROAD_FLAG_MASK and value == 0 for mask, value in first_row)
    assert all(mask == model.FULL_MASK for mask, _ in row_4)
    assert all(bool(value >> 18 & 1) == with_prior for _, value in row_4)


@pytest.mark.parametrize("gap", [60, 66, 90])
def test_short_frame_start_close_to_the_last_prior_read_is_ambiguous(gap):
    with pytest.raises(model.Ambiguous):
        short_frame_run(gap)


# SHORT FRAME IN ROW 0

def test_short_frame_start_in_row_0_is_unprepared():
    # The case must meet the factors of row 0 with prior at the short frame start, and
    # every pixel of the row it begins must tell the two readings apart.
    import generate_cases

    _, outcome = generate_cases.build("short_frame_row0")
    commands = outcome.commands
    start = max(index for index, command in enumerate(commands) if command.op == model.PIXEL and command.frame_start)
    before = model.RefinerModel()
    before.run(commands[:start])
    assert before.in_frame and before.row == 0 and not before.row_complete
    (prepared,) = before.prepared
    assert prepared.factors.row == 0 and prepared.factors.map_row and prepared.with_prior

    config = before.configs_at(before.now)[0]
    pixels = [command for command in commands[start:] if command.op == model.PIXEL]
    assert len(pixels) == config.frame_width
    codes = []
    for column, pixel in enumerate(pixels):
        codes.append(pixel.right)
        mask, value = outcome.results[len(outcome.results) - len(pixels) + column]
        unprepared = model.evaluate_pixel(config, prepared, "unprepared", 0, True, column, pixel.left, codes)
        kept = model.evaluate_pixel(config, prepared, "prepared", 0, True, column, pixel.left, codes)
        assert mask == model.FULL_MASK and value == unprepared.value and not unprepared.road
        assert kept.road and kept.value != value


# RING REGISTERS

def test_revision_reads_one_and_ignores_writes():
    address = model.REGISTER_BY_NAME["REVISION"].address
    commands = [Command(model.RING_RESET, value=4), Command(model.WAIT, value=800),
                Command(model.RING_READ, address=address, value=None),
                Command(model.RING_WRITE, address=address, value=0xFFFF),
                Command(model.RING_READ, address=address, value=None)]
    commands += [Command(model.RING_READ, address=model.REGISTER_BY_NAME[name].address, value=None)
                 for name in ("IDENT", "CONTROL")]
    outcome = model.RefinerModel().run(commands + [Command(model.END)])
    reads = [(command.value, command.mask) for command in outcome.commands if command.op == model.RING_READ]
    assert reads == [(1, 0xFFFF), (1, 0xFFFF), (0x5248, 0xFFFF), (0x0003, 0xFFFF)]


def status_after_core_reset(wait, ring_reset):
    # The second pixel comes one cycle after the first and raises PIXEL_TOO_SOON.
    status = model.REGISTER_BY_NAME["STATUS"].address
    commands = [Command(model.RING_RESET, value=4), Command(model.CORE_RESET, value=16), Command(model.WAIT, value=800),
                Command(model.PIXEL, left=1, right=1), Command(model.PIXEL, left=1, right=1),
                Command(model.WAIT, value=wait), Command(model.CORE_RESET, value=16), Command(model.WAIT, value=100)]
    if ring_reset:
        commands.append(Command(model.RING_RESET, value=4))
    commands += [Command(model.WAIT, value=2000), Command(model.RING_READ, address=status, value=None),
                 Command(model.END)]
    read = model.RefinerModel().run(commands).commands[-2]
    return read.value & 1, read.mask & 1


@pytest.mark.parametrize("wait, ring_reset, status", [(20, False, (0, 0)), (300, False, (1, 1)), (200, True, (0, 1))])
def test_core_reset_empties_the_status_events_of_the_crossing(wait, ring_reset, status):
    # An event in flight at the core reset may be lost, one already in STATUS stays,
    # and a ring reset after the core reset sends none of them again.
    assert status_after_core_reset(wait, ring_reset) == status


def test_pixel_before_the_first_line_start_may_raise_line_length():
    # After a core reset the column counts as beyond the line until a line start, so
    # the bit is set. The model leaves it open, as core_reset's expected reads do.
    status = model.REGISTER_BY_NAME["STATUS"].address
    commands = [Command(model.RING_RESET, value=4), Command(model.CORE_RESET, value=16), Command(model.WAIT, value=800),
                Command(model.PIXEL, left=1, right=1), Command(model.WAIT, value=300),
                Command(model.RING_READ, address=status, value=None), Command(model.END)]
    read = model.RefinerModel().run(commands).commands[-2]
    assert read.mask >> LINE_LENGTH & 1 == 0


# COMMITS AROUND RESETS

def register_address(name):
    return model.REGISTER_BY_NAME[name].address


def commit_reads(before, wait=100):
    commands = before + [Command(model.RING_WRITE, address=register_address("EGO_COMMIT"), value=1),
                         Command(model.WAIT, value=wait)]
    commands += [Command(model.RING_READ, address=register_address(name), value=None)
                 for name in ("EGO_COMMIT", "STATUS")]
    outcome = model.RefinerModel().run(commands + [Command(model.END)])
    commit, status = outcome.commands[-3:-1]
    return (commit.value, commit.mask), (status.value & status.mask, status.mask >> model.COMMIT_DROPPED & 1)


def test_commit_with_the_core_held_in_reset_is_dropped():
    held = [Command(model.TEST_MODE, value=24 << 24 | 16 << 16 | 200), Command(model.RING_RESET, value=4),
            Command(model.WAIT, value=20)]
    assert commit_reads(held) == ((1, 0xFFFF), (1 << model.COMMIT_DROPPED, 1))


def test_commit_in_bist_is_dropped_and_the_hold_ends_after_the_exit():
    running = [Command(model.RING_RESET, value=4), Command(model.CORE_RESET, value=16), Command(model.WAIT, value=800)]
    bist = running + [Command(model.MBIST, value=1), Command(model.WAIT, value=40)]
    assert commit_reads(bist) == ((1, 0xFFFF), (1 << model.COMMIT_DROPPED, 1))
    after = bist + [Command(model.WAIT_MBIST, value=0), Command(model.MBIST, value=0), Command(model.WAIT, value=200)]
    assert commit_reads(after, wait=400) == ((0, 0xFFFF), (0, 1))


def test_commit_at_the_core_release_is_ambiguous():
    release = [Command(model.RING_RESET, value=4), Command(model.CORE_RESET, value=16)]
    with pytest.raises(model.Ambiguous):
        commit_reads(release)
    assert commit_reads(release + [Command(model.WAIT, value=100)], wait=400) == ((0, 0xFFFF), (0, 1))


def test_commit_in_flight_at_a_ring_reset_is_delivered():
    commands = small_frame(1)[:3] + [
        Command(model.RING_WRITE, address=register_address("EGO_FORWARD"), value=128),
        Command(model.RING_WRITE, address=register_address("EGO_COMMIT"), value=1),
        Command(model.RING_RESET, value=2), Command(model.WAIT, value=30),
        Command(model.RING_READ, address=register_address("EGO_COMMIT"), value=None)]
    commands += small_frame(1)[3:] + [Command(model.WAIT, value=2000),
                                      Command(model.RING_READ, address=register_address("STATUS"), value=None)]
    refiner = model.RefinerModel()
    outcome = refiner.run(commands)
    pending = outcome.commands[7]
    status = outcome.commands[-1]
    assert pending.mask == 0xFFFE
    assert status.mask >> model.NO_MOTION & 1 and not status.value >> model.NO_MOTION & 1
    assert refiner.latched == model.Motion(forward=128)


def first_packet_commit(before):
    commands = before + [Command(model.RING_RAW, value=0, valid=False) for _ in range(2)]
    commands += [Command(model.RING_RAW, value=model.ring_header(model.COMMAND_WRITE, register_address("EGO_COMMIT"))),
                 Command(model.RING_RAW, value=1), Command(model.RING_EXPECT, value=None),
                 Command(model.RING_EXPECT, value=None), Command(model.WAIT, value=100),
                 Command(model.RING_READ, address=register_address("STATUS"), value=None), Command(model.END)]
    status = model.RefinerModel().run(commands).commands[-2]
    return status.value >> model.COMMIT_DROPPED & 1, status.mask >> model.COMMIT_DROPPED & 1


def test_first_packet_after_a_joint_release_is_dropped():
    scan = Command(model.TEST_MODE, value=24 << 24 | 16 << 16 | 200)
    joint = [scan, Command(model.CORE_RESET, value=24), Command(model.RING_RESET, value=0)]
    assert first_packet_commit(joint) == (1, 1)


def test_first_packet_after_a_ring_reset_alone_commits():
    running = [Command(model.RING_RESET, value=4), Command(model.CORE_RESET, value=16), Command(model.WAIT, value=800),
               Command(model.RING_RESET, value=3)]
    assert first_packet_commit(running) == (0, 1)


def raw_commit_cut(forward_before, forward_raw):
    commands = small_frame(1)[:3] + [
        Command(model.RING_WRITE, address=register_address("EGO_FORWARD"), value=forward_before),
        Command(model.RING_WRITE, address=register_address("EGO_COMMIT"), value=1), Command(model.WAIT, value=400),
        Command(model.RING_WRITE, address=register_address("EGO_FORWARD"), value=forward_raw),
        Command(model.RING_RAW, value=model.ring_header(model.COMMAND_WRITE, register_address("EGO_COMMIT"))),
        Command(model.RING_RAW, value=1), Command(model.RING_EXPECT, value=None),
        Command(model.RING_RESET, value=1), Command(model.WAIT, value=400)]
    refiner = model.RefinerModel()
    refiner.run(commands + small_frame(1)[3:] + [Command(model.WAIT, value=2000)])
    return refiner.latched


def test_ring_reset_on_the_edge_after_a_commit_may_cut_it():
    assert raw_commit_cut(128, 128) == model.Motion(forward=128)
    with pytest.raises(model.Ambiguous):
        raw_commit_cut(128, 256)


def test_ring_reset_on_the_edge_after_a_register_write_is_ambiguous():
    commands = small_frame(1)[:3] + [
        Command(model.RING_RAW, value=model.ring_header(model.COMMAND_WRITE, register_address("FRAME_WIDTH"))),
        Command(model.RING_RAW, value=64), Command(model.RING_EXPECT, value=None), Command(model.RING_RESET, value=1)]
    with pytest.raises(model.Ambiguous):
        model.RefinerModel().run(commands)
    idle = commands[:-1] + [Command(model.RING_RAW, value=0, valid=False), Command(model.RING_EXPECT, value=None),
                            Command(model.RING_RESET, value=1), Command(model.END)]
    model.RefinerModel().run(idle)


# ROW FACTORS IN A FRAME

def centre_column_rows(centre_column=None):
    # CENTRE_COLUMN is written after the setup of row 5 has started, and the row
    # starts long after the write has reached the core.
    commands = [Command(model.RING_RESET, value=4), Command(model.CORE_RESET, value=16),
                Command(model.WAIT, value=800)]
    for name, value in SHORT_FRAME_CAMERA.items():
        commands.append(Command(model.RING_WRITE, address=model.REGISTER_BY_NAME[name].address, value=value))
    commands.append(Command(model.WAIT, value=400))

    for row in range(8):
        for column in range(16):
            commands.append(Command(model.PIXEL, left=column, right=column,
                                    frame_start=row == 0 and column == 0, line_start=column == 0))
            commands.append(Command(model.WAIT, value=1 if column < 15 else 599))
        if row == 4 and centre_column is not None:
            commands += [Command(model.WAIT, value=100),
                         Command(model.RING_WRITE, address=register_address("CENTRE_COLUMN"), value=centre_column),
                         Command(model.WAIT, value=1000)]
    results = drained(commands).results
    return results[80:96], results[96:112]


def test_centre_column_is_taken_by_the_row_setup():
    row_5, row_6 = centre_column_rows()
    moved_5, moved_6 = centre_column_rows(0)
    assert all(mask == model.FULL_MASK and value >> 18 & 1 for mask, value in row_5 + row_6)
    assert moved_5 == row_5
    assert moved_6 != row_6
