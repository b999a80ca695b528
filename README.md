# Vetluga-SSIM scene generator

Vetluga-SSIM is the interferometric SAR altimeter scene generator of an
altimeter test-set ASIC, on IHP SG13G2 at 115 MHz. Each burst maps 16,384
elevation-map cells to 64 delay bins, 32 Doppler beams and a cross-track
phase, accumulates their complex returns for two receive channels, and
inverse-transforms every beam into 2,048 deramped echo words. The design has
two levels: `ssim_top` and four copies of the hardened partition
`ssim_part`, with 20 SRAMs in all. The two-port 512x32 SRAM is withdrawn
from the memory release: each channel uses two two-port 256x32 banks
(`doc/rebank.rst`).

![ssim_top of main routed, after the tile-port repair and the buffer downsizing, with the partitions merged, 3,340 x 1,842.52 um](runs/ssim_top_area.png)

## Releases

| Release | Commit | What it is | Sign-off | Record |
|---|---|---|---|---|
| 2.0.1 | 76897fd | release 2.0's RTL, bench and routed base, with the ECO reading its port budgets after sign-off's extraction and the front-end test in the release run | `ssim_part`: SIGNOFF PASS, normal and `--release`. `ssim_top`: not signed off, every check passed but `goals`, where `synth_cells` (25,104 against 18,000) is listed open: SIGNOFF OPEN (normal), SIGNOFF FAIL (`--release`); setup +0.104 ns | `runs/release_2_0_1.rst` |
| 2.0 | 1d6e72f | release 1.1's function with lean geometry lanes, the top re-implemented from synthesis in release 1.1's footprint, with 28 spare-cell clusters | `ssim_part`: SIGNOFF PASS, normal and `--release`. `ssim_top`: not signed off, every check passed but `goals`, where `synth_cells` (25,104 against 18,000) is listed open: SIGNOFF OPEN (normal), SIGNOFF FAIL (`--release`) | `runs/release_2_0.rst` |
| 1.1 | 07bf68e | release 1.0 with `CONFIG.BEAM_LAST` (echo framing by beam), an ECO on the routed top | SIGNOFF PASS: `ssim_part`, `ssim_top` and `ssim_top_beam_last`, normal and `--release` | `runs/release_1_1.rst`; rebuilt at 254cf32 with the same layouts and figures, `runs/release_1_1_rebuild.rst` |
| 1.0 | c72f7df | the full design, both levels from RTL | SIGNOFF PASS at both levels | `runs/release_1_0.rst` |

**Main repairs the tile port after release 2.0.1** (commits 716f72b
and c74af49). In every release up to 2.0.1, `tile_ready` toggled while
the last beat of a tile was owed and no buffer was free for the next
tile, so a source that offered a beat on every other `clk_core` edge
could hang the block; the tile store now keeps `tile_ready` high until
that beat is taken (`doc/interface.rst` 6.1). The top was laid out again
from synthesis in release 2.0's footprint (`runs/ssim_top_tile_ready.rst`,
commit 7260adb), where its standard-cell area came out at 545,245 um2
against the goal of 540,000. The ECO now ends with a stage of its own
(`make top-eco-area`, commit baca3ac) that downsizes buffers and then
restores sizes on paths that its rerouting left short, each step against
sign-off's extraction of its input (`runs/ssim_top_area.rst`). Run
through sign-off in the project's build at baca3ac, the top passed
every check but `goals`, where only the listed `synth_cells` (24,921)
is open: it is SIGNOFF OPEN, as release
2.0.1 was, with its standard-cell area at 538,733 um2 (goal 540,000) and
setup at +0.031 ns. Flat timing and the own checks pass; `make
own-checks` itself stopped on `check-withdrawn`, which found the damaged
copy that an earlier `make handoff-faults` had left in `build/`, and
passed once that run removed its copies, as it now does.
The partition is unchanged and was signed off on the same build at
7260adb (SIGNOFF PASS). This state has had no clean-checkout release
run, so release 2.0.1 stays the last release; its views carry the
tile-port fault.

**Release 2.0.1 (commit 76897fd) is the current release.** It is
release 2.0 with two changes made after release 2.0's run: the top's
ECO reads the SDC again after sign-off's extraction, so that its port
budgets count from the extracted clock arrival, and the front-end test
is one of the own checks, so that the release run runs it. The partition
and the top's routed base are release 2.0's, file for file; the ECO's
output differs. Its clean-checkout release run (`runs/release_2_0_1.rst`)
gave the same verdicts as release 2.0: the partition signed off, and
every check of the top passed but the goal on cells at synthesis
(25,104 against 18,000, open after three attempts). The top's setup
slack rose from +0.033 to +0.104 ns, with hold at +0.022 ns, 532,844 um2
and 87.44 mW; every own check, the front-end test among them, and the
hand-off passed.

Release 2.0 (commit 1d6e72f) keeps release 1.1's function, bit for bit,
and re-implements the top from synthesis in release 1.1's footprint:
geometry lanes that keep the coordinate terms as running values without
a multiplier per cell, a register file that loads the constants the
lanes need, 28 clusters of spare cells for metal-only changes, a clock
tree of `sg13g2_buf_4` and `sg13g2_buf_8`, and an ECO stage of two
rounds. Main's sources hold release 1.1's function (its patch is folded
into `rtl/` and `tb/`, and the bench code under `tb/` is locked as
release 1.1's). Its clean-checkout release run (`runs/release_2_0.rst`)
signed off the partition and passed every check of the top but one
goal: cells at synthesis, 25,104 against the goal of 18,000, which three
attempts did not meet and which stays open in `signoff/pending`. The top
of release 2.0 is therefore not signed off (SIGNOFF OPEN in the normal
run, FAIL with `--release`); its area (532,817 um2) and power (87.44 mW)
goals are met. Each release is rebuilt from its release commit, in a
work tree and build folder of its own, by `scripts/rebuild_release.sh
1.0`, `1.1`, `2.0` or `2.0.1` (`make rebuild-release RELEASE=1.1`),
which compares its layouts and netlists with `runs/layout_hashes.txt`
(2.0: `runs/layout_hashes_2_0.txt`, 2.0.1:
`runs/layout_hashes_2_0_1.txt`); release 1.1 was rebuilt so with all 13
files equal (`runs/rebuild_1_1_command.rst`), release 2.0 with all 9
files equal (`runs/release_2_0.rst`, section "Layouts"), and release
2.0.1 with all 9 files equal in 87 minutes (`runs/release_2_0_1.rst`,
section "Layouts"). The partition is the same in every release, and has
no spare cells.

Release 1.1 adds one register bit. With `CONFIG.BEAM_LAST` at 1,
`echo_last` marks the last sample of every beam (32 times a burst)
rather than only word 2,047; the end of a burst is word 2,047 in both
settings (`doc/interface.rst` 4.3 to 5.5). It was made as an ECO on
release 1.0's signed-off top (`eco/beam_last/`): the patch to the RTL
and bench is applied to a copy that make synthesizes as the equivalence
reference, and a script adds 11 cells to the routed database without
moving any existing cell (`runs/ssim_top_beam_last_eco.rst`). Main
folds the change into `rtl/` and `tb/`, so the ECO's files are outside
the build and CI: `eco/beam_last/` (patch, ECO and fanout scripts,
picture script), its configuration `signoff/ssim_top_beam_last.toml`
and the fanout script's test `tests/test_eco_fanout.py`, as they stood
at commit 254cf32, where they run (`runs/release_1_1_rebuild.rst`).
Release 1.1's own commit 07bf68e holds them without the fanout check's
split into `eco/beam_last/fanout.tcl`. The partition is the same in all releases.

**Release 1.0 is commit c72f7df, and both levels are signed off.** One
run from a clean checkout (`scripts/release.sh`: `make signoff`,
`make handoff`, `make handoff-faults`, then `signoff run ... --release`
at both levels) gave SIGNOFF PASS at `ssim_part` and `ssim_top`, in the
normal and the release run, and every own check passed. It is recorded
in `runs/release_1_0.rst`, and the figures below come from it. The
layouts it rebuilt are identical to those of the earlier closure runs
(DEF and netlist byte for byte, GDS geometry by KLayout's layout
comparison). The RTL is frozen at commit b5115a6.

## Targets and measured results

The targets and the release run's figures are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Burst, last echo word to the next | at most 13,500 cycles | 12,908 | bench `workload`, release run at both levels |
| Burst from idle, first beat to last echo word | at most 13,500 cycles | 13,417 | same |
| Update latency, partition port to bank write | at most 8 cycles | 5 | `scripts/check_latency.sh` in the release run's `make signoff` |
| Withdrawn 2P 512x32 shape in any netlist or view | absent | absent | `scripts/check_withdrawn.sh` on `build` and on each hand-off folder, release run |
| Partition start utilization | 52% | 51.9% | `scripts/check_floorplan.tcl`, release run's `make part-place` stage |
| Outline | about 1.8:1 | 3,340 x 1,842.52 um, 6.154 mm2 (1.81:1) | `flow/ssim_top/config.mk`, derivation in `doc/plan.rst` 8.2 |
| Channel between partition rows | at most 40 um | 37.4 um | `scripts/check_floorplan_top.tcl`, release run |
| Partition setup and hold, extracted | at least 0 | +0.012 ns (slow), +0.028 ns | sign-off of `ssim_part`, release run |
| Partition IR drop, DRC, LVS, gate simulation | at most 2.0%, clean | 0.03%, clean, clean | same |
| Top setup slack, slow, extracted | at least 0 | +0.050 ns | sign-off of `ssim_top`, release run |
| Top hold slack, extracted | at least 0 | +0.036 ns | same |
| Top IR drop | at most 1.0% | 0.18% | same |
| Top DRC, LVS, antennas, gate simulation, crossings | clean | clean | same |
| Top electrical limits | none over | none | same |
| Die area (lock goals) | partition at most 946,900 um2, top at most 6,154,100 um2 | 946,890 and 6,154,017 um2 | sign-off `goals` at both levels, release run |
| Scan shift, 0011 flush through every chain | every chain | 2 of 2 (partition), 12 of 12 (top) | `scripts/scan_flush.sh`, release run |
| No unknown control output after reset | none | none at either level | `scripts/four_state.sh`, release run |
| Flat timing across the hierarchy | at least 0 | setup +0.038 ns, hold +0.024 ns | `scripts/flat_timing.sh --extract`, release run |
| Coverage, lines and branches | at least 90% | top 99.7% and 99.4%, partition 100% and 100% | sign-off `coverage`, release run |
| Mutants | sign-off bars | partition 100% all, 85% control; top 93.3% all, 85% control | sign-off `mutants`, release run |
| Sign-off at both levels | SIGNOFF PASS | PASS at both levels, with and without `--release` | release run |

Cell counts at synthesis of the frozen RTL, as sign-off's `design`
check reads them in the release run, are 22,404 for the partition
(estimate 18,000) and 30,201 for the top without the partitions
(estimate 13,000). The lanes are the cause: each evaluates its
polynomials directly. With the partitions the design has 113,880
logic cells (`all_levels_cells`).

### Release 1.1

The release 1.1 run (`runs/release_1_1.rst`) signed off the partition
and release 1.0's top again with the figures above, and the ECO's own
configuration `ssim_top_beam_last` with those below. It applies the same
locked limits as `ssim_top`, and its own goals on the ECO's size.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of `ssim_top_beam_last` | SIGNOFF PASS | PASS, 31 checks, and with `--release` | release 1.1 run |
| Top setup and hold slack, extracted | at least 0 | +0.036 ns (slow), +0.036 ns | same |
| Top IR drop, power | at most 1.0% | 0.18%, 96.8 mW | same |
| DRC, LVS, antennas, gate simulation, equivalence with the patched RTL | clean | clean | same |
| Frozen against release 1.0's routed top | placement, pins, pin order, outline kept | kept | sign-off `frozen`, same |
| Cells added (ECO goal) | at most 27, the patched synthesis's 30,228 less the frozen 30,201 | 11 | sign-off `goals`, same |
| Cells moved (ECO goal) | none | none (0 resized, 0 removed) | same |
| Nets rerouted (ECO goal) | at most 250 | 210 | same |
| Burst bounds with `BEAM_LAST` at 0 and 1 | at most 13,500 cycles | 12,908 and 13,417 at both settings | bench `workload`, same |
| Coverage, lines and branches | at least 90% | 99.7%, 99.4% | sign-off `coverage`, same |
| Mutants | sign-off bars | 93.3% all, 85% control | sign-off `mutants`, same |
| Scan flush, new chain lengths | every chain | 12 of 12 (chains 8 and 9 now 1,211 and 1,212) | `make own-checks`, same |
| Flat timing, four-state, floorplan on `beam_last` | pass | setup +0.038 ns, hold +0.025 ns; pass; pass | same |
| Hand-off views with antenna data | every signal pin | 239 of 239 top pins, 135 of 136 partition pins (`test_mode` unconnected) | `make handoff`, same |

### Main: tile port repair and buffer downsizing

The sign-off of main's top in the project's build (commit baca3ac,
`runs/ssim_top_area.rst`) gave the figures below. The partition was
signed off on the same build at 7260adb (SIGNOFF PASS, 29 checks, the
release 1.0 figures above).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of `ssim_top` | SIGNOFF PASS | OPEN: 30 checks passed, `goals` open on `synth_cells` only (listed) | sign-off of `ssim_top`, baca3ac |
| Top setup and hold slack, extracted | at least 0 | +0.031 ns (slow), hold +0.032 ns (slow), +0.028 ns (fast) | same |
| DRC, LVS, antennas, equivalence, gate simulation, crossings, electrical, clocks, grid, frozen | clean | clean; port-register spread 0.244 ns (limit 0.5), clock-pin slew 107.6 ps (limit 150) | same |
| Top IR drop | at most 1.0% | 0.124% | same |
| Cells at synthesis (goal) | at most 18,000 | 24,921: open, listed | same |
| Standard-cell area (goal) | at most 540,000 um2 | 538,733 um2 (7260adb: 545,245; release 2.0.1: 532,844) | same |
| Workload power (goal) | at most 92.81 mW | 88.33 mW | same |
| Burst bounds | at most 13,500 cycles | 12,907 and 13,416 | bench `workload`, same |
| Coverage, mutants | sign-off bars | 99.85% and 99.73%; 93.3% all, 85% control | same |
| Scan flush | every chain | 12 of 12 (top chains 1,202, 1,203, 1,203, 85) | `make own-checks`, same build |
| Flat timing | at least 0 | setup +0.031 ns, hold +0.026 ns (d87b258, with buffers across the partitions' pins downsized: FAIL, -0.392 ns) | same |
| Spare reach and fixing | every cell within 200 um | 28 clusters, farthest 184.8 um; fails on the thinned copy | same |
| Floorplan, four-state, latency, withdrawn shape, partition hashes | pass | pass (`check-withdrawn` passed once `make handoff-faults` had removed its damaged copies) | same |
| Front-end test | pass; fails on a wrong group step and on the tile store of 7a21491 | pass (seed 1, GROUP 0 to 7, 75,587 and 76,042 cells, half-rate source) | same |
| Hand-off views | built and checked | `make handoff` and `make handoff-faults` (13 damaged copies) passed | same build |

### Release 2.0.1

The release 2.0.1 run (`runs/release_2_0_1.rst`, commit 76897fd, from a
clean checkout) gave the figures below. The partition's are those of the
release 1.0 table above; where the top's equal release 2.0's, the table
says so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of `ssim_part` | SIGNOFF PASS | PASS, 28 checks, and with `--release` (29) | release 2.0.1 run |
| Sign-off of `ssim_top` | SIGNOFF PASS | OPEN: 29 checks passed, `goals` open on `synth_cells`; with `--release` FAIL on the same goal (30 passed) | same |
| Top setup and hold slack, extracted | at least 0 (release 1.1: +0.036, +0.036 ns) | +0.104 ns (slow), +0.022 ns (release 2.0: +0.033, +0.022) | same |
| DRC, LVS, antennas, equivalence, gate simulation, crossings, electrical, clocks | clean | clean; worst clock-pin slew 87.1 ps at typical | same |
| Top IR drop | at most 1.0% | 0.096% | same |
| Frozen against release 1.1's routed top | outline, pins, pin order, macros kept | kept | sign-off `frozen`, same |
| Cells at synthesis (goal) | at most 18,000 | 25,104: open, listed after three attempts; geometry 17,718, other units 7,386 (`scripts/synth_units.py`) | sign-off `goals`, same |
| Standard-cell area (goal) | at most 540,000 um2 | 532,844 um2 | same |
| Workload power (goal) | at most 92.81 mW | 87.44 mW; top share 27.29 mW | same |
| Burst bounds | at most 13,500 cycles | 12,907 and 13,416 | bench `workload`, same |
| Coverage, mutants | sign-off bars | 99.85% and 99.73%; 93.3% all, 85% control | same |
| Scan flush | every chain | 12 of 12 (top chains 1,202, 1,203, 1,203, 85) | `make own-checks`, same |
| Flat timing | at least 0 | setup +0.104 ns, hold +0.030 ns | same |
| Spare reach and fixing | every cell within 200 um | 28 clusters, farthest 186.6 um; fails on the thinned copy | same |
| Floorplan, four-state, latency, withdrawn shape, partition hashes | pass | pass | same |
| Front-end test | pass, fails on a wrong group step | pass (seed 1, GROUP 0 to 7, 97,298 and 97,031 cells) | `make own-checks`, same |
| Hand-off views | built and checked | `make handoff` and `make handoff-faults` (13 damaged copies) passed | same |

### Release 2.0

The release 2.0 run (`runs/release_2_0.rst`, commit 1d6e72f, from a
clean checkout) gave the figures below. The partition's are those of the
table above.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of `ssim_part` | SIGNOFF PASS | PASS, 28 checks, and with `--release` (29) | release 2.0 run |
| Sign-off of `ssim_top` | SIGNOFF PASS | OPEN: 29 checks passed, `goals` open on `synth_cells`; with `--release` FAIL on the same goal (30 passed) | same |
| Top setup and hold slack, extracted | at least 0 (release 1.1: +0.036, +0.036 ns) | +0.033 ns (slow), +0.022 ns | same |
| DRC, LVS, antennas, equivalence, gate simulation, crossings, electrical, clocks | clean | clean; worst clock-pin slew 87.1 ps at typical | same |
| Top IR drop | at most 1.0% | 0.096% | same |
| Frozen against release 1.1's routed top | outline, pins, pin order, macros kept | 0 changes each | sign-off `frozen`, same |
| Cells at synthesis (goal) | at most 18,000 | 25,104 (release 1.1 30,228): open, listed after three attempts | sign-off `goals`, same |
| Standard-cell area (goal) | at most 540,000 um2 | 532,817 um2 (release 1.1 642,448; first 2.0 layout 584,322) | same |
| Workload power (goal) | at most 92.81 mW | 87.44 mW; top share 27.29 mW (release 1.1 36.29, first 2.0 layout 32.92) | same |
| Burst bounds | at most 13,500 cycles | 12,907 and 13,416 | bench `workload`, same |
| Coverage, mutants | sign-off bars | 99.85% and 99.73%; 93.3% all, 85% control | same |
| Scan flush | every chain | 12 of 12 (top chains 1,202, 1,203, 1,203, 85) | `make own-checks`, same |
| Flat timing | at least 0 | setup +0.037 ns, hold +0.030 ns | same |
| Spare reach and fixing | every cell within 200 um | 28 clusters, farthest 186.6 um; fails on the thinned copy | same |
| Floorplan, four-state, latency, withdrawn shape, partition hashes | pass | pass | same |
| Front-end test | pass, fails on a wrong group step | pass (seed 1, GROUP 0 to 7); fails on two damaged copies (`runs/ssim_top_2_0_place_second.rst`) | `make test-frontend` in the release clone, run by hand (not yet among the own checks at 1d6e72f) |
| Hand-off views | built and checked | `make handoff` and `make handoff-faults` (13 damaged copies) passed | same |

## Closed

* Both levels signed off at release 1.0 (above), with the lock's goals
  met and `signoff/pending` empty.
* Release 1.1: `CONFIG.BEAM_LAST` as a functional ECO on release 1.0's
  routed top, signed off in its own configuration with its goals met,
  its own checks passing, and its hand-off views with antenna data.
* Hand-off views of both levels, built by `make handoff` and checked
  against each other (below); `doc/integration.rst` gives the chip
  team's data.
* The tile port: `tile_ready` stays high while a tile's last beat is
  owed, so a source that offers on every other cycle is served; the
  front-end test's half-rate source fails on the previous tile store and
  passes on main (`runs/ssim_top_tile_ready.rst`).
* Main's top meets the standard-cell area goal again, 538,733 um2
  against 540,000, through the ECO's area stage (`make top-eco-area`),
  with setup at +0.031 ns and flat timing passing
  (`runs/ssim_top_area.rst`, commit baca3ac).
* Release 2.0.1: release 2.0's layout with the ECO's port budgets
  read after the extraction (setup +0.104 ns), and the front-end test
  run in the release run itself (`runs/release_2_0_1.rst`); the same
  verdicts as release 2.0.
* Release 2.0's partition signed off again on the 2.0 RTL and 1.1
  bench, and the top's standard-cell area and power goals met, with
  every check but `goals` passing and the own checks, the front-end
  test and the hand-off passing (`runs/release_2_0.rst`).
* The rebank of the accumulator memories onto two-port 256x32 banks,
  with the memory list built from the installed kit
  (`doc/rebank.rst`).

## Hand-off views

`make handoff` writes, for each level from its database (`ssim_part`
base, `ssim_top` eco), the views below into `build/handoff/ssim_part/`
and `build/handoff/ssim_top/`. They are build products and are not
committed. The release runs built them at the release commits
(`runs/release_1_0.rst`, `runs/release_1_1.rst`, where release 1.1's top
went to `build/handoff/ssim_top_beam_last/`, and `runs/release_2_0.rst`,
where release 2.0's top went to `build/handoff/ssim_top/`, and
`runs/release_2_0_1.rst`, the same for release 2.0.1).

| View | Files | Make target | How it is made |
|---|---|---|---|
| Layout | `LEVEL.gds` (the top's with the partitions merged) | `make handoff-part`, `make handoff-top` | the signed-off GDS |
| Abstract | `LEVEL.lef` | same | `write_abstract_lef`; Metal1 to Metal5 blocked over the outline, TopMetal1 and TopMetal2 blocked only where the GDS has metal that is not a pin (`scripts/handoff_lef.py`); antenna gate and diffusion areas on every signal pin from the cells it reaches (`scripts/handoff_antenna.py`, release 1.1) |
| Timing | `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` | same | `write_timing_model`, one corner a session, on sign-off's extraction, without driving cells; supplies as pg_pins and the outline as area (`scripts/handoff_lib.py`) |
| Shift timing | `LEVEL_shift_slow.lib`, `LEVEL_shift_typ.lib`, `LEVEL_shift_fast.lib` | same | the same, timed with the shift mode's SDC after the tree (scan enable held at 1, at the top test mode too) |
| Netlist | `LEVEL.v`, `LEVEL.pg.v` | same | `write_verilog`, without physical-only cells, and with supply pins and every cell |
| Parasitics | `LEVEL_slow.spef`, `LEVEL_typ.spef`, `LEVEL_fast.spef` | same | `signoff run --only parasitics` on the same database |
| Constraints | `LEVEL_func.sdc`, `LEVEL_shift.sdc` | same | each mode's SDC read after the tree and written by `write_sdc` |

The top's LEF and Liberty carry its 239 signal pins on the south
(Metal2) and west (Metal3) edges and its supply pins on TopMetal2.

What is checked (`scripts/check_handoff.sh`, run by `make handoff`):
each LEF against its GDS and netlist (macro name, outline, pin names
against GDS labels, each pin shape under a GDS pin shape on its layer,
supply pins on TopMetal2 at the top and TopMetal1 in the partition, the
top's signal pins on the south and west edges only, every metal shape of
the GDS under an obstruction or a pin, and the signal pins against the
netlist's ports, and every signal pin with antenna data unless the
netlist leaves it unconnected); each corner's Liberty of both modes read
by OpenSTA, linked with the netlist and compared port by port in name and
direction, and in the shift models every scan port timed; and every
view free of the withdrawn shape. `make handoff-faults` damages a copy of
the partition's views twelve ways (outline, pin name, pin layer, a
missing obstruction, supply layer, pin edge, netlist port, antenna data,
Liberty pin, Liberty direction, a scan port without arcs in the shift
model, withdrawn name) and fails unless each check fails.

What is not checked: the Liberty's timing against the layout (no
second sign-off reads the views), the SPEF against another extractor,
LVS of the hand-off netlists against the hand-off GDS (sign-off's LVS
passed on the same layouts), and the SDCs beyond OpenSTA writing them.
Release 1.0's LEFs have no antenna data. In release 1.1 every
signal pin has it except the partition's `test_mode`, which its netlist
leaves unconnected; no top pin reaches a partition pin without a buffer
between them, so none takes the partition's figure. The three SPEF corners come from the
kit's one rule set and differ only in their capacitance unit.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, registers, streams, clocks, resets, test mode and the partition's ports |
| `doc/plan.rst` | units, memories, pipeline, burst budget, clocks, floorplan and risks, with the signed-off figures |
| `doc/design_review.rst` | the plan's review findings and the faults that layout and sign-off found later |
| `doc/integration.rst` | what the chip needs to place and connect the block: pins, supplies, clocks, resets, budgets, scan, blockages, IR drop, views |
| `doc/rebank.rst` | the withdrawn two-port 512x32, the bank mapping and forwarding, update latency and the memory list |

The memory list comes from `scripts/memory_list.py` (`make memories`).
It reads the SRAM views of the installed kit
(`$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram`: LEF, GDS, Liberty at three
corners and Verilog), leaves out the withdrawn shape, and writes
`build/memories/memories.json` and `build/memories/memories.mk`, from
which the flow takes every macro view.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `model/` | bit-exact Python model of a burst |
| `tb/` | the self-checking top-level bench, the partition latency test, the four-state and scan benches |
| `tests/` | model tests, the front-end test of the tile store and both geometry lanes, generated bench cases (`scripts/make_cases.py`), CI targets |
| `flow/` | ORFS configurations, SDC by mode, floorplan, pins, power grid, scan and stage hooks |
| `scripts/` | memory list, table generator, per-unit synthesis counts and hand-off Liberty arcs, flow, floorplan, scan, four-state and flat timing checks, hand-off views and their checks, release run |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `eco/` | release 1.1's ECO (patch, scripts), outside the build and CI; it runs at commit 254cf32 |
| `doc/` | interface, plan, design review, integration and rebank notes |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2`, Yosys, Verilator, Icarus Verilog, KLayout,
OpenSTA and Python 3 with pytest and numpy (`.ci/run` installs the Debian
packages).

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test command: every `.rst` parsed by docutils, model tests and the antenna script's unit test, the front-end test, bench with coverage and mutants at both levels, update latency, four-state simulation at both levels, partition through placement, top through synthesis, withdrawn-shape check, early sign-off at both levels |
| `make test-frontend` | the tile store and both geometry lanes, wired as in `ssim_top`, against the model's cells in read order, with a half-rate tile source on a queued burst and on a burst from idle whose beats must be taken within 16 cycles of their first offer (`tests/frontend/frontend.py`, Icarus, about 16 s); `FRONTEND_SEED=N` picks the seed, `FRONTEND_RTL=DIR` a copy of the RTL |
| `make signoff` | `make layout` (both levels to GDS, the partition's views, the top's ECO stage), the sign-off command on `ssim_part` and `ssim_top` (`--record`), then the own checks: scan flush, flat timing, floorplan and four-state of the top, scan flush, four-state, update latency and withdrawn shape for the rest, the partition's layout and netlists' SHA-256 against release 1.0's in `runs/layout_hashes.txt`, and (after commit 1d6e72f) the front-end test; reports each step that failed |
| `make own-checks` | the own checks of `make signoff` alone; the `check-*` targets run one |
| `make rebuild-release RELEASE=1.1` | `scripts/rebuild_release.sh`: release 1.0, 1.1, 2.0 or 2.0.1 from its release commit in `build/rebuild/RELEASE/tree` with its own build folder, `make layout` there, and its layouts and netlists against `runs/layout_hashes.txt` (9 files for 1.0, 13 for 1.1), `runs/layout_hashes_2_0.txt` (9 for 2.0) or `runs/layout_hashes_2_0_1.txt` (9 for 2.0.1) |
| `make part-final`, `make part-abstract` | partition to GDS, and its LEF and Liberty from the routed database, one corner a session |
| `make top-final` | top level to GDS, with the partition's layout merged in (variant `base`) |
| `make top-eco` | ECO on the routed top in two rounds in one session: the first against sign-off's extraction of the routed base, the second against an extraction of the first round's routing made with sign-off's rules, cut resistances and corner scales (`flow/ssim_top/eco.tcl`, writes `6_0_eco.odb` of variant `eco`) |
| `make top-eco-area` | after `make top-eco`: buffer downsizing, then restoration of sizes on paths that its rerouting left short, each in a session of its own against sign-off's extraction of its input (`flow/ssim_top/eco_area.tcl`), then GDS again (variant `eco`, which sign-off reads) |
| `make memories` | memory list from the installed kit, without the withdrawn shape |
| `make handoff` | hand-off views of both levels from the signed-off databases, and their checks |
| `make handoff-faults` | each hand-off check on a damaged copy of the partition's views (thirteen cases in the release 2.0 run), which must fail |
| `scripts/release.sh` | the release run: `make layout`, the partition's sign-off, then the top's beside `make own-checks`, `make handoff`, `make handoff-faults` and `signoff run --release` on both configurations, with logs and durations in `build/release` |

Each stage reruns when the content of its inputs changes, not their
dates (`flow/common/stage.sh`).

CI (`.ci/run`) runs `make test` only: it built and passed on a clean
clone of commit 07bf68e with an empty home folder in 667 s on eight
threads, of 1c9cb77 in 15 minutes beside a release run
(`runs/release_1_1_rebuild.rst`), of 1d6e72f beside release 2.0's
run, of 887ff6b in 555 s beside release 2.0's rebuild, of 02f5f28
(release 2.0.1's record) in 593 s, and of e472225 (the tile-port
repair's record) in 610 s, of baca3ac (the ECO's area stage) in
567 s, and of 59b81c3 (its record) in 494 s. The layouts, the full sign-off, the own checks and the hand-off
views run in `make signoff` and `make handoff`, or together in
`scripts/release.sh`, which took 2 hours 39 minutes from a clean
checkout for release 2.0.1 (`runs/release_2_0_1.rst`, beside a rebuild
of the same commit), 2 hours 20 minutes for release 2.0
(`runs/release_2_0.rst`) and about 2 hours 30
minutes for release 1.1 (`runs/release_1_1.rst`). The releases' layouts
and netlists are recorded by SHA-256 in `runs/layout_hashes.txt` (1.0
and 1.1), `runs/layout_hashes_2_0.txt` and
`runs/layout_hashes_2_0_1.txt`; the rebuild command compares
a release against them, and `make own-checks` compares main's partition
(release 1.0's).

## Open items

The bench code under `tb/` is locked as release 1.1's, so open items
are kept in `signoff/pending` only. It lists one item of the release
2.0 and 2.0.1 top: the goal on cells at synthesis (25,104 against
18,000, missed after three attempts; the fewest, 21,965, came with the
Booth mapping that missed setup by 10.28 ns at placement), with what
limits it: the geometry holds 17,718
cells and the other units 7,386, so the goal would leave the geometry
40% below its count, and each lane's three per-cell height products
are about 2,600 cells. It keeps the top from SIGNOFF PASS
(`runs/release_2_0_1.rst`; main's top has 24,921). What else remains
open or unchecked:

* Main's top is SIGNOFF OPEN on the listed `synth_cells` only; its
  area stage left 1,267 um2 below the area goal
  (`runs/ssim_top_area.rst`).
* Main has had no clean-checkout release run; release 2.0.1's views
  carry the tile-port fault.
* Main's ECO stage stops the resizer of its second round on RSZ-0074 and
  finishes with its own sizing pass, with 47 nets whose global routes
  miss a pin held out of the repair.
* Main's downsizing judges each buffer before its nets are routed again,
  and the rerouting moved slack by up to 0.1 ns; the restoration reads
  sign-off's extraction once, and what it routes again is first judged
  by sign-off. Buffers on nets that cross a partition's pins keep their
  sizes, since the top times those paths with the partition's abstract
  views, which on d87b258's layout read them up to 0.45 ns better than
  flat timing (`runs/ssim_top_area.rst`).
* After the flow's own extraction in a session, the detailed router can
  stop on DRT-1010 (non-orthogonal wire) where it routes near the
  extracted wires; `eco.tcl`'s second round routes its few nets after
  such an extraction, and routed 23 nets without it here.
* Main's top hold slack is +0.032 ns at slow and +0.028 ns at fast, and
  flat timing's hold +0.026 ns. Its `clk_core` port registers lie within
  0.244 ns of their mean at slow (limit 0.5 ns; release 2.0.1: 0.442 ns).
* Release 2.0's own layout (commit 1d6e72f) holds +0.033 ns of setup,
  since its ECO read the port budgets before the extraction; release
  2.0.1 replaces it with +0.104 ns. The release 2.0 run ran the
  front-end test by hand in its clone; the 2.0.1 run ran it among the
  own checks.
* Release 2.0's top placement keeps each lane spread over about 1.2 mm
  of the south region; three placements that tried to gather them
  (denser, timing-driven, registers fixed) were worse
  (`runs/ssim_top_2_0_place_second.rst`).

* Release 1.0's hand-off LEFs carry no antenna data; release 1.1's do.
* The top scan pins that reach a partition pin take the partition LEF's
  antenna figure (design review E4), but in the signed-off top every scan
  pin reaches a buffer first, so that path is exercised only by
  `tests/test_handoff_antenna.py` on hand-made views.
* The release 1.1 top's setup slack is +0.036 ns against release 1.0's
  +0.050 ns, and the 1.1 top must be judged again at sign-off after any
  further edit.
* No SDC times a scan capture mode. The shift-mode Liberty
  (`LEVEL_shift_*.lib`) is written by `make handoff` from
  commit 1c9cb77 on; its scan arcs differ from the functional Liberty's by at
  most 0.11 ps.
* The partition's hand-off Liberty is timed with sign-off's extraction,
  while the top was signed off with the partition's flow views, timed
  with the flow's extraction. Their clock tree arcs differ by +0.026 to
  +0.030 ns at slow and -0.015 to -0.016 ns at fast
  (`doc/integration.rst` section 10); flat timing, which reads both
  levels' sign-off extraction, passes.
* The top's scan stitching repeats about 15 lines of the partition's
  (`flow/ssim_top/scan_stitch.tcl` against `flow/common/scan_stitch.tcl`).
  Sharing them changes a partition stage key, so it waits for the next
  partition rebuild.
* The clock-slew split targets 140 ps at the slow corner, because the
  flow loads no typical corner. It leaves the partitions' clock pins as
  built (0.162 ns at the slow corner); sign-off does not limit them.
* Mutant survivors. The main bench now kills `u_transform.issue` stuck
  at 1 (paced readouts in `echo_gaps` pause each partition across its
  last butterfly) and the register-side copy of the core reset without
  its reset (every transfer's acknowledge latency is checked, section
  4.1 of `doc/interface.rst`). The paced readouts depend on the
  transform's and collector's timing: a change that moves a partition's
  last butterfly by more than about 19 cycles needs new offsets, and the
  kill would then be lost without a failure. The survivors below are
  argued equivalent at the ports, and replays of their mutated netlists
  from stale start values matched the unmutated port traces (these are
  simulations, not proofs):
  * `u_transform.busy` stuck at 1: its only reader is the butterfly's
    clock gate, and the extra edges change only pipeline stages that no
    saturation flag or bank write selects.
  * `u_cell_input.captured`, `u_cell_input.valid_rotate` and
    `u_router.u_part2_output.route_valid` never reset: a stale valid only
    admits a cell with the reset payload, which writes zero into word 0
    during the clear that follows every reset.
  * `u_collector.request_sample` never reset: it reaches a partition only
    beside `request_part`, which is reset and loaded on the same edge.
  * `u_reg_bridge_core.u_sync_request.q` never reset: the core half cannot
    accept a request before its own copy of the register reset releases,
    two edges later, so the first access comes on the same edge.
  * `u_part3.u_readout.clear_address[2]` inverted: the clear sweep visits
    the same 256 words in another order and ends on the same edge.
  * `u_part3.u_bank_ports.g_bank[3]` read enable stuck at 1: the extra
    reads are never selected, and a read does not change the array.
* Flat timing reads the flow's copy of the standard-cell Liberty, as
  sign-off does; with the kit's newer revision the first pass read
  0.23 ns worse at the top.
* The burst from idle has 83 cycles of margin (13,417 of 13,500).
* The `--release` runs leave out the kit's extra DRC rules, as sign-off
  does for a release of over 10,000 cells. The normal sign-off runs of
  the same release run ran them and passed (`runs/release_1_0.rst`).
* The partition's setup slack is thin (+0.012 ns at slow, on the phase
  lookup), so any rebuild of the partition must be judged again at
  sign-off before the views are reissued.
