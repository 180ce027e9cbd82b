#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove.py: unbounded proofs behind the mutation survivors
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import mutate  # noqa: E402

HERE = Path("tests/proofs")

# Each proof names its top, the RTL files it reads and its engine. A miter
# also names the module that is loaded a second time as <module>_mutant,
# the mutant of that copy (None for an unchanged copy) and a mutant that the
# bench catches, with which the proof must fail. The other proofs name a
# control mutant, or a define that widens the claim past what holds.
PROOFS = {
    "estimator": dict(
        top="estimator_miter", rtl=["sdm_clock_gate.sv", "sdm_noise_est.sv"], copy="sdm_noise_est.sv",
        survivor="estimator_bit3", control="estimator_reset", check="estimator_miter.sv", engine="pdr"),
    "fifo": dict(
        top="fifo_miter", rtl=["sdm_clock_gate.sv", "sdm_point_fifo.sv"], copy="sdm_point_fifo.sv",
        survivor=None, control="fifo_allocate", check="fifo_miter.sv", engine="induction"),
    "lane_metric": dict(
        top="lane_metric", rtl=["sdm_clock_gate.sv", "sdm_lane.sv"], copy=None,
        survivor=None, control="lane_square", check="lane_metric.sv", engine="induction"),
    "lane_scale": dict(
        top="lane_scale", rtl=[], copy=None, survivor=None, control_define="HIDDEN_SHIFT=12",
        check="lane_scale.sv", engine="sat"),
    "interleaver": dict(
        top="interleaver_miter", rtl=["sdm_clock_gate.sv", "sdm_llr_bank.sv", "sdm_store_skid.sv", "sdm_interleaver.sv"],
        copy="sdm_interleaver.sv", survivor="slot_bit", control="beat_tag_load", check="interleaver_miter.sv",
        assumption="frames complete in ring order, which is not proved",
        models=[HERE / "regfile_cut.sv"], engine="induction"),
}

DEPTH = 3
CONTROL_DEPTH = 60

ENGINES = {
    "pdr": "pdr",
    "induction": f"orpos; bmc3 -F {DEPTH}; ind -F {DEPTH}",
}

# The lane's arithmetic, read by lane_scale.sv
LANE_FUNCTIONS = re.compile(r"^  function automatic logic \[2:0\] booth_triple.*?^  endfunction\n\n(?=  // =)", re.S | re.M)


def run(command, log):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode


def write_lane_functions(texts, folder):
    match = LANE_FUNCTIONS.search(texts["sdm_lane.sv"])
    if not match:
        sys.exit("FAIL lane_scale: the arithmetic functions were not found in sdm_lane.sv")
    (folder / "lane_functions.svh").write_text(match.group(0))


def build_model(name, spec, mutant, folder, define=None):
    """Write the sources and the model; return the AIGER file, or for a SAT check its script."""
    folder.mkdir(parents=True, exist_ok=True)
    texts = mutate.copy_rtl("rtl", folder, strip_assertions=True)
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
    defines = f"-D {define} " if define else ""
    read = f"read_slang --compat vcs -I {folder} {defines}--top {spec['top']} {' '.join(sources)}; hierarchy -top {spec['top']}"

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


def prove(name, out, control):
    spec = PROOFS[name]
    folder = out / (f"{name}_control" if control else name)
    mutant = spec.get("control") if control else spec["survivor"]
    define = spec.get("control_define") if control else None
    model = build_model(name, spec, mutant, folder, define)
    if name == "interleaver" and not control:
        check_cone(name, folder)

    # Combinational checks
    if spec["engine"] == "sat":
        log = folder / "sat.log"
        failed = run(["yosys", "-p", model], log) != 0
        what = f"with {define}" if define else ""
        if control:
            ok = failed and "proof did fail" in log.read_text()
            print(f"{'PASS' if ok else 'FAIL'} {name}: {'fails' if ok else 'does not fail'} {what}, see {log}")
            return ok
        print(f"{'FAIL' if failed else 'PASS'} {name}: {'not proved' if failed else 'proved (SAT, every input)'}")
        return not failed

    engine = f"orpos; bmc3 -F {CONTROL_DEPTH}" if control and spec["engine"] == "induction" else ENGINES[spec["engine"]]
    log = folder / "abc.log"
    run(["yosys-abc", "-c", f"read_aiger {model}; fold; strash; scleanup; print_stats; {engine}"], log)
    text = log.read_text()
    failed = re.search(r"asserted in frame (\d+)", text)
    proved = ("Property proved" in text or "Networks are equivalent" in text) and not failed
    if control:
        if not failed:
            print(f"FAIL {name}: the proof did not fail with the caught mutant {mutant}, see {log}")
            return False
        print(f"PASS {name}: fails with the caught mutant {mutant} in frame {failed.group(1)}")
        return True
    if not proved:
        print(f"FAIL {name}: not proved, see {log}")
        return False
    condition = f", assuming {spec['assumption']}" if spec.get("assumption") else ""
    print(f"PASS {name}: proved ({spec['engine']}{', mutant ' + mutant if mutant else ''}){condition}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Prove that the mutation survivors change no output.")
    parser.add_argument("proofs", nargs="*", default=list(PROOFS), help="proofs to run")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--control", action="store_true", help="run each proof with its caught mutant, which must fail")
    args = parser.parse_args()

    unknown = [name for name in args.proofs if name not in PROOFS]
    if unknown:
        sys.exit(f"FAIL unknown proofs: {' '.join(unknown)}")
    results = [prove(name, Path(args.out), args.control) for name in args.proofs]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
