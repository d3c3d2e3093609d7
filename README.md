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
same outline and pins. The final drop's layout is the tapeout database:
from release 1.2 it carries 650 spare cells in 25 clusters, so that a later
change can be made in metal and vias only. The metal revision is such a
change: STATUS.no_route and ID 0x5243_0102 (`eco/no_route/`), wired from
30 of the spares on the final drop's routed layout in the ten masks from
V1 to M6, with every cell and fill cell in place and every other wire
held.

| Layout | Build | Sign-off | For |
|---|---|---|---|
| Base revision | `build/rce`, `make final` | `signoff/rce.toml` | System bring-up, without the ordered class |
| Final drop | `build/final`, `make final-layout` | `signoff/rce_final.toml` | The tapeout database: ordered delivery, spare cells |
| Metal revision | `build/eco1`, `make eco1-layout` | `signoff/rce_eco1.toml` | The final drop's masks but V1 to M6, with the no-route flag in metal |

![Routed layout of the base revision](runs/rce_route.png)

## Targets

The table gives each requirement beside the measured figure of each
revision and the run that produced it. The base revision's layout and
sign-off figures come from the closing run (run record Closure, Base
Revision), a fresh clone's `make signoff` on commit 933d4e7; every release
since has rebuilt that layout bit for bit. The final drop's are release
1.2's, from the whole sign-off run on the layout of commit 3d429c2 (run
record Final Drop with Spare Cells). Release 1.0.1's final drop, without
spares, is compared there. The metal revision's come from release 1.4's
whole sign-off run on the layout of commit 1cb5a06 (run record Metal
Revision, section 7), where release 1.3's are compared.

| Requirement | Target | Base revision | Final drop | Metal revision | Run |
|---|---|---|---|---|---|
| Routes per cycle at line rate | at least 3.98 | 3.9946 | 3.9946 | 3.9946 | bench `test=workload` |
| Request to response, no contention | at most 8 cycles | 6 | 6 | 6 | bench `test=latency` |
| Status age at the select | at most 3 cycles | 3 | 3 | 3 | bench `test=status_age` |
| Outline (die area) | at most 18,289.2 um2 | 302.40 x 60.48 um | same | same | sign-off `goals`, `frozen` |
| Cells, synthesis and routed | planned 34,532 and 45,084 | 34,532 and 45,084 | 36,961 and 48,189 | 37,007 and 48,189 | sign-off `size`, `make vt-share` |
| Utilization of the scan-inserted netlist | near 43.5%; final drop 47% | 43.6% (50.6% routed) | 46.4% (56.0% routed) | as the final drop | `check-floorplan`, `check-floorplan-final` |
| Spare cells of the final drop | at least 1% of the routed cells, in clusters as planned | none | 650 (1.35%) in 25 clusters, 100 tie cells | 30 used, 620 left | `make spare-check` |
| SLVT share of cells | at most 35% | 4.2% | 4.6% | 4.6% | `make vt-share` |
| Setup, both modes, SS/TT/FF | no violation; final drop at least release 1.0.1's +27.3 ps at SS | +18.9 / +167.1 / +244.1 ps | +38.7 / +184.9 / +250.8 ps | +38.7 / +186.0 / +250.9 ps | sign-off `slack` |
| Hold, both modes, SS/TT/FF | no violation | +19.8 / +15.8 / +8.8 ps | +16.8 / +11.5 / +8.0 ps | +16.8 / +10.7 / +6.5 ps | sign-off `slack` |
| Port registers from the mean clock arrival | within 48 ps | 11.3 ps at SS | 21.8 ps at SS | 21.8 ps at SS | sign-off `clocks`, `make port-clocks` |
| Static IR drop per rail, 3 mW per SRAM | at most 3% | VDD 2.09%, VSS 2.49% | VDD 2.13%, VSS 2.55% | VDD 2.13%, VSS 2.55% | sign-off `ir`, `make ir-drop` |
| Power at TT on the workload | reported | 60.7 mW | 63.0 mW | 63.1 mW | sign-off `power` |
| DRC, LVS, routing | clean | clean | clean | clean | sign-off `drc`, `lvs`, `routing` |
| Pins, pin order and floorplan of the final drop | as the base | | unchanged | unchanged, base layers frozen | sign-off `frozen`, `make floorplan-frozen`, `make lef-pins` |
| Masks of the metal change | fewer than release 1.3's 12, none outside the budget | | | 10, V1 to M6; M1 and V6 up unchanged | `make eco1-layers`, `make eco1-budget` |
| Nets rerouted by the metal change | the change's own only | | | 77, no neighbour moved | sign-off `frozen` |
| Scan shift through all 16 chains | every bit | 512 bits a chain | 512 bits a chain | 512 bits a chain | `make scan-shift` |
| Control outputs after reset, four-state simulation | none unknown | none | none, ordered traffic | none, ordered traffic, STATUS read | `make reset-x`, `reset-x-final`, `reset-x-eco1` |

The rule deck checks a sample of the die's 10 um windows (44 of 217 in
each run) and leaves out the markers of rules that stock ASAP7 blocks break
too. The SRAM has a typical view only, so the SRAM paths, the power and the
IR drop are estimates.

## Status

All three layouts are signed off, in release 1.4 (commit 7be969a, tag
`v1.4`). A fresh clone's `make signoff SIGNOFF_FLAGS=--release` on that
commit, with an empty build folder and home folder, rebuilt the three
layouts, passed the three whole sign-offs as release runs beside the
bench, in both modes at SS, TT and FF (SIGNOFF PASS), passed every own
check of each layout, built the views of all three and compared their
pins, and exited 0 after 2 h 38 min (run record Releases, section 8). The
clone had no copy of the locked limits beside it, so its `lock` checks
were not applicable; `signoff lock` on the same commit in the work tree
passed. On commit 7ecf0a0, whose own checks add the four-state runs of
the final drop's and the metal revision's RTL, `make signoff` in the work
tree rebuilt the three layouts, gave SIGNOFF PASS at every level, passed
every own check and exited 0 after 50 minutes (run record Metal Revision,
section 8). The base revision and the final drop are release 1.3's layouts
bit for bit (release 1.0.1's and release 1.2's); the final drop carries
the spare cells and the status hold ECO (run record Final Drop with Spare
Cells), and the metal revision is the layout signed off in its run record,
section 7, rebuilt bit for bit. The testbench (`tb/`) and the final drop's
bench patch equal the locked copies and are not edited; a bench item that
fails would be listed in `tb/pending`, which holds none.

The metal revision is made by `make eco1-layout` from the final drop's
routed database. Its whole sign-off has the base layers, pins and outline
frozen to the final drop's, and equivalence with the changed RTL's netlist
and with the changed RTL, gate simulation, DRC and LVS among its passes.
Its own checks pass, the four-state reset run of its RTL with ordered
traffic and a STATUS read among them, and its views have the base
revision's pins (run record Metal Revision, sections 7 and 8). Each
revision's own checks run the layout checks on its own layout and the
four-state runs of its own RTL. Its ID, 0x5243_0102, differs from the final
drop's 0x5243_0101 so that software can tell the two apart (review
finding R29).

### Known weaknesses

Global routing ends over capacity on the base revision and the final drop: the base layout by one
track on one M6 gcell edge where the status bus leaves an SRAM column, the
final drop on 965 gcells in release 1.2 (763 in release 1.0.1), most of
them over pipe 1's west SRAM column (`make route-overflow`, `make
route-overflow-final`; run records Closure, Base Revision, section 3, and
Final Drop with Spare Cells, section 5). The tracks that the nets want
across the SRAM columns exceed M6's free tracks over the SRAMs: 103 to 112%
of them in the base and up to 116% in release 1.2's final drop, whose whole
cut at pipe 1's west column wants 105% (`make route-demand`). Global-route overflow is a figure
of the flow, not a target of the specification, and is accepted for this
release: detailed routing of both revisions is clean, and the sign-off
routing, DRC and LVS checks pass on both. It costs free metal: little is
left over pipe 1's west SRAM column of the final drop for a later metal
change, and no spare cluster stands there. The clusters nearest it, in
the port rows over pipe 1 and in the status band at x = 122 and 182 um,
keep under 1.3 free M4 and M6 tracks per gcell on average
(`runs/rce_final_spare_room.csv`).

Revision 1.1 went at the cause. Each pipe kept its own copy of the
configuration registers that it reads, the local tables were held in their
pipes, and the status inputs' hold was repaired without the flow's margin.
That took the final drop's worst cut from 105% to 94%, its overflow from
763 to 39 gcells (13 in the best variant), and the worst setup at global
routing from +3.1 to +18.7 ps (base +17.8 to +30.4 ps). But the base ended
3 to 7 gcells over (and 1,145 in one variant), and the band over each SRAM
pin edge is still wanted at 114 to 121% of M6's free tracks, where the
status bus, the SRAM pin nets and the pipe units that placement moves into
the rows over the columns meet. None of five attempts reached zero on
either revision, so revision 1.1 was not released and main carries release
1.0.1's design (run record Revision 1.1 Attempts). The next revision would
hold each pipe's whole logic in its strip.

The metal revision costs ten masks, V1 to M6, and not the six of V1 to
M4 that every other net of the change would need: the new data of
`packet_low[1]` enters at an input whose old net, `_08447_`, runs on M5
and M6 and must be taken away (Block Specification, section 4.6.2). On V1
to M4 with release 1.3's patch, which keeps the change on the late path
from `cfg_in_data`, setup at SS was -2.0 ps at the flow's extraction (run
record Metal Revision, section 7.2). Hold at FF is +6.5 ps against the
final drop's +8.0: no wire moved, but two new nets run beside the clock
trunk net `clknet_1_0_0_clk` and add 2.4 fF to it (section 7.6).

## Release

Release 1.4 is commit 7be969a, tagged `v1.4`. It holds release 1.3's base
revision and final drop, bit for bit, and the metal revision made again
on the same final-drop database in the ten masks from V1 to M6, with
every other wire held: 77 nets routed, no neighbour moved, 30 spares,
setup +38.7 ps at SS and hold +6.5 ps at FF (run record Metal Revision,
section 7, which compares it with release 1.3's).

Release 1.3 is commit c137498, tagged `v1.3`. It holds the three layouts:
the base revision (release 1.0.1's) for system bring-up, the final drop
(release 1.2's) as the tapeout database, and the metal revision, the final
drop's masks below V1 with STATUS.no_route and the new ID wired from 35
spare cells. The change costs the routing masks V1 to M7 (run record
Metal Revision, section 3).

Release 1.2 is commit ed56824, tagged `v1.2`. Its final drop is the
tapeout database for a later metal-only change: 650 spare cells in 25
clusters, placed by the final drop's flow after global placement, and the
status inputs' hold cells trimmed by an ECO stage from extracted
parasitics, which took setup at SS from +27.3 to +38.7 ps. Its base
revision is release 1.0.1's layout, rebuilt bit for bit.

Release 1.0.1 is commit a171233, tagged `v1.0.1`. `git checkout a171233`
followed by `make signoff` builds it again, with its final drop without
spares. Its layouts, flow settings and RTL are those of release 1.0
(commit f1d9927, tag `v1.0`):
the routed databases, DEF and netlists are bit for bit the same, and the
GDS differs only in the dates of its records. It counts the global-route
overflow as a reported figure rather than an own check, so both revisions
are signed off. Release 1.0 was marked not signed off, because the
project then counted that overflow as a check, which failed on both
layouts.

Closed: the specification, review table and datasheet (`doc/`), the RTL at
full size, the reference model and self-checking bench, whose stimulus
draws each random value in its own statement so that Verilator and the
four-state simulator see the same figures for a seed, the constraints of
both modes, the flow from synthesis to GDS on the frozen outline, the
final drop as patches that hold at every `NONMIN_CANDIDATES` setting from
2 to 6, the hand-off views of the three layouts (Integration Notes, section 5),
and the final drop's spare cells with their table and check.

Also closed: the metal revision's RTL and bench patches, its reference
netlist, the patch derived from it and proved, the metal stage with its
layer budget and held wires, and the sign-off of its layout, with its
spares, nets, masks and timing in the run record Metal Revision.

Open: the global-route overflow of the base revision and the final drop,
and the metal revision's two layers above M4 for one net and its 1.5 ps
of hold lost to coupling onto a clock net, both under Known weaknesses.

The figures of this README come from the runs of commits 933d4e7 (base
revision), 3d429c2 (final drop) and 1cb5a06 (metal revision), release
1.4's run on 7be969a, which rebuilt all three bit for bit, and the
work tree's `make signoff` on 7ecf0a0, which gave the same sign-off
figures and the four-state reset row. The CI time is
that of commit 316b138.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (bench, coverage, mutants),
the four-state runs of each revision's RTL (the reset runs, the final
drop's `ordered` run and the metal revision's `no_route` run) with their
failing cases, the final drop's `ordered` and `ordered_detour`
runs at `NONMIN_CANDIDATES` of 2 and 6 and the base bench runs that its
sign-off leaves out, the metal revision's bench runs with every base and
final-drop run that its design description leaves out (`tables` among
them), its `no_route` run at
both settings, that run on the final drop's RTL (which must fail) and its
23 mutants, synthesis, the flow through global placement, the
checks of the placed design against the floorplan and scan targets, the
equivalence proof of the placed netlist and the early sign-off check. It
runs them in four lanes side by side, each a make of its own on pinned
threads, 15 in all: the flow and the checks that need placement on eight,
the function checks and the base reset runs on two, the other four-state
runs, the final drop's runs and the metal revision's bench runs on two, and the metal revision's other runs
and mutants on three. From a clean clone with an empty home folder it
passed in 6.1 minutes on commit 316b138, with nothing else running. The
lanes took 4.3 (flow), 3.9 (function), 3.7 (final drop) and 6.1 minutes
(metal revision).

`make final` builds the base revision's routed layout and GDS,
`make final-layout` the final drop's, from the patched copy in the same
outline and pins, and `make eco1-layout` the metal revision's, on the final
drop's routed database. `make signoff` rebuilds all three from a clean
checkout, runs the whole sign-off of each (`signoff/rce.toml`,
`signoff/rce_final.toml`, `signoff/rce_eco1.toml`) and the project's own
checks of each layout (`make own-checks`, `make own-checks-final`,
`make own-checks-eco1`), and builds the hand-off views of all three
(`make views`) and compares their pins (`make lef-pins`).
`make signoff SIGNOFF_FLAGS=--release` makes each sign-off a release run. It then prints
each revision's gcells over capacity after global routing, by layer
(`make route-overflow`, `make route-overflow-final`), a report that never
fails the target. A layout rebuilt
from the same commit is the same bit for bit, since every stage runs on
eight threads.

`make spare-table` writes the final drop's spare table and the free
tracks of each layer at each cluster from its routed layout
(`runs/rce_final_spares.csv`, `runs/rce_final_spare_room.csv`),
`make spare-picture` the picture of its cells with each cluster framed
(`runs/rce_final_spares.png`), and `make spare-check` holds the layout to
the plan of the Block Specification, section 4.5 (`make spare-check-fails`
shows it failing on eight bad copies of the layout and on a missing one).
`make check-floorplan-final` runs the floorplan check on the final drop's
own synthesis.

A metal change on the final drop is made as the metal revision is
(Block Specification, section 4.6). Its RTL and bench patches go in a
folder under `eco/` beside `eco/no_route/`, over the final drop's patched
copy. `make eco1-synth` synthesizes the changed RTL into the reference,
`make eco1-patch` derives the patch from it and proves it
(`build/eco1/patch/report.txt` lists the registers added and changed, the
spares used and the proofs), and `make eco1-layout` rewires the spares,
routes the changed nets on the budget's layers with every other wire held
and writes the layout. `make eco1-budget` derives the layers that each
changed net needs (`runs/rce_eco1_budget.csv`), `make eco1-layers` lists the
routing shapes of each layer that differ from the final drop's, the masks
that the change costs, and fails on a layer outside the budget,
`make spare-check-eco1` holds the used spares to the
patch, and `make eco1-picture` draws the changed nets. The patch script
needs the SAT solver of `requirements.txt`, which its rule installs from
PyPI where it is missing.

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
| `tb/` | Reference model, testbench, four-state reset and scan shift benches, SRAM model (locked copies) |
| `constraints/` | SDC by mode |
| `flow/` | Flow settings and the floorplan, pin, macro, grid, scan, clock and spare-cell scripts |
| `scripts/` | The project's own checks and pictures |
| `signoff/` | Sign-off configuration and locked limits |
| `eco/` | The final drop and the metal revision as patches, their ECO and metal stages, the spare checks |
| `runs/` | Run table, run records, pictures, the spare table (generated) |
| `tools/` | Tool-specific make rules and scripts |
| `tests/cases/` | Bad inputs that the project's checks must fail on |
