# Munia-ME

Munia-ME is the integer motion search engine of a 360-degree streaming encoder
SoC. For each command it searches a 64x32 range of integer candidates around a
search center for one 16x16 luma block of a viewport tile, with padding at the
tile edges and a weighted vector cost, and returns the best vector and SAD of
the block and of its four 8x8 quarters. It is one flat ASAP7 block of 63,395
placed cells and seven SRAMs at 1.0 GHz, built with 8 candidate columns.

This is release 1.0, built by run r12 from commit 6ffec0a. The flow on main
has moved on toward release 1.1 (see Status), and the figures below are
release 1.0's.

## Releases

| Release | Commit | Run | Setup SS / hold FF, closed | TT power, closed / recovered | TT leakage, closed / recovered | Placed cells | Hold cells |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 6ffec0a | r12 | +5.8 / +5.3 ps | 64.04 / 62.93 mW | 1.067 / 0.920 mW | 63,395 | 4,661 |
| 1.1 | not released | r15 failed electrical | | | | | |

A released commit rebuilds from its own files, for example
`git checkout 6ffec0a && make signoff` from a clean checkout with an empty
build folder.

![Cells of the recovered database by unit, run r12](runs/r12_layout.png)

The picture shows the recovered database of run r12: SRAMs grey, SAD array
red, aligner orange, loader blue, cost unit green, sequencer purple, command
queue brown.

## Targets

Every figure is from run r12, one `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit 6ffec0a. The closed block is the database after the
timing ECO. The recovered block is that database after the Vt recovery ECO,
which is what is handed off. Timing, clocks, IR drop and power are `signoff
run` figures on extracted parasitics with 5% OCV. Vt shares, insertion delay
and skew come from the own checks.

| Target | Limit | Closed block | Recovered block |
| --- | --- | --- | --- |
| Setup at SS, `func` | slack >= 0 | +5.8 ps (TT +144.8, FF +218.9) | +6.3 ps (TT +143.5, FF +220.2) |
| Setup at SS, `shift` | slack >= 0 | +4,769.9 ps | +4,766.9 ps |
| Hold at SS and FF, `func` | slack >= 0 | +16.1 ps at SS, +5.3 ps at FF | +31.8 ps at SS, +9.8 ps at FF |
| Hold at SS and FF, `shift` | slack >= 0 | +16.1 ps at SS, +5.3 ps at FF | +31.8 ps at SS, +9.8 ps at FF |
| Leakage at TT | below the closed block's | 1.067 mW | 0.920 mW |
| RVT share | at least 35% after recovery | 54.5% | 95.3% |
| SLVT share | at most 25% | 18.3% | 0.7% |
| Insertion delay at SS | at most 350 ps | 274.1 ps | 274.0 ps |
| Clock skew at SS | at most 80 ps | 64.7 ps | 64.6 ps |
| Static IR drop | at most 3% a rail | 2.06% (14.4 mV) | 2.04% (14.3 mV) |
| Power at TT on the workload | estimate | 64.04 mW | 62.93 mW |
| Die area | 33,700 to 33,900 um2 | 33,834.1 um2 (205.152 x 164.922 um) | the same |
| Aspect ratio | 1.0 to 1.25 | 1.244 | the same |
| Utilization | 46% at the floorplan | 45.0% at the floorplan, 48.8% final | the same |
| Cells | about 50,000 (limit 100,000) | 58,666 synthesized, 63,395 placed | the same |
| Cycles a block, scaled to 16 columns | at most 2,200 | 2,041.5 (4,083 at 8 columns) | the same RTL |
| Cycles a block, full ranges | figure only | 4,226 at 8 columns (2,113 scaled) | the same RTL |
| Result latency | at most 29 cycles | 18 | the same RTL |
| RTL coverage | 90% of lines and branches | 99.45% of lines, 99.12% of branches | the same RTL |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | the same RTL |
| Scan chains | 16, lengths within 5% | 16 of 694 to 695 flops, one lockup latch | the same |

Power and IR drop count the SRAM Liberty's clock energy (34.45 mW) as well as
the specification's SRAM power, and timing through the SRAMs rests on their
typical-only models, so these figures are estimates. The full-range figure
comes from a testbench run of ten whole search ranges across four tile edges.
The workload's 20 blocks lie on tile edges, so their ranges are clipped, and
the goal stays on that run.

## Status

Release 1.0 (commit 6ffec0a, run r12) gives **SIGNOFF PASS** on both
databases: `signoff/munia_me.toml` on the closed block and
`signoff/munia_me_recovery.toml` on the recovered block, each again with
`--release` once the run's figures were recorded in `runs/signoff.csv`. Its
own checks and `make check-views` passed.

Main, the work toward release 1.1, changes the hold repair and nothing else:

* The scan chains are stitched again on the built clock tree, so that flops
  under one leaf buffer or clock gate follow each other. At global route on
  release 1.0's placement the scan-link hold cells fell from 3,964 to 747
  (r13-a).
* The hold margin is 12 ps, from the measured gap between the flow's hold at
  global route and sign-off's (`make hold-gap`, *Munia-ME design plan*, Hold
  repair).
* Each AXI read-channel input gets the least hold delay that meets 35 ps, in
  place of one `HB4xp67`.

The read buffer region of r13-b was taken to GDS in r14 and dropped. Its
closed block had 1,328 hold cells against 4,661 and 60,508 placed cells
against 63,395, but 0.33 mW more TT power than release 1.0, and sign-off's
electrical check failed on a buffer that the timing ECO added (runs r13 and
r14).

Open:

* Main's flow is not signed off. Run r15, `make signoff` from a clean
  checkout of commit 92e3ab6, reached the sign-off of the closed block before
  the session stopped. It gave `SIGNOFF FAIL` with 28 checks passed and
  electrical failed: 11 clock gate SE pins on the `scan_en` net in
  `u_sad_array.column_unit[3]` at 379 ps of slew at SS, against 320 ps.
  The cause was not looked into. On that block setup at SS was +36.2 ps
  (release 1.0 +5.8), hold at FF +5.3 ps, TT power 63.90 mW (64.04), TT
  leakage 1.067 mW, 59,874 placed cells (63,395) and 1,137 hold cells
  (4,661). No record of r15 is committed yet. The release
  1.1 table row, the recovery configuration's leakage goal (still release
  1.0's 1.0674 mW), the integration notes' figures and `runs/signoff.csv`
  wait for it.
* The timing ECO times the nets that it adds on wire load models (EST-0027),
  which let one buffer past its capacitance limit in r14. Estimating the nets
  on placement first stopped `repair_design` with EST-0104.
* The SRAMs' leakage (0.90 mW) is most of the block's leakage, so the
  recovery saved 14% of it in release 1.0 although 95% of the cells are RVT.
* The DRC deck runs on 72 of the die's 357 windows, as the sign-off command
  chooses. ASAP7 has no antenna rules. The block is flat, so flat timing
  across a hierarchy does not apply.

## Using the repository

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout's Python module.

The test command, which CI runs, is:

    make ci

It runs the function checks (`signoff run signoff/munia_me.toml --only
lock,design,bench,mutants,coverage`) beside the flow through placement, the
floorplan check and `signoff run --early` on the placed database. From a clean
checkout, with an empty home folder, it took 12.2 minutes on this machine at
commit b49b015, run at low priority beside a flow run.

The release is rebuilt from a clean checkout with an empty build folder by:

    make signoff SIGNOFF_FLAGS=--record

It took 2 hours 22 minutes at 8 threads in r12, so it stays out of CI. It
builds the block to GDS, extracts it, runs the timing ECO, signs off the closed
block and runs the own checks on it, runs the recovery ECO, signs off the
recovered block and runs the own checks on it, and writes and checks the
hand-off views. Without `SIGNOFF_FLAGS` the two sign-off runs compare their
figures with `runs/signoff.csv`.

Other targets:

| Target | What it does |
| --- | --- |
| `make bench`, `make mutants`, `make function` | testbench runs, mutants and the function checks through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt` | flow stages in `build/flow` |
| `make check-floorplan` | floorplan, pin, macro and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make grt-report`, `make hold-report` | cells, slack and clock arrivals at global route, and the hold buffers by endpoint class, unit, mode and corner |
| `make hold-gap` | the flow's hold slack at global route against a sign-off run's (`SIGNOFF_OUT`), endpoint by endpoint |
| `make picture` | the cells of a database by unit (`PICTURE_STAGE`, `FLOW_VARIANT`) |
| `make xcheck` | four-state Icarus run: no unknown control output after reset |
| `make check-scan` | chain balance and a shift simulation through every chain |
| `make check-vt-mix`, `make check-clock-tree` | Vt shares, and insertion delay and skew at SS |
| `make own-checks` | all five own checks; `CHECK_STAGE` and `FLOW_VARIANT` pick the database |
| `make gds` | the flow to `6_final.gds` |
| `make eco` | the timing ECO on the routed database with a sign-off run's parasitics (`ECO_PARASITICS`), as variant `eco` |
| `make recovery`, `make recovery-signoff` | the Vt recovery ECO on variant `eco` with a sign-off run's parasitics (`RECOVERY_PARASITICS`), as variant `recovery`, and its sign-off |
| `make views`, `make check-views` | the hand-off views in `build/views`, and the check that reads them back |

`build/` holds every generated file and is never committed.

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; top `munia_me` |
| `sim/` | simulation models of the SRAM macros |
| `model/` | reference model of the search |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for each mode |
| `flow/` | flow settings and scripts by stage, and the hand-off views |
| `eco/` | the Vt recovery ECO |
| `signoff/` | sign-off configurations and the locked limits |
| `tests/` | own checks beside sign-off, and the faults they are seen to fail on |
| `doc/` | specification, interface, plan, integration notes |
| `runs/` | run table and run records |
