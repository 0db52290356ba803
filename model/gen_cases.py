#!/usr/bin/env python3
# Testbench case generator

import math
import os
import sys
from dataclasses import dataclass, field

import numpy as np

import lte
import ncs_model as model
from downlink import CellSignal, received_frame

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# Timeline estimate for window placement (core cycles per sample beat at full rate)
CYCLES_PER_BEAT = 1000 / 245.76
GENERATION_CYCLES = model.HYPOTHESES * model.REF_LENGTH + 1000
LAG_CYCLES = 2 * model.PASSES * 32
CONFIRM_CYCLES = model.RANKS * 500 + 200
ACCEPT_MARGIN = 128
FIRST_WINDOW = 1536
SLACK = 1.3


@dataclass
class Request:
    command: model.Command
    beat: int = 0


@dataclass
class Case:
    name: str
    covers: str
    cells: list
    requests: list
    seed: int
    noise_db: float = -15.0
    rms: float = 24.0
    clip_gain: float = 1.0
    minimum_beats: int = 0
    notes: list = field(default_factory=list)
    checks: list = field(default_factory=list)


def mode_of(cell):
    return model.MODES[(cell.tdd, cell.extended)]


def frame_start_for(tdd, extended, window_start, lag, timing):
    mode = model.MODES[(tdd, extended)]
    pss = lte.pss_useful_offset(tdd, extended) + timing * model.HALF_FRAME
    return (window_start + mode.window_offset + lag - mode.nominal_lag - pss) % model.GRID


def aim(cell, lag, timing, tag, lag_lo, lag_hi, carrier=0):
    mode = mode_of(cell)
    pss_pos = (cell.pss_position(5 * timing) + mode.nominal_lag - lag) % model.GRID
    return model.Command(tag=tag, carrier=carrier, nid2=cell.nid2,
                         pss_pos=pss_pos, duplex=cell.tdd, cp=cell.extended,
                         lag_lo=lag_lo, lag_hi=lag_hi)


def expect(tag, pci, lag, timing, confirmed=1, rank=None):
    return ("cell", tag, pci, lag, timing, confirmed, rank)


def expect_unconfirmed(tag, pci):
    return ("unconfirmed", tag, pci)


# Estimate acceptance and capture times
def next_beat(beat, position):
    return beat + (position - beat) % model.GRID


def schedule(requests, slack):
    set_free = [0.0, 0.0]
    processing_end = 0.0
    accepted_last = 0.0
    last_nid2 = None
    timeline = []
    for request in requests:
        command = request.command
        if not command.in_range():
            accepted_last = max(accepted_last, request.beat)
            timeline.append((command.tag, accepted_last, None, None))
            continue

        slot = 0 if set_free[0] <= set_free[1] else 1
        accepted = max(request.beat, set_free[slot], accepted_last)
        accepted_last = accepted
        start_a, start_b = command.window_starts()
        ready = accepted + ACCEPT_MARGIN
        captured = max(next_beat(ready, start_a), next_beat(ready, start_b)) + model.WINDOW

        cycles = (command.lag_hi - command.lag_lo + 1) * LAG_CYCLES + CONFIRM_CYCLES
        if command.nid2 != last_nid2:
            cycles += GENERATION_CYCLES
        last_nid2 = command.nid2
        processing_end = max(captured, processing_end) + slack * cycles / CYCLES_PER_BEAT
        set_free[slot] = processing_end
        timeline.append((command.tag, accepted, captured, processing_end))
    return timeline


# Case definitions
def fdd_cell(pci, **options):
    return CellSignal(pci=pci, tdd=0, extended=0, frame_start=0, gains=options.pop("gains", (1.0, 0.6j)), **options)


def place(cell, window_start, lag, timing):
    cell.frame_start = frame_start_for(cell.tdd, cell.extended, window_start, lag, timing)
    return cell


def follow(cell, reference, lag_shift):
    cell.frame_start = (reference.frame_start + lag_shift) % model.GRID
    return cell


def case_workload():
    first = place(fdd_cell(3 * 41 + 1, gains=(0.9, -0.5 + 0.5j), seed=11), FIRST_WINDOW, 518, 0)
    second = place(fdd_cell(3 * 97 + 1, gains=(0.4 + 0.7j, 0.8), seed=12), FIRST_WINDOW + 1024, 631, 1)
    requests = [
        Request(aim(first, 518, 0, 1, 515, 522, carrier=1)),
        Request(aim(second, 631, 1, 2, 627, 634, carrier=2)),
    ]

    # Start the third capture after the first set is released, with slack
    released = min(entry[3] for entry in schedule(requests, SLACK))
    third_start = int(math.ceil((released + ACCEPT_MARGIN) / 64) * 64)
    third = place(fdd_cell(3 * 150 + 2, gains=(-0.7j, 0.7 - 0.2j), seed=13), third_start % model.GRID, 405, 0)
    requests.append(Request(aim(third, 405, 0, 3, 403, 410, carrier=3)))
    return Case(
        "workload",
        "Three candidates back to back with 8-lag windows that start off word boundaries. The second repeats "
        "the PSS identity of the first, so its references are reused, and the third changes it. "
        "Used for the throughput figure.",
        [first, second, third], requests, seed=101,
        notes=[f"The third command waits for the first capture set. Its A window starts at beat {third_start}, "
               "so it must be accepted before then."],
        checks=[expect(1, first.pci, 518, 0, rank=0), expect(2, second.pci, 631, 1, rank=0),
                expect(3, third.pci, 405, 0, rank=0)])


def case_mode(name, tdd, extended, pci, outside_pci, seed):
    mode = model.MODES[(tdd, extended)]
    cell = CellSignal(pci=pci, tdd=tdd, extended=extended, frame_start=0, gains=(0.8 - 0.3j, 0.5j), seed=seed)
    place(cell, FIRST_WINDOW + (mode.lag_max - mode.lag_min), mode.lag_min, 0)
    outside = CellSignal(pci=outside_pci, tdd=tdd, extended=extended, frame_start=0,
                         gains=(0.6, -0.6 - 0.4j), level_db=3.0, seed=seed + 1)
    follow(outside, cell, 40)
    requests = [
        Request(aim(cell, mode.lag_min, 0, 4, mode.lag_min, mode.lag_min + 7, carrier=5)),
        Request(aim(cell, mode.lag_max, 1, 5, mode.lag_max - 7, mode.lag_max, carrier=6)),
    ]
    return Case(
        name,
        f"{mode.name}. One cell at the lowest lag of the mode ({mode.lag_min}, first lag of the window, frame "
        f"timing 0) and at the highest ({mode.lag_max}, last lag, frame timing 1), confirmed on CRS both times. "
        "A second cell, 3 dB stronger and 40 samples later, lies outside both windows and is not confirmed.",
        [cell, outside], requests, seed=seed + 100,
        checks=[expect(4, cell.pci, mode.lag_min, 0, rank=0), expect(5, cell.pci, mode.lag_max, 1, rank=0),
                expect_unconfirmed(4, outside.pci), expect_unconfirmed(5, outside.pci)])


def case_three_cells():
    strong = place(fdd_cell(3 * 12, gains=(0.7, 0.7j), seed=21), FIRST_WINDOW, 517, 0)
    other = follow(fdd_cell(3 * 77, gains=(-0.5 + 0.5j, 0.9), seed=22), strong, 2)
    weak = follow(fdd_cell(3 * 140, gains=(0.6 - 0.6j, -0.8), level_db=-6.0, seed=23), strong, 5)
    requests = [Request(aim(strong, 517, 0, 7, 516, 523, carrier=4))]
    return Case(
        "three_cells",
        "Two cells of equal strength and a third 6 dB weaker, all with one PSS identity and within one lag "
        "window. All three are reported, each once, at its own lag.",
        [strong, other, weak], requests, seed=121, noise_db=-20.0, rms=30.0,
        checks=[expect(7, strong.pci, 517, 0), expect(7, other.pci, 519, 0), expect(7, weak.pci, 522, 0)])


def case_bad_fields():
    cell = place(fdd_cell(3 * 64 + 1, seed=31), FIRST_WINDOW, 520, 0)
    good = aim(cell, 520, 0, 20, 519, 520, carrier=7)

    def variant(tag, **fields):
        values = dict(good.__dict__)
        values.update(tag=tag, **fields)
        return model.Command(**values)

    bad = [
        variant(10, nid2=3),
        variant(11, pss_pos=38400),
        variant(12, pss_pos=0xFFFF),
        variant(13, lag_lo=273),
        variant(14, lag_hi=770),
        variant(15, lag_lo=600, lag_hi=599),
        variant(16, duplex=1, cp=0, lag_lo=490, lag_hi=494),
        variant(17, duplex=0, cp=1, lag_lo=319, lag_hi=330),
        variant(18, duplex=1, cp=1, lag_lo=450, lag_hi=450),
        variant(19, lag_lo=1023, lag_hi=1023),
    ]
    for command in bad:
        assert not command.in_range()
    return Case(
        "bad_fields",
        "Ten commands with one field out of range each (PSS identity 3, PSS positions 38400 and 65535, a lag "
        "outside the range in each of the four modes, lag 1023, first lag after last lag), then a good "
        "command that completes. Each bad command gets one flagged result.",
        [cell], [Request(command) for command in bad] + [Request(good)], seed=131,
        checks=[expect(20, cell.pci, 520, 0, rank=0)])


def case_held_sets():
    first = place(fdd_cell(3 * 20 + 1, gains=(0.8, 0.4j), seed=321), FIRST_WINDOW, 433, 0)
    second_window = FIRST_WINDOW + model.WINDOW + 256
    second = place(fdd_cell(3 * 71 + 1, gains=(0.5 - 0.5j, 0.7), seed=322), second_window, 602, 1)
    requests = [
        Request(aim(first, 433, 0, 26, 433, 433, carrier=1)),
        Request(aim(second, 602, 1, 27, 602, 602, carrier=2)),
    ]

    # Capture the third in the second frame, since it waits for the first set
    released = min(entry[3] for entry in schedule(requests, SLACK))
    third_window = FIRST_WINDOW + 512
    third_start = model.GRID + third_window
    assert third_start > released + ACCEPT_MARGIN
    third = place(fdd_cell(3 * 130 + 1, gains=(0.6j, -0.7 + 0.3j), seed=323), third_window, 520, 0)
    requests.append(Request(aim(third, 520, 0, 28, 520, 520, carrier=3)))
    return Case(
        "held_sets",
        "Three one-lag candidates with one PSS identity, all presented at beat 0. The first two hold both "
        "capture sets, so the third waits at the command port until the last beat of the first result is "
        "taken, and it is captured in the second frame. The testbench slows and holds the result port "
        "during these results.",
        [first, second, third], requests, seed=331,
        notes=[f"The third command must be accepted before beat {third_start}, where its A window starts "
               f"in the second frame, and its capture ends at beat {third_start + model.HALF_FRAME + model.WINDOW}."],
        minimum_beats=third_start + model.HALF_FRAME + model.WINDOW,
        checks=[expect(26, first.pci, 433, 0, rank=0), expect(27, second.pci, 602, 1, rank=0),
                expect(28, third.pci, 520, 0, rank=0)])


def case_lag_single():
    first = CellSignal(pci=3 * 33, tdd=1, extended=1, frame_start=0, gains=(0.9j, 0.4), seed=41)
    place(first, FIRST_WINDOW, 0, 0)
    second = CellSignal(pci=3 * 160 + 2, tdd=1, extended=1, frame_start=0, gains=(0.5, 0.5 + 0.5j), seed=42)
    place(second, FIRST_WINDOW + 2048, 449, 1)
    requests = [
        Request(aim(first, 0, 0, 8, 0, 0)),
        Request(aim(second, 449, 1, 9, 449, 449, carrier=2)),
    ]
    return Case(
        "lag_single",
        "TDD extended CP. Two one-lag windows at both ends of the lag range (0 and 449). The PSS identity "
        "changes from 0 to 2 between the candidates, so the references are generated again.",
        [first, second], requests, seed=141,
        checks=[expect(8, first.pci, 0, 0, rank=0), expect(9, second.pci, 449, 1, rank=0)])


def case_lag_full():
    mode = model.MODES[(1, 1)]
    cell = CellSignal(pci=3 * 90 + 1, tdd=1, extended=1, frame_start=0, gains=(0.7, -0.3 + 0.6j), seed=51)
    place(cell, FIRST_WINDOW, 301, 1)
    other = CellSignal(pci=3 * 5 + 1, tdd=1, extended=1, frame_start=0, gains=(0.6j, 0.6), level_db=-3.0,
                       seed=52)
    follow(other, cell, 37 - 301)
    requests = [Request(aim(cell, 301, 1, 11, mode.lag_min, mode.lag_max, carrier=1))]
    cycles = GENERATION_CYCLES + (mode.lag_max - mode.lag_min + 1) * LAG_CYCLES + CONFIRM_CYCLES
    return Case(
        "lag_full",
        "TDD extended CP with the widest lag window of that mode (0 to 449, 450 lags) and two cells at lags "
        f"37 and 301. The sweep alone takes about {450 * LAG_CYCLES:,} core cycles, so this case runs "
        "apart from the short set.",
        [cell, other], requests, seed=151,
        notes=[f"Core cycles after the capture, estimated: {cycles:,} (generation, 450 lags, confirmation)."],
        checks=[expect(11, cell.pci, 301, 1, rank=0), expect(11, other.pci, 37, 1)])


def case_full_scale():
    cell = place(fdd_cell(3 * 35 + 0, gains=(1.0, 1.0j), seed=61), FIRST_WINDOW, 520, 0)
    requests = [Request(aim(cell, 520, 0, 12, 517, 524, carrier=3))]
    return Case(
        "full_scale",
        "One cell driven far into saturation, so most samples are -128 or 127. Its subframe-0 SSS "
        "(group 35, PSS identity 0) has the most levels of magnitude 3 of all 1,008 SSS references, so its "
        "energy passes 2**33 and the 24-bit score wraps: the design reports the score modulo 2**24.",
        [cell], requests, seed=161, noise_db=-40.0, rms=24.0, clip_gain=40.0,
        checks=[("wrap", 12)])


def case_b_first():
    cell = place(fdd_cell(3 * 3 + 0, gains=(0.3 + 0.8j, 0.7), seed=71), FIRST_WINDOW, 601, 1)
    requests = [Request(aim(cell, 601, 1, 13, 598, 605, carrier=4), beat=FIRST_WINDOW + model.WINDOW + 512)]
    return Case(
        "b_first",
        "The command is presented after its A window has passed on the sample counter, so window B is "
        "captured first and A one frame later. The result is the same as with A first.",
        [cell], requests, seed=171,
        checks=[expect(13, cell.pci, 601, 1, rank=0)])


def case_resets():
    cell = place(fdd_cell(3 * 100 + 1, gains=(0.6, 0.6 - 0.6j), seed=81), FIRST_WINDOW, 522, 0)
    requests = [Request(aim(cell, 522, 0, 14, 521, 523, carrier=5))]
    second_frame = model.GRID + FIRST_WINDOW
    return Case(
        "resets",
        "One short candidate over two frames of samples. The testbench resets the design during this "
        "candidate (for example a core reset during reference generation) and presents the same command "
        "again, which must give the same result.",
        [cell], requests, seed=181,
        notes=[f"A repeat accepted before beat {second_frame} captures in the second frame and finishes "
               f"capturing at beat {second_frame + model.HALF_FRAME + model.WINDOW}."],
        minimum_beats=second_frame + model.HALF_FRAME + model.WINDOW,
        checks=[expect(14, cell.pci, 522, 0, rank=0)])


# Clock gate case, under the name that the bench's reset_all run loads
def case_gates():
    first = place(fdd_cell(3 * 52 + 2, gains=(0.8, 0.3 - 0.6j), seed=301), FIRST_WINDOW, 433, 0)
    second_window = FIRST_WINDOW + model.WINDOW + 256
    second = place(fdd_cell(3 * 119 + 2, gains=(-0.4 + 0.6j, 0.7), seed=302), second_window, 701, 1)
    second_command = aim(second, 701, 1, 23, 700, 701, carrier=2)

    # Present the second command as the first A window ends, and the out-of-range pair once both sets are held
    requests = [
        Request(aim(first, 433, 0, 22, 433, 433, carrier=1)),
        Request(second_command, beat=FIRST_WINDOW + model.WINDOW),
        Request(model.Command(**dict(second_command.__dict__, tag=24, lag_lo=701, lag_hi=700)), beat=second_window),
        Request(model.Command(**dict(second_command.__dict__, tag=25, carrier=3, nid2=3)), beat=second_window),
    ]
    return Case(
        "gates/full_scale",
        "Clock gate case, under the name that the reset_all run loads. Two candidates with one PSS identity, a "
        "one-lag window and then a two-lag window that starts off a word boundary, so the second sweep follows "
        "the first candidate's last CRS pass at once with its references reused. The second command is "
        "presented as the first A window ends, and two out-of-range commands wait while both capture sets are "
        "held, so the first is taken as soon as the last beat of the first result frees its set.",
        [first, second], requests, seed=311,
        checks=[expect(22, first.pci, 433, 0, rank=0), expect(23, second.pci, 701, 1, rank=0)])


def gate_cases():
    return [case_gates()]


def all_cases():
    return [
        case_workload(),
        case_mode("fdd_normal", 0, 0, 3 * 17 + 0, 3 * 150 + 0, 201),
        case_mode("fdd_extended", 0, 1, 3 * 58 + 1, 3 * 3 + 1, 211),
        case_mode("tdd_normal", 1, 0, 3 * 122 + 2, 3 * 40 + 2, 221),
        case_mode("tdd_extended", 1, 1, 3 * 167 + 0, 3 * 88 + 0, 231),
        case_three_cells(),
        case_bad_fields(),
        case_held_sets(),
        case_lag_single(),
        case_lag_full(),
        case_full_scale(),
        case_b_first(),
        case_resets(),
    ]


# Check the model outcome against what the case was built for
def verify(case, outcomes):
    by_tag = {outcome.command.tag: outcome for outcome in outcomes}
    for check in case.checks:
        outcome = by_tag[check[1]]
        cells = {cell.pci: cell for cell in outcome.cells}
        if check[0] == "cell":
            _, tag, pci, lag, timing, confirmed, rank = check
            cell = cells.get(pci)
            assert cell is not None, f"{case.name}: tag {tag} does not report PCI {pci}"
            assert (cell.lag, cell.timing, cell.confirmed) == (lag, timing, confirmed), \
                f"{case.name}: tag {tag} PCI {pci} gives lag {cell.lag} timing {cell.timing} confirmed {cell.confirmed}"
            assert rank is None or cell.rank == rank, f"{case.name}: tag {tag} PCI {pci} at rank {cell.rank}"
        elif check[0] == "wrap":
            peak = outcome.sweep.peak_energy >> model.SCORE_SHIFT
            assert peak >= 1 << 24, f"{case.name}: tag {check[1]} peaks at score {peak}, which does not wrap"
        else:
            _, tag, pci = check
            cell = cells.get(pci)
            assert cell is None or not cell.confirmed, f"{case.name}: tag {tag} confirms PCI {pci}"
        groups = [cell.group for cell in outcome.cells]
        assert len(groups) == len(set(groups)), f"{case.name}: tag {tag} repeats a group"


# File writers
def sample_word(frame, position):
    word = 0
    for antenna in (0, 1):
        i_part, q_part = frame[position, antenna]
        word |= ((int(q_part) & 0xFF) << 8 | (int(i_part) & 0xFF)) << (16 * antenna)
    return word


def stream_length(case):
    beats = case.minimum_beats
    for slack in (1.0, SLACK):
        for _, _, captured, _ in schedule(case.requests, slack):
            if captured is not None:
                beats = max(beats, captured)
    return int(math.ceil((beats + 256) / 256) * 256)


def describe_command(command):
    if not command.in_range():
        return (f"tag {command.tag}: out of range (nid2 {command.nid2}, pss_pos {command.pss_pos}, "
                f"duplex {command.duplex}, cp {command.cp}, lags {command.lag_lo}..{command.lag_hi})")
    start_a, start_b = command.window_starts()
    return (f"tag {command.tag}: {command.mode.name}, nid2 {command.nid2}, pss_pos {command.pss_pos}, "
            f"lags {command.lag_lo}..{command.lag_hi}, windows A {start_a} B {start_b}")


def write_case(case, directory):
    frame = received_frame(case.cells, case.noise_db, case.rms, case.seed, case.clip_gain)
    outcomes = [model.run_command(request.command, frame) for request in case.requests]
    verify(case, outcomes)

    beats = stream_length(case)
    os.makedirs(directory, exist_ok=True)
    words = [sample_word(frame, position) for position in range(model.GRID)]
    with open(os.path.join(directory, "samples.hex"), "w") as handle:
        handle.write("".join(f"{(1 if beat % model.GRID == 0 else 0) << 32 | words[beat % model.GRID]:09x}\n"
                             for beat in range(beats)))
    with open(os.path.join(directory, "commands.hex"), "w") as handle:
        handle.write("".join(f"{request.beat << 48 | request.command.encode():020x}\n"
                             for request in case.requests))
    expected = [beat for outcome in outcomes for beat in outcome.beats]
    with open(os.path.join(directory, "expected.hex"), "w") as handle:
        handle.write("".join(f"{beat:016x}\n" for beat in expected))
    with open(os.path.join(directory, "count.hex"), "w") as handle:
        handle.write(f"{beats:08x}\n{len(case.requests):08x}\n{len(expected):08x}\n")

    # Write the human-readable summary
    saturated = np.mean((frame == -128) | (frame == 127))
    lines = [f"Case {case.name}, written by model/gen_cases.py. Do not edit by hand.", "",
             case.covers, "",
             f"Sample beats {beats}, commands {len(case.requests)}, expected beats {len(expected)}.",
             f"Noise seed {case.seed}, noise {case.noise_db} dB relative to a unit cell, level {case.rms} LSB rms (complex)"
             f" times {case.clip_gain}, saturated components {100 * saturated:.1f}%.",
             "s_axis_tuser is set on every beat whose index is a multiple of 38400.", "", "Cells:"]
    for cell in case.cells:
        mode = model.MODES[(cell.tdd, cell.extended)]
        lines.append(f"  PCI {cell.pci} (group {cell.group}, nid2 {cell.nid2}), {mode.name}, frame start "
                     f"{cell.frame_start}, level {cell.level_db} dB, gains {cell.gains}, data load {cell.load}")
    lines += ["", "Commands (presented at beat):"]
    for request in case.requests:
        lines.append(f"  beat {request.beat}: {describe_command(request.command)}")
    lines += ["", "Estimated timeline in beats (accepted, capture done, set released), at full beat rate:"]
    for slack in (1.0, SLACK):
        lines.append(f"  processing time x{slack}:")
        for tag, accepted, captured, released in schedule(case.requests, slack):
            if captured is None:
                lines.append(f"    tag {tag}: flagged, accepted at {accepted:.0f}")
            else:
                lines.append(f"    tag {tag}: accepted {accepted:.0f}, captured {captured:.0f}, "
                             f"released {released:.0f}")
    if case.notes:
        lines += [""] + case.notes
    lines += ["", "Expected results:"]
    for outcome in outcomes:
        command = outcome.command
        if not outcome.cells:
            lines.append(f"  tag {command.tag}: flagged")
            continue
        lines.append(f"  tag {command.tag}: peak E {outcome.sweep.peak_energy} "
                     f"(score {outcome.sweep.peak_energy >> model.SCORE_SHIFT}, "
                     f"{outcome.sweep.peak_energy / 2 ** 33:.3f} of 2^33)")
        for cell in outcome.cells:
            lines.append(f"    rank {cell.rank}: PCI {cell.pci} lag {cell.lag} timing {cell.timing} "
                         f"sss {cell.sss_score} crs {cell.crs_score} confirmed {cell.confirmed}")
    with open(os.path.join(directory, "info.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return beats, len(case.requests), len(expected), outcomes


README_HEAD = """\
Testbench cases
===============

Each directory holds one case for the top-level testbench: a received signal, the commands and the
results that the reference model expects. Every file in these directories is written by
``model/gen_cases.py`` from fixed seeds, so you regenerate them with ``python3 model/gen_cases.py``
and never edit them by hand. Each directory's ``info.txt`` lists the cells, the commands, an
estimated timeline and the expected results in readable form. The model's own tests run with
``python3 -m unittest discover model``.

Signal
------

Each cell is an LTE downlink of the central six resource blocks at 3.84 Msps: 256-point OFDM
symbols with the cyclic prefixes of its duplex mode and CP length, PSS and SSS on their symbols,
CRS of antenna port 0 on every CRS symbol and QPSK data on about half of the other resource
elements. TDD cells use uplink-downlink configuration 1 with nine (normal CP) or eight (extended
CP) DwPTS symbols, and the uplink part is silent. Each cell has its own frame timing and a complex
gain per antenna. Noise is added, and the sum is scaled and rounded to signed 8 bits with
saturation. The signal repeats exactly every 38,400 samples, so a capture gives the same samples in
every frame, and the expected results do not depend on when a command is accepted, as long as
its capture finishes within the stream.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``samples.hex``
     - One beat per line, 9 hex digits. Bit 32 is ``s_axis_tuser``, bits 31:0 are ``s_axis_tdata``
       (``{ant1_q, ant1_i, ant0_q, ant0_i}``). Beats whose index is a multiple of 38,400 carry tuser.
   * - ``commands.hex``
     - One command per line, 20 hex digits. Bits 79:48 give the number of accepted beats after which
       the command is presented, bits 47:0 are ``cmd_data``.
   * - ``expected.hex``
     - One result beat per line, 16 hex digits, good commands in command order. A flagged result
       follows the results of the commands before it, although the design may return it earlier.
   * - ``count.hex``
     - Three hex lines: sample beats, commands and expected beats.
   * - ``info.txt``
     - Readable summary for people.

The expected results assume the reset value of the CRS threshold (4,096).

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 8 60

   * - Case
     - Sample beats
     - Commands
     - Result beats
     - Covers
"""

README_TAIL = """
Timing of captures
------------------

A command that waits for a capture set (the third one in ``workload``) is captured only if it is
accepted before its first window starts. ``info.txt`` gives the estimated acceptance at full beat
rate, once with the planned processing time and once with 30% more. Holding ``s_axis_tvalid`` low
for part of the time moves the acceptance to an earlier beat, so it only adds margin. In
``resets`` the stream covers two frames, and a repeated command that is accepted before beat 39,936
is captured in the second frame.

Score range
-----------

The 24-bit score is bits 32:9 of the antenna-summed energy, taken modulo 2\\ :sup:`24`. A lane's
sum is largest when every sample sits at full scale with the sign of its reference, and then
reaches 128 times the sum of the reference's level magnitudes. Over all 1,008 SSS references and
the 4,032 CRS references that the four modes use, that sum is at most 636, so a strong cell can
take the energy past 2\\ :sup:`33`. The cell of ``full_scale`` does, and its score wraps: the
expected results hold the wrapped value, as the design computes it, and the case records the
weakness of the plain modulo score.
"""


README_ECO_ENDPOINTS = """
ECO endpoint cases
------------------

``eco_endpoints/`` holds the self-test of ``scripts/eco_endpoints.py`` (``make
eco-endpoints-selftest``). Each case is a pair of small sign-off output folders, ``closed/`` and
``eco/``, with the timing tables (``sta.tsv``) of both modes at SS and FF and the ECO'd slice's
setup report at SS in func mode. It also holds a cone file in the form that
``scripts/eco_cone.tcl`` writes, so the self-test needs no OpenROAD, and ``expect.txt`` with the
exit status and a line that the run must print. Every file in the cases is written by
``python3 tests/cases/eco_endpoints/generate.py``.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Case
     - Exit
     - Contents
   * - ``good``
     - 0
     - Outside the cone, endpoints lose up to exactly 2 ps. Inside it, ``score_data[0]`` loses
       20 ps, and ``ring_over[0]`` exists in the ECO'd slice alone.
   * - ``loss_3ps``
     - 1
     - One endpoint outside the cone loses 3 ps of func setup slack.
   * - ``missing_mode``
     - 1
     - The ECO'd slice has no shift mode tables.
   * - ``bad_slack_line``
     - 1
     - A hold line of the closed slice lacks its startpoint field.
   * - ``unmatched_outside``
     - 1
     - An SRAM address pin outside the cone has a shift hold check in the closed slice only.
   * - ``missing_report``
     - 1
     - The ECO'd slice has no setup report.
"""


README_GATES = """
Clock gate case
---------------

``gates/`` is a second case root for the testbench's ``+cases`` argument. It holds the clock gate
case under the name ``full_scale``, which the ``reset_all`` run loads, so that run can be given
again over it. No score in the case comes near 2\\ :sup:`24`, so its expected results hold for the
wrapping and for the saturating score alike.
"""


def main():
    names = sys.argv[1:]
    rows = []
    for case in all_cases() + gate_cases():
        if names and case.name not in names:
            continue
        print(f"case {case.name}: generating", flush=True)
        beats, commands, results, outcomes = write_case(case, os.path.join(CASES_DIR, case.name))
        peak = max((outcome.sweep.peak_energy for outcome in outcomes if outcome.sweep), default=0)
        print(f"case {case.name}: {beats} sample beats, {commands} commands, {results} result beats, "
              f"peak score {peak >> model.SCORE_SHIFT}", flush=True)
        rows.append((case.name, beats, commands, results, case.covers))

    if not names:
        with open(os.path.join(CASES_DIR, "README.rst"), "w") as handle:
            handle.write(README_HEAD)
            for name, beats, commands, results, covers in rows:
                handle.write(f"   * - ``{name}``\n     - {beats:,}\n     - {commands}\n     - {results}\n"
                             f"     - {covers}\n")
            handle.write(README_GATES)
            handle.write(README_TAIL)
            handle.write(README_ECO_ENDPOINTS)
    print("done", flush=True)


if __name__ == "__main__":
    main()
