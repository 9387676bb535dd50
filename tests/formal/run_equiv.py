#!/usr/bin/env python3
"""Formal comparison of an RTL module with a copy that carries one mutant of the sign-off draw."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
DONE_LINE = re.compile(r"DONE \((PASS|FAIL|ERROR|UNKNOWN|TIMEOUT)")


class Mutant:
    def __init__(self, name, source, module, original, mutated, expect, environment=None,
                 depth=None, needs=(), cut=(), expose=(), harness=None, induction=None, on_mutant=False,
                 prove=None, role="DUT", partners=(), assertions=False):
        self.name = name
        self.source = source
        self.module = module
        self.original = original
        self.mutated = mutated
        self.expect = expect
        self.environment = environment
        self.depth = depth
        self.needs = needs
        self.cut = cut
        self.expose = expose
        self.harness = harness
        self.induction = induction
        self.on_mutant = on_mutant
        self.role = role
        self.partners = partners
        self.assertions = assertions
        self.prove = (expect in ("equivalent", "holds")) if prove is None else prove


# "equivalent" is proved from a start of zeros with every input free (abc pdr), or with the
# assumptions of ENVIRONMENT, each of which the specification guarantees. "differs" is shown by a
# trace (bounded check to DEPTH cycles), which says the mutant is no equivalence of its module and
# that any argument for it rests on how the module is driven. The unchanged copy must give no
# trace, so that a trace is not an artefact of the memories or the start state. With prove=True a
# "differs" entry runs the full proof and must fail, which shows that its environment still lets
# a real change through.
#
# CUT names memory wrappers that are taken out of both copies. Both copies then read the same free
# data, and the wrapper's inputs become outputs of the miter, so a proof also shows that both
# copies drive the memory alike and therefore hold the same contents in it.
#
# A HARNESS replaces the miter and states its own comparison. "holds" is a proof of a harness that
# compares two unchanged copies (an input that the module must ignore in some cycles), or that
# checks one property of the module. A single-copy harness instantiates DUT, the unchanged module
# or, with on_mutant=True, the copy with the mutant. EXPOSE turns internal registers into ports for
# the harness, after memories are mapped to registers. INDUCTION proves by k-induction to that
# depth (smtbmc) in place of pdr, where the harness asserts the invariants that make it inductive.
# A harness of several modules names the DUT's macro in ROLE and gives every other module as a
# (macro, module) pair in PARTNERS, whose sources are among NEEDS. With assertions=True the
# modules' own assertions are kept and proved with the harness's.
MUTANTS = [
    Mutant("top93", "rtl/part_seq.sv", "part_seq",
           "if (cin > 6'(C)) begin", "if (1'b0) begin", "equivalent"),
    Mutant("part107", "rtl/part_seq.sv", "part_seq",
           "space_count <= space_count - 6'd1;",
           "space_count <= (space_count - 6'd1) & 6'b111110;", "differs", depth=30),
    Mutant("part107_spaced", "rtl/part_seq.sv", "part_seq",
           "space_count <= space_count - 6'd1;",
           "space_count <= (space_count - 6'd1) & 6'b111110;", "differs",
           environment="seq_spacing.sv", depth=30),
    Mutant("part108", "rtl/part_seq.sv", "part_seq",
           "if ((3'(i) < queue_count) && is_tap(queue[i])) begin",
           "if (((3'(i) < queue_count) && is_tap(queue[i])) || (i == 2)) begin", "differs", depth=20),
    Mutant("linebuf_same", "rtl/part_linebuf.sv", "part_linebuf",
           "    if (t1_valid) begin", "    if (t1_valid) begin",
           "no trace", depth=8, needs=("rtl/mem_lbuf.sv", "rtl/models/fakeram_256x64.sv")),
    Mutant("part17", "rtl/part_linebuf.sv", "part_linebuf",
           "        halo_valid[i] <= 4'd0;", "        halo_valid[i] <= (i == 0) ? 4'd1 : 4'd0;",
           "differs", depth=8, needs=("rtl/mem_lbuf.sv", "rtl/models/fakeram_256x64.sv")),
    Mutant("part90", "rtl/part_linebuf.sv", "part_linebuf",
           "look_hit = ring_valid[look_slot[2:0]][fetch_group] &&",
           "look_hit = ring_valid[look_slot[2:0]][{fetch_group[1], 1'b0}] &&",
           "differs", depth=8, needs=("rtl/mem_lbuf.sv", "rtl/models/fakeram_256x64.sv")),
    Mutant("part94", "rtl/part_linebuf.sv", "part_linebuf",
           "    if (t1_valid) begin", "    if (1'b1) begin",
           "differs", depth=8, needs=("rtl/mem_lbuf.sv", "rtl/models/fakeram_256x64.sv")),
    Mutant("part17_reset", "rtl/part_linebuf.sv", "part_linebuf",
           "        halo_valid[i] <= 4'd0;", "        halo_valid[i] <= (i == 0) ? 4'd1 : 4'd0;",
           "equivalent", environment="linebuf_halo_reset.sv", cut=("mem_lbuf",),
           needs=("rtl/mem_lbuf.sv", "rtl/models/fakeram_256x64.sv")),
    Mutant("part17_slot1_reset", "rtl/part_linebuf.sv", "part_linebuf",
           "        halo_valid[i] <= 4'd0;", "        halo_valid[i] <= (i == 1) ? 4'd1 : 4'd0;",
           "differs", environment="linebuf_halo_reset.sv", cut=("mem_lbuf",), prove=True,
           needs=("rtl/mem_lbuf.sv", "rtl/models/fakeram_256x64.sv")),
    Mutant("part90_arrived", "rtl/part_linebuf.sv", "part_linebuf",
           "look_hit = ring_valid[look_slot[2:0]][fetch_group] &&",
           "look_hit = ring_valid[look_slot[2:0]][{fetch_group[1], 1'b0}] &&",
           "equivalent", environment="linebuf_arrival.sv", cut=("mem_lbuf",),
           needs=("rtl/mem_lbuf.sv", "rtl/models/fakeram_256x64.sv")),
    Mutant("part90_one", "rtl/part_linebuf.sv", "part_linebuf",
           "look_hit = ring_valid[look_slot[2:0]][fetch_group] &&",
           "look_hit = ring_valid[look_slot[2:0]][{fetch_group[1], 1'b1}] &&",
           "differs", environment="linebuf_arrival.sv", cut=("mem_lbuf",), prove=True,
           needs=("rtl/mem_lbuf.sv", "rtl/models/fakeram_256x64.sv")),
    Mutant("top7_retire", "rtl/part_linebuf.sv", "part_linebuf",
           "retire_mask = ring_valid[retire_ring_index];",
           "retire_mask = ring_valid[retire_ring_index] | 4'd1;",
           "holds", harness="linebuf_retire.sv", cut=("mem_lbuf",), induction=3,
           expose=("notice*", "retire_busy", "retire_phase", "retire_col", "retire_row", "retire_halo", "retire_mask",
                   "ring_valid*", "ring_tag*"),
           needs=("rtl/mem_lbuf.sv", "rtl/models/fakeram_256x64.sv")),
    Mutant("top7_cleared", "rtl/part_linebuf.sv", "part_linebuf",
           "retire_mask = ring_valid[retire_ring_index];",
           "retire_mask = ring_valid[retire_ring_index] & 4'd14;",
           "differs", harness="linebuf_retire.sv", cut=("mem_lbuf",), on_mutant=True, depth=8,
           expose=("notice*", "retire_busy", "retire_phase", "retire_col", "retire_row", "retire_halo", "retire_mask",
                   "ring_valid*", "ring_tag*"),
           needs=("rtl/mem_lbuf.sv", "rtl/models/fakeram_256x64.sv")),
    Mutant("part94_window", "rtl/part_linebuf.sv", "part_linebuf",
           "    if (t1_valid) begin", "    if (1'b1) begin",
           "equivalent", harness="linebuf_window.sv", cut=("mem_lbuf",),
           needs=("rtl/mem_lbuf.sv", "rtl/models/fakeram_256x64.sv")),
    Mutant("part94_steps", "rtl/part_seq.sv", "part_seq",
           "  localparam int LEAD = 7;", "  localparam int LEAD = 7;",
           "holds", harness="seq_steps.sv"),
    Mutant("part94_early", "rtl/part_linebuf.sv", "part_linebuf",
           "    if (t1_valid) begin", "    if (step_valid) begin",
           "differs", harness="linebuf_window.sv", cut=("mem_lbuf",), prove=True,
           needs=("rtl/mem_lbuf.sv", "rtl/models/fakeram_256x64.sv")),
    Mutant("part94_check", "rtl/part_check.sv", "part_check",
           "  localparam int PENDING = 64;", "  localparam int PENDING = 64;",
           "holds", harness="check_idle.sv", cut=("mem_csum",),
           needs=("rtl/mem_csum.sv", "rtl/models/fakeregfile_32x46.sv")),
    Mutant("pw_odd", "rtl/part_wload.sv", "part_wload",
           "  localparam int INDEX_W = $clog2(C);", "  localparam int INDEX_W = $clog2(C);",
           "holds", harness="wload_odd.sv", role="WLOAD", partners=(("PARSER", "conv_wgt"),), assertions=True,
           needs=("rtl/conv_wgt.sv",)),
    Mutant("pw_odd_zero", "rtl/part_wload.sv", "part_wload",
           ": {pair_next[3], pair_next[2], pair_next[1], pair_next[0]};",
           ": {word_odd ? {pair_next[3], pair_next[2]} : 128'd0, pair_next[1], pair_next[0]};",
           "differs", harness="wload_odd.sv", role="WLOAD", partners=(("PARSER", "conv_wgt"),), assertions=True,
           on_mutant=True, depth=32, needs=("rtl/conv_wgt.sv",)),
    Mutant("pw_odd_unpaced", "rtl/conv_wgt.sv", "conv_wgt",
           "localparam int PACE = 2;", "localparam int PACE = 0;",
           "differs", harness="wload_odd.sv", role="PARSER", partners=(("WLOAD", "part_wload"),), assertions=True,
           on_mutant=True, depth=32, needs=("rtl/part_wload.sv",)),
    Mutant("top7", "rtl/part_linebuf.sv", "part_linebuf",
           "retire_mask = ring_valid[retire_ring_index];",
           "retire_mask = ring_valid[retire_ring_index] | 4'd1;",
           "differs", depth=8, needs=("rtl/mem_lbuf.sv", "rtl/models/fakeram_256x64.sv")),
]


def mutate(mutant, work):
    text = (ROOT / mutant.source).read_text()
    if text.count(mutant.original) != 1:
        raise ValueError(f"{mutant.source}: the text to mutate occurs {text.count(mutant.original)} times")
    header = re.compile(rf"^module {mutant.module}\b", re.MULTILINE)
    if len(header.findall(text)) != 1:
        raise ValueError(f"{mutant.source}: no single line 'module {mutant.module}'")
    text = header.sub(f"module {mutant.module}_mutant", text.replace(mutant.original, mutant.mutated))
    path = work / f"{mutant.module}_mutant.sv"
    path.write_text(text)
    return path


def sby_file(mutant, mutated):
    files = [ROOT / "rtl/conv_pkg.sv", *(ROOT / need for need in mutant.needs), ROOT / mutant.source, mutated]
    names = " ".join(path.name for path in files)
    top = "miter"
    blackboxes = "".join(f" --blackboxed-module {module}" for module in mutant.cut)
    ignore = "" if mutant.assertions else " --ignore-assertions"
    partners = "".join(f" --top {module}" for _, module in mutant.partners)
    script = [
        f"read_slang{ignore}{blackboxes} {names} --top {mutant.module} --top {mutant.module}_mutant{partners}",
        "proc",
    ]
    if mutant.cut:
        cells = " ".join(f"{top}/t:{module}" for top in (mutant.module, f"{mutant.module}_mutant")
                         for module in mutant.cut)
        script.append(f"expose -evert {cells}")
    if mutant.expose:
        wires = " ".join(f"{top}/w:{wire}" for top in (mutant.module, f"{mutant.module}_mutant")
                         for wire in mutant.expose)
        script += ["memory_map", f"expose {wires}"]
    if mutant.harness:
        wrapper = mutant.harness
    else:
        outputs = " -make_outputs" if mutant.environment else ""
        script.append(f"miter -equiv -flatten -make_assert{outputs} {mutant.module} {mutant.module}_mutant miter")
        wrapper = mutant.environment
    if wrapper:
        files.append(HERE / wrapper)
        top = Path(wrapper).stem
        dut = f"{mutant.module}_mutant" if mutant.on_mutant else mutant.module
        defines = "".join(f" -D{macro}={module}" for macro, module in mutant.partners)
        script.append(f"read_verilog -formal -sv -D{mutant.role}={dut}{defines} {Path(wrapper).name}")
    script += [f"hierarchy -top {top}", "proc", "flatten", "memory_map", "setundef -zero -init", "opt -fast"]
    if mutant.prove and mutant.induction:
        options, engine = ["mode prove", f"depth {mutant.induction}"], "smtbmc yices"
    elif mutant.prove:
        options, engine = ["mode prove"], "abc scorr; pdr" if mutant.cut else "abc pdr"
    else:
        options, engine = ["mode bmc", f"depth {mutant.depth}"], "smtbmc yices"
    return "\n".join(["[options]", *options, "", "[engines]", engine, "", "[script]", *script, "",
                      "[files]", *map(str, files), ""])


def run(mutant, work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    mutated = mutate(mutant, work)
    config = work / "equiv.sby"
    config.write_text(sby_file(mutant, mutated))
    start = time.monotonic()
    try:
        result = subprocess.run(["sby", "-f", str(config)], capture_output=True, text=True,
                                timeout=timeout, cwd=work)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "DONE (TIMEOUT)"
    (work / "sby.log").write_text(output)
    done = DONE_LINE.findall(output)
    status = done[-1] if done else "ERROR"
    if status == "PASS" and mutant.prove:
        verdict = "holds" if mutant.expect == "holds" else "equivalent"
    elif status == "PASS":
        verdict = "no trace"
    elif status == "FAIL":
        verdict = "differs"
    else:
        verdict = status.lower()
    return verdict, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="mutants to run, all by default")
    parser.add_argument("--work", type=Path, default=ROOT / "build/formal")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    chosen = [mutant for mutant in MUTANTS if not args.names or mutant.name in args.names]
    unknown = set(args.names) - {mutant.name for mutant in MUTANTS}
    if unknown or not chosen:
        print(f"error: unknown mutants {' '.join(sorted(unknown))}")
        return 1

    failed = 0
    for mutant in chosen:
        try:
            verdict, seconds = run(mutant, args.work.resolve() / mutant.name, args.timeout)
        except (OSError, ValueError, subprocess.SubprocessError) as error:
            verdict, seconds = f"error: {error}", 0.0
        ok = verdict == mutant.expect
        failed += not ok
        print(f"{mutant.name:16s} {verdict:12s} expected {mutant.expect:10s} {seconds:6.0f} s"
              f"{'' if ok else '  MISMATCH'}", flush=True)
    print(f"equiv: {len(chosen) - failed} as expected, {failed} not")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
