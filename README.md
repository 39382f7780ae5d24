# Munia-ME

Munia-ME is the integer motion search engine of a 360-degree streaming encoder
SoC. For each command it searches a 64x32 range of integer candidates around a
search center for one 16x16 luma block of a viewport tile, with padding at the
tile edges and a weighted vector cost, and returns the best vector and SAD of
the block and of its four 8x8 quarters. It is one flat ASAP7 block of about
67,000 placed cells and seven SRAMs at 1.0 GHz, built with 8 candidate columns.

![Cells of the final database by unit, run r08](runs/r08_layout.png)

The picture shows the final database of run r08 (commit 4147766, with the ECO
stage of 296123a): SRAMs grey, SAD array red, aligner orange, loader blue,
cost unit green, sequencer purple, command queue brown.

## Targets

Figures are from the run and commit named in each row. Timing, clocks, IR drop
and power are `signoff run` figures on extracted parasitics of the final
database of r08 after its ECO stage (commit 296123a), unless
the row says otherwise.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 5% OCV, func | slack >= 0 | +48.8 ps (TT +196.5, FF +250.4) | r08 ECO, 296123a |
| Setup at SS, 5% OCV, shift | slack >= 0 | +4,726.7 ps | r08 ECO, 296123a |
| Hold at SS and FF, func | slack >= 0 | +19.1 ps at SS, +5.2 ps at FF | r08 ECO, 296123a |
| Hold at SS and FF, shift | slack >= 0 | +6.2 ps at SS, +1.3 ps at FF | r08 ECO, 296123a |
| Cells | about 50,000 (limit 100,000) | 58,666 synthesized, 66,767 placed in the final database (with the tree, hold buffers and taps) | r08 |
| Utilization at the floorplan | 46% | 45.0% after the floorplan, 49.1% in the final database | r08 |
| Aspect ratio | 1.0 to 1.25 | 1.244 (die 205.15 x 164.92 um) | r08 |
| SLVT share at closure | at most 25% | 17.4% (LVT 25.8%) | r08 ECO, own check |
| RVT share after recovery | at least 35% | 56.8% before recovery; the recovery ECO is not yet run | r08 ECO, own check |
| Insertion delay at SS | at most 350 ps | 276.5 ps on the sign-off SS parasitics | r08 ECO, own check |
| Clock skew | at most 80 ps | 59.0 ps on the sign-off SS parasitics | r08 ECO, own check |
| Static IR drop | at most 3% a rail | 2.07% on VSS (14.5 mV), 1.55% on VDD | r08 ECO |
| Cycles a block, scaled to 16 columns | at most 2,200 | 2,041.5 (4,083 at 8 columns) | testbench workload, r08 ECO sign-off |
| Result latency | at most 29 cycles | 18 | testbench workload, r08 ECO sign-off |
| RTL coverage | 90% of lines and branches | 99.45% of lines, 99.12% of branches | coverage, r08 ECO sign-off |
| Scan chains | 16, lengths within 5% | 16 of 694 to 695 flops, one lockup latch | r08 ECO, own check |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | mutants, r08 ECO sign-off |

## Status

`signoff run signoff/munia_me.toml` gives **SIGNOFF PASS** on the final
database of run r08 after its ECO stage (flow at commit 4147766, ECO stage at
296123a): 28 checks passed, and frozen, antenna (ASAP7 has no antenna rules),
rebuilt, levels, faults and record are not applicable. `signoff/pending` holds
no row. The own checks (four-state simulation, clock tree, Vt mix, scan chains
with a shift simulation, floorplan and utilization) pass on the same database.
Run records are in `runs/`.

Closed: the specification (`doc/`), the reference model, the full-size RTL at
8 columns, the testbench with its eleven runs, constraints for the `func` and
`shift` modes, the flow from synthesis to GDS with scan chains, clock tree,
routing on M2 to M7 and the scripted ECO stage, and the first full pass.
Coverage runs in CI. The RTL is frozen at commit 066fc08 (`doc/plan.rst`,
RTL freeze): from there on an RTL change needs a reason from a report, a
review or a failing test.

Open: the recovery ECO to the product's Vt mix (RVT is 56.8% of the cells
before recovery, against at least 35% after it; the run record must also give
TT leakage before and after), and the hand-off views (abstract LEF, SS and FF
Liberty, netlist, SPEF, SDC from make). The hold margins are thin: +1.3 ps in
shift mode at FF on the register bridge's read data, and +5.2 ps in `func` at
FF. The `cfg_clk` tree lands 60 ps after `clk` at SS on extracted wires,
because its alignment is judged on the platform's clock wire estimate. IR
drop and power count the SRAM Liberty's clock energy (34.45 of the 64.23 mW)
as well as the specification's SRAM power, so both are estimates on the
high side. The DRC deck runs on 72 of the die's 357 windows, as the sign-off
command chooses. The block is flat, so flat timing across a hierarchy does
not apply.

The mutant that used to survive, bit 0 of the hand-off shift counter of the
last array quarter, is now proved equivalent by the sign-off command: at 8
columns that quarter holds the end of the hand-off chain, which shifts in
zeros, so the inverted count only re-writes zeros.

## Using the repository

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout's Python module.

The test command, which CI runs, is:

    make ci

It runs the function checks (`signoff run signoff/munia_me.toml --only
lock,design,bench,mutants,coverage`) beside the flow through placement, the
floorplan check and `signoff run --early` on the placed database. From a clean
checkout, with an empty home folder, it took 14.3 minutes on this machine at
commit e9541db, run at low priority beside a detailed route.

The workload's 20 blocks start at tile corners and run along tile edges, so a
few of their candidates are clipped. A run of full ranges is budgeted at 4,221
cycles a block at 8 columns (2,110.5 scaled), which the plan derives.

Other targets:

| Target | What it does |
| --- | --- |
| `make bench` | testbench runs on the RTL through `signoff` |
| `make synth`, `make floorplan`, `make place` | flow stages in `build/flow` |
| `make check-floorplan` | floorplan, pin, macro and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make xcheck` | four-state Icarus run: no unknown control output after reset |
| `make check-scan` | chain balance and a shift simulation through every chain |
| `make check-vt-mix`, `make check-clock-tree` | Vt shares, and insertion delay and skew at SS |
| `make own-checks` | all five own checks; `CHECK_STAGE` and `FLOW_VARIANT` pick the database |
| `make gds` | the flow to `6_final.gds` |
| `make eco` | the ECO stage on the routed database, with a sign-off run's parasitics (`ECO_PARASITICS`), as variant `eco` |
| `make signoff` | from an empty build folder: GDS, sign-off for parasitics, the ECO stage, then `signoff run` and the own checks on the ECO database (about two hours; not in CI) |

`build/` holds every generated file and is never committed.

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; top `munia_me` |
| `sim/` | simulation models of the SRAM macros |
| `model/` | reference model of the search |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for each mode |
| `flow/` | flow settings and scripts by stage |
| `signoff/` | sign-off configuration and the locked limits |
| `tests/` | own checks beside sign-off |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
