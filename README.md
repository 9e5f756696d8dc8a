# Phobos-DCC

Phobos-DCC is the depth palette codec in the memory path of a mobile GPU,
built in ASAP7 for 1.0 GHz at the slow corner. It compresses 8x8-pixel,
4-sample D24 depth tiles from four render backends on their way to the L2 and
expands them on reads. The top (`phobos_dcc`) places four identical hardened
slices (`dcc_slice`) 2x2 around a spine that holds the tile metadata cache,
the clear-value table, the 512-bit credit link to the L2 and the head of the
register ring.

![Placed top of top run 9](doc/images/phobos_dcc_placed.png)

The top of top run 9 after global placement (drawn by `make flow-top-image`):
the four slices (outlines, with the hatched port bands that the top's buses
own), the spine's cells (blue), the metadata and clear-value SRAMs (red) at
the spine's west end, and the centre channel. The routed slice is in
`doc/images/dcc_slice_routed.png`.

## Targets and measured results

Slice run 23 (built at commit 6fd51a4, signed off on dd8f2d9) is the
routed slice in use, built on the ingest that starts a tile while the
earlier tile's last beats drain. Top run 12 (built at commit 5c1f579, signed
off on 45034a3) is the routed top, built on slice run 23's views and GDS,
with an ECO stage of threshold voltage swaps after routing. Rows that cite older runs were not
measured again. The encode and decode rows come from the testbench at commit
5c1f579, whose slice and top RTL both runs carry. Figures on paths through an
SRAM rest on the kit's typical-only Liberty view and are estimates.

| target (specification) | measured | source |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV | slice: setup +8.5 ps at SS in func, +71.4 ps at TT, +99.0 ps at FF, +804.7 ps in shift at SS; top: -41.0 ps at SS at 3 of 14,854 endpoints (`rb2_rdata_ready` into `u_slice_ne`, and two L2 response data inputs at -2.3 and -1.9 ps), +103.3 ps at TT, +185.1 ps at FF, slices timed by their views (top run 11: +32.5 ps at SS), missed | slice `signoff` (run 23), top `signoff` (top run 12) |
| hold at FF, 8 ps uncertainty | slice: +2.3 ps at FF, +7.6 ps at TT, +4.7 ps at SS, both modes; top: +0.04 ps at FF, +7.6 ps at TT, +12.9 ps at SS, both modes (top run 11: -3.1 ps at FF) | slice `signoff` (run 23), top `signoff` (top run 12) |
| flat timing, both levels, every mode and corner | setup at SS in func -62.4 ps at 24 endpoints, `rb2_rdata_ready` into the north-east slice's output clock gate and L2 response data inputs (-18.7 ps); hold met at SS and FF in both modes (top run 11: -12.1 ps); setup at FF and shift met | `make flat-timing` (top run 12, slice run 23) |
| port budgets and rebudget table | top run 12 with slice run 23 (budgets RB in 740 ps, RB out 780 ps, response in 620 ps): setup at SS -62.4 and -6.8 ps at `rb_rdata_ready` of `u_slice_ne` and `u_slice_se`, which uses up to 668.3 ps against 550 ps; 13 items in all fall outside their budget or minimum (see the row in `signoff/pending`), the hold misses of top run 11 at the response inputs are gone | `make budget-table` (top run 12) |
| encode rate at most 40 cycles a tile, sustained | 34.53 (worst RB, sustained workload); back to back, tiles start at least 32 cycles apart, 30 tiles whose beat 0 brings eight new entries 38.97 on average (one RB, each of four RBs at once, and with two planes), worst case 39.76 where beat 31 brings seven (`+test=rate_held`, also in `+test=cases`) | testbench at commit ee67ed6, `+test=workload`, `+test=cases` |
| encode time of one tile at most 40 cycles, 32 where no beat brings two new entries | met in every run: longest 32 cycles where no beat brings two new entries and 38 otherwise, also after a tile with held beats (`+test=carry`), behind a tile whose new keys come in any of beats 16 to 31 (`+test=late_keys`, also in `+test=cases`, 124 tiles; 3 tiles took 33 cycles on the RTL before commit ee67ed6), after raw tiles on all four RBs (`+test=raw_mix`), behind reads at the same RB (`+test=read_write`) and in the 210 tiles of `+test=rate_held` | testbench at commit ee67ed6 |
| decode latency at most 12 cycles | 10 in the workload, at most 11 in the latency run, also with clear reads beside an eight-entry tile (`+test=clear_latency`) | testbench at commit ee67ed6, `+test=workload`, `+test=latency` |
| planned 52,000 cells a slice and 19,000 at the top (first estimates 27,000 and 14,000), at most 104,000 and 38,000 | slice 59,060 synthesized, 63,544 placed after routing, taps and fill aside (run 23); top 19,182 synthesized, 31,229 logic cells placed after routing (top run 12) | `signoff` figures, `make level-figures`, flow reports |
| slice aspect at most 1.3, starting utilization 54% | aspect 1.28 (169.7 x 132.9 um, 22,554 um2); starting utilization 58.9% against 54% (7,856 um2 of cells and 5,029 um2 of SRAM on 21,890 um2 of core), missed (`start_utilization`) | `make check-targets` (synthesis of commit 6fd51a4) |
| top plain channels at most 10 um | 7.985 um; die 347.4 x 335.9 um (116,697 um2) | top run 5 |
| slice M1 to M6, a third of M6 left to the top | met: no slice M6 in the lower 44.3 um of 132.9 um | `make check-targets`, slice `signoff` routing |
| SLVT at most 32% of cells per level | slice 16.7% of 63,544 cells (run 23); top 13.2% of 31,229 logic cells (top run 12) | `make level-figures` |
| skew 100 ps across the hierarchy (40 ps inside the slice) | 72.9 ps at SS and 77.3 ps at FF over every register and SRAM of both levels (top run 11: 78.0 and 73.2); each slice's registers spread 57.6 ps at SS and 52.3 ps at FF against 40 ps, missed (`slice_skew`) | `make clock-skew` (top run 12, slice run 23) |
| static IR drop 2.5% (1.0% slice, 1.5% top) | slice 0.82% (5.73 mV) on the worse rail at 34.8 mW (run 23); top 1.28% (8.94 mV) on VDD and 1.24% (8.64 mV) on VSS on the 2.0-um M9 grid at 161.8 mW | slice `signoff` (run 23), top `signoff` (top run 12) |
| full scan, 100 MHz shift | slice chains 3,211, 3,211, 3,214 on clk and 152 on ring_clk (slice run 23); top chains through all four slices 14,701, 14,699, 14,711 on clk and 791 on ring_clk (top run 12); all shift through the final netlists | `make scan-shift` (top run 12, slice run 23) |
| top global route without overflow (review R8), DRC | 0 overflow with the slice's views; detailed route clean after 7 iterations; DRC and LVS pass at both levels (slice run 23's detailed route clean after 10 iterations) | top `signoff` (top run 12), slice `signoff` (run 23) |
| testbench, coverage and mutants | bench, coverage and mutants pass at both levels on commit 5c1f579, 16 items each (12 runs). Five mutants survive, none visible at the ports under the interface's rules: at the slice the merge loop's staging hold (`loop_first` stuck at 0, unreachable behind the tile gate); at the top bit 27 of a slice's raw-tile counter (2^27 tiles), an inverted clock on one entry of the packer's two-entry buffer (loads half a cycle early, never while read), the decoder's `captured` flag stuck at 1 (the top never sends to a slice whose ready is low), and an inverted `in_done` that delays clear-tile reads by up to 7 cycles, for which the interface gives no bound | `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| protocol models | message model 3.8 M states, pipeline model 1.5 M states, no error | `make model` |

## Sign-off status

Nothing is signed off yet. Slice run 23 gave SIGNOFF OPEN (27 groups passed,
on commit dd8f2d9), with only rtl open. Top run 12 gave SIGNOFF OPEN (27
groups passed, on commit 45034a3), with slack and levels open. Both runs are
recorded in `runs/signoff.csv`. Each open item stands in `signoff/pending`
under its key.

| pending row | what is open |
|---|---|
| `flat_timing` | Flat setup at SS misses by 62.4 ps at 24 endpoints: `rb2_rdata_ready` into the north-east slice and L2 response data inputs into `u_response` (top run 12 with slice run 23). Flat hold is met. |
| `budget_table` | Top run 12 with slice run 23: `rb_rdata_ready` of three slices uses more than its 550 ps outside the slice (up to 668.3 ps, setup -62.4 ps at SS), and eight more items fall outside their budget or minimum (see the row in `signoff/pending`). |
| `rb_read_rate` | A raw tile reads back in about 64 to 80 cycles, where the RB could take it in 32. No rate is specified. |
| `start_utilization` | The slice's synthesis fills 58.9% of the fixed core against a 54% start (7,856 um2 of cells and 5,029 um2 of SRAM on 21,890 um2); the encode-time repairs added cells after the outline was fixed. |
| `slice_skew` | Each slice's registers spread 57.6 ps at SS and 52.3 ps at FF against the 40 ps that the slice keeps (top run 12 with slice run 23). |
| `phobos_dcc:slack:*` | Top setup at SS misses by 41.0 ps from `rb2_rdata_ready` into the north-east slice, whose timing view asks 79.4 ps of setup at that pin (slice run 22: 55.6 ps), and by 2.3 ps at two L2 response data inputs (top run 12). Hold is met. |
| `dcc_slice:rtl:*` | 2 outputs, 17 macro inputs and 5,023 of 9,877 registers' next states of slice run 23's final netlist differ from the RTL as the check reads it, while equivalence to the synthesized netlist and every gate-level run pass; the cause is not yet read. |
| `phobos_dcc:levels:*` | The top cannot take the slice's GDS as judged while the slice's own sign-off (slice run 23) is open. |

Scripts of earlier ECOs and trials stay in the tree outside the flow and CI:
`flow/eco/drc_repair.tcl` and `flow/eco/drc_repair_trial.tcl`, the routing
repair trial that runs at commit deefcb7 on slice run 22's ECO database,
which slice run 23's clean route no longer needs.

## Tools and commands

You need the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module,
Python 3 with pytest, rumur for `make model` and ImageMagick for the pictures.

| command | what it does |
|---|---|
| `make test` | The CI suite, which `.ci/run` calls: reference model tests, case check, four-state reset run, `signoff run --only lock,design,bench,coverage,mutants` at both levels, slice flow to global placement and top synthesis, floorplan and scan target check with its self-test, and early sign-off at both levels. |
| `make signoff` | Both levels from a clean checkout to GDS and `signoff` at both, then the target check, scan shift, flat timing, budget table, clock skew, level figures and four-state run, with a tally at the end (hours). |
| `make views` | Hand-off views and a manifest in `build/views/`: slice GDS, LEF, Liberty and insertion delay for SS, TT and FF, and for both levels the netlist, SPEF and SDC of each mode, with the top GDS checked to hold the slice in all four places. |
| `make model` | Both Murphi models in rumur, outside CI (about 3 minutes, 300 s limit each). |
| `make bench`, `make bench-iverilog`, `make model-test`, `make cases` | The 12 testbench runs in Verilator, the four-state Icarus run, the reference model tests, and the case files generated again and compared. |
| `make flow-slice-place`, `make flow-slice-views`, `make flow-slice-routed-image` | Slice synthesis to global placement, then detailed placement, clock tree, routing, the ECO stage, GDS and views in `build/dcc_slice/views/`, and the routed picture. |
| `make flow-top-place`, `make flow-top-final`, `make flow-top-routed-image` | Top synthesis with the slice as a block to placement, then routing, the ECO stage (threshold voltage swaps only), and GDS with the slice merged in all four places, and the routed picture. |
| `make check-targets`, `make scan-shift`, `make level-figures` | Floorplan and scan targets of the placed slice, the shift through every chain of both final netlists, and cells, SLVT share and utilization of each level. |
| `make flat-timing`, `make budget-table`, `make clock-skew` | Flat setup and hold of both levels in both modes at SS and FF, the slices' port-group slack against their budgets, and clock arrival over every register and SRAM. |

## Documents

- `doc/specification.rst`: the design, with floorplan, clocking and budgets
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and what covers each
- `doc/protocol_models.rst`: the two Murphi models
- `runs/`: the run table, the run records and the run history (`history.rst`)

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `macros/` | SystemVerilog, one module per file, with SRAMs, clock gates and synchronizers behind `dcc_*` wrappers, and behavioural models of the four fakeram7 SRAM sizes |
| `tb/`, `model/` | the self-checking subsystem testbench and the four-state check, the Python reference model and the Murphi protocol models |
| `tests/cases/` | encoding cases generated by `gen_cases.py` from the model |
| `designs/` | sources, clocks and testbench runs of each level as sign-off reads them |
| `constraints/` | SDC by level, with the mode set by `SIGNOFF_MODE` |
| `flow/` | ORFS configuration, hook and ECO scripts per block |
| `mk/` | make rules by task, among them `views.mk` for the hand-off views |
| `signoff/` | sign-off configurations, `pending`, and the locked limits in `*.limits.toml` |
| `scripts/` | the project's own checks, the assembly check (`check_assembly.py`) and the SDC writer for each mode (`write_mode_sdc.tcl`) |
