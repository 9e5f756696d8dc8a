# Phobos-DCC

Phobos-DCC is the depth palette codec in a mobile GPU's memory path. It
compresses 8x8-pixel, 4-sample D24 depth tiles from four render backends on
their way to the L2 and expands them on reads. The subsystem `phobos_dcc` is
four identical hardened slices (`dcc_slice`, one per render backend) placed
2x2 around a spine that holds the tile metadata cache, the clear-value table,
the 512-bit credit link to the L2 and the head of the register ring. It is
built in ASAP7 for 1.0 GHz at the slow corner.

![Routed slice](doc/images/dcc_slice_routed.png)

The routed slice (run 15): encode staging A and B and decode staging
along the north edge, the palette SRAM below decode staging, the pins on the
south edge facing the spine, and M6 straps (light blue) only outside the
port band, which is left to the top's buses. The routed top, with its M8
and M9 supply mesh over the four slices, is in
`doc/images/phobos_dcc_routed.png`.

**Status: not signed off.** The slice of run 15 (commit aba61b6), built on
the rebudgeted constraints, is routed to GDS and its full `signoff` run
is OPEN with 26 groups passed. It misses only hold at FF at one of 16,560 endpoints, the
RB input `rb_wdata_valid` into `u_ingest/data_pin_valid` (-8.0 ps), whose
register is clocked 64 ps after the registers' mean by a slow leaf net of
the clock tree; setup is met (+3.0 ps at SS) and the slew misses of run 13
are gone (runs/slice-15.rst). Top run 8 on these views routes clean, meets setup
into and out of the slices, and passes clocks, LVS and routing. Its
sign-off fails on the M9 width rule of the new grid (63 markers) and is
open on 27 hold misses at L2 inputs (-7.1 ps at FF), one L2 output (-6.0
ps), six slew pins, IR drop of 1.507% against 1.5% and the slice's verdict.
Flat timing across both levels meets setup in every mode and misses hold at
FF by 1.8 ps on 7 scan paths, and the budget table's after column is
positive everywhere (runs/top_route_8.rst). Every open item is listed
in `signoff/pending`; the figures in the table below name their runs.

**Rebudget.** The slice constraints carry the budgets derived again from
the flat run of top run 7: 740 ps for the RB inputs (minimum 10 ps), 780 ps
for the RB outputs and 620 ps for the response inputs (minimum 40 ps)
(specification, Timing). Slice run 14 on them stopped in detailed routing at
11 violations in the decoder's clock hub. Run 15 thins that hub out during
global placement, and routes clean after 19 iterations. For the top, the
top balances its registers to the slice registers' mean insertion again
after global route, gives each SRAM a clock buffer of its own, has a
stronger grid over the slices, and moves far input port buffers to their
pins. A trial top on early slice views took these through detailed route:
setup +14.7 ps at SS, hold +0.7 ps at FF and 1.24% and 1.31% of IR drop in
the flow's own analysis (runs/top_trial_2.rst).

**RTL freeze.** The RTL is frozen at commit c69df0c. Its one change after
commit d931e6a enables the response buffer's entry clock gates from the entry
state alone, because top run 3 timed `l2_rsp_valid` into those gates at -115
to -150 ps. `signoff --only lock,design,bench,coverage,mutants` of the top
passes on that commit.

**Slice route.** Slice run 11 (commit 252e3d8) routed clean after 14
iterations of detailed routing, with the kit's delay cells for hold repair
(runs/slice-11.rst). Its full sign-off then stopped in six groups on one
error: the clock trim after the tree names its delay cells and their output
nets alike, which Verilog readers refuse. Run 12 adds an ECO stage on the
routed database that renames those 89 nets and leaves the routing as it
is, and the full sign-off of that database passes 23 groups
(runs/slice-12.rst). A repair of the setup and slew misses was tried in the
same stage, but detailed routing on the loaded database routed every net
again, so it would cost a full detailed route and was taken out. Run 13
swaps 128 cells to their SLVT variants, which share the layout, on the
routed database: setup at SS goes from -53.6 to +10.4 ps and two of the
five slew nets clear, with no wire moved (runs/slice-13.rst).

## Targets and measured results

Figures are from the runs named; `runs/runs.csv` lists every run. Slice run
15 is the routed slice of commit aba61b6, and its sign-off run read that
database. Top run 8 is the routed top of the same commit on that slice's
views and GDS, and its flat runs read both final netlists. Every figure on a
path through an SRAM rests on the kit's typical-only Liberty view and is an
estimate.

| target (specification) | measured | source |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV | slice: setup +3.0 ps at SS in func, +64.2 ps at TT, +95.0 ps at FF, +759.8 ps in shift; top: -6.0 ps at SS in func at one L2 output (`l2_req_addr[32]`), +119.1 ps at TT, +186.3 ps at FF, slices timed by their views | slice `signoff` (run 15), top `signoff` (top run 8) |
| hold at FF, 8 ps uncertainty | slice: -8.0 ps at FF at one RB input register (1 of 16,560 endpoints), +8.7 ps at TT, +5.2 ps at SS, both modes; top: -7.1 ps at FF at 27 L2 response inputs, -2.9 ps at TT and -0.1 ps at SS at one of them | slice `signoff` (run 15), top `signoff` (top run 8) |
| flat timing, both levels, every mode and corner | func and shift at SS met (setup +0.5 ps, hold +11.8 ps); hold at FF -1.8 ps in both modes over 7 scan paths inside `u_slice_nw`; setup at FF met (top run 7: setup -45.1 ps at SS) | `make flat-timing` (top run 8, slice run 15) |
| port budgets and rebudget table | before (top run 7, slice run 13, old budgets): `u_slice_ne` RB inputs -7.7 ps and RB outputs -45.1 ps at SS; after (top run 8, slice run 15, budgets RB in 740 ps, RB out 780 ps, response in 620 ps): every group positive in setup and hold in all four instances, the least `rb_rdata_ready` at `u_slice_se` (+0.5 ps) | `make budget-table`, runs/top_route_8.rst |
| encode rate at most 40 cycles a tile | 33.00 (worst slice, sustained workload) | `signoff` bench, `+test=workload` |
| decode latency at most 12 cycles | 10 in the workload, at most 11 over latency seeds 1 to 40 | `signoff` bench, `+test=latency` |
| planned 52,000 cells a slice and 19,000 at the top (first estimates 27,000 and 14,000), at most 104,000 and 38,000 | slice 51,828 synthesized, 61,210 routed (run 15); top 35,376 routed (top run 8) | `signoff` figures, `make level-figures` |
| slice aspect at most 1.3, starting utilization 54% | 1.28 (169.7 x 132.9 um, 22,554 um2), 54.2% | `make check-targets` |
| top plain channels at most 10 um | 7.985 um; die 347.4 x 335.9 um (116,697 um2) | runs/top_route_5.rst |
| slice M1 to M6, a third of M6 left to the top | met: no slice M6 in the lower 44.3 um of 132.9 um | `make check-targets`, slice `signoff` routing |
| SLVT at most 32% of cells per level | slice 17.3% of 61,210 cells (run 15); top 11.5% of 35,376 cells (top run 8) | `make level-figures` |
| skew 100 ps across the hierarchy (40 ps inside the slice) | 117.6 ps at SS and 136.0 ps at FF over every register and SRAM of both levels; the four slices' register means differ by 49 ps, and each slice's registers spread 50.2 ps at SS | `make clock-skew` (top run 8, slice run 15) |
| static IR drop 2.5% (1.0% slice, 1.5% top) | slice 0.96% (6.7 mV) on the worse rail at 35.5 mW (run 15); top 1.507% (10.6 mV) on VDD at `u_slice_sw` and VSS within 1.5%, on M9 straps that break the M9 width rule (top run 8; top run 7: 4.08% and 2.97%) | slice `signoff` (run 15), top `signoff` (top run 8) |
| full scan, 100 MHz shift | slice chains 2,572, 2,575, 2,573 on clk and 152 on ring_clk; top chains, through all four slices, 12,135, 12,146, 12,139 on clk and 791 on ring_clk; all shift through the final netlists | `make scan-shift` (top run 8, slice run 15) |
| top global route without overflow (review R8) | 0 overflow with the slice's views (M2 53.7%, M4 55.6%, M6 35.4%); detailed route clean after 14 iterations | runs/top_route_8.rst |
| testbench, coverage and mutants | bench, coverage and mutants pass at both levels (top: 97.4% of lines, 97.2% of branches) | slice `signoff` (run 15), top `signoff` (top run 8), CI |
| protocol models | message model 3.8 M states, pipeline model 1.5 M states, no error | `make model` |

Slice sign-off (run 15, commit aba61b6) is open on one group:

- `slack`: hold at FF misses by 8.0 ps at `u_ingest/data_pin_valid`, from
  the RB input `rb_wdata_valid`, in both modes. The register's clock leaf
  buffer is 80 ps behind its driver on a net whose vertical wires global
  route put on M3, and setup at SS leaves the path 15 ps, less than one
  delay cell takes (runs/slice-15.rst).

Passed in the same run: lock, placement, size, structure, design, grid,
lvs, equiv, parasitics, corners, crossings, power (35.5 mW),
routing, ir, bench, coverage, macros, gatesim, exceptions, constrained,
clocks, sdc, drc, mutants and rtl. Electrical was reported failed only
because its pending row for run 13's slew nets had nothing left to cover.
With that row removed and the hold miss listed, a second full run of the
same database gave SIGNOFF OPEN: 26 groups passed, electrical among them,
and slack open on its pending row.

Top sign-off (top run 8, commit aba61b6, on slice run 15's views and GDS)
passes 21 groups, among them routing, LVS, clocks, gatesim, coverage and
mutants, and is open or failed on these (runs/top_route_8.rst):

- `slack`: hold at FF misses by 7.1 ps at 27 L2 response inputs into
  `u_response`, and setup at SS by 6.0 ps at one L2 output.
- `electrical`: 6 data pins over the slew limit at SS (worst 0.355 ns),
  behind input port buffers that the placement now moves to their pins.
- `ir`: 1.507% on VDD against 1.5%; VSS passes. The check adds the
  specification's SRAM power to the kit's SRAM Liberty power, which the
  pending row explains.
- `drc`: 63 markers of the M9 width rule (at most 2.0 um) on the 4.4-um M9
  straps of the new grid, which must be split.
- `clocks`: passes; it failed only on its pending row, which is removed.
- `levels`: the slice's own sign-off is OPEN.
- `rtl`: four registers of the ring node are reported as undecided, as in
  top run 7.
- `equiv` and `rtl` macros: the top's scan stitching rewires
  `u_slice_nw/scan_in`, which the command's `[[inserted]]` list cannot
  name (`tool:` rows, tried again in run 8; the top's scan shift simulation
  stands in).

Mutants that survive, each with the reason found (no test can separate
them from the specification as it stands):

- `dcc_slice_regs` `tiles_raw[27]` stuck at 0: the counter's bit 27 is
  reached only after 2^27 raw tiles, more than 30 hours of simulation.
- an inverted clock on the packer's entry 0 clock gate: the entry takes the
  same staging word half a cycle early, and no port changes in any cycle.
- `dcc_decoder` `in_done` inverted for `slot_write_count`: only a clear
  answer that waits for a busy decoder is delayed (8 cycles after the
  previous read's last beat instead of 5, with correct data), and the
  specification bounds no gap between read tiles.
- `dcc_plane_eval` `no_planes` stuck at 0: a plane-less write that finds the
  slice idle takes 41 cycles from its first to its last data beat instead of
  34; the specification states the encode rate as a mean.
- `dcc_decoder` `low_word_done` in `in_started`: redundant with the staging
  count, which is non-zero whenever the term could be 1.

The same probes showed that the first one-plane tile after idle takes 43
cycles from its first to its last data beat, above 40 if the limit is read
per tile rather than as the sustained rate (listed in `signoff/pending`).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI suite: model tests, case check, four-state reset simulation, `signoff --only lock,design,bench` at both levels, slice flow through global placement, floorplan and scan target check (and its own fault test), early sign-off at both levels |
| `make bench` | the 12 testbench runs in Verilator, with a pass/fail line each |
| `make bench-iverilog` | the four-state Icarus run: no control output is unknown after reset |
| `make model` | both Murphi models (rumur; outside CI, about 3 minutes) |
| `make model-test`, `make cases` | reference model tests; regenerate the case files and compare |
| `make flow-slice-dplace` | slice synthesis, floorplan, placement, repair and detailed placement in `build/dcc_slice/` |
| `make flow-slice-views` | the slice through clock tree, routing, the ECO stage on the routed database, GDS and its hand-off views (LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC) in `build/dcc_slice/views/` |
| `make flow-top-place` | top synthesis with the slice as a block, floorplan and placement in `build/phobos_dcc/` |
| `make flow-top-final` | the top through clock tree, routing and GDS with the slice's GDS merged in all four places |
| `make check-targets` | the slice's floorplan and scan targets on the placed database |
| `make scan-shift` | shift simulation through every chain of the final netlists, both levels |
| `make flat-timing`, `make budget-table`, `make clock-skew` | flat timing of both levels' final netlists with each slice's SPEF, the slices' port-group table, and clock arrival spread across the hierarchy |
| `make level-figures` | cells, SLVT share and utilization of each level's final database |
| `make signoff` | everything from a clean checkout to GDS at both levels, `signoff` at both, and the scripts above; hours |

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
