#!/usr/bin/env python3
"""Four-state reset simulation of sfe_chip in Icarus: no output may be unknown after rst_n has acted."""
import argparse
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT), help="project root whose design.json and RTL are simulated")
    parser.add_argument("--build", default=str(ROOT / "build" / "reset_sim"))
    args = parser.parse_args()

    root = pathlib.Path(args.rtl)
    design = json.loads((root / "design.json").read_text())
    pdk = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    kit = [pdk / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v", pdk / "sg13g2_io" / "verilog" / "sg13g2_io.v",
           pdk / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    kit += [pdk / "sg13g2_sram" / "verilog" / f"{name}.v" for name in design["macros"]]
    sources = [root / name for name in design["files"]]
    missing = [str(path) for path in kit + sources if not path.exists()]
    if missing:
        print("RESET SIM FAIL: missing " + ", ".join(missing))
        return 1

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    image = build / "reset_sim.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), "-s", "reset_sim_tb",
                       str(ROOT / "scripts" / "reset_sim_tb.sv")] + [str(path) for path in sources + kit]
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=600)
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("RESET SIM FAIL: compile")
        return 1

    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600)
    (build / "run.log").write_text(result.stdout + result.stderr)
    print(result.stdout.strip())
    lines = [line for line in result.stdout.splitlines() if line.startswith("RESET SIM ")]
    if result.returncode != 0 or len(lines) != 1 or not lines[0].startswith("RESET SIM PASS"):
        print("RESET SIM FAIL: no pass line")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
