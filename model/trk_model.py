import heapq
import math
import os
import random
import re

import numpy as np

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                       "rtl", "trk_pkg.sv")


def package_engines(path=PACKAGE):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise RuntimeError("cannot read the engine count from %s: %s" % (path, error))
    found = re.findall(r"^\s*localparam\s+(?:int\s+(?:unsigned\s+)?)?ENGINES\s*=\s*(\d+)\s*;",
                       text, re.MULTILINE)
    if len(found) != 1:
        raise RuntimeError("%s holds %d lines 'localparam int ENGINES = <number>;', not one"
                           % (path, len(found)))
    engines = int(found[0])
    if not 1 <= engines <= 4:
        raise RuntimeError("%s sets ENGINES = %d, outside 1 to 4" % (path, engines))
    return engines


ENGINES = package_engines()
GROUP_CHANNELS = 3 * ENGINES
GROUPS = 4
CHANNELS = GROUPS * GROUP_CHANNELS
CANCEL_WAIT_SAMPLES = 24000
START_DELAY_SAMPLES = 4096
START_MARGIN_SAMPLES = 128
EVENT_REACH_SAMPLES = 256
CODE_MODULUS = 1023 << 22

COS = np.array([7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7], dtype=np.int64)
SIN = np.array([1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1], dtype=np.int64)
ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
ROTATION_COS = tuple(int(round(16384 * math.cos(2 * math.pi * m / 64))) for m in range(64))
ROTATION_SIN = tuple(int(round(16384 * math.sin(2 * math.pi * m / 64))) for m in range(64))

# register map
ID = 0x0000
SAMPLE_COUNT = 0x0004
OVERFLOW = 0x0008
OVERRUN = 0x000C
STRONG = 0x0010
PLL_GAIN = 0x0014
DLL_GAIN = 0x0018
COEF_BANK = 0x001C
START_CODE_PHASE = 0x0020
START_CARR_FREQ = 0x0024
START_CODE_RATE = 0x0028
START_CMD = 0x002C
STOP_CMD = 0x0030
CODE_ADDR = 0x0040
CODE_DATA_LO = 0x0044
CODE_DATA_HI = 0x0048
CODE_READ_LO = 0x004C
CODE_READ_HI = 0x0050
DUMP_ADDR = 0x0054
DUMP_READ = 0x0058
COEF = 0x1000
COEF_END = 0x17FC
MEAS = 0x4000
MEAS_END = MEAS + 20 * CHANNELS - 4

ID_VALUE = 0x4D540000 + 256 * ENGINES + CHANNELS

# command opcodes of the case files
END = 0
WRITE = 1
HANDOFF = 2
READ = 3


class TimingHazard(Exception):
    pass


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def u32(value):
    return value & 0xFFFFFFFF


def cordic(x, y):
    z = 0
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x, y, z = wrap(x, 28), wrap(y, 28), wrap(z, 16)
    return x, y, z


def phase_error(prompt_i, prompt_q):
    if prompt_i == 0 and prompt_q == 0:
        return 0
    if prompt_i < 0:
        prompt_i, prompt_q = -prompt_i, -prompt_q
    return cordic(wrap(prompt_i, 28), wrap(prompt_q, 28))[2]


def magnitude(sum_i, sum_q):
    return cordic(wrap(abs(sum_i), 28), wrap(sum_q, 28))[0]


def code_error(early, late):
    difference = early - late
    total = early + late
    if total == 0 or difference == 0:
        return 0
    quotient = (abs(difference) << 14) // total
    return quotient if difference > 0 else -quotient


def rotate(prompt_i, prompt_q, strong_phase, served_phase):
    difference = (strong_phase - served_phase) & 0xFFFF
    m = ((difference + 512) >> 10) & 63
    cos, sin = ROTATION_COS[m], ROTATION_SIN[m]
    return (prompt_i * cos - prompt_q * sin) >> 15, (prompt_q * cos + prompt_i * sin) >> 15


def cancel(accumulators, prompts, words):
    # prompts holds (slot, PI_r, PQ_r), first strong channel before the second
    sums = []
    for tap in range(5):
        xi = accumulators[2 * tap]
        xq = accumulators[2 * tap + 1]
        for slot, pi, pq in prompts:
            ki = wrap(words[tap] >> (32 * slot), 16)
            kq = wrap(words[tap] >> (32 * slot + 16), 16)
            xi -= (ki * pi - kq * pq) >> 14
            xq -= (ki * pq + kq * pi) >> 14
        sums.append((wrap(xi, 26), wrap(xq, 26)))
    return sums


def loop_update(sums, integ, base, pll_gain, dll_gain):
    kp = pll_gain & 0xFFFF
    ki = (pll_gain >> 16) & 0xFFFF
    kc = dll_gain & 0xFFFF
    ep = phase_error(*sums[2])
    ec = code_error(magnitude(*sums[1]), magnitude(*sums[3]))
    integ = u32(integ + ((ep * ki) >> 8))
    freq = u32(integ + ((ep * kp) >> 8))
    rate = u32(base + ((ec * kc) >> 8))
    return ep, ec, integ, freq, rate


def dump_words(accumulators, start_phase):
    vector = (start_phase & 0xFFFF) << 240
    for index, value in enumerate(accumulators):
        vector |= (value & 0xFFFFFF) << (24 * index)
    return [(vector >> (32 * word)) & 0xFFFFFFFF for word in range(8)]


def correlate(samples_i, samples_q, first, count, carrier_phase, carrier_freq,
              code_phase, code_rate, chips):
    n = np.arange(count, dtype=np.int64)
    carrier = (carrier_phase + carrier_freq * n) & 0xFFFFFFFF
    sector = carrier >> 28
    i = samples_i[first:first + count]
    q = samples_q[first:first + count]
    wiped_i = i * COS[sector] + q * SIN[sector]
    wiped_q = q * COS[sector] - i * SIN[sector]
    half_chip = (code_phase + code_rate * n) >> 21
    accumulators = []
    for tap in range(5):
        sign = 1 - 2 * chips[((half_chip + 2 - tap) % 2046) // 2]
        accumulators.append(wrap(int(np.dot(sign, wiped_i)), 24))
        accumulators.append(wrap(int(np.dot(sign, wiped_q)), 24))
    return accumulators


# latencies in samples that the interface leaves open
class Timing:
    def __init__(self, name, event_latency, service_samples, command_samples, seed=None):
        self.name = name
        self.event_latency = event_latency
        self.service_samples = service_samples
        self.command_samples = command_samples
        self.seed = seed
        self.reset()

    def reset(self):
        self.random = random.Random(self.seed) if self.seed is not None else None

    def pick(self, value):
        if isinstance(value, tuple):
            return self.random.randint(*value)
        return value

    def latency(self):
        return self.pick(self.event_latency)

    def service(self):
        return self.pick(self.service_samples)

    def command(self):
        return self.pick(self.command_samples)


class Command:
    def __init__(self, at, opcode, a=0, b=0, c=0, d=0, note=""):
        self.at = at
        self.opcode = opcode
        self.a = a
        self.b = b
        self.c = c
        self.d = d
        self.note = note

    def word(self):
        value = 0
        for field in (self.at, self.opcode, self.a, self.b, self.c, self.d):
            value = (value << 32) | (field & 0xFFFFFFFF)
        return value


def write(at, address, data, note=""):
    return Command(at, WRITE, address, data, note=note)


def read(at, address, mask=0xFFFFFFFF, note=""):
    # the model fills in the expected data
    return Command(at, READ, address, 0, mask, note=note)


def handoff(at, channel, code, tag, code_phase, code_rate, carrier_freq, note=""):
    beat0 = (channel << 58) | (code << 54) | ((tag & 0xFFFF) << 32) | u32(code_phase)
    beat1 = (u32(code_rate) << 32) | u32(carrier_freq)
    return Command(at, HANDOFF, beat0 >> 32, beat0 & 0xFFFFFFFF,
                   beat1 >> 32, beat1 & 0xFFFFFFFF, note=note)


def end(at=0):
    return Command(at, END)


class GroupChannel:
    def __init__(self):
        self.active = False
        self.version = 0
        self.generation = 0
        self.code = 0
        self.carrier_phase = 0
        self.carrier_freq = 0
        self.code_phase = 0
        self.code_rate = 0
        self.next_freq = 0
        self.next_rate = 0
        self.bank = 0
        self.first = 0
        self.epoch = None
        self.start_phase = 0


class Pending:
    def __init__(self, channel, epoch, bank, arrival):
        self.channel = channel
        self.epoch = epoch
        self.bank = bank
        self.arrival = arrival
        self.choice = {}


class Bank:
    # heap order of actions that fall on one sample count
    SERVICE_END = 0
    COMMAND = 1
    EPOCH = 2
    ARRIVAL = 3
    WAKE = 4

    def __init__(self, samples_i, samples_q, timing):
        self.samples_i = np.asarray(samples_i, dtype=np.int64)
        self.samples_q = np.asarray(samples_q, dtype=np.int64)
        self.sample_total = len(self.samples_i)
        self.timing = timing
        timing.reset()
        self.now = 0
        self.heap = []
        self.sequence = 0

        # host registers
        self.strong = 0
        self.pll_gain = 0
        self.dll_gain = 0
        self.coef_bank = 0
        self.start_code_phase = 0
        self.start_carr_freq = 0
        self.start_code_rate = 0
        self.code_addr = 0
        self.code_data_lo = 0
        self.code_data_hi = 0
        self.dump_addr = 0
        self.coef_low = 0
        self.overflow = 0
        self.overrun = 0

        # memories, None where never written
        self.coef = [[None] * 256, [None] * 256]
        self.code_ram = [[None] * 256 for _ in range(GROUPS)]
        self.dump = [[[None] * 16 for _ in range(2)] for _ in range(GROUPS)]
        self.meas = [None] * (5 * CHANNELS)
        self.chip_cache = {}

        self.channels = [GroupChannel() for _ in range(CHANNELS)]

        # loop engine
        self.generation = [0] * CHANNELS
        self.loop_state = [None] * CHANNELS
        self.known = [[] for _ in range(CHANNELS)]
        self.queue = [None] * CHANNELS
        self.requests = []
        self.wakes = set()
        self.swap_waiting = None
        self.busy = False

        self.commands = []
        self.records = []
        self.reads = []
        self.dumps = []
        self.group_events = []
        self.discarded = []
        self.margins = []

    # scheduling

    def push(self, time, order, kind, payload=None):
        self.sequence += 1
        heapq.heappush(self.heap, (time, order, self.sequence, kind, payload))

    def count(self):
        return min(self.now, self.sample_total)

    def hazard(self, message):
        raise TimingHazard("T=%d: %s" % (self.now, message))

    def run(self, commands):
        self.commands = commands
        if commands:
            self.schedule_command(0, 0)
        while self.heap:
            self.now = self.heap[0][0]
            while self.heap and self.heap[0][0] == self.now:
                _, _, _, kind, payload = heapq.heappop(self.heap)
                getattr(self, "on_" + kind)(payload)
            self.evaluate()
            self.dispatch()
        for index, command in enumerate(self.commands):
            if command.opcode != END and not hasattr(command, "done"):
                self.hazard("command %d (%s) never completed" % (index, command.note))
        return self

    # host commands

    def schedule_command(self, index, ready):
        if index >= len(self.commands):
            return
        command = self.commands[index]
        if command.opcode == END:
            return
        if command.at > self.sample_total - 1:
            self.hazard("command %d waits for sample %d, past the end" % (index, command.at))
        time = max(command.at, ready) + self.timing.command()
        self.push(time, self.COMMAND, "command", index)

    def complete(self, index):
        self.commands[index].done = self.now
        self.schedule_command(index + 1, self.now)

    def on_command(self, index):
        command = self.commands[index]
        if command.opcode == WRITE:
            if self.host_write(index, command.a, command.b):
                self.complete(index)
        elif command.opcode == READ:
            value = self.host_read(command.a)
            self.reads.append((index, value, self.now))
            command.expected = value
            self.complete(index)
        elif command.opcode == HANDOFF:
            beat0 = (command.a << 32) | command.b
            beat1 = (command.c << 32) | command.d
            self.request_start(index, (beat0 >> 58) & 0x3F, (beat0 >> 54) & 0xF,
                               (beat0 >> 32) & 0xFFFF, beat0 & 0xFFFFFFFF,
                               beat1 & 0xFFFFFFFF, beat1 >> 32)

    def host_write(self, index, address, data):
        if address == OVERFLOW:
            self.overflow = 0
        elif address == OVERRUN:
            self.overrun = 0
        elif address == STRONG:
            self.strong = data & 0xBFBF
        elif address == PLL_GAIN:
            self.pll_gain = data
        elif address == DLL_GAIN:
            self.dll_gain = data & 0xFFFF
        elif address == COEF_BANK:
            if data & 1:
                self.swap_waiting = index
                return False
        elif address == START_CODE_PHASE:
            self.start_code_phase = data
        elif address == START_CARR_FREQ:
            self.start_carr_freq = data
        elif address == START_CODE_RATE:
            self.start_code_rate = data
        elif address == START_CMD:
            self.request_start(index, data & 0x3F, (data >> 8) & 0xF, data >> 16,
                               self.start_code_phase, self.start_carr_freq,
                               self.start_code_rate)
            return False
        elif address == STOP_CMD:
            self.requests.append(("stop", index, data & 0x3F))
            return False
        elif address == CODE_ADDR:
            self.code_addr = data & 0x83FF
        elif address == DUMP_ADDR:
            self.dump_addr = data & 0x3FF
        elif address == CODE_DATA_LO:
            self.code_data_lo = data
        elif address == CODE_DATA_HI:
            self.code_data_hi = data
            self.write_code((data << 32) | self.code_data_lo)
        elif COEF <= address <= COEF_END:
            word = (address - COEF) >> 3
            if address & 4:
                self.coef[1 - self.coef_bank][word] = (data << 32) | self.coef_low
            else:
                self.coef_low = data
        return True

    def write_code(self, value):
        word = self.code_addr & 0xFF
        if self.code_addr & 0x8000:
            groups = range(GROUPS)
        else:
            groups = [(self.code_addr >> 8) & 3]
        for group in groups:
            for local in range(GROUP_CHANNELS):
                channel = self.channels[group * GROUP_CHANNELS + local]
                if channel.active and channel.code == word >> 4:
                    self.hazard("code %d rewritten while channel %d uses it"
                                % (word >> 4, group * GROUP_CHANNELS + local))
            self.code_ram[group][word] = value
            self.chip_cache.pop((group, word >> 4), None)

    def host_read(self, address):
        if address == ID:
            return ID_VALUE
        if address == SAMPLE_COUNT:
            return self.count()
        if address == OVERFLOW:
            return self.overflow
        if address == OVERRUN:
            return self.overrun
        if address == STRONG:
            return self.strong
        if address == PLL_GAIN:
            return self.pll_gain
        if address == DLL_GAIN:
            return self.dll_gain
        if address == COEF_BANK:
            return self.coef_bank
        if address == START_CODE_PHASE:
            return self.start_code_phase
        if address == START_CARR_FREQ:
            return self.start_carr_freq
        if address == START_CODE_RATE:
            return self.start_code_rate
        if address == CODE_ADDR:
            return self.code_addr
        if address == CODE_DATA_LO:
            return self.code_data_lo
        if address == CODE_DATA_HI:
            return self.code_data_hi
        if address in (CODE_READ_LO, CODE_READ_HI):
            value = self.code_ram[(self.code_addr >> 8) & 3][self.code_addr & 0xFF]
            if value is None:
                self.hazard("code word read before it was written")
            return value & 0xFFFFFFFF if address == CODE_READ_LO else value >> 32
        if address == DUMP_ADDR:
            return self.dump_addr
        if address == DUMP_READ:
            return self.dump_read(self.dump_addr >> 8, self.dump_addr & 0xFF)
        if MEAS <= address <= MEAS_END:
            word = (address - MEAS) >> 2
            if self.meas[word] is None:
                self.hazard("measurement word %d has no defined contents" % word)
            return self.meas[word]
        return 0

    def dump_read(self, group, word):
        local = (word >> 3) & 0xF
        record = None
        if local < GROUP_CHANNELS:
            record = self.dump[group][word >> 7][local]
        if record is None:
            self.hazard("dump word %d of group %d has no defined contents" % (word, group))
        return dump_words(record[1], record[2])[word & 7]

    def request_start(self, index, channel, code, tag, code_phase, carrier_freq, code_rate):
        self.requests.append(("start", index, channel, code, tag, code_phase,
                              carrier_freq, code_rate))

    # loop engine

    def dispatch(self):
        if self.busy:
            return
        while self.requests:
            request = self.requests.pop(0)
            if request[0] == "start":
                self.take_start(*request[2:])
            else:
                self.take_stop(request[2])
            self.complete(request[1])
        if self.swap_waiting is not None:
            self.coef_bank ^= 1
            index = self.swap_waiting
            self.swap_waiting = None
            self.complete(index)
        ready = [entry for entry in self.queue if entry is not None and self.is_ready(entry)]
        if not ready:
            return
        entry = min(ready, key=lambda item: (item.epoch, item.channel))
        self.queue[entry.channel] = None
        self.serve(entry)

    def take_start(self, channel, code, tag, code_phase, carrier_freq, code_rate):
        if channel >= CHANNELS:
            return
        count = self.count()
        anchor = count - 1 - ((count - 1 - tag) & 0xFFFF)
        if anchor < 0:
            self.hazard("start tag %#06x has no index below the sample count %d" % (tag, count))
        steps = 1
        while anchor + START_DELAY_SAMPLES * steps < count + START_MARGIN_SAMPLES:
            steps += 1
        self.margins.append(("start", channel,
                             anchor + START_DELAY_SAMPLES - START_MARGIN_SAMPLES - count))
        first = anchor + START_DELAY_SAMPLES * steps
        advance = START_DELAY_SAMPLES * steps

        self.discard(channel)
        self.loop_state[channel] = [u32(carrier_freq), u32(code_rate), 0]

        state = self.channels[channel]
        state.version += 1
        state.active = True
        state.generation = self.generation[channel]
        state.code = code
        state.carrier_freq = wrap(carrier_freq, 32)
        state.code_rate = code_rate & 0xFFFFFFFF
        state.next_freq = state.carrier_freq
        state.next_rate = state.code_rate
        state.carrier_phase = u32(advance * state.carrier_freq)
        state.code_phase = (code_phase + advance * state.code_rate) % CODE_MODULUS
        state.bank = 0
        state.first = first
        state.start_phase = state.carrier_phase >> 16
        self.schedule_window(channel)

    def take_stop(self, channel):
        if channel >= CHANNELS:
            return
        self.discard(channel)
        state = self.channels[channel]
        state.version += 1
        state.active = False
        state.generation = self.generation[channel]

    def discard(self, channel):
        self.generation[channel] = (self.generation[channel] + 1) & 3
        if self.queue[channel] is not None:
            self.discarded.append((channel, self.queue[channel].epoch))
        self.queue[channel] = None
        self.known[channel] = []

    def strong_slots(self, channel):
        slots = []
        for slot in range(2):
            field = (self.strong >> (8 * slot)) & 0xFF
            strong = field & 0x3F
            if field & 0x80 and strong != channel and strong < CHANNELS:
                slots.append((slot, strong))
        return slots

    def nearest(self, candidates, epoch):
        if not candidates:
            return None
        return min(candidates, key=lambda item: (abs(item[0] - epoch), item[0]))

    def decide(self, strong, epoch):
        count = self.count()
        known = self.known[strong]
        if any(item[0] >= epoch for item in known):
            return "done", self.nearest(known, epoch)
        wakes = []
        if known:
            latest = known[-1][0]
            limit = 2 * epoch - latest + EVENT_REACH_SAMPLES
            if count >= limit:
                return "done", known[-1]
            wakes.append(limit)
        limit = epoch + CANCEL_WAIT_SAMPLES + EVENT_REACH_SAMPLES
        if count >= limit:
            within = [item for item in known if abs(item[0] - epoch) <= CANCEL_WAIT_SAMPLES]
            return "done", self.nearest(within, epoch)
        wakes.append(limit)
        return "wait", min(wakes)

    def evaluate(self):
        for entry in self.queue:
            if entry is None:
                continue
            for slot, strong in self.strong_slots(entry.channel):
                if slot in entry.choice and entry.choice[slot][0] == strong:
                    continue
                state, value = self.decide(strong, entry.epoch)
                if state == "done":
                    entry.choice[slot] = (strong, value, self.count())
                elif value <= self.sample_total and value not in self.wakes:
                    self.wakes.add(value)
                    self.push(value, self.WAKE, "wake")

    def is_ready(self, entry):
        return all(slot in entry.choice and entry.choice[slot][0] == strong
                   for slot, strong in self.strong_slots(entry.channel))

    def read_dump(self, channel, bank, epoch):
        record = self.dump[channel // GROUP_CHANNELS][bank][channel % GROUP_CHANNELS]
        if record is None or record[0] != epoch:
            self.hazard("dump of channel %d epoch %d no longer in bank %d" % (channel, epoch, bank))
        return record

    def serve(self, entry):
        channel = entry.channel
        if self.channels[channel].first != entry.epoch + 1:
            self.hazard("channel %d epoch %d served after its next epoch" % (channel, entry.epoch))
        _, accumulators, served_phase = self.read_dump(channel, entry.bank, entry.epoch)
        prompts = []
        applied = 0
        for slot, strong in self.strong_slots(channel):
            chosen = entry.choice[slot][1]
            if chosen is None:
                continue
            _, strong_accumulators, strong_phase = self.read_dump(strong, chosen[1], chosen[0])
            prompts.append((slot,) + rotate(strong_accumulators[4], strong_accumulators[5],
                                            strong_phase, served_phase))
            applied |= 1 << (4 + slot)
        words = [self.coef[self.coef_bank][5 * channel + tap] for tap in range(5)]
        if prompts and None in words:
            self.hazard("coefficients of channel %d were never written" % channel)
        words = [word or 0 for word in words]
        sums = cancel(accumulators, prompts, words)
        integ, base, count = self.loop_state[channel]
        ep, ec, integ, freq, rate = loop_update(sums, integ, base, self.pll_gain, self.dll_gain)
        record = [u32(entry.epoch),
                  (count << 16) | applied | self.generation[channel],
                  freq, rate,
                  ((ep & 0xFFFF) << 16) | (ec & 0xFFFF)]
        result = {
            "channel": channel, "generation": self.generation[channel], "count": count,
            "record": record, "epoch": entry.epoch, "arrival": entry.arrival,
            "choice": {slot: (strong, entry.choice[slot][1][0] if entry.choice[slot][1] else None)
                       for slot, strong in self.strong_slots(channel)},
            "sums": sums, "ep": ep, "ec": ec, "start": self.now,
            "window": entry.epoch + 1,
        }
        self.loop_state[channel] = [integ, base, (count + 1) & 0xFFFF]
        self.busy = True
        self.push(self.now + self.timing.service(), self.SERVICE_END, "service_end", result)

    def on_service_end(self, result):
        channel = result["channel"]
        state = self.channels[channel]
        if state.first != result["window"]:
            self.hazard("write-back of channel %d epoch %d after its next epoch"
                        % (channel, result["epoch"]))
        if state.epoch is not None:
            self.margins.append(("write-back", channel, state.epoch + 1 - self.now))
        state.next_freq = wrap(result["record"][2], 32)
        state.next_rate = result["record"][3]
        self.meas[5 * channel:5 * channel + 5] = result["record"]
        result["end"] = self.now
        self.records.append(result)
        self.busy = False

    # correlator groups

    def chips(self, group, code):
        key = (group, code)
        if key not in self.chip_cache:
            words = self.code_ram[group][16 * code:16 * code + 16]
            if None in words:
                self.hazard("group %d uses code %d before it was written" % (group, code))
            bits = []
            for word in words:
                bits.extend((word >> bit) & 1 for bit in range(64))
            self.chip_cache[key] = np.array(bits[:1023], dtype=np.int64)
        return self.chip_cache[key]

    def schedule_window(self, channel):
        state = self.channels[channel]
        if state.code_rate == 0:
            state.epoch = None
            return
        length = -(-(CODE_MODULUS - state.code_phase) // state.code_rate)
        state.epoch = state.first + length - 1
        if state.epoch < self.sample_total:
            self.push(state.epoch + 1, self.EPOCH, "epoch", (channel, state.version))

    def on_epoch(self, payload):
        channel, version = payload
        state = self.channels[channel]
        if version != state.version:
            return
        group = channel // GROUP_CHANNELS
        local = channel % GROUP_CHANNELS
        length = state.epoch - state.first + 1
        accumulators = correlate(self.samples_i, self.samples_q, state.first, length,
                                 state.carrier_phase, state.carrier_freq,
                                 state.code_phase, state.code_rate,
                                 self.chips(group, state.code))
        self.dump[group][state.bank][local] = (state.epoch, accumulators, state.start_phase)
        self.dumps.append((channel, state.generation, state.epoch, state.bank,
                           accumulators, state.start_phase))
        self.group_events.append((group, local, state.bank, state.generation, state.epoch & 0xFF))
        latency = self.timing.latency()
        self.push(state.epoch + 1 + latency, self.ARRIVAL, "arrival",
                  (channel, state.bank, state.generation, state.epoch & 0xFF, state.epoch))

        state.carrier_phase = u32(state.carrier_phase + state.carrier_freq * length)
        state.code_phase = state.code_phase + state.code_rate * length - CODE_MODULUS
        state.carrier_freq = state.next_freq
        state.code_rate = state.next_rate
        state.bank ^= 1
        state.first = state.epoch + 1
        state.start_phase = state.carrier_phase >> 16
        self.schedule_window(channel)

    def on_arrival(self, payload):
        channel, bank, generation, stamp, epoch = payload
        if generation != self.generation[channel]:
            return
        count = self.count()
        extended = count - 1 - ((count - 1 - stamp) & 0xFF)
        if extended != epoch:
            self.hazard("event of channel %d arrived too late to extend its stamp" % channel)
        self.known[channel] = (self.known[channel] + [(extended, bank)])[-2:]
        if self.queue[channel] is not None:
            self.overrun = min(self.overrun + 1, 0xFFFF)
        self.queue[channel] = Pending(channel, extended, bank, self.now)

    def on_wake(self, payload):
        pass
