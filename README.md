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

![Placed layout](runs/rce_place.png)

## Targets

The table gives each requirement beside its measured figure and the run
that produced it. Layout figures come from the CI run of commit 7f864ce
(`runs/place_outline.rst`, run c), whose RTL and bench are those of
c6f4b22, where the sign-off function checks were also run.

| Requirement | Target | Measured | Run |
|---|---|---|---|
| Routes per cycle at line rate | at least 3.98 | 3.9946 | bench `test=workload` (sign-off bench check) |
| Request to response, no contention | at most 8 cycles | 6 | bench `test=latency` |
| Status age at the select | at most 3 cycles | 3 | bench `test=status_age` |
| Bench coverage, lines and branches | 90% | 100%, 100% | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 30 of 30, 20 of 20 | sign-off `mutants` |
| Cells at synthesis | planned about 48,000 | 34,590 | `runs/synth_candidates.rst` |
| Utilization, base scan-inserted netlist | near 43.5% | 43.6% | `runs/place_outline.rst` |
| SLVT share of cells | at most 35% | 2.7% at placement | `runs/place_outline.rst` |
| Setup, all modes and corners | no violation | open: +23.5 ps at global placement (SS, ideal clock) | `runs/place_outline.rst` |
| Hold, all modes and corners | no violation | not yet run | |
| Static IR drop per rail, 3 mW per SRAM | at most 3% | not yet run | |
| Final drop, same outline and pins | sign-off | not yet run | |

## Status

Closed: the specification and review table (`doc/`), the RTL at full size,
the reference model and the self-checking bench with its figures, coverage
and mutants, the four-state reset run, the constraints of both modes, and
the flow through global placement on the designed floorplan, with its
equivalence proof and early sign-off check in CI.

Open: the block is **not signed off**. The flow has clock-tree, routing and
GDS stages (`make cts route final`). A first run reached GDS on an earlier
outline and met setup at sign-off's slow corner by 19.1 ps, with a shift
hold miss of 9.8 ps and slew misses that have fixes in the flow
(`runs/route_first.rst`). On the frozen outline the status bus runs on M6
across the SRAM band and global routing ends 1 track over capacity
(`runs/route_r8.rst`, review finding R8). No whole sign-off run has been
made, so setup and hold after the tree on the frozen outline, the electrical, layout, power and IR checks, DRC and LVS,
and the final drop's implementation are still to come. The locked limits
give no port budget for scan ports or for the shift mode, which fails the
sign-off command's `sdc` check in both modes; those items stand in
`signoff/pending` with their reason.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (bench, coverage, mutants),
the four-state reset run, synthesis, the flow through global placement, the
checks of the placed design against the floorplan and scan targets, the
equivalence proof of the placed netlist and the early sign-off check.
`make final` builds the routed layout and GDS, and
`signoff run signoff/rce.toml` then runs the whole sign-off.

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
