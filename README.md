# Vetluga-SSIM scene generator

Vetluga-SSIM is the interferometric SAR altimeter scene generator of an
altimeter test-set ASIC, on IHP SG13G2 at 115 MHz. Each burst maps 16,384
elevation-map cells to 64 delay bins, 32 Doppler beams and a cross-track
phase, accumulates their complex returns for two receive channels, and
inverse-transforms every beam into 2,048 deramped echo words. The design has
two levels: `ssim_top` and four copies of the hardened partition
`ssim_part`, with 20 SRAMs in all. The two-port 512x32 SRAM is withdrawn
from the memory release: each channel uses two two-port 256x32 banks.

![Top level routed: four partitions, spine, south region with the tile store](runs/ssim_top_route.png)

**Status: both levels are signed off.** `ssim_part` has SIGNOFF PASS
(29 checks on its layout of commit 44c1c42, run again with the bench of
commit bcea396, `runs/ssim_part_signoff_pass.rst`) and `ssim_top` has
SIGNOFF PASS (30 checks on its layout of commit 2d84b27 after the ECO
stage, `runs/ssim_top_route_third.rst`), with the lock's goals met at
both levels. Flat timing, scan flush, four-state simulation, update
latency, floorplan and withdrawn-shape checks pass on the same layouts.
`signoff/pending` is empty. The RTL is frozen at commit b5115a6.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Burst, last echo word to the next | at most 13,500 cycles | 12,908 | bench `workload` in both sign-off runs below |
| Burst from idle, first beat to last echo word | at most 13,500 cycles | 13,417 | same |
| Update latency, partition port to bank write | at most 8 cycles | 5 | `scripts/check_latency.sh`, `make test` |
| Withdrawn 2P 512x32 shape in any netlist or view | absent | absent | `scripts/check_withdrawn.sh build` |
| Partition start utilization | 52% | 51.9% | `scripts/check_floorplan.tcl`, `make part-place` |
| Outline | about 1.8:1 | 3,340 x 1,842.52 um, 6.154 mm2 (1.81:1) | `flow/ssim_top/config.mk`, derivation in `doc/plan.rst` 8.2 |
| Channel between partition rows | at most 40 um | 37.4 um | `scripts/check_floorplan_top.tcl` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +0.012 ns, hold +0.028 ns | `runs/ssim_part_signoff_pass.rst` (layout of 44c1c42) |
| Partition IR drop, DRC, LVS, gate simulation | clean | 0.03%, clean, 24 of 24 | same |
| Top setup slack, slow, extracted | at least 0 | +0.050 ns | `runs/ssim_top_route_third.rst` (layout of 2d84b27 and its ECO) |
| Top hold slack, extracted | at least 0 | +0.036 ns at fast, +0.217 ns at slow | same |
| Top IR drop | at most 1.0% | 0.18% | same |
| Top DRC, LVS, antennas, gate simulation, crossings | clean | clean | same |
| Top electrical limits | none over | none; worst SRAM output 13.42 fF (64), worst clock pin slew 112.55 ps at typical (150) | same |
| Die area (lock goals) | partition at most 946,900 um2, top at most 6,154,100 um2 | 946,890 and 6,154,017 um2 | sign-off `goals` at both levels |
| Scan shift, 0011 flush through every chain | every chain | 2 of 2 (partition), 12 of 12 (top) | `scripts/scan_flush.sh` on both final netlists |
| No unknown control output after reset | none | none at either level | `scripts/four_state.sh`, `make test` |
| Flat timing across the hierarchy | at least 0 | setup +0.038 ns (inside a partition), hold +0.024 ns | `runs/flat_timing_third.rst` |
| Coverage, lines and branches | at least 90% | top 99.7% and 99.4%, partition 100% and 100% | sign-off `coverage`, also in CI |
| Mutants | sign-off bars | partition 100% all, 85% control; top 93.3% all, 85% control | sign-off `mutants`, also in CI |
| Sign-off at both levels | SIGNOFF PASS | PASS at both levels | `runs/ssim_part_signoff_pass.rst`, `runs/ssim_top_route_third.rst` |

Cell counts at synthesis of the frozen RTL, as sign-off's `design`
check reads them (records of the partition at commit 44c1c42 and of
the top at commit 2d84b27, `runs/signoff.csv`), are 22,404 for the partition
(estimate 18,000) and 30,201 for the top without the partitions
(estimate 13,000). The lanes are the cause: each evaluates its
polynomials directly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `model/` | bit-exact Python model of a burst |
| `tb/` | the self-checking top-level bench, the partition latency test, the four-state and scan benches |
| `tests/` | model tests, generated bench cases (`scripts/make_cases.py`), CI targets |
| `flow/` | ORFS configurations, SDC by mode, floorplan, pins, power grid, scan and stage hooks |
| `scripts/` | memory list, table generator, flow, floorplan, scan, four-state and flat timing checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | plan, interface and design review |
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
| `make test` | the CI test command: model tests, bench with coverage and mutants at both levels, update latency, four-state simulation at both levels, partition through placement, top through synthesis, withdrawn-shape check, early sign-off at both levels |
| `make signoff` | both levels to GDS from a clean checkout, the partition's views, the sign-off command at both levels (`--record`), scan flush at both levels, flat timing, four-state simulation, update latency and withdrawn-shape check; reports each step that failed |
| `make part-final`, `make part-abstract` | partition to GDS, and its LEF and Liberty from the routed database, one corner a session |
| `make top-final` | top level to GDS, with the partition's layout merged in (variant `base`) |
| `make top-eco` | ECO on the routed top against sign-off's extraction of it, then GDS again (variant `eco`, which sign-off reads) |
| `make memories` | memory list from the installed kit, without the withdrawn shape |

Each stage reruns when the content of its inputs changes, not their
dates (`flow/common/stage.sh`).

## Open items

Nothing is open in `signoff/pending`. What remains open or unchecked:

* `make signoff` at commit e6c3ca3 in the working build folder found
  every stage up to date with the committed inputs (content keys), gave
  SIGNOFF PASS at both levels and passed every own check (40 minutes).
  A rebuild from a clean checkout (`make layout`, then `make signoff`
  at commit 04b0143) gave bit-identical layouts (DEF, final netlist,
  views) at both levels and SIGNOFF PASS at both levels; the own checks
  of that run were stopped unfinished, and passed on the identical
  layouts in the working build folder.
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
