# ----------------------------------------------------------------------
# test_model.py    Hand-worked checks of the reference model
# ----------------------------------------------------------------------

import pytest

from dcu_model import (CTRL, COEF_X, COEF_Y, DECAY, FIELD_MAX, FIELD_MIN, GAIN, HOST, SETTLE,
                       STATUS, UNDERRUN, DcuModel, grid_cell, lerp, monomials, node_address,
                       settle_lookup, shot_word, split_output, stream, to_signed, sat, usat)

CELL = 1 << 15


# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

def fill_map(model, grid_map, word_of):
    for j in range(32):
        for i in range(32):
            model.write_register(node_address(grid_map, i, j), word_of(i, j))


def residual_word(x, y):
    return (x & 0xFFFF) | (y & 0xFFFF) << 16


def running_model(lag_sections=3, residual=0):
    model = DcuModel(lag_sections)
    fill_map(model, 0, lambda i, j: residual)
    fill_map(model, 1, lambda i, j: residual)
    model.write_register(CTRL, 1)
    return model


def set_section(model, axis, section, gain, decay):
    model.write_register(GAIN + 4 * (4 * axis + section), gain & 0xFFFF)
    for index in range(32):
        model.write_register(DECAY + 128 * (4 * axis + section) + 4 * index, decay)


def set_settle(model, thresholds, times):
    for entry in range(32):
        model.write_register(SETTLE + 4 * entry, thresholds[entry] | times[entry] << 20)


def cal(x, y, dwell=0, first=0):
    return shot_word(x, y, dwell, first=first, cal=1)


# ----------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------

def test_saturation_helpers():
    assert sat(40000, 16) == 32767
    assert sat(-40000, 16) == -32768
    assert sat(-32768, 16) == -32768
    assert usat(-5, 16) == 0
    assert usat(70000, 16) == 65535
    assert to_signed(0x80000, 20) == FIELD_MIN
    assert to_signed(0x7FFFF, 20) == FIELD_MAX


def test_lerp_at_fraction_zero_and_maximum():
    assert lerp(-1200, 3400, 0) == -1200
    assert lerp(0, 32767, 32767) == 32766
    assert lerp(-32768, 32767, 32767) == 32765
    assert lerp(100, 0, 1) == 99
    assert lerp(0, 100, 1) == 0


def test_grid_cell_and_last_cell():
    assert grid_cell(FIELD_MIN) == (0, 0)
    assert grid_cell(FIELD_MIN + CELL + 5) == (1, 5)
    assert grid_cell(-1) == (15, 32767)
    assert grid_cell(0) == (16, 0)
    assert grid_cell(FIELD_MAX - CELL) == (30, 32767)
    assert grid_cell(FIELD_MAX - CELL + 1) == (30, 32767)
    assert grid_cell(FIELD_MAX) == (30, 32767)


def test_monomials_saturate_and_floor():
    terms = monomials(FIELD_MIN, 0)
    assert terms[0] == -131072
    assert terms[2] == 131071
    assert terms[5] == -131071
    assert monomials(FIELD_MAX, 0)[2] == 131070
    assert monomials(-4, 4)[3] == -1


def test_polynomial_shifts_are_floors():
    model = running_model()
    model.write_register(COEF_X + 0, 5)
    model.write_register(COEF_X + 4, 0xFFFF)
    result = model.shot(shot_word(4, 0, 0, first=1))
    assert result.position == (4 + 4, 0)

    model = running_model()
    model.write_register(COEF_X + 4 * 3, 32767)
    model.write_register(COEF_Y + 4 * 6, 32767)
    result = model.shot(shot_word(FIELD_MIN, 0, 0, first=1))
    assert result.position == (FIELD_MIN + 32766, -32767)


# ----------------------------------------------------------------------
# Output position
# ----------------------------------------------------------------------

def test_residual_at_node_midpoint_and_last_cell():
    model = running_model()
    fill_map(model, 0, lambda i, j: residual_word(100 * i - 50 * j, 7 * j - 3 * i))
    result = model.shot(shot_word(FIELD_MIN + 3 * CELL, FIELD_MIN + 4 * CELL, 0, first=1))
    assert result.position == (FIELD_MIN + 3 * CELL + 100, FIELD_MIN + 4 * CELL + 19)

    result = model.shot(shot_word(FIELD_MIN + CELL // 2, FIELD_MIN + 5 * CELL, 0))
    assert result.position == (FIELD_MIN + CELL // 2 - 200, FIELD_MIN + 5 * CELL + 33)

    model.write_register(node_address(0, 30, 0), residual_word(0, 0))
    model.write_register(node_address(0, 31, 0), residual_word(-32768, 0))
    result = model.shot(shot_word(FIELD_MAX - 100, FIELD_MIN, 0))
    assert result.position == (FIELD_MAX - 100 - 32767, FIELD_MIN)


def test_output_saturates_and_calibration_passes():
    model = running_model()
    model.write_register(COEF_X, 32767)
    model.write_register(COEF_Y, 0x8000)
    result = model.shot(shot_word(FIELD_MAX, FIELD_MIN, 0, first=1))
    assert result.position == (FIELD_MAX, FIELD_MIN)
    result = model.shot(shot_word(-300, 300, 0))
    assert result.position == (-300 + 32767, 300 - 32768)
    result = model.shot(cal(-300, 300))
    assert result.position == (-300, 300)


def test_output_word_fields_and_reserved_bits():
    model = running_model(residual=residual_word(-7, 9))
    set_settle(model, [0xFFFFF] * 32, [0xABC] * 32)
    word = shot_word(1000, -1000, 0x5A5, first=1, reserved=0x3FF)
    result = model.shot(word)
    assert split_output(result.word) == (993, -991, 0x5A5, 0xABC)


def test_jump_restarts_at_field_start():
    model = running_model()
    assert model.shot(cal(1000, -2000, first=1)).jump == (1000, -2000)
    assert model.shot(cal(3000, 0)).jump == (2000, 2000)
    assert model.shot(cal(500, 500, first=1)).jump == (500, 500)


def test_run_rise_starts_a_field():
    model = running_model()
    model.shot(cal(1000, 1000, first=1))
    model.write_register(CTRL, 1)
    assert model.shot(cal(1500, 1000)).jump == (500, 0)
    model.write_register(CTRL, 0)
    model.write_register(CTRL, 1)
    result = model.shot(cal(1500, 1000))
    assert result.field_start
    assert result.jump == (1500, 1000)


# ----------------------------------------------------------------------
# Lag sections
# ----------------------------------------------------------------------

def test_decay_of_exactly_one_keeps_state():
    model = running_model()
    set_section(model, 0, 0, 16384, 32768)
    assert model.shot(cal(2000, 0, first=1)).lag == (1000, 0)
    for _ in range(5):
        assert model.shot(cal(2000, 0)).lag == (1000, 0)
    set_section(model, 0, 0, 16384, 32767)
    assert model.shot(cal(2000, 0)).lag == (999, 0)


def test_state_and_lag_saturate():
    model = running_model()
    for section in range(3):
        set_section(model, 0, section, 32767, 32768)
    model.shot(cal(0, 0, first=1))
    result = model.shot(cal(FIELD_MAX, 0))
    assert model.states[0] == [32767, 32767, 32767]
    assert result.lag[0] == 32767
    result = model.shot(cal(FIELD_MIN, 0))
    assert result.jump[0] == -((1 << 20) - 1)
    assert model.states[0] == [-1, -1, -1]
    assert result.lag[0] == -3


def test_decay_above_one_saturates_state():
    model = running_model()
    set_section(model, 0, 0, 16384, 65535)
    model.shot(cal(40000, 0, first=1))
    assert model.states[0][0] == 20000
    model.shot(cal(40000, 0))
    assert model.states[0][0] == 32767
    model.shot(cal(40000, 0))
    assert model.states[0][0] == 32767


def test_underrun_bound_and_field_start_clear():
    model = running_model()
    set_section(model, 0, 0, 16384, 16384)
    model.shot(cal(2000, 0, first=1))
    result = model.shot(cal(2000, 0), underrun=True)
    assert result.lag == (500, 0)
    assert model.bounds[0][0] == 500
    assert result.magnitude == (1000, 0)
    assert result.metric == 1000

    result = model.shot(cal(2000, 0))
    assert model.bounds[0][0] == 250
    assert result.magnitude == (250 + 250, 0)

    result = model.shot(cal(2000, 0, first=1))
    assert model.bounds[0][0] == 0
    assert result.magnitude == (1000, 0)


def test_bound_saturates():
    model = running_model()
    for section in range(3):
        set_section(model, 0, section, 32767, 65535)
    model.shot(cal(FIELD_MIN, 0, first=1))
    model.shot(cal(FIELD_MAX, 0), underrun=True)
    model.shot(cal(FIELD_MAX, 0), underrun=True)
    result = model.shot(cal(FIELD_MAX, 0), underrun=True)
    assert model.bounds[0] == [65535, 65535, 65535]
    assert result.magnitude[0] == 65535


def test_decay_index_uses_previous_dwell_and_settle():
    model = running_model()
    set_settle(model, [0xFFFFF] * 32, [100] * 32)
    model.write_register(CTRL, 1 | 3 << 4)
    model.shot(cal(0, 0, dwell=300, first=1))
    assert model.shot(cal(0, 0, dwell=20)).decay_index == 31
    model.write_register(CTRL, 1 | 4 << 4)
    assert model.shot(cal(0, 0)).decay_index == (20 + 100) >> 4
    model.write_register(CTRL, 1)
    assert model.shot(cal(0, 0)).decay_index == 31


# ----------------------------------------------------------------------
# Settle table
# ----------------------------------------------------------------------

def test_settle_lowest_match_and_entry_31():
    thresholds = [10, 1000, 5] + [0] * 29
    assert settle_lookup(7, thresholds) == 0
    assert settle_lookup(10, thresholds) == 0
    assert settle_lookup(11, thresholds) == 1
    assert settle_lookup(1000, thresholds) == 1
    assert settle_lookup(1001, thresholds) == 31
    assert settle_lookup(0, [0] * 32) == 0
    assert settle_lookup(1, [0] * 32) == 31


def test_full_field_jump_settle():
    model = running_model()
    set_settle(model, [0xFFFFF] * 31 + [0], [1] * 31 + [4095])
    model.shot(cal(FIELD_MIN, FIELD_MIN, first=1))
    result = model.shot(cal(FIELD_MAX, FIELD_MIN))
    assert result.metric == 0xFFFFF
    assert result.settle == 1

    set_section(model, 1, 2, 1, 32768)
    model.shot(cal(FIELD_MIN, FIELD_MIN, first=1))
    result = model.shot(cal(FIELD_MAX, FIELD_MAX))
    assert result.metric == 0xFFFFF + 15
    assert result.settle == 4095


# ----------------------------------------------------------------------
# Timing and underrun
# ----------------------------------------------------------------------

def test_single_shot_latency():
    model = running_model()
    [shot] = stream(model, [(5, cal(0, 0, first=1))])
    assert (shot.accept, shot.entry, shot.output) == (5, 20, 29)


def test_shots_every_eight_cycles_underrun():
    model = running_model()
    shots = [(8, cal(0, 0, first=int(index == 0))) for index in range(20)]
    results = stream(model, shots)
    assert [shot.underrun for shot in results] == [False] + [True] * 19
    assert [shot.entry for shot in results[:3]] == [23, 31, 39]
    assert model.read_register(UNDERRUN) == 19
    model.write_register(UNDERRUN, 0x1234)
    assert model.read_register(UNDERRUN) == 0


def test_full_rate_has_no_underrun():
    model = running_model()
    gaps = [4] * 50 + [1] * 30 + [4] * 40
    results = stream(model, [(gap, cal(0, 0, first=int(index == 0)))
                             for index, gap in enumerate(gaps)])
    assert not any(shot.underrun for shot in results)
    assert all(b.entry - a.entry == 4 for a, b in zip(results, results[1:]))
    assert all(b.output - a.output == 4 for a, b in zip(results, results[1:]))
    assert model.read_register(UNDERRUN) == 0


def test_underrun_with_two_waiting():
    model = running_model()
    results = stream(model, [(4, cal(0, 0, first=1)), (4, cal(0, 0)), (5, cal(0, 0))])
    assert results[2].entry - results[1].entry == 5
    assert results[2].waiting == 2
    assert results[2].underrun


def test_pause_inside_field_is_underrun():
    model = running_model()
    stream(model, [(4, cal(0, 0, first=1))])
    [shot] = stream(model, [(1, cal(0, 0))])
    assert shot.underrun
    [shot] = stream(model, [(1, cal(0, 0, first=1))])
    assert not shot.underrun


def test_underrun_count_saturates():
    model = running_model()
    model.shot(cal(0, 0, first=1))
    model.underruns = 0xFFFE
    model.shot(cal(0, 0), underrun=True)
    model.shot(cal(0, 0), underrun=True)
    assert model.read_register(UNDERRUN) == 0xFFFF


# ----------------------------------------------------------------------
# Residual maps
# ----------------------------------------------------------------------

def test_map_switch_at_field_start():
    model = running_model()
    fill_map(model, 1, lambda i, j: residual_word(20, 0))
    fill_map(model, 0, lambda i, j: residual_word(10, 0))
    assert model.shot(shot_word(0, 0, 0, first=1)).position == (10, 0)

    model.write_register(CTRL, 1 | 1 << 1)
    assert model.read_register(STATUS) == 0b110
    assert model.shot(shot_word(0, 0, 0)).position == (10, 0)
    assert model.shot(shot_word(0, 0, 0, first=1)).position == (20, 0)
    assert model.read_register(STATUS) == 0b101

    model.write_register(CTRL, 0 | 0 << 1)
    model.write_register(CTRL, 1 | 0 << 1)
    assert model.shot(shot_word(0, 0, 0)).position == (10, 0)

    model.write_register(CTRL, 1 | 1 << 1)
    model.shot(cal(0, 0, first=1))
    assert model.read_register(STATUS) == 0b101
    assert model.shot(shot_word(0, 0, 0)).position == (20, 0)


# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

def test_register_errors():
    model = DcuModel(3)
    assert not model.write_register(STATUS, 1)
    assert not model.write_register(CTRL + 2, 1)
    assert not model.write_register(COEF_X + 4 * 10, 1)
    assert not model.write_register(0x200C, 1)
    assert not model.write_register(GAIN + 4 * 3, 1)
    assert not model.write_register(GAIN + 4 * 7, 1)
    assert not model.write_register(DECAY + 128 * 3, 1)
    assert not model.write_register(0x4000, 1)
    assert model.read_register(GAIN + 4 * 3) is None
    assert model.write_register(GAIN + 4 * 6, 1)
    assert model.write_register(HOST, 1)
    assert DcuModel(4).write_register(GAIN + 4 * 3, 1)
    assert not DcuModel(2).write_register(GAIN + 4 * 2, 1)
    with pytest.raises(ValueError):
        DcuModel(5)


def test_register_read_back():
    model = DcuModel(3)
    model.write_register(COEF_Y + 4 * 9, 0x12348000)
    assert model.read_register(COEF_Y + 4 * 9) == 0xFFFF8000
    model.write_register(GAIN + 4 * 5, 0x0000FFFE)
    assert model.read_register(GAIN + 4 * 5) == 0xFFFFFFFE
    model.write_register(DECAY + 128 * 6 + 4 * 31, 0xFFFF9000)
    assert model.read_register(DECAY + 128 * 6 + 4 * 31) == 0x9000
    model.write_register(SETTLE + 4 * 31, 0xABC12345)
    assert model.read_register(SETTLE + 4 * 31) == 0xABC12345
    model.write_register(CTRL, 0xFFFFFFFF)
    assert model.read_register(CTRL) == 0x73
    assert model.read_register(STATUS) == 0b110
