# evb_slice

`evb_slice` is the shared-memory event-builder switch slice of a DAQ network
interface chip, on sky130hd. It takes fragments from four 32-bit front-end
links, checks their CRC-32, stores them in a 16 KB cell buffer of eight
512x32 SRAM banks, builds events from one fragment per source, and sends each
event, packed into 64-bit words with a header and a CRC trailer, on one of two
farm links. It has five clock domains (core, register, two input PHYs, one
output PHY) that stop and restart on their own, and a scan mode.

![Routed layout of run r22b, met2 to met5](runs/r22b_route.png)

**The block is not signed off.** Release 1.0 is commit `e2dfca2`. Its
release run, r22b, is `make signoff` from a clean clone of that commit in an
empty build folder (record: `runs/r22_release.rst`). The sign-off command
said `SIGNOFF FAIL` (19 checks passed; failed: gatesim, routing, power, ir,
drc, lvs, record; open: antenna, slack, clocks, electrical). The six failed
checks gatesim, routing, power, ir, drc and lvs passed every item of their
own and failed only because the release commit still carried pending rows
for them with r19's figures; `record` failed because `runs/signoff.csv` held
r19's figures. Both were brought up to date after the release: on r22b's
build with the new pending rows, `signoff run --record` wrote
`runs/signoff.csv` and said `SIGNOFF OPEN` (25 passed; open: antenna,
slack, clocks, electrical); `signoff run --release` there said `SIGNOFF
FAIL` (26 passed; failed: antenna, slack, clocks, electrical). What is open:

- setup at ss_100C_1v60 misses by 5.47 ns (2,466 endpoints) on routed
  detours in the west input strip, and hold misses by up to 0.16 ns at tt
  and ff in a few dozen endpoints;
- 2,643 pins over the slew limit and 582 over capacitance at ss;
- 1,200 nets over the antenna ratio (no diodes in the flow: after routing
  they did not converge in time, before routing they slowed the router);
- clock slew at the registers (1,026 ps against 150 ps at tt), and every
  tree's insertion and skew target;
- the timing models' output arcs (the views check: up to 0.45 ns optimistic
  on `in0_ready` at ss).

Checks that passed in the command's r22b run (no check counts as signed off
until the whole run says `SIGNOFF PASS`): every bench run on the
synthesized and the final netlist, coverage, mutants, equivalence,
crossings, structure, size, placement, macros, power grid, parasitics,
corners, constraints and exceptions, routing (0 markers), DRC (0), LVS
(clean), static IR drop (0.60%), power (170.6 mW at tt) and the goals.

The RTL froze at commit `ebf5a93`. From then on an RTL change needs a reason
from a report, a review or a failing test. The first since is `49171fd`: the
tracker clears a source's down bit on any good fragment, since
`test=stop_both` (both rx links stopped and restarted without coordination)
failed on every seed. The second is `7838f50`: each output port compares its
walker's next cell against a registered copy of the inputs' pending lists,
since r19 and r20 missed setup by 13.39 and 9.73 ns on the path from an
input's `pend_cell` registers to an output's `address_q` and `slot_cell_q`
(`runs/r21_antenna_routing.rst`). The outline was derived at freeze from the
placed and tapped netlist (the design plan, section "Area and outline"): a
die of 3,661.57 um by 2,288.48 um (1.6:1) around a core of 3,628.94 um by
2,265.76 um.

## Targets and results

From the release run r22b (commit `e2dfca2`) unless the row names another
run. Timing is from the extracted block with 5% OCV.

| target | specification | measured | run |
| --- | --- | --- | --- |
| input rate | at least 7.92 Gb/s | 8.000 Gb/s | `signoff run`, r22b (bench `test=workload`) |
| output rate | at least 7.92 Gb/s | 8.000 Gb/s | `signoff run`, r22b |
| latency, edge to edge, output idle | at most 320 ns | 279.1 ns | `signoff run`, r22b (bench `test=latency`) |
| latency, FIFO to FIFO, output idle | at most 12 core cycles | 11 | `make fifo-latency`, r22b |
| restart after a link stop | within 64 own cycles | 21 (rx), 40 (tx), 22 with both rx links stopped; no word lost or duplicated elsewhere; equal on the RTL and the final netlist | `make stop-restart-report`, r22b |
| reset timing | recovery and removal met, minimum lengths stated | pass in every session (worst removal +0.103 ns at ff) | `make reset-timing`, r22b |
| hand-off views | load as the chip does | supply pins line up across the seam; output arcs up to 0.45 ns off the block's timing (fail) | `make views-check`, r22b |
| control outputs after reset | never unknown | 15 of 15 known | `make four-state`, r22b |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `signoff run`, r22b |
| coverage | 90% of lines and branches | pass | `signoff run`, r22b |
| bench on the netlists | every run from random starts | 10 of 10 on the synthesized netlist and 10 of 10 on the final netlist, four starts each | `signoff run`, r22b |
| cells | about 37,000 (ceiling 74,000) | 49,720 synthesized at `EVENTS` 8, buffers and ties aside (49,838 with them) | `signoff run`, r22b |
| setup, clk_core 12.8 ns at ss_100C_1v60 | slack not negative | -5.47 ns, 2,466 endpoints (-0.58 ns at global route); +2.03 ns at tt, +3.28 ns at ff | `signoff run`, r22b |
| setup, clk_cfg 25.6 ns, links 16 ns | slack not negative | met at every corner | `signoff run`, r22b |
| hold at every corner | slack not negative | func: ss +0.10, tt -0.019 (6 endpoints), ff -0.058 (18); shift: ss -0.066 (1), tt -0.16 (12), ff -0.085 (33) | `signoff run`, r22b |
| recovery and removal at ss and ff | met | met at every corner (worst removal +0.103 ns at ff) | `signoff run`, r22b |
| slew and capacitance | within Liberty and the SDC | 2,643 slew and 582 capacitance pins over at ss (230 / 69 at tt) | `signoff run`, r22b |
| port buffers | every port | 0 ports without a buffer | `signoff run`, r22b |
| outline | 1.6:1, long side east-west | die 3,661.57 x 2,288.48 um (1.600) | `make check-floorplan`, r22b |
| utilization | 45% | 45.8% (cells, taps and macros over the core, fill left out) | `make check-floorplan`, r22b |
| scan chains | eight, within 5% of each other | eight of 2,059 flops | `make scan-shift`, r22b |
| scan shift of the netlist | every chain flushes | 8 of 8 chains on the final netlist | `make scan-shift`, r22b |
| skew and insertion per clock and mode | 0.6 / 3.5 ns core, 0.5 / 3.5 cfg, 0.5 / 3.0 others | func at ss: core 1.10 / 4.75, cfg 0.87 / 4.54, rxa 0.78 / 3.15, rxb 0.52 / 3.30, tx 0.92 / 5.46; shift scan_clk 1.59 / 5.64 | `make clock-skew`, r22b |
| clock slew at the registers | 150 ps at tt | 1,026 ps, 7,749 of 16,504 pins over | `signoff run`, r22b |
| port skew | per interface | met for every clock in both modes (scan_clk 0.48 ns against 1.2) | `signoff run`, r22b |
| global route | no overflow | 0 | r22b |
| detailed route | no marker | 0 after thirteen rounds | r22b |
| static IR drop | 3% per rail | 0.60% VPWR, 0.57% VGND | `signoff run`, r22b |
| power | stated | 170.6 mW on the workload at tt | `signoff run`, r22b |
| DRC, LVS | clean | DRC 0, LVS clean | `signoff run`, r22b |
| antennas | clean | 1,200 nets over the ratio | `signoff run`, r22b |

The SRAMs have only a typical timing view, so every timing and power figure
through them is an estimate. Figures at global route use its parasitics.
`runs/` holds the table of runs and a record of each run that decided
something.

## Building and testing

Tools the project needs: the machine's `signoff` command (the project's
sign-off; only its `SIGNOFF PASS` counts as signed off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and rumur for the
protocol models. The PDK is sky130A in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    signoff run signoff/evb_slice.toml --only lock,design,bench,coverage,mutants

Other targets:

| command | what it does |
| --- | --- |
| `bash .ci/run` | the landing checks: lock, bench with coverage and mutants, own checks, flow to global placement, early sign-off, floorplan check |
| `make place` | synthesis, floorplan, scan, power grid, timing-driven placement and repair, placed timing reports |
| `make final` | the clock trees with the matched scan_clk trunks, hold repair in both modes, global routing, jumpers against antennas, detailed routing (diode rounds after it with `ROUTE_ANTENNA_ROUNDS`), fill, the final database, netlist and GDS |
| `make eco` | the timing ECO on the routed database, one corner and mode a session, then a full reroute (not yet taken by `make final`, see `runs/eco_r19.rst` and `runs/r22_release.rst`) |
| `make views` | the hand-off views: GDS, LEF, netlists with and without supplies, SPEF per corner, Liberty per mode and corner, SDC of both modes |
| `make views-check` | the views loaded as the chip does: two slices abutted, supply pins across the seam, Liberty arcs against the block's timing at ss and ff |
| `make clock-skew`, `make scan-shift` | own checks on the final database and netlist |
| `make reset-timing` | every reset with its recovery and removal slack per mode at ss and ff, from the extracted database |
| `make stop-restart-report` | the directed stop run of every link clock on the RTL and the final netlist, as a table per link |
| `make picture` | the layout picture of the placed block |
| `make four-state`, `make fifo-latency` | own checks on the RTL |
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
