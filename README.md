# evb_slice

`evb_slice` is the shared-memory event-builder switch slice of a DAQ network
interface chip, on sky130hd. It takes fragments from four 32-bit front-end
links, checks their CRC-32, stores them in a 16 KB cell buffer of eight
512x32 SRAM banks, builds events from one fragment per source, and sends each
event, packed into 64-bit words with a header and a CRC trailer, on one of two
farm links. It has five clock domains (core, register, two input PHYs, one
output PHY) that stop and restart on their own, and a scan mode.

![Routed layout of run r19, met2 to met5](runs/r19_route.png)

**The block is not signed off.** Run r19 (commit `f3ef9d9`, constraints of
`947f1da`) is the latest that was routed to a GDS and signed off whole in both
modes at every corner, and every check that fails stands in `signoff/pending`
with its r19 figure. The targets table below is from r19 unless a row names
another run.

Run r20 is the revised floorplan (the design plan, section "Sizing the
regions and channels"; trials in `runs/r20_floorplan.rst`): the field moved
east, a 220 um write channel with the crossbar's multiplexers inside it, the
tracker under the west half, a buffer at every port, and2_0 padded against
npc.2, scan_clk trunks matched to the trees, repair on the global route and
antenna repair before detailed routing. It is a `make signoff` from a clean
clone of `5d27685`, fast-forwarded to `57ce2c9` before its route stage (make
had read the recipes of `5d27685`). Before detailed routing it reached:
global route without overflow, 2,660 antenna violations repaired to under 45
with 2,137 jumpers and 8,364 diodes, clk_core insertion 3.89 to 4.49 ns and
hold met at ff in both modes with placement parasitics, but setup at ss of
-9.73 ns on the global route's parasitics, on paths from the input ports'
pending-cell registers to the output walkers, 3 mm apart. Its detailed
routing had 4,830 markers after ten rounds (r19: 406) and had not ended when
the working session did, so r20 has no GDS or verdict. The run record is
`runs/r20_release.rst`.

RTL freeze is declared at commit `ebf5a93`. From then on an RTL change needs
a reason from a report, a review or a failing test. The one since is
`49171fd`: the tracker clears a source's down bit on any good fragment, since
`test=stop_both` (both rx links stopped and restarted without coordination)
failed on every seed. The second is `7838f50`: each output port compares its
walker's next cell against a registered copy of the inputs' pending lists,
since r19 and r20 missed setup by 13.39 and 9.73 ns on the path from an
input's `pend_cell` registers to an output's `address_q` and `slot_cell_q`
(r21 record); setup at global route is now -0.49 ns. The outline was derived at freeze from the placed and tapped
netlist (the design plan, section "Area and outline"): a die of 3,661.57 um
by 2,288.48 um (1.6:1) around a core of 3,628.94 um by 2,265.76 um.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| input rate | at least 7.92 Gb/s | 8.000 Gb/s | bench `test=workload`, 2026-12-24 |
| output rate | at least 7.92 Gb/s | 8.000 Gb/s | bench `test=workload`, 2026-12-24 |
| latency, edge to edge, output idle | at most 320 ns | 279.1 ns | bench `test=latency`, 2026-12-24 |
| latency, FIFO to FIFO, output idle | at most 12 core cycles | 11 | `make fifo-latency`, commit `38a4ce0` |
| restart after a link stop | within 64 own cycles | 21 (rx), 40 (tx), 22 with both rx links stopped; no word lost or duplicated elsewhere | `scripts/stop_restart_report.sh` on the RTL of commit `49171fd` |
| control outputs after reset | never unknown | 15 of 15 known | `make four-state`, commit `38a4ce0` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `signoff run`, r18 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | `signoff run`, r18 |
| bench on the netlists | every run from random starts | 9 of 9 on the synthesized netlist, 0 of 9 on the final netlist (`scan_out` toggles in functional mode; the gate is in the flow since `947f1da`) | `signoff run`, r19 |
| cells | about 37,000 (ceiling 74,000) | 50,083 synthesized at `EVENTS` 8, 77,525 placed with taps, trees and repair | `signoff run`, r18 |
| setup, clk_core 12.8 ns at ss_100C_1v60 | slack not negative | -13.39 ns extracted (routed detours; -1.85 ns at global route, -0.40 ns after the tree); -0.41 ns at tt, met at ff | `signoff run`, r19 |
| setup, clk_cfg 25.6 ns, links 16 ns | slack not negative | +5.73 ns (cfg), +2.02, +3.11, +4.90 ns (rxa, rxb, tx) at global route | r19 |
| hold at every corner | slack not negative | func -0.15 ns (ss), -0.17 ns (tt), -0.11 ns (ff); shift -1.56 ns (ss) on the rx FIFO pointer synchronizers | `signoff run`, r19 |
| outline | 1.6:1, long side east-west | die 1.599 | `make own-checks`, r18 |
| utilization | 45% | 47.5% routed without fill (own check), 46.6% (sign-off's count) | `make own-checks` and `signoff run`, r18 |
| scan chains | eight, within 5% of each other | 2,042 to 2,043 flops (0.05%) | `make own-checks`, r18 |
| scan shift of the netlist | every chain flushes | 8 of 8 chains on the final netlist | `make own-checks`, r19 |
| skew and insertion per clock and mode | 0.6 / 3.5 ns core, 0.5 / 3.5 cfg, 0.5 / 3.0 others | func at ss: core 1.35 / 5.08, cfg 0.14 / 4.11, rxa 0.32 / 3.16, rxb 0.44 / 4.69, tx 0.15 / 2.14; shift scan_clk 5.51 / 8.90 (extracted) | `make own-checks`, r19 |
| global route | no overflow | 185 after fifty rounds (137 in r18) | r19 |
| static IR drop | 3% per rail | not run: the workload stops on the final netlist at the `scan_out` check | `signoff run`, r19 |
| DRC, LVS, antennas | clean | DRC 39 (32 metal1 and mcon at the router's shorts, 7 npc.2), LVS 7 shorts, 2,240 antenna nets, 77 router markers | `signoff run`, r19 |
| recovery and removal at ss and ff | met | met in func; in shift `rst_n` and the locks are static | `signoff run`, r19 |

The SRAMs have only a typical timing view, so every timing figure through
them is an estimate. Figures marked r18 or r19 without a stage come from the
routed and extracted block; figures at global route use its parasitics. `runs/`
holds the table of runs and a record of each run that decided something.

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
| `make final` | the clock trees with the matched scan_clk trunks, hold repair in both modes, global routing, antenna repair, detailed routing, fill, the final database, netlist and GDS |
| `make eco` | the timing ECO on the routed database, one corner and mode a session (not yet taken by `make final`, see `runs/eco_r19.rst`) |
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
