#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove.py: unbounded proofs behind the mutation survivors
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import re
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import mutate  # noqa: E402

HERE = Path("tests/proofs")

# Each proof names its top, the RTL files it reads and its engine. A miter
# also names the module that is loaded a second time as <module>_mutant and
# the mutant of that copy (None for an unchanged copy). Every proof names
# its controls, each a mutant or a define that widens the claim past what
# holds, with which the proof must fail.
PROOFS = {
    "estimator": dict(
        top="estimator_miter", rtl=["sdm_clock_gate.sv", "sdm_noise_est.sv"], copy="sdm_noise_est.sv",
        survivor="estimator_bit3", controls=[dict(mutant="estimator_reset")], check="estimator_miter.sv",
        engine="pdr"),
    "fifo": dict(
        top="fifo_miter", rtl=["sdm_clock_gate.sv", "sdm_point_fifo.sv"], copy="sdm_point_fifo.sv",
        survivor=None, controls=[dict(mutant="fifo_allocate")], check="fifo_miter.sv", engine="induction"),
    "lane_scale": dict(
        top="lane_scale", rtl=[], copy=None, survivor=None, controls=[dict(define="HIDDEN_SHIFT=12")],
        check="lane_scale.sv", engine="sat"),
    "lane": dict(
        top="lane_miter", rtl=["sdm_clock_gate.sv", "sdm_lane.sv"], copy="sdm_lane.sv",
        survivor=None, controls=[dict(mutant="lane_square")], check="lane_miter.sv", engine="dprove"),
    "interleaver": dict(
        top="interleaver_miter", rtl=["sdm_clock_gate.sv", "sdm_llr_bank.sv", "sdm_store_skid.sv", "sdm_interleaver.sv"],
        copy="sdm_interleaver.sv", survivor="slot_bit", controls=[dict(mutant="beat_tag_load")],
        check="interleaver_miter.sv", assumption="frames complete in ring order, which ring_order proves",
        models=[HERE / "regfile_cut.sv"], engine="induction"),
    "ring_order": dict(
        top="ring_order", rtl=["sdm_clock_gate.sv", "sdm_reset_sync.sv", "sdm_input.sv", "sdm_frame_ctrl.sv",
                               "sdm_point_fifo.sv", "sdm_lane.sv", "sdm_llr_bank.sv", "sdm_store_skid.sv",
                               "sdm_interleaver.sv"],
        copy=None, survivor=None, controls=[dict(mutant="frame_busy")], check="ring_order.sv",
        models=[HERE / "regfile_cut.sv"], engine="induction"),
    "counters": dict(
        top="counter_check", rtl=["sdm_clock_gate.sv", "sdm_frame_ctrl.sv"], copy=None, survivor=None,
        controls=[dict(mutant="counter_wrap", step=True), dict(mutant="counter_clear")], check="counter_check.sv",
        engine="induction"),
}

DEPTH = 3
CONTROL_DEPTH = 60

ENGINES = {
    "pdr": "pdr",
    "induction": f"orpos; bmc3 -F {DEPTH}; ind -F {DEPTH}",
    "dprove": "orpos; dprove",
}

# The lane's arithmetic, read by lane_scale.sv and lane_miter.sv
LANE_FUNCTIONS = re.compile(r"^  function automatic logic \[2:0\] booth_triple.*?^  endfunction\n\n(?=  // =)", re.S | re.M)


def run(command, log):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode


def write_lane_functions(texts, folder):
    match = LANE_FUNCTIONS.search(texts["sdm_lane.sv"])
    if not match:
        sys.exit("FAIL lane_scale: the arithmetic functions were not found in sdm_lane.sv")
    (folder / "lane_functions.svh").write_text(match.group(0))


def model_defines(name, texts):
    """Defines that a proof takes from the RTL it reads."""
    if name != "counters":
        return []
    match = re.search(r"index < (\d+); index\+\+\) begin : g_counter", texts["sdm_frame_ctrl.sv"])
    if not match:
        sys.exit("FAIL counters: the counter loop was not found in sdm_frame_ctrl.sv")
    defines = [f"COUNTERS={match.group(1)}"]
    if "backlog_event" in texts["sdm_frame_ctrl.sv"]:
        defines.append("BACKLOG")
    return defines


def build_model(name, spec, mutant, folder, rtl, defines):
    """Write the sources and the model; return the AIGER file, or for a SAT check its script."""
    folder.mkdir(parents=True, exist_ok=True)
    texts = mutate.copy_rtl(rtl, folder, strip_assertions=True)
    if spec["copy"]:
        if mutant:
            copy_name, text = mutate.apply(mutant, texts)
            if copy_name != spec["copy"]:
                sys.exit(f"FAIL {name}: mutant {mutant} edits {copy_name}, not {spec['copy']}")
        else:
            text = texts[spec["copy"]]
        (folder / spec["copy"].replace(".sv", "_mutant.sv")).write_text(mutate.renamed(text, "_mutant"))
    elif mutant:
        file_name, text = mutate.apply(mutant, texts)
        (folder / file_name).write_text(text)

    write_lane_functions(texts, folder)

    sources = [str(HERE / "clock_gate_model.sv")] + [str(folder / file_name) for file_name in spec["rtl"]]
    if spec["copy"]:
        sources.append(str(folder / spec["copy"].replace(".sv", "_mutant.sv")))
    sources += [str(path) for path in spec.get("models", [])] + [str(HERE / spec["check"])]
    defines = defines + model_defines(name, texts)
    options = "".join(f"-D {define} " for define in defines)
    read = f"read_slang --compat vcs -I {folder} {options}--top {spec['top']} {' '.join(sources)}; hierarchy -top {spec['top']}"

    if spec["engine"] == "sat":
        return f"{read}; proc; flatten; chformal -lower; opt; sat -prove-asserts -verify -show-inputs"
    model = folder / "model.aig"
    script = f"{read}; script {HERE / 'model.ys'}; write_aiger -zinit {model}"
    if run(["yosys", "-q", "-p", script], folder / "model.log") != 0:
        sys.exit(f"FAIL {name}: the model was not built, see {folder / 'model.log'}")
    return model


def check_cone(name, folder):
    """Registers that may differ in the mutated interleaver reach no output but the tags."""
    sources = [str(HERE / "clock_gate_model.sv"), str(HERE / "regfile_cut.sv")] + \
              [str(folder / file_name) for file_name in
               ("sdm_clock_gate.sv", "sdm_llr_bank.sv", "sdm_store_skid.sv", "sdm_interleaver_mutant.sv")]
    script = (f"read_slang --compat vcs --top sdm_interleaver_mutant {' '.join(sources)}; proc; flatten; "
              "memory -nomap; memory_map; techmap; opt_clean; splitnets -ports; "
              "select -assert-none w:buffer_slot* w:address_tag* w:macro_tag* %u %u %co* o:* %i "
              "o:dec_llr_tag* o:frame_sent_slot* %u %d")
    if run(["yosys", "-q", "-p", script], folder / "cone.log") != 0:
        sys.exit(f"FAIL {name}: a slot or tag register reaches an output beside the tags, see {folder / 'cone.log'}")


def abc_check(model, engine, log):
    """Run ABC on the model; return the frame of a failure or None, and whether the claim was proved."""
    start = time.monotonic()
    run(["yosys-abc", "-c", f"read_aiger {model}; fold; strash; scleanup; print_stats; {engine}"], log)
    seconds = time.monotonic() - start
    text = log.read_text()
    failed = re.search(r"asserted in frame (\d+)", text)
    proved = ("Property proved" in text or "Networks are equivalent" in text) and not failed
    return failed.group(1) if failed else None, proved, seconds


def prove(name, out, rtl):
    spec = PROOFS[name]
    shown = name if rtl == "rtl" else f"{name} on {rtl}"
    folder = out / name
    mutant = spec["survivor"]
    model = build_model(name, spec, mutant, folder, rtl, [])
    if name == "interleaver":
        check_cone(name, folder)

    if spec["engine"] == "sat":
        log = folder / "sat.log"
        start = time.monotonic()
        failed = run(["yosys", "-p", model], log) != 0
        seconds = time.monotonic() - start
        print(f"{'FAIL' if failed else 'PASS'} {shown}: {'not proved' if failed else 'proved (SAT, every input)'}, "
              f"{seconds:.0f} s")
        return not failed

    failed, proved, seconds = abc_check(model, ENGINES[spec["engine"]], folder / "abc.log")
    if not proved:
        print(f"FAIL {shown}: not proved, see {folder / 'abc.log'}")
        return False
    condition = f", assuming {spec['assumption']}" if spec.get("assumption") else ""
    print(f"PASS {shown}: proved ({spec['engine']}{', mutant ' + mutant if mutant else ''}){condition}, {seconds:.0f} s")
    return True


def control(name, out, rtl):
    """Each control of a proof must make it fail."""
    spec = PROOFS[name]
    shown = name if rtl == "rtl" else f"{name} on {rtl}"
    results = []
    for number, entry in enumerate(spec["controls"]):
        folder = out / f"{name}_control{'_' + str(number) if number else ''}"
        mutant = entry.get("mutant")
        defines = [entry["define"]] if "define" in entry else []
        what = f"mutant {mutant}" if mutant else f"{entry['define']}"
        model = build_model(name, spec, mutant, folder, rtl, defines)

        if spec["engine"] == "sat":
            log = folder / "sat.log"
            ok = run(["yosys", "-p", model], log) != 0 and "proof did fail" in log.read_text()
            print(f"{'PASS' if ok else 'FAIL'} {shown}: {'fails' if ok else 'does not fail'} with {what}, see {log}")
            results.append(ok)
            continue

        # A control that needs more cycles than a bounded check can reach
        # must fail the induction step instead.
        if entry.get("step"):
            _, proved, _ = abc_check(model, ENGINES[spec["engine"]], folder / "abc.log")
            ok = not proved
            print(f"{'PASS' if ok else 'FAIL'} {shown}: {'induction step fails' if ok else 'proved'} with {what}, "
                  f"see {folder / 'abc.log'}")
            results.append(ok)
            continue

        bounded = spec["engine"] in ("induction", "dprove")
        engine = f"orpos; bmc3 -F {CONTROL_DEPTH}" if bounded else ENGINES[spec["engine"]]
        failed, _, _ = abc_check(model, engine, folder / "abc.log")
        if failed:
            print(f"PASS {shown}: fails with {what} in frame {failed}")
        else:
            print(f"FAIL {shown}: the proof did not fail with {what}, see {folder / 'abc.log'}")
        results.append(bool(failed))
    return all(results)


def main():
    parser = argparse.ArgumentParser(description="Prove that the mutation survivors change no output.")
    parser.add_argument("proofs", nargs="*", default=list(PROOFS), help="proofs to run")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--rtl", default="rtl", help="RTL folder to read, rtl unless given")
    parser.add_argument("--also", nargs=2, action="append", default=[], metavar=("OUT", "RTL"),
                        help="another build folder and RTL folder, checked the same way")
    parser.add_argument("--control", action="store_true", help="run each proof with its controls, which must fail")
    parser.add_argument("--both", action="store_true", help="run the proofs and then their controls")
    parser.add_argument("--jobs", type=int, default=1, help="proofs run side by side")
    args = parser.parse_args()

    unknown = [name for name in args.proofs if name not in PROOFS]
    if unknown:
        sys.exit(f"FAIL unknown proofs: {' '.join(unknown)}")
    targets = [(args.out, args.rtl)] + [tuple(pair) for pair in args.also]
    for _, rtl in targets:
        if not Path(rtl).is_dir():
            sys.exit(f"FAIL RTL folder {rtl} not found")
    checks = [prove, control] if args.both else [control] if args.control else [prove]
    tasks = [(check, name, Path(out), rtl) for out, rtl in targets for check in checks for name in args.proofs]
    # The longest proofs go first, so that the pool ends together
    tasks.sort(key=lambda task: task[1] != "ring_order" and task[1] != "lane")
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda task: task[0](*task[1:]), tasks))
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
