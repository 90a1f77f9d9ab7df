# ============================================================================
# preflight.py
# Tools, Python modules and kit paths of make signoff
# ============================================================================

import ast
import importlib.util
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOCAL_FOLDERS = ("scripts", "tests", "model")

# Commands of the stages, the own checks and the sign-off command's own runs
TOOLS = {
    "yosys": "install Yosys",
    "yosys-abc": "install Yosys, which brings it",
    "openroad": "install OpenROAD",
    "klayout": "install KLayout with its Python",
    "iverilog": "apt-get install iverilog",
    "vvp": "apt-get install iverilog",
    "verilator": "install Verilator 5",
    "signoff": "install the sign-off command",
    "cc": "apt-get install gcc",
    "prlimit": "apt-get install util-linux",
    "sha256sum": "apt-get install coreutils",
    "/usr/bin/time": "apt-get install time",
    "patch": "apt-get install patch",
}

# Python scripts of the run, by the interpreter that runs them
PYTHON_SCRIPTS = [
    "scripts/mfg_rules.py",
    "scripts/abstract_compact.py",
    "scripts/model_patch.py",
    "scripts/worst_paths.py",
    "scripts/eco_patch.py",
    "tests/scan_shift.py",
    "tests/test_model.py",
    "tests/four_state.py",
    "tests/run_depths.py",
]
KLAYOUT_SCRIPTS = ["scripts/def_to_gds.py"]

# make test runs pytest as a module
PYTHON_MODULES = ["pytest"]

KIT_FILES = [
    "lef/asap7_tech_1x_201209.lef",
    "lib/NLDM",
    "gds",
    "verilog/stdcell",
    "drc/asap7.lydrc",
    "openRoad/make_tracks.tcl",
    "setRC.tcl",
    "liberty_suppressions.tcl",
    "rcx_patterns.rules",
]


def local_file(name):
    for folder in LOCAL_FOLDERS:
        path = ROOT / folder / (name + ".py")
        if path.is_file():
            return path
    return None


def imported_modules(scripts):
    """Modules that the scripts import, following the project's own modules."""
    modules = {}
    queue = [ROOT / script for script in scripts]
    seen = set()
    while queue:
        path = queue.pop()
        if path in seen:
            continue
        seen.add(path)
        tree = ast.parse(path.read_text(), str(path))
        for node in ast.walk(tree):
            if isinstance(node, ast.Import):
                names = [alias.name for alias in node.names]
            elif isinstance(node, ast.ImportFrom) and node.level == 0:
                names = [node.module]
            else:
                continue
            for name in names:
                own = local_file(name.split(".")[0])
                if own:
                    queue.append(own)
                else:
                    modules.setdefault(name, path.relative_to(ROOT))
    return modules


def requirement_names():
    names = set()
    for line in (ROOT / "requirements-ci.txt").read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            names.add(line.split("==")[0].split(">=")[0].strip().lower())
    return names


def how_to_install(module, requirements):
    if module.split(".")[0].lower() in requirements:
        return "python3 -m pip install -r requirements-ci.txt"
    return "not in requirements-ci.txt, add it there"


def missing_python_modules(modules):
    missing = []
    for name in modules:
        try:
            found = importlib.util.find_spec(name) is not None
        except (ImportError, ValueError):
            found = False
        if not found:
            missing.append(name)
    return missing


def klayout_problems(modules):
    """Imports tried inside KLayout's own Python, which is not python3."""
    if shutil.which("klayout") is None:
        return []
    lines = ["import importlib.util", "for name in %r:" % sorted(modules),
             "    try:", "        found = importlib.util.find_spec(name) is not None",
             "    except (ImportError, ValueError):", "        found = False",
             "    print(('present ' if found else 'missing ') + name)"]
    with tempfile.TemporaryDirectory() as folder:
        probe = Path(folder) / "probe.py"
        probe.write_text("\n".join(lines) + "\n")
        try:
            result = subprocess.run(["klayout", "-b", "-r", str(probe)], capture_output=True, text=True, timeout=120)
        except subprocess.TimeoutExpired:
            return ["KLayout's Python did not answer in 120 s"]
    answers = dict(reversed(line.split(None, 1)) for line in result.stdout.splitlines()
                   if line.startswith(("present ", "missing ")))
    if result.returncode != 0 or sorted(answers) != sorted(modules):
        last = (result.stdout + result.stderr).strip().splitlines() or ["no output"]
        return ["KLayout's Python could not be run (install KLayout with its Python): %s" % last[-1]]
    return ["KLayout's Python cannot import %s, used by %s (install KLayout with its Python)" % (name, modules[name])
            for name in sorted(answers) if answers[name] == "missing"]


def main():
    problems = []

    for tool, install in TOOLS.items():
        if shutil.which(tool) is None:
            problems.append("tool %s is missing (%s)" % (tool, install))

    requirements = requirement_names()
    modules = imported_modules(PYTHON_SCRIPTS)
    for name in PYTHON_MODULES:
        modules.setdefault(name, "Makefile")
    for name in missing_python_modules(modules):
        problems.append("python3 (%s) cannot import %s, used by %s (%s)" % (
            sys.executable, name, modules[name], how_to_install(name, requirements)))

    klayout_modules = imported_modules(KLAYOUT_SCRIPTS)
    problems += klayout_problems(klayout_modules)

    for variable, default, kit in (("FLOW_HOME", "/opt/orfs/flow", "platforms/asap7"), ("PDK_ROOT", "/opt/pdk", "asap7")):
        home = os.environ.get(variable) or default
        if not (Path(home) / kit).is_dir():
            problems.append("ASAP7 kit folder $%s/%s is missing with %s=%s (install the kit or set %s)" % (
                variable, kit, variable, home, variable))
    platform = Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow") / "platforms/asap7"
    for path in KIT_FILES:
        if platform.is_dir() and not (platform / path).exists():
            problems.append("kit file $FLOW_HOME/platforms/asap7/%s is missing (the kit is incomplete)" % path)

    # The configuration is read once here, since signoff run reads it only after the views
    if shutil.which("signoff"):
        try:
            result = subprocess.run(["signoff", "validate", "signoff/sumbel_kou.toml"], cwd=ROOT,
                                    capture_output=True, text=True, timeout=120)
            if result.returncode != 0:
                text = (result.stdout + result.stderr).strip().splitlines() or ["no output"]
                problems.append("signoff validate signoff/sumbel_kou.toml failed: %s" % text[-1])
        except subprocess.TimeoutExpired:
            problems.append("signoff validate signoff/sumbel_kou.toml did not finish in 120 s")

    for problem in problems:
        print("preflight: %s" % problem, file=sys.stderr)
    if problems:
        count = "1 problem" if len(problems) == 1 else "%d problems" % len(problems)
        print("preflight: FAILED with %s, no stage was run. The README, section Tools, lists what the flow needs"
              % count, file=sys.stderr)
        return 1
    print("preflight: PASSED (%d tools, %d python3 modules, %d KLayout Python modules, %d kit paths)" % (
        len(TOOLS), len(modules), len(klayout_modules), 2 + len(KIT_FILES)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
