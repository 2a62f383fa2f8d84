# Pearlite-HARQ

Pearlite-HARQ is the NR PUSCH HARQ soft combiner of a 5G base-station baseband ASIC. It sits between the
demapper and the LDPC decoders: for each code block it undoes the rate matching into the circular buffer,
adds the soft values that DRAM holds from earlier transmissions, sends the combined LLRs to the decoders on
four egress streams and writes a compressed copy back to DRAM over a 512-bit AXI4 link. It is built in
ASAP7 for a 1.35 GHz core clock as one top level, `harq_top`, and eight copies of the hardened partition
`harq_slice`, with 104 SRAMs in all.

![harq_top routed](runs/harq_top_route.png)

**Status: not signed off.** Both levels run from RTL to GDS (`make signoff`). The slice is signed off: its full
sign-off run on the present slice ends in SIGNOFF PASS (run of 04:34 on 25 December, runs/slice_signoff.rst, and again in the `make signoff` run begun at 02:14 on 26 December). The
top is not. Its final fixes repair setup, slew and capacitance on the extracted route, time the nets that cross
the near row of slices as sign-off does (run record "Repair on the extracted route"), and now start column 3's
read data chains from a buffer of their own at each pin, so that those copies take one clock delay cell in place
of four (run record "Read data branches in the final fixes"). On the final layout that `make top-final` builds
(run of 12:26 on 25 December), the full sign-off run begun at 12:52 passed 26 groups, lvs, drc, routing, slack,
electrical, crossings and sdc among them: setup is met in func at SS (+10.4 ps), TT and FF, hold at FF (+9.5 ps)
and SS, and shift, and port skew passes at every corner (35.5 ps at SS against 37.0 ps; 84.7 ps before). The run
ended in SIGNOFF FAIL on the port skew row that it had read from `signoff/pending` before the row was taken out,
and on the levels group, since its build folder held no sign-off run of the slice. Static IR drop stays open:
4.88% VDD and 5.53% VSS against 2.0% on this layout with the slices' own power (run of 15:55), as on the layout of
04:33. Flat timing misses in func at SS by 13.9 ps on input ports, because it counts the port budgets from the
mean of all registers, the slices' included. The ECO revision has its scripts, checks and sign-off configuration,
but in three attempts its global route missed the egress budgets by 240 to 310 ps, because the base places the
egress port registers under the east pins. Its present layout, on the base of 26 December, misses by 493.8 ps
with 78,062 router violations, and its views are handed off as they stand (runs/eco.rst). CI takes both levels through detailed routing and proves
both levels' last netlists equal to the RTL. Each figure names its run (runs/README.rst gives the runs table and
the records); `signoff/pending` lists every miss.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 740.7 ps (1.35 GHz) | slice: sign-off setup +1.5 ps (SIGNOFF PASS). Top: -48.3 ps at placement, +12.9 ps after the clock tree, +9.7 ps at global route, -42.5 ps after detailed routing; final layout +11.7 ps in the flow's report, and in sign-off func +10.4 ps at SS (worst the parser's pk_valid into its output clock gate), +83.7 ps at TT and +117.5 ps at FF, shift met. Earlier final layouts at sign-off: -33.8 ps on 21 far-row ends (04:33), +5.7 ps (08:20), -3.9 ps on u_slice3/eg_data[2] (11:09); first pass -231.6 ps | top final layout: `make top-final` run of 12:26 and the full sign-off run begun at 12:52 on it (25 Dec); slice sign-off run of 04:34 (25 Dec) |
| Hold at FF | 8 ps uncertainty | slice: sign-off hold +3.7 ps; top: sign-off hold +9.5 ps at FF (u_slice7/rst_n, with the far row's inputs held to a 30 ps margin) and +16.9 ps at SS on the final layout; +7.5 ps at FF in the flow's report, 3,464 hold buffers in the final fixes; -18.2 ps at FF at the first pass's sign-off | run of 12:26 and its sign-off run begun at 12:52 |
| Port registers' clock spread | within 5% of the period (37.0 ps) of their mean, every corner | top: 35.5 ps at SS, 31.8 ps at TT, 30.0 ps at FF (column 3's read data copies), 4,973 port registers; 84.7 ps on the layout of 04:33, with column 3's copies behind four clock delay cells | sign-off clocks group on the layout of 11:09 (`--only slack,clocks,electrical`), whose tree and port registers the layout of 12:26 keeps |
| Routed layout | no router violation | slice 0; top 0 after its detailed route and after the final fixes; sign-off's routing, lvs and drc groups pass on the final layout of 12:26, as on the layout of 04:33 (drc on 766 of 3,828 windows, as the check draws them) | full sign-off runs begun at 12:52 and 04:42 (25 Dec) |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.98%; top 4.88% VDD (34.1 mV at u_slice3) and 5.53% VSS (38.7 mV at u_slice1) on the final layout of 12:26, as on the layout of 04:33; 0.91% and 1.10% of it from the bumps to the slices' pins on a candidate of the same grid (pending; runs/top_ir.rst) | `signoff run --only power,ir` of 15:55 on the layout of 12:26 and the ir group of the run of 04:42 (25 Dec); candidate run of 17:41 (24 Dec) |
| Sustained throughput | at least 108 LLRs a cycle | 109.1 with eight consecutive code blocks of each of four UEs and reads answered 100 cycles after the AR; at least 108 up to 169 cycles of read latency, and up to 80 when UEs take turns and every block misses the page-list cache | top bench workload (RTL of 0d07437, again on 9dd8d63 and f801dfd); run record "Read latency and the sustained rate" |
| Cells | about 320,000 as placed (first plan), 104 SRAMs | 489,890 standard cells as placed, taps left out (47,701 a slice, 108,282 at the top); 587,171 in the final layouts (57,166 a slice, 129,843 at the top); 104 SRAMs. The plan restates its count (plan, "Levels and units") | placement of 00:04; final layouts of the slice and of the top (run of 12:26) |
| SLVT share of the block | at most 32% | 8.2% at placement (40,384 of 489,890 cells); in the final layouts 12.4% (72,571 of 587,171) with the base's top and 14.7% (88,319 of 599,966) with the ECO revision's | `make check-delivered` of 02:11 (26 Dec) on the final layouts of that day; CI's check on the placement |
| Scan chains | 32 at the top, chains of at most 3,439 flops (the plan's balanced figure; first plan 3,000) | 32 chains of 3,437 to 3,439 flops (a slice's 2,597 or 2,598 and up to 841 of the top), every chain shifting end to end in the final netlists of both revisions, with the same lengths; the floorplan check holds them to 3,439 | `make check-delivered` of 02:11 (26 Dec); CI's scan and floorplan checks on the placement |
| Coverage, lines and branches | at least 90% | slice 99.5% and 99.3%, top 99.7% and 98.9% | sign-off coverage group |
| Mutants caught | 26 of 30 and 14 of 20 | slice 29 and 15; top 26 and 17 (four survivors argued in signoff/pending) | sign-off mutants group (top: runs of 16:52 and 18:14 on the RTL of b4cef03, and of 17:18 on the RTL of bfcff33) |
| Read data to the staging SRAMs | last group within 5 cycles of the pin | cycle 5 on all 18,529 prior beats of the top bench (cycle 6 before f8a4cbf) | `make check-read-latency` on the RTL of bfcff33 |
| Equivalence | last netlists of the CI flow equal to the RTL | slice final netlist proved in 12 s, top routed netlist in 16 s | CI run of 6c25c68 |
| Routing layers | M1-M6 slice, M1-M7 top | set in the flow and held at sign-off | |

## RTL freeze

The RTL is frozen at commit 0d07437. The block is 868.32 x 434.16 um (0.377 mm2), a band of 110.16 um over
two rows of four slices; the slice is 203.04 x 155.52 um and starts at 62% utilization of its core
(netlist with scan flops, taps and 13 SRAMs), as the plan derives them (plan, "Sizes and margins" and
"Floorplan"). After the freeze an RTL change needs a reason from a report, a review or a failing test, and
the review table gets a row for it. After the first full pass the top's RTL changed three times: the read data
reaches the staging SRAMs in cycle 5 of its pin (f8a4cbf), and the band's longest logic paths were cut
(58f8f16, 9dd8d63, run record "Band paths in the RTL"). The top's final layouts of 04:33 to 12:26 on 25 December, whose sign-off
figures the table above quotes, are built from this RTL (run records "The top on the revision's RTL, clock
structure and grid" to "Read data branches in the final fixes").

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table |
| `rtl/` | SystemVerilog RTL: `common/` wrappers and package, `slice/`, `top/`; file lists `harq_slice.f`, `harq_top.f` |
| `macros/` | simulation models of the three SRAM macros |
| `model/` | the SystemVerilog reference model |
| `tb/` | the top and slice testbenches |
| `murphi/` | Murphi models of the soft-buffer ordering (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per stage, in OpenROAD's commands |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, locked limits, `signoff/pending` |
| `checks/` | the project's own checks: four-state reset run, floorplan and pending misses, scan shift, SLVT share |
| `runs/` | the runs table, run records and pictures |
| `tests/cases/` | inputs that the project's checks must reject |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names, with OpenROAD, KLayout, Verilator and Rumur.
`build/` holds every result; it is made from committed files.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutant and coverage checks at both levels, the flow at full size through GDS for the slice and through detailed routing for the top, router violations and slack after detailed routing against `signoff/pending` (a miss stands only within 2 ps of its row's slack, or at most its row's count), equivalence of both levels' last netlists, the early sign-off checks and the project's own checks, scan shift and SLVT share on the placed netlists among them |
| `make model` | the Murphi models and their fault variants (outside CI) |
| `make flow` | synthesis, floorplan and placement of both levels |
| `make cts`, `make route` | clock tree and global route of both levels, with congestion maps (outside CI) |
| `make slice-route`, `make slice-final` | the slice's detailed route, final fixes, fillers, extraction, GDS and routed views |
| `make top-route`, `make top-final` | the top's detailed route, final fixes, fillers, extraction and its GDS with the slices merged |
| `make check-flat-timing` | flat timing of both levels' final netlists and parasitics, both modes, SS and FF |
| `make signoff` | both levels from their sources to GDS and the ECO revision, the sign-off command at each (recorded), and the project's checks: flat timing, scan shift and SLVT share of the delivered netlists of both revisions (`make check-delivered`), and the scan arcs of both revisions' Liberty views (`make check-handoff-base`, `make check-handoff-eco`) |
| `make equiv` | equivalence with the RTL of the slice's final netlist and the top's routed one; CI runs `equiv-slice`, `equiv-top` and the bad-gate case `equiv-bad` |

`make ci` does not yet run the full sign-off command; its own checks stand beside the sign-off groups that
the source and the placed design allow (lock, design, bench, mutants, coverage, early).

## Hand-off views

Both revisions are handed off: the base, and the ECO revision with egress at the west end, which
`make eco-final` takes from the base's final database (`BASE_DB`, by default `build/flow-harq_top/final.odb`).
`make handoff-base` and `make handoff-eco` write each revision's views into `build/handoff/base/` and
`build/handoff/eco/`; nothing of them is committed.

| View | Target that builds it | File in `build/handoff/REVISION/` |
|---|---|---|
| GDS, the top with the slices merged | `make top-final` (base), `make eco-final` (ECO) | `harq_top.gds` |
| Abstract LEF of the block | `make handoff-base`, `make handoff-eco` | `harq_top.lef` |
| Liberty at SS, TT and FF, one session each, with the setup of the scan ports kept | same | `harq_top_ss.lib`, `harq_top_tt.lib`, `harq_top_ff.lib` |
| Final netlists of the top and the slice | same, from `make top-final`, `make eco-final`, `make slice-final` | `harq_top.v`, `harq_slice.v` |
| SPEF of the top and the slice, per corner | same | `harq_top_{ss,tt,ff}.spef`, `harq_slice_{ss,tt,ff}.spef` |
| SDC of each mode | same | `harq_top_func.sdc`, `harq_top_shift.sdc` |
| Limits and sign-off configuration | committed | `signoff/harq_top.limits.toml`, `signoff/harq_top.toml`, `signoff/harq_top_eco.toml` |

The layout flow leaves out the setup of the scan ports, which only shift uses, but the Liberty views are
written with it, since the chip's shift timing rests on those arcs. `make handoff-base` and `make handoff-eco`
check that each view has the setup and hold arcs of `scan_en` and every `scan_in` bit and the clock-to-output
arc of every `scan_out` bit (`checks/liberty_scan_arcs.py`).

`make eco-changes` reports the revision's changed instances and clock cells against the base, and
`make equiv-eco` proves its final netlist equal to the base's. `make signoff` builds the revision after the
base and runs the sign-off command and these checks on it too. The revision is not signed off: its port
paths miss the new budgets (runs/eco.rst). doc/integration.rst gives the pin map, budgets,
reset, scan and power of both revisions.
