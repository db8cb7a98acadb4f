#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# expected_samples.py : reference samples with their places in each run
# ---------------------------------------------------------------------------
"""Writes PREFIX.tx0.hex and PREFIX.tx1.hex for the reset runs.

Each file holds the count of valid samples, then one entry a sample:
bit 63 marks the new chain's first sample at a cutover, bits 62:48 give the
run, bits 47:24 the sample's place in the run and bits 23:0 the tx word.
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import chain
import grades
import timeline as T

READINGS = 12


def read_program(path):
    lines = [line.strip() for line in open(path) if line.strip() and not line.startswith("//")]
    return [T.Step(T.Op(int(line[0:2], 16)), int(line[4:], 16), int(line[2:4], 16)) for line in lines]


def read_words(path):
    lines = [line.strip() for line in open(path) if line.strip() and not line.startswith("//")]
    return [int(line, 16) for line in lines[1:]]


def chain_entries(runs, fd_taps):
    """Entries of both chains. The run's place 0 is its first symbol."""
    entries = {0: [], 1: []}
    serving = None
    for run_index, run in enumerate(runs):
        first_sample = {}
        for chain_index in (0, 1):
            frames = [played.chain_frame() for played in run if played.chain == chain_index]
            if not frames:
                continue
            trace = chain.run_trace(frames, fd_taps)
            places = np.flatnonzero(trace.valid)
            first_sample[chain_index] = int(places[0])
            for place in places:
                word = chain.tx_word(trace.out_i[place], trace.out_q[place])
                entries[chain_index].append([False, run_index, int(place), word])

        # The chain that starts a run after the other chain served, or that
        # takes over inside the run, marks its first sample.
        for chain_index in sorted(first_sample, key=first_sample.get):
            if serving is not None and chain_index != serving:
                for entry in entries[chain_index]:
                    if entry[1] == run_index:
                        entry[0] = True
                        break
            serving = chain_index
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stim", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, help="prefix of the files written")
    parser.add_argument("--same-as", help="prefix of expected files whose words must be the same")
    parser.add_argument("--fd-taps", type=int, default=chain.design_fd_taps())
    parser.add_argument("--grade", choices=sorted(grades.PERIOD_NS),
                        help="read the timing over the speed grade's clk_dac periods")
    arguments = parser.parse_args()

    # A grade's runs are at the envelope's short end, which the corner reading
    # takes exactly.
    if arguments.grade:
        T.PERIOD_NS = grades.PERIOD_NS[arguments.grade]
    result = T.expected(read_program(arguments.stim), READINGS, corner=arguments.grade is not None)
    entries = chain_entries(result.runs, arguments.fd_taps)

    for chain_index in (0, 1):
        words = [entry[3] for entry in entries[chain_index]]
        if arguments.same_as:
            reference = read_words("%s.tx%d.hex" % (arguments.same_as, chain_index))
            if words != reference:
                sys.exit("tx%d: the model's %d samples differ from the %d of %s.tx%d.hex"
                         % (chain_index, len(words), len(reference), arguments.same_as, chain_index))
        lines = ["%016X" % len(words)]
        for handover, run_index, place, word in entries[chain_index]:
            lines.append("%016X" % ((int(handover) << 63) | (run_index << 48) | (place << 24) | word))
        pathlib.Path("%s.tx%d.hex" % (arguments.out, chain_index)).write_text("\n".join(lines) + "\n")
        handovers = sum(1 for entry in entries[chain_index] if entry[0])
        print("tx%d: %d samples in %d runs, %d cutovers" % (chain_index, len(words),
              len({entry[1] for entry in entries[chain_index]}), handovers))


if __name__ == "__main__":
    main()
