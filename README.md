# Pearlite-HARQ

Pearlite-HARQ is the NR PUSCH HARQ soft combiner of a 5G base-station baseband ASIC. It sits between the
demapper and the LDPC decoders: for each code block it undoes the rate matching into the circular buffer,
adds the soft values that DRAM holds from earlier transmissions, sends the combined LLRs to the decoders on
four egress streams and writes a compressed copy back to DRAM over a 512-bit AXI4 link. It is built in
ASAP7 for a 1.35 GHz core clock as one top level, `harq_top`, and eight copies of the hardened partition
`harq_slice`, with 104 SRAMs in all.

![harq_top placed](runs/pictures/harq_top_placed.png)

**Status: not signed off.** The design is at its trial netlist: full-size RTL, benches, constraints and a
flow through placement at both levels. Routing, sign-off and the ECO revision are open. Figures below name
the run that made them; `signoff/pending` and `tb/pending` list every miss.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 740.7 ps (1.35 GHz) | see runs/ | placement |
| Hold at FF | 8 ps uncertainty | not yet routed | |
| Sustained throughput | at least 108 LLRs a cycle | see runs/ | top bench workload |
| Cells as placed | about 320,000, 104 SRAMs | see runs/ | placement |
| SLVT share | at most 32% of cells | see runs/ | synthesis |
| Static IR drop | 1.0% slice, 2.0% top | not yet run | |
| Routing layers | M1-M6 slice, M1-M7 top | set in the flow | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table |
| `rtl/` | SystemVerilog RTL: `common/` wrappers and package, `slice/`, `top/`; file lists `harq_slice.f`, `harq_top.f` |
| `macros/` | simulation models of the three SRAM macros |
| `model/` | the SystemVerilog reference model |
| `tb/` | the top and slice testbenches, `tb/pending` |
| `murphi/` | Murphi models of the soft-buffer ordering (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per stage, in OpenROAD's commands |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, locked limits, `signoff/pending` |
| `checks/` | the project's own checks (four-state reset run and others) |
| `runs/` | the runs table, run records and pictures |
| `tests/cases/` | inputs that the project's checks must reject |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names, with OpenROAD, KLayout, Verilator and Rumur.
`build/` holds every result; it is made from committed files.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design and bench checks at both levels, the flow at full size through placement, the early sign-off checks and the project's own checks |
| `make model` | the Murphi models and their fault variants (outside CI) |
| `make flow` | synthesis, floorplan and placement of both levels |
