#!/usr/bin/env python3
import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import trk_model as tm
import trk_signals as ts
from trk_model import (COEF, COEF_BANK, CODE_ADDR, CODE_DATA_HI, CODE_DATA_LO, CODE_READ_HI,
                       CODE_READ_LO, DLL_GAIN, DUMP_ADDR, ID, OVERFLOW, OVERRUN, PLL_GAIN, SAMPLE_COUNT,
                       START_CARR_FREQ, START_CMD, START_CODE_PHASE, START_CODE_RATE, STOP_CMD,
                       STRONG, Timing, end, handoff, read, u32, write)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

SAMPLE_RATE = 40e6
CORE_PERIOD_PS = 7518
M = ts.CODE_MODULUS
G = tm.GROUP_CHANNELS
N = tm.CHANNELS

# longest time in samples that the bench may take for one command, counted
# from its at or from the end of the previous command
PACE = 400
LATENCY = 255
SERVICE = 100
TAG_LEAD = 64

# the files come from the nominal run, and every other timing must give the
# same records and reads, which keeps the cases away from service-order edges
NOMINAL = Timing("nominal", 3, 40, 60)
VARIANTS = (
    Timing("quick", 0, 1, 1),
    Timing("slow", LATENCY, SERVICE, PACE),
    Timing("late events, quick engine", LATENCY, 1, 1),
    Timing("early events, slow engine", 0, SERVICE, PACE),
    Timing("quick engine, slow host", 0, 1, PACE),
    Timing("slow engine, quick host", LATENCY, SERVICE, 1),
    Timing("random", (0, LATENCY), (1, SERVICE), (1, PACE), seed=11),
    Timing("random 2", (0, LATENCY), (1, SERVICE), (1, PACE), seed=12),
)

# least write-back lead over the channel's next epoch, in samples
WRITE_BACK_MARGIN = 64
# least distance between two records of one channel, in samples
RECORD_SPACING = 1000


class Case:
    def __init__(self, name, samples, half_period_ps, commands, check=None):
        self.name = name
        self.samples = samples
        self.half_period_ps = half_period_ps
        self.commands = commands
        self.check = check


class Script:
    # ready is the latest time at which the commands so far can have completed
    def __init__(self):
        self.commands = []
        self.ready = 0

    def add(self, commands, at=0):
        for command in commands:
            command.at = max(command.at, at)
            held = command.opcode == tm.HANDOFF or (
                command.opcode == tm.WRITE and command.a in (START_CMD, STOP_CMD, COEF_BANK))
            self.ready = max(command.at, self.ready) + PACE + (SERVICE if held else 0)
            self.commands.append(command)
        return self.ready

    def finish(self):
        self.commands.append(end())
        return self.commands


def hz(frequency):
    return int(round(frequency / SAMPLE_RATE * 2 ** 32))


def period(rate):
    return -(-M // rate)


def phase_for_epoch(epoch, rate):
    # code phase at sample 0 that puts a code epoch on sample epoch
    return (-(epoch + 1) * rate) % M


def code_writes(codes):
    image = ts.code_image()
    commands = []
    for code in codes:
        for word in range(16):
            value = image[16 * code + word]
            commands += [write(0, CODE_ADDR, 0x8000 | (16 * code + word)),
                         write(0, CODE_DATA_LO, value & 0xFFFFFFFF),
                         write(0, CODE_DATA_HI, value >> 32)]
    return commands


def coefficient_writes(channels, spread, seed):
    # the low half (first strong channel) is written once a channel and stays
    # staged for the high halves of its five words
    generator = random.Random(seed)

    def value():
        return generator.choice((-1, 1)) * generator.randint(spread // 4, spread)

    commands = []
    for channel in channels:
        low = ((value() & 0xFFFF) << 16) | (value() & 0xFFFF)
        commands.append(write(0, COEF + 40 * channel, low))
        for tap in range(5):
            high = ((value() & 0xFFFF) << 16) | (value() & 0xFFFF)
            commands.append(write(0, COEF + 40 * channel + 8 * tap + 4, high))
    return commands


class Starts:
    # host starts write only the start registers that changed
    def __init__(self):
        self.staged = {START_CODE_PHASE: 0, START_CARR_FREQ: 0, START_CODE_RATE: 0}

    def host(self, channel, code, tag, code_phase, carrier_freq, code_rate):
        commands = []
        for address, value in ((START_CODE_PHASE, code_phase), (START_CARR_FREQ, u32(carrier_freq)),
                               (START_CODE_RATE, code_rate)):
            if self.staged[address] != value:
                commands.append(write(0, address, value))
                self.staged[address] = value
        commands.append(write(0, START_CMD, ((tag & 0xFFFF) << 16) | (code << 8) | channel,
                              note="start %d" % channel))
        return commands


def tracking(signal, anchor, chip_error=0.0, frequency_error=0.0):
    phase = (signal.code_phase + signal.code_rate * anchor + int(round(chip_error * 2 ** 22))) % M
    return phase, signal.carrier_frequency + hz(frequency_error), signal.code_rate


def start(starts, channel, signal, anchor, chip_error=0.0, frequency_error=0.0,
          use_handoff=True):
    phase, freq, rate = tracking(signal, anchor, chip_error, frequency_error)
    if use_handoff:
        return [handoff(0, channel, signal.code, anchor, phase, rate, freq,
                        note="hand-off %d" % channel)]
    return starts.host(channel, signal.code, anchor, phase, freq, rate)


def gains(kp, ki, kc):
    return [write(0, PLL_GAIN, (ki << 16) | kp), write(0, DLL_GAIN, kc)]


def strong_value(first, second):
    return (0x80 | first) | ((0x80 | second) << 8)


def records_of(bank, channel):
    return [r for r in bank.records if r["channel"] == channel]


# cases

def workload():
    # two codes that differ only in bit 1, each used by channels of both engines
    codes = (6, 4)
    rate = 1398101
    script = Script()
    script.add(code_writes(codes))
    script.add(gains(600, 60, 2))

    signals = [ts.Signal(codes[0], phase_for_epoch(700, rate), rate, hz(250e3), 2.0, 0x1234_5678),
               ts.Signal(codes[1], phase_for_epoch(1100, rate), rate, hz(-410e3), 1.6, 0x9000_0000)]
    offsets = (1500, 1900, 2250, 2600, 2850, 350)
    dopplers = (3100, -2200, -4100, 1200, 3800, -600)
    amplitudes = (0.45, 0.4, 0.5, 0.35, 0.45, 0.55)
    for index in range(6):
        signals.append(ts.Signal(codes[index % 2], phase_for_epoch(offsets[index], rate), rate,
                                 hz(dopplers[index]), amplitudes[index], 0x2AAA_0000 * index))

    # one host start in each group, hand-offs for the rest
    generator = random.Random(17)
    order = list(range(N))
    generator.shuffle(order)
    starts = Starts()
    kinds = {}
    for channel in order:
        signal = signals[channel % len(signals)]
        use_handoff = channel % G != 0
        at = script.ready
        anchor = at - TAG_LEAD
        chip_error = round(generator.uniform(-0.3, 0.3), 3)
        frequency_error = round(generator.uniform(-80, 80))
        script.add(start(starts, channel, signal, anchor, chip_error, frequency_error,
                         use_handoff), at)
        kinds[channel] = use_handoff
        last_anchor = anchor
    count = last_anchor + tm.START_DELAY_SAMPLES + 3 * period(rate) + LATENCY + SERVICE + PACE
    samples = ts.make_samples(signals, count, 1.5, seed=101)

    def check(bank):
        for channel in range(N):
            found = len(records_of(bank, channel))
            assert found >= 3, "channel %d has %d records" % (channel, found)
        assert any(kinds.values()) and not all(kinds.values())
        for engine in range(tm.ENGINES):
            used = {signals[channel % len(signals)].code for channel in range(N)
                    if channel % G // 3 == engine}
            assert used == set(codes), (engine, used)

    return Case("workload", samples, 12500, script.finish(), check)


def saturation():
    rate = 1 << 19
    signals = [ts.Signal(0, 0, rate, hz(250e3), 2.0),
               ts.Signal(2, phase_for_epoch(3000, rate), rate, hz(1500), 0.5)]
    samples = ts.make_samples(signals, 6000, 1.5, seed=202)
    return Case("saturation", samples, 10000, [read(0, ID), end()])


def handoff_case():
    code = 2
    rate = 1 << 21
    length = period(rate)
    strong_channel = 2 * G + 1
    twin = strong_channel + 3
    channel = G - 1
    script = Script()
    script.add(code_writes([code]))

    # the low half goes to the address of word 5c + 4, and word 5c still
    # takes it, because one staging register serves every word
    coefficients = coefficient_writes([channel], 2000, seed=7)
    coefficients[0].a += 8 * 4
    script.add(coefficients + coefficient_writes([twin], 2000, seed=8) + [write(0, COEF_BANK, 1)])
    script.add(gains(1200, 120, 4))
    script.add([write(0, STRONG, 0x80 | strong_channel)])

    starts = Starts()
    strong_anchor = script.ready - TAG_LEAD
    old_anchor = strong_anchor + 4 * PACE + SERVICE + PACE
    old_start = old_anchor + tm.START_DELAY_SAMPLES
    old_epoch = old_start + 500
    strong = ts.Signal(code, phase_for_epoch(old_epoch - 900, rate + 2), rate + 2, hz(180e3), 1.8,
                       0x3000_0000)
    old = ts.Signal(code, phase_for_epoch(old_epoch, rate + 1), rate + 1, hz(1500), 0.6,
                    0x7000_0000)
    script.add(start(starts, strong_channel, strong, strong_anchor, 0.05, 20, False),
               strong_anchor + TAG_LEAD)

    # the twin repeats the strong channel's start in the same slot of the other engine, so
    # the group finishes both records of every epoch in one cycle
    script.add(start(starts, twin, strong, strong_anchor, 0.05, 20, False))
    script.add(start(starts, channel, old, old_anchor, -0.1, -40), old_anchor + TAG_LEAD)

    # the second event of the old generation waits for the strong channel's
    # epoch 1,146 samples later, and the hand-off is taken within 800 samples
    queued_epoch = old_epoch + length
    at = max(script.ready, queued_epoch + LATENCY + 45)
    tag = at - TAG_LEAD
    new_start = tag + tm.START_DELAY_SAMPLES
    strong_epoch = old_epoch - 900
    while strong_epoch < new_start + 100:
        strong_epoch += length
    new_epoch = strong_epoch + 300
    new = ts.Signal(code, phase_for_epoch(new_epoch, rate - 2), rate - 2, hz(-2600), 0.6,
                    0xB000_0000)
    script.add(start(starts, channel, new, tag, 0.15, 60), at)

    count = new_epoch + 2 * length + 600 + SERVICE + PACE
    samples = ts.make_samples([strong, old, new], count, 1.5, seed=303)

    def check(bank):
        discarded = [epoch for number, epoch in bank.discarded if number == channel]
        assert len(discarded) == 1 and abs(discarded[0] - queued_epoch) < 8, bank.discarded
        records = records_of(bank, channel)
        assert [r["generation"] for r in records] == [1, 2, 2, 2], records
        assert all(r["record"][1] & 0x30 == 0x10 for r in records)
        epochs = [[r["epoch"] for r in records_of(bank, number)] for number in (strong_channel, twin)]
        assert len(epochs[1]) >= 3 and epochs[0] == epochs[1], epochs

    return Case("handoff", samples, 12500, script.finish(), check)


def cancel_case():
    code = 4
    rate = 1 << 17
    fast_rate = 1 << 21
    first_strong, second_strong = G + 1, 2 * G + 1
    weak = (2, 2 * G + 2)
    late = 3 * G + 2
    fast = N - 1
    script = Script()
    script.add(code_writes([code]))
    script.add(coefficient_writes([first_strong, second_strong] + list(weak), 4000, seed=9))
    script.add([write(0, COEF_BANK, 1)])
    # other coefficients of the weak channels wait in the bank out of use for their second epochs
    script.add(coefficient_writes(weak, 4000, seed=11))
    script.add(gains(150, 15, 1))
    script.add([write(0, STRONG, strong_value(first_strong, second_strong))])

    # the weak epochs lie between the two strong channels' epochs (R5)
    channels = (first_strong, second_strong) + weak + (late,)
    anchors = {}
    for index, channel in enumerate(channels):
        anchors[channel] = script.ready - TAG_LEAD + index * (PACE + SERVICE)
    middle = max(anchors.values()) + tm.START_DELAY_SAMPLES + 150
    epochs = {first_strong: middle - 100, weak[0]: middle, weak[1]: middle + 80,
              second_strong: middle + 100}

    # the second strong channel stops while still enabled, so the late epoch
    # waits for the full limit
    stop_at = middle + 1000
    epochs[late] = stop_at + PACE + SERVICE + 100
    dopplers = {first_strong: 300e3, second_strong: -520e3, weak[0]: 2100, weak[1]: -1700,
                late: 3300}
    amplitudes = {first_strong: 2.0, second_strong: 1.8, weak[0]: 0.5, weak[1]: 0.45, late: 0.5}
    signals = {}
    for index, channel in enumerate(channels):
        signals[channel] = ts.Signal(code, phase_for_epoch(epochs[channel], rate), rate,
                                     hz(dopplers[channel]), amplitudes[channel],
                                     0x3333_3333 * index)
    for channel in channels:
        script.add(start(None, channel, signals[channel], anchors[channel]),
                   anchors[channel] + TAG_LEAD)
    script.add([write(0, STOP_CMD, second_strong, note="stop %d" % second_strong)], stop_at)

    # a fast channel started after the stop never gets served, and its events
    # replace each other (OVERRUN)
    fast_anchor = script.ready - TAG_LEAD
    fast_epoch = fast_anchor + tm.START_DELAY_SAMPLES + 200
    signals[fast] = ts.Signal(code, phase_for_epoch(fast_epoch, fast_rate), fast_rate, hz(-900),
                              0.6, 0x0F00_0000)
    script.add(start(None, fast, signals[fast], fast_anchor), fast_anchor + TAG_LEAD)

    # the late channel's coefficients go in while it waits, and the swap
    # takes effect at once because the loop engine is idle
    script.add(coefficient_writes([late], 4000, seed=10))
    script.add([write(0, COEF_BANK, 1)])

    length = period(fast_rate)
    fast_epochs = [fast_epoch + k * length for k in range(6)]
    script.add([read(0, OVERRUN, 0xFFFF)], fast_epochs[1] + LATENCY + 45)
    script.add([read(0, OVERRUN, 0xFFFF)], fast_epochs[2] + LATENCY + 45)
    script.add([write(0, OVERRUN, 0), read(0, OVERRUN, 0xFFFF)])
    script.add([read(0, OVERRUN, 0xFFFF)], fast_epochs[3] + LATENCY + 45)

    # after the late service the fast channel stops and only the first strong
    # channel stays enabled, so the weak channels' second epochs take its next
    # prompt at carrier phases that have moved on
    served_late = epochs[late] + tm.CANCEL_WAIT_SAMPLES + tm.EVENT_REACH_SAMPLES + SERVICE

    # the stop falls between two of the fast channel's epochs in every timing
    fast_stop = fast_epoch + length * -(-(served_late - fast_epoch) // length) + LATENCY
    script.add([write(0, STOP_CMD, fast, note="stop %d" % fast),
                write(0, STRONG, strong_value(first_strong, second_strong) & 0xFF)], fast_stop)

    second_epoch = epochs[weak[1]] + period(rate)
    count = second_epoch + 200 + tm.EVENT_REACH_SAMPLES + SERVICE + PACE
    samples = ts.make_samples(list(signals.values()), count, 1.5, seed=404)

    def check(bank):
        records = {channel: records_of(bank, channel) for channel in epochs}
        assert sorted(r["channel"] for r in bank.records) == sorted(
            [second_strong, late] + 2 * [first_strong] + 2 * list(weak)), bank.records
        for channel in weak:
            record, second = records[channel]
            assert record["choice"][0][1] < record["epoch"] < record["choice"][1][1]
            assert record["record"][1] & 0x30 == 0x30
            assert second["choice"] == {0: (first_strong, records[first_strong][1]["epoch"])}
            assert second["record"][1] & 0x30 == 0x10
        waiting = records[late][0]
        assert waiting["choice"][1][1] is None and waiting["record"][1] & 0x30 == 0x10
        assert waiting["start"] >= waiting["epoch"] + tm.CANCEL_WAIT_SAMPLES + 256
        assert waiting["end"] <= fast_stop
        values = [value for index, value, _ in bank.reads if bank.commands[index].a == OVERRUN]
        assert values == [1, 2, 0, 1], values

    return Case("cancel", samples, 12500, script.finish(), check)


def host_case():
    script = Script()

    # two channels of engine 1 in group 0 are started, then stopped four times in turn before
    # their start sample, so each one's stops reach the group through one write slot and
    # the generation comes back to that of the start
    rate = 1 << 21
    anchor = 0
    pair = (3, 4)
    for channel in pair:
        script.add([handoff(0, channel, 1, anchor, 0, rate, hz(1000 * channel),
                            note="hand-off %d" % channel)], anchor + TAG_LEAD)
    for round_index in range(4):
        for channel in pair:
            script.add([write(0, STOP_CMD, channel, note="stop %d" % channel)])

    # reset values
    script.add([read(0, ID), read(0, STRONG), read(0, COEF_BANK)])

    # read-back, unused bits and write-only registers
    script.add([write(0, STRONG, 0xFFFFFFFF), read(0, STRONG),
                write(0, DLL_GAIN, 0xFFFFFFFF), read(0, DLL_GAIN),
                write(0, PLL_GAIN, 0x0123ABCD), read(0, PLL_GAIN),
                write(0, DUMP_ADDR, 0xFFFFFFFF), read(0, DUMP_ADDR),
                read(0, START_CMD), read(0, COEF + 4)])

    # read-only registers ignore writes
    script.add([write(0, ID, 0x12345678), read(0, ID)])

    # coefficient banks
    script.add([write(0, COEF_BANK, 1), read(0, COEF_BANK),
                write(0, COEF_BANK, 0xFFFFFFFE), read(0, COEF_BANK)])

    # one code word to every group, then another to group 2 only, read back
    # from groups 1 and 2 with and without the broadcast bit
    script.add([write(0, CODE_ADDR, 0xFFFFFFFF), read(0, CODE_ADDR),
                write(0, CODE_DATA_LO, 0x0F0F0F0F), write(0, CODE_DATA_HI, 0xF0F0F0F0),
                write(0, CODE_ADDR, (2 << 8) | 0xFF), write(0, CODE_DATA_LO, 0x01234567),
                write(0, CODE_DATA_HI, 0x89ABCDEF),
                read(0, CODE_READ_LO), read(0, CODE_READ_HI),
                write(0, CODE_ADDR, 0x8000 | (1 << 8) | 0xFF),
                read(0, CODE_READ_LO), read(0, CODE_READ_HI)])

    # unmapped addresses, and measurement words past the last channel
    last = tm.MEAS_END
    script.add([read(0, 0x0034), read(0, 0x1800), read(0, last + 4), read(0, 0x8000),
                write(0, 0x0034, 0xFFFFFFFF), read(0, 0x0034)])

    # counters
    script.add([write(0, OVERFLOW, 0x1234), read(0, OVERFLOW)])

    # starts and stops of channels that do not exist
    script.add([write(0, START_CMD, (0x0100 << 16) | (3 << 8) | N),
                write(0, STOP_CMD, 63),
                handoff(0, N + 2, 3, 0x0100, 0, 1 << 20, 0),
                read(0, SAMPLE_COUNT, 0xFFFF0000)])

    first_epoch = anchor + tm.START_DELAY_SAMPLES + period(rate) - 1
    count = max(script.ready, first_epoch + LATENCY + SERVICE) + PACE
    samples = ts.make_samples([], count, 1.5, seed=505)

    def check(bank):
        assert not bank.records
        assert all(bank.generation[channel] == 1 for channel in pair)

    return Case("host", samples, 12500, script.finish(), check)


def strong_stop_case():
    code = 4
    rate = 1 << 20
    length = period(rate)
    strong, weak = G, 2
    script = Script()
    script.add(code_writes([code]))
    script.add(coefficient_writes([weak], 4000, seed=13))
    script.add([write(0, COEF_BANK, 1)])
    script.add(gains(150, 15, 1))
    script.add([write(0, STRONG, 0x80 | strong)])

    # each weak epoch lies 1,500 samples after a strong epoch, so it is released by the
    # latest known strong epoch at T = 2E - e1 + 256, before the next strong epoch
    anchors = {}
    for index, channel in enumerate((strong, weak)):
        anchors[channel] = script.ready - TAG_LEAD + index * (PACE + SERVICE)
    strong_epoch = max(anchors.values()) + tm.START_DELAY_SAMPLES + 150
    weak_epoch = strong_epoch + 1500
    signals = {strong: ts.Signal(code, phase_for_epoch(strong_epoch, rate), rate, hz(240e3), 2.0,
                                 0x1111_1111),
               weak: ts.Signal(code, phase_for_epoch(weak_epoch, rate), rate, hz(-1900), 0.5,
                               0x5555_5555)}
    for channel in (strong, weak):
        script.add(start(None, channel, signals[channel], anchors[channel]),
                   anchors[channel] + TAG_LEAD)

    # the strong channel stops while still enabled, after its second epoch is served and
    # before the weak channel's second epoch, which then has no known strong epoch and
    # waits until STRONG is cleared
    stop_at = strong_epoch + length + LATENCY + SERVICE + 45
    script.add([write(0, STOP_CMD, strong, note="stop %d" % strong)], stop_at)
    waiting_epoch = weak_epoch + length
    clear_at = waiting_epoch + 2000
    script.add([write(0, STRONG, 0)], clear_at)

    count = waiting_epoch + length + 200 + tm.EVENT_REACH_SAMPLES + SERVICE + PACE
    samples = ts.make_samples(list(signals.values()), count, 1.5, seed=606)

    def check(bank):
        assert [r["channel"] for r in sorted(bank.records, key=lambda r: r["epoch"])] == [
            strong, weak, strong, weak, weak], bank.records
        first, waiting, last = records_of(bank, weak)
        assert first["record"][1] & 0x30 == 0x10
        assert first["start"] >= 2 * first["epoch"] - strong_epoch + tm.EVENT_REACH_SAMPLES
        assert waiting["epoch"] == waiting_epoch and waiting["record"][1] & 0x30 == 0
        assert waiting["start"] >= clear_at
        assert last["record"][1] & 0x30 == 0

    return Case("strong_stop", samples, 12500, script.finish(), check)


CASE_BUILDERS = {
    "workload": workload,
    "saturation": saturation,
    "handoff": handoff_case,
    "cancel": cancel_case,
    "host": host_case,
    "strong_stop": strong_stop_case,
}


# running and writing

def simulate(case, timing):
    for command in case.commands:
        for name in ("done", "expected"):
            if hasattr(command, name):
                delattr(command, name)
    bank = tm.Bank(case.samples[0], case.samples[1], timing)
    bank.run(case.commands)
    if case.check:
        case.check(bank)
    return bank


def outcome(case, bank):
    records = sorted((r["channel"], r["generation"], r["count"], tuple(r["record"]))
                     for r in bank.records)
    reads = [(index, value & case.commands[index].c) for index, value, _ in bank.reads]
    return records, reads, sorted(dump_lines(bank))


def dump_lines(bank):
    lines = []
    for channel, generation, epoch, number, accumulators, start_phase in bank.dumps:
        value = (channel << 56) | (generation << 48) | (number << 40) | epoch
        for word in reversed(tm.dump_words(accumulators, start_phase)):
            value = (value << 32) | word
        lines.append((epoch, channel, "%080x" % value))
    return lines


def timing_limits(bank):
    write_back = [margin for kind, _, margin in bank.margins if kind == "write-back"]
    starts = [margin for kind, _, margin in bank.margins if kind == "start"]
    if write_back and min(write_back) < WRITE_BACK_MARGIN:
        raise tm.TimingHazard("write-back only %d samples before the next epoch"
                              % min(write_back))
    if starts and min(starts) < 0:
        raise tm.TimingHazard("a start taken %d samples too late for its tag" % -min(starts))

    # every command ends while samples still run
    finished = max((command.done for command in bank.commands if hasattr(command, "done")),
                   default=0)
    if finished > bank.sample_total - 1:
        raise tm.TimingHazard("the last command ends at sample %d of %d"
                              % (finished, bank.sample_total))

    spacing = None
    last = {}
    for record in sorted(bank.records, key=lambda r: r["end"]):
        channel = record["channel"]
        if channel in last:
            gap = record["end"] - last[channel]
            spacing = gap if spacing is None else min(spacing, gap)
        last[channel] = record["end"]
    if spacing is not None and spacing < RECORD_SPACING:
        raise tm.TimingHazard("two records of one channel %d samples apart" % spacing)
    overshoot = max([record["end"] - bank.sample_total for record in bank.records] + [0])
    return {"write-back": min(write_back, default=None), "start": min(starts, default=None),
            "spacing": spacing, "end": bank.sample_total - finished, "overshoot": overshoot}


def drain_cycles(case, overshoot):
    # records that end after the last sample, plus one poll of the bench
    cycles = (overshoot + PACE) * 2 * case.half_period_ps / CORE_PERIOD_PS
    return max(2000, 1000 * -(-int(cycles) // 1000))


def hex_files(case, bank):
    samples_i, samples_q = case.samples
    sample_lines = ["%02x" % (((q & 15) << 4) | (i & 15))
                    for i, q in zip(samples_i.tolist(), samples_q.tolist())]

    command_lines = []
    for command in case.commands:
        if command.opcode == tm.READ:
            command.b = command.expected & command.c
        command_lines.append("%048x" % command.word())
    if not case.commands or case.commands[-1].opcode != tm.END:
        command_lines.append("%048x" % 0)

    expected_lines = []
    for record in sorted(bank.records, key=lambda r: (r["end"], r["channel"])):
        value = (record["channel"] << 24) | (record["generation"] << 16) | record["count"]
        for word in record["record"]:
            value = (value << 32) | word
        expected_lines.append("%048x" % value)

    dumps = [line for _, _, line in sorted(dump_lines(bank))]
    params = [len(sample_lines), case.half_period_ps, len(expected_lines), case.drain,
              len(dumps), 0, 0, 0]
    return {
        "samples.hex": "\n".join(sample_lines) + "\n",
        "commands.hex": "\n".join(command_lines) + "\n",
        "expected.hex": "".join(line + "\n" for line in expected_lines),
        "dumps.hex": "".join(line + "\n" for line in dumps),
        "params.hex": "".join("%08x\n" % value for value in params),
    }


def build(name):
    started = time.time()
    case = CASE_BUILDERS[name]()
    reference = None
    limits = []
    for timing in (NOMINAL,) + VARIANTS + (NOMINAL,):
        try:
            bank = simulate(case, timing)
            limits.append(timing_limits(bank))
        except (tm.TimingHazard, AssertionError) as error:
            raise tm.TimingHazard("%s, %s timing: %s" % (name, timing.name, error))
        if reference is None:
            reference = outcome(case, bank)
        elif outcome(case, bank) != reference:
            raise tm.TimingHazard("%s: %s timing changes the results" % (name, timing.name))
    case.drain = drain_cycles(case, max(value["overshoot"] for value in limits))
    files = hex_files(case, bank)

    samples = len(case.samples[0])
    core_cycles = int(samples * 2 * case.half_period_ps / CORE_PERIOD_PS) + case.drain

    def least(key):
        values = [value[key] for value in limits if value[key] is not None]
        return min(values) if values else "-"

    waiting = sum(entry is not None for entry in bank.queue)
    print("%-10s %6d samples %4d records %7d core cycles %2d events left  %4.1f s"
          "  least margins: write-back %s, start %s, record spacing %s, commands end %s"
          % (name, samples, len(bank.records), core_cycles, waiting, time.time() - started,
             least("write-back"), least("start"), least("spacing"), least("end")))
    return files


def write_case(folder, files):
    os.makedirs(folder, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


def compare(folder, files):
    problems = []
    for name, text in files.items():
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            problems.append("%s is missing" % path)
            continue
        with open(path) as handle:
            if handle.read() != text:
                problems.append("%s differs from the generator" % path)
    return problems


def consistency(folder):
    problems = []

    def lines(name):
        with open(os.path.join(folder, name)) as handle:
            return handle.read().split()

    params = [int(word, 16) for word in lines("params.hex")]
    samples = lines("samples.hex")
    commands = lines("commands.hex")
    expected = lines("expected.hex")
    dumps = lines("dumps.hex")
    if len(params) != 8:
        problems.append("params.hex has %d words" % len(params))
        return problems
    if params[0] != len(samples) or any(len(line) != 2 for line in samples):
        problems.append("samples.hex does not hold %d two-digit samples" % params[0])
    if params[2] != len(expected) or any(len(line) != 48 for line in expected):
        problems.append("expected.hex does not hold %d records" % params[2])
    if params[4] != len(dumps) or any(len(line) != 80 for line in dumps):
        problems.append("dumps.hex does not hold %d dump records" % params[4])
    for line in dumps:
        value = int(line, 16)
        if value >> 312 >= tm.CHANNELS or (value >> 304) & 0xFF > 3 or (value >> 296) & 0xFF > 1:
            problems.append("dump record %s has a bad key" % line)
    if any(len(line) != 48 for line in commands) or int(commands[-1], 16) >> 128 & 0xFFFFFFFF:
        problems.append("commands.hex is malformed or lacks its end word")
    last = 0
    for line in commands:
        at = int(line, 16) >> 160
        if at >= params[0]:
            problems.append("a command waits for sample %d of %d" % (at, params[0]))
        last = max(last, at)
    for line in expected:
        value = int(line, 16)
        channel = value >> 184
        generation = (value >> 176) & 0xFF
        count = (value >> 160) & 0xFFFF
        word1 = (value >> 96) & 0xFFFFFFFF
        if channel >= tm.CHANNELS or word1 >> 16 != count or word1 & 3 != generation:
            problems.append("record %s does not agree with its key" % line)
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases in tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate in memory and fail where a committed file differs")
    parser.add_argument("cases", nargs="*", default=sorted(CASE_BUILDERS))
    options = parser.parse_args()

    started = time.time()
    problems = []
    for name in options.cases:
        if name not in CASE_BUILDERS:
            parser.error("unknown case %s" % name)
        try:
            files = build(name)
        except tm.TimingHazard as error:
            problems.append(str(error))
            continue
        folder = os.path.join(CASES, name)
        if options.check:
            found = compare(folder, files)
            if not found:
                found = consistency(folder)
            problems += found
        else:
            write_case(folder, files)
            problems += consistency(folder)
    if options.check and sorted(options.cases) == sorted(CASE_BUILDERS):
        for entry in sorted(os.listdir(CASES)):
            stale = os.path.join(CASES, entry, "samples.hex")
            if entry not in CASE_BUILDERS and os.path.exists(stale):
                problems.append("%s is a bench case that the generator does not write" % entry)
    print("total %.1f s" % (time.time() - started))
    for problem in problems:
        print("error: " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
