# Vetluga-SSIM scene generator

Vetluga-SSIM is the interferometric SAR altimeter scene generator of an
altimeter test-set ASIC, on IHP SG13G2 at 115 MHz. Each burst maps 16,384
elevation-map cells to 64 delay bins, 32 Doppler beams and a cross-track
phase, accumulates their complex returns for two receive channels, and
inverse-transforms every beam into 2,048 deramped echo words. The design has
two levels: `ssim_top` and four copies of the hardened partition
`ssim_part`, with 20 SRAMs in all. The two-port 512x32 SRAM is withdrawn
from the memory release: each channel uses two two-port 256x32 banks.

![Top level after placement: four partitions, spine, south region with the tile store](runs/ssim_top_place.png)

**Status: not signed off.** No level has a SIGNOFF PASS yet. The RTL,
bench, model and constraints are complete at full size; the partition is
routed to GDS and its full sign-off fails only on one setup endpoint
(-0.020 ns), gate simulation from random power-up states and the run
record; the top stops at placement. Each row below names the run and
commit that gave its figure.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Burst, last echo word to the next | at most 13,500 cycles | 12,908 | bench `workload`, `make test` at 2eef053 |
| Burst from idle, first beat to last echo word | at most 13,500 cycles | 13,417 | bench `workload`, `make test` at 2eef053 |
| Update latency, partition port to bank write | at most 8 cycles | 5 | `scripts/check_latency.sh`, `make test` at 2eef053 |
| Withdrawn 2P 512x32 shape in any netlist or view | absent | absent | `scripts/check_withdrawn.sh build`, `make test` at 2eef053 |
| Partition start utilization | 52% | 51.9% | `make part-place`, `scripts/check_floorplan.tcl` |
| Partition placed setup WNS, slow corner | at least -0.43 ns | 0.00 ns | runs/ssim_part_place_scan.rst |
| Top placed setup WNS, slow corner | at least -0.43 ns | 0.00 ns | `make top-place` at 139b455, runs/ssim_top_place.rst |
| Outline | about 1.8:1 | 3,340 x 1,842.52 um (1.81:1) | `flow/ssim_top/config.mk`, from the partition's LEF |
| Channel between partition rows | at most 40 um | 37.4 um | `scripts/check_floorplan_top.tcl` |
| Partition setup slack, slow, extracted | at least 0 | -0.020 ns (1 of 2,987 endpoints) | sign-off, runs/ssim_part_signoff_full.rst |
| Partition hold slack, fast, extracted | at least 0 | +0.035 ns | same run |
| Partition static IR drop | at most 2.0% | 0.03% | same run |
| Partition DRC, LVS, antennas | clean | clean | same run |
| Top clock tree, routing, timing, IR, DRC, LVS | sign-off | not run | signoff/pending |
| Bench, coverage, mutants | signoff bars | pass at both levels | `make test` at 2eef053 |
| Sign-off at both levels | SIGNOFF PASS | not signed off | signoff/pending |

The partition layout of the sign-off run was built from commit c11538e
with the flow changes that commit 2eef053 holds. Cell counts at the first
synthesis are 21,279 for the partition (estimate 18,000) and 30,652 for
the top without the partitions (estimate 13,000). The lanes are the cause:
each evaluates its polynomials directly in 11,851 cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `model/` | bit-exact Python model of a burst |
| `tb/` | the self-checking top-level bench and the partition latency test |
| `tests/` | model tests, generated bench cases (`scripts/make_cases.py`), CI targets |
| `flow/` | ORFS configurations, SDC by mode, floorplan, pins, power grid and stage hooks |
| `scripts/` | memory list, table generator, flow and floorplan checks |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | plan, interface and design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2`, Yosys, Verilator, Icarus Verilog and Python 3 with
pytest and numpy (`.ci/run` installs the Debian packages).

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test command: model tests, bench with coverage and mutants at both levels, update latency, partition through placement, top through synthesis, withdrawn-shape check, early sign-off at both levels |
| `make part-place`, `make part-abstract` | partition through placement, and its LEF and Liberty |
| `make top-synth`, `make top-place` | top level through synthesis or placement |
| `make memories` | memory list from the installed kit, without the withdrawn shape |

## Open items

The open items are listed below; `signoff/pending` holds each sign-off
item with its figure.

* Top level: clock tree, scan stitching, routing, GDS, hand-off views and
  its full sign-off are not done. Flat timing across the hierarchy, the
  scan shift simulation through every chain, the four-state simulation
  after reset and `make signoff` do not exist yet. RTL freeze is not
  declared.
* Partition setup: one endpoint of the sine table lookup misses by
  0.020 ns at the slow corner with sign-off's extraction, where the flow
  reads +0.08 ns.
* Gate simulation from random power-up states (seeds 2 and 3): flops with
  an asynchronous reset behind clock gates that stay shut through reset
  keep their power-up value in simulation. The intended fix is to open
  every clock gate while its reset is active.
* Mutant survivors (bars met: top 28 of 30 and 15 of 20): lost resets of
  `u_collector.request_sample`, `u_sync_request.q`,
  `u_sync_core_reset.first_stage`, `valid_read`, `route_valid`, which the
  reset synchronizers' two clocked reset edges flush before any use; an
  inverted bit of the clear sweep's address, which only reorders the sweep;
  a bank read enable stuck at 1, whose extra reads no output uses. In the
  partition configuration also `saturate_real` stuck at 0 in the sticky
  flag (the saturation case always saturates an imaginary part too),
  `u_transform.issue` and `u_transform.busy` stuck at 1, and lost resets
  of `valid_rotate` and `captured`. None of these has a test that sees it
  yet.
* The lanes do not fit in the spine and sit in the upper south region;
  their stage-1 phase product is the top's worst path (0.00 ns at
  placement) and is to be split over two stages.
* The burst from idle has 83 cycles of margin (13,417 of 13,500).
