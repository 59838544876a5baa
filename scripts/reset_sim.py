#!/usr/bin/env python3
"""Four-state reset simulation of sfe_chip in Icarus: no output may be unknown after rst_n, nor while a frame
goes in and out of every port once the soft resets are released.

Icarus does not read every SystemVerilog form that the RTL uses, so Yosys elaborates the RTL first (read_slang and
proc, no optimisation beyond removing unused wires) and Icarus simulates that Verilog with the kit's cell and SRAM
models. The RTL's assertions are left out, as in synthesis."""
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT), help="project root whose design.json and RTL are simulated")
    parser.add_argument("--build", default=str(ROOT / "build" / "reset_sim"))
    args = parser.parse_args()

    tools = [tool for tool in ("yosys", "iverilog", "vvp") if shutil.which(tool) is None]
    if tools:
        print("RESET SIM FAIL: not installed " + ", ".join(tools))
        return 1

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

    # Elaboration
    libs = [pdk / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
            pdk / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    libs += [pdk / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib" for name in design["macros"]]
    elaborated = build / "sfe_chip_elaborated.v"
    script = "".join(f"read_liberty -lib {path}; " for path in libs)
    script += "read_slang --ignore-assertions " + " ".join(str(path) for path in sources) + f" --top {design['top']}; "
    script += f"hierarchy -top {design['top']}; proc; bwmuxmap; opt_clean; write_verilog -noattr {elaborated}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=1200)
    (build / "elaborate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not elaborated.exists():
        print(result.stdout + result.stderr)
        print("RESET SIM FAIL: elaboration")
        return 1

    image = build / "reset_sim.vvp"
    kit.insert(0, pdk / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), "-s", "reset_sim_tb",
                       str(ROOT / "scripts" / "reset_sim_tb.sv"), str(elaborated)] + [str(path) for path in kit]
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=600)
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("RESET SIM FAIL: compile")
        return 1

    start = time.monotonic()
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("RESET SIM FAIL: simulation ran past 600 s")
        return 1
    (build / "run.log").write_text(result.stdout + result.stderr)
    print(result.stdout.strip())
    print(f"simulation took {time.monotonic() - start:.0f} s")

    # The pass line must name the frames that came out, so a run in which no frame moved can't pass
    lines = [line for line in result.stdout.splitlines() if line.startswith("RESET SIM ")]
    frames = re.search(r" (\d+) frames,", lines[0]) if len(lines) == 1 else None
    if result.returncode != 0 or not frames or not lines[0].startswith("RESET SIM PASS") or int(frames.group(1)) == 0:
        print("RESET SIM FAIL: no pass line with frames")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
