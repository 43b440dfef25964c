#!/usr/bin/env python3
import argparse
import os
import re
import shutil


def write(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write("".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    partition = open(args.partition).readlines()
    top = open(args.top).readlines()
    cases = []

    def case(name, expected, **overrides):
        cases.append(f"{name} FAIL gate table: {expected}\n")
        write(os.path.join(args.out, f"{name}.args"),
              [" ".join(f"GATE_TABLE_{key.upper()}={value}" for key, value in overrides.items()) + "\n"])

    # a bank that the map does not know
    index = next(number for number, line in enumerate(top) if "u_window.window_count:" in line)
    gate = top[index].split("\t")[0]
    renamed = top[:index] + [top[index].replace("u_window.window_count:", "u_window.frame_count:")] + top[index + 1:]
    write(os.path.join(args.out, "unknown_bank", "aligner.tsv"), renamed)
    case("unknown_bank", f"bank u_window.frame_count of {gate} (top) has no entry in the table's map",
         top=os.path.join(args.out, "unknown_bank", "aligner.tsv"))

    # a map entry that no gate serves any more
    kept = [line for line in partition if "u_fifo.entries:" not in line]
    write(os.path.join(args.out, "stale_entry", "band.tsv"), kept)
    case("stale_entry", "no gate of the partition serves u_fifo.entries, which the table's map lists",
         partition=os.path.join(args.out, "stale_entry", "band.tsv"))

    # a correlator bank moved onto the free clock
    free = next(line.split("\t")[1] for line in top[1:] if "u_window.window_count:" in line)
    index = next(number for number, line in enumerate(top) if "u_adapt.u_lms.spread:" in line)
    fields = top[index].split("\t")
    fields[1] = free
    write(os.path.join(args.out, "wrong_clock", "aligner.tsv"), top[:index] + ["\t".join(fields)] + top[index + 1:])
    case("wrong_clock", f"clock net {free} of the top feeds banks of correlator gate domain, ungated clk_smp",
         top=os.path.join(args.out, "wrong_clock", "aligner.tsv"))

    # a line cut short
    short = partition[1].rstrip("\n").rsplit("\t", 1)[0]
    write(os.path.join(args.out, "short_line", "band.tsv"), partition[:1] + [short + "\n"] + partition[2:])
    case("short_line", f"{os.path.join(args.out, 'short_line', 'band.tsv')} line 2: cannot read '{short}'",
         partition=os.path.join(args.out, "short_line", "band.tsv"))

    # a source line moved by an added comment
    source = os.path.join(args.out, "moved_line", "source")
    shutil.copytree(os.path.join(args.source, "rtl"), os.path.join(source, "rtl"))
    path = os.path.join(source, "rtl", "band", "band_edge_sum.sv")
    lines = open(path).readlines()
    write(path, lines[:30] + ["  // the sample register\n"] + lines[30:])
    case("moved_line", "u_edges.u_sum_lo_i.edge_sample: line 40 of rtl/band/band_edge_sum.sv no longer holds "
         "'else if (last)'", source=source)

    # a missing input
    missing = os.path.join(args.out, "missing", "band.tsv")
    case("missing", f"[Errno 2] No such file or directory: '{missing}'", partition=missing)

    # a committed total edited by hand
    doc = open(args.doc).readlines()
    index = max(number for number, line in enumerate(doc) if line.lstrip().startswith("Total"))
    total = re.sub(r"(\d+)$", lambda match: str(int(match.group(1)) + 1), doc[index].rstrip("\n")) + "\n"
    if total == doc[index]:
        raise SystemExit(f"make_cases: no total of flops in {args.doc} line {index + 1}")
    edited = doc[:index] + [total] + doc[index + 1:]
    edited_path = os.path.join(args.out, "edited_gates-2.3.rst")
    write(edited_path, edited)
    case("edited_doc", f"{edited_path} differs from the synthesized netlists, run make gate-table", doc=edited_path)

    write(os.path.join(args.out, "expected.txt"), cases)
    print(f"gate table cases: {len(cases)} bad inputs in {args.out}")


if __name__ == "__main__":
    main()
