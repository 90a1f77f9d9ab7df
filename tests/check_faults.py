#!/usr/bin/env python3
# ============================================================================
# check_faults.py
# Own checks run against inputs broken on purpose
# ============================================================================

import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import run_depths  # noqa: E402
import scan_shift  # noqa: E402


def input_path(name, default):
    return pathlib.Path(os.environ.get(name) or default).resolve()


FAULT_DB = input_path("FAULT_DB", ROOT / "build" / "sumbel_kou" / "3_place.odb")
FAULT_CHAINS = input_path("FAULT_CHAINS", FAULT_DB.parent / "scan_chains.txt")
FAULT_OUT = input_path("FAULT_OUT", ROOT / "build" / "check_faults")
RULES_TCL = input_path("RULES_TCL", ROOT / "build" / "rules" / "mfg_rules.tcl")
FINAL_DB = input_path("FAULT_FINAL_DB", ROOT / "build" / "sumbel_kou" / "6_final.odb")
FINAL_SPEF = input_path("FAULT_FINAL_SPEF", FINAL_DB.with_suffix(".spef"))
FLOW_HOME = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"

THREADS = 2
OPENROAD_TIMEOUT_S = 1800
SCAN_SHIFT_TIMEOUT_S = 5400
DATABASE = "3_place.odb"


# ----------------------------------------------------------------------------
# Tool sessions
# ----------------------------------------------------------------------------

def run(command, log, env=None, timeout_s=OPENROAD_TIMEOUT_S):
    """Command from the repository root; returns (exit status, output)"""
    if shutil.which(command[0]) is None:
        pytest.fail(f"{command[0]} not found")
    log.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME, **(env or {}))
    environment.pop("PYTEST_ADDOPTS", None)
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True,
                                text=True, timeout=timeout_s)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{' '.join(command)}: no result in {timeout_s} s")
    output = result.stdout + result.stderr
    log.write_text(output)
    return result.returncode, output


def openroad(script, log, **env):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)]
    return run(command, log, env)


def need(path, what):
    if not path.is_file():
        pytest.fail(f"{what} {path} is missing")


@pytest.fixture(scope="module")
def placed():
    """Copy of the placed database; the flow is never run from here"""
    need(FAULT_DB, "placed database (FAULT_DB)")
    need(RULES_TCL, "rules (RULES_TCL)")
    folder = FAULT_OUT / "good"
    folder.mkdir(parents=True, exist_ok=True)
    database = folder / DATABASE
    if database != FAULT_DB:
        shutil.copyfile(FAULT_DB, database)
    return database


# Header and trailer of every fault script
FAULT_HEAD = r"""
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

proc plain {name} {
    return [string map {\\ ""} $name]
}
"""

FAULT_TAIL = r"""
write_db $::env(FAULT_DATABASE)
"""


def broken(placed, case, edit, **env):
    """Database copy with one fault; returns its path and the FAULT lines"""
    folder = FAULT_OUT / case
    folder.mkdir(parents=True, exist_ok=True)
    database = folder / DATABASE
    database.unlink(missing_ok=True)
    script = folder / "fault.tcl"
    script.write_text(FAULT_HEAD + edit + FAULT_TAIL)
    status, output = openroad(script, folder / "fault.log", FAULT_INPUT=str(placed),
                              FAULT_DATABASE=str(database), RULES_TCL=str(RULES_TCL), **env)
    faults = re.findall(r"^FAULT (.*)$", output, re.M)
    if status != 0 or not faults or not database.is_file():
        pytest.fail(f"fault not written, see {folder / 'fault.log'}")
    print("\n".join(faults))
    return database, faults


def fault_fields(faults, key):
    """Words of the FAULT line that starts with key"""
    for line in faults:
        words = line.split()
        if words[0] == key:
            return words[1:]
    pytest.fail(f"no FAULT {key} line")


# ----------------------------------------------------------------------------
# Four-state check of the RTL
# ----------------------------------------------------------------------------

# The port's closed flag feeds tready back through its own next state, so
# without its reset tready stays unknown until a batch end clears it.
RESET_LINE = "            port_closed <= 1'b0;\n"


def four_state(rtl, name):
    command = [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "tests/four_state.py"]
    return run(command, FAULT_OUT / "four_state" / f"{name}.log", {"FOUR_STATE_RTL": str(rtl)})


def test_four_state_good():
    status, output = four_state(ROOT / "rtl", "good")
    assert status == 0 and re.search(r"\b1 passed\b", output), output[-2000:]


def test_four_state_reset_removed():
    rtl = FAULT_OUT / "four_state" / "no_reset" / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", rtl)
    parser = rtl / "kou_parser.v"
    text = parser.read_text()
    assert text.count(RESET_LINE) == 1, "reset of port_closed not found in kou_parser.v"
    parser.write_text(text.replace(RESET_LINE, ""))

    status, output = four_state(rtl, "no_reset")
    assert status != 0
    assert "FOUR_STATE FAIL" in output
    assert re.search(r"^X at \d+: tready x tvalid [01] ", output, re.M), output[-2000:]


# ----------------------------------------------------------------------------
# Throughput runs
# ----------------------------------------------------------------------------

# Stands in for the bench binary and prints batch lines as the bench does
FAKE_BENCH = r"""#!/usr/bin/env python3
import sys
label = next(word[6:] for word in sys.argv if word.startswith("+test="))
for batch, cycles in enumerate([CYCLES]):
    print(f"[{1000.0 * (batch + 1):.3f} ns] {label} batch {batch}: 512 puts in {cycles} cycles")
print("BENCH PASS")
"""


def depth_errors(monkeypatch, name, cycles):
    bench = FAULT_OUT / "run_depths" / name
    bench.parent.mkdir(parents=True, exist_ok=True)
    bench.write_text(FAKE_BENCH.replace("CYCLES", ", ".join(str(value) for value in cycles)))
    bench.chmod(0o755)
    monkeypatch.setattr(run_depths, "build", lambda depth: (bench, None))
    return run_depths.check_depth(8)


def test_run_depths_good(monkeypatch):
    assert depth_errors(monkeypatch, "bench_good", [1700, run_depths.CYCLE_LIMIT]) == []


def test_run_depths_over_limit(monkeypatch):
    over = run_depths.CYCLE_LIMIT + 1
    errors = depth_errors(monkeypatch, "bench_over", [1700, over])
    labels = [plusargs.split()[0][6:] for plusargs in run_depths.RUNS]
    assert errors == [f"depth 8 {label} batch 1: {over} cycles, limit 1850" for label in labels]


# ----------------------------------------------------------------------------
# Rule check
# ----------------------------------------------------------------------------

PADDING_EDIT = r"""
source $::env(RULES_TCL)
set padded [dict create]
foreach {library masters} $mfg_padded_masters {
    foreach name $masters {
        dict set padded $name 1
    }
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# A scan flop whose left neighbour is unpadded logic, one site or more away
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set chosen {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 1} {$index < [llength $cells] && ![llength $chosen]} {incr index} {
        lassign [lindex $cells $index] x0 x1 inst
        lassign [lindex $cells [expr {$index - 1}]] left_x0 left_x1 left
        set left_master [$left getMaster]
        if {[string match SDF* [[$inst getMaster] getName]] && $x0 - $left_x1 >= $site &&
            ![dict exists $padded [$left_master getName]] && [$left_master getType] ne "CORE_SPACER"} {
            set chosen [list $inst $left [expr {$left_x1 - $x0}]]
        }
    }
    if {[llength $chosen]} {
        break
    }
}
if {![llength $chosen]} {
    error "no scan flop with an unpadded left neighbour"
}

lassign $chosen inst left shift
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $shift}] $y
puts "FAULT padding [$inst getName] [[$inst getMaster] getName] against [$left getName]"
"""

# Centre of a reserved track in the middle of the die, in dbu
RESERVED_TRACK = r"""
source $::env(RULES_TCL)
set layer_name $::env(FAULT_LAYER)
set positions [mfg_reserved_positions $layer_name $die_box]
set centre [expr {round([lindex $positions [expr {[llength $positions] / 2}]] * $dbu)}]
set layer [$tech findLayer $layer_name]
set half [expr {[$layer getWidth] / 2}]
set from [expr {[$die xMin] + [$die dx] / 3}]
set to [expr {$from + round(10 * $dbu)}]
"""

# A power strap, 10 um long, over a reserved M6 track
STRAP_EDIT = RESERVED_TRACK + r"""
set net [$block findNet VDD]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $layer $from [expr {$centre - $half}] $to [expr {$centre + $half}] STRIPE
puts "FAULT track VDD $layer_name $centre"
"""

# A signal wire, 10 um long, along a reserved M7 track
WIRE_EDIT = RESERVED_TRACK + r"""
set net [[$block findBTerm m_sorted_tvalid] getNet]
set from [expr {[$die yMin] + [$die dy] / 3}]
set to [expr {$from + round(10 * $dbu)}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint $centre $from
$encoder addPoint $centre $to
$encoder end
puts "FAULT track [$net getName] $layer_name $centre"
"""


def check_rules(database=None, lef=None, name="rules"):
    folder = (database or lef).parent
    env = {"MFG_RULES": str(RULES_TCL), "TMPDIR": str(folder)}
    if database:
        env["CHECK_DB"] = str(database)
    if lef:
        env["CHECK_LEF"] = str(lef)
    return openroad(ROOT / "scripts" / "check_rules.tcl", folder / f"{name}.log", **env)


def counted(output, label, count):
    """The rule check's count line of one rule"""
    match = re.search(rf"^check_rules: {label}\s+(\d+) ", output, re.M)
    assert match, f"no {label} line in the rule check output"
    assert int(match.group(1)) == count, match.group(0)


# The placed database has no clock routing yet, so the check as a whole
# fails on it; only the rules under test must show nothing.
def test_rules_good(placed):
    status, output = check_rules(placed)
    counted(output, "padding", 0)
    counted(output, "reserved track", 0)
    assert "FAIL padding" not in output and "FAIL reserved tracks" not in output


def test_rules_padding(placed):
    database, faults = broken(placed, "rules_padding", PADDING_EDIT)
    inst, master, _, _ = fault_fields(faults, "padding")
    status, output = check_rules(database)
    assert status != 0
    counted(output, "padding", 1)
    example = rf"^  {re.escape(inst)} \({master}\) at [0-9.]+ [0-9.]+: left site taken$"
    assert re.search(example, output, re.M), output[-3000:]
    assert "check_rules: FAIL padding: 1 cells" in output


@pytest.mark.parametrize("case, edit, layer", [("rules_strap", STRAP_EDIT, "M6"),
                                               ("rules_wire", WIRE_EDIT, "M7")])
def test_rules_reserved_track(placed, case, edit, layer):
    database, faults = broken(placed, case, edit, FAULT_LAYER=layer)
    net, _, _ = fault_fields(faults, "track")
    status, output = check_rules(database)
    assert status != 0
    counted(output, "reserved track", 1)
    assert re.search(rf"^  {re.escape(net)} (wire|via) on {layer} at ", output, re.M), output[-3000:]
    assert "check_rules: FAIL reserved tracks: 1 shapes" in output


# Before the clock tree, every clock net has sinks on it, so two buffers in
# front of one flop make the only net above the leaf level. They sit in the
# die margin, clear of the padding rule. The trunk between them runs on M6
# for the good case and on M3 for the fault.
CLOCK_EDIT = r"""
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
    set flop [$iterm getInst]
    if {[string match SDF* [[$flop getMaster] getName]]} {
        break
    }
}
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trunk [odb::dbNet_create $block fault_clock_trunk]
set leaf [odb::dbNet_create $block fault_clock_leaf]
set root [odb::dbInst_create $block $buffer fault_clock_root]
set branch [odb::dbInst_create $block $buffer fault_clock_branch]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $trunk
[$branch findITerm A] connect $trunk
[$branch findITerm Y] connect $leaf
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $leaf

# Placement in the margin above the core
set core [$block getCoreArea]
set y [expr {[$core yMax] + ([$die yMax] - [$core yMax] - [$buffer getHeight]) / 2}]
set x [expr {[$die xMin] + round(10 * $dbu)}]
$root setLocation $x $y
$branch setLocation [expr {$x + round(20 * $dbu)}] $y
foreach inst [list $root $branch] {
    $inst setPlacementStatus PLACED
}

# Trunk between the two buffers, halfway between two reserved M6 tracks
source $::env(RULES_TCL)
set positions [mfg_reserved_positions M6 $die_box]
set track [expr {round([lindex $positions end] * $dbu) - round(0.128 * $dbu)}]
set from [[[$root findITerm Y] getBBox] xMin]
set to [[[$branch findITerm A] getBBox] xMin]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $trunk]
$encoder newPath [$tech findLayer $::env(FAULT_LAYER)] ROUTED
$encoder addPoint $from $track
$encoder addPoint $to $track
$encoder end
puts "FAULT clock [$trunk getName] $::env(FAULT_LAYER) [$flop getName]"
"""

CLOCK_LINE = (r"^check_rules: clock layers\s+(\d+) wires off M6/M7 on (\d+) nets, "
              r"of (\d+) clock nets above the leaf level \((\d+) routed\)$")


@pytest.mark.parametrize("case, layer, wires", [("rules_clock_m6", "M6", 0), ("rules_clock_m3", "M3", 1)])
def test_rules_clock_layers(placed, case, layer, wires):
    database, faults = broken(placed, case, CLOCK_EDIT, FAULT_LAYER=layer)
    net = fault_fields(faults, "clock")[0]
    status, output = check_rules(database)
    line = re.search(CLOCK_LINE, output, re.M)
    assert line, output[-3000:]
    assert line.groups() == (str(wires), str(wires), "1", "1"), line.group(0)
    if wires:
        assert status != 0
        assert re.search(rf"^  {net} on {layer} at ", output, re.M), output[-3000:]
        assert f"check_rules: FAIL clock layers: {wires} wires" in output
    else:
        assert "FAIL clock layers" not in output, output[-3000:]


# Abstract as the views step writes it, optionally with one reserved-track
# obstruction put back before the write
ABSTRACT_EDIT = r"""
source $::env(RULES_TCL)
mfg_release_tracks
if {$::env(FAULT_KEEP) ne ""} {
    set boxes [lsearch -all -inline -index 0 [mfg_reserved_boxes $die_box] $::env(FAULT_KEEP)]
    lassign [lindex $boxes [expr {[llength $boxes] / 2}]] name x0 y0 x1 y1
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
    puts "FAULT abstract $name $x0 $y0 $x1 $y1"
}
write_abstract_lef -bloat_factor 0 $::env(FAULT_LEF)
puts "FAULT lef $::env(FAULT_LEF)"
"""


def abstract(placed, case, keep):
    lef = FAULT_OUT / case / "sumbel_kou.lef"
    lef.unlink(missing_ok=True)
    broken(placed, case, ABSTRACT_EDIT, FAULT_KEEP=keep, FAULT_LEF=str(lef))
    need(lef, "abstract")
    return lef


def test_rules_abstract_good(placed):
    status, output = check_rules(lef=abstract(placed, "abstract_good", ""))
    assert status == 0 and "check_rules: PASSED" in output, output[-3000:]
    assert re.search(r"^check_rules: abstract LEF\s+0 reserved tracks blocked", output, re.M)


def test_rules_abstract_obstruction(placed):
    status, output = check_rules(lef=abstract(placed, "abstract_kept", "M7"))
    assert status != 0
    assert re.search(r"^check_rules: abstract LEF\s+1 reserved tracks blocked", output, re.M), output[-3000:]
    assert "check_rules: FAIL abstract LEF: 1 reserved tracks blocked" in output


# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# The macro turns in place: same box, pins facing the other way
ORIENT_EDIT = r"""
set inst [$block findInst u_suffix_ram1.u_macro]
set before [$inst getBBox]
set x0 [$before xMin]
set y0 [$before yMin]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient MY
lassign [$inst getLocation] x y
set after [$inst getBBox]
$inst setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
$inst setPlacementStatus $status
puts "FAULT orient u_suffix_ram1 [$inst getOrient]"
"""

# m_sorted_tvalid from the east edge to the north edge
PORT_EDIT = r"""
set bterm [$block findBTerm m_sorted_tvalid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
}
set bpin [odb::dbBPin_create $bterm]
set x0 [expr {[$die xMax] - round(20 * $dbu)}]
odb::dbBox_create $bpin $layer $x0 [expr {[$die yMax] - $height}] [expr {$x0 + $width}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "FAULT port m_sorted_tvalid north"
"""


def check_floorplan(database):
    env = {"CHECK_DB": str(database), "MFG_RULES": str(RULES_TCL), "CHECK_SCAN": "1"}
    return openroad(ROOT / "scripts" / "check_floorplan.tcl", database.parent / "floorplan.log", **env)


def test_floorplan_good(placed):
    status, output = check_floorplan(placed)
    assert status == 0 and "check_floorplan: PASSED" in output, output[-3000:]


@pytest.mark.parametrize("case, edit, message", [
    ("floorplan_orient", ORIENT_EDIT, "u_suffix_ram1/u_macro is MY, planned R0"),
    ("floorplan_port", PORT_EDIT, "port m_sorted_tvalid is on north, planned east"),
])
def test_floorplan_fault(placed, case, edit, message):
    database, _ = broken(placed, case, edit)
    status, output = check_floorplan(database)
    assert status != 0
    assert f"check_floorplan: FAIL {message}" in output, output[-3000:]
    assert "check_floorplan: FAILED (1)" in output


# ----------------------------------------------------------------------------
# CI check of constraints, macros and supplies
# ----------------------------------------------------------------------------

SUPPLY_EDIT = r"""
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        break
    }
}
[$inst findITerm VDD] disconnect
puts "FAULT supply [$inst getName]"
"""

# The SDC names s_ingest_tready alone, so a renamed port leaves its
# output delays matching nothing
RENAME_EDIT = r"""
[$block findBTerm s_ingest_tready] rename s_ingest_tready_renamed
puts "FAULT rename s_ingest_tready_renamed"
"""

# An output port that the SDC does not know, on the tready net
PROBE_EDIT = r"""
set net [[$block findBTerm s_ingest_tready] getNet]
set bterm [odb::dbBTerm_create $net probe_tready]
$bterm setIoType OUTPUT
puts "FAULT probe probe_tready"
"""


def check_ci(database):
    env = {"CHECK_DATABASE": database.name, "BUILD_DIR": str(database.parent), "RULES_TCL": str(RULES_TCL)}
    return openroad(ROOT / "flow" / "lib" / "check.tcl", database.parent / "ci_checks.log", **env)


def test_ci_good(placed):
    status, output = check_ci(placed)
    assert status == 0 and "ci-flow: all checks passed" in output, output[-3000:]


def test_ci_supply_pin(placed):
    database, faults = broken(placed, "ci_supply", SUPPLY_EDIT)
    inst = fault_fields(faults, "supply")[0]
    status, output = check_ci(database)
    assert status != 0
    assert f"FAIL: supply pin {inst}/VDD unconnected" in output, output[-3000:]
    assert "ci-flow: 1 failures" in output


def test_ci_unmatched_constraint(placed):
    database, _ = broken(placed, "ci_rename", RENAME_EDIT)
    status, output = check_ci(database)
    assert status != 0
    assert "FAIL: constraint matches nothing: get_ports s_ingest_tready" in output, output[-3000:]


def test_ci_unconstrained_endpoint(placed):
    database, _ = broken(placed, "ci_probe", PROBE_EDIT)
    status, output = check_ci(database)
    assert status != 0
    assert "FAIL: check_setup reports faults" in output, output[-3000:]
    assert "ci-flow: 1 failures" in output
    report = (database.parent / "reports" / "ci_check_setup.txt").read_text()
    assert re.search(r"1 unconstrained endpoint\.\n\s+probe_tready$", report, re.M), report[:2000]


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# Logic cells, taps and fill left out, swapped to SLVT until 40% of them are
SLVT_EDIT = r"""
set cells 0
set fast 0
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr fast
    } elseif {[string match *_ASAP7_75t_L $name]} {
        lappend candidates $inst
    }
}
set needed [expr {int(ceil(0.40 * $cells)) - $fast}]
foreach inst $candidates {
    if {$needed <= 0} {
        break
    }
    set twin [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr fast
        incr needed -1
    }
}
puts "FAULT slvt $fast $cells"
"""

SHARE_SESSION = r"""
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/sumbel_kou/setup.tcl

stage::open_database $::env(CHECK_DATABASE) $settings(corners)
puts "share [report::fast_share_check]"
"""


def fast_share(database):
    script = FAULT_OUT / "fast_share.tcl"
    script.write_text(SHARE_SESSION)
    env = {"CHECK_DATABASE": database.name, "BUILD_DIR": str(database.parent)}
    return openroad(script, database.parent / "fast_share.log", **env)


def test_slvt_share_good(placed):
    status, output = fast_share(placed)
    match = re.search(r"^share ([0-9.]+)$", output, re.M)
    assert status == 0 and match, output[-3000:]
    assert float(match.group(1)) <= 0.32


# Over the limit the check stops the session before its last line
def test_slvt_share_over_limit(placed):
    database, faults = broken(placed, "slvt_share", SLVT_EDIT)
    fast, cells = (int(word) for word in fault_fields(faults, "slvt"))
    status, output = fast_share(database)
    percent = f"{100 * fast / cells:.1f}"
    assert status != 0, output[-3000:]
    assert f"SLVT share {percent}% over the limit of 32.0%" in output, output[-3000:]
    assert not re.search(r"^share ", output, re.M), output[-3000:]


# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# The buffer of one SRAM clock is fed from a register leaf net, so that macro
# arrives after the registers' mean. The extraction still has the buffer on
# its old net, which the timer reads with warnings.
SRAM_EDIT = r"""
set macro u_bank_a_ram0.u_macro
set buffer [$block findInst clkbuf_sram_[string map {. _} $macro]]
if {$buffer eq "NULL"} {
    error "no SRAM clock buffer for $macro"
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
        if {[string match clknet_leaf_*_clk_regs [$net getName]]} {
            break
        }
    }
}
set input [$buffer findITerm A]
$input disconnect
$input connect $net
puts "FAULT sram $macro [$net getName]"
"""

# The clock tree's root buffer becomes a BUFx2, too weak for the upper clock
# nets, so the pins that it drives switch slower than the constraints' clock
# transition
WEAK_EDIT = r"""
set inst [$block findInst clkbuf_0_clk]
if {$inst eq "NULL"} {
    error "no clkbuf_0_clk"
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$master eq "NULL"} {
    error "no BUFx2_ASAP7_75t_L"
}
$inst swapMaster $master
puts "FAULT weak [$inst getName]"
"""

PASS_LINE = r"^clock_report: PASS 8 SRAM clocks within 100 \+/- 20 ps ahead$"
TRANSITION_PASS_LINE = r"^clock_report: PASS [0-9]+ clock network pins within the constraints' 60 ps at ss$"


@pytest.fixture(scope="module")
def finished():
    need(FINAL_DB, "finished database (FAULT_FINAL_DB)")
    need(FINAL_SPEF, "its extraction (FAULT_FINAL_SPEF)")
    return FINAL_DB


def clock_report(database, folder):
    folder.mkdir(parents=True, exist_ok=True)
    env = {"CLOCK_DB": str(database), "CLOCK_SPEF": str(FINAL_SPEF), "CLOCK_CORNER": "ss"}
    return openroad(ROOT / "scripts" / "clock_report.tcl", folder / "clock_report.log", **env)


def test_clock_report_good(finished):
    status, output = clock_report(finished, FAULT_OUT / "clock_good")
    assert status == 0 and re.search(PASS_LINE, output, re.M), output[-3000:]
    assert re.search(TRANSITION_PASS_LINE, output, re.M), output[-3000:]


def test_clock_report_late_sram(finished):
    database, faults = broken(finished, "clock_sram", SRAM_EDIT)
    macro, _ = fault_fields(faults, "sram")
    status, output = clock_report(database, database.parent)
    assert status != 0
    assert re.search(rf"^clock_report: FAIL {re.escape(macro)} -?[0-9.]+ ps ahead, target 100 \+/- 20 ps$",
                     output, re.M), output[-3000:]
    assert "SRAM clocks off their target" in output


def test_clock_report_weak_root(finished):
    database, faults = broken(finished, "clock_weak", WEAK_EDIT)
    fault_fields(faults, "weak")
    status, output = clock_report(database, database.parent)
    assert status != 0
    assert re.search(r"^clock_report: FAIL \S+ at [0-9.]+ ps, over the constraints' 60 ps at ss$",
                     output, re.M), output[-3000:]
    assert "clock pins over the constraints' clock transition at ss" in output


# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# One link of a chain skips a flop: the SI pin takes the net that feeds the
# flop before it
LINK_EDIT = r"""
set flops [dict create]
foreach inst [$block getInsts] {
    dict set flops [plain [$inst getName]] $inst
}
set inst [dict get $flops $::env(FAULT_FLOP)]
set before [dict get $flops $::env(FAULT_BEFORE)]
set si [$inst findITerm SI]
set old [$si getNet]
set net [[$before findITerm SI] getNet]
$si disconnect
$si connect $net
puts "FAULT link [$old getName] [$net getName]"
"""

BROKEN_CHAIN = 3


# The shift takes about ten minutes, so only the broken chain is simulated;
# the flow's own scan-shift target covers the good database.
def test_scan_shift_broken_link(placed):
    need(FAULT_CHAINS, "chain list (FAULT_CHAINS)")
    chains_file = placed.parent / "scan_chains.txt"
    shutil.copyfile(FAULT_CHAINS, chains_file)
    chain = scan_shift.read_chains(chains_file)[BROKEN_CHAIN]
    position = chain["length"] // 2
    flop = chain["positions"][position][0]
    before = chain["positions"][position - 1][0]
    database, _ = broken(placed, "scan_link", LINK_EDIT, FAULT_FLOP=flop, FAULT_BEFORE=before)

    command = [sys.executable, "tests/scan_shift.py", "--odb", str(database), "--chains", str(chains_file),
               "--out", str(database.parent / "scan_shift")]
    status, output = run(command, database.parent / "scan_shift.log", timeout_s=SCAN_SHIFT_TIMEOUT_S)
    assert status == 1, output[-3000:]
    failing = re.findall(r"^chain +(\d+) .*  FAIL$", output, re.M)
    assert failing == [str(BROKEN_CHAIN)], output[-3000:]
    line = re.search(rf"^chain +{BROKEN_CHAIN} .*$", output, re.M).group(0)
    assert "bits wrong" in line and f"positions wrong (first {position} {flop}:" in line, line
    assert re.search(r"^16 passed, 1 failed$", output, re.M), output[-3000:]



# ----------------------------------------------------------------------------
# Abstract difference: outline and pins of two revisions' abstracts
# ----------------------------------------------------------------------------

KIT_LEF = pathlib.Path(FLOW_HOME) / "platforms" / "asap7" / "lef" / "fakeram7_256x256.lef"


def abstract_diff(before, after, log):
    return run([sys.executable, "scripts/abstract_diff.py", str(before), str(after),
                "--macro", "fakeram7_256x256"], log)


def test_abstract_diff_good():
    status, output = abstract_diff(KIT_LEF, KIT_LEF, FAULT_OUT / "abstract_diff" / "good.log")
    assert status == 0, output
    assert "outline and pins the same" in output


def test_abstract_diff_moved_pin():
    text = KIT_LEF.read_text()
    start = text.index("\n  PIN ")
    match = re.compile(r"RECT\s+([0-9.]+)").search(text, start)
    broken = FAULT_OUT / "abstract_diff" / "moved_pin.lef"
    broken.parent.mkdir(parents=True, exist_ok=True)
    broken.write_text(text[:match.start(1)] + "9" + text[match.start(1):])
    status, output = abstract_diff(KIT_LEF, broken, FAULT_OUT / "abstract_diff" / "moved_pin.log")
    assert status == 1, output
    assert "1 changed" in output


def test_abstract_diff_unread_line():
    text = KIT_LEF.read_text()
    start = text.index("\n  PIN ")
    broken = FAULT_OUT / "abstract_diff" / "unread_line.lef"
    broken.parent.mkdir(parents=True, exist_ok=True)
    broken.write_text(text[:start] + "\n  FROBNICATE 1 ;" + text[start:])
    status, output = abstract_diff(KIT_LEF, broken, FAULT_OUT / "abstract_diff" / "unread_line.log")
    assert status == 2, output
    assert "not understood" in output
