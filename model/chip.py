# ============================================================================
# chip.py
# Sample stream to retunes, descriptors and counts
# ============================================================================

from . import channelizer as ch
from . import detector as det


# ----------------------------------------------------------------------------
# Memory images
# ----------------------------------------------------------------------------

def cal_ram_image():
    # f = (16 - b - (frac - 4) / 8) * 1.5625 MHz and word = 2000 + round(80 f),
    # which is 2000 + round(15.625 * (132 - address)). Bits 19:12 repeat the
    # address, so a lookup at the wrong word or a missing [11:0] cut shows.
    image = []
    for address in range(256):
        word = 2000 + ((125 * (132 - address) + 4) >> 3)
        image.append((address << 12) | word)
    return image


def code_image(elements, start=0):
    # elements: (key, duration in units of 16 core cycles)
    image = [0] * 256
    for index, (key, duration) in enumerate(elements):
        last = index == len(elements) - 1
        image[(start + index) & 0xFF] = (key << 15) | (int(last) << 14) | (duration & 0x3FFF)
    return image


# ----------------------------------------------------------------------------
# Whole core
# ----------------------------------------------------------------------------

class Chip:
    def __init__(self, config, coef_ram, cal_ram, code_ram, taps=ch.DEFAULT_TAPS,
                 lock_cycles=8, guard=90.0, release="1.0", code_writes=()):
        self.config = config
        self.taps = taps
        self.release = release
        self.lock_cycles = lock_cycles
        self.code_ram = list(code_ram)
        self.code_writes = list(code_writes)
        self.channelizer = ch.Channelizer(coef_ram, taps)
        self.detector = det.Detector(config, cal_ram, taps, release)
        self.keyer = det.Keyer(config, self.reply_cycles(code_ram, lock_cycles), guard, self.play)
        self.log = det.DescriptorLog()

    def reply_cycles(self, code_ram, lock_cycles):
        # start delay, lock after its blanking, elements, three cycles to lower
        cfg = self.config
        lock = max(cfg.lock_blank, 0) + lock_cycles
        if det.has_transmit_limit(self.release):
            elements = det.play_reply(code_ram, cfg.code_start, self.release)[1]
        else:
            elements = det.code_cycles(code_ram, cfg.code_start)
        return cfg.start_delay * 16 + lock + elements + 3

    def play(self, index, frame, peak):
        # The reply's writes are in the memory once it has ended, for the next one
        cfg = self.config
        writes = [write for write in self.code_writes if write.reply == index]
        elements, cycles, timed_out = det.play_reply(self.code_ram, cfg.code_start, self.release, writes)
        for write in writes:
            self.code_ram[write.address] = write.word
        lock = max(cfg.lock_blank, 0) + self.lock_cycles
        reply = det.Reply(frame, peak, elements, cycles, timed_out)
        return cfg.start_delay * 16 + lock + cycles + 3, reply

    def run(self, samples):
        results = []
        for sample in samples:
            out = self.channelizer.push(sample, self.config.coef_bank)
            if out is None:
                continue
            results.append(self.process_frame(out[1]))
        return results

    def process_frame(self, x_slots):
        result = self.detector.process(x_slots)
        self.keyer.step(self.detector, result)
        self.log.log_frame(result)
        return result
