#!/usr/bin/env python3
# ============================================================
# frontend.py
# Tile store and geometry lanes against the model
# ============================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))

import ssim_model as model  # noqa: E402

BEATS = 8192
TILE_BEATS = 512
DESCRIPTOR = 32
NEVER = 0xFFFFFFFF
FIELDS = ("beam", "bin", "index0", "index1", "amplitude")
SETTING_NAMES = ("delay_base", "delay_col", "delay_col2", "delay_row2", "delay_height",
                 "beam_base", "beam_row", "beam_col", "phase0_base", "phase0_col",
                 "phase0_height", "phase1_base", "phase1_col", "phase1_height")
CONSOLE_LINES = 40


# ------------------------------------------------------------
# Burst plan
# ------------------------------------------------------------

@dataclass
class Burst:
    kind:         str
    settings:     model.Settings
    records:      list
    stream_mode:  str
    stream_runs:  list
    stall_mode:   str
    stall_runs:   list
    offer_parity: int = 0
    open_at:      int = NEVER
    start_gap:    int = 0
    reset_at:     int = NEVER
    reset_cycles: int = 0
    expected:     list = field(default_factory=list)


def signed_full(rng):
    if rng.random() < 0.2:
        return rng.choice((-32768, 32767, -1, 0, 1))
    return rng.randint(-32768, 32767)


def log_magnitude(rng, bits):
    return rng.choice((-1, 1)) * min(32767, int(2 ** rng.uniform(0, bits)))


def settings_for(rng, kind, group):
    values = {"group": group, "scale": rng.randint(0, 15)}

    # Phases wrap, so every kind takes them over the full range
    for name in ("phase0", "phase1"):
        values[f"{name}_base"] = rng.randint(0, 0xFFFF)
        values[f"{name}_col"] = signed_full(rng)
        values[f"{name}_height"] = signed_full(rng)

    if kind == "full":
        values["delay_base"] = rng.randint(0, 0xFFFFFFFF)
        values["beam_base"] = rng.randint(0, 0xFFFFFFFF)
        for name in ("delay_col", "delay_col2", "delay_row2", "delay_height", "beam_row", "beam_col"):
            values[name] = signed_full(rng)
        height_limit = 32768

    elif kind == "large":
        # Full-range terms with the bases aimed at one cell, so that a band of
        # cells around it is in range and handed on
        names = ["delay_col", "delay_col2", "delay_row2", "delay_height", "beam_row", "beam_col"]
        large = set(rng.sample(names, rng.randint(1, 3)))
        for name in names:
            values[name] = signed_full(rng) if name in large else rng.randint(-2, 2)
        height_limit = 32768 if values["delay_height"] in (-2, -1, 0, 1, 2) else rng.choice((1, 4, 32768))
        u, v, height = rng.randint(-64, 63), rng.randint(-64, 63), rng.randint(-height_limit, height_limit - 1)
        delay = values["delay_col"] * v + values["delay_col2"] * v * v + values["delay_row2"] * u * u
        delay += values["delay_height"] * height
        values["delay_base"] = (rng.randint(0, 0xFFFF) - delay) & 0xFFFFFFFF
        values["beam_base"] = (rng.randint(0, 0x7FFF) - values["beam_row"] * u - values["beam_col"] * v) & 0xFFFFFFFF

    elif kind == "mixed":
        values["delay_base"] = 32768 + rng.randint(-20000, 20000) if rng.random() < 0.7 else rng.randint(0, 0xFFFFFFFF)
        values["beam_base"] = 16384 + rng.randint(-10000, 10000) if rng.random() < 0.7 else rng.randint(0, 0xFFFFFFFF)
        for name in ("delay_col", "beam_row", "beam_col"):
            values[name] = log_magnitude(rng, 10)
        for name in ("delay_col2", "delay_row2"):
            values[name] = log_magnitude(rng, 4)
        values["delay_height"] = log_magnitude(rng, 12)
        height_limit = int(2 ** rng.uniform(4, 15))

    else:
        # Bases at mid-range and small terms, so that most cells are in range
        values["delay_base"] = 32768 + rng.randint(-4000, 4000)
        values["delay_col"] = rng.randint(-96, 96)
        values["delay_col2"] = rng.randint(-3, 3)
        values["delay_row2"] = rng.randint(-3, 3)
        values["delay_height"] = rng.choice((rng.randint(-600, 600), rng.randint(-3, 3)))
        height_limit = min(32768, 8000 // max(1, abs(values["delay_height"])))
        values["beam_base"] = 16384 + rng.randint(-2000, 2000)
        if rng.random() < 0.5:
            # BEAM_ROW of 1024/G and a small BEAM_COL put the cells of a cycle one
            # beam apart. The cap keeps most rows in range at small G.
            rows = 1 << min(group, 4)
            values["beam_row"] = rng.choice((-1, 1)) * min(1024 // rows, 240)
            values["beam_col"] = rng.randint(-16, 16)
        else:
            values["beam_row"] = rng.randint(-120, 120)
            values["beam_col"] = rng.randint(-120, 120)

    settings = model.Settings(**values)
    records = []
    for _ in range(model.TILES * model.CELLS):
        height = rng.randint(-height_limit, height_limit - 1) & 0xFFFF
        records.append(rng.randint(0, 0xFFFF) << 16 | height)
    return settings, records


def stream_runs(rng, mode):
    """(idle cycles, beats) pairs covering the 8,192 beats of a burst."""
    if mode in ("steady", "half_rate"):
        return [(0, BEATS)]
    runs = []
    if mode == "tile_pauses":
        # A pause longer than a tile's read empties both buffers
        for tile in range(model.TILES):
            pause = rng.randint(600, 1500) if tile and rng.random() < 0.6 else rng.randint(0, 3)
            runs.append((pause, TILE_BEATS))
        return runs
    left = BEATS
    while left:
        beats = min(left, rng.randint(1, 96))
        runs.append((rng.choice((0, 0, 1, 2, rng.randint(3, 40))), beats))
        left -= beats
    return runs


def stall_runs(rng, mode, cycles=40000):
    """(free cycles, stall cycles) pairs added to the contention stalls."""
    runs = []
    total = 0
    while mode != "contention" and total < cycles:
        if mode == "single" or (mode == "mixed" and rng.random() < 0.7):
            run = (int(rng.expovariate(1 / 8)), 1)
        else:
            run = (rng.randint(0, 300), rng.randint(2, 40))
        runs.append(run)
        total += sum(run)
    return runs


def plan(seed, count):
    rng = random.Random(seed)
    kinds = [("range", group) for group in range(8)]
    others = count - len(kinds) - 1
    kinds += [(("large", "full", "mixed")[index % 3], rng.randint(0, 7)) for index in range(others)]
    rng.shuffle(kinds)

    # Core reset in the middle of an in-range burst, then an in-range burst checked in full
    reset_position = rng.randint(2, count - 3)
    ranged = [index for index, (kind, _) in enumerate(kinds) if kind == "range"]
    following = next((index for index in ranged if index >= reset_position), ranged[-1])
    kinds.insert(reset_position, kinds.pop(following))
    kinds.insert(reset_position, ("range", rng.randint(0, 7)))

    # Half-rate source on burst 1, queued behind burst 0, and on the last
    # burst, from idle with no burst after it. The reset lies between them.
    queued_half_rate = 1
    idle_half_rate = count - 1
    first_modes = ["steady", "half_rate", "tile_pauses", "gappy"]

    stream_modes = ["steady", "tile_pauses", "gappy"]
    stall_modes = ["contention", "single", "long", "mixed"]
    bursts = []
    for index, (kind, group) in enumerate(kinds):
        settings, records = settings_for(rng, kind, group)
        if index == idle_half_rate:
            stream_mode = "half_rate"
        elif index < len(first_modes):
            stream_mode = first_modes[index]
        else:
            stream_mode = rng.choice(stream_modes)
        stall_mode = stall_modes[index % 4] if index < 4 else rng.choice(stall_modes)
        burst = Burst(kind, settings, records, stream_mode, stream_runs(rng, stream_mode),
                      stall_mode, stall_runs(rng, stall_mode))
        if index and rng.random() < 0.6:
            burst.open_at = rng.randint(1, 8000)
        burst.start_gap = rng.choice((0, 0, 1, rng.randint(2, 60)))
        if stream_mode == "half_rate":
            burst.offer_parity = rng.randint(0, 1)

        # Burst 1's gap stands for burst 0's transform and readout, while burst
        # 1's tile 0 waits in a buffer. Its tile 1 loads at half rate in 1,024
        # cycles, so a gap over about 1,000 cycles leaves tile 0 unread when
        # beat 1,023 is offered.
        if index == queued_half_rate:
            burst.open_at = rng.randint(1, 8000)
            burst.start_gap = rng.randint(1500, 4000)
        elif index == idle_half_rate:
            burst.open_at = NEVER
        if index == reset_position:
            burst.kind = "reset"
            burst.reset_at = rng.randint(100, 7900)
            burst.reset_cycles = rng.randint(1, 6)
        bursts.append(burst)
    return bursts


# ------------------------------------------------------------
# Expected cells and stimulus files
# ------------------------------------------------------------

def expected_cells(settings, records):
    cells = []
    for tile in range(model.TILES):
        for cycle in range(model.READ_CYCLES):
            for lane, n in enumerate(model.lane_cells(settings.group, cycle)):
                accumulated, *values = model.cell_geometry(settings, tile, n, records[tile * model.CELLS + n])
                if accumulated:
                    cells.append((lane, tile, cycle, n, *values))
    return cells


def write_stimulus(bursts, out):
    runs = []
    descriptors = []
    for burst in bursts:
        words = [0] * DESCRIPTOR
        words[0] = burst.settings.group
        words[1] = burst.settings.scale
        for index, name in enumerate(SETTING_NAMES):
            words[2 + index] = getattr(burst.settings, name) & 0xFFFFFFFF
        words[16] = burst.open_at
        words[17] = burst.start_gap
        words[18] = burst.reset_at
        words[19] = burst.reset_cycles
        words[20], words[21] = len(runs), len(burst.stream_runs)
        runs += burst.stream_runs
        words[22], words[23] = len(runs), len(burst.stall_runs)
        runs += burst.stall_runs
        words[25] = int(burst.stream_mode == "half_rate")
        words[26] = burst.offer_parity

        # Contention can stall at most every other cycle
        offers = 2 * BEATS if burst.stream_mode == "half_rate" else BEATS
        idle = sum(pause for pause, _ in burst.stream_runs)
        stalled = sum(hold for _, hold in burst.stall_runs)
        words[24] = 4 * (offers + idle + stalled) + 20000
        descriptors += words

    (out / "bursts.hex").write_text("".join(f"{word:08x}\n" for word in descriptors))
    if any(not 0 <= value < 0x10000 for run in runs for value in run):
        raise ValueError("a stream or stall run does not fit in 16 bits")
    (out / "runs.hex").write_text("".join(f"{first:04x}{second:04x}\n" for first, second in runs))
    with open(out / "beats.hex", "w") as beats:
        for burst in bursts:
            beats.writelines(f"{beat:016x}\n" for beat in model.beats(burst.records))

    with open(out / "expected.txt", "w") as expected:
        for index, burst in enumerate(bursts):
            for cell in burst.expected:
                expected.write(f"{index} " + " ".join(str(value) for value in cell) + "\n")

    with open(out / "plan.txt", "w") as summary:
        for index, burst in enumerate(bursts):
            settings = " ".join(f"{name}={getattr(burst.settings, name)}" for name in SETTING_NAMES)
            stream = burst.stream_mode
            if stream == "half_rate":
                stream += f" parity={burst.offer_parity}"
            summary.write(f"burst {index} {burst.kind} group={burst.settings.group} scale={burst.settings.scale} "
                          f"stream={stream} stall={burst.stall_mode} open_at={burst.open_at} "
                          f"start_gap={burst.start_gap} reset_at={burst.reset_at} {settings}\n")
    return len(runs)


# ------------------------------------------------------------
# Harness wiring against the top
# ------------------------------------------------------------

def instance_lines(path, first="u_tile_store", last="u_lane1"):
    lines = path.read_text().splitlines()
    # An instance opens with its module's name, or with the ')' that ends
    # its parameters
    opening = r"\s*(?:\w+|\))\s+{}\s*\("
    start = next((i for i, line in enumerate(lines) if re.match(opening.format(first), line)), None)
    final = next((i for i, line in enumerate(lines) if re.match(opening.format(last), line)), None)
    if start is None or final is None:
        return None, 0
    end = next(i for i in range(final, len(lines)) if lines[i].strip() == ");")
    return [line.rstrip() for line in lines[start:end + 1]], start + 1


def check_wiring(rtl):
    top, top_line = instance_lines(rtl / "ssim_top.sv")
    harness, harness_line = instance_lines(HERE / "ssim_frontend_harness.sv")
    if top is None:
        return [f"WIRING no u_tile_store .. u_lane1 block in {rtl / 'ssim_top.sv'}"]
    if top == harness:
        return []
    for offset, (ours, theirs) in enumerate(zip(harness, top)):
        if ours != theirs:
            break
    else:
        offset = min(len(harness), len(top))
    return [f"WIRING harness line {harness_line + offset} differs from ssim_top.sv line {top_line + offset}: "
            f"copy the top's instances from u_tile_store to u_lane1 into ssim_frontend_harness.sv"]


# ------------------------------------------------------------
# Build and simulation
# ------------------------------------------------------------

def simulate(rtl, out, bursts, run_words):
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    models = [pdk / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              pdk / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
              pdk / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              pdk / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
              pdk / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              pdk / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
    program = out / "frontend.vvp"
    program.unlink(missing_ok=True)
    (out / "trace.txt").unlink(missing_ok=True)

    # Icarus skips the tile store's concurrent assertion
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", "ssim_frontend_tb",
               f"-Pssim_frontend_tb.BURSTS={bursts}", f"-Pssim_frontend_tb.RUN_WORDS={run_words}",
               "-o", str(program), *map(str, models), *map(str, sorted(rtl.glob("ssim_*.sv"))),
               str(HERE / "ssim_frontend_harness.sv"), str(HERE / "ssim_frontend_tb.sv")]
    try:
        built = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        return ["BUILD iverilog is not on PATH"]
    (out / "compile.log").write_text(built.stdout + built.stderr)
    if built.returncode or not program.exists():
        errors = [line for line in (built.stdout + built.stderr).splitlines() if "sorry: ifnone" not in line]
        return ["BUILD " + line for line in errors[:20]] + [f"BUILD failed, see {out / 'compile.log'}"]

    try:
        run = subprocess.run(["vvp", "-n", str(program), f"+build={out}"], capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return ["TIMEOUT the simulation ran for more than 300 s"]
    (out / "run.log").write_text(run.stdout + run.stderr)
    problems = [line for line in run.stdout.splitlines() if re.match(r"(ERROR|TIMEOUT|FATAL|STREAM)", line)]
    if run.returncode:
        problems.append(f"SIMULATION exit status {run.returncode}, see {out / 'run.log'}")
    return problems


# ------------------------------------------------------------
# Comparison
# ------------------------------------------------------------

def describe(cell):
    _, tile, cycle, n, *_ = cell
    row = 32 * (tile >> 2) + (n >> 5)
    col = 32 * (tile & 3) + (n & 31)
    return f"tile {tile} read cycle {cycle} cell {n} (row {row} col {col})"


def fields(values):
    return " ".join(f"{name} {value}" for name, value in zip(FIELDS, values))


def compare_lane(burst, lane, want, got, abandoned):
    """Cells in order, field by field. A single missing or extra cell is
    found by the next cells matching one place on, and the rest realigned."""
    window = 8
    problems = []
    i = k = compared = 0

    def same(first, second, count):
        return all(want[first + n][4:] == tuple(got[second + n][:5]) for n in range(count))

    while i < len(want) and k < len(got):
        cell, values = want[i], got[k]
        if cell[4:] == tuple(values[:5]):
            i, k, compared = i + 1, k + 1, compared + 1
            continue
        count = min(window, len(want) - i - 1, len(got) - k)
        if count > 0 and same(i + 1, k, count):
            problems.append(f"MISSING burst {burst} lane {lane} {describe(cell)}: not handed, {fields(cell[4:])}")
            i += 1
            continue
        count = min(window, len(want) - i, len(got) - k - 1)
        if count > 0 and same(i, k + 1, count):
            problems.append(f"EXTRA burst {burst} lane {lane} before {describe(cell)}: handed at cycle "
                            f"{values[5]}, {fields(values)}")
            k += 1
            continue
        differences = [f"{name} {value} expected {reference}"
                       for name, value, reference in zip(FIELDS, values, cell[4:]) if value != reference]
        problems.append(f"MISMATCH burst {burst} lane {lane} {describe(cell)} handed cell {k} "
                        f"at cycle {values[5]}: " + ", ".join(differences))
        i, k, compared = i + 1, k + 1, compared + 1

    if k < len(got):
        problems.append(f"EXTRA burst {burst} lane {lane}: {len(got) - k} cells beyond the {len(want)} expected, "
                        f"the first at cycle {got[k][5]}, {fields(got[k])}")
    elif i < len(want) and not abandoned:
        problems.append(f"MISSING burst {burst} lane {lane}: {len(want) - i} of {len(want)} cells not handed, "
                        f"from {describe(want[i])} on")
    return problems, compared


def compare(out, count):
    expected = {}
    for line in (out / "expected.txt").read_text().splitlines():
        burst, lane, *values = map(int, line.split())
        expected.setdefault((burst, lane), []).append((lane, *values))

    seen = {}
    finished = set()
    abandoned = set()
    crossings = []
    end = None
    problems = []
    for line in (out / "trace.txt").read_text().splitlines():
        words = line.split()
        if words[0] == "C":
            burst, lane, *values = map(int, words[1:])
            seen.setdefault((burst, lane), []).append(values)
        elif words[0] == "D":
            finished.add(int(words[1]))
        elif words[0] == "R":
            abandoned.add(int(words[1]))
        elif words[0] == "H":
            burst, beat, _, queued, no_credit, other_held = map(int, words[1:])
            crossings.append((burst, beat, queued, no_credit, other_held))
        elif words[0] == "X":
            problems.append(f"TILE_LAST burst {words[1]}: tile_last_error at cycle {words[3]} with tile_last correct")
        elif words[0] == "T":
            state = ("wait", "read", "drain", "reset")[int(words[4])]
            problems.append(f"TIMEOUT burst {words[1]} at cycle {words[2]} in its {state} state")
        elif words[0] == "END":
            end = dict(zip(words[1::2], map(int, words[2::2])))
    if end is None:
        problems.append("INCOMPLETE the trace has no END line")

    for burst, lane in sorted(key for key in seen if key[0] >= count):
        cells = seen[(burst, lane)]
        problems.append(f"EXTRA lane {lane}: {len(cells)} cells after the last burst, the first at cycle {cells[0][5]}")

    checked = [0, 0]
    incomplete = [burst for burst in range(count) if burst not in finished | abandoned]
    if incomplete:
        problems.append(f"INCOMPLETE bursts {incomplete[0]} to {incomplete[-1]} neither finished nor abandoned")
    for burst in sorted(finished | abandoned):
        for lane in (0, 1):
            found, compared = compare_lane(burst, lane, expected.get((burst, lane), []),
                                           seen.get((burst, lane), []), burst in abandoned)
            problems += found
            checked[lane] += compared
    return problems, checked, finished - abandoned, abandoned, crossings, end or {}


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Tile store and geometry lanes against the model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bursts", type=int, default=16)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    began = time.monotonic()
    rtl = arguments.rtl.resolve()
    if arguments.bursts < 11:
        parser.error("at least 11 bursts: one in range per GROUP value, a reset burst and two others")
    out = arguments.out or ROOT / "build" / "frontend" / ("rtl" if rtl == ROOT / "rtl" else f"rtl.{rtl.name}")
    out = out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    print(f"test-frontend: seed {arguments.seed}, {arguments.bursts} bursts, RTL {rtl}, build {out}")

    problems = check_wiring(rtl)
    bursts = plan(arguments.seed, arguments.bursts)
    for burst in bursts:
        burst.expected = expected_cells(burst.settings, burst.records)
    run_words = write_stimulus(bursts, out)

    checked = [0, 0]
    full = set()
    abandoned = set()
    crossings = []
    end = {}
    if not problems:
        problems += simulate(rtl, out, len(bursts), run_words)
        if (out / "trace.txt").exists():
            found, checked, full, abandoned, crossings, end = compare(out, len(bursts))
            problems += found

    # Coverage of the run
    groups = sorted({bursts[index].settings.group for index in full
                     if min(sum(cell[0] == lane for cell in bursts[index].expected) for lane in (0, 1)) > 1000})
    if not problems:
        if groups != list(range(8)):
            problems.append(f"COVERAGE in-range bursts checked in full reach GROUP {groups} only")
        if not any(burst.kind == "reset" for burst in bursts) or not abandoned:
            problems.append("COVERAGE no core reset during a burst")
        if not end.get("contention") or not end.get("pattern"):
            problems.append("COVERAGE contention or pattern stalls missing")
        if not end.get("read_gaps"):
            problems.append("COVERAGE the tile store never ran out of full buffers during a burst")
        if not any(beat == BEATS - 1 and not queued and no_credit for _, beat, queued, no_credit, _ in crossings):
            problems.append("COVERAGE the half-rate source never offered beat 8191 of a burst from idle "
                            "with no tile credit left")
        if not any(beat == 2 * TILE_BEATS - 1 and queued and held for _, beat, queued, _, held in crossings):
            problems.append("COVERAGE the half-rate source never offered beat 1023 of a queued burst "
                            "with the other buffer holding a tile")

    log = out / "problems.txt"
    log.write_text("".join(line + "\n" for line in problems))
    for line in problems[:CONSOLE_LINES]:
        print(line)
    if len(problems) > CONSOLE_LINES:
        print(f"... {len(problems) - CONSOLE_LINES} more lines in {log}")

    verdict = "FAIL" if problems else "PASS"
    print(f"test-frontend: seed {arguments.seed}, {len(bursts)} bursts ({len(full)} checked in full, "
          f"{len(abandoned)} abandoned at core reset), cells checked lane0 {checked[0]} lane1 {checked[1]}, "
          f"stall cycles {end.get('stall', 0)} (contention {end.get('contention', 0)}, pattern {end.get('pattern', 0)}), "
          f"read gaps {end.get('read_gaps', 0)}, offer wait within a tile {end.get('beat_wait', 0)} "
          f"and at a tile's first beat {end.get('tile_wait', 0)} cycles, GROUP {' '.join(map(str, groups)) or 'none'}, "
          f"{time.monotonic() - began:.0f} s, {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
