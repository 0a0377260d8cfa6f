#!/usr/bin/env python3
"""Curlew-PIMC check that the two speed grades differ only in their clocks."""
import json
import math
import os
import re
import sys
import tomllib

STANDARD_JSON = os.environ.get("STANDARD_JSON", "design.json")
FAST_JSON = os.environ.get("FAST_JSON", "design_fast.json")
GRADE_SDC = {
    "standard": os.environ.get("STANDARD_GRADE_SDC", "constraints/curlew_pimc_grade_standard.sdc"),
    "fast": os.environ.get("FAST_GRADE_SDC", "constraints/curlew_pimc_grade_fast.sdc"),
}
CONFIGS = {"standard": "signoff/curlew_pimc.toml", "fast": "signoff/curlew_pimc_fast.toml"}
SLIM_CONFIG = os.environ.get("SLIM_CONFIG", "signoff/curlew_pimc_slim.toml")
SLIM_ECO_CONFIG = os.environ.get("SLIM_ECO_CONFIG", "signoff/curlew_pimc_slim_eco.toml")

passed = 0
failed = 0


def judge(ok, label, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {label}: {detail}")


def clock_period(design, port):
    periods = [c["period_ns"] for c in design["clocks"] if c["port"] == port]
    if len(periods) != 1:
        raise ValueError(f"{port} is listed {len(periods)} times")
    return periods[0]


def grade_values(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            found = re.fullmatch(r"set ::curlew_grade\((\w+)\) (\S+)", line)
            if not found:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            values[found.group(1)] = found.group(2)
    return values


try:
    designs = {}
    for grade, path in (("standard", STANDARD_JSON), ("fast", FAST_JSON)):
        with open(path) as handle:
            designs[grade] = json.load(handle)

    # Compare the design files apart from clk_core
    def without_core(design):
        copy = json.loads(json.dumps(design))
        copy["clocks"] = [c for c in copy["clocks"] if c["port"] != "clk_core"]
        copy["flow"]["sdc"] = [name for name in copy["flow"]["sdc"] if "_grade_" not in name]
        return copy

    same = without_core(designs["standard"]) == without_core(designs["fast"])
    judge(same, "design files", "equal apart from clk_core" if same else f"{STANDARD_JSON} and {FAST_JSON} differ beyond clk_core")
    for grade in designs:
        core = [c for c in designs[grade]["clocks"] if c["port"] == "clk_core"][0]
        ok = core["period_ns"] == core.get("target_ns", core["period_ns"])
        judge(ok, f"{grade} clk_core target", f"period {core['period_ns']} ns, target {core.get('target_ns')} ns")

    for grade in designs:
        wanted = GRADE_SDC[grade]
        sdcs = designs[grade]["flow"]["sdc"]
        ok = wanted in sdcs and sdcs.index(wanted) < sdcs.index("constraints/curlew_pimc_func.sdc")
        judge(ok, f"{grade} flow constraints", f"the design file reads {wanted} ahead of the functional SDC" if ok else f"the design file's flow.sdc lacks {wanted} ahead of the functional SDC")

    # Hold each grade file to its design file and to 3 % setup uncertainty
    keys = {}
    for grade, path in GRADE_SDC.items():
        values = grade_values(path)
        keys[grade] = set(values)
        period_ps = clock_period(designs[grade], "clk_core") * 1000.0
        judge(values.get("name") == grade, f"{grade} grade name", f"{path} names '{values.get('name')}'")
        core = float(values.get("clk_core_period", "nan"))
        judge(abs(core - period_ps) < 0.05, f"{grade} clk_core period", f"{core} ps in {path}, {period_ps:.1f} ps in the design file")
        for clock, factor in (("clk_core", 1), ("clk_half", 2), ("clk_quarter", 4)):
            setup = float(values.get(f"{clock}_setup", "nan"))
            # The specification rounds 3 % of the period up to the next 0.1 ps
            expected = math.ceil(round(0.3 * factor * period_ps, 6)) / 10.0
            judge(abs(setup - expected) < 0.001, f"{grade} {clock} setup uncertainty", f"{setup} ps, 3 % of the period rounded up is {expected} ps")
    judge(keys["standard"] == keys["fast"], "grade keys", "both grade files set the same keys" if keys["standard"] == keys["fast"] else f"keys differ: {sorted(keys['standard'] ^ keys['fast'])}")

    # Each configuration reads its own grade file and design file
    for grade, path in CONFIGS.items():
        with open(path) as handle:
            text = handle.read()
        wanted = os.path.basename(GRADE_SDC[grade])
        other = os.path.basename(GRADE_SDC["fast" if grade == "standard" else "standard"])
        ok = wanted in text and other not in text
        judge(ok, f"{grade} configuration grade file", f"{path} reads {wanted}" if ok else f"{path} does not read {wanted} alone")
        design_file = STANDARD_JSON if grade == "standard" else FAST_JSON
        ok = f'design = "{os.path.basename(design_file)}"' in text
        judge(ok, f"{grade} configuration design file", f"{path} names {os.path.basename(design_file)}" if ok else f"{path} names another design file")
    # The slim derivative's configurations are the standard grade's, with their own layout
    def read_config(path):
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        goals = {}
        for name in config["include"]:
            if name.endswith("_common.toml"):
                with open(name, "rb") as handle:
                    goals.update({goal["figure"]: goal for goal in tomllib.load(handle).get("goal", [])})
        goals.update({goal["figure"]: goal for goal in config.get("goal", [])})
        return config, goals

    standard, standard_goals = read_config(CONFIGS["standard"])
    for path in (SLIM_CONFIG, SLIM_ECO_CONFIG):
        slim, slim_goals = read_config(path)
        for key in ("design", "patience", "mode"):
            judge(slim.get(key) == standard.get(key), f"{os.path.basename(path)} {key}",
                  "as in the standard grade's configuration" if slim.get(key) == standard.get(key) else f"{slim.get(key)} against {standard.get(key)}")
        wanted = ["signoff/curlew_pimc_slim.limits.toml", "signoff/curlew_pimc_design.toml"]
        ok = slim["include"][:2] == wanted
        judge(ok, f"{os.path.basename(path)} includes", "the derivative's limits and the design settings" if ok else f"includes {slim['include']}")
        ok = slim_goals == standard_goals
        judge(ok, f"{os.path.basename(path)} goals", ", ".join(f"{name} {goal.get('max')}" for name, goal in sorted(slim_goals.items())) if ok
              else f"{sorted(slim_goals.items())} against {sorted(standard_goals.items())}")
        ok = all(value.startswith("build/slim/") for value in slim["files"].values())
        judge(ok, f"{os.path.basename(path)} files", "in build/slim" if ok else f"{slim['files']}")
    faults = SLIM_CONFIG, "signoff/curlew_pimc_faults.toml"
    with open(SLIM_CONFIG, "rb") as handle:
        ok = faults[1] in tomllib.load(handle)["include"]
    judge(ok, "derivative faults", f"{SLIM_CONFIG} includes {faults[1]}" if ok else f"{SLIM_CONFIG} lacks {faults[1]}")
except (OSError, ValueError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
    judge(False, "inputs", str(error))

print(f"{'PASS' if failed == 0 else 'FAIL'} check_grades: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
