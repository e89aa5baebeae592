"""Prepares the reset-race simulation: the sources, and a list of every register that pclk clocks.

The list comes from Yosys's elaboration of the design (proc, flatten), so that it follows the RTL. The bench
(tests/reset_race/tpp_reset_race_tb.sv) includes race_registers.svh, written here, which copies one listed
register, or all but one, from the instance that saw rst_n fall after a pclk edge into the one that saw it fall
before the edge.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

REGISTER_TYPES = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
                  "$dffsr", "$dffsre"}


def prepare(design_path, patch, out):
    """Copies the RTL and applies the patch when one is given; returns the design.json to simulate."""
    if not patch:
        return design_path
    design = json.load(open(design_path))
    root = os.path.dirname(os.path.abspath(design_path))
    src = os.path.join(out, "src")
    shutil.rmtree(src, ignore_errors=True)
    for name in design["files"]:
        os.makedirs(os.path.dirname(os.path.join(src, name)), exist_ok=True)
        shutil.copy(os.path.join(root, name), os.path.join(src, name))
    subprocess.run(["patch", "-s", "-p1", "-d", src, "-i", os.path.abspath(patch)], check=True)
    design["files"] = [os.path.join(os.path.abspath(src), name) for name in design["files"]]
    copy = os.path.join(out, "design.json")
    json.dump(design, open(copy, "w"), indent=2)
    print(f"patch {patch} applied to a copy of the RTL")
    return copy


def pclk_registers(design_path, out):
    design = json.load(open(design_path))
    root = os.path.dirname(os.path.abspath(design_path))
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    files = [os.path.join(root, name) for name in design["files"]]
    defines = " ".join(f"-D{name}={value}" for name, value in (design.get("defines") or {}).items())
    script = [f"read_liberty -lib {os.path.join(kit, 'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_typ_1p20V_25C.lib')}"]
    for macro in design.get("macros") or []:
        script.append(f"read_liberty -lib {os.path.join(kit, 'sg13g2_sram', 'lib', macro + '_typ_1p20V_25C.lib')}")
    script += [f"read_slang --ignore-assertions -DFUNCTIONAL {defines} --top {design['top']} {' '.join(files)}",
               f"hierarchy -check -top {design['top']}", "proc", "flatten", "opt_clean -purge",
               f"write_json {os.path.join(out, 'elaborated.json')}"]
    with open(os.path.join(out, "elaborate.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(out, "elaborate.log"), "-s",
                             os.path.join(out, "elaborate.ys")], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"reset_race: yosys failed:\n{result.stdout}{result.stderr}")
    # Yosys names each register cell after the register that it drives, with the instance path
    module = json.load(open(os.path.join(out, "elaborated.json")))["modules"][design["top"]]
    pclk = module["ports"]["pclk"]["bits"]
    registers = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in REGISTER_TYPES or cell["connections"]["CLK"] != pclk:
            continue
        if not cell_name.startswith("$driver$"):
            sys.exit(f"reset_race: the pclk register cell {cell_name} does not name its register")
        registers.append(cell_name[len("$driver$"):])
    registers = sorted(set(registers))
    if not registers:
        sys.exit("reset_race: no register on pclk")
    for name in registers:
        if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
            sys.exit(f"reset_race: register name {name} is not a plain hierarchical name")
    return registers


def write_include(registers, path):
    lines = ["// written by scripts/reset_race.py: every register that pclk clocks, from Yosys's elaboration", "",
             f"localparam int REGISTERS = {len(registers)};", "",
             "function automatic string register_name(int index);", "  case (index)"]
    lines += [f"    {index}: return \"{name}\";" for index, name in enumerate(registers)]
    lines += ["    default: return \"none\";", "  endcase", "endfunction", "",
              "// the register takes the value that it took in dut_a",
              "task automatic copy_register(int index);", "  case (index)"]
    lines += [f"    {index}: dut_b.{name} = dut_a.{name};" for index, name in enumerate(registers)]
    lines += ["    default: ;", "  endcase", "endtask"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", help="a patch applied to a copy of the RTL, for the selftest")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    design = prepare(arguments.design, arguments.patch, arguments.out)
    registers = pclk_registers(design, arguments.out)
    write_include(registers, os.path.join(arguments.out, "race_registers.svh"))
    with open(os.path.join(arguments.out, "design_path"), "w") as handle:
        handle.write(design + "\n")
    print(f"{len(registers)} registers on pclk: " + " ".join(registers))


main()
