# ============================================================================
# outputs.py
# Expected-result files shared by unit and chip cases
# ============================================================================

import os

from . import channelizer as ch
from . import hexfile


def write_config(path, config, extra=()):
    lines = ["{:<16} 0x{:02x} 0x{:08x}".format(name, address, value)
             for address, name, value in config.registers()]
    lines += ["{:<16} {}".format(name, value) for name, value in extra]
    hexfile.write_lines(path, lines)


def write_image(path, image, bits):
    hexfile.write_lines(path, [hexfile.hex_field(word, bits) for word in image])


def first_uncertain(results):
    return next((r.frame for r in results if r.uncertain), None)


def write_events(folder, results, keyer_note=""):
    cut = first_uncertain(results)
    notes = []
    if cut is not None:
        notes.append("keyer timing is not exact from frame {}: later retunes are omitted "
                     "and descriptor bit 31 is masked".format(cut))
    if keyer_note:
        notes.append(keyer_note)

    retunes = []
    for r in results:
        if cut is not None and r.frame >= cut:
            break
        for kind, b, frac, word in r.retunes:
            retunes.append("{} {} {} {} {:03x}".format(r.frame, kind, b, frac, word))
    hexfile.write_lines(os.path.join(folder, "retunes.txt"), retunes,
                        notes + ["frame kind bin frac word"])

    descriptors = []
    for r in results:
        mask = 0xFFFFFFFFFFFFFFFF
        if cut is not None and r.frame >= cut:
            mask &= ~(1 << 31)
        for word in r.descriptors:
            descriptors.append("{} {:016x} {:016x}".format(r.frame, word, mask))
    hexfile.write_lines(os.path.join(folder, "descriptors.txt"), descriptors,
                        notes + ["frame descriptor mask"])

    counts = []
    total = 0
    for r in results:
        total += len(r.descriptors)
        counts.append("{} {} {} {} {} {} {}".format(
            r.frame, sum(r.q), len(r.runs), len(r.descriptors), total,
            len(r.retunes) if cut is None or r.frame < cut else "-",
            int(r.holdoff)))
    hexfile.write_lines(os.path.join(folder, "counts.txt"), counts,
                        ["frame qualifying runs descriptors descriptors_total retunes holdoff"])


def write_detector_detail(folder, results):
    m_lines, q_lines, state_lines = [], [], []
    for r in results:
        m_lines.append("// frame {}".format(r.frame))
        state_lines.append("// frame {}".format(r.frame))
        m_lines += [hexfile.hex_field(v, 14) for v in r.m]
        q_lines.append(hexfile.hex_field(sum(v << b for b, v in enumerate(r.q)), 32))
        state_lines += [hexfile.hex_field(v, 32) for v in r.states]
    hexfile.write_lines(os.path.join(folder, "m.hex"), m_lines)
    hexfile.write_lines(os.path.join(folder, "q.hex"), q_lines)
    hexfile.write_lines(os.path.join(folder, "state.hex"), state_lines)


def write_x(path, frames):
    lines = []
    for index, x in enumerate(frames):
        lines.append("// frame {}".format(index))
        lines += [hexfile.complex_line(v, ch.X_BITS) for v in x]
    hexfile.write_lines(path, lines)


def write_replies(folder, replies):
    lines = ["{} {} {} {} {}".format(reply.frame, reply.bin, len(reply.elements), reply.cycles,
                                     int(reply.timed_out)) for reply in replies]
    hexfile.write_lines(os.path.join(folder, "replies.txt"), lines,
                        ["play cycles from the rise of synth_pa_en, timeout 1 where the transmit "
                         "time-out ended the reply", "frame bin elements cycles timeout"])
    lines = ["{} {} {}".format(index, level, cycles)
             for index, reply in enumerate(replies) for level, cycles in reply.keying()]
    hexfile.write_lines(os.path.join(folder, "keying.txt"), lines,
                        ["key level of each reply in turn, equal elements merged", "reply level cycles"])


def write_code_writes(folder, writes):
    lines = ["{} {} {} {:02x} {:04x}".format(write.reply, write.first, write.deadline, write.address, write.word)
             for write in writes]
    hexfile.write_lines(os.path.join(folder, "code_writes.txt"), lines,
                        ["code_ram writes started at play cycle first of the reply and complete by "
                         "deadline", "reply first deadline address word"])
