#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cycle_model  # noqa: E402

STUB = "formal/clock_gate_stub.v"
ASSUMED = "assumed"


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            handle.write(f"\n{error}\n")
            return -1


def yosys(folder, name, lines):
    script = f"{folder}/{name}.ys"
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if run(["yosys", "-q", "-l", f"{folder}/{name}.log", script], f"{folder}/{name}.out") != 0:
        raise cycle_model.NetlistError(f"yosys failed, see {folder}/{name}.log")


# The module as one flat netlist of plain registers, with every unknown value taken as zero in both
# designs alike. An assumed rule is a module bound into it by port names, and its output holds is
# kept for the prover to assume.
def netlist(mutant, folder):
    with open(mutant["design"]) as handle:
        files = json.load(handle)["files"]
    module = mutant["module"]
    rule = mutant.get("assume")
    if rule:
        with open(f"{folder}/assume.sv", "w") as handle:
            handle.write(f"bind {module} {rule['module']} {ASSUMED} (.*, .holds());\n")
        files = files + [rule["file"], f"{folder}/assume.sv"]
    lines = [
        f"read_verilog -sv {STUB}",
        f"read_slang --top {module} --ignore-timing --ignore-assertions {' '.join(files)}",
        f"hierarchy -top {module}",
        "proc",
        "flatten",
    ]
    if rule:
        lines += [f"select -assert-count 1 w:{ASSUMED}.holds", f"setattr -set keep 1 w:{ASSUMED}.holds"]
    lines += [
        "delete t:$scopeinfo t:$print",
        "memory",
        "opt_expr -mux_undef",
        "techmap t:$shiftx",
        "setundef -zero",
        "dffunmap",
        "opt_clean",
    ]
    for group in mutant.get("apart", []):
        lines += [f"select -assert-min 1 w:{name}" for name in group["wires"]]
    lines.append(f"write_json {folder}/netlist.json")
    yosys(folder, "netlist", lines)


def prove(mutant, out):
    name = mutant["name"]
    module = mutant["module"]
    folder = os.path.abspath(f"{out}/{name}")
    os.makedirs(folder, exist_ok=True)
    start = time.time()
    try:
        netlist(mutant, folder)
        assumed = [f"{ASSUMED}.holds"] if "assume" in mutant else []
        checks = cycle_model.build_product(f"{folder}/netlist.json", f"{folder}/product.json", module,
                                           mutant["change"], mutant.get("apart", []), assumed)
        yosys(folder, "model", [f"read_json {folder}/product.json", f"rename {module} model",
                                "hierarchy -top model", "setundef -zero -init", f"write_rtlil {folder}/model.il"])
    except (cycle_model.NetlistError, OSError) as error:
        return False, f"FAIL {name}: {error}"

    timeout = mutant.get("timeout", 600)
    with open(f"{folder}/proof.sby", "w") as handle:
        handle.write(f"""[options]
mode prove
depth {mutant.get("depth", 2)}
timeout {timeout}

[engines]
{mutant.get("engine", "smtbmc yices")}

[script]
read_rtlil model.il
prep -top model

[files]
model.il
""")
    run(["sby", "-f", "proof.sby"], f"{folder}/proof.out", cwd=folder, timeout=timeout + 120)
    seconds = time.time() - start
    try:
        with open(f"{folder}/proof/status") as handle:
            status = handle.read().split()[0]
    except (OSError, IndexError):
        status = "ERROR"
    if status == "PASS":
        return True, f"PASS {name}: equivalent at the ports of {module} ({seconds:.0f} s)"
    if status == "FAIL":
        with open(f"{folder}/proof.out") as handle:
            found = re.findall(r"failed assertion \S*assert_formal_check_(\d+) at\s+step (\d+)", handle.read())
        if found:
            number, step = found[0]
            return False, f"FAIL {name}: {checks[int(number)]} differs after {step} steps ({seconds:.0f} s)"
        return False, f"FAIL {name}: a check fails ({seconds:.0f} s)"
    return False, f"FAIL {name}: undecided ({status.lower()} after {seconds:.0f} s)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spec")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    with open(args.spec, "rb") as handle:
        mutants = tomllib.load(handle).get("mutant", [])
    if args.only:
        mutants = [mutant for mutant in mutants if mutant["name"] in args.only]
    if not mutants:
        sys.exit("FAIL no mutant to prove")

    passed = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for ok, text in pool.map(lambda mutant: prove(mutant, args.out), mutants):
            print(text, flush=True)
            passed += ok
    print(f"{passed} passed, {len(mutants) - passed} failed")
    sys.exit(0 if passed == len(mutants) else 1)


if __name__ == "__main__":
    main()
