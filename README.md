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

**Status: not signed off.** Both levels are routed to GDS and have a
complete sign-off report. The partition's sign-off is OPEN: every check
passes but setup (-0.232 ns at one endpoint) and hold (-0.002 ns at one
input), both listed in `signoff/pending`. The top's sign-off passes DRC,
LVS, gate simulation, crossings, IR drop and 22 other checks, and misses
setup (-0.319 ns at 5 endpoints), hold (-0.047 ns), two SRAM output
loads and the fanout of 11 clock buffers. The RTL is frozen at commit
b5115a6. Closure of these misses is the next step.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Burst, last echo word to the next | at most 13,500 cycles | 12,908 | bench `workload`, sign-off runs of `runs/ssim_top_route_first.rst` |
| Burst from idle, first beat to last echo word | at most 13,500 cycles | 13,417 | same |
| Update latency, partition port to bank write | at most 8 cycles | 5 | `scripts/check_latency.sh`, `make test` |
| Withdrawn 2P 512x32 shape in any netlist or view | absent | absent | `scripts/check_withdrawn.sh build` |
| Partition start utilization | 52% | 51.9% | `scripts/check_floorplan.tcl`, `make part-place` |
| Outline | about 1.8:1 | 3,340 x 1,842.52 um, 6.154 mm2 (1.81:1) | `flow/ssim_top/config.mk`, derivation in `doc/plan.rst` 8.2 |
| Channel between partition rows | at most 40 um | 37.4 um | `scripts/check_floorplan_top.tcl` |
| Partition setup slack, slow, extracted | at least 0 | -0.232 ns (1 of 2,987 endpoints) | `runs/ssim_part_signoff_second.rst` (layout of fe998fe) |
| Partition hold slack, extracted | at least 0 | -0.002 ns at fast (1 input) | same |
| Partition IR drop | within the limit | 0.05% | same |
| Partition DRC, LVS, antennas, gate simulation | clean | clean, 24 of 24 | same |
| Top setup slack, slow, extracted | at least 0 | -0.319 ns (5 of 7,907 endpoints) | `runs/ssim_top_route_first.rst` (layout of 8f823bb) |
| Top hold slack, extracted | at least 0 | -0.047 ns at slow, -0.026 ns at fast | same |
| Top IR drop | at most 1.0% | 0.16% | same |
| Top DRC, LVS, antennas, gate simulation, crossings | clean | clean | same |
| Top electrical limits | none over | 2 SRAM outputs at 67 and 69 fF (64), 11 clock buffers at fanout 16 (8) | same |
| Scan shift, 0011 flush through every chain | every chain | 2 of 2 (partition), 12 of 12 (top) | `scripts/scan_flush.sh` on both final netlists |
| No unknown control output after reset | none | none at either level | `scripts/four_state.sh`, `make test` |
| Flat timing across the hierarchy | at least 0 | see `runs/flat_timing_first.rst` | `scripts/flat_timing.sh` |
| Coverage, lines and branches | at least 90% | top 99.7% and 99.4%, partition 100% and 100% | sign-off `coverage` in CI |
| Mutants | sign-off bars | pass at both levels | sign-off `mutants` in CI |
| Sign-off at both levels | SIGNOFF PASS | partition OPEN, top FAIL (every miss listed) | `signoff/pending` |

Cell counts at synthesis are 22,404 for the partition (estimate 18,000)
and 30,201 for the top without the partitions (estimate 13,000). The
lanes are the cause: each evaluates its polynomials directly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `model/` | bit-exact Python model of a burst |
| `tb/` | the self-checking top-level bench, the partition latency test, the four-state and scan benches |
| `tests/` | model tests, generated bench cases (`scripts/make_cases.py`), CI targets |
| `flow/` | ORFS configurations, SDC by mode, floorplan, pins, power grid, scan and stage hooks |
| `scripts/` | memory list, table generator, flow, floorplan, scan, four-state, flat timing and antenna checks |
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
| `make top-final` | top level to GDS, with the partition's layout merged in |
| `make memories` | memory list from the installed kit, without the withdrawn shape |

Each stage reruns when the content of its inputs changes, not their
dates (`flow/common/stage.sh`).

## Open items

`signoff/pending` holds each failing sign-off item with its figure and
cause.

* Partition setup: -0.232 ns on the sine table lookup. Sign-off's maximum
  RC extraction makes the data path 0.31 ns slower than the flow's, and
  the tree clocks the ungated launch registers 0.45 ns after the gated
  capture registers.
* Partition hold: one input, `rd_beam[1]`, misses by 2 ps at the fast
  corner.
* Top setup: -0.319 ns on the lanes' stage-1 products, with 0.82 ns of
  clock skew between the tile store's and the lane's gated branches and
  1.1 ns of wire after the last gate.
* Top hold: a stitched scan input misses by 47 ps at the slow corner.
* Top electrical: two SRAM outputs over 64 fF; 11 gated-tree root buffers
  drive 16 leaf buffers against the fanout limit of 8.
* The stricter antenna deck (`scripts/check_antenna_strict.sh`, diodes
  counted only by their own area) marks three top nets at cumulative
  ratios of 202, 225 and 231 against 200; the kit's deck and sign-off pass
  them.
* Mutant survivors (bars met): resets that the synchronizers' clocked
  reset edges flush before any use, an inverted bit of the clear sweep's
  address (only reorders the sweep), a bank read enable stuck at 1 (reads
  that no output uses), `u_transform.issue` and `u_transform.busy` stuck
  at 1 (visible only at the partition's own ports, which the top bench
  cannot reach), and the register-side copy of the core reset, whose only
  effect is one `clk_reg` cycle of acknowledge latency that the interface
  does not fix.
* The burst from idle has 83 cycles of margin (13,417 of 13,500).
