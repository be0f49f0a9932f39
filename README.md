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

![Placed top: two columns of four tiles (east column R180) beside the spine and its SRAMs](doc/figures/gorgonea_dmm_placed.png)

*The placed top at commit 633e623, drawn by `scripts/layout_picture.tcl` from its DEF; `doc/figures/dmm_tile_routed.png` is the signed-off tile, drawn the same way.*

**Status: the tile is signed off; the block is not.** A whole sign-off run of
`dmm_tile` gave SIGNOFF PASS at commit d6ee9ca. The top is placed at 714 ps;
its clock tree and a first route exist, but routing is not clean (613 router
violations, -32.5 ps at SS on global-route wires) and the top has had no
sign-off run. The table gives
each target with the run that measured it (runs are listed in
[runs/runs.rst](runs/runs.rst)).

| Target (Gorgonea-DMM requirements) | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, tile | 714 ps, slack >= 0 | +10.1 ps, sign-off | Tile sign-off (d6ee9ca) | met, signed off |
| Hold at FF, tile | slack >= 0 | +9.6 ps, sign-off | Tile sign-off (d6ee9ca) | met, signed off |
| Core clock, top | slack >= 0 | +0.7 ps placed; -32.5 ps after a first route on global-route wires | Top placement, third run (3792a06); Top clock tree and routing, first run | open |
| Modes func and shift, tile | both clean | setup +7.4 ps, hold +6.7 ps in both | sign-off timing group on the routed tile | met |
| SLVT share | at most 28% of cells | tile 20.8% routed; top 6.0% placed | Tile route (7b251ca); Top placement, third run (3792a06) | met |
| Tile shape and utilization | about 3:1 at 68% | 196.7 x 67.5 um core sized at 68%; 75% after routing | Tile route (7b251ca) | met at floorplan |
| Top utilization | 62% | spine 61.8% at floorplan, 65.5% placed | Top placement C; third run (3792a06) | met at floorplan |
| Channels | at most 10 um | 4.3 to 8.8 um | Top placement C | met |
| Layers | tile M1-M6 with a third of M6 free; top to M7; M8/M9 power | tile leaves 352 of 1,055 M6 tracks free | Tile route (7b251ca) | met at the tile |
| Static drop | 2% per rail, split 0.5% tile and 1.5% top | tile 0.25%; top not signed off (placement estimate 6.4%) | Tile sign-off (d6ee9ca); Top placement, first runs | met at the tile, open at the top |
| Throughput | l3_batch_cycles x lanes_per_tile <= 128 | 128 x 1 = 128 | bench workload run (ba17b26) | met |
| Slice placement | every stream, sheared-vertex and edge-function register within two rows of its slot | 0 of 760 off slot in the routed tile | `make check-slices` (7b251ca) | met |
| Size | planned 38,000 (tile), 31,000 (top) | 50,929 and 75,136 synthesized cells | synthesis at 82441a1 | planned size corrected in the specification |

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

It runs sign-off's function checks (testbenches and mutants) and early checks
on both levels, the tile through detailed routing and the top through
placement, the flow gate (negative slack or router violations not listed in
`signoff/pending` fail), the floorplan, threshold-voltage, slice and
four-state reset checks, and each check on its deliberate bad input. It ends
with `ci: N passed, M failed`.

Other targets: `make tile` (routed tile, views and GDS), `make top-place`,
`make tile-timing`, `make early`, `make check`, `make checks`, `make model`.
`build/` is a link to a folder under `/var/cache`, made by hand and never
committed.

The project needs the `signoff` command (the sign-off), the four flow tools
named in `tools/README.rst`, OpenROAD, Yosys, Verilator and KLayout. Only
SIGNOFF PASS is signed off; the open items stand in `signoff/pending`.
