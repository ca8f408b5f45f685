#!/usr/bin/env python3
# Traffic cases of the design review's throughput findings, outside the bench's own runs
#
# model/gen_review_cases.py [NAME...] writes each case into CASE_DIR (default
# build/review_cases). tests/review/run.sh generates them and runs each through the
# testbench as +test=workload, which measures coded bits a cycle between the START and
# STOP records and checks every egress word against the reference model.

import os
import sys

import gen_cases
import trch_model as model
from gen_cases import Script
from trch_model import CONVOLUTIONAL_HALF, TURBO

CASE_DIRECTORY = os.environ.get("CASE_DIR") or os.path.join(
    os.path.dirname(os.path.abspath(__file__)), "..", "build", "review_cases")


def cells_of_turbo(script, per_cell, allocation):
    """Four cells of 2,160 bits a frame, each with per_cell turbo TrCHs of 8-frame
    TTIs in the cell's own TTI buffer."""
    numbers = []
    for cell in range(4):
        script.cell(cell, 2160, 68 * cell, 0x101 * (cell + 1) & 0x3FF, 0)
        for slot in range(per_cell):
            number = per_cell * cell + slot
            words = allocation // 32
            script.trch(number, cell, slot, 8, TURBO, 16, cell, words * slot, allocation)
            numbers.append(number)
    script.flags()
    return numbers


def whole_ttis(script, numbers, size):
    """Each TTI of one transport block sent whole, one after another, as a MAC that
    sends one TTI at a time does; the window runs from the first word until every
    lane is idle."""
    burst = sum(script.coded(number, 1, size) for number in numbers)
    script.start(burst)
    for number in numbers:
        script.tti(number, 0, 1, size)
    script.stop()
    script.flags()
    offsets = {0: 0, 1: 3, 2: 7, 3: 11}
    script.frames([0, 1, 2, 3], 0, 7, offsets=offsets,
                  hooks={(0, 0, 1): lambda: script.flags("eg_unbuilt")})
    script.flags("tti_missing")


def review_s7():
    script = Script("review_s7", 21, "design review S7: one turbo TTI of three 3,097-bit "
                    "blocks with a 24-bit CRC, two code blocks of K = 4,682 that each take the "
                    "whole code-block memory, word 48 of the second block straddling them")
    script.cell(0, 16380, 0, 0x155, 0)
    script.trch(0, 0, 0, 1, TURBO, 24, 0, 0, 16380)
    script.flags()
    script.tti(0, 0, 3, 3097)
    script.idle()
    script.flags()
    # the slot-0 request of frame 0 also builds frame 1, which has no TTI
    script.frames([0], 0, 0, hooks={(0, 0, 1): lambda: script.flags("eg_unbuilt", "tti_missing")})
    script.flags()
    return script


def review_s8():
    script = Script("review_s8", 22, "design review S8: twelve single-block turbo TTIs of "
                    "K = 2,000 (1,984 bits and a 16-bit CRC), each sent whole, back to back")
    whole_ttis(script, cells_of_turbo(script, 3, 5120), 1984)
    return script


def review_s9():
    script = Script("review_s9", 23, "design review S9: eight single-block turbo TTIs of "
                    "K = 4,496 (4,480 bits and a 16-bit CRC), above 4,096 and so without double "
                    "buffering, each sent whole, back to back")
    whole_ttis(script, cells_of_turbo(script, 2, 8192), 4480)
    return script


def review_s11():
    script = Script("review_s11", 24, "design review S11: a TTI closed by tti_late at its first "
                    "build while its last word is held, because its lane already holds three TTIs")
    script.cell(0, 2160, 0, 0x0AA, 0)
    script.cell(1, 600, 68, 0x0F0, 0)
    for lane in range(model.LANES):
        script.trch(lane, 1, lane, 1, TURBO, 16, lane, 0, 9088)
    script.trch(8, 0, 0, 1, CONVOLUTIONAL_HALF, 16, 3, 0, 640)
    script.trch(9, 0, 1, 1, CONVOLUTIONAL_HALF, 16, 3, 20, 640)
    script.flags()

    # a long turbo block on every lane, then TrCH 8 for CFN 2 and TrCH 9 for CFN 1,
    # both taken by lane 0, the lowest working lane, which then holds three TTIs
    for lane in range(model.LANES):
        script.tti(lane, 0, 1, 3000)
    script.tti(8, 2, 1, 200)
    packet = script.tti(9, 1, 1, 200, send=0)[0]
    script.send(packet[:-1], last_on=-1)

    # lane 0 holds the last word of TrCH 9 while it codes its turbo block, and the
    # slot-0 request of frame 0 builds frame 1 with TrCH 9 still being written. The
    # model takes the word after the build.
    script.send_later(packet[-1], 1)
    script.request(0, 0, 0)
    script.join()
    script.idle()
    script.flags("eg_unbuilt", "tti_late", "tti_missing")

    # frame 1 carries DTX for TrCH 9, and frame 2 the data of TrCH 8
    script.frames([0], 1, 2, bootstrap=False)
    script.flags("tti_missing")
    return script


CASES = [review_s7, review_s8, review_s9, review_s11]


def main(names):
    gen_cases.CASE_DIRECTORY = CASE_DIRECTORY
    os.makedirs(CASE_DIRECTORY, exist_ok=True)
    for case in CASES:
        if names and case.__name__ not in names:
            continue
        script = case()
        path = script.write()
        print("%s: %d records, about %d cycles, burst of %s coded bits" % (
            os.path.relpath(path), len(script.records), script.cycles, script.burst_bits), flush=True)


if __name__ == "__main__":
    main(sys.argv[1:])
