import filecmp
import os
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dsib_model as model
import gen_cases

CASE_DIR = gen_cases.CASE_DIR


# HELPERS

def send(bridge, link, *packets):
    """Send the packets as one burst."""
    stream = []
    for packet in packets:
        stream += packet
    bridge.feed_words(link, model.burst_words(stream))


def write_window(bridge, link, window, pixels, command=model.DCS_WRITE_START):
    sc, ec, sp, ep = window
    send(bridge, link,
         model.window_command(model.DCS_CASET, sc, ec),
         model.window_command(model.DCS_PASET, sp, ep),
         model.dcs_long(command, model.pixel_bytes(pixels)))


def fill(bridge, link, value):
    send(bridge, link,
         model.window_command(model.DCS_CASET, 0, 319),
         model.window_command(model.DCS_PASET, 0, 239),
         model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([value] * 32000)))
    send(bridge, link, model.dcs_long(model.DCS_WRITE_CONTINUE, model.pixel_bytes([value] * 32000)))
    send(bridge, link, model.dcs_long(model.DCS_WRITE_CONTINUE, model.pixel_bytes([value] * 12800)))


def counts(bridge, link):
    return tuple(bridge.event_counts(link)[name] for name in model.EVENT_NAMES)


def scan_to(bridge, row):
    """Finish the current row and request rows until row is scanned."""
    while True:
        bridge.row_done()
        assert bridge.line_request()
        if bridge.scan_row == row:
            return


def guard_trace(bridge):
    """Held rows before the frame, at every row of it and in the blanking after it."""
    trace = [bridge.guarded_rows()]
    for row in range(model.PANEL_ROWS):
        scan_to(bridge, row)
        trace.append(bridge.guarded_rows())
    bridge.row_done()
    trace.append(bridge.guarded_rows())
    return trace


# HEADER ECC AND CHECKSUM

def test_ecc_known_headers():
    assert model.header_ecc(0x37 | (0x01F0 << 8)) == 0x3F
    assert model.header_ecc(0x29 | (0x0001 << 8)) == 0x06
    assert model.header_ecc(0x08 | (0x0F0F << 8)) == 0x01


def test_ecc_corrects_every_single_bit():
    header = model.header_bytes(0x39, 0x1234)
    for bit in range(30):
        damaged = list(header)
        damaged[bit // 8] ^= 1 << (bit % 8)
        status, data24 = model.check_header(damaged)
        assert status == "corrected", bit
        assert data24 == 0x123439, (bit, hex(data24))


def test_ecc_drops_every_double_error():
    header = model.header_bytes(0x39, 0x0A55)
    for first in range(30):
        for second in range(first + 1, 30):
            damaged = list(header)
            damaged[first // 8] ^= 1 << (first % 8)
            damaged[second // 8] ^= 1 << (second % 8)
            assert model.check_header(damaged)[0] == "dropped", (first, second)


def test_ecc_ignores_top_bits():
    header = model.header_bytes(0x39, 7)
    header[3] |= 0xC0
    assert model.check_header(header)[0] == "ok"


def test_crc_known_values():
    assert model.crc16(b"123456789") == 0x6F91
    assert model.crc16(b"") == 0xFFFF


# FRAME BUFFER MAP AND PIXELS

def test_frame_address():
    assert model.frame_address(0, 0) == (0, 0, 0)
    assert model.frame_address(5, 15) == (5, 81, 1)
    assert model.frame_address(319, 239) == (9, 1919, 3)
    words = {model.frame_address(c, r)[:2] for c in range(320) for r in range(240)}
    assert max(word for _, word in words) == 1919
    assert len(words) == 10 * 1920


def test_rgb_expansion():
    assert model.expand_rgb565(0xFFFF) == 0xFFFFFF
    assert model.expand_rgb565(0x0000) == 0x000000
    assert model.expand_rgb565(0xF800) == 0xFF0000
    assert model.expand_rgb565(0x8401) == 0x848208


# PACKETS

def test_short_packet_between_long_ones():
    bridge = model.Bridge()
    send(bridge, "A",
         model.short_packet(0x15, 0x35, 0x00),
         model.window_command(model.DCS_CASET, 10, 11),
         model.short_packet(0x05, 0x00, 0x00),
         model.window_command(model.DCS_PASET, 20, 20),
         model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0x1111, 0x2222])),
         model.short_packet(0x08, 0x0F, 0x0F))
    assert bridge.pixel(10, 20) == 0x1111
    assert bridge.pixel(11, 20) == 0x2222
    assert counts(bridge, "A") == (0, 0, 0, 0)


def test_packet_length_from_data_type():
    bridge = model.Bridge()
    fake_length = model.short_packet(0x15, 0x35, 0x40)
    generic_long = model.long_packet(0x29, [model.DCS_WRITE_START] + model.pixel_bytes([0x7777] * 3))
    send(bridge, "A", fake_length, generic_long,
         model.window_command(model.DCS_CASET, 3, 3),
         model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0x4444])))
    assert bridge.pixel(3, 0) == 0x4444
    assert bridge.pixel(0, 0) is None
    assert counts(bridge, "A") == (0, 0, 0, 0)


def test_unknown_command_and_empty_long_packet_skipped():
    bridge = model.Bridge()
    send(bridge, "A",
         model.dcs_long(0x36, [0x00]),
         model.long_packet(model.DT_DCS_LONG_WRITE, []),
         model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0x0102])))
    assert bridge.pixel(0, 0) == 0x0102
    assert counts(bridge, "A") == (0, 0, 0, 0)


def test_virtual_channel_not_checked():
    bridge = model.Bridge()
    packet = model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0xBEEF]))
    data16 = packet[1] | (packet[2] << 8)
    packet[:4] = model.header_bytes(model.DT_DCS_LONG_WRITE, data16, virtual_channel=2)
    send(bridge, "A", packet)
    assert bridge.pixel(0, 0) == 0xBEEF


def test_corrected_header_is_used():
    bridge = model.Bridge()
    packet = model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0x0A0A, 0x0B0B]))
    packet[1] ^= 0x10
    send(bridge, "A", packet, model.short_packet(0x05))
    assert bridge.pixel(1, 0) == 0x0B0B
    assert counts(bridge, "A") == (1, 0, 0, 0)


def test_parity_bit_error_corrected():
    bridge = model.Bridge()
    packet = model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0x0C0C]))
    packet[3] ^= 0x20
    send(bridge, "A", packet)
    assert bridge.pixel(0, 0) == 0x0C0C
    assert counts(bridge, "A") == (1, 0, 0, 0)


def test_header_drop_discards_rest_of_burst():
    bridge = model.Bridge()
    bad = model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0x1111]))
    bad[0] ^= 0x03
    send(bridge, "A", bad, model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0x2222])))
    assert bridge.pixel(0, 0) is None
    send(bridge, "A", model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0x3333])))
    assert bridge.pixel(0, 0) == 0x3333
    assert counts(bridge, "A") == (0, 1, 0, 0)


def test_checksum_error_keeps_pixels():
    bridge = model.Bridge()
    payload = [model.DCS_WRITE_START] + model.pixel_bytes([0x1234, 0x5678])
    send(bridge, "A", model.long_packet(model.DT_DCS_LONG_WRITE, payload, checksum=model.crc16(payload) ^ 1))
    assert bridge.pixel(0, 0) == 0x1234
    assert bridge.pixel(1, 0) == 0x5678
    assert counts(bridge, "A") == (0, 0, 1, 0)


def test_window_with_checksum_error_ignored():
    bridge = model.Bridge()
    good = model.crc16([model.DCS_CASET, 0, 50, 0, 60])
    send(bridge, "A",
         model.window_command(model.DCS_CASET, 50, 60, checksum=good ^ 0x8000),
         model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0x4321])))
    assert bridge.pixel(0, 0) == 0x4321
    assert bridge.window_registers("A") == (0x013F0000, 0x00EF0000)
    assert counts(bridge, "A") == (0, 0, 1, 0)


def test_odd_trailing_byte_ignored():
    bridge = model.Bridge()
    send(bridge, "A",
         model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0x1357]) + [0x99]),
         model.dcs_long(model.DCS_WRITE_CONTINUE, model.pixel_bytes([0x2468])))
    assert bridge.pixel(0, 0) == 0x1357
    assert bridge.pixel(1, 0) == 0x2468
    assert counts(bridge, "A") == (0, 0, 0, 0)


# BURSTS

def test_partial_last_word():
    for extra in range(4):
        bridge = model.Bridge()
        send(bridge, "A", model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0x0F0F]) + [0x55] * extra))
        assert bridge.pixel(0, 0) == 0x0F0F
        assert counts(bridge, "A") == (0, 0, 0, 0), extra


def test_burst_end_inside_packet():
    bridge = model.Bridge()
    packet = model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0x1111, 0x2222, 0x3333]))
    send(bridge, "A", packet[:-3])
    assert bridge.pixel(0, 0) == 0x1111
    assert bridge.pixel(1, 0) == 0x2222
    assert bridge.pixel(2, 0) is None
    window = model.window_command(model.DCS_CASET, 100, 110)
    send(bridge, "A", window[:-1])
    assert bridge.window_registers("A")[0] == 0x013F0000
    send(bridge, "A", model.short_packet(0x05)[:2])
    assert counts(bridge, "A") == (0, 0, 3, 0)


def test_words_outside_a_burst_discarded():
    bridge = model.Bridge()
    words = model.burst_words(model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0x7070] * 8)))
    headless = [(flags & ~0x20, data) for flags, data in words]
    bridge.feed_words("A", headless)
    assert bridge.pixel(0, 0) is None
    bridge.feed_words("A", words)
    assert bridge.pixel(7, 0) == 0x7070


def test_first_in_mid_burst_starts_a_new_burst():
    bridge = model.Bridge()
    cut = model.burst_words(model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0x1010] * 8)))[:3]
    cut = [(flags & ~0x10, data) for flags, data in cut]
    bridge.feed_words("A", cut)
    send(bridge, "A",
         model.window_command(model.DCS_CASET, 300, 301),
         model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0x2020])))
    assert bridge.pixel(0, 0) == 0x1010
    assert bridge.pixel(300, 0) == 0x2020
    assert counts(bridge, "A") == (0, 0, 1, 0)


def test_core_reset_in_mid_burst():
    bridge = model.Bridge()
    fill(bridge, "B", 0x0001)
    words = model.burst_words(model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0x5A5A] * 40)))
    bridge.feed_words("A", words[:5])
    bridge.core_reset()
    bridge.feed_words("A", words[5:])
    assert bridge.pixel(0, 0) == 0x5A5A
    assert all(bridge.pixel(c, 0) == 0x0001 for c in range(10, 320))
    assert counts(bridge, "A") == (0, 0, 0, 0)
    assert counts(bridge, "B") == (0, 0, 0, 0)


# WINDOWS

def test_walk_wraps():
    bridge = model.Bridge()
    write_window(bridge, "A", (4, 5, 7, 8), [1, 2, 3, 4, 5])
    assert [bridge.pixel(c, r) for r in (7, 8) for c in (4, 5)] == [5, 2, 3, 4]


def test_continue_follows_last_pixel():
    bridge = model.Bridge()
    write_window(bridge, "A", (0, 2, 0, 1), [1, 2])
    send(bridge, "A", model.dcs_long(model.DCS_WRITE_CONTINUE, model.pixel_bytes([3, 4])))
    assert [bridge.pixel(c, r) for r in (0, 1) for c in (0, 1, 2)] == [1, 2, 3, 4, None, None]


def test_continue_without_start_begins_at_window_start():
    bridge = model.Bridge()
    write_window(bridge, "A", (30, 31, 5, 5), [9, 8], command=model.DCS_WRITE_CONTINUE)
    assert bridge.pixel(30, 5) == 9
    assert bridge.pixel(31, 5) == 8


def test_continue_after_window_command():
    bridge = model.Bridge()
    write_window(bridge, "A", (0, 3, 0, 0), [1, 2])
    send(bridge, "A",
         model.window_command(model.DCS_PASET, 6, 7),
         model.dcs_long(model.DCS_WRITE_CONTINUE, model.pixel_bytes([3, 4, 5, 6])))
    assert [bridge.pixel(c, 0) for c in range(4)] == [1, 2, 3, 4]
    assert bridge.pixel(0, 1) == 5
    assert bridge.pixel(1, 1) == 6
    assert bridge.pixel(0, 6) is None

    send(bridge, "A",
         model.window_command(model.DCS_CASET, 10, 11),
         model.dcs_long(model.DCS_WRITE_CONTINUE, model.pixel_bytes([7, 8, 9])))
    assert bridge.pixel(2, 1) == 7
    assert bridge.pixel(3, 1) == 8
    assert bridge.pixel(4, 1) == 9


def test_continue_wraps_from_beyond_the_window():
    bridge = model.Bridge()
    write_window(bridge, "A", (300, 319, 200, 239), [1] * 800)
    send(bridge, "A",
         model.window_command(model.DCS_CASET, 5, 6),
         model.window_command(model.DCS_PASET, 7, 8),
         model.dcs_long(model.DCS_WRITE_CONTINUE, model.pixel_bytes([2, 3])))
    assert bridge.pixel(5, 7) == 2
    assert bridge.pixel(6, 7) == 3


def test_bad_windows_ignored_and_counted():
    bridge = model.Bridge()
    send(bridge, "A",
         model.window_command(model.DCS_CASET, 20, 30),
         model.window_command(model.DCS_CASET, 200, 100),
         model.window_command(model.DCS_CASET, 316, 323),
         model.window_command(model.DCS_PASET, 230, 250),
         model.window_command(model.DCS_PASET, 0x0100, 0x0105),
         model.dcs_long(model.DCS_PASET, [0, 3, 0]),
         model.dcs_long(model.DCS_PASET, [0, 3, 0, 4, 0xFF]),
         model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0xAAAA])))
    assert bridge.window_registers("A") == ((30 << 16) | 20, (4 << 16) | 3)
    assert bridge.pixel(20, 3) == 0xAAAA
    assert counts(bridge, "A") == (0, 0, 0, 5)


# LINK A PRIORITY

def test_link_b_dropped_inside_protected_window():
    bridge = model.Bridge()
    write_window(bridge, "A", (10, 12, 20, 21), [0xA000] * 6)
    fill(bridge, "B", 0xB000)
    assert bridge.pixel(10, 20) == 0xA000
    assert bridge.pixel(12, 21) == 0xA000
    assert bridge.pixel(9, 20) == 0xB000
    assert bridge.pixel(13, 21) == 0xB000
    assert bridge.pixel(10, 22) == 0xB000
    assert bridge.dropped == 6


def test_protection_needs_a_pixel_from_link_a():
    bridge = model.Bridge()
    send(bridge, "A", model.window_command(model.DCS_CASET, 0, 9))
    fill(bridge, "B", 0xB000)
    assert bridge.pixel(0, 0) == 0xB000
    assert bridge.dropped == 0


def test_protected_window_held_until_first_pixel():
    bridge = model.Bridge()
    write_window(bridge, "A", (0, 9, 0, 0), [0xA000] * 10)
    send(bridge, "A",
         model.window_command(model.DCS_CASET, 100, 109),
         model.window_command(model.DCS_PASET, 5, 5))
    write_window(bridge, "B", (0, 109, 0, 5), [0xB000] * 660)
    assert bridge.pixel(0, 0) == 0xA000
    assert bridge.pixel(100, 5) == 0xB000

    send(bridge, "A", model.dcs_long(model.DCS_WRITE_START, model.pixel_bytes([0xA001])))
    write_window(bridge, "B", (0, 109, 0, 5), [0xB001] * 660)
    assert bridge.pixel(0, 0) == 0xB001
    assert bridge.pixel(100, 5) == 0xA001
    assert bridge.pixel(101, 5) == 0xB000


def test_prio_taken_at_frame_boundary():
    bridge = model.Bridge()
    write_window(bridge, "A", (0, 0, 0, 0), [0xA000])
    bridge.write_ctrl(0)
    write_window(bridge, "B", (0, 0, 0, 0), [0xB000])
    assert bridge.pixel(0, 0) == 0xA000
    bridge.frame_boundary()
    write_window(bridge, "B", (0, 0, 0, 0), [0xB001])
    assert bridge.pixel(0, 0) == 0xB001

    bridge.write_ctrl(1)
    bridge.frame_boundary()
    write_window(bridge, "B", (0, 0, 0, 0), [0xB002])
    assert bridge.pixel(0, 0) == 0xB002
    write_window(bridge, "A", (0, 0, 0, 0), [0xA001])
    bridge.frame_boundary()
    write_window(bridge, "B", (0, 0, 0, 0), [0xB003])
    assert bridge.pixel(0, 0) == 0xA001


def test_register_reset_restores_priority_at_frame_boundary():
    bridge = model.Bridge(prio=0)
    write_window(bridge, "A", (0, 0, 0, 0), [0xA000])
    bridge.register_reset()
    write_window(bridge, "B", (0, 0, 0, 0), [0xB000])
    assert bridge.pixel(0, 0) == 0xB000
    bridge.frame_boundary()
    write_window(bridge, "A", (0, 0, 0, 0), [0xA001])
    write_window(bridge, "B", (0, 0, 0, 0), [0xB001])
    assert bridge.pixel(0, 0) == 0xA001


# TEAR GUARD

def test_guard_default_equals_base():
    base = model.Bridge()
    eco = model.Bridge(eco=True)
    assert eco.ctrl_register == base.ctrl_register == 0x00000001
    assert eco.status_register == base.status_register == 0x00010003

    eco.write_ctrl(0x00000001)
    base.write_ctrl(0x00000031)
    assert base.ctrl_register == 0x00000001
    assert guard_trace(eco) == guard_trace(base)

    for row in range(model.PANEL_ROWS):
        scan_to(base, row)
        assert base.guarded_rows() == ([r for r in (row, row + 1) if r < 240],
                                       [r for r in (row, row + 1, row + 2) if r < 240])


def test_guard_rows_for_each_setting():
    for guard in range(model.GUARD_MAX + 1):
        bridge = model.Bridge(eco=True)
        bridge.write_ctrl(0x00000001 | (guard << 4))
        assert bridge.ctrl_register == 0x00000001 | (guard << 4)
        for row in range(model.PANEL_ROWS):
            scan_to(bridge, row)
            writes, merge_reads = bridge.guarded_rows()
            assert writes == list(range(row, min(row + guard + 2, model.PANEL_ROWS))), (guard, row)
            assert merge_reads == list(range(row, min(row + guard + 3, model.PANEL_ROWS))), (guard, row)
            assert bridge.status_register >> 18 == guard


def test_guard_taken_at_frame_start_only():
    bridge = model.Bridge(eco=True)
    scan_to(bridge, 100)
    bridge.write_ctrl(0x00000031)
    assert bridge.ctrl_register == 0x00000031
    assert bridge.guard == 0
    assert bridge.status_register >> 18 == 0
    assert not bridge.write_held(102)
    for row in range(101, model.PANEL_ROWS):
        scan_to(bridge, row)
        assert bridge.guard == 0, row
    bridge.row_done()
    assert bridge.guard == 0

    assert bridge.line_request()
    assert bridge.scan_row == 0
    assert bridge.guard == 3
    assert bridge.status_register >> 18 == 3
    assert bridge.guarded_rows() == ([0, 1, 2, 3, 4], [0, 1, 2, 3, 4, 5])

    # a write at the edge of the row 0 line request waits for the next frame
    bridge.write_ctrl(0x00000011)
    assert bridge.guard == 3
    scan_to(bridge, 239)
    assert bridge.guard == 3
    bridge.row_done()
    assert bridge.line_request()
    assert bridge.guard == 1


def test_no_guard_in_blanking():
    bridge = model.Bridge(eco=True, guard=3)
    assert bridge.blank
    assert bridge.guarded_rows() == ([], [])
    assert bridge.status_register & 0x3 == 0x3
    scan_to(bridge, 239)
    assert bridge.guarded_rows() == ([239], [239])
    assert bridge.status_register & 0x3 == 0
    assert not bridge.line_request()
    assert bridge.guarded_rows() == ([239], [239])
    bridge.row_done()
    assert bridge.blank
    assert bridge.guarded_rows() == ([], [])
    assert (bridge.status_register >> 8) & 0xFF == 239
    assert bridge.status_register & 0x3 == 0x3


def test_guard_does_not_wrap_at_row_239():
    bridge = model.Bridge(eco=True, guard=3)
    scan_to(bridge, 236)
    assert bridge.guarded_rows() == ([236, 237, 238, 239], [236, 237, 238, 239])
    scan_to(bridge, 238)
    assert bridge.guarded_rows() == ([238, 239], [238, 239])
    for row in (0, 1, 2, 3, 4):
        assert not bridge.write_held(row)
        assert not bridge.merge_read_held(row)
    assert not bridge.write_held(237)


def test_guard_resets():
    bridge = model.Bridge(eco=True, guard=2)
    scan_to(bridge, 50)
    bridge.register_reset()
    assert bridge.ctrl_register == 0x00000001
    assert bridge.guard == 2
    scan_to(bridge, 239)
    bridge.row_done()
    bridge.line_request()
    assert bridge.guard == 0

    bridge.write_ctrl(0x00000021)
    scan_to(bridge, 10)
    bridge.core_reset()
    assert bridge.guard == 2
    assert bridge.status_register == 0x00090003
    assert bridge.guarded_rows() == ([], [])

    bridge.register_reset()
    bridge.core_reset()
    assert bridge.guard == 0


def test_base_rejects_a_guard():
    try:
        model.Bridge(guard=1)
    except ValueError:
        return
    raise AssertionError("base revision took GUARD = 1")


# GUARD FROM RESET

def test_guard_after_both_resets():
    bridge = model.Bridge(eco=True)
    assert bridge.ctrl_register == 0x00000001
    assert bridge.status_register == 0x00010003
    assert bridge.guard == 0
    assert bridge.guarded_rows() == ([], [])
    assert bridge.line_request()
    assert bridge.guarded_rows() == ([0, 1], [0, 1, 2])
    for row in range(model.PANEL_ROWS):
        scan_to(bridge, row)
        writes, merge_reads = bridge.guarded_rows()
        assert writes == list(range(row, min(row + 2, model.PANEL_ROWS))), row
        assert merge_reads == list(range(row, min(row + 3, model.PANEL_ROWS))), row
        assert bridge.status_register >> 18 == 0

    bridge.write_ctrl(0x00000030)
    bridge.register_reset()
    bridge.core_reset()
    assert bridge.ctrl_register == 0x00000001
    assert bridge.status_register == 0x00010003


def test_guard_after_one_reset():
    bridge = model.Bridge(eco=True, guard=3)
    assert bridge.ctrl_register == 0x00000031
    scan_to(bridge, 50)
    bridge.register_reset()
    assert bridge.ctrl_register == 0x00000001
    assert bridge.guard == 3
    assert bridge.status_register >> 18 == 3
    scan_to(bridge, 239)
    bridge.row_done()
    assert bridge.line_request()
    assert bridge.guard == 0
    assert bridge.guarded_rows() == ([0, 1], [0, 1, 2])

    # a core reset alone after a register reset loads the default at once
    bridge.write_ctrl(0x00000030)
    bridge.core_reset()
    assert bridge.guard == 3
    bridge.register_reset()
    assert bridge.guard == 3
    bridge.core_reset()
    assert bridge.guard == 0
    assert bridge.status_register == 0x00010003

    # a core reset alone keeps CTRL, whatever it holds
    bridge.write_ctrl(0x00000011)
    bridge.core_reset()
    assert bridge.ctrl_register == 0x00000011
    assert bridge.guard == 1


def test_writes_every_guard():
    for guard in range(model.GUARD_MAX + 1):
        bridge = model.Bridge(eco=True)
        bridge.write_ctrl(0x00000001 | (guard << 4))
        assert bridge.line_request()
        assert bridge.guard == guard
        assert bridge.guarded_rows()[0] == list(range(0, guard + 2))


# COUNTS AND RESET

def test_counts_saturate_and_clear():
    tally = model.EventCounts()
    for _ in range(70000):
        tally.add("CRC_ERROR")
    assert tally["CRC_ERROR"] == 0xFFFF
    tally.clear("CRC_ERROR")
    assert tally["CRC_ERROR"] == 0


def test_core_reset_keeps_frame_and_clears_state():
    bridge = model.Bridge()
    write_window(bridge, "A", (5, 6, 7, 7), [0x1234, 0x4321])
    send(bridge, "A", model.window_command(model.DCS_CASET, 9, 8))
    bridge.core_reset()
    assert bridge.pixel(5, 7) == 0x1234
    assert bridge.window_registers("A") == (0x013F0000, 0x00EF0000)
    assert counts(bridge, "A") == (0, 0, 0, 0)
    assert not bridge.protection_active


# MODEL FRAME CASE

def test_model_frame_files_are_current():
    names = ("link_a.hex", "link_b.hex", "expected.hex", "README.rst")
    for name in names:
        assert os.path.exists(os.path.join(CASE_DIR, name)), "missing " + name
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.main(scratch)
        for name in names:
            assert filecmp.cmp(os.path.join(scratch, name), os.path.join(CASE_DIR, name), shallow=False), name


def test_model_frame_from_files():
    bridge = model.Bridge(prio=1)
    bridge.feed_words("A", model.read_stream(os.path.join(CASE_DIR, "link_a.hex")))
    bridge.feed_words("B", model.read_stream(os.path.join(CASE_DIR, "link_b.hex")))
    expected = model.read_image(os.path.join(CASE_DIR, "expected.hex"))
    assert len(expected) == 76800
    assert bridge.panel_image() == expected
    assert counts(bridge, "A") == (1, 0, 0, 0)
    assert counts(bridge, "B") == (0, 0, 1, 1)
    assert expected[100 * 320 + 40] == model.expand_rgb565(gen_cases.a_pixel(40, 100))
    assert expected[139 * 320 + 199] == model.expand_rgb565(gen_cases.a_pixel(199, 139))
    assert expected[99 * 320 + 40] == model.expand_rgb565(gen_cases.b_pixel(40, 99))
    assert expected[100 * 320 + 200] == model.expand_rgb565(gen_cases.b_pixel(200, 100))


# RUNNER

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
