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

Slice run 15 (commit aba61b6) is the routed slice. Top run 9 (commit 3dd5914)
is the routed top, built on slice run 15's views and GDS, with the split M9
straps, the matched slice clock tree and the scan segment after the slices.
Rows that cite top run 8 were not measured again in run 9. The encode and decode
rows come from the testbench at commit c1ba89f. Slice run 17 routed that RTL
clean, but its netlist differs from the RTL in the rtl check and from random
starts in gate-level runs, so it is not used at the top (runs/slice-17.rst). Figures on paths through an
SRAM rest on the kit's typical-only Liberty view and are estimates.

| target (specification) | measured | source |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV | slice: setup +3.0 ps at SS in func, +64.2 ps at TT, +95.0 ps at FF, +759.8 ps in shift; top: met at every corner (+9.1 ps at SS in the flow's final report), slices timed by their views | slice `signoff` (run 15), top `signoff` (top run 9) |
| hold at FF, 8 ps uncertainty | slice: -8.0 ps at FF at one RB input register (1 of 16,560 endpoints), +8.7 ps at TT, +5.2 ps at SS, both modes; top: -19.3 ps at FF at 366 slice input pins, because the clock balance holds only at SS (runs/top_route_9.rst) | slice `signoff` (run 15), top `signoff` (top run 9) |
| flat timing, both levels, every mode and corner | func and shift at SS met (setup +0.5 ps, hold +11.8 ps); hold at FF -1.8 ps in both modes over 7 scan paths inside `u_slice_nw`; setup at FF met (top run 7: setup -45.1 ps at SS) | `make flat-timing` (top run 8, slice run 15) |
| port budgets and rebudget table | before (top run 7, slice run 13, old budgets): `u_slice_ne` RB inputs -7.7 ps and RB outputs -45.1 ps at SS; after (top run 8, slice run 15, budgets RB in 740 ps, RB out 780 ps, response in 620 ps): every group positive in setup and hold in all four instances, the least `rb_rdata_ready` at `u_slice_se` (+0.5 ps) | `make budget-table` (top run 8) |
| encode rate at most 40 cycles a tile, sustained | 32.13 (worst slice, sustained workload) | testbench at commit c1ba89f, `+test=workload` |
| encode time of one tile at most 40 cycles, 32 where no beat brings two new entries | 32 for the first tile after idle (43 before); misses up to 63 cycles for tiles after a raw tile while all four slices send raw bursts (`+test=raw`, `+test=cases`), and 33 against 32 (`+test=planes`) and 45 against 40 (held pairs of `+test=cases`) for tiles after a tile whose last beats bring new entries | testbench at commit c1ba89f |
| decode latency at most 12 cycles | 9 in the workload, at most 11 in the latency run | testbench at commit c1ba89f, `+test=workload`, `+test=latency` |
| planned 52,000 cells a slice and 19,000 at the top (first estimates 27,000 and 14,000), at most 104,000 and 38,000 | slice 51,828 synthesized, 61,210 routed (run 15); top 35,376 routed (top run 8) | `signoff` figures, `make level-figures` |
| slice aspect at most 1.3, starting utilization 54% | 1.28 (169.7 x 132.9 um, 22,554 um2), 54.2% | `make check-targets` |
| top plain channels at most 10 um | 7.985 um; die 347.4 x 335.9 um (116,697 um2) | top run 5 |
| slice M1 to M6, a third of M6 left to the top | met: no slice M6 in the lower 44.3 um of 132.9 um | `make check-targets`, slice `signoff` routing |
| SLVT at most 32% of cells per level | slice 17.3% of 61,210 cells (run 15); top 11.5% of 35,376 cells (top run 8) | `make level-figures` |
| skew 100 ps across the hierarchy (40 ps inside the slice) | top run 8: 117.6 ps at SS and 136.0 ps at FF, with the slices' register means 49 ps apart; top run 9's matched tree puts the four slice pins 1.6 ps apart at global route, but its flat run could not be annotated; each slice's registers spread 50.2 ps at SS (run 15), and the best slice tree at global route reads 49.1 ps at SS and 49.8 ps at FF (run 16) | `make clock-skew` (top run 8, slice run 15), runs/slice-16.rst, runs/top_route_9.rst |
| static IR drop 2.5% (1.0% slice, 1.5% top) | slice 0.96% (6.7 mV) on the worse rail at 35.5 mW (run 15); top: the 2.0-um M9 grid reads 9.10 mV (1.30%) on VDD and 8.68 mV (1.24%) on VSS in a study calibrated to sign-off on top run 8 (estimate); sign-off could not count it in top run 9, where nine clock buffers had no supply (top run 8 read 1.507% on its 4.4-um straps) | slice `signoff` (run 15), top `signoff` (top runs 8 and 9) |
| full scan, 100 MHz shift | slice chains 2,572, 2,575, 2,573 on clk and 152 on ring_clk; top chains, through all four slices, 12,135, 12,146, 12,139 on clk and 791 on ring_clk; all shift through the final netlists | `make scan-shift` (top run 8, slice run 15) |
| top global route without overflow (review R8), DRC | 0 overflow with the slice's views; detailed route clean after 13 iterations; DRC passes, the M9 width rule included | top run 9 |
| testbench, coverage and mutants | bench, coverage and mutants pass at both levels on commit aba61b6 (top: 97.4% of lines, 97.2% of branches) | slice `signoff` (run 15), top `signoff` (top run 8) |
| protocol models | message model 3.8 M states, pipeline model 1.5 M states, no error | `make model` |

## Sign-off status

Nothing is signed off yet. Slice run 15 gave SIGNOFF OPEN (26 groups passed)
and top run 9 SIGNOFF FAIL (19 groups passed; structure, grid and ir fail on two
flow faults fixed in commit ea1e033, and electrical only on a stale row, now
removed). Each open item stands in
`signoff/pending` under its key.

| pending row | what is open |
|---|---|
| `encode_tile` | Some tiles still exceed the per-tile encode bound (see the table above), and the fix for tiles after held beats is not yet designed. |
| `*:bench` | The runs `+test=planes`, `+test=raw` and `+test=cases` fail on the per-tile encode-time check alone. |
| `*:coverage` | Coverage cannot run while a bench run fails. It passed on the RTL and bench of commit 03c21f8. |
| `*:mutants` | Mutants cannot run while a bench run fails. |
| `*:gatesim` | The gate-level runs fail on the same per-tile encode-time check. |
| `flat_timing` | Flat hold at FF missed by 1.8 ps on 7 scan paths inside `u_slice_nw` (top run 8). Top run 9 could not be run flat. |
| `rb_read_rate` | A raw tile reads back in about 64 to 80 cycles, where the RB could take it in 32. No rate is specified. |
| `dcc_slice:slack:*` | Slice run 17 misses setup by 18.3 ps at one endpoint and hold at FF by 10.5 ps at 20 RB input registers (run 15: hold -8.0 ps at one). |
| `slice_skew` | Each slice's registers spread 50.2 ps at SS against the 40 ps that the slice keeps. Three tree settings were tried (run 16). |
| `clock_skew` | Skew across both levels was 117.6 ps at SS and 136.0 ps at FF (top run 8). The slice branches now match, but the FF balance is off (top run 9). |
| `phobos_dcc:slack:*` | Top hold at FF misses by 19.3 ps at 366 slice inputs: the balance with BUFx2 delay cells holds at SS only. |
| `phobos_dcc:structure:*` | `scan_out` read as driven twice through a leftover net name. Fixed in commit ea1e033, not yet run. |
| `phobos_dcc:grid:*`, `phobos_dcc:ir:*` | Nine clock buffers had no supply, so IR could not be counted. Fixed in commit ea1e033, not yet run. |
| `dcc_slice:rtl:*`, `dcc_slice:power:*`, `dcc_slice:ir:*` | Slice run 17's netlist differs from the new encode RTL, and fails gate-level runs from random starts. The cause is not found. |
| `dcc_slice:clocks:*`, `dcc_slice:electrical:*`, `dcc_slice:record:*` | Slice run 17: port register skew 54.1 ps against 50 ps, three clock pins at 68.1 ps of slew at TT, one pin 0.5 fF over its capacitance limit, and its figures are not in runs/signoff.csv. |
| `phobos_dcc:levels:*` | The top cannot take the slice's GDS as judged while the slice's own sign-off is open. |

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
| `make flow-top-place`, `make flow-top-final`, `make flow-top-routed-image` | Top synthesis with the slice as a block to placement, then routing and GDS with the slice merged in all four places, and the routed picture. |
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
