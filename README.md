# Pearlite-HARQ

Pearlite-HARQ is the NR PUSCH HARQ soft combiner of a 5G base-station baseband ASIC. It sits between the
demapper and the LDPC decoders: for each code block it undoes the rate matching into the circular buffer,
adds the soft values that DRAM holds from earlier transmissions, sends the combined LLRs to the decoders on
four egress streams and writes a compressed copy back to DRAM over a 512-bit AXI4 link. It is built in
ASAP7 for a 1.35 GHz core clock as one top level, `harq_top`, and eight copies of the hardened partition
`harq_slice`, with 104 SRAMs in all.

![harq_top placed](runs/harq_top_place.png)

**Status: not signed off.** The trial netlist stands: full-size RTL, both benches, the Murphi models,
constraints by mode, and a flow through placement at both levels that meets setup at 1.35 GHz at SS. The
clock tree and global route stages run outside CI. The slice reaches GDS (`make slice-final`) and a first
sign-off run; the top's detailed routing, its sign-off and the ECO revision are open, and the RTL is not
frozen. Each figure names its run in the table (runs/README.rst gives each run's settings); the bench
figures come from the sign-off source checks of commit 28aab30. `signoff/pending` lists every miss.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 740.7 ps (1.35 GHz) | slice WNS +52.8 ps, top WNS -1.6 ps (one end) at placement, ideal clocks | flow run of 20:45 |
| Timing after the clock tree and global route | met | slice -3.6 ps; top -404.8 ps, TNS -38.0 ns at global route (links to the south row's slices) | `make route`, run of 20:45 |
| Routed slice | sign-off | GDS written, 0 router violations (run of 22:38). Sign-off's slack group: setup -4.8 ps at SS (5 ends), hold -15.9 ps at FF (103 ends), all on pf_valid and pf_data into the staging SRAMs; electrical passes. The first full run passed every other group but ir, since closed (0.66% and 0.65%), and record | `make slice-final`, runs/slice_route.rst |
| Hold at FF | 8 ps uncertainty | slice -11.2 ps at placement before hold repair; slice -20.3 ps, top -8.0 ps at global route after repair | flow run of 18:58 |
| Sustained throughput | at least 108 LLRs a cycle | 109.1 | top bench workload |
| Cells | about 320,000 as placed, 104 SRAMs | 47,678 a slice and 101,767 at the top as placed, 483,191 in all; 104 SRAMs | flow run of 18:58 |
| SLVT share of the block | at most 32% | 6.0% | SLVT check on the 18:58 placement |
| Slice start utilization | 62% | 62.0% (63% with repair) | flow run of 18:58 |
| Scan chains | 32 at the top, at most 3,000 flops each | 32 chains of 3,430 to 3,432, all shifting end to end | scan check on the 18:58 placement |
| Coverage, lines and branches | at least 90% | slice 99.5% and 99.3%, top 99.7% and 98.9% | sign-off coverage group |
| Mutants caught | 26 of 30 and 14 of 20 | slice 29 and 15, top 25 and 17 | sign-off mutants group |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.66% VDD, 0.65% VSS; top not yet run | slice sign-off ir group, runs/slice_route.rst |
| Routing layers | M1-M6 slice, M1-M7 top | set in the flow | |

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
| `make ci` | the test command: sign-off lock, design, bench, mutant and coverage checks at both levels, the flow at full size through placement, the early sign-off checks and the project's own checks |
| `make model` | the Murphi models and their fault variants (outside CI) |
| `make flow` | synthesis, floorplan and placement of both levels |
| `make cts`, `make route` | clock tree and global route of both levels, with congestion maps (outside CI) |
| `make slice-route`, `make slice-final` | the slice's detailed route, final fixes, fillers, extraction, GDS and routed views |
| `make signoff` | the slice from its sources to GDS, its full sign-off run (recorded) and the project's checks; it then fails, since the top has no routed layout yet |
| `make equiv` | equivalence of the placed netlists with the RTL at both levels; CI runs `equiv-slice`, `equiv-top` and the bad-gate case `equiv-bad` |

`make ci` does not yet run the full sign-off command; its own checks stand beside the sign-off groups that
the source and the placed design allow (lock, design, bench, mutants, coverage, early).
