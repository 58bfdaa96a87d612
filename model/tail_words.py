#!/usr/bin/env python3

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hsdsch_model as model  # noqa: E402

WORD_BITS = 64
TAIL_TRIPLES = 4
STREAMS = ("sys", "p1", "p2")


# WORD ENDS

def word_ends(tb_bits, n_ir):
    """Stream lengths and the (block, triple, stream) at which each buffer word completes."""
    sizes = model.tb_sizes(tb_bits)
    span = sizes["K"] + TAIL_TRIPLES
    indices = list(range(sizes["N_sys"]))
    # The first stage run on stream indices instead of bits keeps the indices of the kept bits.
    kept = model.rm1(indices, indices, indices, n_ir)
    ends = []
    base = 0
    for stream, stream_indices in enumerate(kept):
        for rank, index in enumerate(stream_indices):
            if (base + rank) % WORD_BITS == WORD_BITS - 1:
                ends.append((index // span, index % span, stream))
        base += len(stream_indices)
    return [len(stream_indices) for stream_indices in kept], ends


# HOLDS IN A TAIL

def tail_holds(tb_bits, n_ir):
    """(block, position) for every word end at triple K - 2 + position, position -1 to 2, that another
    stream's word end meets at the same triple or the one before."""
    sizes = model.tb_sizes(tb_bits)
    size = sizes["K"]
    lengths, ends = word_ends(tb_bits, n_ir)
    streams_at = {}
    for block, triple, stream in ends:
        streams_at.setdefault((block, triple), set()).add(stream)
    holds = []
    for block in range(sizes["C"]):
        for triple in range(size - 2, size + 2):
            here = streams_at.get((block, triple), set())
            before = streams_at.get((block, triple - 1), set())
            if here and len(here | before) > 1:
                holds.append((block, triple - size + 1))
    return sizes, lengths, holds


def check_n_ir(tb_bits, n_ir):
    n_sys = model.tb_sizes(tb_bits)["N_sys"]
    if not n_sys <= n_ir <= model.N_IR_MAX or (model.REJECT_NIR_SYS_PLUS_ONE and n_ir == n_sys + 1):
        raise ValueError("N_IR %d is not admitted for a %d-bit TB (N_sys %d)" % (n_ir, tb_bits, n_sys))


def describe(tb_bits, n_ir):
    check_n_ir(tb_bits, n_ir)
    sizes, lengths, holds = tail_holds(tb_bits, n_ir)
    text = "%5d %5d  C %d K %4d  N_sys %5d N_p1 %5d N_p2 %5d  " % (
        tb_bits, n_ir, sizes["C"], sizes["K"], *lengths)
    if not holds:
        return text + "no hold in a tail", holds
    return text + ", ".join("block %d at %d" % hold for hold in holds), holds


# SCAN

def scan(tb_bits, shown):
    """The first N_IR values that give each block and tail position."""
    sizes = model.tb_sizes(tb_bits)
    low = sizes["N_sys"] + (2 if model.REJECT_NIR_SYS_PLUS_ONE else 0)
    high = min(sizes["N_TTI"] - 1, model.N_IR_MAX)
    found = {}
    for n_ir in range(low, high + 1):
        for hold in tail_holds(tb_bits, n_ir)[2]:
            found.setdefault(hold, []).append(n_ir)
    lines = ["%d bits, C %d K %d, N_IR %d to %d with first-stage puncturing" % (
        tb_bits, sizes["C"], sizes["K"], low, high)]
    for block, position in sorted(found):
        values = found[(block, position)]
        lines.append("block %d at %2d: %d values, first %s" % (
            block, position, len(values), " ".join(str(v) for v in values[:shown])))
    return "\n".join(lines)


# COMMAND LINE

def scenario_tbs(path):
    with open(path) as handle:
        items = json.load(handle)["items"]
    return [(item["tb"]["tb_bits"], item["tb"].get("n_ir", model.N_IR_MAX)) for item in items if "tb" in item]


def main():
    parser = argparse.ArgumentParser(description="Blocks whose tail triples meet two HARQ word ends of the first stage.")
    parser.add_argument("tbs", nargs="*", help="tb_bits,n_ir pairs or scenario files")
    parser.add_argument("--scan", type=int, help="list the N_IR values that give a hold in a tail for this TB size")
    parser.add_argument("--shown", type=int, default=5, help="N_IR values shown for each block and position")
    args = parser.parse_args()

    if args.scan:
        print(scan(args.scan, args.shown))
        return 0
    if not args.tbs:
        parser.error("no TB given")
    missing = 0
    for argument in args.tbs:
        if argument.endswith(".json"):
            pairs = scenario_tbs(argument)
        else:
            pairs = [tuple(int(value, 0) for value in argument.split(","))]
        for tb_bits, n_ir in pairs:
            text, holds = describe(tb_bits, n_ir)
            print(text)
            missing += not holds
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
