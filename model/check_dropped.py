"""Runs the stimulus of the testbench's dropped checks through the model and compares DROPPED and the
registers with the values that the testbench expects."""

import sys

from rxfe_model import ADDR_BANDWIDTH, ADDR_DROPPED, ADDR_THRESHOLD, THRESHOLD_DEFAULT, ConfigPath

CUT_VALUE = 0xC000_0000
misses = []
checked = 0


def expect(label, seen, wanted):
    global checked
    checked += 1
    if seen != wanted:
        misses.append(f"dropped {label}: model {seen:#06x}, testbench {wanted:#06x}")


def read(path, address, count=1):
    beats = path.send((3 << 28) | (count << 16) | address)
    return [beat & 0xFFFF_FFFF for beat in beats]


def dropped(path):
    return read(path, ADDR_DROPPED)[0]


def write(path, address, values):
    path.send_packet([(1 << 28) | (len(values) << 16) | address] + list(values))


# The header and the first payload words of a write to the thresholds, left open by a baseband reset
def cut_write(path, count, taken):
    path.send_packet([(1 << 28) | (count << 16) | ADDR_THRESHOLD] + [CUT_VALUE | k for k in range(taken)])
    path.reset_baseband()


def send_unknown(path, count):
    opcodes = [0, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15]
    for k in range(count):
        path.send((opcodes[k % 13] << 28) | (k & 0xFFFF))


# CASES IN THE ORDER OF THE TESTBENCH RUN
def f1(path, d):
    for taken in range(4):
        cut_write(path, 4, taken)
        write(path, ADDR_THRESHOLD + 7, [0x0005_0000 + taken])
        d += 1
        expect(f"F1: cut after {taken} of 4 payload words", dropped(path), d)
    write(path, ADDR_THRESHOLD, [0x0006_0000 + k for k in range(4)])
    write(path, ADDR_THRESHOLD + 7, [0x0006_0007])
    expect("F1: header right after the last payload word", dropped(path), d)
    write(path, ADDR_THRESHOLD, [0x0006_0010 + k for k in range(4)])
    path.reset_baseband()
    write(path, ADDR_THRESHOLD + 7, [0x0006_0017])
    expect("F1: baseband reset after the last payload word", dropped(path), d)
    path.send(0x2000_0000)
    read(path, ADDR_THRESHOLD + 7)
    write(path, ADDR_THRESHOLD, [0x0007_0000])
    write(path, ADDR_THRESHOLD + 1, [0x0007_0001, 0x0007_0002])
    write(path, ADDR_THRESHOLD + 3, [0x0007_0003])
    expect("F1: headers queued behind the last payload word", dropped(path), d)
    expect("F1: THRESHOLD[7] after the complete packets", path.registers.thresholds[7], 0x0006_0017)
    return d


def f2(path, d):
    cut_write(path, 4, 2)
    path.send(0x9000_0017)
    expect("F2: cut by an unknown header of count 0", dropped(path), d + 1)
    cut_write(path, 4, 1)
    path.send_packet([0xE002_0010, 0x1001_0000, 0x0000_0001])
    expect("F2: cut by an unknown header of count 2", dropped(path), d + 2)
    expect("F2: BANDWIDTH after the skipped payload", read(path, ADDR_BANDWIDTH)[0], 3)
    return d + 2


def f3(path, d):
    path.send_packet([0x5003_0010, 0x0000_0001])
    path.reset_baseband()
    write(path, ADDR_THRESHOLD + 7, [0x0008_0000])
    expect("F3: skip packet cut by a write header", dropped(path), d + 1)
    path.send(0x6002_0010)
    path.reset_baseband()
    path.send(0xA000_0000)
    expect("F3: skip packet cut by an unknown header", dropped(path), d + 3)
    return d + 3


def f4(path, d):
    send_unknown(path, 0xFFFD - d)
    expect("F4: unknown headers up to 0xFFFD", dropped(path), 0xFFFD)
    cut_write(path, 4, 1)
    write(path, ADDR_THRESHOLD + 7, [0x0009_0000])
    expect("F4: cut at 0xFFFD", dropped(path), 0xFFFE)
    cut_write(path, 4, 2)
    path.send(0xB000_0000)
    expect("F4: cut by an unknown header at 0xFFFE", dropped(path), 0xFFFF)
    cut_write(path, 4, 3)
    write(path, ADDR_THRESHOLD + 7, [0x0009_0001])
    expect("F4: cut at 0xFFFF", dropped(path), 0xFFFF)
    cut_write(path, 4, 0)
    path.send(0xC000_0000)
    expect("F4: cut by an unknown header at 0xFFFF", dropped(path), 0xFFFF)
    return 0xFFFF


# The core reset falls before the cutting header, between its two words, or after the packet.
def f5(path, d):
    for landed in range(3):
        send_unknown(path, 1)
        cut_write(path, 4, 2)
        words = [0x1001_0017, 0x000A_0000 + landed]
        for word in words[:landed]:
            path.send(word)
        path.reset_core()
        for word in words[landed:]:
            path.send(word)
        expect(f"F5: core reset after {landed} words of the cutting packet", dropped(path), 0)
        wanted = words[1] if landed == 0 else THRESHOLD_DEFAULT
        expect(f"F5: THRESHOLD[7] after {landed} words", path.registers.thresholds[7], wanted)
    return 0


def f6(path, d):
    write(path, ADDR_THRESHOLD, [])
    path.reset_baseband()
    write(path, ADDR_THRESHOLD + 7, [0x000B_0000])
    expect("F6: write of count 0, a baseband reset and a header", dropped(path), d)
    cut_write(path, 4, 2)
    write(path, ADDR_THRESHOLD, [])
    expect("F6: cut by a write header of count 0", dropped(path), d + 1)
    return d + 1


def f10(path, d):
    cut_write(path, 4, 1)
    expect("F10: held read of DROPPED that cuts a write", read(path, ADDR_DROPPED, 2)[0], d + 1)
    path.send(0x1000_0000)
    expect("F10: header held behind the read", dropped(path), d + 1)
    return d + 1


def f11(path, d):
    cut_write(path, 4, 1)
    path.send(0x1004_0001)
    path.reset_baseband()
    expect("F11: a cutting header that opens a write cut in turn", dropped(path), d + 2)
    return d + 2


# The model has no configuration FIFO, so the words that the baseband reset flushes are not sent.
def f12(path, d):
    expect("F12: held read of BANDWIDTH", read(path, ADDR_BANDWIDTH, 2)[0], 3)
    path.reset_baseband()
    expect("F12: BANDWIDTH after the flushed write", read(path, ADDR_BANDWIDTH)[0], 3)
    expect("F12: write flushed from the configuration FIFO", dropped(path), d)
    return d


def f7(path, d):
    expect("F7: DROPPED in front of the write", read(path, ADDR_BANDWIDTH, 4)[2], d)
    write(path, ADDR_BANDWIDTH, [1])
    expect("F7: read held for the commit of the write in front", dropped(path), d)
    expect("F7: BANDWIDTH after the queued write", read(path, ADDR_BANDWIDTH)[0], 1)
    write(path, ADDR_BANDWIDTH, [3])
    expect("F7: read sent right behind a write of BANDWIDTH", dropped(path), d)
    expect("F7: BANDWIDTH after the write", read(path, ADDR_BANDWIDTH)[0], 3)
    return d


def f8(path, d):
    cut_write(path, 4, 1)
    expect("F8: read of DROPPED that cuts a write", dropped(path), d + 1)
    expect("F8: second read", dropped(path), d + 1)
    return d + 1


def f9(path, d):
    cut_write(path, 4, 1)
    path.send(0x2000_0000)
    expect("F9: replay that cuts a write", dropped(path), d + 1)
    cut_write(path, 4, 1)
    expect("F9: beats of a read of count 0", len(read(path, 0, 0)), 0)
    expect("F9: read of count 0 that cuts a write", dropped(path), d + 2)
    return d + 2


def main():
    path = ConfigPath()
    d = 0
    for case in (f1, f2, f3, f4, f5, f6, f10, f11, f12, f7, f8, f9):
        d = case(path, d)
    for miss in misses:
        print(miss)
    print(f"{checked} values compared, {len(misses)} differ")
    return 1 if misses or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
