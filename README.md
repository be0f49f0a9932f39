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

*The routed top of release 1.3 after its power recovery (`make signoff` from a clean checkout of f086cf7), drawn by `scripts/layout_picture.tcl` from its DEF; `doc/figures/dmm_tile_routed.png` is the signed-off tile, drawn the same way.*

**Status: release 1.3 mends four faults of the spine (two port resets and
two causes of late pass starts) and is signed off at both levels.** `make
signoff RECORD=1` from a clean checkout of f086cf7 (whose design, flow and
sign-off files are those of release 1.3, f7dae59), with an empty build
folder, rebuilt both levels to GDS with their ECOs, the top's supply trim
and both power recoveries, gave SIGNOFF PASS at `dmm_tile_recover` (28
checks) and at `gorgonea_dmm_recover` (30 checks), and passed every own
check: `signoff-all: 18 passed, 0 failed` in 92 minutes. Its figures equal
the committed record (`runs/signoff.csv`, 79a34a1). On that build the
release bars gave SIGNOFF PASS at both levels (29 and 31 checks).
`signoff/pending` is empty. Sign-off does not close every target: the
top's 62% fill is not met (table below), and the release note lists what
else stays open. The run record Spine mend, release 1.3
([runs/spine_mend_1.rst](runs/spine_mend_1.rst)) gives each step. Releases 1.3, 1.2, 1.1 and 1.0 are described below. The table
gives each target with the run that measured it (runs are listed in
[runs/runs.rst](runs/runs.rst)).

| Target (Gorgonea-DMM requirements) | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, tile | 714 ps, slack >= 0 | +10.1 ps, sign-off | tile sign-off (`make signoff`, f086cf7) | met, signed off |
| Hold at FF, tile | slack >= 0 | +9.6 ps, sign-off | tile sign-off (`make signoff`, f086cf7) | met, signed off |
| Core clock, setup at SS, top | slack >= 0 | +3.770 ps, sign-off (tiles by their Liberty views); +5.1 ps in flat timing | top sign-off (`make signoff`, f086cf7) | met, signed off |
| Hold at FF, top | slack >= 0 | +8.438 ps, sign-off; +9.7 ps in flat timing | top sign-off (`make signoff`, f086cf7) | met, signed off |
| Modes func and shift | both clean | tile: setup +10.1 ps, hold +9.6 ps; top: setup +3.770 ps, hold +8.438 ps (worst of both modes) | both sign-off runs | met, signed off |
| SLVT share | at most 28% of cells | tile 20.2%; top spine 8.0% after the recovery (12.2% before) | recovery reports (`make signoff`, f086cf7) | met |
| Tile shape and utilization | about 3:1 at 68% | core 194.67 x 65.34 um sized at 68%; 74.8% of the rows after routing, unchanged by the recovery | tile sign-off (`make signoff`, f086cf7) | met at floorplan |
| Top utilization | 62% | spine 63.3% at floorplan, 67.0% placed, 75.7% of its rows on the final database | Spine mend, release 1.3, run 5; `scripts/power_breakdown.py` on the top sign-off | not met (open; the outline is frozen by the die-area goal) |
| Channels | at most 10 um | 4.30 to 8.89 um | `make check-floorplan` (`make signoff`, f086cf7) | met |
| Layers | tile M1-M6 with a third of M6 free; top to M7; M8/M9 power | tile leaves 352 of 1,055 M6 tracks free; top routes M2-M7 | Tile layout; `make check-floorplan` | met |
| Static drop | 2% per rail, split 0.5% tile and 1.5% top | tile 0.25%; top 0.93% (6.5 mV; an estimate: SRAMs at 1.5 mW) | top sign-off (`make signoff`, f086cf7) | met, signed off |
| Throughput | l3_batch_cycles x lanes_per_tile <= 128 | 128 x 1 = 128, the worst of the three patterns of the sustained test, whose returns fall on pass starts | top bench, workload run, in the top sign-off (`make signoff`, f086cf7) | met |
| Slice placement | every stream, sheared-vertex and edge-function register within two rows of its slot | 0 of 760 off slot in the routed tile | `make check-slices`, in CI and `make checks` | met |
| Scan | chains per clock domain, every chain shifts | 11 chains, 109,290 flops, all shift in simulation | `make check-scan` (`make signoff`, f086cf7) | met |
| Equivalence | last netlist of each level equal to its RTL | proved at both levels, with x in the RTL taken as free | `make check-equivalence` (`make signoff`, f086cf7), in CI | met |
| Coverage | 90% of lines and branches | top 100% / 99.7%, tile 100% / 100% | sign-off coverage check (`make signoff`, f086cf7) | met |
| Size | planned 38,000 (tile), 31,000 (top) | 50,869 and 82,225 synthesized cells (the top 82,205 without its tiles and SRAMs in sign-off's count) | synthesis; both sign-off runs | planned size corrected in the specification |
| Die area | goal at RTL freeze: at most 159,300 um2 (top), 13,300 um2 (tile) | 159,290 um2 and 13,291 um2 | both sign-off runs | met |
| Nine-cycle stream | a triangle reaches tile 7's input register at most 9 cycles after the feeder's output register | all triangles of all 12 top tests in 9 cycles, one cycle in the turn register | `make check-stream` in `make checks` (`make signoff`, f086cf7), in CI | met, own check (sign-off's bench runs without the probes) |
| Outline | every shape of each level's views inside its outline | no shape outside in the LEF, DEF or GDS of either level; the 1.0 top had 147, 196 and 196 | `make check-outline` (`make signoff`, f086cf7), in CI | met |

## Release 1.3

Release 1.3 mends four faults of the top's spine logic. `n_rd_valid` and
`w_ack` now close the moment `rst_n` or `cfg_rst_n` falls, gated by the
reset's port copies; a pass start no longer waits for a displacement beat
being written (the read goes first and the beat waits in a held write
register); and a request whose ray comes late starts a fixed delay after
the ray (one lookup of its rays, then each stored ray matched against the
slots found missing), not on an 18-cycle grid: the record of a missing ray
now leaves 69 cycles after the ray, however late it comes. Each
fault has a test in the top bench that fails on the RTL before the mend,
inside the existing twelve runs; the sustained test, whose L1 returns fall
on pass starts, now gives the throughput figure. The tile is unchanged.

The top was laid out again from the mended RTL through the same chain as
release 1.2 (flow, supply trim, power recovery, each ECO script on the new
layouts), with the flow changes that the release note
([doc/release.rst](doc/release.rst)) lists, together with what stays open;
the run record gives the paths behind each change. The breakdown of the
top's power and area in its sign-off run is in
[runs/breakdown_release_1_3.rst](runs/breakdown_release_1_3.rst)
(generated by `scripts/power_breakdown.py`). Release 1.3 is commit f7dae59,
signed off by the `make signoff` run above from a clean checkout of f086cf7
(records and documents changed only), with its record in 79a34a1 and the
hand-off that `make handoff` builds from them.

| Figure | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|
| l3_batch_cycles, sustained returns on pass starts | 129 (the sustained test on the 1.2 RTL) | 128 | top bench, workload run (Spine mend, release 1.3) |
| Top synthesized cells | 81,091 | 82,225 | synthesis of fbec487 |
| Top setup at SS, hold at FF (sign-off) | +3.770, +11.151 ps | +3.770, +8.438 ps | top sign-off (`make signoff`, f086cf7) |
| Flat timing, setup at SS, hold at FF | +1.0, +11.7 ps | +5.1, +9.7 ps | `make flat-timing` (`make signoff`, f086cf7) |
| Top power (TT, the bench's workload) | 379.268 mW (1.2 workload) | 383.614 mW on a longer workload (384.04 mW before the recovery) | top sign-off (`make signoff`, f086cf7); partial power run of the trimmed top |
| Spine cells changed by the recovery | 9,550 | 8,808 | recovery report (`make signoff`, f086cf7) |
| Spine fill at floorplan, placed | 62.2%, 65.8% | 63.3%, 67.0% | Spine mend, release 1.3, run 5 |

## Release 1.2

Release 1.2 recovers power on the signed-off 1.1 layouts of both levels by a
scripted ECO (`eco/dmm_tile_recover.tcl`, `make tile-recover`;
`eco/gorgonea_dmm_recover.tcl`, `make top-recover`). Logic and repair cells
move to their higher threshold-voltage twin in place, on sign-off's own
parasitics of the 1.1 layout, so no place, wire, pin, port or clock-tree
cell changes. A cell changes only where its paths keep a setup floor (59.5
ps at the tile, 32.6 ps at the top, from the ECO timer's agreement with
sign-off and from how much lower flat timing reads an endpoint) and where
the fanout cones of its input nets reach no pin under that floor. The run
record is Power recovery, release 1.2
([runs/power_recovery_1.rst](runs/power_recovery_1.rst)), with the breakdown
of where the power and area go in
[runs/breakdown_release_1_1.rst](runs/breakdown_release_1_1.rst) and, for
the 1.2 sign-off runs, in
[runs/breakdown_release_1_2.rst](runs/breakdown_release_1_2.rst).

| Figure | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|
| Tile power (TT, its workload) | 30.734 mW | 30.722 mW (-0.04%) | tile sign-off, `make signoff` (fc9ce56) |
| Top power | 379.667 mW | 379.268 mW (-0.11%) | top sign-off, `make signoff` (fc9ce56) |
| Tile setup at SS, hold at FF (sign-off) | +10.064, +9.574 ps | +10.064, +9.574 ps | tile sign-off, `make signoff` (fc9ce56) |
| Top setup at SS, hold at FF (sign-off) | +3.770, +11.151 ps | +3.770, +11.151 ps | top sign-off, `make signoff` (fc9ce56) |
| Flat timing, setup at SS, hold at FF | +1.0, +11.7 ps | +1.0, +11.7 ps | `make flat-timing` in `make signoff` (fc9ce56) |
| SLVT share of the core cells | tile 20.8%, top 15.3% | tile 20.2%, top 9.6% | recovery reports in `make signoff` (fc9ce56) |
| Cells changed | | tile 1,359, spine 9,550 (threshold voltage only) | frozen check of both sign-off runs (fc9ce56) |
| Spine cells over its rows, final database | 73.6% | 73.6% | `scripts/power_breakdown.py` on the sign-off runs |
| Tile cells over its core, final database | 74.8% | 74.8% | `scripts/power_breakdown.py` on the sign-off runs |

Not met: the 5% power target, which the breakdown shows out of reach by
resizing at either level (registers and the clock network take 90% of a
tile's power, and every cell changed at once could take at most 3.9%), and
the spine's 62% fill on the final database, which threshold-voltage swaps do
not change. Both stay open with their best figures and what limits them in
the run record, and the release note ([doc/release.rst](doc/release.rst))
lists them with the rest of what stays open.

Release 1.2 is prepared from commit fc9ce56. `make signoff RECORD=1` from
a clean checkout of it, with an empty build folder, gave SIGNOFF PASS at both
recovered levels (28 checks at the tile in 19 minutes, 30 at the top in 122,
`signoff-all: 18 passed, 0 failed` after 196 minutes); the first such run,
at 3e792c5, failed the
tile's power goal by 2 uW (30.722 mW against 30.72 mW, a goal rounded below
its prediction) and was stopped. With the record committed (70f2887), the
release bars: the tile's `signoff run signoff/dmm_tile_recover.toml --release` on that build gave `SIGNOFF PASS dmm_tile_recover: 29 passed` in 22 minutes, its record check passing all 14 items. Then, with
that tile run in place and the checkout at 8d97288 (records and documents
only since fc9ce56), `signoff run signoff/gorgonea_dmm_recover.toml -j 8
--release` on the same build gave `SIGNOFF PASS gorgonea_dmm_recover: 31
passed` in 103 minutes, with frozen 7 of 7, goals 5 of 5, levels 1 of 1 and
its record check passing all 18 items (379.27 mW, setup +3.77 ps, hold
+11.151 ps; drc on 335 of 1,674 windows). Release 1.2 is commit fc9ce56,
with its record in 70f2887 and the hand-off that `make handoff` builds from
them, made from the recovered layouts. On the recorded build, at 70f2887, `make handoff` took 15 minutes, and the outline check passed on all six of its LEF, DEF and GDS files.
The release note ([doc/release.rst](doc/release.rst)) gives what changed
and what stays open.

## Release 1.1

Release 1.1 fixes the top's supply pins, which in 1.0 ran 9 nm past the die's
south and north edges and held extra shapes at its west and east edges, by a
metal-only ECO on the 1.0 top's final database (`eco/gorgonea_dmm_trim.tcl`,
`make top-trim`), and adds an end-to-end check of the nine-cycle stream.
Nothing else changed: the tile, the RTL, the constraints and the 1.0 top's
flow were as released, and `make` at that release still rebuilt the 1.0 top
in `build/gorgonea_dmm/` with its configuration `signoff/gorgonea_dmm.toml`.
Its run record is Supply trim of the top, release 1.1, and the release note
([doc/release.rst](doc/release.rst)) gives what changed and what stays open.

Release 1.1 is prepared from commit 154c6c9, where `make signoff RECORD=1`
from a clean checkout gave SIGNOFF PASS at `dmm_tile` and at
`gorgonea_dmm_trim`. The release bars, with that run's
record committed (fcb3b95): `signoff run signoff/gorgonea_dmm_trim.toml -j 8 --release` on that
build gave `SIGNOFF PASS gorgonea_dmm_trim: 31 passed` in 120 minutes, its
record check passing all 18 items and its frozen check 25 of 25. Then
`signoff run signoff/dmm_tile.toml --release` on the same build gave
`SIGNOFF PASS dmm_tile: 28 passed` in 19 minutes, its record check passing
all 14 items. Release 1.1 is commit 154c6c9, with the hand-off that `make
handoff` builds from it.

## Release 1.0

Release 1.0 is prepared from commit 2b8bca8. `make signoff RECORD=1` from a
clean checkout of that commit gave SIGNOFF PASS at `dmm_tile` and at
`gorgonea_dmm`, and its own checks passed (Sign-off of both levels, recorded
run from a clean checkout). `make handoff` from a clean checkout of 058b4ce,
which changes no flow input after 2b8bca8, built every view of both levels in
26 minutes. The release bars, after runs/signoff.csv was committed
(b6987d0): `signoff run signoff/dmm_tile.toml --release` gave `SIGNOFF PASS
dmm_tile: 28 passed` in 19 minutes, its record check comparing 14 figures
with the committed ones. `signoff run signoff/gorgonea_dmm.toml --release`
on the same top then gave `SIGNOFF PASS gorgonea_dmm: 30 passed` in 130
minutes, its record check passing all 18 items.
Release 1.0 is commit 2b8bca8, with the hand-off that `make handoff` builds
from it. The release note
([doc/release.rst](doc/release.rst)) lists the hand-off and every check that
was skipped, estimated or left open.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels; `rtl/dmm_pkg.sv` holds the sizes and field positions (`LANES_PER_TILE = 1`) |
| `tb/` | reference model, the tile and top testbenches, SRAM simulation models |
| `doc/` | specification, interface, floorplan, clocking, integration notes, design review, model checking |
| `constraints/` | SDC of each level, both modes |
| `flow/` | layout scripts: `flow/common/`, `flow/dmm_tile/`, `flow/gorgonea_dmm/` |
| `eco/` | ECOs on the routed layouts: the supply trim of the top (since release 1.1) and the power recovery of both levels (since release 1.2) |
| `tools/` | tool commands, synthesis script and versions ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configurations, the specification's limits, `pending` |
| `designs/` | design descriptions for sign-off |
| `model/` | protocol models (`make model`) and the proofs of the equivalent mutants, outside CI |
| `scripts/` | CI and the project's own checks |
| `runs/` | run table and run records |

## Building and testing

The test command, which CI runs from a clean checkout:

    bash scripts/ci.sh

It runs sign-off's function checks (testbenches, coverage and mutants) on both
levels beside the layout flow, both levels through detailed routing and their
ECO stages, the top's supply trim with the GDS and views of both levels,
the tile's release 1.2 power recovery with its views and GDS (the top's
recovery is left to `make signoff`, see below), sign-off's early checks on both placed
levels, the flow gate (negative slack
or router violations not listed in `signoff/pending` fail), the floorplan,
outline, stream latency, threshold-voltage, slice, four-state reset and scan
shift checks, flat timing of the top with its eight routed tiles, the
equivalence of each level's last netlist with its RTL, and each own check on
its deliberate bad input (the outline check also on the 1.0 top's views).
The own checks read the recovered tile and the top after its supply
trim. It ends with `ci: N passed, M failed`. From a clean clone at 2614ac0,
with an empty HOME, it gave 20 passed, 0 failed in 25 minutes on 15 cores,
while `make check-handoff-sdc` shared the machine for about its first 15
minutes (54 minutes at 3e792c5 beside the layout of `make signoff`, and 39
minutes alone at 9a569e0, before the trim, the recovery and the new checks).
The top's recovery, which needs a partial sign-off run of the trimmed top
first (5 and 6 minutes here, with its views and GDS), is left out of CI to
keep it under the 30 minutes that CI aims at.

`make signoff` (outside CI) rebuilds every level from an empty build folder
to GDS, ECOs, the top's supply trim and both power recoveries included, runs
the sign-off command on the recovered tile (`signoff/dmm_tile_recover.toml`)
and then on the recovered top (`signoff/gorgonea_dmm_recover.toml`), and
runs the own checks on the recovered layouts. The layouts before the
recovery stay buildable, with their configurations `signoff/dmm_tile.toml`
and `signoff/gorgonea_dmm_trim.toml`; the layouts of releases 1.0 to 1.2 are
built from their own commits (2b8bca8, 154c6c9, fc9ce56). `RECORD=1` makes both sign-off runs write their
figures into `runs/signoff.csv`; `RELEASE=1` judges the release bars instead,
which compare with the committed record. Its failures are the next work.

`make handoff` builds the hand-off of both levels from their power
recoveries into `build/handoff/` (Gorgonea-DMM integration notes, Views), `make check-handoff-sdc` compares the
timing of the hand-off SDC with the sign-off SDC, and `make fault-handoff-sdc`
shows that check failing on a changed budget. `make -C model mutant-proofs`
proves the two surviving mutants equivalent.

Other targets: `make tile` (routed tile with its ECO, views and GDS),
`make tile-timing`, `make top-eco`, `make top-gds` and `make top-views` (the
top's layout and views before its supply trim), `make top-trim`,
`make trim-gds` and `make trim-views` (the trimmed top's layout and views), `make tile-recover` and
`make top-recover` (each level's final layout, views and GDS),
`make check-outline`,
`make fault-outline-1.0`, `make check-stream`, `make flat-timing`, `make check-scan`,
`make check-equivalence`, `make check-floorplan`, `make checks`,
`make check-faults`, `make early`, `make check`, `make model`. `build/` is a
link to a folder under `/var/cache`, made by hand and never committed.

The project needs the `signoff` command (the sign-off), the four flow tools
named in `tools/README.rst`, OpenROAD, Yosys, SymbiYosys, Verilator and
KLayout. Only SIGNOFF PASS is signed off; the open items stand in
`signoff/pending`.
