# Chameleon-DCMP

Chameleon-DCMP is one decompression slice of a columnar database scan accelerator. It takes
Snappy framed streams in up to four interleaved contexts on a 256-bit AXI4-Stream at its west
edge, decodes each data chunk in one of its tag decoders (each with its own 2 KiB input buffer
and 64 KiB window), and releases the chunks in order, with an error flag and cause per chunk,
on a 256-bit AXI4-Stream at its east edge. A 544-bit bus of the neighboring slice passes
through it in two register stages on its own clock. It is one flat block, `chameleon_dcmp`,
on ASAP7 at 900 ps (1.11 GHz), built with OpenROAD-flow-scripts and signed off by the
machine's `signoff` command.

![Placed layout](doc/layout.png)

The picture shows the clock tree stage of the figures below, coloured by cell density, with the
26 SRAM macros as solid blocks (`make picture` draws it).

## Targets and results

The figures come from the commit named in the last column, or from the run records in
`runs/` that it names. Figures that involve an SRAM rest on the macros' typical-only views
and are estimates. The block is not signed off.

| Target (requirements) | Goal | Measured | Run |
| --- | --- | --- | --- |
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 900 ps, slack >= 0 | +23.8 ps placed; +12.8 ps after the clock tree (placement wires) | placement and clock tree, `runs/placement.rst`, `runs/clock_tree.rst` |
| Hold at FF (and SS), 8 ps uncertainty | slack >= 0 | +8.3 ps FF, +19.1 ps SS after the clock tree | `runs/clock_tree.rst` |
| Fabric clock setup, 30 ps uncertainty | 1,000 ps, slack >= 0 | +242.7 ps after the clock tree | `runs/clock_tree.rst` |
| Scan shift mode at 100 MHz | slack >= 0 | +187.1 ps setup, +8.3 ps hold after the clock tree; 16 + 2 chains stitched and shifted | `runs/clock_tree.rst`, `make check-scan` |
| Skew | 60 ps | 18 ps core and 2 ps fabric over the registers by the tree builder, but 67.8 ps core by the timer with the 5% derates over all edges; SRAM pins handled apart; own script over every sink not written | `runs/clock_tree.rst` |
| Port budgets | 405 in / 315 out, 500 pass-through | in the constraints; met after the clock tree | `constraints/func.sdc` |
| SLVT share | at most 25% of cells | 9.5% | clock tree stage |
| Outline | 1.6:1, 61% starting utilization | 453.2 x 283.5 um (1.599:1), 60.95% | `runs/placement.rst` |
| Layers | signals M1 to M7, M8 and M9 power | set in the flow; supply pins on M9; global routing on M2 to M7 with 4 tracks of overflow | `flow/routing_layers.tcl` |
| Reserved M6 and M7 tracks | 0 violations | all reserved tracks obstructed, 0 supply shapes on them (placed database) | floorplan check |
| Cell padding | 0 violations | 0 at placement | floorplan check |
| Clock trunk on M6 and M7 | at least 95% of length | not routed yet | open |
| Static IR drop | 2% per rail | not measured on this design | open |
| Throughput on the workload | at least 28 bytes a cycle | 12.9 bytes a cycle (two decoders) | bench run `workload` |
| Workload chunk size and ratio | 65,536 bytes, 2:1 within 2.5% | 65,536 bytes, 1.9989 | bench run `workload` |
| Size | about 85,000 cells, 44 SRAMs | 132,351 synthesized cells, 26 SRAMs (two decoders) | `runs/synthesis.rst` |
| Sign-off | SIGNOFF PASS | lock, design, bench, mutants pass; goals open (throughput); early check PARTIAL with no failure; clock tree netlist proved equal to the RTL; no whole run yet | `make ci` |

Figures are from commit 19f1ca3 (global routing from 214a694); the bench's are from commit a1166b2, whose RTL is the same.

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the Python reference model
with its fixed workload and directed vectors, the Murphi model of dispatch and pages, the whole
RTL with `NUM_DECODERS` set to 2 by the first synthesis, the self-checking testbench (twelve
runs, passing in Verilator and in the second simulator), the mutation check, constraints for
the `func` and `shift` modes, the floorplan, power grid and manufacturability rules as scripts,
placement and the clock tree with setup and hold met at both corners, the floorplan and scan
target check (35 items, scan chains traced), the early sign-off check on the placed design,
the proof that the clock tree netlist equals the RTL, the four-state reset check of the RTL
(`make check-reset`, 17 items) and the scan shift through all 18 chains of the clock tree
netlist (`make check-scan`).

Open, each with its figure in `signoff/pending` or in the table above:

- Throughput: 12.9 bytes a cycle against 28. The fixed workload has 6.72 output bytes a tag,
  so one decoder taking one tag a cycle cannot average 7 bytes a cycle, and only two decoders
  fit the cell budget and the sign-off run's size.
- Size: 132,351 cells and 26 SRAMs against about 85,000 cells and 44 SRAMs. A decoder costs
  about 40,000 cells against the 20,000 planned.
- Global routing overflows 4 tracks (from 7,354 before the per-layer margins and the wider
  reorder channels), each over by one, above decoder 1's centre column and in the north strip
  above decoder 0's west column. Detailed routing waits for zero, so nothing after it has run:
  the rule report on the routed database, IR drop, the whole sign-off run, the GDS and the
  hand-off views.
- Not done yet: the skew script over every sink (the timer gives 67.8 ps over the core
  clock's registers with the 5% derates, against 60 ps), coverage and RTL freeze.
- Hold repair after the clock tree adds about 8,800 buffers; their cause is not analysed.
- Weaknesses found by the mutation check and by reasoning are listed in `tb/README.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests,
the sign-off command's lock, design, bench and mutation checks, the flow from the RTL through
placement and the clock tree, the floorplan and scan target check, the slack gate, the
equivalence proof of the clock tree netlist, and the sign-off command's early check of the
constraints on the placed DEF. It takes about 25 minutes.

| Target | What it does |
| --- | --- |
| `make ci` | Everything that continuous integration runs |
| `make test-model` | Tests of the Python reference model and of the committed vectors |
| `make bench` | Sign-off lock, design, bench and goal checks (twelve bench runs) |
| `make bench-four-state` | The twelve bench runs in the four-state simulator |
| `make mutants` | The same with the mutation check |
| `make model` | The Murphi model of dispatch and pages (needs Debian's `rumur`; outside CI) |
| `make place`, `make cts` | Synthesis, floorplan, placement (scan chains stitched) and clock tree, each a saved stage |
| `make grt`, `make route` | Global and detailed routing (not yet in CI: global routing still overflows) |
| `make check-floorplan` | Floorplan, rule and scan targets on the placed design |
| `make check-slack` | Setup and hold of each stage by mode and corner against `signoff/pending` |
| `make equivalence` | Proof that the synthesized and the clock tree netlists equal the RTL |
| `make check-reset` | Four-state reset check of the RTL (outside CI) |
| `make check-scan` | Scan shift through every chain of the clock tree netlist (outside CI) |
| `make signoff` | The whole sign-off run |

A stage is redone only when the content of its inputs changes. Build results go to `build/`,
which is best made a link to a folder outside the checkout.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Verilator, Python 3 with pytest, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which also gives their
versions and which tool runs each step.

## Documents

| Document | Contents |
| --- | --- |
| `doc/interface.rst` | Ports, framing, configuration, errors, order, resets, shared resources |
| `doc/plan.rst` | Units, data flow, internal interfaces, floorplan, clocks, power, budgets |
| `doc/workload.rst` | The fixed workload, its encoder and the model's throughput counts |
| `doc/model_check.rst` | The Murphi model of dispatch, pages and release |
| `doc/design_review.rst` | The review findings, their fixes and the tests that cover them |
| `tb/README.rst` | The testbench's runs and checks |
| `runs/README.rst` | The table of implementation runs and their records |
