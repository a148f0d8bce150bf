#!/usr/bin/env python3
"""Job file and hints for one eqcheck run, written into the run's folder."""

import argparse
import pathlib
import shutil
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="run folder, with the inputs in its in/")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the level's synthesis")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=540, help="wall-clock budget in seconds")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    inputs = folder / "in"
    boxes = inputs / "ref.v.boxes"
    for needed in (inputs / "ref.v", inputs / "net.v", boxes):
        if not needed.is_file():
            sys.exit(f"eq_job: {needed} is missing")
    stages = pathlib.Path(args.stages)
    if not (stages / "ladder.txt").is_file():
        sys.exit(f"eq_job: {stages} holds no synthesis stages")

    # Hints. The stages instantiate the black boxes without defining them, and
    # the checker then drops the whole ladder, so each stage gets the boxes.
    hints = inputs / "stages"
    if hints.exists():
        shutil.rmtree(hints)
    shutil.copytree(stages, hints)
    box_text = boxes.read_text()
    if "module" in box_text:
        for stage in hints.glob("*.v"):
            with stage.open("a") as handle:
                handle.write("\n" + box_text)

    # Scan shift is held off, and the scan outputs are gone from both sides.
    # Several clocks need control_rule off, which leaves glitches and
    # crossings to the other checks.
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eq.log",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
