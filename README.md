# Gorgonea-DMM

Gorgonea-DMM is the displaced micro-mesh hit resolver of a GPU ray-tracing
core. Traversal sends rays and test requests; each request names a base
triangle, its subdivision level and up to 16 rays. The block reads the
triangle's displacement block from L1, expands it into micro-triangles,
streams them past the ray lanes of eight intersection tiles and returns the
nearest hit of every ray once traversal has marked its last request. It is
built in ASAP7 at 1.4 GHz (714 ps) as two levels: `dmm_tile`, hardened once
and placed eight times, and the top `gorgonea_dmm` with the spine logic and
twelve SRAMs.

![Routed top: two columns of four tiles (east column R180) beside the spine and its twelve SRAMs](doc/figures/gorgonea_dmm_routed.png)

*The routed top after its ECO (run 6 of Top routing, second series, commit fdd91a9), drawn by `scripts/layout_picture.tcl` from its DEF; `doc/figures/dmm_tile_routed.png` is the signed-off tile, drawn the same way.*

**Status: the tile is signed off; the block is not.** A whole sign-off run of
`dmm_tile` gave SIGNOFF PASS at commit 623f74d (the tile is unchanged since
d6ee9ca). The top is routed and clean after its ECO. Its first whole sign-off
run on that layout (commit eb40d74) ended SIGNOFF FAIL: 24 checks passed,
setup and hold among them, and the static drop missed the top's 1.5% share
(1.61% on VDD, 1.62% on VSS). Four timing checks (clocks, sdc, constrained,
exceptions) gave no answer because their audit session ran out of its
time-out, and the record check needs a first `--record` run. Each of these
stands in `signoff/pending` (Sign-off of both levels, first top run).
The RTL is frozen at commit 3792a06, the last change to `rtl/`;
later RTL changes need a reason from a report, a review or a failing test.
The die-area goal derived from the frozen RTL is 159,290 um2 (530.064 x
300.51 um, Gorgonea-DMM floorplan, Die and channels). The table gives each
target with the run that measured it (runs are listed in
[runs/runs.rst](runs/runs.rst)).

| Target (Gorgonea-DMM requirements) | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, tile | 714 ps, slack >= 0 | +10.1 ps, sign-off | Tile sign-off, second whole run (623f74d) | met, signed off |
| Hold at FF, tile | slack >= 0 | +9.6 ps, sign-off | Tile sign-off, second whole run (623f74d) | met, signed off |
| Core clock, setup at SS, top | slack >= 0 | +5.2 ps, sign-off (tiles by their Liberty views); +4.5 ps in flat timing | Sign-off of both levels, first top run (eb40d74) | met; the sign-off's clocks, sdc, constrained and exceptions checks timed out (pending) |
| Hold at FF, top | slack >= 0 | +7.8 ps, sign-off; +10.5 ps in flat timing | Sign-off of both levels, first top run (eb40d74) | met |
| Modes func and shift | both clean | tile: setup +10.1 / +3,286 ps, hold +9.6 ps; top: setup +5.2 / +4,184 ps, hold +7.8 ps | sign-off runs above | met |
| SLVT share | at most 28% of cells | tile 20.8%; top 13.6% after its ECO | Tile route (7b251ca); Top routing, second series (fdd91a9) | met |
| Tile shape and utilization | about 3:1 at 68% | core 194.67 x 65.34 um sized at 68%; 75.2% after routing | Tile sign-off, second whole run | met at floorplan |
| Top utilization | 62% | spine 62.2% at floorplan, 65.8% placed | Top routing, second series (fdd91a9) | met at floorplan |
| Channels | at most 10 um | 4.32 to 8.64 um | `make check-floorplan` (fdd91a9) | met |
| Layers | tile M1-M6 with a third of M6 free; top to M7; M8/M9 power | tile leaves 352 of 1,055 M6 tracks free; top routes M2-M7 | Tile route (7b251ca); `make check-floorplan` | met |
| Static drop | 2% per rail, split 0.5% tile and 1.5% top | tile 0.25%; top 1.61% (VDD) and 1.62% (VSS) | Tile sign-off, second whole run; Sign-off of both levels, first top run (eb40d74) | met at the tile, missed at the top (pending) |
| Throughput | l3_batch_cycles x lanes_per_tile <= 128 | 128 x 1 = 128 | bench workload run, in every sign-off run | met |
| Slice placement | every stream, sheared-vertex and edge-function register within two rows of its slot | 0 of 760 off slot in the routed tile | `make check-slices`, in CI | met |
| Scan | chains per clock domain, every chain shifts | 11 chains, 108,985 flops, all shift in simulation | `make check-scan` on the top's ECO netlist (fdd91a9) | met |
| Equivalence | last netlist of each level equal to its RTL | proved at both levels | `make check-equivalence` (fdd91a9), in CI | met |
| Coverage | 90% of lines and branches | top 100% / 99.7%, tile 100% / 100% | sign-off coverage check, in CI from the freeze | met |
| Size | planned 38,000 (tile), 31,000 (top) | 50,869 and 80,982 synthesized cells | synthesis of the frozen RTL | planned size corrected in the specification |
| Die area | goal at RTL freeze | 159,290 um2 (tile 13,291 um2) | Gorgonea-DMM floorplan, Die and channels | derived |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels; `rtl/dmm_pkg.sv` holds the sizes and field positions (`LANES_PER_TILE = 1`) |
| `tb/` | reference model, the tile and top testbenches, SRAM simulation models |
| `doc/` | specification, interface, floorplan, clocking, integration notes, design review, model checking |
| `constraints/` | SDC of each level, both modes |
| `flow/` | layout scripts: `flow/common/`, `flow/dmm_tile/`, `flow/gorgonea_dmm/` |
| `tools/` | tool commands, synthesis script and versions ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configurations, the specification's limits, `pending` |
| `designs/` | design descriptions for sign-off |
| `model/` | protocol models (`make model`, outside CI) |
| `scripts/` | CI and the project's own checks |
| `runs/` | run table and run records |

## Building and testing

The test command, which CI runs from a clean checkout:

    bash scripts/ci.sh

It runs sign-off's function checks (testbenches, coverage and mutants) on both
levels beside the layout flow, both levels through detailed routing (the top
also through its ECO stage), sign-off's early checks on both placed levels,
the flow gate (negative slack or router violations not listed in
`signoff/pending` fail), the floorplan, threshold-voltage, slice, four-state
reset and scan shift checks, flat timing of the top with its eight routed
tiles, the equivalence of each level's last netlist with its RTL, and each
own check on its deliberate bad input. It ends with `ci: N passed, M failed`.
From a clean clone at 3d163c5 it gave 16 passed, 0 failed in 29 minutes on
15 cores, while a sign-off run shared the machine.

`make signoff` (outside CI) rebuilds every level from an empty build folder
to GDS, runs the sign-off command on the tile and then the top, and runs the
own checks. Its failures are the next work. It has not yet been run end to
end; the runs in runs/ were made stage by stage.

Other targets: `make tile` (routed tile, views and GDS), `make tile-timing`,
`make top-eco` and `make top-gds` (the top's final layout), `make flat-timing`,
`make check-scan`, `make check-equivalence`, `make check-floorplan`,
`make checks`, `make check-faults`, `make early`, `make check`, `make model`.
`build/` is a link to a folder under `/var/cache`, made by hand and never
committed.

The project needs the `signoff` command (the sign-off), the four flow tools
named in `tools/README.rst`, OpenROAD, Yosys, Verilator and KLayout. Only
SIGNOFF PASS is signed off; the open items stand in `signoff/pending`.
