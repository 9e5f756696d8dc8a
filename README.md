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
the spine's west end, and the centre channel. The routed slice of slice run
25 is in `doc/images/dcc_slice_routed.png`, and the routed top of top run 14
in `doc/images/phobos_dcc_routed.png`.

## Targets and measured results

Slice run 25 (built at commit 426669d, signed off on 6f04149) is the
routed slice in use: slice run 24's RTL and flow, routed clear of the
supply grid's M3 via pads by the layout rules' gaps at short edges. Top run
14 (built at commit 6f04149, its ECO stage at 6776f68, signed off on
6776f68) is the routed top, built on slice run 25's views and GDS, with
its pins kept off the ends of supply straps and an ECO stage of threshold
voltage swaps after routing. Rows that cite older runs were not measured
again; slice run 25 repeats slice run 24 up to global route. The encode and decode rows come from the testbench at commit
ee67ed6, whose slice and top RTL both runs carry. Figures on paths through an
SRAM rest on the kit's typical-only Liberty view and are estimates.

| target (specification) | measured | source |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV | slice: setup +15.4 ps at SS in func, +80.6 ps at TT, +105.0 ps at FF, +809.2 ps in shift at SS; top: +15.8 ps at SS, +133.8 ps at TT, +193.6 ps at FF, +334.5 ps in shift at SS | slice `signoff` (run 25), top `signoff` (top run 14) |
| hold at FF, 8 ps uncertainty | slice: +1.7 ps at FF, +3.4 ps at TT, +2.6 ps at SS, both modes; top: +0.01 ps at FF, +12.6 ps at TT, +10.8 ps at SS, both modes | slice `signoff` (run 25), top `signoff` (top run 14) |
| flat timing, both levels, every mode and corner | setup met at SS and FF in both modes (+8.3 ps at SS in func; top run 12: -62.4 ps); hold at FF -9.5 ps at 37 endpoints in both modes, from the top's response data registers into the east slices' decoder inputs, missed (`flat_timing`); hold at SS met | `make flat-timing` (top run 13, slice run 24) |
| port budgets and rebudget table | top run 13 with slice run 24 (budgets RB in 740 ps, read-data ready 680 ps, RB out 780 ps, response in 620 ps): 11 items fall outside their budget or minimum, among them `rb_rdata_ready` of the east slices at 695.5 and 693.1 ps outside (setup slack +29.6 and +25.7 ps) and the response inputs of the east slices at -9.5 and -9.4 ps of hold slack at FF (see the row in `signoff/pending`) | `make budget-table` (top run 13) |
| encode rate at most 40 cycles a tile, sustained | 34.53 (worst RB, sustained workload); back to back, tiles start at least 32 cycles apart, 30 tiles whose beat 0 brings eight new entries 38.97 on average (one RB, each of four RBs at once, and with two planes), worst case 39.76 where beat 31 brings seven (`+test=rate_held`, also in `+test=cases`) | testbench at commit ee67ed6, `+test=workload`, `+test=cases` |
| encode time of one tile at most 40 cycles, 32 where no beat brings two new entries | met in every run: longest 32 cycles where no beat brings two new entries and 38 otherwise, also after a tile with held beats (`+test=carry`), behind a tile whose new keys come in any of beats 16 to 31 (`+test=late_keys`, also in `+test=cases`, 124 tiles; 3 tiles took 33 cycles on the RTL before commit ee67ed6), after raw tiles on all four RBs (`+test=raw_mix`), behind reads at the same RB (`+test=read_write`) and in the 210 tiles of `+test=rate_held` | testbench at commit ee67ed6 |
| decode latency at most 12 cycles | 10 in the workload, at most 11 in the latency run, also with clear reads beside an eight-entry tile (`+test=clear_latency`) | testbench at commit ee67ed6, `+test=workload`, `+test=latency` |
| planned 52,000 cells a slice and 19,000 at the top (first estimates 27,000 and 14,000), at most 104,000 and 38,000 | slice 58,948 synthesized, 63,886 placed after routing, taps and fill aside (run 24); top 19,182 synthesized, 31,171 logic cells placed after routing (top run 13) | `signoff` figures, `make level-figures`, flow reports |
| slice aspect at most 1.3, starting utilization 54% | aspect 1.28 (169.7 x 132.9 um, 22,546 um2); starting utilization 58.8% against 54% (7,844 um2 of cells and 5,029 um2 of SRAM on 21,890 um2 of core), missed (`start_utilization`) | `make check-targets` (synthesis of commit 6a132f0) |
| top plain channels at most 10 um | 7.985 um; die 347.4 x 335.9 um (116,697 um2) | top run 5 |
| slice M1 to M6, a third of M6 left to the top | met: no slice M6 in the lower 44.3 um of 132.9 um | `make check-targets`, slice `signoff` routing |
| SLVT at most 32% of cells per level | slice 17.2% of 63,886 cells (run 24); top 13.3% of 31,171 logic cells (top run 13) | `make level-figures` |
| skew 100 ps across the hierarchy (40 ps inside the slice) | 72.1 ps at SS and 70.6 ps at FF over every register and SRAM of both levels (top run 12: 72.9 and 77.3); each slice's registers spread 44.5 ps at SS and 34.9 ps at FF against 40 ps, missed at SS (`slice_skew`) | `make clock-skew` (top run 13, slice run 24) |
| static IR drop 2.5% (1.0% slice, 1.5% top) | slice 0.76% (5.30 mV) on the worse rail at 34.8 mW (run 25); top 1.28% (8.93 mV) on the worse rail on the 2.0-um M9 grid at 161.3 mW | slice `signoff` (run 25), top `signoff` (top run 14) |
| full scan, 100 MHz shift | slice chains 3,211, 3,212, 3,213 on clk and 152 on ring_clk (slice run 25); top chains through all four slices 14,700, 14,704, 14,707 on clk and 791 on ring_clk (top run 13); all shift through the final netlists | `make scan-shift` (top run 13 with slice run 24, not repeated on top run 14; slice run 25) |
| top global route without overflow (review R8), DRC | 0 overflow with the slice's views (M5 to M7 held back less than the platform's 25%); detailed route clean after 8 iterations at both levels; DRC and LVS pass at both levels in sign-off's windows, and on the top also in the windows of `--seed 3`, which hold the north pins (on the top 238 of the die's 1,190 windows in each draw; no violation in either) | top `signoff` (top run 14), slice `signoff` (run 25) |
| spacing at short edges: M2 and M3 S.1 to S.5, M8 and M9 S.2 of the layout rules, over the whole die | no gap under its minimum on M2 and M3 of the slice and on M2, M3, M8 and M9 of the top with the slice in all four places; the flow's deck marks none of these rules on wires, so this check stands in (`short_edges`) | `make short-edges` (slice run 25, top run 14) |
| testbench, coverage and mutants | bench, coverage and mutants pass at both levels in the sign-off of slice run 25 (commit 6f04149) and top run 14 (commit 6776f68), 16 bench items each (12 runs). Five mutants survive, none visible at the ports under the interface's rules: at the slice the merge loop's staging hold (`loop_first` stuck at 0, unreachable behind the tile gate); at the top bit 27 of a slice's raw-tile counter (2^27 tiles), an inverted clock on one entry of the packer's two-entry buffer (loads half a cycle early, never while read), the decoder's `captured` flag stuck at 1 (the top never sends to a slice whose ready is low), and an inverted `in_done` that delays clear-tile reads by up to 7 cycles, for which the interface gives no bound | `signoff run` at both levels |
| protocol models | message model 3.8 M states, pipeline model 1.5 M states, no error | `make model` |

## Sign-off status

Nothing is signed off yet. Slice run 25 gave SIGNOFF OPEN (27 groups passed,
on commit 6f04149), with only rtl open. Top run 14 gave SIGNOFF OPEN (28
groups passed, on commit 6776f68), with only levels open, since the slice's
own sign-off is open. The top's drc also passed with `--seed 3`. Both runs are recorded in `runs/signoff.csv`. Each open item stands in `signoff/pending`
under its key.

| pending row | what is open |
|---|---|
| `flat_timing` | Flat hold at FF misses by 9.5 ps at 37 endpoints, from the top's response data registers into the decoder inputs of the two east slices; the top's own sign-off with the slices' views meets hold there. Flat setup is met (top run 13 with slice run 24). |
| `budget_table` | Top run 13 with slice run 24: 11 items fall outside their budget or minimum, among them `rb_rdata_ready` of the east slices (up to 695.5 ps against 680 ps, setup met) and the east slices' response inputs (hold -9.5 ps at FF) (see the row in `signoff/pending`). |
| `rb_read_rate` | A raw tile reads back in about 64 to 80 cycles, where the RB could take it in 32. No rate is specified. |
| `start_utilization` | The slice's synthesis fills 58.8% of the fixed core against a 54% start (7,844 um2 of cells and 5,029 um2 of SRAM on 21,890 um2); the encode-time repairs added cells after the outline was fixed. |
| `slice_skew` | Each slice's registers spread 44.5 ps at SS and 34.9 ps at FF against the 40 ps that the slice keeps (top run 13 with slice run 24). |
| `dcc_slice:rtl:*` | 2 outputs, 17 macro inputs and 4,956 of 9,879 registers' next states of the final netlist of slice runs 24 and 25 differ from the RTL as the check reads it, while equivalence to the synthesized netlist and every gate-level run pass; the cause is not yet read. |
| `phobos_dcc:levels:*` | The top cannot take the slice's GDS as judged while the slice's own sign-off (slice run 25) is open. |
| `short_edges` | tool: the flow's KLayout deck, which `signoff`'s drc runs, filters the layout rules M2 and M3 S.1 to S.5 and M8 and M9 S.2 so that they mark nothing on wires, and on the top drc reads a sample of the die's windows. `make short-edges` measures those gaps over the whole die and stands in: none under its minimum at either level (slice run 25, top run 14). |

Scripts of earlier ECOs and trials stay in the tree outside the flow and CI:
`flow/eco/drc_repair.tcl` and `flow/eco/drc_repair_trial.tcl`, the routing
repair trial that runs at commit deefcb7 on slice run 22's ECO database,
which the clean routes of slice runs 23 and 24 no longer need.

## Tools and commands

You need the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module,
Python 3 with pytest, rumur for `make model` and ImageMagick for the pictures.

| command | what it does |
|---|---|
| `make test` | The CI suite, which `.ci/run` calls: reference model tests, case check, four-state reset run, `signoff run --only lock,design,bench,coverage,mutants` at both levels, slice flow to global placement and top synthesis, floorplan and scan target check with its self-test, and early sign-off at both levels. |
| `make signoff` | Both levels from a clean checkout to GDS and `signoff` at both, then the target check, scan shift, flat timing, budget table, clock skew, level figures, short-edge spacing and four-state run, with a tally at the end (hours). |
| `make views` | Hand-off views and a manifest in `build/views/`: slice GDS, LEF, Liberty and insertion delay for SS, TT and FF, and for both levels the netlist, SPEF and SDC of each mode, with the top GDS checked to hold the slice in all four places. |
| `make model` | Both Murphi models in rumur, outside CI (about 3 minutes, 300 s limit each). |
| `make bench`, `make bench-iverilog`, `make model-test`, `make cases` | The 12 testbench runs in Verilator, the four-state Icarus run, the reference model tests, and the case files generated again and compared. |
| `make flow-slice-place`, `make flow-slice-views`, `make flow-slice-routed-image` | Slice synthesis to global placement, then detailed placement, clock tree, routing, the ECO stage, GDS and views in `build/dcc_slice/views/`, and the routed picture. |
| `make flow-top-place`, `make flow-top-final`, `make flow-top-routed-image` | Top synthesis with the slice as a block to placement, then routing, the ECO stage (threshold voltage swaps only), and GDS with the slice merged in all four places, and the routed picture. |
| `make check-targets`, `make scan-shift`, `make level-figures` | Floorplan and scan targets of the placed slice, the shift through every chain of both final netlists, and cells, SLVT share and utilization of each level. |
| `make flat-timing`, `make budget-table`, `make clock-skew` | Flat setup and hold of both levels in both modes at SS and FF, the slices' port-group slack against their budgets, and clock arrival over every register and SRAM. |
| `make short-edges` | Spacing at short edges on M2, M3, M8 and M9 of both final GDS over the whole die (`scripts/check_short_edges.py`), which the flow's deck does not mark; it stands in for those rules of `signoff`'s drc, and `make checks-selftest` sees it fail on a layout with one gap too small for each rule. |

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
