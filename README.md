# evb_slice

`evb_slice` is the shared-memory event-builder switch slice of a DAQ network
interface chip, on sky130hd. It takes fragments from four 32-bit front-end
links, checks their CRC-32, stores them in a 16 KB cell buffer of eight
512x32 SRAM banks, builds events from one fragment per source, and sends each
event, packed into 64-bit words with a header and a CRC trailer, on one of two
farm links. It has five clock domains (core, register, two input PHYs, one
output PHY) that stop and restart on their own, and a scan mode.

![Placed layout, one colour per unit](runs/place.png)

The picture is the placed block of run r08 (grey: SRAMs; blue and green:
input ports at the west edge; purple: output ports at the east edge; orange:
write crossbar; red: event tracker; brown: buffer manager; yellow: register
file by the south pins).

**The block is not signed off.** The RTL, its bench with mutants, the
constraints and the flow to a placed database are in place. A first clock
tree misses its insertion and skew targets, global routing does not converge
yet, and no GDS or whole sign-off run exists.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| input rate | at least 7.92 Gb/s | 8.000 Gb/s | bench `test=workload`, commit `e6ef2bb` |
| output rate | at least 7.92 Gb/s | 8.000 Gb/s | bench `test=workload`, commit `e6ef2bb` |
| latency, edge to edge, output idle | at most 320 ns | 279.1 ns | bench `test=latency`, commit `e6ef2bb` |
| latency, FIFO to FIFO, output idle | at most 12 core cycles | 11 | `make fifo-latency`, commit `38a4ce0` |
| restart after a link stop | within 64 own cycles | 20 (rx), 46 (tx) | bench `test=stop_restart`, commit `e6ef2bb` |
| control outputs after reset | never unknown | 15 of 15 known | `make four-state`, commit `38a4ce0` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `signoff --only mutants`, commit `e6ef2bb` |
| coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | `signoff --only coverage`, 2026-12-24 |
| cells | about 37,000 (ceiling 74,000) | 50,093 at `EVENTS` 8 (48,885 before one tie cell per constant) | synthesis r08, commit `d52e59b` |
| setup, clk_core 12.8 ns at ss_100C_1v60 | slack not negative | -0.444 ns placed, ideal clocks; -1.20 ns after the first tree (r09) | r08, commit `d52e59b` |
| setup, clk_cfg 25.6 ns | slack not negative | +5.954 ns placed; -1.03 ns after the first tree (r09) | r08 |
| setup, clk_rxa, clk_rxb, clk_tx 16 ns | slack not negative | +3.038, +3.504, +5.229 ns placed | r08 |
| hold at ff_n40C_1v95 | slack not negative | +0.013 ns placed, ideal clocks | r08 |
| outline | 1.6:1, long side east-west | 1.599 | `make check-floorplan`, r08 |
| utilization | 45% | 46.1% placed, before the tree | `make check-floorplan`, r08 |
| scan chains | eight, within 5% of each other | 2,042 to 2,043 flops (0.05%) | `make check-floorplan`, r08 |
| slew, capacitance, fanout | within limits | none over the limits placed | r08 |
| skew and insertion per clock and mode | 0.6 / 3.5 ns core, 0.5 / 3.5 cfg, 0.5 / 3.0 others | first tree: core 2.41 / 7.18, cfg 2.55 / 7.12, rxa 0.28 / 3.18, rxb 0.30 / 2.97, tx 0.81 / 4.15 (own script not written yet) | r09 |
| global route | no overflow | 20,981 overflow, not converging | r09 |
| static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |
| recovery and removal at ss and ff | met | not run | |

The SRAMs have only a typical timing view, so every timing figure through
them is an estimate. Placed timing uses ideal clocks and estimated wires.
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
| `make picture` | the layout picture of the placed block |
| `make four-state`, `make fifo-latency` | own checks on the RTL |
| `make check-floorplan` | outline, utilization, pins, macros, layers and chains of the placed database |
| `make check-scripts-fail` | each own check on its bad input under `tests/cases`, where it must fail |
| `make model` | the Murphi models of cell ownership and FIFO restart (outside CI) |
| `make signoff` | a whole sign-off run (the flow stops at placement for now, so it cannot pass yet) |

Flat timing across a hierarchy does not apply: the block is one flat level
with no hardened partition.

## Documents

- `doc/plan.rst`: the specification with its budgets, floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and behaviour at the ports
- `doc/design_review.rst`: the review findings with their fixes and tests
- `doc/verification.rst`: bench runs, mutants, own checks and models
- `doc/integration.rst`: notes for the chip team
