# evb_slice

`evb_slice` is the shared-memory event-builder switch slice of a DAQ network
interface chip, on sky130hd. It takes fragments from four 32-bit front-end
links, checks their CRC-32, stores them in a 16 KB cell buffer of eight
512x32 SRAM banks, builds events from one fragment per source, and sends each
event, packed into 64-bit words with a header and a CRC trailer, on one of two
farm links. It has five clock domains (core, register, two input PHYs, one
output PHY) that stop and restart on their own, and a scan mode.

![Routed layout of run r29c, met2 to met5](runs/r29_route.png)

**The block is not signed off.** Release 1.0 is commit `e2dfca2`, whose
release run r22b is recorded in `runs/r22_release.rst`. The last sign-off
result, `SIGNOFF PASS evb_slice: 29 passed; not applicable: lock, frozen,
rebuilt, levels, record`, is that of r29c (`runs/r29_clock_muxes.rst`), of
the RTL of `ebc4d16`, and that is the commit whose layout last finished.
The current RTL differs from it in the behaviours at the ports that the
bench's `test=held` and `test=rates` and the lock reset walk check (the
verification notes, section "Runs"). No layout of the current RTL has
passed sign-off.

The layout trials of the current RTL are recorded in
`runs/r37_synthesis_timing.rst`. Synthesis had left the tracker's 32-bit
compares about twenty cells deep, because ABC ran without a drive or a
load and its target made no difference; with both (`56cfda1`) trial g1
placed at +0.052 ns, read -0.096 ns after the trees and routed globally
without overflow, but read -0.994 ns at ss after the global route's
repair. g1's detailed route reached 0 violations, and its ECO was running
when this was written. `5db83d2` registers the quiet down bits that put
`msg_valid` on one of g1's worst paths; a register for the kept-number
raise compare (`18d7513`) placed worse and was taken back. h2, the layout
of `5db83d2`, placed at -0.118 ns and read -0.048 ns after the trees, but
its first global route left 473 overflow east of the blockage under SRAM
bank 4, where r36's had lain. That corner has no cure yet that holds for
every placement.

Every ECO of the earlier layouts ran as a stage of the flow
(`flow/eco.tcl`, `make eco`), which the current flow still runs. No
separate ECO script or metal patch was ever committed, so none stands
outside the build.

What is open:

- a whole `make signoff` of the current RTL that passes (above);
- every tree's insertion target and most skew targets (own check); three
  attempts at the insertion targets stand, listed in `signoff/pending`.

The outline was derived from the placed and tapped netlist (the design
plan, section "Area and outline"): a die of 3,661.57 um by 2,288.48 um
(1.6:1) around a core of 3,628.94 um by 2,265.76 um.

## Targets and results

From run r29c (see above), of the RTL of `ebc4d16`, unless the row names
another run. CI on `5db83d2` ran the bench, coverage and mutants of the
current RTL. Timing is from the extracted block with 5% OCV.

| target | specification | measured | run |
| --- | --- | --- | --- |
| input rate | at least 7.92 Gb/s | 8.000 Gb/s | CI, `5db83d2` (bench `test=workload`) |
| output rate | at least 7.92 Gb/s | 8.000 Gb/s | CI, `5db83d2` |
| one-word fragments | at least 90% of line rate | 0.937 on every input, in a steady window after the first 512 cells | CI, `5db83d2` (bench `test=rates`) |
| discarded fragments, 2 to 64 payload words | line rate | 1.000 on every input, disabled sources and bad CRC | CI, `5db83d2` (bench `test=rates`) |
| latency, edge to edge, output idle | at most 320 ns | 279.1 ns | CI, `5db83d2` (bench `test=latency`) |
| latency, FIFO to FIFO, output idle | at most 12 core cycles | 11 | `make fifo-latency` in CI, `5db83d2` |
| restart after a link stop | within 64 own cycles | 21 (rx), 43 (tx), 22 with both rx links stopped; no word lost or duplicated elsewhere; equal on the RTL and the synthesized netlist | `scripts/stop_restart_report.sh` on `18d7513` and its synthesized netlist (equivalent to `5db83d2`); no final netlist of the current RTL exists |
| reset timing | recovery and removal met, minimum lengths stated | pass in every session (worst removal +0.100 ns) | `make reset-timing`, r29c |
| hand-off views | load as the chip does | pass | `make views-check`, r29c |
| control outputs after reset | never unknown | 15 of 15 known | `make four-state` in CI, `5db83d2` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | CI, `5db83d2` |
| coverage | 90% of lines and branches | 99.46% of lines, 99.51% of branches | CI, `5db83d2` |
| lock inputs into the core | a lock sets only a loss synchronizer's first stage | 3 first stages, no other core flop | `make lock-resets` in CI, `5db83d2` |
| bench on the netlists | every run from random starts | 10 of 10 on the synthesized netlist and 10 of 10 on the final netlist, four starts each | `signoff run`, r29c |
| cells | about 37,000 (ceiling 74,000) | 60,708 synthesized at `EVENTS` 8 (h2, `5db83d2`); on the RTL of `ebc4d16` 49,479 synthesized and 65,790 placed with the ECO's diodes and sink buffers, fill, decap and taps aside (r29c) | h2 synthesis, `signoff run` r29c |
| setup, clk_core 12.8 ns at ss_100C_1v60 | slack not negative | +0.257 ns (-0.515 ns at global route, -0.188 ns before the ECO); +2.66 ns at tt, +3.68 ns at ff. On the RTL of `56cfda1`: -0.994 ns after the global route's repair (g1) | `signoff run`, r29c; g1 |
| setup, clk_cfg 25.6 ns, links 16 ns | slack not negative | met at every corner | `signoff run`, r29c |
| hold at every corner | slack not negative | func and shift: ff +0.027, tt +0.069 | `signoff run`, r29c |
| recovery and removal at ss and ff | met | met at every corner | `signoff run`, r29c |
| slew and capacitance | within Liberty and the SDC | none over at any corner | `signoff run`, r29c |
| port buffers | every port | 0 ports without a buffer | `signoff run`, r29c |
| outline | 1.6:1, long side east-west | die 3,661.57 x 2,288.48 um (1.600) | `make check-floorplan`, r29c |
| utilization | 45% | 46.6% (cells, taps and macros over the core, fill left out) | `make check-floorplan`, r29c |
| scan chains | eight, within 5% of each other | eight of 2,064 flops | `make scan-shift`, r29c |
| scan shift of the netlist | every chain flushes | 8 of 8 chains on the final netlist | `make scan-shift`, r29c |
| skew and insertion per clock and mode | 0.6 / 3.5 ns core, 0.5 / 3.5 cfg, 0.5 / 3.0 others | func at ss: core 0.99 / 5.22, cfg 1.09 / 4.92, rxa 0.57 / 3.26, rxb 0.80 / 3.37, tx 0.59 / 3.38; shift scan_clk 1.72 / 6.44 | `make clock-skew`, r29c |
| clock slew at the registers | 150 ps at tt | 119 ps | `signoff run`, r29c |
| port skew | per interface | at ss: clk_rxa 0.309, clk_rxb 0.421, clk_tx 0.185 of 0.5 ns, clk_cfg 0.194 of 0.768; scan_clk 0.873 of 1.2 in shift | `signoff run`, r29c |
| global route | no overflow | 473 in the first route of h2 (`5db83d2`, the current RTL), at x 600 to 1,100 um, y 400 to 600 um, east of the blockage under SRAM bank 4's south-west corner; 0 in g1 (`56cfda1`); 1,055 in r36 (`a6bf3d0`) in the same place as h2 | h2, g1, r36 |
| detailed route | no marker | 0 after the flow's route of g1 (`56cfda1`, 13 iterations), before its ECO; 0 after each of the ECO's incremental routes (r29c) | g1, r29c |
| static IR drop | 3% per rail | 0.62% | `signoff run`, r29c |
| power | stated | 183.3 mW on the workload at tt | `signoff run`, r29c |
| DRC, LVS | clean | DRC 0, LVS clean | `signoff run`, r29c |
| antennas | clean | 0 nets over the ratio | `signoff run`, r29c |

The SRAMs have only a typical timing view, so every timing and power figure
through them is an estimate. Figures at global route use its parasitics.
`runs/` holds the table of runs and a record of each run that decided
something.

## Building and testing

Tools the project needs: the machine's `signoff` command (the project's
sign-off; only its `SIGNOFF PASS` counts as signed off), Yosys with
read_slang, OpenROAD, OpenSTA (`sta`, for the lock reset walk), Verilator, Icarus Verilog, KLayout, and rumur for the
protocol models. The PDK is sky130A in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    signoff run signoff/evb_slice.toml --only lock,design,bench,coverage,mutants

Other targets:

| command | what it does |
| --- | --- |
| `bash .ci/run` | the landing checks: lock, bench with coverage and mutants, own checks, flow to global placement, lock reset walk, early sign-off, floorplan check |
| `make place` | synthesis, floorplan, scan, power grid, timing-driven placement and repair, placed timing reports |
| `make final` | the clock trees with the matched scan_clk trunks, hold repair in both modes, global routing with two rounds of repair, jumpers against antennas, detailed routing (diode rounds after it with `ROUTE_ANTENNA_ROUNDS`), the timing ECO with its sink diodes, fill, the final database, netlist and GDS (`FINISH_INPUT=route` leaves the ECO out) |
| `make eco` | the timing ECO on the routed database alone: sink diodes (up to eight a pin, then up to 64 in a second round; `ECO_SINK_DIODES=0` leaves them out, `ECO_MAX_DIODES` sets the first round's count) and a buf_12 beside each pin that eight do not cover, setup at ss twice (nets that repair_design leaves over the slew limit split in half), hold at ff and tt in each mode and once more at ff on the routed repairs, one corner and mode a session, each step timed on its own extraction and routed incrementally, then the diode rounds again for what the steps changed, and last a split of the nets left over the slew or capacitance limit with one more diode round; in each second diode round a pin whose met1 piece reaches no diffusion gets its net's met1 guides lifted to met2 and met3 instead of diodes |
| `make views` | the hand-off views: GDS, LEF, netlists with and without supplies, SPEF per corner, Liberty per mode and corner, SDC of both modes |
| `make views-check` | the views loaded as the chip does: two slices abutted, supply pins across the seam, Liberty arcs against the block's timing at ss and ff |
| `make clock-skew`, `make scan-shift` | own checks on the final database and netlist |
| `make reset-timing` | every reset with its recovery and removal slack per mode at ss and ff, from the extracted database |
| `make stop-restart-report` | the directed stop run of every link clock on the RTL and the final netlist, as a table per link |
| `make picture` | the layout picture of the placed block |
| `make four-state`, `make fifo-latency` | own checks on the RTL |
| `make lock-resets` | the lock inputs walked through a gate netlist (the synthesized one by default): on clk_core they may only set a loss synchronizer's first stage |
| `make check-floorplan` | outline, utilization, pins, macros, layers and chains of the placed database |
| `make check-scripts-fail` | each own check on its bad input under `tests/cases`, where it must fail |
| `make model` | the Murphi models of cell ownership and FIFO restart (outside CI) |
| `make signoff` | the whole flow from a clean build folder to GDS, the sign-off command and every own check; it fails until every item passes |

Flat timing across a hierarchy does not apply: the block is one flat level
with no hardened partition.

## Documents

- `doc/plan.rst`: the specification with its budgets, floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and behaviour at the ports
- `doc/design_review.rst`: the review findings with their fixes and tests
- `doc/verification.rst`: bench runs, mutants, own checks and models
- `doc/integration.rst`: notes for the chip team
