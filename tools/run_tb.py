#!/usr/bin/env python3
"""Build and run the top-level testbench on one or more cases."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import random
import re
import shutil
import socket
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
TB_DIR = ROOT / "tests" / "tb"
CASES = ROOT / "tests" / "cases"

BIT_NS = 1000.0 / 480.0
WINDOW = 24
SYNC = 0xF62
LINK_LANES = [("sl%d" % s, 2) for s in range(9)] + [("trk", 4), ("tim", 1)]

# Short set run by CI: case, extra plusargs, group whose latencies must agree
SHORT_SET = [
    ("tb_short", [], None),
    ("tb_smoke", [], None),
    ("tb_crc", [], None),
    ("tb_relock", [], None),
    ("tb_down_from_reset", [], None),
    ("tb_link_reset", [], None),
    ("tb_datapath_reset", [], None),
    ("tb_drift", [], None),
    ("tb_drift_slow", [], None),
    ("tb_late_2d", [], None),
    ("tb_commit_stop", [], None),
    ("tb_shadow_busy", [], None),
    ("tb_reset_arm", [], None),
    ("tb_timing_datapath_reset", [], None),
    ("tb_timing_loss", [], None),
    ("tb_clkdiv_phase", ["+clkdivf_phase=0"], "clkdiv"),
    ("tb_clkdiv_phase", ["+clkdivf_phase=1"], "clkdiv"),
    ("tb_daq", [], None),
    ("tb_counter_reset", [], None),
    ("tb_host_errors", [], None),
    ("tb_eth_resets", [], None),
    ("tb_weight_switch", [], None),
    ("tb_weight_corrupt", [], None),
    ("tb_daq_schedule", [], None),
]

# Long set run at a release, with the same known-miss rule
LONG_SET = [
    ("tb_daq_burst", [], None),
    ("tb_counter_reset_lost", [], None),
    ("tb_fullload_daq", [], None),
    ("tb_flash", [], None),
    ("tb_flash_bad_crc", [], None),
    ("tb_slow_readout", [], None),
    ("tb_eth_rx_cut", [], None),
    ("tb_led_blink", [], None),
    ("tb_review_late_config", [], None),
    ("tb_review_reply_store", [], None),
    ("tb_datapath_reset_load", [], None),
    ("tb_link_reset_load", [], None),
    ("tb_eth_reset_load", [], None),
    ("tb_daq_lost", [], None),
    ("tb_daq_timing", [], None),
]

# Cases that fail on the design as it stands. Each stays in the set and runs;
# its failure is reported with the listed reason and does not fail the set,
# and a listed case that passes does, so the list has to follow the design.
KNOWN_MISSES = ROOT / "tests" / "known_misses.tsv"


def known_misses():
    listed = {}
    if KNOWN_MISSES.exists():
        for line in KNOWN_MISSES.read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            label, _, reason = line.partition("\t")
            if not reason.strip():
                raise SystemExit("run_tb: %s: no reason given for %s" % (KNOWN_MISSES, label))
            listed[label.strip()] = reason.strip()
    return listed


# Configuration words the host writes after power-up and after every link
# reset, as (address, value). The quadrant register is added from the case.
CONFIG = [
    (0x0104, 48),               # unclean load, event windows
    (0x0108, 14 | 2 << 8 | 4 << 16),    # 2D buffer delay, slot margin, slot centre
    (0x0200, 65),                       # grid centring offset, bits
    (0x0204, 26 | 2 << 8 | 26 << 16),   # timing buffer delay, slot margin, slot centre
]

# Peak lane phase wander when a case asks for drift, in bits
DRIFT_AMPLITUDE_BITS = 0.5

# PHY receive clock: offset drawn within +/-max_ppm, a sine drift of half to
# all of drift_ppm, and a drift period between the two figures in us
PHY_DEFAULTS = {"max_ppm": 100.0, "drift_ppm": 20.0, "drift_period_us": [200.0, 1000.0]}

# Fields of a case's "testbench" object, which the model's writer never sees
TESTBENCH_FIELDS = {"scenario", "flash_image", "phy", "stream_start_us", "led_tick_log2"}

# Flash model that the card's flash pins drive
FLASH_MODEL = ROOT / "tests" / "unit" / "control" / "spi_flash_model.sv"


class CaseError(Exception):
    pass


def sources(stub, force):
    """Testbench files and design files. The forcing host is compiled only when asked for."""
    files = [f for f in sorted(TB_DIR.glob("*.sv"))
             if (stub or f.name != "tb_stub_card.sv") and (force or f.name != "tb_force_host.sv")]
    files.append(FLASH_MODEL)
    if stub:
        return files, []
    rtl = sorted((ROOT / "rtl").rglob("*.sv")) + sorted((ROOT / "rtl").rglob("*.v"))
    models = sorted((ROOT / "sim" / "ecp5").glob("*.sv")) + sorted((ROOT / "sim" / "ecp5").glob("*.v"))
    packages = [f for f in rtl if f.name.endswith("_pkg.sv")]
    rest = [f for f in rtl if f not in packages]
    common = [f for f in packages if f.parent.name == "common"]
    packages = common + [f for f in packages if f not in common]
    return files, packages + models + rest


# Synthesized netlist instead of the RTL: the cell models that Yosys ships for
# the ECP5 and its generic cells (the mdio tristate), read from its share
# folder, the project's primitive models and a block RAM model of our own,
# because Yosys ships the DP16KD as a black box
NETLIST_CELLS = ["ecp5/common_sim.vh", "ecp5/ccu2c_sim.vh", "simcells.v"]
NETLIST_RAM = TB_DIR / "signoff" / "dp16kd_model.sv"
NETLIST_FLASH_CLOCK = "dut.netlist_mclk.mclk"


def netlist_sources(netlist):
    if shutil.which("yosys-config") is None:
        raise CaseError("yosys-config not found, so no ECP5 cell models")
    share = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip())
    cells = [share / name for name in NETLIST_CELLS]
    for f in cells + [netlist, NETLIST_RAM]:
        if not f.exists():
            raise CaseError("no %s" % f)
    models = sorted((ROOT / "sim" / "ecp5").glob("*.v"))
    return [netlist] + cells + models + [NETLIST_RAM]


# Writes the coverage of a run that fails
COVERAGE_EXIT = TB_DIR / "signoff" / "tb_coverage_exit.cpp"


def source_label(f):
    try:
        return str(f.relative_to(ROOT))
    except ValueError:
        return str(f)


def led_variant(source, tick_log2):
    """A copy of zt_control.sv with another default LED tick. Verilator takes no
    defparam below the top level, and the card's tick makes every blink
    longer than a case."""
    text, count = re.subn(r"(parameter\s+int\s+LED_TICK_LOG2\s*=\s*)\d+", r"\g<1>%d" % tick_log2,
                          source.read_text())
    if count != 1:
        raise CaseError("%s: LED_TICK_LOG2 found %d times" % (source, count))
    folder = BUILD / ("led-tick-%d" % tick_log2)
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / source.name
    if not copy.exists() or copy.read_text() != text:
        copy.write_text(text)
    return copy


def build(stub, force, led_tick_log2=None, coverage=False, netlist=None, jobs=2):
    """Build once for each content hash of the sources, return the binary."""
    if shutil.which("verilator") is None:
        raise CaseError("verilator not found")
    tb_files, design_files = sources(stub, force)
    if netlist is not None:
        design_files = netlist_sources(netlist)
    if not stub and not (ROOT / "rtl" / "zt_card.sv").exists():
        raise CaseError("rtl/zt_card.sv does not exist")
    defines = (["+define+TB_DUT=tb_stub_card"] if stub else []) + (["+define+TB_FORCE_PORT"] if force else [])
    if netlist is not None:
        defines += ["+define+TB_NETLIST_FLASH_CLOCK=" + NETLIST_FLASH_CLOCK, "+define+NO_INCLUDES"]
    if coverage:
        defines.append("+define+TB_COVERAGE_ON_EXIT")
    if led_tick_log2 is not None:
        design_files = [led_variant(f, led_tick_log2) if f.name == "zt_control.sv" else f for f in design_files]
    files = design_files + tb_files + ([] if force else [TB_DIR / "tb_bridge.c"])
    if coverage:
        files.append(COVERAGE_EXIT)
    digest = hashlib.sha256()
    for f in files:
        digest.update(source_label(f).encode())
        digest.update(f.read_bytes())
    digest.update(" ".join(defines).encode())
    if coverage:
        digest.update(b"--coverage-line")
    key = digest.hexdigest()[:16]
    folder = BUILD / (("obj-stub-" if stub else "obj-") + ("force-" if force else "")
                      + ("coverage-" if coverage else "") + ("netlist-" if netlist is not None else "") + key)
    binary = folder / "tb_card"
    if binary.exists():
        return binary
    folder.mkdir(parents=True, exist_ok=True)
    includes = sorted({"-I" + str(f.parent) for f in files})
    command = (["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "tb_card",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
                "--Mdir", str(folder), "-o", "tb_card"]
               + (["--coverage-line"] if coverage else [])
               + defines + includes + [str(f) for f in files])
    log = folder / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        tail = log.read_text().splitlines()[-15:]
        raise CaseError("build failed, see %s:\n    %s" % (log, "\n    ".join(tail)))
    return binary


def build_icarus(stub):
    """Icarus build for four-state runs. Icarus has no DPI-C, so its host
    forces the card's register port nets."""
    if shutil.which("iverilog") is None:
        raise CaseError("iverilog not found")
    if stub:
        raise CaseError("the forcing host needs the card, so --icarus does not take --stub")
    tb_files, design_files = sources(stub, True)
    files = design_files + tb_files
    defines = ["-DTB_FORCE_PORT"]
    digest = hashlib.sha256()
    for f in files:
        digest.update(str(f.relative_to(ROOT)).encode())
        digest.update(f.read_bytes())
    digest.update(" ".join(defines).encode())
    folder = BUILD / (("icarus-stub-" if stub else "icarus-") + digest.hexdigest()[:16])
    image = folder / "tb_card.vvp"
    if image.exists():
        return image
    folder.mkdir(parents=True, exist_ok=True)
    command = ["iverilog", "-g2012", "-s", "tb_card", "-o", str(image)] + defines + [str(f) for f in files]
    log = folder / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not image.exists():
        tail = [l for l in log.read_text().splitlines() if "sorry: constant selects" not in l][-15:]
        raise CaseError("Icarus build failed, see %s:\n    %s" % (log, "\n    ".join(tail)))
    return image


def split_case(case_path, out):
    """The case without its testbench object, for the writer, and that object."""
    try:
        case = json.loads(case_path.read_text())
    except ValueError as error:
        raise CaseError("%s: %s" % (case_path, error))
    testbench = case.pop("testbench", {})
    unknown = set(testbench) - TESTBENCH_FIELDS
    if unknown:
        raise CaseError("unknown testbench fields in %s: %s" % (case_path.name, ", ".join(sorted(unknown))))
    case["weights"] = str((case_path.parent / case.get("weights", "weights.hex")).resolve())
    if case.get("shadow_weights"):
        case["shadow_weights"] = str((case_path.parent / case["shadow_weights"]).resolve())
    if testbench.get("flash_image"):
        testbench["flash_image"] = str((case_path.parent / testbench["flash_image"]).resolve())
    writer_case = out / "case_input.json"
    writer_case.write_text(json.dumps(case, indent=1) + "\n")
    return writer_case, testbench


def write_stimulus(case_path, out, stub_writer):
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    case_path, testbench = split_case(case_path, out)
    if stub_writer:
        command = [sys.executable, str(TB_DIR / "stub_write.py"), str(case_path), str(out)]
        env = dict(os.environ)
    else:
        if not (ROOT / "model" / "ztrig").is_dir():
            raise CaseError("model/ztrig does not exist")
        command = [sys.executable, "-m", "ztrig.write", str(case_path), str(out)]
        env = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    result = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True)
    if result.returncode != 0:
        raise CaseError("writer failed: %s" % (result.stderr.strip().splitlines() or ["no message"])[-1])
    for name in ["sl%d.hex" % s for s in range(9)] + ["trk.hex", "tim.hex", "expect.hex",
                                                       "expect_class.txt", "weights.hex", "case.json"]:
        if not (out / name).exists():
            raise CaseError("writer left no %s" % name)
    return testbench


def phy_plusargs(testbench, seed):
    """Receive clock of the PHY model, drawn per case."""
    phy = dict(PHY_DEFAULTS, **testbench.get("phy", {}))
    # Another stream of draws than the lane phases, which may share the seed
    rng = random.Random(phy.get("seed", seed) * 7919 + 17)
    shortest, longest = phy["drift_period_us"]
    return ["+phy_ppm=%.3f" % rng.uniform(-phy["max_ppm"], phy["max_ppm"]),
            "+phy_drift_ppm=%.3f" % (phy["drift_ppm"] * rng.uniform(0.5, 1.0)),
            "+phy_drift_us=%.1f" % rng.uniform(shortest, longest),
            "+phy_phase=%.3f" % rng.uniform(0.0, 8.0)]


def read_lines(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def trk_headers(trk, start):
    """Window number of every 2D frame slot that starts with the sync on all lanes."""
    headers = {}
    cycle = start % WINDOW
    while cycle + 4 <= len(trk):
        lanes = [0, 0, 0, 0]
        for c in range(4):
            digits = trk[cycle + c]
            for lane in range(4):
                lanes[lane] = (lanes[lane] << 4) | int(digits[lane], 16)
        if all(value >> 4 == SYNC for value in lanes):
            number = 0
            for value in lanes:
                number = (number << 4) | (value & 0xF)
            headers[cycle] = number
        cycle += WINDOW
    return headers


def derive(out):
    """Files that the testbench reads beside the model's: frame cycles, host actions, lane phases."""
    resolved = json.loads((out / "case.json").read_text())
    if "trk_start_cycle" not in resolved:
        raise CaseError("case.json has no trk_start_cycle")
    start = int(resolved["trk_start_cycle"])
    trk = read_lines(out / "trk.hex")
    cycles = len(trk)
    for name, _ in LINK_LANES:
        if len(read_lines(out / (name + ".hex"))) != cycles:
            raise CaseError("%s.hex and trk.hex differ in length" % name)

    # 2D frame of each expected result frame, matched on the window number
    headers = trk_headers(trk, start)
    expect = read_lines(out / "expect.hex")
    classes = read_lines(out / "expect_class.txt")
    if len(expect) != len(classes):
        raise CaseError("expect.hex has %d frames, expect_class.txt %d" % (len(expect), len(classes)))
    frame_cycles = []
    previous = None
    for line in expect:
        header = int(line.split()[0], 16)
        number = 0
        for lane in range(4):
            number = (number << 4) | ((header >> (48 - 16 * lane)) & 0xF)
        if previous is None:
            found = [c for c in sorted(headers) if c >= start and headers[c] == number]
            if not found:
                raise CaseError("no 2D frame with window %04x for the first expected frame" % number)
            cycle = found[0]
        else:
            cycle = previous + WINDOW
            for candidate in (previous + WINDOW, previous + 2 * WINDOW):
                if headers.get(candidate) == number:
                    cycle = candidate
                    break
        frame_cycles.append(cycle)
        previous = cycle
    (out / "tb_frames.txt").write_text("".join("%d\n" % c for c in frame_cycles))

    # Host actions in stream cycles
    actions = []
    for action in resolved.get("host_actions", []):
        if "cycle" not in action:
            raise CaseError("host action without a cycle in case.json: %s" % action)
        argument = action.get("windows", 0)
        window = action["window"]
        stop = resolved.get("run_stop_window")
        active = 0
        if window >= resolved["run_active_from_window"] and (stop is None or window < stop):
            active = (stop if stop is not None else 1 << 20) - window
        actions.append((int(action["cycle"]), action["action"], int(argument), active))
    actions.sort()
    (out / "tb_host.txt").write_text("".join("%d %s %d %d\n" % a for a in actions))

    # Configuration words
    words = CONFIG + [(0x0010, int(resolved.get("quadrant", 0)))]
    (out / "tb_config.txt").write_text("".join("%04x %08x\n" % w for w in words))

    # Lane phases: a link offset, a lane skew and a common triangle wander
    phase = resolved.get("link_phase", {}) or {}
    rng = random.Random(phase.get("seed", 0))
    skew = float(phase.get("max_skew_bits", 0))
    drift = float(phase.get("drift_ppm", 0))
    lines = []
    for _, lanes in LINK_LANES:
        base = rng.uniform(0.0, 1.0)
        rate = drift * 1e-6 * rng.uniform(0.5, 1.5)
        for _ in range(lanes):
            offset = (base + (rng.uniform(0.0, skew) if lanes > 1 else 0.0)) * BIT_NS
            amplitude = DRIFT_AMPLITUDE_BITS * BIT_NS if drift > 0 else 0.0
            lines.append("%.4f %.4f %.9f\n" % (offset, amplitude, rate))
    (out / "tb_phase.txt").write_text("".join(lines))
    return cycles, resolved


def hit_rate(out, cycles):
    """Hit reports a second on each superlayer link, from the streams."""
    rates = []
    seconds = cycles * 2.0 / 240e6
    for s in range(9):
        text = read_lines(out / ("sl%d.hex" % s))
        hits = 0
        lane = ["", ""]
        for digits in text:
            lane[0] += digits[0]
            lane[1] += digits[1]
        bits = [bin(int(l, 16))[2:].zfill(4 * len(l)) if l else "" for l in lane]
        sync = format(SYNC, "012b")
        position = bits[0].find(sync)
        if position < 0:
            rates.append(0.0)
            continue
        frame_bits = 15 * 16
        while position + frame_bits <= len(bits[0]):
            if bits[0][position:position + 12] == sync:
                for word in range(1, 14):
                    first = position + 16 * word
                    if bits[0][first:first + 2] == "01":
                        hits += 1
            position += frame_bits
        rates.append(hits / seconds)
    return rates


def start_host(out, scenario, cycles):
    """The Python host with one end of a socket pair; the other end is for the testbench."""
    simulator_end, host_end = socket.socketpair()
    env = dict(os.environ, PYTHONPATH=os.pathsep.join(str(ROOT / p) for p in ("host", "model", "tests/tb")))
    with open(out / "host.log", "w") as handle:
        host = subprocess.Popen([sys.executable, str(TB_DIR / "host_main.py"), "--bridge-fd",
                                 str(host_end.fileno()), "--dir", str(out), "--cycles", str(cycles),
                                 "--scenario", scenario],
                                cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                pass_fds=(host_end.fileno(),))
    host_end.close()
    return host, simulator_end


def stop(process):
    if process.poll() is None:
        process.kill()
        process.wait()


def run_case(case_path, extra, binary, stub, stub_writer, timeout, force, scenario, coverage=False, netlist=False):
    name = case_path.stem + ("" if not extra else "-" + "-".join(re.sub(r"\W+", "", e) for e in extra))
    out = BUILD / "cases" / (name + ("-stub" if stub else "") + ("-stubwriter" if stub_writer else "")
                             + ("-force" if force else "") + ("-icarus" if binary.suffix == ".vvp" else "")
                             + ("-coverage" if coverage else "") + ("-netlist" if netlist else ""))
    started = time.time()
    testbench = write_stimulus(case_path, out, stub_writer)
    (out / "tb_testbench.json").write_text(json.dumps(testbench) + "\n")
    cycles, resolved = derive(out)
    scenario = scenario or testbench.get("scenario", "actions")
    plusargs = ["+dir=%s" % out, "+cycles=%d" % cycles] + phy_plusargs(testbench, resolved.get("seed", 1))
    if testbench.get("flash_image"):
        if not Path(testbench["flash_image"]).exists():
            raise CaseError("no flash image %s" % testbench["flash_image"])
        shutil.copyfile(testbench["flash_image"], out / "flash.hex")
        plusargs.append("+flash_image=%s" % (out / "flash.hex"))
    elif (out / "flash.hex").exists():
        plusargs.append("+flash_image=%s" % (out / "flash.hex"))
    if testbench.get("stream_start_us"):
        # Whole windows after the default start, so the lanes keep their phase to the reference
        delay_ns = float(testbench["stream_start_us"]) * 1000.0 - 1000.0
        if delay_ns < 0 or abs(delay_ns / 200.0 - round(delay_ns / 200.0)) > 1e-9:
            raise CaseError("stream_start_us must be 1 plus a multiple of 0.2")
        plusargs.append("+stream_start_ns=%.1f" % (float(testbench["stream_start_us"]) * 1000.0))
    plusargs += list(extra)
    if coverage:
        plusargs.append("+verilator+coverage+file+%s" % (out / "coverage.dat"))
    if not stub:
        stated = re.search(r"localparam int LATENCY\s*=\s*(\d+);", (ROOT / "rtl/common/zt_pkg.sv").read_text())
        if not stated:
            raise CaseError("no LATENCY in rtl/common/zt_pkg.sv")
        plusargs.append("+latency=%s" % stated.group(1))
    log = out / "tb.log"
    command = [str(binary)] + plusargs
    if binary.suffix == ".vvp":
        command = ["vvp", "-n"] + command

    # The simulation and the host end together: a host that dies closes the
    # bridge, and the testbench then fails the case.
    host = None
    run_started = time.time()
    with open(log, "w") as handle:
        if force:
            simulation = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        else:
            host, simulator_end = start_host(out, scenario, cycles)
            simulation = subprocess.Popen(command + ["+bridge_fd=%d" % simulator_end.fileno()], cwd=ROOT,
                                          stdout=handle, stderr=subprocess.STDOUT,
                                          pass_fds=(simulator_end.fileno(),))
            simulator_end.close()
        try:
            code = simulation.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            code = None
            stop(simulation)
    host_code = None
    if host is not None:
        try:
            host_code = host.wait(timeout=60)
        except subprocess.TimeoutExpired:
            stop(host)
    wall = time.time() - run_started

    text = log.read_text(errors="replace")
    verdict = [l for l in text.splitlines() if l.startswith("TB VERDICT")]
    latency = re.search(r"LATENCY: \d+ cycles, 2D start to result start ([\d.]+)", text)
    info = {"name": name, "log": log, "wall": wall, "total": time.time() - started,
            "latency": float(latency.group(1)) if latency else None, "cycles": cycles, "out": out}
    host_problem = None
    if host is not None:
        host_text = (out / "host.log").read_text(errors="replace")
        host_verdict = [l for l in host_text.splitlines() if l.startswith("HOST VERDICT")]
        host_errors = [l for l in host_text.splitlines() if l.startswith("HOST ERROR")]
        if host_code is None:
            host_problem = "host did not end 60 s after the simulation"
        elif not host_verdict:
            tail = host_text.strip().splitlines()[-2:]
            host_problem = "host gave no verdict (exit %s): %s" % (host_code, " | ".join(tail))
        elif host_code != 0 or not host_verdict[-1].startswith("HOST VERDICT PASS"):
            host_problem = "host failed: %s" % " | ".join(host_errors[:3] or host_verdict[-1:])
    if code is None:
        return False, "time-out after %d s" % timeout, info
    if not verdict:
        tail = text.strip().splitlines()[-3:]
        return False, "no verdict (exit %s): %s%s" % (code, " | ".join(tail),
                                                    "; " + host_problem if host_problem else ""), info
    passed = verdict[-1].startswith("TB VERDICT PASS") and code == 0 and host_problem is None
    summary = "; ".join(l.split(":", 1)[1].strip() for l in text.splitlines()
                        if l.startswith(("LATENCY: ", "TRACKS: ")) and "first frame" not in l)
    return passed, "%s; %s%s; %.0f s" % (verdict[-1][len("TB VERDICT "):], summary,
                                         "; " + host_problem if host_problem else "", wall), info


def rate_text(info):
    rates = hit_rate(info["out"], info["cycles"])
    text = info["log"].read_text()
    present = re.search(r"received present (\d+), valid (\d+)", text)
    compared = re.search(r"compared (\d+) of", text)
    span = info["cycles"] * 2.0 / 240e6
    windows = int(compared.group(1)) if compared else 0
    # A case with track_windows carries no tracks after them
    windows = min(windows, json.loads((info["out"] / "case.json").read_text()).get("track_windows") or windows)
    tracks = "no frames compared"
    if windows:
        tracks = "tracks %.2f M/s present, %.2f M/s valid" % (
            int(present.group(1)) / (windows * 200e-9) / 1e6, int(present.group(2)) / (windows * 200e-9) / 1e6)
    return "; hit slots %.1f to %.1f M/s a link; %s; simulated %.1f us in %.0f s" % (
        min(rates) / 1e6, max(rates) / 1e6, tracks, span * 1e6, info["wall"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", type=Path)
    parser.add_argument("--all-short", action="store_true", help="run the short set that CI uses")
    parser.add_argument("--all-long", action="store_true", help="run the long set that a release adds")
    parser.add_argument("--stub", action="store_true",
                        help="placeholder card that replays the expected frames, for testing the testbench")
    parser.add_argument("--stub-writer", action="store_true",
                        help="placeholder streams instead of the model's, for testing the testbench")
    parser.add_argument("--plusarg", action="append", default=[], help="extra simulator plusarg")
    parser.add_argument("--timeout", type=int, default=3600, help="wall-clock limit a case, seconds")
    parser.add_argument("--rates", action="store_true", help="report hit and track rates")
    parser.add_argument("-j", "--jobs", type=int, default=2, help="cases run side by side")
    parser.add_argument("--icarus", action="store_true",
                        help="four-state run in Icarus instead of Verilator, with --debug-force-port")
    parser.add_argument("--debug-force-port", action="store_true",
                        help="debug only: the host forces the card's register port nets and the PHY stays idle")
    parser.add_argument("--scenario", help="host scenario instead of the one the case names")
    parser.add_argument("--coverage", action="store_true",
                        help="Verilator line coverage, one coverage.dat a case in its folder")
    parser.add_argument("--netlist", type=Path,
                        help="Verilog netlist of zt_card from synthesis instead of the RTL")
    parser.add_argument("--build-jobs", type=int, default=2, help="Verilator build jobs")
    args = parser.parse_args()
    force = args.debug_force_port or args.icarus
    if force and (args.all_short or args.all_long):
        parser.error("the short and long sets run through Ethernet, never with the forced register port")
    if force and args.stub:
        parser.error("the forcing host needs the card, not the placeholder")
    if args.coverage and args.icarus:
        parser.error("line coverage is collected in Verilator only")
    if args.netlist and (args.icarus or args.stub or force or args.coverage):
        parser.error("--netlist runs in Verilator through Ethernet, alone")
    if args.netlist:
        args.netlist = args.netlist.absolute()

    runs = [(case, list(args.plusarg), None) for case in args.cases]
    if args.all_short:
        runs += [(CASES / (name + ".json"), extra + list(args.plusarg), group) for name, extra, group in SHORT_SET]
    if args.all_long:
        runs += [(CASES / (name + ".json"), extra + list(args.plusarg), group) for name, extra, group in LONG_SET]
    if not runs:
        parser.error("no case given")

    try:
        binary = (build_icarus(args.stub) if args.icarus
                  else build(args.stub, force, coverage=args.coverage, netlist=args.netlist, jobs=args.build_jobs))
    except CaseError as error:
        binary = None
        print(error, flush=True)
        build_error = "build failed"

    # A case with a shorter LED tick needs its own build
    variants = {}
    for case, _, _ in runs:
        try:
            tick = json.loads(case.read_text()).get("testbench", {}).get("led_tick_log2")
        except (OSError, ValueError):
            tick = None
        if tick is not None and tick not in variants:
            if args.icarus or args.stub:
                variants[tick] = None
                continue
            try:
                variants[tick] = build(args.stub, force, int(tick), args.coverage, args.netlist, args.build_jobs)
            except CaseError as error:
                variants[tick] = None
                print(error, flush=True)

    def one(run):
        case, extra, group = run
        label = case.stem + (" " + " ".join(extra) if extra else "")
        info = {"latency": None}
        try:
            if binary is None:
                raise CaseError(build_error)
            tick = json.loads(case.read_text()).get("testbench", {}).get("led_tick_log2") if case.exists() else None
            if tick is not None and variants.get(tick) is None:
                raise CaseError("no build with an LED tick of 2^%s cycles" % tick)
            chosen = variants[tick] if tick is not None else binary
            if not case.exists():
                raise CaseError("no case file %s" % case)
            ok, message, info = run_case(case, extra, chosen, args.stub, args.stub_writer, args.timeout, force,
                                         args.scenario, args.coverage, args.netlist is not None)
            if args.rates:
                message += rate_text(info)
        except CaseError as error:
            ok, message = False, str(error)
        print("%s %s: %s" % ("PASS" if ok else "FAIL", label, message), flush=True)
        return ok, group, label, info["latency"]

    listed = known_misses()
    passed = failed = missed = 0
    groups = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for ok, group, label, latency in pool.map(one, runs):
            if group is not None:
                groups.setdefault(group, []).append((label, latency))
            if label in listed and not ok:
                print("KNOWN MISS %s: %s" % (label, listed[label]), flush=True)
                missed += 1
            elif label in listed:
                print("FAIL %s: passed but is listed as a known miss in %s" % (label, KNOWN_MISSES.name))
                failed += 1
            else:
                passed += ok
                failed += not ok

    # Runs of one group must show the same latency
    for group, members in groups.items():
        values = [latency for _, latency in members]
        if None in values or max(values) - min(values) > 0.1:
            print("FAIL latency group %s: %s" % (group, ", ".join("%s=%s" % m for m in members)))
            failed += 1
        else:
            print("PASS latency group %s: %.2f cycles in all %d runs" % (group, values[0], len(members)))
            passed += 1

    if missed:
        print("%d known misses, each failed as listed in %s" % (missed, KNOWN_MISSES.name))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
