# Phobos-DCC

Phobos-DCC is the depth palette codec in a mobile GPU's memory path. It
compresses 8x8-pixel, 4-sample D24 depth tiles from four render backends on
their way to the L2 and expands them on reads. The subsystem `phobos_dcc` is
four identical hardened slices (`dcc_slice`, one per render backend) placed
2x2 around a spine that holds the tile metadata cache, the clear-value table,
the 512-bit credit link to the L2 and the head of the register ring. It is
built in ASAP7 for 1.0 GHz at the slow corner.

![Placed slice](doc/images/dcc_slice_placed.png)

The slice after detailed placement: encode staging A and B and decode staging
along the north edge, the palette SRAM below decode staging, pins on the south
edge facing the spine, and the M6 band kept free for the top (hatched).

**Status: not signed off.** The design is at the trial-netlist stage: RTL,
testbench, reference and protocol models, constraints and both levels placed.
Routing, GDS and a full `signoff` run at either level have not been done yet.
Every open item is listed below and in `signoff/pending`.

## Targets and measured results

Figures are from the runs named; `runs/runs.csv` lists every run. Placement
figures use ideal clocks and placement parasitics, so they are estimates, and
so is every figure on a path through an SRAM (typical-only Liberty view).

| target (specification) | measured | source |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV | slice WNS +46.6 ps, TNS 0 after detailed placement; top WNS +9.6 ps at global placement, slices untimed | runs/slice-05.rst, runs/top_floorplan_1.rst |
| hold at FF, 8 ps uncertainty | slice -0.2 ps, top +3.1 ps, ideal clocks before the tree | same runs |
| flat timing, both levels, every mode and corner | not run (no routed database) | open |
| port budgets and rebudget table | slice port groups all positive at placement (worst RB outputs +46.6 ps); table per instance not produced | runs/slice-04.rst, runs/slice-05.rst, open |
| encode rate at most 40 cycles a tile | 33.00 (worst slice, sustained workload) | `make bench`, `+test=workload` |
| decode latency at most 12 cycles | 10 in the workload, at most 11 over latency seeds 1 to 40 | `make bench`, `+test=latency` |
| slice about 27,000 cells, top 14,000 | slice 51,828 (NUM_PLANES 1; 67,650 with 2), top 19,035 at synthesis | runs/slice-05.rst, runs/top_floorplan_1.rst |
| slice aspect at most 1.3, starting utilization 54% | 1.28 (169.7 x 132.9 um), 54.2% | `make check-targets` |
| top plain channels at most 10 um | 7.9 um; spine 70 um; die 347.3 x 335.6 um | runs/top_floorplan_1.rst |
| slice M1 to M6, a third of M6 left to the top | met (M6 keep-out over 33.3% of the height) | `make check-targets` |
| SLVT at most 32% of cells per level | slice 19.6% placed (26.8% synthesized), top 25.2% synthesized | runs/slice-05.rst, runs/top_floorplan_1.rst |
| skew 100 ps across the hierarchy | not measured (no clock tree) | open |
| static IR drop 2.5% (1.0% slice, 1.5% top) | not measured | open |
| full scan, 100 MHz shift | 4 chains per slice (2,572, 2,575 and 2,573 on clk, 152 on ring_clk), top flops stitched ahead of NW; no shift simulation yet | `make check-targets`, open |
| top global route without overflow (review R8) | 41,658 overflow at the first global route | runs/top_floorplan_1.rst, open |
| testbench, coverage, mutants | 12 of 12 runs pass; coverage and mutant bars pass at both levels (top: 28 of 30 overall, 19 of 20 in control) | `signoff run ... --only lock,design,bench,coverage,mutants` |
| protocol models | message model 3.8 M states, pipeline model 1.5 M states, no error | `make model` |

The RTL was last changed in commit d931e6a and the testbench in f132aa3. The
bench, sign-off and slice figures above come from that RTL, and the top's from
its run 1b, whose synthesis read the same RTL.

Mutants that survive with no test yet, each with the reason found:

- `dcc_slice_regs` `tiles_raw[27]` stuck at 0: a 32-bit counter that no short
  run reaches.
- an inverted clock on the packer's entry 0 clock gate: the gated register
  captures the staging SRAM's output, which is steady through the cycle, so
  no output changes.
- `dcc_decoder` `in_done` inverted for `slot_write_count`, and `no_planes`
  stuck at 0 in the plane evaluator: both only delay a tile (a queued clear
  tile, or a plane-less tile whose command comes late) and the specification
  bounds neither delay.
- `dcc_decoder` `low_word_done` in `in_started`: redundant with
  `staging_used`, as far as reading the RTL shows.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI suite: model tests, case check, four-state reset simulation, `signoff --only lock,design,bench` at both levels, slice flow through global placement, floorplan and scan target check (and its own fault test), early sign-off at both levels |
| `make bench` | the 12 testbench runs in Verilator, with a pass/fail line each |
| `make bench-iverilog` | the four-state Icarus run: no control output is unknown after reset |
| `make model` | both Murphi models (rumur; outside CI, about 3 minutes) |
| `make model-test`, `make cases` | reference model tests; regenerate the case files and compare |
| `make flow-slice-dplace` | slice synthesis, floorplan, placement, repair and detailed placement in `build/dcc_slice/` |
| `make flow-top-place` | top synthesis with the slice as a block, floorplan and placement in `build/phobos_dcc/` |
| `make check-targets` | the slice's floorplan and scan targets on the placed database |

The test command is `make test`; CI runs it through `.ci/run`, which installs
what it needs. Stages rerun only when the content of their inputs changes.

Tools needed: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` (asap7 platform), Yosys with `read_slang`, Verilator 5, Icarus
Verilog, Python 3 with pytest, and rumur for `make model`.

## Documents

- `doc/specification.rst`: the design, with floorplan, clocking and the
  derivations of sizes and budgets
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and what covers each
- `doc/protocol_models.rst`: the two Murphi models
- `runs/`: the run table and a record of each run that decided something

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind `dcc_*` wrappers |
| `macros/` | behavioural models of the four fakeram7 SRAM sizes |
| `tb/` | the self-checking subsystem testbench and the four-state check |
| `model/` | Python reference model and the Murphi protocol models |
| `tests/cases/` | encoding cases generated by `gen_cases.py` from the model |
| `constraints/` | SDC by level; mode by `SIGNOFF_MODE` |
| `flow/` | ORFS configuration and hook scripts per block |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `scripts/` | the project's own checks |
