#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutate.py: copies of the RTL with one mutant applied
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# The survivors of sign-off's mutation check come first, in textual form,
# then for each proof a mutant that the bench catches, or one that breaks
# the claim of the proof, which must make that proof fail. An edit acts on
# every instance of its module.
MUTANTS = {
    "estimator_bit3": (
        "sdm_noise_est.sv",
        "      if (estimate[position]) begin\n",
        "      if (estimate[position] && position != 3) begin\n",
    ),
    "slot_bit": (
        "sdm_interleaver.sv",
        "    if (complete)\n      buffer_slot[complete_buffer] <= complete_slot;\n",
        "    if (complete) begin\n      buffer_slot[complete_buffer] <= complete_slot;\n"
        "      buffer_slot[0][1] <= complete_slot[1];\n    end\n",
    ),
    "bank13_write": (
        "sdm_interleaver.sv",
        "        write_enable <= |hit;\n",
        "        write_enable <= (bank == 13) | (|hit);\n",
    ),
    "estimator_reset": (
        "sdm_noise_est.sv",
        "    if (rst) begin\n      valid[3:1] <= '0;\n",
        "    if (!rst) begin\n      valid[3:1] <= '0;\n",
    ),
    "lane_limit": (
        "sdm_lane.sv",
        "      return 5'(-limit);\n",
        "      return 5'(-limit) ^ 5'b01000;\n",
    ),
    "fifo_allocate": (
        "sdm_point_fifo.sv",
        "  assign allocate = beat_framed & ~full;\n",
        "  assign allocate = beat_framed;\n",
    ),
    "beat_tag_load": (
        "sdm_interleaver.sv",
        "      beat_tag    <= macro_tag;\n    end\n",
        "    end\n    beat_tag <= macro_tag;\n",
    ),
    "lane_square": (
        "sdm_lane.sv",
        "(negative ? 17'({magnitude, 1'b1}) : 17'd0);\n",
        "(negative ? 17'({magnitude, 1'b0}) : 17'd0);\n",
    ),
    "frame_busy": (
        "sdm_frame_ctrl.sv",
        "      buffer_busy <= (buffer_busy & ~buffer_free) | ({1'b0, admit_event} << next_buffer);\n",
        "      buffer_busy <= {1'b0, admit_event} << next_buffer;\n",
    ),
    "counter_wrap": (
        "sdm_frame_ctrl.sv",
        "      end else if (count != 16'hFFFF) begin\n",
        "      end else begin\n",
    ),
    "counter_clear": (
        "sdm_frame_ctrl.sv",
        "      if (rst || clear_command) begin\n        count <= '0;\n",
        "      if (rst || (clear_command && !count_event[index])) begin\n        count <= '0;\n",
    ),
    # Release 1.1 copies, each failing one check of the release 1.2 bench
    "owed_ignored": (
        "sdm_resolver.sv",
        "        slot_owed[claim_slot] <= ~(last_live & out_slot == claim_slot);\n",
        "        slot_owed[claim_slot] <= 1'b0;\n",
    ),
    "event_beats_clear": (
        "sdm_frame_ctrl.sv",
        "      if (rst || clear_command) begin\n        count <= '0;\n      end else if (count != 16'hFFFF) begin\n"
        "        count <= count + 16'd1;\n      end\n",
        "      if (rst) begin\n        count <= '0;\n      end else if (count_event[index] && count != 16'hFFFF) begin\n"
        "        count <= count + 16'd1;\n      end else if (clear_command) begin\n        count <= '0;\n      end\n",
    ),
    "status_clear_last": (
        "sdm_frame_ctrl.sv",
        "      status <= (status & ~status_cleared) | status_event;\n",
        "      status <= (status | status_event) & ~status_cleared;\n",
    ),
    "saturated_event_beats_clear": (
        "sdm_frame_ctrl.sv",
        "      if (rst || clear_command) begin\n",
        "      if (rst || (clear_command && !(count_event[index] && count == 16'hFFFF))) begin\n",
    ),
    "lost_beat_unflagged": (
        "sdm_point_fifo.sv",
        "  assign lost_event = lose;\n",
        "  assign lost_event = 1'b0;\n",
    ),
    # The resolver before its two mends, each failing a run of the release
    # 1.3 bench
    "claim_pad_unset": (
        "sdm_resolver.sv",
        "      work_pad     <= 1'b1;\n      work_beat    <= work_beat + 5'd1;\n",
        "      work_beat    <= work_beat + 5'd1;\n",
    ),
    "close_by_generation": (
        "sdm_resolver.sv",
        "after_slot == claim_slot & after_unclaimed;\n",
        "after_slot == claim_slot & (input_fresh ? gen_now : frame_gen) == slot_gen[claim_slot];\n",
    ),
}

ASSERTION = re.compile(r"^\s*assert property .*;\n", re.M)


def copy_rtl(rtl, out, strip_assertions):
    """Copy every source of the RTL, without its assertions if asked."""
    out.mkdir(parents=True, exist_ok=True)
    texts = {}
    for path in sorted(Path(rtl).glob("*.sv")):
        text = path.read_text()
        if strip_assertions:
            text = ASSERTION.sub("", text)
        texts[path.name] = text
        (out / path.name).write_text(text)
    return texts


def renamed(text, suffix):
    return re.sub(r"^module (\w+)", lambda match: match.group(0) + suffix, text, flags=re.M)


def apply(mutant, texts):
    """Return the file name and the mutated text of one mutant."""
    name, original, mutated = MUTANTS[mutant]
    text = texts[name]
    if text.count(original) != 1:
        sys.exit(f"FAIL {mutant}: the original text occurs {text.count(original)} times in {name}")
    return name, text.replace(original, mutated)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the RTL with one mutant applied.")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out", help="folder for the copy")
    parser.add_argument("--rtl", default="rtl", help="folder of the original RTL")
    parser.add_argument("--suffix", help="keep the original file too, and rename the mutated module with this suffix")
    parser.add_argument("--strip-assertions", action="store_true", help="drop the RTL's concurrent assertions")
    args = parser.parse_args()

    out = Path(args.out)
    texts = copy_rtl(args.rtl, out, args.strip_assertions)
    name, text = apply(args.mutant, texts)
    if args.suffix:
        text = renamed(text, args.suffix)
        name = name.replace(".sv", f"{args.suffix}.sv")
    (out / name).write_text(text)
    print(f"{args.mutant}: {out / name}")


if __name__ == "__main__":
    main()
