<!--
  ------------------------------------------------------------------------------
  README.md : route-compute engine block, status and use
  ------------------------------------------------------------------------------
-->

# rce: route-compute and detour engine

`rce` is the route-compute and link-failure detour engine of a 64-port
dragonfly switch. One engine serves 16 ports. Each cycle its four lookup
pipes take up to four route requests, look up the destination group in
replicated route tables, weigh the live candidates against the crossbar's
port status and return an output port and a virtual channel. The block is
flat, in ASAP7 at 1.042 GHz, with eight `fakeram_256x64` SRAMs. The base
revision ignores the `ordered` request bit; the final drop, a patch of the
select stage in `eco/final_drop/`, adds the ordered-delivery class in the
same outline and pins.

![Routed layout](runs/rce_route.png)

## Targets

The table gives each requirement beside its measured figure and the run
that produced it. Layout and sign-off figures come from the whole sign-off
run d of `runs/signoff_first.rst`, made on the tree of commit 1630ba0.

| Requirement | Target | Measured | Run |
|---|---|---|---|
| Routes per cycle at line rate | at least 3.98 | 3.9946 | bench `test=workload` (sign-off bench check) |
| Request to response, no contention | at most 8 cycles | 6 | bench `test=latency` |
| Status age at the select | at most 3 cycles | 3 | bench `test=status_age` |
| Bench coverage, lines and branches | 90% | 100%, 100% | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 30 of 30, 20 of 20 | sign-off `mutants` |
| Cells at synthesis | planned about 48,000 | 34,532 (45,084 placed) | sign-off `size`, `runs/synth_candidates.rst` |
| Utilization, base scan-inserted netlist | near 43.5% | 43.6% (50.6% routed) | `runs/place_outline.rst`, CI `check-floorplan` |
| SLVT share of cells | at most 35% | 4.2% | `make vt-share` on run d's layout |
| Setup, both modes, SS/TT/FF | no violation | +18.9 / +167.1 / +244.1 ps | sign-off `slack` |
| Hold, both modes, SS/TT/FF | no violation | +19.8 / +15.8 / +8.8 ps | sign-off `slack` |
| Port registers from the mean clock arrival | within 5% of the period (48 ps) | 11.3 ps at SS | sign-off `clocks`, `make port-clocks` |
| Static IR drop per rail, 3 mW per SRAM | at most 3% | VDD 2.09%, VSS 2.49% | sign-off `ir`, `make ir-drop` |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | sign-off `drc`, `lvs`, `routing` |
| Scan shift through all 16 chains | every bit | 512 bits per chain | `make scan-shift` |
| Final drop, same outline and pins | sign-off | bench and sizing only | `eco/final_drop/README.rst` |

## Status

The base revision is **not signed off**: its whole sign-off run ends
SIGNOFF OPEN. Every check passes except the `sdc` group, which stays open
because the locked limits give no port budget for scan ports or for the
shift mode. Those items stand in `signoff/pending` with their reason. The
project's own checks (`make own-checks`) pass on the same layout: the scan
shift through every chain, clock arrival at the port registers at each
corner, the Vt share, the IR drop of each rail read from the sign-off run's
voltages, the netlist names and the four-state reset run.

Closed: the specification, review table and datasheet (`doc/`), the RTL at
full size, the reference model and self-checking bench, the constraints of
both modes, and the flow from synthesis to GDS on the frozen outline with
its power grid, clock tree, scan chains and routing. The RTL is frozen
(specification, section 4.1.1), and it changed once after the freeze, for
review finding R9 (one local hop per group).

CI (`make ci`) passed from a clean clone with an empty home folder in
15 minutes on commit 1630ba0.

Open: the final drop is written and verified as patches with its own bench
runs and sized by synthesis (`eco/final_drop/`), with the ordered detour and
down latch of review findings R10 and R11, but it is not yet implemented in
the outline or signed off. Hand-off views are not yet written.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (bench, coverage, mutants),
the four-state reset run, synthesis, the flow through global placement, the
checks of the placed design against the floorplan and scan targets, the
equivalence proof of the placed netlist and the early sign-off check.
`make final` builds the routed layout and GDS, and `make signoff` runs the
whole sign-off and then the project's own checks of the routed layout.
`make bench-agree` runs the bench's workload and mix runs for one seed each
in Verilator and in the four-state simulator and fails unless every figure
that the bench prints is the same in both. It takes about a minute and a
half with its build, and `make bench-agree-fails` shows that it fails on a
log with one figure changed.

The build needs the installed `signoff` command (the project's sign-off:
only its SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator and KLayout, and the four tools named
in `tools/README.rst`, which also says which tool runs each step. `build/`
holds every result and is never committed.

## Contents

| Folder | Holds |
|---|---|
| `doc/` | Block specification, interface datasheet, review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Reference model, testbench, four-state reset bench |
| `constraints/` | SDC by mode |
| `flow/` | Flow settings and the floorplan, pin, macro, grid, scan and clock scripts |
| `scripts/` | The project's own checks and pictures |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `eco/` | The final drop as patches |
| `runs/` | Run table, run records, pictures |
| `tools/` | Tool-specific make rules and scripts |
| `tests/cases/` | Bad inputs that the project's checks must fail on |
